# Own checks on the final layout, for inclusion by the Makefile

.PHONY: idle_power idle_power_case loop_slack loop_slack_case loop_slack_unlisted_case clock_report clock_report_case clock_report_hold_case check_frozen_case

# Inputs
# The netlist and the parasitics both come from the sign-off run: its
# extraction per corner, and the netlist that it wrote from the same
# database. The flow's 6_final.v is not used, since any target that writes
# a netlist of the flow can replace it with another layout's (a placed
# netlist there left 2,732 drivers without parasitics). The flow and the
# sign-off run may be redone while a check runs, so every check first copies
# both into its own folder.
SIGNOFF_RUN = build/signoff_full
FINAL_NETLIST = $(SIGNOFF_RUN)/layout/final.v
PARASITICS = $(SIGNOFF_RUN)/parasitics
CHECK_KIT = $(PDK_ROOT)/sky130A/libs.ref
CHECK_SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CHECK_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_TYPICAL_LIBS = $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
corner_libs = $(CHECK_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_TYPICAL_LIBS)

# $(call check_openroad,SCRIPT,CORNER,NETLIST,SPEF,LOG[,ACTIVITY])
define check_openroad
	OCC_LEFS="$(CHECK_LEFS)" OCC_LIBS="$(call corner_libs,$(2))" OCC_NETLIST=$(3) OCC_SPEF=$(4) \
	  OCC_ACTIVITY=$(6) openroad -no_init -no_splash -threads 2 -exit $(1) > $(5) 2>&1
endef

# Idle power
# Standard-cell power at the typical corner, as sign-off measures the
# workload's, with enable low against the workload of the testbench. Both
# activities come from simulations of the final netlist (tools/checks.mk).
POWER_CORNER = tt_025C_1v80
IDLE_POWER_LIMIT = 15
POWER_DIR = build/checks_idle_power

define idle_power_run
	python3 scripts/net_activity.py --scope occ_tb/dut $(1)/workload.saif $(1)/workload.act
	python3 scripts/net_activity.py --scope occ_idle_tb/dut $(1)/idle.saif $(1)/idle.act
	$(call check_openroad,scripts/power.tcl,$(POWER_CORNER),$(1)/occ_final.v,$(1)/occ_final.spef,$(1)/power_workload.log,$(1)/workload.act)
	$(call check_openroad,scripts/power.tcl,$(POWER_CORNER),$(1)/occ_final.v,$(1)/occ_final.spef,$(1)/power_idle.log,$(1)/idle.act)
	python3 scripts/check_report.py idle_power $(1)/power_workload.log $(1)/power_idle.log --limit $(IDLE_POWER_LIMIT) \
	  | tee $(1)/idle_power.rpt
endef

idle_power:
	mkdir -p $(POWER_DIR)
	cp $(FINAL_NETLIST) $(POWER_DIR)/occ_final.v
	cp $(PARASITICS)/$(POWER_CORNER).spef $(POWER_DIR)/occ_final.spef
	$(MAKE) --no-print-directory power_activity POWER_SIM_DIR=$(POWER_DIR)
	$(call idle_power_run,$(POWER_DIR))

# The check must fail on a copy of the netlist whose root clock gate is held
# open by its test enable, so the memories and the tree below it clock on
POWER_BAD_DIR = build/checks_idle_power_root_open
idle_power_case:
	mkdir -p $(POWER_BAD_DIR)
	python3 tests/cases/idle_root_open/make_case.py $(FINAL_NETLIST) $(POWER_BAD_DIR)/occ_final.v
	cp $(PARASITICS)/$(POWER_CORNER).spef $(POWER_BAD_DIR)/occ_final.spef
	$(MAKE) --no-print-directory power_activity POWER_SIM_DIR=$(POWER_BAD_DIR)
	$(call idle_power_run,$(POWER_BAD_DIR)); test $$? -eq 1
	grep -q '^FAIL idle_power ' $(POWER_BAD_DIR)/idle_power.rpt
	@echo "idle power check failed on the open root gate, as it must"

# Hold-or-advance loop
# Setup slack at the slow corner from the registers that the step decision
# is made from to the registers and gate enables that it steps
LOOP_CORNER = ss_100C_1v60
LOOP_LIMIT = 1.0
LOOP_DIR = build/checks_loop_slack

define loop_slack_run
	$(call check_openroad,scripts/loop_slack.tcl,$(LOOP_CORNER),$(1)/occ_final.v,$(1)/occ_final.spef,$(1)/loop_slack.log)
	python3 scripts/check_report.py loop_slack $(1)/loop_slack.log --limit $(LOOP_LIMIT) | tee $(1)/loop_slack.rpt
