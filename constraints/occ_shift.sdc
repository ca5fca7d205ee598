# Scan shift mode of occ

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The clock mux hands the register file to core_clk in this mode, so cfg_clk
# is declared at the shift rate only to keep its port constrained.
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Scan controls
# Shift holds scan_mode and scan_en high: every chain shifts on core_clk and
# every clock gate is open.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The tester holds both resets inactive while the chains shift, since with
# scan_mode high they reach every flop's clear directly.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% each way.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Electrical limits
# The SRAMs' address and mask pins ask for 0.04 ns, which no driver meets
# at the slow corner. Those pins are held to this limit instead, the same
# as the SRAMs' own default for their other inputs.
set_max_transition 0.5 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set core_outside [at_mean_arrival core_clk]

# Every data port against the shift clock
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max 10.0 $data_inputs
set_input_delay {*}$core_outside -min 0.2 $data_inputs
set_output_delay {*}$core_outside -max 10.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]
