# Antenna repair on the global routes
# A margin of 30% below the ratios of the rules, because the detailed routes
# come out longer than the guides and each later repair costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Limits after the timing and antenna repairs
# The timing repair that follows the design repair in this step rebuffers
# long paths without the slew margin, and left 1.5 mm wires at 0.56 to
# 0.66 ns against the 0.5 ns limit at the slow corner. The antenna repair
# then loads long nets with diodes and repeaters, and left two pins at
# 0.59 ns. The design repair therefore runs once more on the global routes,
# after both, and hold is repaired again because its buffers slow some
# short scan paths.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The hold repair's delay cells are weak, and one that lands on a long net
# left three pins at 0.57 ns against 0.5 ns (runs r14). The design repair
# runs again after it, and then the hold repair once more for the few short
# paths that its resizing made faster (three register-file paths missed
# hold by up to 33 ps at the fast corner without it).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
report_check_types -max_slew -max_capacitance -max_fanout -violators
