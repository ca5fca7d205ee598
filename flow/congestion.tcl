# Trial global route of the placed design, for its congestion before the
# clock tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]

utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_report_file [file rootname $::env(OCC_CONGESTION)].markers
set log [utl::teeStringEnd]

set report [open $::env(OCC_CONGESTION) w]
puts $report $log
close $report
