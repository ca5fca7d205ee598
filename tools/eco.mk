# Layout of the second revision, for inclusion by the Makefile after
# eco/rev2.mk: the ECO stage on the repaired base layout, run by the flow with
# laypnr as its OpenROAD binary, and the eqcheck jobs of the patch

REV2_FLOW = $(REV2_DIR)/flow
REV2_RESULTS = $(REV2_FLOW)/results/sky130hd/$(DESIGN)/rev2
REV2_GDS = $(REV2_FLOW)/$(DESIGN).gds

# The flow as for the base, in the revision's own folder and variant. The
# floorplan's run-time SRAM views and outline stay those of the base.
ORFS_REV2 = $(ORFS) WORK_HOME=$(abspath $(REV2_FLOW)) FLOW_VARIANT=rev2 \
  OCC_NETLIST=$(abspath $(REV2_SYNTH))/$(DESIGN).v OCC_SCAN_REPORT=$(abspath $(REV2_FLOW))/scan_chains.rpt

.PHONY: rev2_differing rev2_route rev2_timing rev2_equivalence rev2_final rev2_gds

rev2_differing: $(REV2_ECO)/differing.tsv

rev2_route: $(REV2_RESULTS)/5_route.odb

rev2_timing: $(REV2_RESULTS)/5_timing.odb

rev2_final: $(REV2_RESULTS)/6_final.def

rev2_gds: $(REV2_GDS)

# Compare points where the revision differs from the base netlist
$(REV2_ECO)/differing.tsv: $(NETLIST) $(REV2_SYNTH)/$(DESIGN).v tools/eqcheck/differing.py tools/eqcheck/prove.py
	python3 tools/eqcheck/differing.py $(NETLIST) $(REV2_SYNTH)/$(DESIGN).v $(REV2_ECO)/differing --out $@

# Patch, placement and repair of the new cells, and the route of the nets
# that changed
$(REV2_RESULTS)/5_route.odb $(REV2_RESULTS)/5_route.def $(REV2_ECO)/patched.v &: $(REV2_ECO)/patch.tcl \
  $(REV2_BASE)/6_final.odb eco/layout.tcl flow/global_route.tcl flow/padding.tcl tools/router_nets.tcl $(FLOW_SETTINGS)
	mkdir -p $(REV2_FLOW)
	$(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  OCC_BASE_ODB=$(abspath $(REV2_BASE))/6_final.odb OCC_PATCH=$(abspath $(REV2_ECO))/patch.tcl \
	  OCC_FLOW_DIR=$(CURDIR)/flow OCC_PATCHED_NETLIST=$(abspath $(REV2_ECO))/patched.v \
	  OCC_ECO_COUNTS=$(abspath $(REV2_ECO))/counts.txt
	test -s $(REV2_RESULTS)/5_route.odb

# The patched netlist against the revision's RTL, scan held off
rev2_equivalence: $(REV2_ECO)/patched.v $(REV2_DIR)/rtl.patched $(REV2_DESIGN)
	python3 tools/eqcheck/prove.py $(REV2_ECO)/patched.v $(REV2_ECO)/equivalence --design $(REV2_DESIGN) \
	  --stages $(REV2_SYNTH)/stages --candidates $(OCC_CANDIDATES)

# Timing repair of the new cells on sign-off's parasitics of the ECO route
$(REV2_RESULTS)/5_timing.odb $(REV2_RESULTS)/5_timing.def &: $(REV2_RESULTS)/5_route.odb $(REV2_ROUTED_SPEF_FILES) \
  $(REV2_ECO)/new_cells.txt $(FLOW_SDC) eco/route_timing.tcl eco/route_close.tcl
	$(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/eco/route_timing.tcl RUN_LOG_NAME_STEM=5_3_route_timing \
	  OCC_ROUTED_ODB=$(abspath $(REV2_RESULTS))/5_route.odb OCC_ROUTED_SPEF="$(REV2_ROUTED_SPEF)" \
	  OCC_NEW_CELLS=$(abspath $(REV2_ECO))/new_cells.txt OCC_FLOW_DIR=$(CURDIR)/flow \
	  OCC_TIMED_ODB=$(abspath $(REV2_RESULTS))/5_timing.odb
	$(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/eco/route_close.tcl RUN_LOG_NAME_STEM=5_4_route_close \
	  OCC_FILLED_ODB=$(abspath $(REV2_RESULTS))/5_timing.odb
	test -s $(REV2_RESULTS)/5_timing.def

# Repair on sign-off's parasitics of the route that REV2_REPAIR_FROM names
# (eco/rev2.mk), detailed routing taken on until it is clean, two rounds of
# the last repair (eco/route_finish.tcl), each on sign-off's parasitics of
# the layout that the round before left, then the final database, DEF,
# netlist and SPEF as the base flow writes them
REV2_FINISH_SIGNOFF = build/signoff_eco_finish
$(REV2_RESULTS)/6_final.odb $(REV2_RESULTS)/6_final.def $(REV2_RESULTS)/6_final.v &: \
  $(REV2_RESULTS)/$(REV2_REPAIR_FROM).odb $(REV2_REPAIR_SPEF_FILES) $(FLOW_SDC) flow/route_repair.tcl eco/route_close.tcl \
  eco/route_finish.tcl signoff/$(DESIGN)_eco.toml
	$(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair \
	  OCC_ROUTED_ODB=$(abspath $(REV2_RESULTS))/$(REV2_REPAIR_FROM).odb OCC_ROUTED_SPEF="$(REV2_REPAIR_SPEF)"
	$(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/eco/route_close.tcl RUN_LOG_NAME_STEM=6_0_route_close \
	  OCC_FILLED_ODB=$(abspath $(REV2_RESULTS))/6_1_fill.odb
	for round in 1 2; do \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --only parasitics -D stage=6_1_fill \
	    --out $(REV2_FINISH_SIGNOFF)$$round || exit 1; \
	  $(ORFS_REV2) run RUN_SCRIPT=$(CURDIR)/eco/route_finish.tcl RUN_LOG_NAME_STEM=6_0_route_finish$$round \
	    OCC_FILLED_ODB=$(abspath $(REV2_RESULTS))/6_1_fill.odb OCC_FLOW_DIR=$(CURDIR)/flow \
	    OCC_ROUTED_SPEF="slow $(abspath $(REV2_FINISH_SIGNOFF))$$round/parasitics/ss_100C_1v60.spef fast $(abspath $(REV2_FINISH_SIGNOFF))$$round/parasitics/ff_n40C_1v95.spef" \
	    || exit 1; \
	done
	$(ORFS_REV2) do-6_report
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc

# Merged GDS, with the pins copied and the holes filled as for the base
$(REV2_GDS): $(REV2_RESULTS)/6_final.def $(SRAM_KIT_VIEWS) flow/gds_pins.py flow/gds_holes.py
	$(ORFS_REV2) do-gds
	python3 flow/gds_pins.py $(REV2_RESULTS)/6_final.gds $(REV2_FLOW)/$(DESIGN)_pins.gds
	python3 flow/gds_holes.py $(REV2_FLOW)/$(DESIGN)_pins.gds $@
