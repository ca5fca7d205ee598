# Pictures of a placed DEF: cells and macros, and the wiring demand where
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
  # The viewer leaves out cells less than a pixel high, so a row (2.72 um)
  # must stay at least one pixel.
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set resolution [expr {min($die_width / $::env(OCC_IMAGE_WIDTH), 2.7)}]

  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/met4" visible false
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution $resolution $::env(OCC_IMAGE)

  if {[info exists ::env(OCC_RUDY_IMAGE)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -resolution $resolution $::env(OCC_RUDY_IMAGE)
  }
}
