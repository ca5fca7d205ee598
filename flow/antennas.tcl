# Antenna repair on the global routes
# A margin of 30% below the ratios of the rules, because the detailed routes
# come out longer than the guides and each later repair costs another
# detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
