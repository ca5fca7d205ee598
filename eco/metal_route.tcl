# Third revision in metal only: the route of the changed nets, with every
# other wire held as it is
#
# The router moves wires of a loaded design to make way for new ones, and
# a wire type or a do-not-touch mark does not stop it. Here, in a session
# of its own on the patched DEF, every net but the changed ones becomes a
# special net whose wires are special wires of the same shapes, so that
# they are fixed obstacles. The changed nets are routed among them, and
# their wires alone are taken into the patched DEF (eco/splice_nets.py).
#
# Where the route leaves violations, the held nets named in them or with
# wire within OCC_METAL_MARGIN of them are added to OCC_METAL_RELEASE, and
# the session ends with its wires in OCC_METAL_ROUND_DEF, not in the routed
# DEF. The next session starts from the patched DEF with those wires
# (OCC_METAL_ROUTE_INPUT) and routes the nets let go too, from their own
# wires, which the router may move to make way. OCC_METAL_LAST_ROUND makes
# violations an error.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OCC_METAL_ROUTE_INPUT)
set block [ord::get_db_block]

set stream [open $::env(OCC_METAL_NETS)]
set changed {}
foreach name [split [string trim [read $stream]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal route: no net $name in the patched design"
  }
  dict set changed $name 1
}
close $stream
if {[dict size $changed] == 0} {
  error "metal route: no changed nets listed"
}
set released 0
if {[file exists $::env(OCC_METAL_RELEASE)]} {
  set stream [open $::env(OCC_METAL_RELEASE)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne "" && ![dict exists $changed $name]} {
      dict set changed $name 1
      incr released
    }
  }
  close $stream
}
file delete $::env(OCC_METAL_ROUTED_DEF) $::env(OCC_METAL_ROUND_DEF)

# Where a via's origin lies, from the box that the shape iterator gives
proc via_origin {shape via} {
  set box [$via getBBox]
  return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

# A held net loses its wire, which the router would read and move, and
# gets special wires of the same shapes, which it must route round
set held {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [via_origin $shape $via] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    set box [$wire getBBox]
    dict set held [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "metal route: [dict size $held] nets held with $held_shapes shapes, [dict size $changed] to route,\
  $released of them let go after earlier rounds"

# The same layers as the base's route. The held wires already take their
# tracks from the global router's count, so no further reserve is set.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose

# Violations of the last route: the nets named in each, and its box
proc violations {report} {
  set found {}
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline -line \
      {srcs:(.*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set names {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
    lappend found [list $names [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
  }
  if {[llength $found] != [regexp -all -line {^violation type} $text]} {
    error "metal route: [regexp -all -line {^violation type} $text] violations in $report, [llength $found] read"
  }
  return $found
}

# A held net named in a violation, or with wire within a margin of one
proc near {found margin} {
  set block [ord::get_db_block]
  set near {}
  foreach violation $found {
    lassign $violation names box
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    dict for {name extent} $::held {
      lassign $extent a0 b0 a1 b1
      if {$name in $names} {
        dict set near $name 1
        continue
      }
      if {$a1 < $x0 || $a0 > $x1 || $b1 < $y0 || $b0 > $y1} {
        continue
      }
      foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
          if {!([$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1)} {
            dict set near $name 1
            break
          }
        }
      }
    }
  }
  return [dict keys $near]
}

# No cell may be added, so antenna violations are cured by metal bridges
set drc_report $::env(REPORTS_DIR)/5_metal_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_time_limit 1800 -bridge_antennas
set found [violations $drc_report]
puts "metal route: [llength $found] violations"
if {[llength $found] > 0} {
  if {[info exists ::env(OCC_METAL_LAST_ROUND)] && $::env(OCC_METAL_LAST_ROUND)} {
    error "metal route: [llength $found] violations left on the changed nets"
  }
  set names [near $found [ord::microns_to_dbu $::env(OCC_METAL_MARGIN)]]
  if {[llength $names] == 0} {
    error "metal route: [llength $found] violations, and no held net within $::env(OCC_METAL_MARGIN) um of them"
  }
  set stream [open $::env(OCC_METAL_RELEASE) a]
  foreach name $names {
    puts $stream $name
  }
  close $stream
  puts "metal route: [llength $names] held nets within $::env(OCC_METAL_MARGIN) um of them are let go in the next round"
}

# The changed nets and those let go, whose wires the patched DEF takes
set stream [open $::env(OCC_METAL_SPLICE_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
# Held nets are ordinary nets again, without wires, before the DEF is
# written: only the nets above are taken from it, and its writer refuses
# special wires of an odd width
foreach name [dict keys $held] {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
if {[llength $found] > 0} {
  write_def $::env(OCC_METAL_ROUND_DEF)
} else {
  puts "metal route: [dict size $changed] nets routed, [dict size $held] held"
  write_def $::env(OCC_METAL_ROUTED_DEF)
}
