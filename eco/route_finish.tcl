# Last repair of the second revision on the routed database: cells of the
# paths that still miss setup, and drivers of the pins that still miss
# slew, take a larger size of the same function, on sign-off's parasitics
# of the repaired layout. A size stays only where it gains and leaves hold
# as it was; base cells count against the 300 that the ECO may move or
# resize. The resized cells are legalized with every other cell locked, and
# their nets are routed again.

# Design and parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(OCC_FILLED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner spef} $::env(OCC_ROUTED_SPEF) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

proc setup_slack {} {
  return [sta::worst_slack_cmd max]
}
proc setup_tns {} {
  return [sta::total_negative_slack_cmd max]
}
proc hold_slack {} {
  return [sta::worst_slack_cmd min]
}

# Pins over their slew limit, by the report's table
proc slew_misses {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set pins $pin $slack
    }
  }
  return $pins
}

proc slew_total {} {
  set total 0.0
  dict for {pin slack} [slew_misses] {
    set total [expr {$total + $slack}]
  }
  return $total
}

# Larger sizes of a cell: the same name with a larger drive number
set barred [lmap name $::env(DONT_USE_CELLS) {string map {* .*} $name}]
proc larger_sizes {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return {}
  }
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {[regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other_drive] && $other_drive > $drive} {
        set allowed 1
        foreach pattern $::barred {
          if {[regexp "^$pattern\$" $name]} {
            set allowed 0
          }
        }
        if {$allowed} {
          lappend sizes [list $other_drive $name]
        }
      }
    }
  }
  return [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

proc sizable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm GCLK] eq "NULL"
    && ![string match *__clk* [$master getName]] && [$master getType] ne "CORE_ANTENNACELL"}]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Free room beside each cell, once the fillers are out. Decaps count as
# free, since they give way. A larger size is tried only where it fits
# into the room beside the cell, so that legalization need not carry it
# away: locked in, resized cells went up to 266 um off.
remove_fillers
proc is_decap {inst} {
  return [string match *__decap_* [[$inst getMaster] getName]]
}
set row_ys {}
foreach row [$block getRows] {
  lappend row_ys [[$row getBBox] yMin]
}
set row_ys [lsort -integer -unique $row_ys]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells {}
foreach inst [$block getInsts] {
  if {[is_decap $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax]} {
      break
    }
    if {$y + $row_height > [$box yMin]} {
      dict lappend row_cells $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}
set core [$block getCoreArea]
proc room_beside {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  set left [[ord::get_db_block] getCoreArea]
  set left_edge [$left xMin]
  set right_edge [$left xMax]
  foreach entry [dict get $::row_cells $y] {
    lassign $entry x0 x1 name
    if {$name eq [$inst getName]} {
      continue
    }
    if {$x1 <= [$box xMin] && $x1 > $left_edge} {
      set left_edge $x1
    }
    if {$x0 >= [$box xMax] && $x0 < $right_edge} {
      set right_edge $x0
    }
  }
  return [expr {([$box xMin] - $left_edge) + ($right_edge - [$box xMax])}]
}
set hold_floor [expr {min([hold_slack], 0.05e-9)}]
puts "route finish: setup [setup_slack], TNS [setup_tns], hold [hold_slack], [dict size [slew_misses]] slew pins"

# A size is kept when the measure that it serves gains and the others
# do not lose
proc try_sizes {inst measure} {
  set old [[$inst getMaster] getName]
  set start_tns [setup_tns]
  set start_slew [slew_total]
  set room [room_beside $inst]
  set width [[$inst getMaster] getWidth]
  foreach size [larger_sizes $inst] {
    if {[[[ord::get_db] findMaster $size] getWidth] - $width > $room} {
      continue
    }
    replace_cell [$inst getName] $size
    set tns [setup_tns]
    set slew [slew_total]
    set gain [expr {$measure eq "setup" ? $tns - $start_tns : $slew - $start_slew}]
    if {$gain > 1e-13 && $tns >= $start_tns - 1e-13 && $slew >= $start_slew - 1e-6 && [hold_slack] >= $::hold_floor} {
      puts "route finish: [$inst getName] $old to $size"
      set box [$inst getBBox]
      set y [$box yMin]
      set grown [expr {[[[ord::get_db] findMaster $size] getWidth] - $width}]
      dict set ::row_cells $y [lmap entry [dict get $::row_cells $y] {
        expr {[lindex $entry 2] eq [$inst getName] ? [list [lindex $entry 0] [expr {[lindex $entry 1] + $grown}] [lindex $entry 2]] : $entry}
      }]
      return 1
    }
    replace_cell [$inst getName] $old
  }
  return 0
}

# Setup: cells of the failing paths, worst path first
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} {
    break
  }
  set gained 0
  set seen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || ![sizable $inst]} {
        continue
      }
      dict set seen [$inst getName] 1
      incr gained [try_sizes $inst setup]
    }
  }
  puts "route finish: setup round $round, $gained cells resized, setup [setup_slack], TNS [setup_tns]"
  if {!$gained} {
    break
  }
}

