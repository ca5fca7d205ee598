# Slew, capacitance, fanout and setup repair of the routed layout on sign-off's parasitics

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

# Constraints
# The SDC is read after the parasitics, as sign-off reads it, since its port
# budgets count from the mean clock arrival. The 6_final.sdc of the flow is
# not used, because it keeps the tree's own aim for clock pins
# (flow/clock_tree.tcl), which is no limit of the sign-off.
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# Pins near their limits
# Slew and capacitance count from the margins below each limit, fanout from
# the limit itself. The rows of report_check_types are read back, for the
# whole design or for one net.
set slew_share [expr {1.0 - $::env(OCC_ROUTED_SLEW_MARGIN) / 100.0}]
set cap_share [expr {1.0 - $::env(OCC_ROUTED_CAP_MARGIN) / 100.0}]
set check_file $::env(REPORTS_DIR)/6_route_repair_checks.rpt

proc near_limits {args} {
  report_check_types -max_slew -max_capacitance -max_fanout -max_count 1000000 -digits 5 -no_line_splits \
    {*}$args > $::check_file
  set stream [open $::check_file]
  set pins {}
  set share 1.0
  while {[gets $stream line] >= 0} {
    switch -glob -- $line {
      "max slew*" { set share $::slew_share }
      "max capacitance*" { set share $::cap_share }
      "max fanout*" { set share 1.0 }
    }
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((MET|VIOLATED)\)} $line -> pin limit value]
        && $value > $share * $limit} {
      dict set pins $pin 1
    }
  }
  close $stream
  return [dict keys $pins]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]}]
}

# Cells of the family of a cell that may be used, strongest last, by the
# drive resistance of their output
proc family_cells {master_name} {
  if {![regexp {^(.*)_\d+$} $master_name -> family]} {
    return [list $master_name]
  }
  set cells {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use] || [dict exists $cells $name]} {
      continue
    }
    set output [lindex [get_lib_pins -of_objects $cell -filter direction==output] 0]
    dict set cells $name [get_property $output drive_resistance]
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {name ohms} $cells {list $name $ohms}]]
  return [lmap entry $ranked {lindex $entry 0}]
}

proc drive_resistance {master_name pin} {
  return [get_property [lindex [get_lib_pins */$master_name/$pin] 0] drive_resistance]
}

# Free sites
# Decoupling cells give way to an edit: they hold no signal, and in the
# dense strips beside the central macros they had taken every free site
# along some of the long nets that miss.
proc is_decap {inst} {
  return [string match *__decap_* [[$inst getMaster] getName]]
}

# Every edit goes into sites that are free once the fillers are out, so that
# no unchanged cell moves. Free spans are kept by the lower edge of their
# row, as flat lists of start and end in database units.
proc free_space {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[is_decap $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set ::site_width [[$row getSite] getWidth]
    set ::row_height [[$row getSite] getHeight]
  }
  set ::free {}
  dict for {y row_spans} $spans {
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set gaps {}
    foreach span [lsort -integer -index 0 $row_spans] {
      lassign $span start end
      set x $start
      foreach cell $cells {
        lassign $cell left right
        if {$right <= $x || $left >= $end} {
          continue
        }
        if {$left > $x} {
          lappend gaps $x $left
        }
        set x [expr {max($x, $right)}]
      }
      if {$x < $end} {
        lappend gaps $x $end
      }
    }
    dict set ::free $y $gaps
  }
}

proc occupy {y left right} {
  set gaps {}
  foreach {start end} [dict get $::free $y] {
    if {$end <= $left || $start >= $right} {
      lappend gaps $start $end
      continue
    }
    if {$start < $left} {
      lappend gaps $start $left
    }
    if {$end > $right} {
      lappend gaps $right $end
    }
  }
  dict set ::free $y $gaps
}

# Nearest place for a cell of the given width to a point, within the reach,
# as its lower left corner and the distance to the point
proc nearest_spot {x y width reach} {
  set best ""
  dict for {row_y gaps} $::free {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} {
      continue
    }
    foreach {start end} $gaps {
      if {$end - $start < $width || $end < $x - $reach || $start > $x + $reach} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
      set left [expr {$start + (($left - $start) / $::site_width) * $::site_width}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $left $row_y $distance]
      }
    }
  }
  return $best
}

