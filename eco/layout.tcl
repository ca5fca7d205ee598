# Second revision as an ECO on the routed base layout

# Design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(OCC_BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(OCC_PATCH)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where a net comes from: its driver, or its port
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# Buffers and inverters, as the repairs and the tree builder use them
proc is_repeater {inst} {
  return [regexp {__(buf\w*|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# Every net whose pins change is routed again
set ::touched {}
proc join_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Room and routes for the edits
# Only the nets that the patch and its repairs touch are routed again, and
# every other wire of the base stays.
remove_fillers
source [file join $::env(OCC_FLOW_DIR) global_route.tcl]
global_route -start_incremental

set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    dict set registers [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}

# Cells and flops of the patch, with their output nets
set new_cells {}
set output_of {}
foreach entry $eco_cells {
  lassign $entry name master outputs connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin output} $outputs {
    set net [odb::dbNet_create $block [db_name $output]]
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
    dict set output_of $output $inst
    dict lappend output_name_of $inst $output
  }
  dict set new_cells $inst $connections
}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master gate output connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  set net [odb::dbNet_create $block [db_name $output]]
  [$inst findITerm Q] connect $net
  dict set ::touched [$net getName] 1
  dict set new_cells $inst $connections
  dict set new_flops $inst $gate
  dict set output_of $output $inst
  dict lappend output_name_of $inst $output
  dict set registers [lindex [split $name "\$"] 0] $inst
}

# Pins of the layout that the patch drives
set points {}
foreach entry $eco_points {
  set reference [lindex $entry end]
  switch [lindex $entry 0] {
    register {
      lassign $entry kind name pin
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    gate - macro {
      lassign $entry kind name pin
      set iterm [[$block findInst [db_name $name]] findITerm $pin]
    }
    default {
      error "ECO: points of kind [lindex $entry 0] are not patched here"
    }
  }
  lappend points [list $iterm $reference]
}

# Placement near the pins
# Each new cell goes to the median place of what it connects to: the sources
# of its inputs and the loads of its output. The median keeps a cell with
# one far input among its near neighbours, where a mean would pull it away.
# Existing cells stay where they are, so a few rounds settle the new ones.
# Where an input has several equal nets (a net and its buffered copies), the
# nearest is taken.
set loads_of {}
dict for {inst connections} $new_cells {
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "new"} {
      dict lappend loads_of [lindex $reference 1] $inst
    }
  }
}
set anchors_of {}
foreach point $points {
  lassign $point iterm reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend anchors_of [lindex $reference 1] [centre [$iterm getInst]]
  }
}

# A copy behind a hold cell is taken only where no other copy is left. Hold
# cells are weak delay cells placed for one scan path, and a new load on
# one, 64 um off among packed base cells, drew repair buffers 214 um away
# and left its wire 0.45 ns over the slew limit at sign-off.
proc behind_hold {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[string match hold* [$inst getName]]
                || [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]}]
}

# Among copies whose drivers stand within 20 um of the nearest one, the
# strongest driver wins. A buf_1 copy beside its register (sdfrtp_4) was
# taken for new loads 200 um away and drove them at 1.2 ns, with no room to
# resize it afterwards.
proc drive_size {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> size]} {
    return 0
  }
  return $size
}

