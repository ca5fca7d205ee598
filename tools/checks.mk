# Simulations of the project's own checks, for inclusion by the Makefile

CHECK_SIM = poppy sim
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SIM_CELLS = -DFUNCTIONAL -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v
CHECK_SIM_MACROS = tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: xcheck xcheck_case xcheck_placed xcheck_final scan_shift scan_shift_case frame_cycles
.PHONY: frame_cycles_window

# Whole frames of the saturated and the alternating far-vector field in the
# RTL of each revision. The bench fails a frame over 1,425,000 cycles or a
# block row over 14,843. About 2.7 million cycles are too many for
# sign-off's bench runs, which the gate-level runs and the mutants repeat.
FRAMES_DIR = build/checks_frames
FRAMES_SIM = $(CHECK_SIM) $(CHECK_SIM_CELLS) -DUNIT_DELAY= --top occ_tb --seed 1 +test=frame_saturated
FRAMES_VERDICT = python3 scripts/sim_verdict.py --tag BENCH --prefix FIGURE
FRAMES_DESIGNS = 1:design.json 2:$(REV2_DESIGN) 3:$(REV3_DESIGN)

frame_cycles: rev2_rtl rev3_rtl
	mkdir -p $(FRAMES_DIR)
	failed=0; for entry in $(FRAMES_DESIGNS); do \
	  revision=$${entry%%:*}; design=$${entry#*:}; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$design \
	    > $(FRAMES_DIR)/rtl_$$revision.f; \
	  $(FRAMES_SIM) -f $(FRAMES_DIR)/rtl_$$revision.f $(CHECK_SIM_MACROS) tb/occ_tb.sv \
	    > $(FRAMES_DIR)/revision_$$revision.log 2>&1; \
	  echo "revision $$revision:"; \
	  $(FRAMES_VERDICT) --status $$? $(FRAMES_DIR)/revision_$$revision.log || failed=1; \
	done; test $$failed -eq 0

# Whole frames of the window fields (window_a, window_b and window_b_top, one
# after the other) in the RTL of each revision, judged as the far-vector
# frames above. The three revisions run side by side.
WINDOW_FRAMES_SIM = $(CHECK_SIM) $(CHECK_SIM_CELLS) -DUNIT_DELAY= --top occ_tb --seed 1 +test=frame_window_a

frame_cycles_window: rev2_rtl rev3_rtl
	mkdir -p $(FRAMES_DIR)
	for entry in $(FRAMES_DESIGNS); do \
	  revision=$${entry%%:*}; design=$${entry#*:}; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$design \
	    > $(FRAMES_DIR)/window_rtl_$$revision.f; \
	  ( $(WINDOW_FRAMES_SIM) -f $(FRAMES_DIR)/window_rtl_$$revision.f $(CHECK_SIM_MACROS) tb/occ_tb.sv \
	      > $(FRAMES_DIR)/window_$$revision.log 2>&1; echo $$? > $(FRAMES_DIR)/window_$$revision.status ) & \
	done; wait
	failed=0; for revision in 1 2 3; do \
	  echo "revision $$revision:"; \
	  $(FRAMES_VERDICT) --status $$(cat $(FRAMES_DIR)/window_$$revision.status) $(FRAMES_DIR)/window_$$revision.log \
	    || failed=1; \
	done; test $$failed -eq 0

# Four-state run from an unknown start: the RTL, as design.json lists it
XCHECK_DIR = build/checks_xcheck
XCHECK_SIM = $(CHECK_SIM) $(CHECK_SIM_CELLS) -DUNIT_DELAY= --top occ_xcheck_tb --seed 1
XCHECK_VERDICT = python3 scripts/sim_verdict.py --tag XCHECK --prefix xcheck:

$(XCHECK_DIR)/rtl.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

xcheck: $(XCHECK_DIR)/rtl.f
	$(XCHECK_SIM) -f $< $(CHECK_SIM_MACROS) tb/occ_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  $(XCHECK_VERDICT) --status $$? $(XCHECK_DIR)/xcheck.log

# The same run must fail on RTL in which rec_valid loses its reset
XCHECK_BAD_DIR = build/checks_xcheck_lost_reset
xcheck_case:
	python3 tests/cases/xcheck_lost_reset/make_case.py $(XCHECK_BAD_DIR)
	$(XCHECK_SIM) -f $(XCHECK_BAD_DIR)/rtl.f $(CHECK_SIM_MACROS) tb/occ_xcheck_tb.sv > $(XCHECK_BAD_DIR)/xcheck.log 2>&1; \
	  $(XCHECK_VERDICT) --status $$? $(XCHECK_BAD_DIR)/xcheck.log; test $$? -eq 1
	grep -q '^xcheck: rec_valid unknown' $(XCHECK_BAD_DIR)/xcheck.log
	@echo "xcheck failed on the lost reset, as it must"

# The placed netlist from an unknown start, scan held off. A snapshot is
# taken because the flow may rewrite the netlist during the run.
XCHECK_PLACED_DIR = build/checks_xcheck_placed
xcheck_placed: $(PLACED_NETLIST)
	mkdir -p $(XCHECK_PLACED_DIR)
	cp $(PLACED_NETLIST) $(XCHECK_PLACED_DIR)/occ_placed.v
	$(XCHECK_SIM) -nospecify $(XCHECK_PLACED_DIR)/occ_placed.v $(CHECK_SIM_MACROS) tb/occ_xcheck_tb.sv \
	  > $(XCHECK_PLACED_DIR)/xcheck.log 2>&1; \
	  $(XCHECK_VERDICT) --status $$? $(XCHECK_PLACED_DIR)/xcheck.log

# The final netlist from an unknown start, scan held off. It is the one that
# sign-off wrote from the routed database (FINAL_NETLIST, scripts/checks.mk).
XCHECK_FINAL_DIR = build/checks_xcheck_final
xcheck_final:
	mkdir -p $(XCHECK_FINAL_DIR)
	cp $(FINAL_NETLIST) $(XCHECK_FINAL_DIR)/occ_final.v
	$(XCHECK_SIM) -nospecify $(XCHECK_FINAL_DIR)/occ_final.v $(CHECK_SIM_MACROS) tb/occ_xcheck_tb.sv \
	  > $(XCHECK_FINAL_DIR)/xcheck.log 2>&1; \
	  $(XCHECK_VERDICT) --status $$? $(XCHECK_FINAL_DIR)/xcheck.log

# Scan shift through the eight chains of the placed netlist. The flip-flop
# models get a unit delay, because with none a flip-flop behind more
# buffers of the clock tree than its predecessor would take the new value.
SCAN_DIR = build/checks_scan
SCAN_REPORT = $(FLOW_DIR)/scan_chains.rpt
# Another netlist with its chain report: make scan_shift SCAN_NETLIST=path SCAN_REPORT=path
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_SIM = $(CHECK_SIM) $(CHECK_SIM_CELLS) -DUNIT_DELAY=\#1 -nospecify --top occ_scan_tb --seed 1
SCAN_VERDICT = python3 scripts/sim_verdict.py --tag SCAN --prefix scan:

scan_shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/occ_placed.v
	cp $(SCAN_REPORT) $(SCAN_DIR)/scan_chains.rpt
	lengths=$$(python3 scripts/scan_lengths.py $(SCAN_DIR)/scan_chains.rpt) || exit 1; \
	  $(SCAN_SIM) $(SCAN_DIR)/occ_placed.v $(CHECK_SIM_MACROS) tb/occ_scan_tb.sv $$lengths > $(SCAN_DIR)/scan.log 2>&1; \
	  $(SCAN_VERDICT) --status $$? $(SCAN_DIR)/scan.log

# The shift must fail on a copy with two scan inputs swapped
SCAN_BAD_DIR = build/checks_scan_swap
scan_shift_case: $(PLACED_NETLIST)
	mkdir -p $(SCAN_BAD_DIR)
	cp $(SCAN_REPORT) $(SCAN_BAD_DIR)/scan_chains.rpt
	python3 tests/cases/scan_swap/make_case.py $(PLACED_NETLIST) $(SCAN_BAD_DIR)/occ_placed.v
	lengths=$$(python3 scripts/scan_lengths.py $(SCAN_BAD_DIR)/scan_chains.rpt) || exit 1; \
	  $(SCAN_SIM) $(SCAN_BAD_DIR)/occ_placed.v $(CHECK_SIM_MACROS) tb/occ_scan_tb.sv $$lengths > $(SCAN_BAD_DIR)/scan.log 2>&1; \
	  $(SCAN_VERDICT) --status $$? $(SCAN_BAD_DIR)/scan.log; test $$? -eq 1
	test $$(grep -c '^scan: chain [0-7] ' $(SCAN_BAD_DIR)/scan.log) -eq 8
	@echo "scan shift failed on the swapped chain, as it must"

# Activity of the final netlist for the idle power check (scripts/checks.mk):
# the testbench's workload run from the start of its segment, and the idle
# run from the start of its window. Both write the activity of every net.
POWER_SIM = $(CHECK_SIM) $(CHECK_SIM_CELLS) -DUNIT_DELAY= -nospecify --seed 1 --threads 2
WORKLOAD_FROM_PS = 1380000
IDLE_FROM_NS = 20000
IDLE_CYCLES = 20000

.PHONY: power_activity
power_activity:
	$(POWER_SIM) --top occ_tb $(POWER_SIM_DIR)/occ_final.v $(CHECK_SIM_MACROS) tb/occ_tb.sv +test=workload +first_case_only \
	  --activity $(POWER_SIM_DIR)/workload.saif --activity-scope occ_tb.dut --activity-from $(WORKLOAD_FROM_PS) \
	  > $(POWER_SIM_DIR)/workload_sim.log 2>&1; \
	  python3 scripts/sim_verdict.py --tag BENCH --prefix FIGURE --status $$? $(POWER_SIM_DIR)/workload_sim.log
	$(POWER_SIM) --top occ_idle_tb $(POWER_SIM_DIR)/occ_final.v $(CHECK_SIM_MACROS) tb/occ_idle_tb.sv \
	  +idle_from_ns=$(IDLE_FROM_NS) +idle_cycles=$(IDLE_CYCLES) \
	  --activity $(POWER_SIM_DIR)/idle.saif --activity-scope occ_idle_tb.dut --activity-from $(IDLE_FROM_NS)000 \
	  > $(POWER_SIM_DIR)/idle_sim.log 2>&1; \
	  python3 scripts/sim_verdict.py --tag IDLE --prefix idle: --status $$? $(POWER_SIM_DIR)/idle_sim.log

# Power after the clock tree, for judging a change before routing: the
# tree's netlist runs the workload, and its power is taken with wires
# estimated from the placement (make power_tree)
POWER_TREE_DIR = $(FLOW_DIR)/power_tree

.PHONY: power_tree
power_tree: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(POWER_TREE_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=4_3_def \
	  OCC_ODB=$(abspath $(FLOW_RESULTS))/4_cts.odb OCC_DEF=$(abspath $(POWER_TREE_DIR))/occ_cts.def \
	  OCC_VERILOG=$(abspath $(POWER_TREE_DIR))/occ_cts.v
	$(POWER_SIM) --top occ_tb $(POWER_TREE_DIR)/occ_cts.v $(CHECK_SIM_MACROS) tb/occ_tb.sv +test=workload +first_case_only \
	  --activity $(POWER_TREE_DIR)/workload.saif --activity-scope occ_tb.dut --activity-from $(WORKLOAD_FROM_PS) \
	  > $(POWER_TREE_DIR)/workload_sim.log 2>&1; \
	  python3 scripts/sim_verdict.py --tag BENCH --prefix FIGURE --status $$? $(POWER_TREE_DIR)/workload_sim.log
	python3 scripts/net_activity.py --scope occ_tb/dut $(POWER_TREE_DIR)/workload.saif $(POWER_TREE_DIR)/workload.act
	OCC_DEF=$(abspath $(POWER_TREE_DIR))/occ_cts.def OCC_WIRE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  OCC_INSTANCES=$(POWER_TREE_DIR)/instances.tsv \
	  $(call check_openroad,scripts/power.tcl,$(POWER_CORNER),,,$(POWER_TREE_DIR)/power.log,$(POWER_TREE_DIR)/workload.act)
	grep '^power: ' $(POWER_TREE_DIR)/power.log
	python3 scripts/power_breakdown.py $(POWER_TREE_DIR)/instances.tsv $(POWER_TREE_DIR)/occ_cts.v \
	  --activity $(POWER_TREE_DIR)/workload.act | tee $(POWER_TREE_DIR)/breakdown.rpt
