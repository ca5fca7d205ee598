# Functional constraints of occ, as the layout flow reads them

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 11.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name cfg_clk -period 37.037 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.75 [get_clocks cfg_clk]

# Scan controls
# They stay free here, so that the flow repairs the scan_en tree and the shift
# paths with the functional clocks. The functional mode (occ_func.sdc) sets
# scan_held before it reads this file.
set scan_free [expr {!([info exists scan_held] && $scan_held)}]
if {!$scan_free} {
    # Functional use holds scan_mode and scan_en low, as the interface requires.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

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
set cfg_outside [at_mean_arrival cfg_clk]

# Window fill
set fill_inputs [get_ports {fill_*_valid fill_*_first fill_*_data*}]
set_input_delay {*}$core_outside -max 4.7 $fill_inputs
set_input_delay {*}$core_outside -min 0.2 $fill_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports fill_*_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fill_*_ready]

# Vector records
set_input_delay {*}$core_outside -max 5.9 [get_ports {vec_valid vec_data*}]
set_input_delay {*}$core_outside -min 0.2 [get_ports {vec_valid vec_data*}]
set_output_delay {*}$core_outside -max 5.9 [get_ports vec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vec_ready]

# Output records
set_input_delay {*}$core_outside -max 6.4 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.2 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 6.4 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_valid rec_data*}]

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set_input_delay {*}$cfg_outside -max 15.0 $csr_inputs
set_input_delay {*}$cfg_outside -min 0.2 $csr_inputs
set_output_delay {*}$cfg_outside -max 15.0 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {csr_ack csr_rdata*}]

# Test pins
set_input_delay {*}$core_outside -max 4.7 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.2 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core_outside -max 5.3 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Resets
# Both resets assert asynchronously and are released through a two-flop
# synchronizer in their own clock domain, so the raw ports are bounded to one
# core period instead of being timed to a clock edge, and hold is not checked.
set_max_delay 11.695 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Configuration crossing
# cfg_clk and core_clk are asynchronous. Every path between them ends on a
# two-flop synchronizer, or on a holding register that is copied only after its
# request has passed one, so each is bounded to one core period and hold is
# not checked.
set_max_delay 11.695 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 11.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

if {$scan_free} {
    # With scan_mode free, core_clk also reaches the register file through
    # the scan clock mux. The register port is used on cfg_clk only, so its
    # paths are cut against core_clk.
    set_false_path -from [get_ports {csr_req csr_we csr_addr* csr_wdata*}] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -to [get_ports {csr_ack csr_rdata*}]

    # scan_mode only gates the last flop of each chain onto scan_out. It
    # holds still in every mode of use, so its own path to scan_out is cut.
    set_false_path -from [get_ports scan_mode] -to [get_ports scan_out*]
}
