# occ: motion-compensated occlusion classifier

DESIGN := occ
BUILD_DIR := build/$(DESIGN)
# A floorplan variant lays out in a folder of its own, beside the released
# floorplan's, from the same netlist
FLOW_DIR := $(BUILD_DIR)/flow$(if $(filter-out default,$(OCC_FLOORPLAN)),_$(OCC_FLOORPLAN))
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
PLACED_DEF = $(FLOW_DIR)/$(DESIGN)_placed.def
# Fixed, because a netlist named on the command line would become a target
# of the rule that writes the placed netlist, and be overwritten by it
override PLACED_NETLIST = $(FLOW_DIR)/$(DESIGN)_placed.v
NUM_CORES := 8
OCC_OUTLINE_RULE := aspect
OCC_FLOORPLAN := default

# Sign-off's extraction of the routed layout before its repair, by the flow's
# corner that each file serves
ROUTED_SIGNOFF = build/signoff_routed
ROUTED_SPEF = slow $(abspath $(ROUTED_SIGNOFF))/parasitics/ss_100C_1v60.spef \
  fast $(abspath $(ROUTED_SIGNOFF))/parasitics/ff_n40C_1v95.spef
ROUTED_SPEF_FILES = $(filter %.spef,$(ROUTED_SPEF))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place equivalence check_layout check_layout_case early_place \
  signoff-function ci place_image congestion readme_image variant_images loop_slack_tree routed_image_rev2 cts global_route route final route_repair gds signoff
all: place

# Digest of a stage's inputs: rewritten only when their content or the
# settings change, so that a stage is redone for a changed input and never
# for a file's date alone. Two makes may check one digest at once, so each
# writes its own temporary file.
define digest
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
-include tools/handoff.mk
include eco/rev2.mk
include eco/rev3.mk
include tools/eco.mk
include tools/metal.mk

synth: $(NETLIST)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_DIR)/place_check.passed

cts: $(FLOW_RESULTS)/4_cts.odb

global_route: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FLOW_RESULTS)/6_final.def

route_repair: $(REPAIR_RESULTS)/6_final.def

gds: $(FINAL_GDS)

# The repair stage reads the parasitics that sign-off extracts from the
# routed layout. Its run reads the flow's layout before the repair, where
# [files] names the repaired one.
$(BUILD_DIR)/routed_parasitics.digest: FORCE $(FLOW_RESULTS)/6_final.def
	$(call digest,$(FLOW_RESULTS)/6_final.def signoff/$(DESIGN).toml,)

$(ROUTED_SPEF_FILES) &: $(BUILD_DIR)/routed_parasitics.digest
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only parasitics -D layout=base --out $(ROUTED_SIGNOFF)

# Landing checks, each of which fails on its own
ci:
	python3 scripts/ci.py

# Every check of the sign-off on both revisions' final layouts, with the
# hand-off views first, and the own checks of each. The second revision's
# layout is an ECO on the first one's (tools/eco.mk), so with make -j 2 its
# layout and sign-off run beside the first one's sign-off. Its hand-off
# views are a make of their own after its layout: in one call with it, the
# views' make started beside the layout and built the ECO stage a second
# time (runs r25). The own checks
# run even where a sign-off fails, and any failure fails the target at the
# end. The verdicts wait in files, since a recipe line that holds $(MAKE)
# runs even under make -n. The figures of each run are recorded
# (runs/signoff.csv).
SIGNOFF_RECORD ?= --record
SIGNOFF_FAILED = build/signoff_full.failed build/checks_full.failed build/signoff_eco.failed build/checks_eco.failed \
  build/signoff_metal.failed build/checks_metal.failed
.PHONY: signoff_base signoff_rev2 signoff_rev3
signoff: signoff_base signoff_rev2 signoff_rev3
	@for failed in $(SIGNOFF_FAILED); do test ! -e $$failed || echo "signoff: $$failed"; done
	@for failed in $(SIGNOFF_FAILED); do test ! -e $$failed || exit 1; done

