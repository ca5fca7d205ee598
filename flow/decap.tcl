# Decoupling cells ahead of detailed routing

# Gate capacitance of each cell from its two devices in the kit's netlist, at
# 8.4 fF/um2 of thin oxide. Cells placed after routing can break spacing to
# the wires, so they go in while the routes are still guides.
set decap_cells {
  sky130_fd_sc_hd__decap_12 0.056
  sky130_fd_sc_hd__decap_8 0.034
  sky130_fd_sc_hd__decap_6 0.023
  sky130_fd_sc_hd__decap_4 0.012
}

set_pdnsim_net_voltage -net VDD -voltage 1.60
analyze_power_grid -net VDD
insert_decap -target_cap $::env(OCC_DECAP_PF) -cells $decap_cells -net VDD
global_connect
check_placement -verbose
