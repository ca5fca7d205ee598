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

# The patch mapped onto spares in the base's final database: the patched
# DEF without wires on the changed nets, their list, the cells as they were,
# the base's miss counts and the spares used
METAL_EDIT = $(METAL_ECO)/edit.def $(METAL_ECO)/nets.txt $(METAL_ECO)/cells.txt $(METAL_ECO)/state.txt $(METAL_ECO)/spares_used.txt
METAL_FILES = OCC_METAL_EDIT_DEF=$(abspath $(1))/edit.def OCC_METAL_NETS=$(abspath $(1))/nets.txt \
  OCC_METAL_CELLS=$(abspath $(1))/cells.txt OCC_METAL_STATE=$(abspath $(1))/state.txt \
  OCC_SPARES_USED=$(abspath $(1))/spares_used.txt OCC_METAL_ROUTED_DEF=$(abspath $(1))/routed.def \
  OCC_METAL_SPLICED_DEF=$(abspath $(1))/spliced.def OCC_METAL_SPLICE_NETS=$(abspath $(1))/splice_nets.txt

$(METAL_EDIT) &: $(REPAIR_RESULTS)/6_final.odb $(FLOW_SDC) eco/metal.tcl $(FLOW_SETTINGS)
	mkdir -p $(METAL_FLOW) $(METAL_ECO)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=5_0_metal \
	  OCC_BASE_ODB=$(abspath $(REPAIR_RESULTS))/6_final.odb $(call METAL_FILES,$(METAL_ECO))
	test -s $(METAL_ECO)/edit.def

# The changed nets routed in a session where every other net is held, in
# rounds that each let go the held nets within a wider margin of the last
# round's violations
METAL_MARGINS = 0 1 3 6
define METAL_ROUTE
rm -f $(1)/release.txt $(1)/routed.def; cp $(1)/edit.def $(1)/route_input.def; \
for margin in $(METAL_MARGINS); do \
  $(ORFS) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/eco/metal_route.tcl \
    RUN_LOG_NAME_STEM=5_1_metal_route_$$margin OCC_METAL_MARGIN=$$margin \
    OCC_METAL_LAST_ROUND=$$(test $$margin = $(lastword $(METAL_MARGINS)) && echo 1 || echo 0) \
    OCC_METAL_RELEASE=$(abspath $(1))/release.txt OCC_METAL_ROUTE_INPUT=$(abspath $(1))/route_input.def \
    OCC_METAL_ROUND_DEF=$(abspath $(1))/round.def $(call METAL_FILES,$(1)) || exit 1; \
  test -s $(1)/routed.def && break; \
  python3 eco/splice_nets.py $(1)/edit.def $(1)/round.def $(1)/splice_nets.txt $(1)/route_input.def || exit 1; \
done; test -s $(1)/routed.def
endef

$(METAL_ECO)/routed.def $(METAL_ECO)/splice_nets.txt &: $(METAL_EDIT) eco/metal_route.tcl $(FLOW_SETTINGS)
	$(call METAL_ROUTE,$(METAL_ECO),$(METAL_FLOW),rev3)

# Their wires taken into the patched DEF, which is checked and saved
$(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc &: $(METAL_ECO)/routed.def $(METAL_ECO)/splice_nets.txt eco/splice_nets.py eco/metal_check.tcl
	python3 eco/splice_nets.py $(METAL_ECO)/edit.def $< $(METAL_ECO)/splice_nets.txt $(METAL_ECO)/spliced.def
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/eco/metal_check.tcl RUN_LOG_NAME_STEM=5_2_metal_check \
	  $(call METAL_FILES,$(METAL_ECO))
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
	mkdir -p $(METAL_CASE_FLOW)/eco
	{ $(ORFS) WORK_HOME=$(abspath $(METAL_CASE_FLOW)) FLOW_VARIANT=rev3_case run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl \
	    RUN_LOG_NAME_STEM=5_0_metal OCC_METAL_NO_BUFFERS=1 \
	    OCC_BASE_ODB=$(abspath $(REPAIR_RESULTS))/6_final.odb $(call METAL_FILES,$(METAL_CASE_FLOW)/eco) \
	  && { $(call METAL_ROUTE,$(METAL_CASE_FLOW)/eco,$(METAL_CASE_FLOW),rev3_case); } \
	  && python3 eco/splice_nets.py $(METAL_CASE_FLOW)/eco/edit.def $(METAL_CASE_FLOW)/eco/routed.def \
	    $(METAL_CASE_FLOW)/eco/splice_nets.txt $(METAL_CASE_FLOW)/eco/spliced.def \
	  && $(ORFS) WORK_HOME=$(abspath $(METAL_CASE_FLOW)) FLOW_VARIANT=rev3_case run RUN_SCRIPT=$(CURDIR)/eco/metal_check.tcl \
	    RUN_LOG_NAME_STEM=5_2_metal_check $(call METAL_FILES,$(METAL_CASE_FLOW)/eco); \
	} > $(METAL_CASE_FLOW)/case.log 2>&1; test $$? -ne 0
	grep '^metal ECO: slew ' $(METAL_CASE_FLOW)/case.log | head -n 3
	grep -q '^Error: .*metal ECO: [0-9]* timing or slew misses on the changed nets' $(METAL_CASE_FLOW)/case.log
	test ! -e $(METAL_CASE_FLOW)/results/sky130hd/$(DESIGN)/rev3_case/6_1_fill.odb
	@echo "the metal ECO stopped on the patch without buffers, as it must"