proc place_cell {inst spot} {
  lassign $spot x y
  $inst setLocation $x $y
  occupy $y $x [expr {$x + [[$inst getMaster] getWidth]}]
}

# Place for a wider cell over a cell's sites and the free ones beside them
proc room_beside {box width} {
  lassign $box x0 y x1
  set left $x0
  set right $x1
  foreach {start end} [dict get $::free $y] {
    if {$end == $x0} {
      set left $start
    }
    if {$start == $x1} {
      set right $end
    }
  }
  if {$right - $left < $width} {
    return ""
  }
  return [list [expr {max($left, min($x0, $right - $width))}] $y]
}

# Place for a buffer on a net's wire, at the given share of its length from
# the driver (its box) to a load, traded against the detour to free sites,
# and the loads that the buffer then drives. The wire's shapes are joined
# where they overlap on a layer, and the path runs between their centres.
proc split_spot {net driver_box load share width {room 1}} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set count [llength $shapes]

  # Shortest paths along the wire from the driver
  set distance {}
  set previous {}
  set open {}
  for {set index 0} {$index < $count} {incr index} {
    if {[overlaps $driver_box {*}[lrange [lindex $shapes $index] 1 4]]} {
      dict set distance $index 0
      lappend open $index
    }
  }
  while {[llength $open]} {
    set here [lindex $open 0]
    foreach index $open {
      if {[dict get $distance $index] < [dict get $distance $here]} {
        set here $index
      }
    }
    set open [lsearch -all -inline -not -exact $open $here]
    lassign [lindex $shapes $here] layers x0 y0 x1 y1
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $shapes $index] others u0 v0 u1 v1
      if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} {
        continue
      }
      if {![llength [lmap layer $layers {expr {$layer in $others ? $layer : [continue]}}]]} {
        continue
      }
      set step [expr {abs($u0 + $u1 - $x0 - $x1) / 2 + abs($v0 + $v1 - $y0 - $y1) / 2}]
      set through [expr {[dict get $distance $here] + $step}]
      if {![dict exists $distance $index]} {
        lappend open $index
      } elseif {$through >= [dict get $distance $index]} {
        continue
      }
      dict set distance $index $through
      dict set previous $index $here
    }
  }

  # Path from the driver to the load
  set end ""
  dict for {index length} $distance {
    if {[overlaps [$load getBBox] {*}[lrange [lindex $shapes $index] 1 4]]
        && ($end eq "" || $length < [dict get $distance $end])} {
      set end $index
    }
  }
  if {$end eq ""} {
    return ""
  }
  set path [list $end]
  while {[dict exists $previous [lindex $path 0]]} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set total [dict get $distance $end]
  set wanted [expr {$share * $total}]

  # Points along the path within a quarter of its length of the wanted share,
  # each costed by its distance from that share and twice the detour to the
  # nearest free sites. The detour is held to a tenth of the path, or two
  # rows on short paths. A buffer further off would leave the driver with
  # most of the wire, or with a longer one. A buffer for a driver that
  # misses itself may stand a quarter of the path or six rows away, since
  # the weak driver then sees only that stub.
  set best ""
  set step [ord::microns_to_dbu 4]
  set reach [expr {$room * [ord::microns_to_dbu 60]}]
  set detour [expr {$room * max(2 * $::row_height, $total / 10.0)}]
  if {$share == 0} {
    set detour [expr {$room * max(6 * $::row_height, $total / 4.0)}]
  }
  for {set index 1} {$index < [llength $path]} {incr index} {
    set from [lindex $path [expr {$index - 1}]]
    set to [lindex $path $index]
    lassign [lindex $shapes $from] layers x0 y0 x1 y1
    lassign [lindex $shapes $to] layers u0 v0 u1 v1
    set length [expr {[dict get $distance $to] - [dict get $distance $from]}]
    set points [expr {max(1, $length / $step)}]
    for {set point 0} {$point <= $points} {incr point} {
      set part [expr {double($point) / $points}]
      set x [expr {round(($x0 + $x1) / 2 + ($u0 + $u1 - $x0 - $x1) / 2 * $part)}]
      set y [expr {round(($y0 + $y1) / 2 + ($v0 + $v1 - $y0 - $y1) / 2 * $part)}]
      set along [expr {[dict get $distance $from] + $length * $part}]
      if {abs($along - $wanted) > $total / 4.0} {
        continue
      }
      set spot [nearest_spot $x $y $width $reach]
      if {$spot eq "" || [lindex $spot 2] > $detour} {
        continue
      }
      set cost [expr {abs($along - $wanted) + 2 * [lindex $spot 2]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lrange $spot 0 1] $to]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost spot after

  # Loads whose path from the driver passes that point
  set behind {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    dict for {index length} $distance {
      if {![overlaps [$iterm getBBox] {*}[lrange [lindex $shapes $index] 1 4]]} {
        continue
      }
      for {set node $index} {[dict exists $previous $node] && $node != $after} {set node [dict get $previous $node]} {}
      if {$node == $after} {
        lappend behind [pin_name $iterm]
      }
      break
    }
  }
  return [list $spot [lsort -unique $behind]]
}

set misses [near_limits]
puts "route repair: [llength $misses] pins near their limits"

# Room and routes for the edits
set block [ord::get_db_block]
remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
free_space

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, one net at a time
# A driver that misses takes the first stronger cell of its family that
# clears the net on the extracted wires, where the sites beside it are free.
# Otherwise the net gets a buffer on its wire: next to the driver where the
# driver or a port misses alone, halfway to the worst load where a load
# misses, since the wire is then too long for any driver. A buffer next to
# the driver of a wire that misses at both ends left the far end as it was
# (run r48: 0.76 ns at the end of a 1.5 mm wire round the east window macro). The buffer is the weakest
# of its family that is stronger than the driver.
regexp {^(\S+)} $::env(MIN_BUF_CELL_AND_PORTS) -> buffer_cell
set buffers [family_cells $buffer_cell]
set nets {}
set tried {}
# A row of the report names a pin, or a port of the block
foreach pin $misses {
  set object [get_pins -quiet $pin]
  if {[llength $object] != 1} {
    set object [get_ports -quiet $pin]
  }
  if {[llength $object] != 1} {
    error "route repair: $pin of the limit report is no pin or port of the layout"
  }
  # An output that drives nothing, such as that of an antenna load cell,
  # has no net to repair; its input's net is in the report of its own.
  set sta_net [get_nets -quiet -of_objects $object]
  if {[llength $sta_net] != 1} {
    puts "route repair: $pin drives no net"
    continue
  }
  set net [$block findNet [get_full_name $sta_net]]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set name [$net getName]
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  set driver [driver_of $net]
  set driver_pin [expr {$driver eq "" ? "" : [pin_name $driver]}]
  set left [near_limits -net $name]

  # Stronger driver
  # Its inputs must not come nearer their limits than they were.
  if {$driver_pin in $left && ![[[$driver getInst] getMaster] isBlock]} {
    set inst [$driver getInst]
    set original [[$inst getMaster] getName]
    set location [$inst getLocation]
    set box [$inst getBBox]
    set footprint [list [$box xMin] [$box yMin] [$box xMax]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    set input_misses [concat {*}[lmap input $inputs {near_limits -net $input}]]
    set cells [family_cells $original]
    set stronger ""
    foreach cell [lrange $cells [expr {[lsearch $cells $original] + 1}] end] {
      set width [[[ord::get_db] findMaster $cell] getWidth]
      set spot [room_beside $footprint $width]
      # A clock driver may move up to 50 um to the nearest free sites, which
      # changes its sinks' arrival far less than a buffer would
      if {$spot eq "" && $clock_net} {
        set near [nearest_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          $width [ord::microns_to_dbu 50]]
        set spot [lrange $near 0 1]
      }
      if {$spot eq ""} {
        continue
      }
      lappend tried $inst
      replace_cell [$inst getName] $cell
      $inst setLocation {*}$spot
      set worse [lmap pin [concat {*}[lmap input $inputs {near_limits -net $input}]] {
        expr {$pin in $input_misses ? [continue] : $pin}
      }]
      # A clock net is held to the limits themselves, which the flow's
      # extraction reads up to 7% above sign-off
      if {$clock_net} {
        lassign [list $::slew_share $::cap_share] slew_share cap_share
        lassign {1.0 1.0} ::slew_share ::cap_share
        set still [near_limits -net $name]
        lassign [list $slew_share $cap_share] ::slew_share ::cap_share
      } else {
        set still [near_limits -net $name]
      }
      if {$driver_pin ni $still && ![llength $worse]} {
        set stronger $cell
        break
      }
    }
    if {$stronger eq ""} {
      replace_cell [$inst getName] $original
      $inst setLocation {*}$location
    } else {
      place_cell $inst [$inst getLocation]
      puts "route repair: $name driver [$inst getName] $original to $stronger"
    }
    set left [expr {$clock_net && $stronger ne "" ? {} : [near_limits -net $name]}]
  }
  if {![llength $left]} {
    continue
  }

  # Buffer on the wire
  # A clock net that no stronger driver clears takes a clock buffer halfway
  # along its wire to the worst load, which splits the wire's load. Such a
  # net had gone round a congested region for 1.5 mm.
  set family $buffers
  if {$clock_net} {
    set family [family_cells sky130_fd_sc_hd__clkbuf_4]
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_box [$bterm getBBox]
      }
    }
    set repeater [lindex $family end]
  } else {
    set driver_box [$driver getBBox]
    set repeater [lindex $family end]
    set master [[$driver getInst] getMaster]
    if {![$master isBlock]} {
      set ohms [drive_resistance [$master getName] [[$driver getMTerm] getName]]
      foreach cell $family {
        set output [get_name [lindex [get_lib_pins -of_objects [get_lib_cells */$cell] -filter direction==output] 0]]
        if {[drive_resistance $cell $output] < $ohms} {
          set repeater $cell
          break
        }
      }
    }
  }
  set loads [lsearch -all -inline -not -exact $left $driver_pin]
  if {$clock_net && ![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
  }
  if {$clock_net} {
    set share 0.5
  } elseif {$driver eq "" || ($driver_pin in $left && ![llength $loads])} {
    set share 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_name $iterm]
      }
    }
  } else {
    set share 0.5
  }
  set target ""
  set target_value -1
  foreach load $loads {
    # A port among the loads is no target. The report's names are the
    # timer's, which the database may spell with escapes, so a pin is found
    # through the timer.
    set pins [get_pins -quiet $load]
    if {[llength $pins] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {$share > 0} {
      set value [get_property [get_pins $load] slew_max]
    } else {
      set box [$iterm getBBox]
      set value [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
    }
    if {$value > $target_value} {
      set target $iterm
      set target_value $value
    }
  }
  if {$target eq ""} {
    puts "route repair: $name drives ports alone, left as it is"
    continue
  }
  # Where the dense rows beside the wire are full, the buffer may stand
  # twice as far off. The spare clusters took such sites by the register
  # port, and one net there found none within the first reach.
  set width [[[ord::get_db] findMaster $repeater] getWidth]
  set split [split_spot $net $driver_box $target $share $width]
  if {$split eq "" || ![llength [lindex $split 1]]} {
    set split [split_spot $net $driver_box $target $share $width 2]
  }
  if {$split eq "" || ![llength [lindex $split 1]]} {
    puts "route repair: $name has no free sites along its wire to [pin_name $target], left as it is"
    continue
  }
  lassign $split spot behind
  set buffer [insert_buffer -load_pins [get_pins $behind] -buffer_cell $repeater \
    -location [lmap value $spot {ord::dbu_to_microns $value}] -buffer_name route_repair -net_name route_repair]
  # The insertion can return nothing, and then the net keeps its wire
  set inst [expr {$buffer eq "" ? "NULL" : [$block findInst [get_full_name $buffer]]}]
  if {$inst eq "NULL"} {
    puts "route repair: $name got no buffer before [llength $behind] of its loads, left as it is"
    continue
  }
  place_cell $inst $spot
  puts "route repair: $name buffer [$inst getName] $repeater at\
    ([join [lmap value $spot {ord::dbu_to_microns $value}] {, }]) before [llength $behind] of its loads"
}

# Setup
# A path that still misses setup on the extracted wires takes the next
# stronger cell of its family on its slowest stages, one at a time, where
# the sites beside the cell are free, until it passes with a margin. The
# wires stay, so the extraction still holds but for the pins that move. A
# size is kept only where the path gains and hold stays above its margin.
# In run r48 one path missed by 14 ps: from the current frame's lane to the
# texture sums, across the die through seven buffers and five full adders.
set setup_margin $::env(OCC_ROUTED_SETUP_MARGIN)
set hold_floor [expr {min([worst_slack -min], $::env(OCC_ROUTED_HOLD_FLOOR))}]
set sized 0
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_margin -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint slack_max] >= $setup_margin} {
    continue
  }
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin]]
    }
    set previous $arrival
  }
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set before_slack [get_property $endpoint slack_max]
    if {$before_slack >= $setup_margin} {
      break
    }
    set pin_name [lindex $stage 1]
    set pins [get_pins -quiet $pin_name]
    set inst [expr {[llength $pins] == 1 ? [[sta::sta_to_db_pin $pins] getInst] : "NULL"}]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $tried} {
      continue
    }
    set original [[$inst getMaster] getName]
    set cells [family_cells $original]
    set stronger [lindex $cells [expr {[lsearch $cells $original] + 1}]]
    if {[lsearch $cells $original] < 0 || $stronger eq "" || [string match *clkp* $original]} {
      continue
    }
    set location [$inst getLocation]
    set box [$inst getBBox]
    set spot [room_beside [list [$box xMin] [$box yMin] [$box xMax]] [[[ord::get_db] findMaster $stronger] getWidth]]
    if {$spot eq ""} {
      continue
    }
    replace_cell [$inst getName] $stronger
    $inst setLocation {*}$spot
    if {[get_property $endpoint slack_max] > $before_slack && [worst_slack -min] >= $hold_floor} {
      place_cell $inst $spot
      lappend tried $inst
      incr sized
      puts "route repair: setup at [get_full_name $endpoint], [$inst getName] $original to $stronger,\
        slack [format %.3f $before_slack] to [format %.3f [get_property $endpoint slack_max]] ns"
    } else {
      replace_cell [$inst getName] $original
      $inst setLocation {*}$location
    }
  }
}
puts "route repair: $sized cells sized for setup, worst setup slack [format %.3f [worst_slack -max]] ns"

