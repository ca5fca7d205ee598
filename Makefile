# occ: motion-compensated occlusion classifier

DESIGN := occ
BUILD_DIR := build/$(DESIGN)
FLOW_DIR := $(BUILD_DIR)/flow
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOW_SDC := constraints/$(DESIGN)_flow.sdc
PLACED_DEF = $(FLOW_DIR)/$(DESIGN)_placed.def
NUM_CORES := 8
OCC_OUTLINE_RULE := utilization

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place check_layout check_layout_case early_place place_image congestion
all: place

-include tools/synth.mk
include tools/flow.mk

synth: $(NETLIST)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_DIR)/place_check.passed

check_layout: $(FLOW_DIR)/place_check.passed
	python3 scripts/check_layout.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF_FILE) \
	  --config flow/config.mk --outline $(FLOW_DIR)/outline.mk --lef $(LAYOUT_LEFS)

# The layout check must fail on a small placed design that breaks its rules
check_layout_case:
	python3 tests/cases/layout_bad/make_case.py build/layout_bad
	python3 scripts/check_layout.py --def build/layout_bad/placed.def --floorplan-def build/layout_bad/floorplan.def \
	  --config flow/config.mk --outline build/layout_bad/outline.mk --lef $(LAYOUT_LEFS) \
	  > build/layout_bad/check.log; test $$? -eq 1
	test $$(grep -c '^FAIL' build/layout_bad/check.log) -ge 10

early_place: $(FLOW_DIR)/place_check.passed
	signoff run signoff/$(DESIGN).toml -j 4 --early $(PLACED_DEF) --out build/signoff_early_place

place_image: $(FLOW_DIR)/place.png

congestion: $(FLOW_DIR)/place_congestion.rpt
