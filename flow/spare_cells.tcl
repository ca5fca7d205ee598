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

# Logic cells of the global placement
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend points [centre $inst]
}

proc tile_of {point core tile} {
  return "[expr {([lindex $point 0] - [$core xMin]) / $tile}],[expr {([lindex $point 1] - [$core yMin]) / $tile}]"
}

# The cell nearest the centre of mass of some cells, so that a cluster
# stands among logic and never in a macro's halo
proc anchor_of {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $cells {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $cells]}]
  set mean_y [expr {$sum_y / [llength $cells]}]
  set nearest ""
  set best 1e30
  foreach point $cells {
    set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  return $nearest
}

# Every tile with much logic gets a cluster
array set members {}
foreach point $points {
  lappend members([tile_of $point $core $tile]) $point
}
set anchors {}
foreach key [lsort [array names members]] {
  if {[llength $members($key)] >= $::env(OCC_SPARE_DENSE_CELLS)} {
    lappend anchors [anchor_of $members($key)]
  }
}

# Then, while some tile holds enough logic cells with no cluster within
# reach, the tile with the most of them gets one among those cells. This
# brings spares to the write registers in the bands and to the channels.
set reach [ord::microns_to_dbu $::env(OCC_SPARE_REACH)]
set distances [lrepeat [llength $points] 1e30]
set counted 0
while {1} {
  foreach anchor [lrange $anchors $counted end] {
    lassign $anchor anchor_x anchor_y
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $anchor_x) + abs([lindex $point 1] - $anchor_y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
  }
  set counted [llength $anchors]
  array unset outside
  foreach point $points distance $distances {
    if {$distance > $reach} {
      lappend outside([tile_of $point $core $tile]) $point
    }
  }
  set fullest ""
  foreach key [lsort [array names outside]] {
    if {$fullest eq "" || [llength $outside($key)] > [llength $outside($fullest)]} {
      set fullest $key
    }
  }
  if {$fullest eq "" || [llength $outside($fullest)] < $::env(OCC_SPARE_LEAST_CELLS)} {
    break
  }
  lappend anchors [anchor_of $outside($fullest)]
}
set farthest [tcl::mathfunc::max {*}$distances]
set beyond 0
foreach distance $distances {
  if {$distance > $reach} {
    incr beyond
  }
}

# Clock nets that drive flops, by kind: gated leaves, and the clocks that
# run while the block is enabled or always (the root gate's own flops, the
# ungated core clock and the configuration clock)
set root_gate ""
foreach inst [$block getInsts] {
  if {[string match u_root_gate.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} {
  error "no root clock gate"
}
set gated_leaves {}
set running_leaves {}
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach net [$block getNets] {
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm Q] ne "NULL"} {
      lappend sinks [centre [$iterm getInst]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  if {$driver ne "" && [[$driver getMTerm] getName] eq "GCLK" && [$driver getInst] ne $root_gate} {
    lappend gated_leaves [list $net $sinks]
  } else {
    lappend running_leaves [list $net $sinks]
    if {$driver ne "" && [$driver getInst] eq $root_gate} {
      lappend running_kind(root) [list $net $sinks]
    } elseif {$net eq $core_clock_net} {
      lappend running_kind(ungated) [list $net $sinks]
    } else {
      lappend running_kind(configuration) [list $net $sinks]
    }
  }
}
if {[llength $gated_leaves] == 0 || [llength $running_leaves] == 0} {
  error "no gated or no running clock leaf"
}

# The leaf with a flop nearest a point, and that flop's distance
proc nearest_leaf {leaves x y} {
  set nearest ""
  set best 1e30
  foreach entry $leaves {
    lassign $entry net sinks
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
  return [list $nearest $best]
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

# Running leaf of each cluster's flop with reset: the nearest running clock
# where a flop of it lies within 50 um, else none. A spare flop further from
# its clock's flops drew a branch of the ungated tree across the band, whose
# buffers then missed the slew limit. Each kind of running clock (the root
# gate's, the ungated core clock and the configuration clock) still gets one
# such flop, on the cluster nearest one of its flops, because a late fix may
# need a spare register on any of them.
set running_choice {}
foreach anchor $anchors {
  lassign $anchor x y
  lassign [nearest_leaf $running_leaves $x $y] running distance
  lappend running_choice [expr {$distance <= [ord::microns_to_dbu 50] ? $running : ""}]
}
foreach kind {root ungated configuration} {
  if {![info exists running_kind($kind)]} {
    error "no $kind clock leaf"
  }
  set covered 0
  foreach choice $running_choice {
    foreach entry $running_kind($kind) {
      if {$choice eq [lindex $entry 0]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    continue
  }
  set best_index -1
  set best_distance 1e30
  set index 0
  foreach anchor $anchors {
    lassign $anchor x y
    lassign [nearest_leaf $running_kind($kind) $x $y] kind_leaf distance
    if {$distance < $best_distance && [lindex $running_choice $index] eq ""} {
      set best_index $index
      set best_distance $distance
      set best_leaf $kind_leaf
    }
    incr index
  }
  if {$best_index < 0} {
    error "no cluster left for a spare flop on the $kind clock"
  }
  lset running_choice $best_index $best_leaf
  puts [format "spare cells: cluster %d takes the %s clock, %.0f um from its nearest flop" $best_index $kind \
    [ord::dbu_to_microns $best_distance]]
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

  # The flop without reset on the nearest gated leaf, the one with reset on
  # the cluster's running leaf, and otherwise on the nearest gated leaf too
  set leaf(sdfxtp_1) [lindex [nearest_leaf $gated_leaves $x $y] 0]
  set running [lindex $running_choice $cluster]
  if {$running ne ""} {
    set leaf(sdfrtp_1) $running
  } else {
    set leaf(sdfrtp_1) $leaf(sdfxtp_1)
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
        CLK { $iterm connect $leaf($type) }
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
  puts $report [format "cluster %2d at %8.2f %8.2f um, leaves %s and %s" $cluster \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$leaf(sdfxtp_1) getName] [$leaf(sdfrtp_1) getName]]
  incr cluster
}
close $report
puts "spare cells: $cluster clusters of [llength $spare_mix] cells and a tie cell"
puts [format "spare cells: %d logic cells beyond %.0f um of a cluster, the farthest at %.0f um" $beyond \
  [ord::dbu_to_microns $reach] [ord::dbu_to_microns $farthest]]
global_connect

# The stitch runs in the same scope
unset members leaf
