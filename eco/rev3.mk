# Third revision, for inclusion by the Makefile: the frozen RTL with the
# decision fix of eco/ applied to a copy, and the targets that judge it

REV3_DIR := build/$(DESIGN)_rev3
REV3_RTL := $(REV3_DIR)/rtl
REV3_PATCH := eco/$(DESIGN)_rev3.patch
REV3_DESIGN := eco/design_rev3.json
REV3_SYNTH := $(REV3_DIR)/synth

.PHONY: rev3_rtl rev3_synth rev3_function rev3_coverage rev3_bench_case

rev3_rtl: $(REV3_DIR)/rtl.patched

# The patch must apply exactly, as the second revision's
$(REV3_DIR)/rtl.patched: $(wildcard rtl/*.sv) $(REV3_PATCH)
	rm -rf $(REV3_RTL) $@
	mkdir -p $(REV3_DIR)
	cp -r rtl $(REV3_RTL)
	patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(REV3_DIR) -i $(abspath $(REV3_PATCH)) \
	  > $(REV3_DIR)/patch.log || { cat $(REV3_DIR)/patch.log; exit 1; }
	if grep -q '^Hunk' $(REV3_DIR)/patch.log; then cat $(REV3_DIR)/patch.log; exit 1; fi
	touch $@

# Generated file: design.json with the patched copies in place of rtl/.
# Regenerate it, never edit it.
$(REV3_DESIGN): design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [name.replace("rtl/", "$(REV3_RTL)/", 1) for name in d["files"]]; \
	  sys.stdout.write(json.dumps(d, indent=2) + "\n")' > $@

rev3_synth: $(REV3_DIR)/rtl.patched $(REV3_DESIGN)
	$(MAKE) --no-print-directory $(REV3_SYNTH)/$(DESIGN).v OCC_SYNTH=$(REV3_SYNTH) OCC_DESIGN=$(REV3_DESIGN) \
	  OCC_RTL="$(addprefix $(REV3_RTL)/,$(notdir $(wildcard rtl/*.sv)))"

# Sign-off's function checks on the patched copy
rev3_function: $(REV3_DIR)/rtl.patched $(REV3_DESIGN)
	signoff run signoff/$(DESIGN)_metal.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff_metal_function

rev3_coverage: $(REV3_DIR)/rtl.patched $(REV3_DESIGN)
	signoff run signoff/$(DESIGN)_metal.toml -j $(NUM_CORES) --only mutants,coverage --out build/signoff_metal_mutants

# The bench must fail on the frozen RTL with the third revision's cases in
# place of the first one's. In the neighbors run the frozen RTL then differs
# only on the grain pans, where it labels some blocks covering or uncovering.
# The copy of the project gets its own cases, since the bench reads them from
# the project's root. Only a record that differs counts, so that a run
# failing for another reason cannot pass the target. REV3_CASE_RECORDS=rev1
# keeps the first revision's cases, and the target must then fail.
REV3_CASE := $(REV3_DIR)/bench_case
REV3_CASE_OUT := $(REV3_DIR)/bench_case_signoff
REV3_CASE_RUN := neighbors
REV3_CASE_RECORDS ?= rev3

rev3_bench_case:
	rm -rf $(REV3_CASE) $(REV3_CASE_OUT)
	mkdir -p $(REV3_CASE)/signoff $(REV3_CASE)/tests
	cp -r design.json rtl tb $(REV3_CASE)
	cp signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml $(REV3_CASE)/signoff
	cp -r tests/cases $(REV3_CASE)/tests
	test -d $(REV3_CASE)/tests/cases/$(REV3_CASE_RUN)/$(REV3_CASE_RECORDS)
	if [ $(REV3_CASE_RECORDS) != rev1 ]; then \
	  for records in $(REV3_CASE)/tests/cases/*/$(REV3_CASE_RECORDS); do \
	    rm -r $${records%/*}/rev1; cp -r $$records $${records%/*}/rev1; done; fi
	cd $(REV3_CASE) && signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --only bench --out $(abspath $(REV3_CASE_OUT)) \
	  > $(abspath $(REV3_CASE_OUT)).log; test $$? -eq 1 || { tail -n 5 $(abspath $(REV3_CASE_OUT)).log; exit 1; }
	grep -h '^BENCH FAIL\|^MISMATCH' $(REV3_CASE_OUT)/bench/run.test=$(REV3_CASE_RUN).log | head -n 4
	grep -q '^MISMATCH .*: rec_data ' $(REV3_CASE_OUT)/bench/run.test=$(REV3_CASE_RUN).log
	@echo "the bench failed on the base RTL with the $(REV3_CASE_RECORDS) records of $(REV3_CASE_RUN), as it must"
