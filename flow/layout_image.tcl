# Pictures of the placed layout: cells and macros, then the wiring demand

# save_image draws only in a GUI session, so the design is read first and the
# same file is sourced again inside an offscreen one.
if {![gui::enabled]} {
  foreach lef $::env(OCC_LEFS) {
    read_lef $lef
  }
  read_def $::env(OCC_DEF)
  gui::show "source [file normalize [info script]]" false
} else {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set resolution [expr {$height / 1000.0}]

  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/met4" visible false
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(OCC_IMAGE)

  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution [file rootname $::env(OCC_IMAGE)]_rudy.png
}
