# Setup slack of the hold-or-advance loop at the slow corner (openroad)

# A layout stage that has loaded its own design and parasitics sets
# loop_design_loaded
if {![info exists ::loop_design_loaded]} {
    source [file join [file dirname [info script]] timing_setup.tcl]
}

# Start registers
# The decision (read_issue, token_issue) is registered unchanged by the row
# bus's first stage, so every register in the fanin of those two D pins is a
# start. The starts are found by connection rather than by name, because a
# revision can add a register to the decision (rows_read in the second) or
# rename one.
set decision [get_pins -quiet {u_sequencer.s1_valid*/D u_sequencer.s1_token*/D}]
set starts {}
if {[llength $decision] == 2} {
    set starts [get_fanin -to $decision -flat -startpoints_only -only_cells]
} else {
    puts "loop: [llength $decision] of the 2 decision registers found (u_sequencer.s1_valid, s1_token)"
}
puts "loop: [llength $starts] start registers"
foreach cell $starts { puts "loop: start [get_full_name $cell]" }

# Ends
# Every register input and gate enable that the starts reach in the same
# cycle. Scan inputs are left out, since they only matter in shift. The names
# below only sort the ends into the groups of the report and do not decide
# which ends are timed.
set ends {}
if {[llength $starts]} {
    set outputs [get_pins -of_objects $starts -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_property $pin lib_pin_name] ni {SCD SCE}} { lappend ends $pin }
    }
}
puts "loop: [llength $ends] endpoints reached"

set groups [dict create sequencer_registers {} sequencer_gates {} lane_entry_gates {} window_stages {} other_registers {}]
foreach pin $ends {
    set name [get_full_name $pin]
    puts "loop: end $name"
    if {[string match u_sequencer.u_*_gate.u_gate/GATE $name]} {
        dict lappend groups sequencer_gates $pin
    } elseif {[string match u_sequencer.* $name]} {
        dict lappend groups sequencer_registers $pin
    } elseif {[string match u_lane_*.u_select_gate.u_gate/GATE $name]} {
        dict lappend groups lane_entry_gates $pin
    } elseif {[string match u_window_*.* $name]} {
        dict lappend groups window_stages $pin
    } else {
        dict lappend groups other_registers $pin
    }
}

# Worst path per group
set worst ""
set worst_end ""
foreach {group pins} $groups {
    if {![llength $pins]} {
        puts "loop: $group no endpoint reached"
        continue
    }
    set group_slack ""
    foreach path [find_timing_paths -from $starts -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {$group_slack eq "" || [$path slack] < $group_slack} {
            set group_slack [$path slack]
            set group_end [$path pin]
        }
    }
    if {$group_slack eq ""} {
        puts "loop: $group [llength $pins] endpoints, no path timed"
        set worst ""
        break
    }
    puts [format "loop: %s %d endpoints, worst slack %.3f ns at %s" $group [llength $pins] \
        [sta::time_sta_ui $group_slack] [get_full_name $group_end]]
    if {$worst eq "" || $group_slack < $worst} {
        set worst $group_slack
        set worst_end $group_end
    }
}

if {$worst ne ""} {
    puts [format "loop: worst slack %.3f ns" [sta::time_sta_ui $worst]]
    report_checks -from $starts -to $worst_end -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3
} else {
    puts "loop: worst slack none"
}