endef

loop_slack:
	mkdir -p $(LOOP_DIR)
	cp $(FINAL_NETLIST) $(LOOP_DIR)/occ_final.v
	cp $(PARASITICS)/$(LOOP_CORNER).spef $(LOOP_DIR)/occ_final.spef
	$(call loop_slack_run,$(LOOP_DIR))

# The check must fail on a copy with ten delay cells before the enable of
# the sequencer's stepping gate
LOOP_BAD_DIR = build/checks_loop_slack_delayed
loop_slack_case:
	mkdir -p $(LOOP_BAD_DIR)
	python3 tests/cases/loop_delayed/make_case.py $(FINAL_NETLIST) $(LOOP_BAD_DIR)/occ_final.v
	cp $(PARASITICS)/$(LOOP_CORNER).spef $(LOOP_BAD_DIR)/occ_final.spef
	$(call loop_slack_run,$(LOOP_BAD_DIR)); test $$? -eq 1
	grep -q '^FAIL loop_slack ' $(LOOP_BAD_DIR)/loop_slack.rpt
	grep -q '^loop: sequencer_gates .* at u_sequencer.u_stepping_gate' $(LOOP_BAD_DIR)/loop_slack.log
	@echo "loop slack check failed on the delayed stepping enable, as it must"

# The check must also fail on loop paths that no name pattern covers: on a
# copy with delay cells before the vector rows' ready register, and on one
# whose in_rows register has an ECO's name and delay cells at its output
LOOP_UNLISTED_DIR = build/checks_loop_slack_unlisted
loop_slack_unlisted_case:
	python3 tests/cases/loop_unlisted/make_case.py $(FINAL_NETLIST) $(LOOP_UNLISTED_DIR)
	cp $(PARASITICS)/$(LOOP_CORNER).spef $(LOOP_UNLISTED_DIR)/ready_delayed/occ_final.spef
	cp $(PARASITICS)/$(LOOP_CORNER).spef $(LOOP_UNLISTED_DIR)/start_renamed/occ_final.spef
	$(call loop_slack_run,$(LOOP_UNLISTED_DIR)/ready_delayed); test $$? -eq 1
	grep -q '^FAIL loop_slack ' $(LOOP_UNLISTED_DIR)/ready_delayed/loop_slack.rpt
	grep -q '^loop: other_registers .* at u_vector_rows.vec_ready' $(LOOP_UNLISTED_DIR)/ready_delayed/loop_slack.log
	$(call loop_slack_run,$(LOOP_UNLISTED_DIR)/start_renamed); test $$? -eq 1
	grep -q '^FAIL loop_slack ' $(LOOP_UNLISTED_DIR)/start_renamed/loop_slack.rpt
	grep -q '^loop: start rev2_u_sequencer.in_rows' $(LOOP_UNLISTED_DIR)/start_renamed/loop_slack.log
	@echo "loop slack check failed on the delayed ready register and on the renamed start, as it must"

# Clock tree
# Insertion delay and skew at the registers and the memories' clock pins,
# and hold at the memories' other input pins, at the slow and the fast
# corner. No limit applies to the latencies, but a missing tree, a pin
# without a hold check or a negative hold slack fails.
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95
CLOCK_DIR = build/checks_clock_report

define clock_report_run
	$(call check_openroad,scripts/clock_report.tcl,ss_100C_1v60,$(1)/occ_final.v,$(1)/ss_100C_1v60.spef,$(1)/clock_ss_100C_1v60.log)
	$(call check_openroad,scripts/clock_report.tcl,ff_n40C_1v95,$(1)/occ_final.v,$(1)/ff_n40C_1v95.spef,$(1)/clock_ff_n40C_1v95.log)
	python3 scripts/check_report.py clock_report $(foreach corner,$(CLOCK_CORNERS),$(1)/clock_$(corner).log) \
	  | tee $(1)/clock_report.rpt
endef

clock_report:
	mkdir -p $(CLOCK_DIR)
	cp $(FINAL_NETLIST) $(CLOCK_DIR)/occ_final.v
	cp $(foreach corner,$(CLOCK_CORNERS),$(PARASITICS)/$(corner).spef) $(CLOCK_DIR)
	$(call clock_report_run,$(CLOCK_DIR))

