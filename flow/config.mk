# Layout settings of occ for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OCC_BUILD ?= $(PROJECT_DIR)/build/occ/flow

export DESIGN_NAME = occ
export DESIGN_NICKNAME = occ
export PLATFORM = sky130hd

# Netlist and constraints
OCC_NETLIST ?= $(PROJECT_DIR)/build/occ/synth/occ.v
OCC_SDC ?= $(PROJECT_DIR)/constraints/occ_flow.sdc
export OCC_NETLIST
export SYNTH_NETLIST_FILES = $(OCC_NETLIST)
export SDC_FILE = $(OCC_SDC)

# Kit views: slow and fast corners, SRAMs from run-time copies
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(OCC_BUILD)/sram
WINDOW_SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
VECTOR_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(SRAM_VIEWS)/$(WINDOW_SRAM)_TT_1p8V_25C.lib $(SRAM_VIEWS)/$(VECTOR_SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(WINDOW_SRAM).lef $(SRAM_VIEWS)/$(VECTOR_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW_SRAM).gds $(SRAM_DIR)/gds/$(VECTOR_SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Floorplan
export OCC_START_UTILIZATION = 46
export OCC_ASPECT_LIMIT = 1.4
# Every net that crosses a macro row takes one of its three channels. At
# 30 um they overflowed about twice as much as at 40 um at global route.
export OCC_CHANNEL = 40
export OCC_LEAST_CHANNEL = 15
export OCC_WEST_CHANNEL = 20.24
export OCC_MACRO_HALO = 10
export OCC_OUTER_BAND = 40
export OCC_VECTOR_INSET = 40
export OCC_NINTH_INSET = 130
# The rows of four set the core width and the aspect limit its least height
# (rule aspect). The cells are too few to fill that core to 46%, so the
# utilization starts lower. The rule utilization sizes the core by 46%
# instead, and stops where no channel width meets the aspect limit.
export OCC_OUTLINE_RULE ?= aspect
export OCC_OUTLINE = $(OCC_BUILD)/outline.mk
export OCC_OUTLINE_REPORT = $(OCC_BUILD)/outline.rpt
-include $(OCC_OUTLINE)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# The halos are cut from the rows at the tap step. The macro placer, which
# only reports on the fixed macros, would add soft blockages of its own.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export OCC_MACRO_ORIENTATIONS = R0 MX MY R180

# Placement
# The cells take about 63% of the rows. At 0.70 the placer spread the
# central band's logic into the north and south bands, every wire between
# them crossed a macro row in a channel, and global routing ended 28,597
# tracks over; at 0.86 and above the central band became too dense to route
# without detours. The bands are therefore held at most 40% dense during
# global placement (flow/place_regions.tcl), and the rest of the core at
# 0.82 (run r53).
export PLACE_DENSITY = 0.82
export OCC_BAND_DENSITY = 40
# Timing-driven global placement kept about a fifth more area in buffers and
# spread them into the outer bands, and global routing then overflowed four
# times as much. Timing is repaired after the clock tree instead.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
# Spare clusters in 200 um tiles: every tile with 250 logic cells or more,
# then one in each tile that still has 10 or more logic cells beyond 300 um
# of every cluster (doc floorplan, "Spare cells")
export OCC_SPARE_TILE = 200
export OCC_SPARE_DENSE_CELLS = 250
export OCC_SPARE_REACH = 300
export OCC_SPARE_LEAST_CELLS = 10
export OCC_SPARE_REPORT = $(OCC_BUILD)/spare_cells.rpt
export OCC_SCAN_CHAINS = 8
export OCC_SCAN_REPORT = $(OCC_BUILD)/scan_chains.rpt
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_regions.tcl
# Highest cell density that the placer leaves in the strip between the vector
# macro and the south macro row (flow/place_regions.tcl)
export OCC_STRIP_DENSITY = 50
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl

# Clock tree
# The port budgets follow the tree, so timing is repaired in the hook after
# the SDC has been read again, at both corners.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export OCC_RECOVER_MARGIN = 1.5
export HOLD_SLACK_MARGIN = 0.15

# Routing
# Placement and the clock tree repair 30% below the slew limit and 20% below
# the capacitance limits. Without the first, the detailed routes of the long
# write-address wires along the east die margin reached 0.73 ns against the
# 0.5 ns of the SDC at the slow corner. The second covers the slow corner's
# maximum RC, which the estimate does not use: with 10%, an SRAM output
# (dout1[22] of the vector macro) ended at 29.3 fF against 27.56 fF.
# Both stay with the repair after routing: at 10% and 10% it left no miss,
# but setup lost 0.18 ns and the hold-or-advance loop 0.30 ns (runs r18).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# The repairs on the global routes aim 15% below the slew limit and 10%
# below the capacitance limits, because their buffers land in the congested
# band and channels. With the margins above, the RTL of release 1.3.1 drew
# 3,100 buffers there, the incremental route ended 16,592 tracks over and
# global routing failed (run r36). Without margins the repair found 152
# drivers and the stage ended 5,486 over, but after routing a clock net of
# the south-west channel and the vector rows' data nets missed the slew
# limit, and the buffer that the repair after routing put on that clock net
# cost the vector rows' port registers 1.07 ns of skew (run r38). At 15% and
# 10% the trial found 366 drivers and ended 4,297 over.
export OCC_GRT_SLEW_MARGIN = 15
export OCC_GRT_CAP_MARGIN = 10
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export OCC_DECAP_PF = 50

# Floorplan variant
# turned: the window macros stand turned a quarter in rows of four, with
# their data pins on the channel edges (flow/*_turned.tcl). Its rows are
# placed where the met5 straps meet their supply rings.
export OCC_FLOORPLAN ?= default
ifeq ($(OCC_FLOORPLAN),turned)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan_turned.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_turned.tcl
export OCC_MACRO_ORIENTATIONS = R0 MX MY R180 R90 R270
export OCC_MET5_PITCH = 26.97
export OCC_MET5_OFFSET = 13.485
export PRE_GLOBAL_PLACE_TCL =
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell_turned.tcl
export OCC_MACRO_HALO_Y = 4
endif
# columns: the window macros stand turned, three to a column, with their
# data sides facing bands that run north to south, and the vector macro at
# the north end of the central region (flow/*_columns.tcl). The met5 straps
# alternate VDD and VSS every 7.26 um, which meets the rings of both macro
# kinds.
ifeq ($(OCC_FLOORPLAN),columns)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan_columns.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_turned.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks_columns.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell_columns.tcl
export OCC_MACRO_ORIENTATIONS = R90 R270
export OCC_MET5_PITCH = 14.52
export OCC_MET5_OFFSET = 7.26
export OCC_MET5_VSS_SHIFT = 7.26
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check_columns.tcl
export OCC_COLUMN_GAP = 10
export OCC_COLUMN_END = 1.5
export OCC_VECTOR_END = 8
export OCC_WEST_BAND = 30
export OCC_MIDDLE_BAND = 70
export OCC_EAST_BAND = 40
export OCC_MACRO_HALO = 4
export OCC_MACRO_HALO_Y = 6
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_regions_columns.tcl
export PLACE_DENSITY = 0.74
endif

# Repair of the routed layout on sign-off's parasitics (flow/route_repair.tcl)
# Pins within 10% of a slew or capacitance limit are repaired. The nets that
# the repair leaves alone keep their wires, so their figures hardly move.
export OCC_ROUTED_SLEW_MARGIN = 10
export OCC_ROUTED_CAP_MARGIN = 10
# The setup repair after routing aims 20 ps above the limit, for the pins
# that its sizes move, and keeps hold at the fast corner above 50 ps or
# the worst hold slack before it, whichever is lower.
export OCC_ROUTED_SETUP_MARGIN = 0.02
export OCC_ROUTED_HOLD_FLOOR = 0.05
