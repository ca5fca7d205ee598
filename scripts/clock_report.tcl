# Insertion delay at the registers and the SRAM clock pins, one corner (openroad)

source [file join [file dirname [info script]] timing_setup.tcl]

# Latency of a pin's rising clock edge, midway between early and late, or
# empty where no clock arrives
proc latency {pin} {
    if {![llength [get_property $pin clocks]]} { return "" }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
    expr {($early + $late) / 2}
}

# Tree cells: buffers and inverters that drive a clock
set tree_cells 0
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([get_property $inst is_buffer] || [get_property $inst is_inverter])} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} { incr tree_cells; break }
    }
}
puts "clock: $tree_cells buffers and inverters in the clock trees"

set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set macro_pins [get_pins -quiet -of_objects $macros -filter "name == clk0 || name == clk1"]
set macro_names [lmap macro $macros { get_full_name $macro }]

# Registers by the clock that reaches them, without the clock gates' latches
# and the SRAMs. Registers that no clock reaches are sinks without a latency.
set faults 0
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_full_name $inst] in $macro_names || [get_property $inst is_clock_gate]} continue
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {![llength $clocks]} {
        if {[llength $unclocked] < 5} { puts "clock: no clock at [get_full_name $pin]" }
        lappend unclocked $pin
        continue
    }
    dict lappend sinks $clocks $pin
}
if {[llength $unclocked]} {
    puts "clock: [llength $unclocked] registers without a latency, reached by no clock"
    incr faults
}
foreach clocks [dict keys $sinks] {
    if {[llength $clocks] > 1} {
        puts "clock: [llength [dict get $sinks $clocks]] registers reached by $clocks together, left out"
    }
}

foreach clock_name {core_clk cfg_clk} {
    set clock [get_clocks $clock_name]
    if {![get_property $clock is_propagated]} {
        puts "clock: $clock_name is ideal"
        incr faults
    }
    set register_pins {}
    if {[dict exists $sinks $clock_name]} { set register_pins [dict get $sinks $clock_name] }
    set groups [list registers $register_pins]
    if {$clock_name eq "core_clk"} { lappend groups macros $macro_pins }

    set means {}
    foreach {group pins} $groups {
        set values {}
        set names {}
        set missing 0
        foreach pin $pins {
            set value [latency $pin]
            if {$value eq ""} {
                if {$missing < 5} { puts "clock: $clock_name no latency at [get_full_name $pin]" }
                incr missing
                continue
            }
            lappend values $value
            lappend names [list $value [get_full_name $pin]]
        }
        if {$missing || ![llength $values]} {
            puts "clock: $clock_name $group [llength $pins] sinks, $missing without a latency"
            incr faults
            continue
        }
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $group $mean
        puts [format "clock: %s %s sinks %d min %.3f mean %.3f max %.3f skew %.3f ns" $clock_name $group \
            [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
            [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
        set ranked [lsort -real -index 0 $names]
        puts "clock: $clock_name $group earliest [lindex $ranked 0 1], latest [lindex $ranked end 1]"
    }
    if {[dict exists $means macros] && [dict exists $means registers]} {
        puts [format "clock: %s macros_minus_registers %.3f ns" $clock_name \
            [expr {[dict get $means macros] - [dict get $means registers]}]]
    }
}

# Hold at the SRAMs' data, address and select pins, which the gated macro
# clock pins capture. Every such pin that a tie cell does not hold must have
# a finite hold slack, and none may be negative.
set hold_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin name] in {clk0 clk1}} continue
        lappend hold_pins $pin
    }
}
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return 0 }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    string match "sky130_fd_sc_hd__conb_*" [get_property [$drivers instance] ref_name]
}
set hold_values {}
set untimed 0
set tied_pins {}
foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        if {[tied $pin]} {
            dict incr tied_pins [regsub {\[\d+\]$} [get_property $pin name] ""]
            continue
        }
        if {$untimed < 5} { puts "clock: no hold check at [get_full_name $pin]" }
        incr untimed
        continue
    }
    lappend hold_values [list $slack [get_full_name $pin]]
}
set tied_count [tcl::mathop::+ 0 {*}[dict values $tied_pins]]
puts "clock: macro_hold tied $tied_count pins held by tie cells: $tied_pins"
if {$untimed || ![llength $hold_values]} {
    puts "clock: macro_hold [llength $hold_pins] pins, $untimed without a hold check"
    incr faults
} else {
    set ranked [lsort -real -index 0 $hold_values]
    set negative 0
    foreach entry $ranked { if {[lindex $entry 0] < 0} { incr negative } }
    puts [format "clock: macro_hold pins %d worst %.3f ns at %s, %d negative" \
        [llength $ranked] [lindex $ranked 0 0] [lindex $ranked 0 1] $negative]
    if {$negative} { incr faults }
}

if {$tree_cells == 0} {
    puts "clock: no clock tree"
    incr faults
}
puts "clock: faults $faults"
