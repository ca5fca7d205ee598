# Third revision in metal only: the spliced layout, checked and saved
#
# The patched DEF with the changed nets' new wires (eco/splice_nets.py) is
# read as the design. No cell may differ from the base, the changed nets
# must meet the slew limit, setup and hold, and the design's slew,
# capacitance and fanout misses may not rise above the base's.

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OCC_METAL_SPLICED_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(OCC_METAL_STATE)]
set state [read $stream]
close $stream
set stream [open $::env(OCC_METAL_SPLICE_NETS)]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# No cell may be added, removed, moved or resized
set before {}
set stream [open $::env(OCC_METAL_CELLS)]
while {[gets $stream line] >= 0} {
  dict set before [lindex $line 0] [lindex $line 1]
}
close $stream
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal check: cell $name is new or changed"
    incr differ
  }
}
if {$differ > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "metal check: $differ cells changed and [expr {[dict size $before] - [llength [$block getInsts]]}] removed"
}

# Paths through the changed logic, on the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach name {usable_output read_data_input} {
  set pin [get_pins [dict get $state $name]]
  report_checks -path_delay max -through $pin -format full_clock_expanded -digits 3
  report_checks -path_delay min -through $pin -format full_clock_expanded -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every pin of a changed net within the slew limit, and no path through a
# changed net short of setup or hold, since nothing but another spare or a
# layer change could mend it
set slew_limit ""
regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read [set stream [open $::env(OCC_SDC)]]] -> slew_limit
close $stream
if {$slew_limit eq ""} {
  error "metal check: no design slew limit in $::env(OCC_SDC)"
}
set misses 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal check: no net $name"
  }
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_limit} {
      puts "metal ECO: slew $slew ns at [get_full_name $pin]"
      incr misses
    }
    if {[$iterm isOutputSignal]} {
      foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && $slack < 0} {
          puts "metal ECO: $property $slack ns at [get_full_name $pin]"
          incr misses
        }
      }
    }
  }
}
if {$misses > 0} {
  error "metal ECO: $misses timing or slew misses on the changed nets"
}

# The design's counts of misses, compared on placement estimates as the
# edit session measured the base's
estimate_parasitics -placement
set after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set before_counts [dict get $state counts]
if {[lindex $after 0] > [lindex $before_counts 0] || [lindex $after 1] > [lindex $before_counts 1]
    || [lindex $after 2] > [lindex $before_counts 2]} {
  error "metal ECO: slew, capacitance and fanout misses went from $before_counts to $after"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
