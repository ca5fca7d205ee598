# Placement regions of occ

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(OCC_MACRO_HALO)]

# South row, west to east: the macros whose bottom edge is the lowest
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lowest [lindex [lsort -integer -index 1 $macros] 0 1]
set south_row {}
foreach box $macros {
  if {[lindex $box 1] == $lowest} {
    lappend south_row $box
  }
}
set south_row [lsort -integer -index 0 $south_row]
if {[llength $south_row] != 4} {
  error "expected four macros in the south row, found [llength $south_row]"
}

# Next-frame beat registers
# The next frame's beats cross the die from the north pins to the banks of
# the south row, the low word over channel 1-2 and the high word over
# channel 2-3. Global placement pulls both halves towards the middle of
# their three banks, so that both crossed in channel 1-2, which then
# overflowed at global route. Each half is kept in the south band below its
# own channel instead, so that the wire from its pins runs down that channel.
foreach inst [$block getInsts] {
  if {[regexp {^u_window_next\.beat_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    lappend beat_registers([expr {$bit / 32}]) $inst
  }
}
set width [ord::microns_to_dbu 160]
set band_top [expr {[lindex $south_row 0 1] - $halo}]
foreach half {0 1} channel {2 3} name {next_beat_low next_beat_high} {
  if {![info exists beat_registers($half)] || [llength $beat_registers($half)] != 32} {
    error "$name: expected 32 beat registers"
  }
  set middle [expr {([lindex $south_row $channel-1 2] + [lindex $south_row $channel 0]) / 2}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$middle - $width / 2}] [$core yMin] [expr {$middle + $width / 2}] $band_top
  set group [odb::dbGroup_create $region $name]
  foreach inst $beat_registers($half) {
    $group addInst $inst
  }
}

# Strip below the vector macro
# Between the vector macro and the south macro row the rows hold the logic
# that meets the read data of next-frame banks 0 and 1 and of the vector
# macro, and every wire of that logic runs along the strip to the central
# band. At the placement's density of 0.70 the repairs filled it: in runs
# r41 and r43 its rows held cells over 85 to 110% of their area, with 411
# hold cells and 1,175 repair buffers, and every miss of the first revision
# lay there (a setup path to vec_ready, 11 slew pins, two SRAM outputs over
# their capacitance limit, a contact too long). The placer now keeps the
# strip to half density, so that the repairs find room there.
set vector ""
foreach inst [$block getInsts] {
  if {[string match *32x512* [[$inst getMaster] getName]]} {
    set vector [$inst getBBox]
  }
}
if {$vector eq ""} {
  error "no vector macro"
}
set strip [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [expr {[lindex $south_row 0 3] + $halo}]] \
  [ord::dbu_to_microns [expr {[$vector xMax] + $halo}]] [ord::dbu_to_microns [expr {[$vector yMin] - $halo}]]]
create_blockage -region $strip -max_density $::env(OCC_STRIP_DENSITY)
puts "place regions: strip below the vector macro, [join $strip { }] um, at most $::env(OCC_STRIP_DENSITY)% dense"

# North and south bands
# The bands carry the pins' registers and the write stages of the outer
# macro rows. Any other logic that the placer spreads into them talks to
# the central band through the channels, and with the windows' group place
# tables the cells no longer fit the central band at the placement's
# density, so that 440 nets crossed the north row where about 145 had. The
# placer keeps both bands at most this dense, which holds the central
# band's logic together. The hook after global placement lifts the limit,
# as for the strip above.
set north_top 0
set south_bottom [$core yMax]
foreach box $macros {
  set north_top [expr {max($north_top, [lindex $box 3])}]
  set south_bottom [expr {min($south_bottom, [lindex $box 1])}]
}
set x_low [ord::dbu_to_microns [$core xMin]]
set x_high [ord::dbu_to_microns [$core xMax]]
set north_band [list $x_low [ord::dbu_to_microns [expr {$north_top + $halo}]] $x_high [ord::dbu_to_microns [$core yMax]]]
set south_band [list $x_low [ord::dbu_to_microns [$core yMin]] $x_high [ord::dbu_to_microns [expr {$south_bottom - $halo}]]]
create_blockage -region $north_band -max_density $::env(OCC_BAND_DENSITY)
create_blockage -region $south_band -max_density $::env(OCC_BAND_DENSITY)
puts "place regions: north band [join $north_band { }] um and south band [join $south_band { }] um, at most $::env(OCC_BAND_DENSITY)% dense"
