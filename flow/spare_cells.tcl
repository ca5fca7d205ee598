# Spare cells, in clusters set by a rule on the global placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tile [ord::microns_to_dbu $::env(OCC_SPARE_TILE)]

# Cluster mix
# Two-input gates of both polarities, an AOI and an OAI, a multiplexer, an
# exclusive-or, inverters and a buffer for repair, and one scan flop with
# and one without reset. Every input is tied off and every output is open.
set spare_mix {
  inv_2 inv_2 buf_4 nand2_2 nor2_2 and2_2 or2_2 mux2_2 xor2_2 a21oi_2 o21ai_2
  sdfxtp_1 sdfrtp_1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Logic cells of the global placement, by tile
array set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [centre $inst] x y
  set column [expr {($x - [$core xMin]) / $tile}]
  set row [expr {($y - [$core yMin]) / $tile}]
  lappend members($column,$row) [list $x $y]
}

# Tiles that get a cluster: every tile with much logic, then, from the
# fullest down, each tile with some logic and no cluster within reach, so
# that the bands beside the macro rows get spares too
set chosen {}
set others {}
foreach key [array names members] {
  set count [llength $members($key)]
  if {$count >= $::env(OCC_SPARE_DENSE_CELLS)} {
    lappend chosen [split $key ,]
  } elseif {$count >= $::env(OCC_SPARE_LEAST_CELLS)} {
    lappend others [list $count {*}[split $key ,]]
  }
}
set reach [expr {$::env(OCC_SPARE_REACH) / double($::env(OCC_SPARE_TILE))}]
foreach entry [lsort -integer -decreasing -index 0 $others] {
  lassign $entry count column row
  set near 0
  foreach tile_key $chosen {
    if {abs([lindex $tile_key 0] - $column) + abs([lindex $tile_key 1] - $row) <= $reach} {
      set near 1
    }
  }
  if {!$near} {
    lappend chosen [list $column $row]
  }
}

# A cluster stands at the cell nearest its tile's centre of mass, so that
# it is among the logic and never in a macro's halo
set anchors {}
foreach tile_key [lsort -integer -index 0 [lsort -integer -index 1 $chosen]] {
  set points $members([join $tile_key ,])
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set nearest ""
  set best 1e30
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  lappend anchors $nearest
}
if {[llength $anchors] == 0} {
  error "no tile holds enough logic for a spare cluster"
}

# Leaves of the core clock: clock gate outputs below the root that drive
# flops and no further gate
proc gate_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend outputs $output
      }
    }
  }
  return $outputs
}
set leaves {}
set pending [gate_outputs [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set below [gate_outputs $net]
  if {[llength $below] > 0} {
    lappend pending {*}$below
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
      }
    }
  }
  if {$sinks > 0} {
    lappend leaves [list $net [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
  }
}
if {[llength $leaves] == 0} {
  error "no gated leaf on core_clk"
}

# Scan enable, as the swapped flops have it
set scan_enable ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    set scan_enable [$pin getNet]
    break
  }
}
if {$scan_enable eq ""} {
  error "no scan flop with scan_en"
}

# Clusters
set report [open $::env(OCC_SPARE_REPORT) w]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  # The leaf whose flops lie nearest
  set leaf ""
  set best 1e30
  foreach entry $leaves {
    lassign $entry net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $net
    }
  }

  set index 0
  foreach type $spare_mix {
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} {
      error "no master sky130_fd_sc_hd__$type"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_$type]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      switch -- $pin {
        CLK { $iterm connect $leaf }
        SCE { $iterm connect $scan_enable }
        SCD { }
        RESET_B { $iterm connect $high }
        default { $iterm connect $low }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # Flops stay free, because the tree builder refuses a fixed sink
    if {[$master findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  puts $report [format "cluster %2d at %8.2f %8.2f um, leaf %s" $cluster \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$leaf getName]]
  incr cluster
}
close $report
puts "spare cells: $cluster clusters of [llength $spare_mix] cells and a tie cell"
global_connect

# The stitch runs in the same scope
unset members