signoff_base: $(FINAL_GDS) $(REPAIR_RESULTS)/6_final.def handoff
	rm -f build/signoff_full.failed build/checks_full.failed
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff_full \
	  || touch build/signoff_full.failed
	$(MAKE) --no-print-directory -k own_checks $(if $(wildcard scripts/checks.mk),$(shell sed -n 's/^\.PHONY: *//p' scripts/checks.mk)) \
	  || touch build/checks_full.failed

# The revisions' makes take the base as built: two of them run at once
# under -j 2, and each would otherwise check the base's stage digests,
# which the other rewrites at the same moment
BASE_BUILT = -o $(NETLIST) -o $(REPAIR_RESULTS)/6_final.odb -o $(REPAIR_RESULTS)/6_final.def \
  -o $(REPAIR_RESULTS)/6_final.v -o $(FINAL_GDS)

# A revision whose layout fails is recorded as failed, as a failed sign-off
# is, so that the other revisions still finish
signoff_rev2: $(FINAL_GDS) $(REPAIR_RESULTS)/6_final.def
	rm -f build/signoff_eco.failed build/checks_eco.failed
	if $(MAKE) --no-print-directory rev2_synth $(BASE_BUILT) && $(MAKE) --no-print-directory rev2_gds rev2_final $(BASE_BUILT) \
	  && $(MAKE) --no-print-directory handoff_rev2 $(BASE_BUILT); then \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff_eco \
	    || touch build/signoff_eco.failed; \
	  $(MAKE) --no-print-directory -k rev2_checks $(BASE_BUILT) || touch build/checks_eco.failed; \
	else touch build/signoff_eco.failed build/checks_eco.failed; fi

# The third revision is a metal fix on the base's final layout, so its
# layout and sign-off wait for the base's layout only, and run beside the
# base's sign-off and the second revision
signoff_rev3: $(FINAL_GDS) $(REPAIR_RESULTS)/6_final.def
	rm -f build/signoff_metal.failed build/checks_metal.failed
	if $(MAKE) --no-print-directory rev3_synth $(BASE_BUILT) && $(MAKE) --no-print-directory rev3_gds rev3_final $(BASE_BUILT) \
	  && $(MAKE) --no-print-directory handoff_rev3 $(BASE_BUILT); then \
	  signoff run signoff/$(DESIGN)_metal.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff_metal \
	    || touch build/signoff_metal.failed; \
	  $(MAKE) --no-print-directory -k rev3_checks $(BASE_BUILT) || touch build/checks_metal.failed; \
	else touch build/signoff_metal.failed build/checks_metal.failed; fi

# The project's own checks on the third revision's final netlist, as for
# the second, and its counts against the base
REV3_SIGNOFF_RUN = build/signoff_metal
REV3_CHECKS = SIGNOFF_RUN=$(REV3_SIGNOFF_RUN) GATING_NETLIST=$(REV3_SIGNOFF_RUN)/layout/final.v \
  SCAN_NETLIST=$(REV3_SIGNOFF_RUN)/layout/final.v SCAN_REPORT=$(FLOW_DIR)/scan_chains.rpt \
  XCHECK_FINAL_DIR=build/checks_metal_xcheck_final SCAN_DIR=build/checks_metal_scan \
  POWER_DIR=build/checks_metal_idle_power LOOP_DIR=build/checks_metal_loop_slack CLOCK_DIR=build/checks_metal_clock_report \
  FROZEN_REVISION=$(METAL_RESULTS)/6_final.def FROZEN_DIR=build/checks_metal_frozen

.PHONY: rev3_checks
rev3_checks:
	$(MAKE) --no-print-directory -k xcheck_final scan_shift check_gating idle_power loop_slack clock_report check_frozen \
	  rev3_counts $(REV3_CHECKS)

signoff-function:
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_function

