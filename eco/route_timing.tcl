# Timing repair of the revision's new cells on sign-off's parasitics of its route

# Design and parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(OCC_ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner spef} $::env(OCC_ROUTED_SPEF) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# Cells that the ECO added, by name
set new_cells {}
set stream [open $::env(OCC_NEW_CELLS)]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    dict set new_cells $name 1
  }
}
close $stream

# Room and routes for the edits
remove_fillers
source [file join $::env(OCC_FLOW_DIR) global_route.tcl]
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The cells of the base layout are locked and held, and so are the nets
# that reach no new cell, so that the repairs size and buffer the ECO's own
# logic. The worst path runs from the setup counter of the base through the
# block-start path of the revision (doc/eco.rst, "The block's first
# candidate").
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $::env(OCC_ROUTED_SLEW_MARGIN) -cap_margin $::env(OCC_ROUTED_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Clock leaves of the new flops
# Each new flop moves to the leaf net below its clock gate whose registers
# lie nearest to it, two new flops a leaf at most. On the leaves that the
# ECO stage chose by their drivers, eight flops on one leaf left 22 register
# clock pins at up to 201 ps against the 150 ps that sign-off allows.
proc repeater {inst} {
  return [regexp {__(buf\w*|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

proc clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return $driver
    }
    if {![repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_nets {gate} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        if {[$master findMTerm CLK_N] eq "NULL"} {
          dict set leaves [$net getName] $net
        }
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

proc sink_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

set changed_nets {}
set flops_on_leaf {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $new_cells [$inst getName]] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gate [clock_gate_above $clock]
  if {$gate eq ""} {
    error "route timing: no clock gate above [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [leaf_nets $gate] {
    if {[dict exists $flops_on_leaf [$net getName]] && [dict get $flops_on_leaf [$net getName]] >= 2} {
      continue
    }
    lassign [sink_centre $net $inst] u v
    if {$u eq ""} {
      continue
    }
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict incr flops_on_leaf [$best getName]
  if {$best ne $clock} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
    dict set changed_nets [$clock getName] $clock
    dict set changed_nets [$best getName] $best
  }
  puts "route timing: [$inst getName] on leaf [$best getName] of [$gate getName]"
}

# The repairs lock some of the cells that they add
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# The base cells stay locked until the route is done, so that the antenna
# repair's diodes do not shift them either
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets whose pins changed or moved are routed again
set rerouted $changed_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route timing: [dict size $rerouted] nets routed again"
global_route -end_incremental
repair_antennas

# As in the ECO stage, the router is called with a time limit of three
# hours, and once more with another seed while violations are left. It also
# clears what the ECO stage's route left.
set drc_report $::env(REPORTS_DIR)/5_route_timing_drc.rpt
foreach {seed seconds} {0 10800 1 3600} {
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $seed -droute_time_limit $seconds
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "route timing: detailed route with seed $seed leaves $violations violations"
  if {$violations == 0} {
    break
  }
}

foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(OCC_TIMED_ODB)
write_def [file rootname $::env(OCC_TIMED_ODB)].def
write_sdc [file rootname $::env(OCC_TIMED_ODB)].sdc