# Slew: drivers of the pins over their limit
for {set round 0} {$round < 6} {incr round} {
  set gained 0
  set seen {}
  dict for {name slack} [slew_misses] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_name [get_full_name $driver]
      set inst [$block findInst [string range $driver_name 0 [expr {[string last / $driver_name] - 1}]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]] || ![sizable $inst]} {
        continue
      }
      dict set seen [$inst getName] 1
      incr gained [try_sizes $inst slew]
    }
  }
  puts "route finish: slew round $round, $gained drivers resized, [dict size [slew_misses]] slew pins"
  if {!$gained} {
    break
  }
}

# Legalization of the resized cells alone: fill and decaps give way, and
# every other cell is locked
set changed {}
set base_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "route finish: [llength $changed] cells resized"
source [file join $::env(OCC_FLOW_DIR) global_route.tcl]
global_route -start_incremental
set removed 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[string match *__decap_* [[$other getMaster] getName]] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      odb::dbInst_destroy $other
      incr removed
    }
  }
}
puts "route finish: $removed decoupling cells removed under resized cells"
# Cells within 10 um of a resized cell in its row may shift to make room;
# locked around it, a resized cell went up to 266 um away. Each that moves
# counts against the 300 as well.
set reach [ord::microns_to_dbu 10.0]
set free_to_move {}
set gone {}
foreach inst $changed {
  dict set free_to_move $inst 1
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other getPlacementStatus] eq "PLACED" && ![[$other getMaster] isBlock]
        && [$other_box yMin] == [$box yMin] && [$other_box xMax] > [$box xMin] - $reach
        && [$other_box xMin] < [$box xMax] + $reach} {
      if {[string match *__decap_* [[$other getMaster] getName]]} {
        lappend gone $other
      } else {
        dict set free_to_move $other 1
      }
    }
  }
}
foreach inst [lsort -unique $gone] {
  odb::dbInst_destroy $inst
  incr removed
}
puts "route finish: $removed decoupling cells removed in all"
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free_to_move $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 3}

# A resized cell that legalization still carried off goes back to its size
# and place
set reverted 0
foreach inst $changed {
  lassign [dict get $before [$inst getName]] master location
  lassign $location x y
  lassign [$inst getLocation] u v
  if {abs($u - $x) + abs($v - $y) > [ord::microns_to_dbu 20.0]} {
    replace_cell [$inst getName] $master
    $inst setLocation $x $y
    incr reverted
  }
}
if {$reverted} {
  puts "route finish: $reverted resized cells taken back, having no room near"
  detailed_placement -max_displacement {20 3}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed [lmap inst $changed {expr {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName] ? $inst : [continue]}}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $changed $inst] < 0
      && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
    incr moved
  }
}
puts "route finish: $moved cells shifted beside them"

# Routes of the resized cells' nets
set rerouted {}
foreach inst $changed {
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
puts "route finish: [dict size $rerouted] nets routed again"
global_route -end_incremental
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_finish_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
# The padding guards the moved cells only; decaps and antenna diodes of the
# base stand beside some conb_1 cells without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
write_db $::env(OCC_FILLED_ODB)
write_def [file rootname $::env(OCC_FILLED_ODB)].def
