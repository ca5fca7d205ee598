# Pictures of a placed or routed DEF: standard cells and macros, and the
# wiring demand where OCC_RUDY_IMAGE names a file for it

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

  save_image -resolution $resolution $::env(OCC_IMAGE)

  if {[info exists ::env(OCC_RUDY_IMAGE)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution $resolution $::env(OCC_RUDY_IMAGE)
  }
}