# Spares by the register file
# Every metal revision changes the revision byte of IDENTITY at the read
# data registers, whose data and select come from weak cells there, and the
# clusters of the placement may all stand 200 um off: on a base of release
# 1.3.2 the third revision's or2 then reached 1.34 ns of slew on both
# inputs. Where no cluster stands within 100 um of the register of the
# IDENTITY select, the logic cells of a cluster and their tie cell go into
# free sites beside it. They come after routing, so that no other cell or
# wire moves, and hold no flop, which would need a clock leaf and a chain.
set select [$block findInst {u_registers.identity_read$_DFF_PN0_}]
if {$select eq "NULL"} {
  error "route repair: no register u_registers.identity_read"
}
set box [$select getBBox]
set read_x [expr {([$box xMin] + [$box xMax]) / 2}]
set read_y [expr {([$box yMin] + [$box yMax]) / 2}]
set clusters {}
set near_cluster ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    lappend clusters $cluster
    set box [$inst getBBox]
    if {abs([$box xMin] - $read_x) + abs([$box yMin] - $read_y) <= [ord::microns_to_dbu 100]} {
      set near_cluster $cluster
    }
  }
}
if {$near_cluster eq ""} {
  set cluster [expr {[tcl::mathfunc::max {*}$clusters] + 1}]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set reach [ord::microns_to_dbu 100]
  set index 0
  foreach type {conb_1 inv_2 inv_2 buf_4 nand2_2 nor2_2 and2_2 or2_2 mux2_2 xor2_2 a21oi_2 o21ai_2} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
    set spot [nearest_spot $read_x $read_y [$master getWidth] $reach]
    if {$spot eq ""} {
      error "route repair: no free sites by the IDENTITY select register for a spare $type"
    }
    if {$type eq "conb_1"} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_tie]
      [$inst findITerm LO] connect $low
    } else {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_$type]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      incr index
    }
    $inst setPlacementStatus PLACED
    place_cell $inst [lrange $spot 0 1]
    $inst setDoNotTouch 1
  }
  puts [format "route repair: spare cluster %d by the IDENTITY select register at (%.2f, %.2f) um" $cluster \
    [ord::dbu_to_microns $read_x] [ord::dbu_to_microns $read_y]]
}

