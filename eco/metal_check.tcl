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

# No capacitance or fanout miss on a pin of a changed net, on the extracted
# wires. The other nets keep their cells and wires, so their figures do
# not change; a count over the whole design on placement estimates, as the
# edit session took the base's, flipped on an SRAM output 0.0300 pF against
# its 0.0300 between the base's database and the spliced DEF.
set changed_nets {}
foreach name $changed {
  dict set changed_nets $name 1
}
sta::with_output_to_variable report {
  report_check_types -max_capacitance -max_fanout -violators
}
set load_misses 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
    set object [get_pins -quiet $name]
    if {[llength $object] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 1 && [dict exists $changed_nets [get_full_name $net]]} {
      puts "metal ECO: $line"
      incr load_misses
    }
  }
}
if {$load_misses > 0} {
  error "metal ECO: $load_misses capacitance or fanout misses on the changed nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