proc nearest_net {names x y} {
  set best ""
  set others [expr {[llength $names] > 1}]
  set close [ord::microns_to_dbu 20]
  foreach pass {plain any} {
    set found {}
    foreach name $names {
      set net [[ord::get_db_block] findNet [db_name $name]]
      if {$net eq "NULL" || ($others && [llength [$net getBTerms]])} {
        continue
      }
      if {$pass eq "plain" && [behind_hold $net]} {
        continue
      }
      set source [net_source $net]
      if {$source eq ""} {
        continue
      }
      lappend found [list $net [expr {abs([lindex $source 0] - $x) + abs([lindex $source 1] - $y)}]]
    }
    if {[llength $found]} {
      set nearest [lindex [lsort -integer -index 1 $found] 0 1]
      foreach entry $found {
        lassign $entry net distance
        if {$distance > $nearest + $close} {
          continue
        }
        set size [drive_size $net]
        if {$best eq "" || $size > $best_size || ($size == $best_size && $distance < $best_distance)} {
          set best $net
          set best_size $size
          set best_distance $distance
        }
      }
      break
    }
  }
  if {$best eq ""} {
    error "ECO: none of the nets [lrange $names 0 3] is in the layout"
  }
  return $best
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Start from the pins that each cell feeds, through the cells after it
set place {}
for {set sweep 0} {$sweep < 60 && [dict size $place] < [dict size $new_cells]} {incr sweep} {
  dict for {inst connections} $new_cells {
    set xs {}
    set ys {}
    foreach output_name [dict get $output_name_of $inst] {
      if {[dict exists $anchors_of $output_name]} {
        foreach point [dict get $anchors_of $output_name] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      if {[dict exists $loads_of $output_name]} {
        foreach load [dict get $loads_of $output_name] {
          if {[dict exists $place $load]} {
            lassign [dict get $place $load] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs]} {
      dict set place $inst [list [median $xs] [median $ys]]
    }
  }
}
set core [$block getCoreArea]
dict for {inst connections} $new_cells {
  if {![dict exists $place $inst]} {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}

foreach round {1 2 3} {
  set fixed {}
  dict for {inst connections} $new_cells {
    lassign [dict get $place $inst] x y
    set points_here {}
    foreach {pin reference} $connections {
      switch [lindex $reference 0] {
        net {
          lappend points_here [net_source [nearest_net [lrange $reference 1 end] $x $y]]
        }
        port {
          lappend points_here [net_source [[$block findBTerm [lindex $reference 1]] getNet]]
        }
      }
    }
    foreach output_name [dict get $output_name_of $inst] {
      if {[dict exists $anchors_of $output_name]} {
        lappend points_here {*}[dict get $anchors_of $output_name]
      }
    }
    dict set fixed $inst $points_here
  }
  for {set step 0} {$step < 40} {incr step} {
    set moved {}
    dict for {inst points_here} $fixed {
      set xs {}
      set ys {}
      foreach point $points_here {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      foreach {pin reference} [dict get $new_cells $inst] {
        if {[lindex $reference 0] eq "new"} {
          lassign [dict get $place [dict get $output_of [lindex $reference 1]]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach output_name [dict get $output_name_of $inst] {
        if {[dict exists $loads_of $output_name]} {
          foreach load [dict get $loads_of $output_name] {
            lassign [dict get $place $load] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        dict set moved $inst [list [median $xs] [median $ys]]
      }
    }
    set place [dict merge $place $moved]
  }
}

# A place inside a macro, where the median of a cell's pins may fall when
# they lie on both sides of it, goes to the nearest point beside the macro
# and its halo. Left there, the legalizer took such cells up to 376 um away.
set halo [ord::microns_to_dbu [expr {$::env(OCC_MACRO_HALO) + 2.0}]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set snapped 0
dict for {inst xy} $place {
  lassign $xy x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
      dict set place $inst [list $x $y]
      incr snapped
      break
    }
  }
}
puts "ECO: $snapped new cells placed beside a macro instead of inside it"

# Connections of the new cells
dict for {inst connections} $new_cells {
  lassign [dict get $place $inst] x y
  foreach {pin reference} $connections {
    switch [lindex $reference 0] {
      new { set net [$block findNet [db_name [lindex $reference 1]]] }
      net { set net [nearest_net [lrange $reference 1 end] $x $y] }
      port { set net [[$block findBTerm [lindex $reference 1]] getNet] }
    }
    join_net [$inst findITerm $pin] $net
  }
}

# Changed registers and gate enables take their new cones
set old_nets {}
foreach point $points {
  lassign $point iterm reference
  lassign [centre [$iterm getInst]] x y
  switch [lindex $reference 0] {
    new { set net [$block findNet [db_name [lindex $reference 1]]] }
    net { set net [nearest_net [lrange $reference 1 end] $x $y] }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
  }
  join_net $iterm $net
}
puts "ECO: [llength $points] pins moved to the new cones"

# Clock
# A new flop hangs on the leaf net below its clock gate whose driver is
# nearest. A leaf net is one that clocks rising-edge registers already, so
# its polarity is right whatever the tree did on the way. The timing round
# after the route chooses the leaves once more, from where the flops ended.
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
      } elseif {[is_repeater $inst]} {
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

# A leaf takes at most two new flops: eight on one leaf once drove its
# clock slew to 201 ps (runs r21). Among the leaves whose registers lie
# within 150 um of the flop, the one with the fewest registers is taken,
# since the base tree leaves its leaves within 10 ps of the slew limit, and
# once the flops are legal each moves beside the registers of its leaf. The
# nearest leaf is taken where none lies that close.
proc leaf_sinks {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [list [llength $xs] [median $xs] [median $ys]]
}

proc hang_flops {where} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 150.0]
  set leaf_load {}
  dict for {flop gate_name} $::new_flops {
    set gate [$block findInst [db_name $gate_name]]
    if {$gate eq "NULL"} {
      error "ECO: no clock gate $gate_name in the layout"
    }
    if {$where eq "planned"} {
      lassign [dict get $::place $flop] x y
    } else {
      lassign [centre $flop] x y
    }
    set best ""
    set nearest ""
    foreach net [leaf_nets $gate] {
      set added [expr {[dict exists $leaf_load [$net getName]] ? [dict get $leaf_load [$net getName]] : 0}]
      if {$added >= 2} {
        continue
      }
      set sinks [leaf_sinks $net]
      if {$sinks eq ""} {
        continue
      }
      lassign $sinks count u v
      if {[$flop findITerm CLK] in [$net getITerms]} {
        incr count -1
      }
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
      if {$distance <= $reach && ($best eq "" || $count + $added < $best_count
          || ($count + $added == $best_count && $distance < $best_distance))} {
        set best $net
        set best_count [expr {$count + $added}]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    if {$best eq ""} {
      error "ECO: no leaf net below $gate_name"
    }
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne $best} {
      join_net $clock $best
    }
    dict incr leaf_load [$best getName]
    if {$where eq "placed"} {
      lassign [leaf_sinks $best] count u v
      set master [$flop getMaster]
      $flop setLocation [expr {$u - [$master getWidth] / 2}] [expr {$v - [$master getHeight] / 2}]
    }
    puts "ECO: [$flop getName] on leaf [$best getName] of $gate_name ($where)"
  }
}
hang_flops planned

# Scan
# A new flop goes into the chain just ahead of the nearest rising-edge scan
# flop, taking over that flop's scan input and scan enable. A flop whose scan
# input comes from a synchronizer's first stage is passed over, since that
# stage must feed its second stage alone.
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK_N] eq "NULL" && ![dict exists $new_flops $inst]} {
    set scan_input [[$inst findITerm SCD] getNet]
    if {$scan_input eq "NULL"} {
      continue
    }
    set feeder [through_buffers $scan_input]
    if {$feeder ne "" && [string match *first_stage* [[$feeder getInst] getName]]} {
      continue
    }
    lappend scan_flops $inst
  }
}
dict for {flop gate_name} $new_flops {
  lassign [dict get $place $flop] x y
  set best ""
  foreach inst $scan_flops {
    lassign [centre $inst] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  join_net [$flop findITerm SCD] [[$best findITerm SCD] getNet]
  join_net [$flop findITerm SCE] [[$best findITerm SCE] getNet]
  join_net [$best findITerm SCD] [[$flop findITerm Q] getNet]
  puts "ECO: [$flop getName] enters the chain ahead of [$best getName]"
}

# Sweep
# Gates left driving nothing go, with the antenna diodes on their outputs
# and then whatever drove only them.
set removed_cells 0
proc loads_of_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [loads_of_net $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set alive 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && ([llength [loads_of_net [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
      set alive 1
    }
  }
  if {$alive} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    dict set ::touched [$other getName] 1
    if {[$iterm isInputSignal]} {
      lappend queue [$other getName]
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  incr removed_cells
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr removed_cells
    }
    dict unset ::touched [$output getName]
    odb::dbNet_destroy $output
  }
}
puts "ECO: $removed_cells cells swept"
global_connect

# Cells of the base layout are locked and held while new cells are placed,
# sized and buffered, and placed again after, so that none of them moves or
# changes. The repairs otherwise shift neighbours to make room. Nets that the
# patch left alone are held too, or the repairs would buffer the whole
# design against the placement estimate.
proc hold_base {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return [list $cells $nets]
}

# The base cells stay locked until the route is done, so that the antenna
# repair's diodes do not shift them either
proc release {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Decoupling cells give way to the new cells, as in the repair on the
# routed layout: they hold no signal, and they take every free site of the
# base layout near the sequencer. Without this the legalizer moved new cells
# up to 208 um from their places. The core is cut into squares of 20 um; in
# each square where the new cells' area, with half as much again for the
# buffers of the repairs, exceeds the free area, decaps go, nearest to the
# new cells first, until it does not.
proc is_decap {inst} {
  return [string match *__decap_* [[$inst getMaster] getName]]
}

proc clear_decaps {cells} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 20.0]
  set demand {}
  set spots {}
  set own {}
  foreach inst $cells {
    dict set own $inst 1
    lassign [centre $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    set master [$inst getMaster]
    dict incr demand $key [expr {3 * [$master getWidth] * [$master getHeight] / 2}]
    dict lappend spots $key [list $x $y]
  }
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set key_y [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
      set end [expr {min(($x / $bin + 1) * $bin, [$box xMax])}]
      dict incr free [list [expr {$x / $bin}] $key_y] [expr {($end - $x) * ([$box yMax] - [$box yMin])}]
    }
  }
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $own $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr free $key [expr {-[$master getWidth] * [$master getHeight]}]
    if {[is_decap $inst] && [dict exists $demand $key]} {
      dict lappend decaps $key $inst
    }
  }
  set removed 0
  dict for {key need} $demand {
    set have [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
    if {$have >= $need || ![dict exists $decaps $key]} {
      continue
    }
    set ranked {}
    foreach inst [dict get $decaps $key] {
      lassign [centre $inst] u v
      set nearest ""
      foreach spot [dict get $spots $key] {
        set distance [expr {abs([lindex $spot 0] - $u) + abs([lindex $spot 1] - $v)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend ranked [list $nearest $inst]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
      if {$have >= $need} {
        break
      }
      set inst [lindex $entry 1]
      set master [$inst getMaster]
      incr have [expr {[$master getWidth] * [$master getHeight]}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "ECO: $removed decoupling cells removed for [llength $cells] cells"
  return $removed
}

foreach inst [dict keys $new_cells] {
  lassign [dict get $place $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
clear_decaps [dict keys $new_cells]
set held [hold_base]

# The new cells are spread from those places by the timing-driven global
# placer, with every base cell locked, and then legalized. Legalized from
# the medians alone, the cells of a chain of new logic sat wherever their
# neighbours pulled them: the placement estimate read -10.8 ns before the
# repairs, the repairs added 2,500 buffers, and global routing ended 12,928
# tracks over. Spread by timing, the estimate read -1.07 ns, the design
# repair added 154 buffers, and 1,408 tracks were over.
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
global_placement -incremental -timing_driven
detailed_placement

# Timing repair of the new cells
# The cones come as synthesis left them, with large nets unbuffered. The
# design repair aims at the margins of the repair on the routed layout,
# which follows on extracted parasitics, and not at the wider ones of the
# base flow's global route: each buffer less is a net less to route among
# the base cells. The estimate reads the block-start path about 1.6 ns
# better than the extraction of its route, so setup is repaired once more
# after the route (eco/route_timing.tcl).
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(OCC_ROUTED_SLEW_MARGIN) -cap_margin $::env(OCC_ROUTED_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The repairs lock some of the cells that they add
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $::before [$inst getName]] && ![dict exists $new_cells $inst]} {
    lappend repair_cells $inst
  }
  if {![dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# Decaps give way to the repairs' cells too, so the base is released for
# that and held again without the decaps that went
release $held
foreach inst [lindex $held 0] {
  $inst setPlacementStatus PLACED
}
clear_decaps $repair_cells
hang_flops placed
set held [hold_base]
detailed_placement
release $held

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# The padding of conb_1 guards the new cells only. Decap cells and antenna
# diodes of the base layout stand beside some conb_1 cells without it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Scan chains, traced from each scan input through buffers and inverters
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $loads
}
set lengths {}
set report [open $::env(OCC_SCAN_REPORT) w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength [set next [scan_loads $net]]] == 1} {
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  if {[llength $next] > 1} {
    error "ECO: chain $chain forks after [llength $flops] flops"
  }
  lappend lengths [llength $flops]
  puts $report [format "chain %d: %5d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
foreach length $lengths {
  if {abs($length - $mean) > 0.05 * $mean} {
    error "ECO: chains of [join $lengths {, }] flops are not within 5% of their mean"
  }
}
puts "ECO: chains of [join $lengths {, }] flops"

# Netlist of the patch, for the equivalence proof
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals] || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OCC_PATCHED_NETLIST)

# Routes of the nets whose pins changed, and of every net of a new, moved or
# resized cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::before $name]
      && [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set ::touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
repair_antennas

# The router stops a call once its count of violations falls too slowly to
# reach none within its time limit, and a further call with another seed
# goes on from its wires. A third call, with a third seed, once took a
# route of 83 violations back to 1,452, so there are two.
set drc_report $::env(REPORTS_DIR)/5_eco_route_drc.rpt
foreach {seed seconds} {0 3600 1 1800} {
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $seed -droute_time_limit $seconds
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "ECO: detailed route with seed $seed leaves $violations violations"
  if {$violations == 0} {
    break
  }
}

# Counts against the base layout
set added 0
set flops_added 0
set moved 0
set resized 0
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set now $name 1
  if {![dict exists $::before $name]} {
    incr added
    if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      incr flops_added
    }
    continue
  }
  lassign [dict get $::before $name] master location orient
  if {$master ne [lindex $state 0]} {
    incr resized
  } elseif {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $::before] {
  if {![dict exists $now $name]} {
    incr removed
  }
}
set counts [open $::env(OCC_ECO_COUNTS) w]
foreach {label value} [list cells_added $added cells_removed $removed cells_moved $moved cells_resized $resized \
    flops_added $flops_added nets_rerouted $rerouted] {
  puts $counts "$label $value"
  puts "ECO: $label $value"
}
close $counts

foreach inst [lindex $held 0] {
  $inst setPlacementStatus PLACED
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
write_sdc $::env(RESULTS_DIR)/5_route.sdc