# The placed netlist, chains stitched, against the RTL with scan held off
equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory prove-netlist PROVE_NETLIST=$(PLACED_NETLIST) PROVE_DIR=$(BUILD_DIR)/equivalence

early_place: $(FLOW_DIR)/place_check.passed
	signoff run signoff/$(DESIGN).toml -j 4 --early $(PLACED_DEF) --out build/signoff_early_place

# A floorplan variant is held to every target, since the pending list
# belongs to the released floorplan
LAYOUT_CHECK = python3 scripts/check_layout.py --config flow/config.mk --lef $(LAYOUT_LEFS) --floorplan $(OCC_FLOORPLAN) \
  $(if $(filter-out default,$(OCC_FLOORPLAN)),--pending /dev/null)

check_layout: $(FLOW_DIR)/place_check.passed
	$(LAYOUT_CHECK) --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF_FILE) --outline $(FLOW_DIR)/outline.mk

# The layout check must fail on a small placed design that breaks its rules,
# with the pending list and without it, where the utilization fails too
LAYOUT_BAD = build/layout_bad
LAYOUT_BAD_CHECK = $(LAYOUT_CHECK) --def $(LAYOUT_BAD)/placed.def --floorplan-def $(LAYOUT_BAD)/floorplan.def \
  --outline $(LAYOUT_BAD)/outline.mk

check_layout_case:
	python3 tests/cases/layout_bad/make_case.py $(LAYOUT_BAD)
	$(LAYOUT_BAD_CHECK) > $(LAYOUT_BAD)/check.log; test $$? -eq 1
	test $$(grep -c '^FAIL' $(LAYOUT_BAD)/check.log) -ge 10
	grep -q '^OPEN starting_utilization' $(LAYOUT_BAD)/check.log
	grep -q '^FAIL spare_cells: spare cluster 0 holds ' $(LAYOUT_BAD)/check.log
	grep -q '^FAIL spare_cells: no spare flop on a configuration clock leaf' $(LAYOUT_BAD)/check.log
	grep -q '^FAIL spare_cells: spare spare_0_0_inv_2 pin A is on spare_input' $(LAYOUT_BAD)/check.log
	touch $(LAYOUT_BAD)/nothing_pending
	$(LAYOUT_BAD_CHECK) --pending $(LAYOUT_BAD)/nothing_pending > $(LAYOUT_BAD)/check_unlisted.log; test $$? -eq 1
	grep -q '^FAIL starting_utilization' $(LAYOUT_BAD)/check_unlisted.log
	@echo "layout check failed on the bad case, as it must"

place_image: $(FLOW_DIR)/place.png

congestion: $(FLOW_DIR)/place_congestion.rpt

# Generated file: doc/images/occ_placed.png is drawn from the placed DEF by
# this target and committed for the README. Redraw it, never edit it.
readme_image: $(PLACED_DEF) flow/layout_image.tcl
	mkdir -p doc/images
	$(call draw_layout,$(PLACED_DEF),doc/images/$(DESIGN)_placed.png,1500,$(FLOW_DIR)/readme_image.log)
	@echo "doc/images/$(DESIGN)_placed.png generated from $(PLACED_DEF)"

