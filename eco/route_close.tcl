# Detailed route of a round of the revision, taken on until no violation is left

read_db $::env(OCC_FILLED_ODB)

# The repair on the routed layout ends with one call of the router, which
# left 19 shorts among the new cells of the central band, and extraction
# then keeps no parasitics (RCX-0577). The timing round left 97 violations
# and two nets open. Further calls go on from those wires.
set drc_report $::env(REPORTS_DIR)/6_route_close_drc.rpt
set violations -1
foreach {seed seconds} {0 3600 1 1800} {
  detailed_route -output_drc $drc_report -verbose 1 -or_seed $seed -droute_time_limit $seconds
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "route close: detailed route with seed $seed leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
check_placement -verbose
write_db $::env(OCC_FILLED_ODB)
write_def [file rootname $::env(OCC_FILLED_ODB)].def
