# Pictures of a placed or routed DEF: standard cells and macros, the cells
# that OCC_MARKED_CELLS lists in color, and the wiring demand where
# OCC_RUDY_IMAGE names a file for it

# save_image draws only in a GUI session, so the design is read first and the
# same file is sourced again inside an offscreen one.
if {![gui::enabled]} {
  foreach lef $::env(OCC_LEFS) {
    read_lef $lef
  }
  read_def $::env(OCC_DEF)
  gui::show "source [file normalize [info script]]" false
} else {
  set block [ord::get_db_block]

  # At one pixel a row nearly every pixel of the logic band holds a cell
  # outline, and the band reads as one flat gray. Two pixels a row keep the
  # gaps between cells and rows dark, so its density can be read.
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set resolution [expr {min($die_width / $::env(OCC_IMAGE_WIDTH), $row_height / 2)}]

  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/met4" visible false
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false

  # A routed layout has filler in every free site, which covers the band
  # evenly. Physical cells (filler, taps, decaps, diodes) are left out, so
  # only the logic shows.
  gui::set_display_controls "Instances/Physical/*" visible false

  # Marked cells: added ones in magenta, moved or resized ones in cyan,
  # spares that a metal fix uses in magenta and unused spares in yellow.
  # Each gets a mark of a fixed size in pixels as well, because most cells
  # are a pixel or two at this scale and would be lost where the picture is
  # shown smaller.
  set legends {
    added {magenta 7 "+" 3 "+ cells added by the ECO"}
    moved {cyan 22 "o" 2 "o base cells moved or resized"}
    resized {cyan 22 "o" 2 "o base cells moved or resized"}
    used {magenta 22 "o" 3 "o spare cells used by the fix"}
    spare {yellow 7 "+" 4 "+ unused spare cells"}
  }
  if {[info exists ::env(OCC_MARKED_CELLS)]} {
    set marked [open $::env(OCC_MARKED_CELLS)]
    set missing 0
    set shown {}
    while {[gets $marked line] >= 0} {
      # Split with regexp, since a Tcl list would drop the escapes in names
      # such as slot_inside\[0\]
      regexp {^(\S+) (\S+)$} $line -> kind name
      if {![dict exists $legends $kind]} {
        error "unknown mark $kind"
      }
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        incr missing
        continue
      }
      lassign [dict get $legends $kind] color size mark group text
      set box [$inst getBBox]
      set center [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      gui::highlight_inst $name $group
      add_label -position $center -anchor center -color $color -size $size $mark
      dict set shown $text $color
    }
    close $marked
    if {$missing > 0} {
      error "$missing marked cells are not in [file tail $::env(OCC_DEF)]"
    }

    # Legend above the die
    set die [$block getDieArea]
    set legend_x [ord::dbu_to_microns [$die xMin]]
    set legend_y [expr {[ord::dbu_to_microns [$die yMax]] + 14 * $resolution}]
    foreach text [dict keys $shown] {
      add_label -position [list $legend_x $legend_y] -anchor "bottom left" -color [dict get $shown $text] -size 18 $text
      set legend_x [expr {$legend_x + 360 * $resolution}]
    }
  }

  save_image -resolution $resolution $::env(OCC_IMAGE)

  if {[info exists ::env(OCC_RUDY_IMAGE)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution $resolution $::env(OCC_RUDY_IMAGE)
  }
}
