# Layout flow: OpenROAD-flow-scripts with laypnr as its OpenROAD binary

PNR_EXE := $(shell command -v laypnr)
OPENROAD_GUI_EXE := $(shell command -v openroad)

FLOW_RESULTS = $(FLOW_DIR)/results/sky130hd/$(DESIGN)/base
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/sky130hd/$(DESIGN)/base
FLOORPLAN_DEF_FILE = $(FLOW_DIR)/$(DESIGN)_floorplan.def

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OCC_BUILD=$(abspath $(FLOW_DIR)) \
  OCC_NETLIST=$(abspath $(NETLIST)) \
  OCC_SDC=$(abspath $(FLOW_SDC)) \
  OCC_PLACE_REPORT=$(abspath $(FLOW_DIR))/place_check.rpt \
  OCC_PLACE_TIMING=$(abspath $(FLOW_DIR))/place_timing.rpt \
  OCC_OUTLINE_RULE=$(OCC_OUTLINE_RULE) \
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

FLOW_SETTINGS = flow/config.mk tools/flow.mk
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) $(SRAM_KIT_VIEWS) \
  flow/sram_views.py flow/outline.tcl flow/floorplan.tcl flow/scan_insert.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
  flow/scan_stitch.tcl flow/padding.tcl
CHECK_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/check_place.tcl

# Every stage has a digest of its inputs, rewritten only when their content
# changes, so that a stage is redone for a changed input and never for a
# file's date alone.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "threads $(NUM_CORES) outline $(OCC_OUTLINE_RULE)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/floorplan.digest: FORCE $(NETLIST)
	$(call digest,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/place.digest: FORCE $(FLOW_RESULTS)/2_floorplan.odb
	$(call digest,$(PLACE_INPUTS))

$(FLOW_DIR)/check.digest: FORCE $(FLOW_RESULTS)/3_place.odb
	$(call digest,$(CHECK_INPUTS))

# Floorplan: run-time SRAM views, outline from the cell area, then the
# flow's floorplan, macro, tap and grid steps with the scan swap
$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc &: $(FLOW_DIR)/floorplan.digest
	python3 flow/sram_views.py --out $(FLOW_DIR)/sram $(SRAM_KIT_VIEWS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Placement: global placement, scan stitch, repair and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_DIR)/place.digest
	$(ORFS) do-place

# The placed design and its floorplan as DEF, for sign-off's early run, the
# layout check and the pictures
$(PLACED_DEF) $(FLOORPLAN_DEF_FILE) &: $(FLOW_RESULTS)/3_place.odb flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_6_def \
	  OCC_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb OCC_DEF=$(abspath $(PLACED_DEF))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_6_def \
	  OCC_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb OCC_DEF=$(abspath $(FLOORPLAN_DEF_FILE))

# Checks of the placed design: the place target fails with them
$(FLOW_DIR)/place_check.passed: $(FLOW_DIR)/check.digest $(PLACED_DEF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_7_check
	touch $@

# Placed layout and its congestion, drawn by openroad from the DEF because
# laypnr draws no pictures
$(FLOW_DIR)/place.png: $(PLACED_DEF) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen OCC_DEF=$(abspath $(PLACED_DEF)) OCC_IMAGE=$(abspath $@) \
	  OCC_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(abspath $(FLOW_DIR))/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  $(abspath $(FLOW_DIR))/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	  $(OPENROAD_GUI_EXE) -no_init -exit flow/layout_image.tcl > $(FLOW_DIR)/place_image.log 2>&1

# Trial global route of the placed design, for its congestion
$(FLOW_DIR)/place_congestion.rpt: $(FLOW_RESULTS)/3_place.odb flow/congestion.tcl flow/global_route.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_8_congestion \
	  OCC_CONGESTION=$(abspath $@)
