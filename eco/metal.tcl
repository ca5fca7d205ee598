# Third revision in metal only: the patch on spare cells of the final base layout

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
set ::clock_tree_built 1
read_sdc $::env(OCC_SDC)
set_propagated_clock [all_clocks]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}

# A register by its RTL name, whatever suffix synthesis gave it. The
# database keeps the brackets of a bus bit escaped.
proc register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads of a net, through the buffers that repair put on it
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend loads {*}[loads_of [output_net [$iterm getInst]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The cell that drives a net, looking back through buffers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [driver_of [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_type {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} type
  regsub {_\d+$} $type {} type
  return $type
}

# Nets that carry a signal or its inverse, through buffers and inverters,
# with the polarity of each (1 where inverted)
proc polarities {net} {
  set found [dict create [$net getName] 0]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set type [master_type $inst]
      if {[is_buffer $inst]} {
        set next $inverted
      } elseif {$type in {inv clkinv bufinv}} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
        dict set found [$output getName] $next
        lappend pending [list $output $next]
      }
    }
  }
  return $found
}

# Value of a net for given values of some leaf nets, through the simple
# gates that synthesis builds a wide OR from. Empty where the cone reaches
# another net or a gate of another kind.
proc cone_value {net leaves depth} {
  if {[dict exists $leaves [$net getName]]} {
    return [dict get $leaves [$net getName]]
  }
  if {$depth == 0} {
    return ""
  }
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    return ""
  }
  set type [master_type $inst]
  if {![regexp {^(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|bufinv|and|nand|or|nor)\d?b*$} $type -> kind]} {
    return ""
  }
  set values {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [cone_value [$iterm getNet] $leaves [expr {$depth - 1}]]
    if {$value eq ""} {
      return ""
    }
    if {[string match *_N [[$iterm getMTerm] getName]]} {
      set value [expr {!$value}]
    }
    lappend values $value
  }
  switch -glob $kind {
    inv - clkinv - bufinv {return [expr {![lindex $values 0]}]}
    and - nand {set result [expr {[lsearch $values 0] < 0}]}
    or - nor {set result [expr {[lsearch $values 1] >= 0}]}
    default {return [lindex $values 0]}
  }
  if {[string index $kind 0] eq "n"} {
    set result [expr {!$result}]
  }
  return $result
}

# Patch points
# context_tested != 0 is a wide OR of the four flops, which synthesis may
# build as an or4 or as smaller gates with inverted outputs. The gate
# nearest the flops whose output is that OR, or its inverse, is found by
# its function. Where its signal meets background_tested, whatever gate the
# repairs made of that, it is replaced by the same test on bits 3:1.
# Elsewhere it still selects slot 0's vector.
set tested {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend tested [[[register "u_classifier.context_tested\[$bit\]"] findITerm Q] getNet]
}
set any_net ""
set any_inverted 0
set frontier [lmap net $tested {list $net}]
for {set level 0} {$level < 4 && $any_net eq ""} {incr level} {
  set next {}
  foreach entry $frontier {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [output_net [$iterm getInst]]
      if {$output eq "NULL" || $any_net ne ""} {
        continue
      }
      lappend next [list $output]
      set table {}
      for {set row 0} {$row < 16} {incr row} {
        set leaves {}
        for {set bit 0} {$bit < 4} {incr bit} {
          dict set leaves [[lindex $tested $bit] getName] [expr {($row >> $bit) & 1}]
        }
        lappend table [cone_value $output $leaves 4]
      }
      if {$table eq [concat 0 [lrepeat 15 1]]} {
        set any_net $output
        set any_inverted 0
      } elseif {$table eq [concat 1 [lrepeat 15 0]]} {
        set any_net $output
        set any_inverted 1
      }
    }
  }
  set frontier $next
}
if {$any_net eq ""} {
  error "metal ECO: no gate gives context_tested != 0"
}
puts "metal ECO: context_tested != 0 is [$any_net getName], inverted $any_inverted"
set count_nets {}
dict for {name inverted} [polarities $any_net] {
  dict set count_nets $name [expr {$inverted ^ $any_inverted}]
}
set flag_nets [polarities [[[register u_classifier.background_tested] findITerm Q] getNet]]
set meeting {}
foreach name [dict keys $flag_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_buffer $inst] || [master_type $inst] in {inv clkinv bufinv}} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $count_nets [[$other getNet] getName]]} {
        lappend meeting $other
      }
    }
  }
}
if {[llength $meeting] != 1} {
  error "metal ECO: the tested count meets background_tested at [llength $meeting] pins"
}
set usable_pin [lindex $meeting 0]
set usable_gate [$usable_pin getInst]
puts "metal ECO: tested count enters [$usable_gate getName] ([[$usable_gate getMaster] getName]) at\
  [[$usable_pin getMTerm] getName]"

