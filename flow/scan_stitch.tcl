# Scan chains stitched by location after global placement, spare flops
# included

# The density limits of the strip and the bands (flow/place_regions.tcl)
# are for the global placement only: the legalizer takes every blockage
# that is not soft as a hard one and then fails on the taps under it
# (DPL-0033).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    puts "scan stitch: density limit removed from [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] um"
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set chains $::env(OCC_SCAN_CHAINS)
set columns 4

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops"
}

# Loads of a net, looking through the buffers that repair put on it
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A synchronizer's first stage goes straight before its second stage, so
# that its output reaches nothing but that stage and no chain ends on it.
array set follows {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [loads_through_buffers [[$inst findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops, not one"
  }
  set follows([$inst getName]) [lindex $next 0]
}

# Units to order: a flop, or a synchronizer's two stages
set paired {}
foreach name [array names follows] {
  lappend paired [$follows($name) getName]
}
set units {}
foreach inst $flops {
  if {[lsearch -exact $paired [$inst getName]] >= 0} {
    continue
  }
  set members [list $inst]
  if {[info exists follows([$inst getName])]} {
    lappend members $follows([$inst getName])
  }
  lassign [centre $inst] x y
  set falling [expr {[[$inst getMaster] findMTerm CLK_N] ne "NULL"}]
  lappend units [list $x $y $falling $members]
}

# Stripes of equal flop count, from west to east. A chain enters at the
# bottom of its stripe and walks four columns up, down, up and down, so that
# it leaves near its scan_in and scan_out pins on the south edge.
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set chain 0
set count 0
foreach unit $units {
  if {$count >= ($chain + 1) * $total / double($chains) && $chain < $chains - 1} {
    incr chain
  }
  lappend stripe($chain) $unit
  incr count [llength [lindex $unit 3]]
}

# Order in each stripe: four columns by x, alternately up and down, and any
# falling-edge flops last, where they capture after every rising-edge one.
for {set chain 0} {$chain < $chains} {incr chain} {
  set rising {}
  set falling {}
  foreach unit $stripe($chain) {
    if {[lindex $unit 2]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  set ordered {}
  set size [llength $rising]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $size / $columns}]
    set last [expr {($column + 1) * $size / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $rising $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  lappend ordered {*}$falling
  set order($chain) {}
  foreach unit $ordered {
    lappend order($chain) {*}[lindex $unit 3]
  }
}

# Balance: every chain within 5% of the mean
set mean [expr {$total / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [llength $order($chain)]
  if {abs($length - $mean) > 0.05 * $mean} {
    error "chain $chain has $length flops against a mean of $mean"
  }
}

# A port's net, followed through the port buffer that placement put on it.
# A scan input that reaches nothing before the stitch has no port buffer,
# so it gets one here.
proc chain_start {block port chain} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$chain]
    set output [odb::dbNet_create $block scan_in_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    return $output
  }
  return $net
}

# Remove a driver whose outputs no longer reach anything, and what fed only it
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}

# Test mode select, behind its port buffer where placement gave it one
set scan_mode [[$block findBTerm scan_mode] getNet]
set mode_loads [$scan_mode getITerms]
if {[llength $mode_loads] == 1} {
  set mode_buffer [[lindex $mode_loads 0] getInst]
  if {[string match *__buf_* [[$mode_buffer getMaster] getName]]} {
    set scan_mode [[$mode_buffer findITerm X] getNet]
  }
}

set report [open $::env(OCC_SCAN_REPORT) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [chain_start $block [$block findBTerm scan_in\[$chain\]] $chain]
  set wire 0
  set previous ""
  foreach flop $order($chain) {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "[$flop getName] is stitched already"
    }
    $scan_data connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $flop] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }

  # The port's tie-off gives way to the last flop
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set tie_drivers {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$chain\] has a load inside the block"
    }
    lappend tie_drivers [$iterm getInst]
    $iterm disconnect
  }
  foreach driver $tie_drivers {
    remove_unloaded $driver
  }
  # The last flop has no reset, so it is gated with scan_mode: scan_out is
  # then low in functional use, as the interface defines it, from the
  # first cycle on.
  set box [$previous getBBox]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $gated
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d: %5d flops, %7.0f um, %s to %s" $chain [llength $order($chain)] \
    [ord::dbu_to_microns $wire] [[lindex $order($chain) 0] getName] [$previous getName]]
}
close $report
puts [exec cat $::env(OCC_SCAN_REPORT)]

# Supplies of the new buffers
global_connect