# Legalization of the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set removed 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[is_decap $other] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      odb::dbInst_destroy $other
      incr removed
    }
  }
}
puts "route repair: $removed decoupling cells removed under new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The padding guards the new cells. Decap cells and antenna diodes went in
# beside conb_1 without it, which check_placement would report.
set_placement_padding -masters $padded_masters -left 0 -right 0

# Nets whose pins changed or moved are routed again, and those of cells
# that were tried at another size, since a resize may take wires off
set rerouted {}
foreach inst [concat $changed $tried] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [llength $changed] cells new or changed, [dict size $rerouted] nets routed again"
global_route -end_incremental

# Antennas
# No margin here. With the 30% of the first global route (flow/antennas.tcl)
# the repair also bridged some 330 routed nets that pass the rules, and each
# of them was routed again.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_repair_drc.rpt -verbose 1

# The router's own cure comes after the last look at the limits, and a diode
# and a load gate that it put on one net took that net's slew from under the
# limit to 0.54 ns. So the driver of every net that the cure loads takes the
# next stronger cell of its family where the sites beside it are free, and
# the router may then only bridge, which adds no load.
set loaded {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set loaded [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
free_space
set resized {}
foreach net [dict values $loaded] {
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set cells [family_cells $original]
  set stronger [lindex $cells [expr {[lsearch $cells $original] + 1}]]
  if {[lsearch $cells $original] < 0 || $stronger eq ""} {
    puts "route repair: [$net getName] has an antenna cell and its driver [$inst getName] is the strongest of its family"
    continue
  }
  set box [$inst getBBox]
  set spot [room_beside [list [$box xMin] [$box yMin] [$box xMax]] [[[ord::get_db] findMaster $stronger] getWidth]]
  if {$spot ne ""} {
    replace_cell [$inst getName] $stronger
    place_cell $inst $spot
    lappend resized $inst
    puts "route repair: [$net getName] has an antenna cell, driver [$inst getName] $original to $stronger"
    continue
  }

  # With no room beside the driver, a buffer of the driver's size halfway
  # to the farthest load takes the far half of the wire and the new cells
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_box [$iterm getBBox]
    set distance [expr {abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin])}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  set repeater [expr {[lsearch $buffers $original] >= 0 ? $original : [lindex $buffers end]}]
  set split [split_spot $net [$driver getBBox] $far 0.5 [[[ord::get_db] findMaster $repeater] getWidth] 2]
  if {$split eq "" || ![llength [lindex $split 1]]} {
    puts "route repair: [$net getName] has an antenna cell, no room beside its driver and none along its wire"
    continue
  }
  lassign $split spot behind
  set buffer [insert_buffer -load_pins [get_pins $behind] -buffer_cell $repeater \
    -location [lmap value $spot {ord::dbu_to_microns $value}] -buffer_name route_repair -net_name route_repair]
  set new [$block findInst [get_full_name $buffer]]
  place_cell $new $spot
  lappend resized $new $inst
  puts "route repair: [$net getName] has an antenna cell, buffer [$new getName] $repeater before [llength $behind] of its loads"
}
if {[llength $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_route_repair_drc.rpt -verbose 1 -bridge_antennas
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
