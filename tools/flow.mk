# Layout flow: OpenROAD-flow-scripts with laypnr as its OpenROAD binary
# The flow's stages run one at a time even under make -j, because one call
# names several stages that depend on each other's files.

PNR_EXE := $(shell command -v laypnr)
OPENROAD_GUI_EXE := $(shell command -v openroad)

FLOW_RESULTS = $(FLOW_DIR)/results/sky130hd/$(DESIGN)/base
REPAIR_RESULTS = $(FLOW_DIR)/results/sky130hd/$(DESIGN)/repair
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/sky130hd/$(DESIGN)/base
FLOORPLAN_DEF_FILE = $(FLOW_DIR)/$(DESIGN)_floorplan.def

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OCC_BUILD=$(abspath $(FLOW_DIR)) \
  OCC_NETLIST=$(abspath $(NETLIST)) \
  OCC_SDC=$(abspath $(FLOW_SDC)) \
  OCC_PLACE_REPORT=$(abspath $(FLOW_DIR))/place_check.rpt \
  OCC_PLACE_TIMING=$(abspath $(FLOW_DIR))/place_timing.rpt \
  OCC_OUTLINE_RULE=$(OCC_OUTLINE_RULE) \
  OCC_FLOORPLAN=$(OCC_FLOORPLAN) \
  OCC_ROUTER_TCL=$(CURDIR)/tools/router_nets.tcl \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES)

SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KIT_VIEWS = \
  $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SRAM_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $(SRAM_KIT)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAM_KIT)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(SRAM_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# A floorplan variant other than the default keeps its own scripts in
# flow/*_VARIANT.tcl, its outline step among them.
FLOORPLAN_SUFFIX = $(if $(filter-out default,$(OCC_FLOORPLAN)),_$(OCC_FLOORPLAN))
FLOORPLAN_VARIANT_FILES = $(if $(FLOORPLAN_SUFFIX),$(wildcard flow/*$(FLOORPLAN_SUFFIX).tcl)) \
  $(if $(filter columns,$(OCC_FLOORPLAN)),flow/pdn_turned.tcl)

FLOW_SETTINGS = flow/config.mk tools/flow.mk $(FLOORPLAN_VARIANT_FILES)
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) $(SRAM_KIT_VIEWS) \
  flow/sram_views.py flow/outline.tcl flow/floorplan.tcl flow/scan_insert.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
  flow/place_regions.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/padding.tcl
CHECK_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/check_place.tcl
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) $(FLOW_SETTINGS) \
  flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/padding.tcl
GLOBAL_ROUTE_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_SETTINGS) \
  flow/global_route.tcl tools/router_nets.tcl flow/antennas.tcl flow/padding.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_SETTINGS) flow/decap.tcl
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_SETTINGS)
ROUTE_REPAIR_INPUTS = $(FLOW_RESULTS)/6_final.odb $(ROUTED_SPEF_FILES) $(FLOW_SDC) $(FLOW_SETTINGS) \
  flow/route_repair.tcl flow/global_route.tcl flow/padding.tcl tools/router_nets.tcl
GDS_INPUTS = $(REPAIR_RESULTS)/6_final.def $(FLOW_SETTINGS) $(SRAM_KIT_VIEWS) flow/gds_pins.py flow/gds_holes.py

# Each stage is redone when the digest of its inputs changes (Makefile)
FLOW_SETTINGS_LINE = threads $(NUM_CORES) outline $(OCC_OUTLINE_RULE)$(if $(FLOORPLAN_SUFFIX), floorplan $(OCC_FLOORPLAN))

$(FLOW_DIR)/floorplan.digest: FORCE $(NETLIST)
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/place.digest: FORCE $(FLOW_RESULTS)/2_floorplan.odb
	$(call digest,$(PLACE_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/check.digest: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call digest,$(CHECK_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/cts.digest: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call digest,$(CTS_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/global_route.digest: FORCE $(FLOW_RESULTS)/4_cts.odb
	$(call digest,$(GLOBAL_ROUTE_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/route.digest: FORCE $(FLOW_RESULTS)/5_1_grt.odb
	$(call digest,$(ROUTE_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/final.digest: FORCE $(FLOW_RESULTS)/5_route.odb
	$(call digest,$(FINAL_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/route_repair.digest: FORCE $(FLOW_RESULTS)/6_final.odb $(ROUTED_SPEF_FILES)
	$(call digest,$(ROUTE_REPAIR_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/gds.digest: FORCE $(REPAIR_RESULTS)/6_final.def
	$(call digest,$(GDS_INPUTS),$(FLOW_SETTINGS_LINE))

$(FLOW_DIR)/def.digest: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call digest,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/2_floorplan.odb flow/write_def.tcl,$(FLOW_SETTINGS_LINE))

# Floorplan: run-time SRAM views, outline from the cell area, then the
# flow's floorplan, macro, tap and grid steps with the scan swap
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(FLOW_DIR)/floorplan.digest
	python3 flow/sram_views.py --out $(FLOW_DIR)/sram $(SRAM_KIT_VIEWS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline$(FLOORPLAN_SUFFIX).tcl RUN_LOG_NAME_STEM=2_0_outline
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: global placement, scan stitch, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_DIR)/place.digest
	$(ORFS) do-place

# Clock tree, with the SRAM clocks, the port budgets and the repair in
# its hooks
$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc &: $(FLOW_DIR)/cts.digest
	$(ORFS) do-cts

# Global route with the repairs on its parasitics and the antenna repair
$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc &: $(FLOW_DIR)/global_route.digest
	$(ORFS) do-5_1_grt

# Detailed route and filler cells
$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc &: $(FLOW_DIR)/route.digest
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist, extraction and reports
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: $(FLOW_DIR)/final.digest
	$(ORFS) do-finish

# Repair of the routed layout on the parasitics that sign-off extracted from
# it (Makefile). It runs as the flow variant repair, whose final step then
# writes the database, DEF and netlist that sign-off reads.
ORFS_REPAIR = $(ORFS) FLOW_VARIANT=repair
$(REPAIR_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_final.def $(REPAIR_RESULTS)/6_final.v &: $(FLOW_DIR)/route_repair.digest
	$(ORFS_REPAIR) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair \
	  OCC_ROUTED_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb OCC_ROUTED_SPEF="$(ROUTED_SPEF)"
	$(ORFS_REPAIR) do-6_report
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc

# Merged GDS of the repaired layout, with the block's pins on the drawing
# datatype as well and the router's small metal holes filled
FINAL_GDS = $(FLOW_DIR)/$(DESIGN).gds
$(FINAL_GDS): $(FLOW_DIR)/gds.digest
	$(ORFS_REPAIR) do-gds
	python3 flow/gds_pins.py $(REPAIR_RESULTS)/6_final.gds $(FLOW_DIR)/$(DESIGN)_pins.gds
	python3 flow/gds_holes.py $(FLOW_DIR)/$(DESIGN)_pins.gds $@

# The placed design as DEF and netlist, for sign-off's early run, the
# equivalence proof, the layout check and the pictures, and the floorplan as
# DEF for the layout check
$(PLACED_DEF) $(PLACED_NETLIST) $(FLOORPLAN_DEF_FILE) &: $(FLOW_DIR)/def.digest
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_6_def \
	  OCC_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb OCC_DEF=$(abspath $(PLACED_DEF)) \
	  OCC_VERILOG=$(abspath $(PLACED_NETLIST))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_6_def \
	  OCC_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb OCC_DEF=$(abspath $(FLOORPLAN_DEF_FILE))

# Checks of the placed design: the place target fails with them
$(FLOW_DIR)/place_check.passed: $(FLOW_DIR)/check.digest $(PLACED_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_7_check
	touch $@

# Pictures of a DEF, drawn by openroad because laypnr draws none:
# $(call draw_layout,DEF,PNG,WIDTH_PX,LOG[,CONGESTION_PNG])
IMAGE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(FLOW_DIR))/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $(abspath $(FLOW_DIR))/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
define draw_layout
	QT_QPA_PLATFORM=offscreen OCC_DEF=$(abspath $(1)) OCC_IMAGE=$(abspath $(2)) OCC_IMAGE_WIDTH=$(3) \
	  $(if $(5),OCC_RUDY_IMAGE=$(abspath $(5))) OCC_LEFS="$(IMAGE_LEFS)" \
	  $(OPENROAD_GUI_EXE) -no_init -exit flow/layout_image.tcl > $(4) 2>&1
	test -s $(2)
endef

# Placed layout and its congestion
$(FLOW_DIR)/place.png: $(PLACED_DEF) flow/layout_image.tcl
	$(call draw_layout,$(PLACED_DEF),$@,1500,$(FLOW_DIR)/place_image.log,$(FLOW_DIR)/place_rudy.png)

# Trial global route of the placed design, for its congestion
$(FLOW_DIR)/place_congestion.rpt: $(FLOW_RESULTS)/3_place.odb flow/congestion.tcl flow/global_route.tcl \
  tools/router_nets.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_8_congestion \
	  OCC_CONGESTION=$(abspath $@)