# The report must fail on a copy of the netlist with every buffer and
# inverter of the clock trees taken out
CLOCK_BAD_DIR = build/checks_clock_report_no_tree
clock_report_case:
	mkdir -p $(CLOCK_BAD_DIR)
	python3 tests/cases/clock_no_tree/make_case.py $(FINAL_NETLIST) $(CLOCK_BAD_DIR)/occ_final.v
	cp $(foreach corner,$(CLOCK_CORNERS),$(PARASITICS)/$(corner).spef) $(CLOCK_BAD_DIR)
	$(call clock_report_run,$(CLOCK_BAD_DIR)); test $$? -eq 1
	grep -q '^FAIL clock_report ' $(CLOCK_BAD_DIR)/clock_report.rpt
	grep -q '^clock: [0-9]* registers without a latency' $(CLOCK_BAD_DIR)/clock_$(firstword $(CLOCK_CORNERS)).log
	@echo "clock report failed on the netlist without a tree, as it must"

# The report must also fail on a copy whose window bank macro gets its
# write clock through ten delay cells, so that hold at its pins fails
CLOCK_HOLD_BAD_DIR = build/checks_clock_report_macro_late
clock_report_hold_case:
	mkdir -p $(CLOCK_HOLD_BAD_DIR)
	python3 tests/cases/macro_clock_late/make_case.py $(FINAL_NETLIST) $(CLOCK_HOLD_BAD_DIR)/occ_final.v
	cp $(foreach corner,$(CLOCK_CORNERS),$(PARASITICS)/$(corner).spef) $(CLOCK_HOLD_BAD_DIR)
	$(call clock_report_run,$(CLOCK_HOLD_BAD_DIR)); test $$? -eq 1
	grep -q '^FAIL clock_report ' $(CLOCK_HOLD_BAD_DIR)/clock_report.rpt
	grep -q '^clock: macro_hold pins [0-9]* worst -[0-9.]* ns at u_window_prev.u_bank1.u_macro/.*, [1-9][0-9]* negative' \
	  $(CLOCK_HOLD_BAD_DIR)/clock_ff_n40C_1v95.log
	@echo "clock report failed on the late macro clock, as it must"

# Frozen macros and power grid
# The second revision's final DEF against the base's. Sign-off's [frozen]
# table holds the ports, pins, outline and clock tree. check_frozen is left
# out of the list above, which the base's sign-off runs beside the second
# revision's layout, and runs with the revision's checks (eco/rev2.mk).
FROZEN_BASE ?= $(REPAIR_RESULTS)/6_final.def
FROZEN_REVISION ?= $(REV2_DIR)/flow/results/sky130hd/$(DESIGN)/rev2/6_final.def
FROZEN_DIR = build/checks_frozen

# Macros are the masters of CLASS BLOCK in the SRAM LEF files. The standard
# cell LEF is not read, because it marks sky130_ef_sc_hd__decap_12 as a block.
FROZEN_LEFS = $(foreach sram,$(CHECK_SRAMS),$(CHECK_KIT)/sky130_sram_macros/lef/$(sram).lef)
FROZEN_CHECK = python3 scripts/check_frozen.py --lef $(FROZEN_LEFS)

check_frozen:
	mkdir -p $(FROZEN_DIR)
	$(FROZEN_CHECK) -- $(FROZEN_BASE) $(FROZEN_REVISION) | tee $(FROZEN_DIR)/frozen.rpt

# The check must fail on a copy of the base with one macro moved by a site,
# and on one with a via of the ground net's grid taken out
FROZEN_BAD_DIR = build/checks_frozen_bad
check_frozen_case:
	python3 tests/cases/frozen_bad/make_case.py $(FROZEN_BASE) $(FROZEN_BAD_DIR)
	$(FROZEN_CHECK) -- $(FROZEN_BASE) $(FROZEN_BAD_DIR)/macro_moved.def > $(FROZEN_BAD_DIR)/macro_moved.log; test $$? -eq 1
	grep '^FAIL frozen_macros ' $(FROZEN_BAD_DIR)/macro_moved.log
	grep '^PASS frozen_grid ' $(FROZEN_BAD_DIR)/macro_moved.log
	$(FROZEN_CHECK) -- $(FROZEN_BASE) $(FROZEN_BAD_DIR)/via_removed.def > $(FROZEN_BAD_DIR)/via_removed.log; test $$? -eq 1
	grep '^FAIL frozen_grid ' $(FROZEN_BAD_DIR)/via_removed.log
	grep '^PASS frozen_macros ' $(FROZEN_BAD_DIR)/via_removed.log
	@echo "frozen check failed on the moved macro and on the missing via, as it must"
