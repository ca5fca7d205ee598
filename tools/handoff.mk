# Hand-off views of the final layout, written by laypnr, and their checks

.PHONY: handoff

HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC = $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_flow.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF_SDC) $(HANDOFF_DIR)/README.rst

# The final layout; another can be handed off by naming its database and GDS
HANDOFF_LAYOUT ?= $(REPAIR_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_GDS)

# Kit views and extraction rules of each corner. The SRAMs have a typical
# view only, which the SDC derates by 10% each way.
HANDOFF_KIT = $(PDK_ROOT)/sky130A/libs.ref
HANDOFF_SRAM_LIBS = $(foreach sram,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,\
  $(HANDOFF_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
handoff_libs = $(HANDOFF_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)
HANDOFF_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RULES_ss_100C_1v60 = $(HANDOFF_RULES).max.calibre
HANDOFF_RULES_tt_025C_1v80 = $(HANDOFF_RULES).nom.calibre
HANDOFF_RULES_ff_n40C_1v95 = $(HANDOFF_RULES).min.calibre
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Snapshot of the layout, since the flow may rewrite it while the views
# are written
$(HANDOFF_WORK)/$(DESIGN)_final.odb: $(HANDOFF_LAYOUT)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The models' constraints: the functional mode without its driving cells,
# which would add the slow corner's buffer to every arc
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Parasitics and timing model of one corner, in a session of its own
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/$(DESIGN)_final.odb \
  $(HANDOFF_WORK)/sdc/$(DESIGN)_func.sdc $(HANDOFF_WORK)/sdc/$(DESIGN)_flow.sdc scripts/handoff_corner.tcl
	mkdir -p $(HANDOFF_DIR)
	OCC_ODB=$< OCC_CORNER=$* OCC_RC_RULES=$(HANDOFF_RULES_$*) OCC_LIBS="$(call handoff_libs,$*)" \
	  OCC_SDC=$(HANDOFF_WORK)/sdc/$(DESIGN)_func.sdc OCC_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	  OCC_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$*.lib \
	  $(PNR_EXE) -threads 1 -exit scripts/handoff_corner.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/corner_$*.log; exit 1; }
	test -s $(HANDOFF_DIR)/$(DESIGN)_$*.lib

# Abstract and netlist
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_WORK)/$(DESIGN)_final.odb scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR)
	OCC_ODB=$< OCC_LEF=$(HANDOFF_DIR)/$(DESIGN).lef OCC_VERILOG=$(HANDOFF_DIR)/$(DESIGN).v \
	  $(PNR_EXE) -threads 1 -exit scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README.rst: doc/handoff.rst
	mkdir -p $(@D)
	cp $< $@

# Checks: the abstract read by openroad, each model read by sta, and every
# view against the ports of the RTL
# Held in functional use: the scan controls, and the scan outputs, which
# scan_mode holds low
HANDOFF_HELD = scan_en scan_mode scan_out
HANDOFF_CHECK = python3 scripts/check_handoff.py --rtl rtl/$(DESIGN).sv --config signoff/$(DESIGN).toml

handoff: $(HANDOFF_VIEWS)
	OCC_TECH_LEF=$(HANDOFF_TECH_LEF) OCC_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
	  $(OPENROAD_GUI_EXE) -no_init -no_splash -exit scripts/handoff_abstract_check.tcl > $(HANDOFF_WORK)/abstract.txt 2>&1
	$(HANDOFF_CHECK) --wrapper $(HANDOFF_WORK)/wrapper.v
	for corner in $(HANDOFF_CORNERS); do \
	  OCC_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib OCC_WRAPPER=$(HANDOFF_WORK)/wrapper.v \
	    sta -no_init -no_splash -exit scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/model_$$corner.txt 2>&1 || exit 1; \
	done
	$(HANDOFF_CHECK) --netlist $(HANDOFF_DIR)/$(DESIGN).v --abstract $(HANDOFF_WORK)/abstract.txt --held $(HANDOFF_HELD) \
	  $(foreach corner,$(HANDOFF_CORNERS),--model $(corner) $(HANDOFF_WORK)/model_$(corner).txt $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner) $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	  | tee $(HANDOFF_WORK)/handoff_check.rpt

# The second revision's views, from its ECO layout (tools/eco.mk), in a
# folder of their own
.PHONY: handoff_rev2
handoff_rev2:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(REV2_DIR)/handoff HANDOFF_WORK=build/handoff_work_rev2 \
	  HANDOFF_LAYOUT=$(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2/6_final.odb HANDOFF_GDS=$(REV2_DIR)/flow/$(DESIGN).gds

# The third revision's views, from its metal layout (tools/metal.mk)
.PHONY: handoff_rev3
handoff_rev3:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(METAL_DIR)/handoff HANDOFF_WORK=build/handoff_work_rev3 \
	  HANDOFF_LAYOUT=$(METAL_RESULTS)/6_final.odb HANDOFF_GDS=$(METAL_GDS)