# The new signal enters as far back towards the or4 as the repeaters that
# carry the count serve that pin alone, so that it rides their wire across
# the band. The or4 stands by its flops, far from the decision.
set patch_pin $usable_pin
while {1} {
  set net [$patch_pin getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  set driver [driver_of $net]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
    break
  }
  set repeater ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  if {!([is_buffer $repeater] || [master_type $repeater] in {inv clkinv bufinv})} {
    break
  }
  set patch_pin [$repeater findITerm A]
}
set patch_gate [$patch_pin getInst]
set count_inverted [dict get $count_nets [[$patch_pin getNet] getName]]
puts "metal ECO: the new count enters [$patch_gate getName] ([[$patch_gate getMaster] getName]) at\
  [[$patch_pin getMTerm] getName], inverted $count_inverted"

# IDENTITY's bit 9 joins the read data where identity_read is loaded
set read_data_pin [[register "u_registers.read_data\[9\]"] findITerm D]
set identity_select [[[register u_registers.identity_read] findITerm D] getNet]

# Spares, unused while every input is on the cluster's tie net
proc unused_spares {type} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_\d+_} [$inst getName] -> cluster] || [master_type $inst] ne $type} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# The unused spare of a type with the least wire to the points it joins
proc nearest_spare {type points} {
  set best ""
  set best_wire 1e30
  foreach inst [unused_spares $type] {
    lassign [centre $inst] spare_x spare_y
    set wire 0
    foreach point $points {
      incr wire [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
    }
    if {$wire < $best_wire} {
      set best $inst
      set best_wire $wire
    }
  }
  if {$best eq ""} {
    error "metal ECO: no unused spare $type"
  }
  puts [format "metal ECO: spare %s joins its pins with %.1f um of wire" [$best getName] [ord::dbu_to_microns $best_wire]]
  return $best
}

# Base state, for the counts
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A spare is do-not-touch, which also holds its connections, so the mark
# is lifted for the edit and set again
set ::touched {}
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  $inst setDoNotTouch $held
}

set ::used {}

# Where a net's own driver stands
proc source_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "metal ECO: net [$net getName] has no driver"
}

# A spare gate is the one with the least wire to its inputs' drivers and,
# where that is within a span, to its load. A load further away is reached
# through spare buffers: the one nearest the gate, then each the one that
# gets nearest the load within a span of the last, so that no register or
# two-input gate drives a long new wire.
proc carry {driver load_pin name} {
  # A buf_4 drives 300 um of met2 and met3 well inside the slew limit.
  # OCC_METAL_NO_BUFFERS, the bad case of the timing guard below, leaves
  # the buffers out.
  # A two-input spare drives at most 100 um itself: on the base of run
  # r44 an or2_2 drove 209 um to an inv_12 at 0.63 ns of slew.
  set span [ord::microns_to_dbu 300]
  set gate_span [ord::microns_to_dbu 100]
  if {[info exists ::env(OCC_METAL_NO_BUFFERS)]} {
    set span [expr {1 << 40}]
    set gate_span $span
  }
  lassign [centre [$load_pin getInst]] load_x load_y
  set current $driver
  set index 0
  while {1} {
    lassign [centre $current] x y
    set left [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$left <= ($index == 0 ? $gate_span : $span)} {
      break
    }
    set best ""
    set best_left $left
    set best_step 1e30
    foreach buffer [unused_spares buf] {
      lassign [centre $buffer] buffer_x buffer_y
      set step [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      set buffer_left [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}]
      if {$index == 0} {
        # A two-input spare is weak, so its first buffer is the nearest one
        if {$step < $best_step} {
          set best $buffer
          set best_step $step
          set best_left $buffer_left
        }
      } elseif {$step <= $span && $buffer_left < $best_left} {
        set best $buffer
        set best_left $buffer_left
      }
    }
    # A macro leaves no cluster over it: on the first base of release 1.3.2
    # the nearest cluster that got nearer the load stood 493 um on, beside
    # the east window macro. Such a hop may then take up to twice the span,
    # and the check after routing holds its slew.
    if {$best eq "" && $index > 0} {
      foreach buffer [unused_spares buf] {
        lassign [centre $buffer] buffer_x buffer_y
        set step [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        set buffer_left [expr {abs($load_x - $buffer_x) + abs($load_y - $buffer_y)}]
        if {$step <= 2 * $span && $buffer_left < $best_left} {
          set best $buffer
          set best_left $buffer_left
        }
      }
    }
    if {$best eq ""} {
      error "metal ECO: no spare buffer within a span of [$current getName] towards [[$load_pin getInst] getName]"
    }
    set net [odb::dbNet_create [ord::get_db_block] ${name}_$index]
    join_net [output_pin $current] $net
    join_net [$best findITerm A] $net
    lappend ::used $best
    puts [format "metal ECO: spare %s repeats %s, %.1f um from its load" [$best getName] $name \
      [ord::dbu_to_microns $best_left]]
    set current $best
    incr index
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  join_net [output_pin $current] $net
  join_net $load_pin $net
}

proc within_span {points load} {
  set span [ord::microns_to_dbu 300]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  if {abs($x - [lindex $load 0]) + abs($y - [lindex $load 1]) <= $span} {
    return [concat $points [list $load]]
  }
  return $points
}

# Drive number of a cell
proc drive {inst} {
  if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> number]} {
    return 0
  }
  return $number
}

