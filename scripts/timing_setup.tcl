# Final netlist, parasitics and functional constraints of one corner (openroad)

foreach lef $::env(OCC_LEFS) { read_lef $lef }
foreach lib $::env(OCC_LIBS) { read_liberty $lib }
read_verilog $::env(OCC_NETLIST)
link_design occ
if {$::env(OCC_SPEF) ne ""} {
    read_spef $::env(OCC_SPEF)
    report_parasitic_annotation
}

# The port budgets are taken at the tree's mean arrival, which the constraint
# helper measures only once it is told that the tree is built.
set ::clock_tree_built 1
set scan_held 1
source constraints/occ_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
