# Power of a netlist for one activity file (openroad)

foreach lef $::env(OCC_LEFS) { read_lef $lef }
foreach lib $::env(OCC_LIBS) { read_liberty $lib }

# A layout before routing is read as DEF, with wires estimated from the
# placement
if {[info exists ::env(OCC_DEF)] && $::env(OCC_DEF) ne ""} {
    read_def $::env(OCC_DEF)
} else {
    read_verilog $::env(OCC_NETLIST)
    link_design occ
    read_spef $::env(OCC_SPEF)
}

set scan_held 1
source constraints/occ_func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(OCC_DEF)] && $::env(OCC_DEF) ne ""} {
    source $::env(OCC_WIRE_RC)
    estimate_parasitics -placement
} else {
    report_parasitic_annotation
}

# Activity of every leaf pin from the simulated activity of its net. The
# simulator gives nets only, and read_saif wants pins and finds no instance
# whose escaped name holds a bus index, so the pins are set one by one.
set file [open $::env(OCC_ACTIVITY)]
gets $file duration
while {[gets $file line] >= 0} {
    lassign $line net density duty
    set activity($net) [list $density $duty]
}
close $file

set pins 0
set annotated 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {![info exists activity($net)]} continue
        lassign $activity($net) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
puts "power: pins $pins annotated $annotated over $duration ns"

report_power -digits 5

# Total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
puts [format "power: total_mw %.4f" [expr {$total * 1e3}]]
puts [format "power: macro_mw %.4f" [expr {$macro * 1e3}]]
puts [format "power: cells_mw %.4f" [expr {($total - $macro - $pad) * 1e3}]]
puts [format "power: clock_mw %.4f" [expr {[lindex $groups 15] * 1e3}]]

# Each instance's power, for the breakdown
if {[info exists ::env(OCC_INSTANCES)] && $::env(OCC_INSTANCES) ne ""} {
    set file [open $::env(OCC_INSTANCES) w]
    puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        puts $file [join [list [get_full_name $inst] [get_name $cell] $internal $switching $leakage $total] "\t"]
    }
    close $file
}