# Pictures of a floorplan variant's placement and of its global route:
# make variant_images OCC_FLOORPLAN=columns BUILD_DIR=... [IMAGE_TAG=name]
# after a global route of the variant, which leaves the router's congestion
# report even where it stops on overflow. Generated files: placement, wiring
# demand and the router's overflow (scripts/congestion_map.py), committed for
# the run records. Redraw them, never edit them.
IMAGE_TAG ?= $(OCC_FLOORPLAN)
VARIANT_IMAGE = doc/images/$(DESIGN)_$(IMAGE_TAG)
variant_images: $(PLACED_DEF) flow/layout_image.tcl scripts/congestion_map.py
	mkdir -p doc/images
	$(call draw_layout,$(PLACED_DEF),$(VARIANT_IMAGE)_placed.png,800,$(FLOW_DIR)/variant_image.log,$(VARIANT_IMAGE)_rudy.png)
	python3 scripts/congestion_map.py --def $(PLACED_DEF) --report $(FLOW_REPORTS)/congestion.rpt \
	  --lef $(FLOW_DIR)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(FLOW_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --out $(VARIANT_IMAGE)_overflow.png

# Hold-or-advance loop after the clock tree, with placement parasitics, for a
# floorplan that is judged before routing: make loop_slack_tree [OCC_FLOORPLAN=...]
loop_slack_tree: $(FLOW_RESULTS)/4_cts.odb flow/loop_slack_tree.tcl scripts/loop_slack.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/loop_slack_tree.tcl RUN_LOG_NAME_STEM=4_2_loop_slack
	grep '^loop: ' $(FLOW_LOGS)/4_2_loop_slack.log | grep -v '^loop: start '
	grep -q '^loop: worst slack [-0-9]' $(FLOW_LOGS)/4_2_loop_slack.log

# The routed layout for the README, generated like the placed one
routed_image: $(REPAIR_RESULTS)/6_final.def flow/layout_image.tcl
	mkdir -p doc/images
	$(call draw_layout,$(REPAIR_RESULTS)/6_final.def,doc/images/$(DESIGN)_routed.png,1500,$(FLOW_DIR)/routed_image.log)
	@echo "doc/images/$(DESIGN)_routed.png generated from $(REPAIR_RESULTS)/6_final.def"

# The second revision's routed layout, generated the same way, with the cells
# that the ECO added, moved or resized against the base marked in color
REV2_FINAL_DEF = $(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2/6_final.def
REV2_MARKED_CELLS = $(REV2_ECO)/changed_cells.txt

$(REV2_MARKED_CELLS): $(REV2_FINAL_DEF) $(REV2_BASE)/6_final.def eco/counts.py
	mkdir -p $(@D)
	python3 eco/counts.py $(REV2_BASE)/6_final.def $(REV2_FINAL_DEF) --changed-cells $@ > $(REV2_ECO)/counts_image.txt

routed_image_rev2: private export OCC_MARKED_CELLS = $(abspath $(REV2_MARKED_CELLS))
routed_image_rev2: $(REV2_FINAL_DEF) $(REV2_MARKED_CELLS) flow/layout_image.tcl
	mkdir -p doc/images
	$(call draw_layout,$(REV2_FINAL_DEF),doc/images/$(DESIGN)_rev2_routed.png,1500,$(REV2_DIR)/routed_image.log)
	@echo "doc/images/$(DESIGN)_rev2_routed.png generated from $(REV2_FINAL_DEF)"

# Own checks beside sign-off, each with the bad case that it must fail on.
# They run outside CI: make -k own_checks
OWN_CHECKS := xcheck xcheck_case xcheck_placed xcheck_final check_gating check_gating_case scan_shift scan_shift_case
.PHONY: own_checks check_gating check_gating_case
own_checks: $(OWN_CHECKS)

# Clock gating of the synthesized netlist (GATING_NETLIST=path for another)
GATING_NETLIST ?= $(NETLIST)
check_gating: $(GATING_NETLIST)
	python3 scripts/check_gating.py $(GATING_NETLIST)

GATING_BAD = build/checks_gating_bad
check_gating_case:
	python3 tests/cases/gating_bad/make_case.py $(GATING_BAD)
	python3 scripts/check_gating.py $(GATING_BAD)/gating_bad.v > $(GATING_BAD)/check.log; test $$? -eq 1
	cat $(GATING_BAD)/check.log
	grep -q '^FAIL clock_gating 60.00% ' $(GATING_BAD)/check.log
	grep -q '^clock_gating: 40.00% behind a gate below the root gate' $(GATING_BAD)/check.log
	@echo "gating check failed on the bad netlist, as it must"

# Own checks on the final layout
-include scripts/checks.mk
