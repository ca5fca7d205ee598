# Second revision, for inclusion by the Makefile: the frozen RTL with the
# patch of eco/ applied to a copy, and the targets that build and judge it

REV2_DIR := build/$(DESIGN)_rev2
REV2_RTL := $(REV2_DIR)/rtl
REV2_PATCH := eco/$(DESIGN)_rev2.patch
REV2_DESIGN := eco/design.json
REV2_SYNTH := $(REV2_DIR)/synth

.PHONY: rev2_rtl rev2_synth rev2_modules rev2_function rev2_coverage

rev2_rtl: $(REV2_DIR)/rtl.patched

# The patch must apply exactly. A hunk that lands with an offset or fuzz
# fails too, because the base RTL under it has changed.
$(REV2_DIR)/rtl.patched: $(wildcard rtl/*.sv) $(REV2_PATCH)
	rm -rf $(REV2_RTL) $@
	mkdir -p $(REV2_DIR)
	cp -r rtl $(REV2_RTL)
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REV2_DIR) -i $(abspath $(REV2_PATCH)) \
	  > $(REV2_DIR)/patch.log || { cat $(REV2_DIR)/patch.log; exit 1; }
	if grep -q '^Hunk' $(REV2_DIR)/patch.log; then cat $(REV2_DIR)/patch.log; exit 1; fi
	touch $@

# Generated file: the design description of the revision is design.json
# with the patched copies in place of rtl/. Regenerate it, never edit it.
$(REV2_DESIGN): design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [name.replace("rtl/", "$(REV2_RTL)/", 1) for name in d["files"]]; \
	  sys.stdout.write(json.dumps(d, indent=2) + "\n")' > $@

# Synthesis of the patched copy, as the base revision's
rev2_synth: $(REV2_DIR)/rtl.patched $(REV2_DESIGN)
	$(MAKE) --no-print-directory $(REV2_SYNTH)/$(DESIGN).v OCC_SYNTH=$(REV2_SYNTH) OCC_DESIGN=$(REV2_DESIGN) \
	  OCC_RTL="$(addprefix $(REV2_RTL)/,$(notdir $(wildcard rtl/*.sv)))"

# Cells by module in both revisions, with the modules that the patch changes
# kept in place
rev2_modules: $(REV2_DIR)/rtl.patched $(REV2_DESIGN)
	$(MAKE) --no-print-directory synth-modules
	$(MAKE) --no-print-directory synth-modules OCC_SYNTH=$(REV2_SYNTH) OCC_DESIGN=$(REV2_DESIGN)

# Sign-off's function checks on the patched copy: those of CI, then the
# mutants and coverage
rev2_function: $(REV2_DIR)/rtl.patched $(REV2_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff_eco_function

rev2_coverage: $(REV2_DIR)/rtl.patched $(REV2_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --only mutants,coverage --out build/signoff_eco_mutants

# Layout of the revision: an ECO stage on the final layout of the base
# (doc/eco.rst, "Layout"). The targets that run the layout tools are in
# tools/eco.mk.
REV2_ECO := $(REV2_DIR)/eco
REV2_BASE = $(REPAIR_RESULTS)
REV2_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: rev2_patch rev2_routed_parasitics rev2_signoff rev2_counts rev2_checks check_frozen

rev2_patch: $(REV2_ECO)/patch.tcl

# Cones of the changed points, copied from the revision's netlist, with the
# nets of the base layout that are proved equal
$(REV2_ECO)/patch.tcl $(REV2_ECO)/cones.rpt &: $(REV2_ECO)/differing.tsv $(NETLIST) $(REV2_SYNTH)/$(DESIGN).v \
  $(REV2_BASE)/6_final.v eco/cones.py
	python3 eco/cones.py --base $(NETLIST) --revision $(REV2_SYNTH)/$(DESIGN).v --layout $(REV2_BASE)/6_final.v \
	  --liberty $(REV2_LIBERTY) --differing $(REV2_ECO)/differing.tsv \
	  --patch $(REV2_ECO)/patch.tcl --report $(REV2_ECO)/cones.rpt

# Sign-off's extractions of the ECO route, which the timing round reads, and
# of the timed route, which the repair stage reads
REV2_ROUTED_SIGNOFF = build/signoff_eco_routed
REV2_ROUTED_SPEF = slow $(abspath $(REV2_ROUTED_SIGNOFF))/parasitics/ss_100C_1v60.spef \
  fast $(abspath $(REV2_ROUTED_SIGNOFF))/parasitics/ff_n40C_1v95.spef
REV2_ROUTED_SPEF_FILES = $(filter %.spef,$(REV2_ROUTED_SPEF))
REV2_TIMED_SIGNOFF = build/signoff_eco_timed
REV2_TIMED_SPEF = slow $(abspath $(REV2_TIMED_SIGNOFF))/parasitics/ss_100C_1v60.spef \
  fast $(abspath $(REV2_TIMED_SIGNOFF))/parasitics/ff_n40C_1v95.spef
REV2_TIMED_SPEF_FILES = $(filter %.spef,$(REV2_TIMED_SPEF))
REV2_STAGE_DEF = $(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2

# The routed repair starts from the timing round on the ECO route's
# parasitics (5_timing), or from the ECO route itself (5_route)
REV2_REPAIR_FROM ?= 5_timing
REV2_REPAIR_SPEF = $(if $(filter 5_timing,$(REV2_REPAIR_FROM)),$(REV2_TIMED_SPEF),$(REV2_ROUTED_SPEF))
REV2_REPAIR_SPEF_FILES = $(filter %.spef,$(REV2_REPAIR_SPEF))

rev2_routed_parasitics: $(REV2_ROUTED_SPEF_FILES) $(REV2_TIMED_SPEF_FILES)

$(REV2_ROUTED_SPEF_FILES) &: $(REV2_STAGE_DEF)/5_route.def signoff/$(DESIGN)_eco.toml
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --only parasitics -D stage=5_route --out $(REV2_ROUTED_SIGNOFF)

$(REV2_TIMED_SPEF_FILES) &: $(REV2_STAGE_DEF)/5_timing.def signoff/$(DESIGN)_eco.toml
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --only parasitics -D stage=5_timing --out $(REV2_TIMED_SIGNOFF)

# Names of the cells that the ECO added, for the timing round
$(REV2_ECO)/new_cells.txt: $(REV2_STAGE_DEF)/5_route.def eco/counts.py
	python3 eco/counts.py $(REV2_BASE)/6_final.def $< --new-cells $@ > $(REV2_ECO)/counts_route.txt

# Cells added, removed, moved and resized, and flops added, against the base
rev2_counts: $(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2/6_final.def
	python3 eco/counts.py $(REV2_BASE)/6_final.def $< | tee $(REV2_ECO)/counts_final.txt

# The whole sign-off of the revision, one run at a time
rev2_signoff: $(REV2_DIR)/flow/$(DESIGN).gds $(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2/6_final.def
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) --out build/signoff_eco

# The project's own checks on the revision's final netlist, the one that its
# sign-off run wrote, each in a folder of its own
REV2_SIGNOFF_RUN = build/signoff_eco
REV2_CHECKS = SIGNOFF_RUN=$(REV2_SIGNOFF_RUN) GATING_NETLIST=$(REV2_SIGNOFF_RUN)/layout/final.v \
  SCAN_NETLIST=$(REV2_SIGNOFF_RUN)/layout/final.v SCAN_REPORT=$(REV2_DIR)/flow/scan_chains.rpt \
  XCHECK_FINAL_DIR=build/checks_eco_xcheck_final SCAN_DIR=build/checks_eco_scan \
  POWER_DIR=build/checks_eco_idle_power LOOP_DIR=build/checks_eco_loop_slack CLOCK_DIR=build/checks_eco_clock_report

rev2_checks:
	$(MAKE) --no-print-directory -k xcheck_final scan_shift check_gating idle_power loop_slack clock_report check_frozen \
	  $(REV2_CHECKS)
