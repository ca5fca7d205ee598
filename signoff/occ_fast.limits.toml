# Limits of the specification for the 100 MHz speed grade of the occlusion classifier block (level occ_fast).
# Corners are the kit's defaults: ss_100C_1v60 for setup, ff_n40C_1v95 for hold, tt_025C_1v80 typical.
kind = "block"
kit = "sky130hd"

# ceiling, twice the planned 33,000 cells
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# macro power for the drop analysis, the 85.5 MHz figures scaled to 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.85
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.34

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 10.0

# core clock, 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.35]

# configuration clock, 27 MHz, asynchronous to core_clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.75, 0.75]

# scan shift, 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# window fill from the frame-store reader, which is adjacent
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.2, 4.7]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# vector records from the motion estimator
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.2, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# output records to the interpolator, across the die
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.2, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# register port on cfg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.2, 15.0]
output_ns = [0.0, 15.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 4.7]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained workload, core cycles per full-width block row: 72 frames a second at 100 MHz, 1,388,888 cycles a frame over 96 block rows
[[goal]]
figure = "bench_row_cycles"
max = 14467

# outline aspect ratio at most 1.4 either way
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.7143
max = 1.4

# outline fixed at RTL freeze: 46% starting utilization of the frozen scan
# netlist's 0.3463 mm2 of cells over the core less the 2.0010 mm2 of macros
# gives a core of 2.754 mm2, and about 10 um of die margin a die of 2.825 mm2
[[goal]]
figure = "die_area_um2"
max = 2830000

# sustained workload at the typical corner, the macro allowance above included:
# the energy per cycle of 105.0 mW at 85.5 MHz
[[goal]]
figure = "power_mw"
max = 122.8