# Copies of a flop's signal: its own net and those behind the buffers that
# repair put on it, but not behind delay cells, which are weak. A flop of
# one drive and 180 um more of wire reached 0.73 ns of slew, so each spare
# input takes the copy with the strongest driver.
proc copies {net} {
  set found {}
  dict for {name inverted} [polarities $net] {
    set copy [[ord::get_db_block] findNet $name]
    if {$inverted} {
      continue
    }
    set weak 0
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__dly} [[[$iterm getInst] getMaster] getName]]} {
        set weak 1
      }
    }
    if {!$weak} {
      lappend found $copy
    }
  }
  return $found
}

# The copy with the strongest driver, the nearest of those
proc nearest_copy {copies point} {
  set best ""
  set best_drive -1
  set best_wire 1e30
  foreach copy $copies {
    lassign [source_of $copy] x y
    set wire [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set strength 0
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        set strength [drive [$iterm getInst]]
      }
    }
    if {$strength > $best_drive || ($strength == $best_drive && $wire < $best_wire)} {
      set best $copy
      set best_drive $strength
      set best_wire $wire
    }
  }
  return $best
}

# The unused spare of a type with the least wire to the nearest copy of
# each of its inputs
proc nearest_spare_to_copies {type inputs} {
  set best ""
  set best_wire 1e30
  foreach inst [unused_spares $type] {
    set point [centre $inst]
    set wire 0
    foreach input $inputs {
      lassign [source_of [nearest_copy $input $point]] x y
      incr wire [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$wire < $best_wire} {
      set best $inst
      set best_wire $wire
    }
  }
  if {$best eq ""} {
    error "metal ECO: no unused spare $type"
  }
  puts [format "metal ECO: spare %s joins its pins with %.1f um of wire" [$best getName] [ord::dbu_to_microns $best_wire]]
  return $best
}

# Bits 3:1 of the tested count, in the polarity of the pin they replace:
# or2 then or2 or nor2
set tested_copies [lmap net $tested {copies $net}]
set upper_gate [nearest_spare_to_copies or2 [lrange $tested_copies 1 2]]
set upper_tested [odb::dbNet_create $block rev3_upper_tested]
join_net [$upper_gate findITerm A] [nearest_copy [lindex $tested_copies 1] [centre $upper_gate]]
join_net [$upper_gate findITerm B] [nearest_copy [lindex $tested_copies 2] [centre $upper_gate]]
join_net [$upper_gate findITerm X] $upper_tested
set third [nearest_copy [lindex $tested_copies 3] [centre $upper_gate]]
set points [within_span [list [centre $upper_gate] [source_of $third]] [centre $patch_gate]]
set last_gate [nearest_spare [expr {$count_inverted ? "nor2" : "or2"}] $points]
join_net [$last_gate findITerm A] $upper_tested
join_net [$last_gate findITerm B] [nearest_copy [lindex $tested_copies 3] [centre $last_gate]]
lappend ::used $upper_gate $last_gate
carry $last_gate $patch_pin rev3_two_or_more

# Of a net and the nets before the buffers that drive it, the one with the
# strongest driver, by the drive number of its cell. A repair buffer that
# already drives many loads (one select has 15, on a buf_6) rose from 0.39
# to 0.57 ns of slew with one more pin 100 um away; the net before it, on a
# buf_12, takes that pin where it passes the buffer.
proc strongest_copy {net} {
  set original $net
  set best $net
  set best_drive -1
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[drive $driver] > $best_drive} {
      set best $net
      set best_drive [drive $driver]
    }
    if {![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  puts "metal ECO: [$best getName] carries the signal of [$original getName] to the copy"
  return $best
}

# Revision byte 3: bit 9 of IDENTITY
# The IDENTITY read select is a two-input gate that already drives two
# loads, and 90 um more of wire took its slew to 0.74 ns. A spare of its
# type rebuilds it beside the or2 from its own inputs, each taken from the
# net with the strongest driver ahead of its buffers.
set read_data_old [$read_data_pin getNet]
set select_gate [driver_of $identity_select]
set select_pins {}
foreach iterm [$select_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend select_pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
set points [list [source_of $read_data_old] [centre [$read_data_pin getInst]]]
foreach {pin net} $select_pins {
  lappend points [source_of $net]
}
set revision_gate [nearest_spare or2 $points]

# Where a buffer next to identity_read drives it alone, within the span of a
# two-input spare of the or2, the or2 takes that net as it is. In release 1.3
# the select is an antenna buffer's net, and the gate before it stands 430 um
# away. A buf_1 200 um from the or2 reached 1.34 ns of slew on the first base
# of release 1.3.2.
set select_buffer ""
set select_loads 0
foreach iterm [$identity_select getITerms] {
  if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
    set select_buffer [$iterm getInst]
  } elseif {[$iterm isInputSignal]} {
    incr select_loads
  }
}
set select_near 0
if {$select_buffer ne ""} {
  lassign [centre $select_buffer] buffer_x buffer_y
  lassign [centre $revision_gate] gate_x gate_y
  set select_near [expr {abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y) <= [ord::microns_to_dbu 100]}]
}
if {$select_buffer ne "" && $select_loads == 1 && $select_near} {
  join_net [$revision_gate findITerm A] $read_data_old
  join_net [$revision_gate findITerm B] $identity_select
  lappend ::used $revision_gate
  puts "metal ECO: [$revision_gate getName] takes the IDENTITY select from [$select_buffer getName]"
} else {
  set points [list [centre $revision_gate]]
  foreach {pin net} $select_pins {
    lappend points [source_of $net]
  }
  set select_copy [nearest_spare [master_type $select_gate] $points]
  foreach {pin net} $select_pins {
    join_net [$select_copy findITerm $pin] [strongest_copy $net]
  }
  set identity_copy [odb::dbNet_create $block rev3_identity_select]
  join_net [output_pin $select_copy] $identity_copy
  join_net [$revision_gate findITerm A] $read_data_old
  join_net [$revision_gate findITerm B] $identity_copy
  lappend ::used $revision_gate $select_copy
}
carry $revision_gate $read_data_pin rev3_read_data_9

# The nets whose pins changed lose their wires, so that each is routed
# anew as one tree and no wire is left on a pin that went to another net.
# Every other wire is held while they are routed in eco/metal_route.tcl,
# since the router moves wires of a loaded design to make way: in release
# 1.2 it lengthened a base net by the register port to 0.5014 ns of slew.
set stream [open $::env(OCC_METAL_NETS) w]
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream $name
}
close $stream
puts "metal ECO: [dict size $::touched] nets to route anew"

# The cells as they were, for the check after routing that none was
# added, removed, moved or resized
set stream [open $::env(OCC_METAL_CELLS) w]
foreach name [lsort [dict keys $before]] {
  puts $stream [list $name [dict get $before $name]]
}
close $stream

# The pins through which the changed paths are reported
set stream [open $::env(OCC_METAL_STATE) w]
puts $stream [list usable_output [get_full_name [sta::db_to_sta_pin [output_pin $usable_gate]]] \
  read_data_input [get_full_name [sta::db_to_sta_pin $read_data_pin]]]
close $stream

set stream [open $::env(OCC_SPARES_USED) w]
foreach inst $::used {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

write_def $::env(OCC_METAL_EDIT_DEF)
