# Layout of the third revision, for inclusion by the Makefile: the metal
# fix on the spare cells of the repaired base layout, run by the flow with
# laypnr as its OpenROAD binary, in a folder and variant of its own

METAL_DIR = build/$(DESIGN)_rev3
METAL_FLOW = $(METAL_DIR)/flow
METAL_RESULTS = $(METAL_FLOW)/results/sky130hd/$(DESIGN)/rev3
METAL_GDS = $(METAL_FLOW)/$(DESIGN).gds
METAL_ECO = $(METAL_DIR)/eco

ORFS_METAL = $(ORFS) WORK_HOME=$(abspath $(METAL_FLOW)) FLOW_VARIANT=rev3 \
  OCC_NETLIST=$(abspath $(METAL_DIR))/synth/$(DESIGN).v OCC_SCAN_REPORT=$(abspath $(METAL_FLOW))/scan_chains.rpt

.PHONY: rev3_layout rev3_final rev3_gds rev3_counts routed_image_rev3

rev3_layout: $(METAL_RESULTS)/6_1_fill.odb

rev3_final: $(METAL_RESULTS)/6_final.def

rev3_gds: $(METAL_GDS)

# The patch mapped onto spares, and the changed nets routed again
$(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc $(METAL_ECO)/spares_used.txt &: \
  $(REPAIR_RESULTS)/6_final.odb $(FLOW_SDC) eco/metal.tcl flow/global_route.tcl flow/padding.tcl $(FLOW_SETTINGS)
	mkdir -p $(METAL_FLOW) $(METAL_ECO)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=5_0_metal \
	  OCC_BASE_ODB=$(abspath $(REPAIR_RESULTS))/6_final.odb OCC_FLOW_DIR=$(CURDIR)/flow \
	  OCC_SPARES_USED=$(abspath $(METAL_ECO))/spares_used.txt
	test -s $(METAL_RESULTS)/6_1_fill.odb

# Final database, DEF, netlist and SPEF as the base flow writes them
$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v &: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS_METAL) do-6_report
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

# Merged GDS, with the pins copied and the holes filled as for the base
$(METAL_GDS): $(METAL_RESULTS)/6_final.def $(SRAM_KIT_VIEWS) flow/gds_pins.py flow/gds_holes.py
	$(ORFS_METAL) do-gds
	python3 flow/gds_pins.py $(METAL_RESULTS)/6_final.gds $(METAL_FLOW)/$(DESIGN)_pins.gds
	python3 flow/gds_holes.py $(METAL_FLOW)/$(DESIGN)_pins.gds $@

# Cells added, removed, moved and resized against the base, which must all
# be zero, and the spares that the fix used, by type
rev3_counts: $(METAL_RESULTS)/6_final.def eco/counts.py
	python3 eco/counts.py $(REPAIR_RESULTS)/6_final.def $< --spares | tee $(METAL_ECO)/counts_final.txt
	grep -qx 'cells_added 0' $(METAL_ECO)/counts_final.txt
	grep -qx 'cells_removed 0' $(METAL_ECO)/counts_final.txt
	grep -qx 'cells_moved 0' $(METAL_ECO)/counts_final.txt
	grep -qx 'cells_resized 0' $(METAL_ECO)/counts_final.txt

# Generated file: the routed third revision, with the spares that the fix
# uses and the unused ones marked. Redraw it, never edit it.
METAL_MARKED_CELLS = $(METAL_ECO)/marked_cells.txt
$(METAL_MARKED_CELLS): $(METAL_RESULTS)/6_final.def eco/counts.py
	python3 eco/counts.py $(REPAIR_RESULTS)/6_final.def $< --spares > $(METAL_ECO)/counts_image.txt
	{ sed -n 's/^spare \([^ ]*\) .*/used \1/p' $(METAL_ECO)/counts_image.txt; \
	  sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $< | grep -o '^ *- spare_[0-9]*_[0-9]*_[^ ]*' | sed 's/^ *- /spare /' \
	    | grep -v -F -x -f <(sed -n 's/^spare \([^ ]*\) .*/spare \1/p' $(METAL_ECO)/counts_image.txt); } > $@

routed_image_rev3: private export OCC_MARKED_CELLS = $(abspath $(METAL_MARKED_CELLS))
routed_image_rev3: $(METAL_RESULTS)/6_final.def $(METAL_MARKED_CELLS) flow/layout_image.tcl
	mkdir -p doc/images
	$(call draw_layout,$(METAL_RESULTS)/6_final.def,doc/images/$(DESIGN)_rev3_routed.png,1500,$(METAL_DIR)/routed_image.log)
	@echo "doc/images/$(DESIGN)_rev3_routed.png generated from $(METAL_RESULTS)/6_final.def"

# The timing guard of eco/metal.tcl must stop a patch whose nor2 drives
# the width of the band without the spare buffers
METAL_CASE_FLOW = build/$(DESIGN)_rev3_case/flow
.PHONY: rev3_layout_case
rev3_layout_case: $(REPAIR_RESULTS)/6_final.odb
	rm -rf $(METAL_CASE_FLOW)
	mkdir -p $(METAL_CASE_FLOW)
	$(ORFS) WORK_HOME=$(abspath $(METAL_CASE_FLOW)) FLOW_VARIANT=rev3_case run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl \
	  RUN_LOG_NAME_STEM=5_0_metal OCC_METAL_NO_BUFFERS=1 \
	  OCC_BASE_ODB=$(abspath $(REPAIR_RESULTS))/6_final.odb OCC_FLOW_DIR=$(CURDIR)/flow \
	  OCC_SPARES_USED=$(abspath $(METAL_CASE_FLOW))/spares_used.txt > $(METAL_CASE_FLOW)/case.log 2>&1; test $$? -ne 0
	grep '^metal ECO: slew ' $(METAL_CASE_FLOW)/case.log | head -n 3
	grep -q '^Error: .*metal ECO: [0-9]* timing or slew misses on the changed nets' $(METAL_CASE_FLOW)/case.log
	test ! -e $(METAL_CASE_FLOW)/results/sky130hd/$(DESIGN)/rev3_case/6_1_fill.odb
	@echo "the metal ECO stopped on the patch without buffers, as it must"
