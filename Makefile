# =============================================================================
# Makefile : build, check and hand-off targets of Hawser-BTB
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SHELL   := /bin/bash
BUILD   := build
THREADS := 4

.PHONY: all sim model ci ci-function ci-flow ci-early check-floorplan check-placed signoff clean

all: btb_way-place btb_top-place

include murphi/model.mk
include flow/btb_way/stages.mk
include flow/btb_top/stages.mk
-include eco/eco.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/handoff.mk

# -----------------------------------------------------------------------------
# Simulation of the bench on the RTL
# -----------------------------------------------------------------------------

SIM_DIR   := $(BUILD)/sim
SIM_FILES := $(shell python3 -c "import json;d=json.load(open('design.json'));print(' '.join(d['files']+d['bench']['files']))")
SIM_RUNS  := $(shell python3 -c "import json;d=json.load(open('design.json'));print(' '.join(p.replace(' ','~') for p in d['bench']['plusargs']))")

$(SIM_DIR)/obj/Vbtb_tb: $(SIM_FILES) tb/models/btb_macro_models.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module btb_tb \
	  --Mdir $(SIM_DIR)/obj -Irtl tb/models/btb_macro_models.sv $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/Vbtb_tb
	@status=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '~' ' '); name=$$(echo $$run | tr '~+=' '_  ' | tr -d ' '); \
	  timeout 120 $(SIM_DIR)/obj/Vbtb_tb $$args +period_ns=1.111 > $(SIM_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(SIM_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then echo "pass  $$args"; \
	  else echo "FAIL  $$args"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Function checks of both levels: the lock, design.json, the bench and its
# coverage. The top's mutants are drawn over every module, the partition's
# included, so they run once, at the top.
ci-function:
	signoff run signoff/btb_way.toml -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_btb_way_function
	signoff run signoff/btb_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_btb_top_function

# The partition through global placement, with the flow's own checks
ci-flow: btb_way-place btb_top-synth

# Constraints and taps of both levels before routing
ci-early: ci-flow
	$(MAKE) btb_way-views VIEW_SOURCE=4_place
	signoff run signoff/btb_way.toml -j $(THREADS) --early $(BTB_WAY_BUILD)/4_place.odb --out $(BUILD)/signoff/ci_btb_way_early
	signoff run signoff/btb_top.toml -j $(THREADS) --early $(BTB_TOP_BUILD)/1_synth.v --out $(BUILD)/signoff/ci_btb_top_early

# Floorplan and scan targets of the placed partition; the second run must fail
# on a copy with a mirrored array and a pin on the wrong edge
CHECK_WAY = CHECK_LEVEL=btb_way CHECK_CONFIG=flow/btb_way

check-floorplan: btb_way-place
	$(CHECK_WAY) CHECK_DB=$(BTB_WAY_BUILD)/4_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl < /dev/null 2>&1 | grep -E '^(pass|FAIL|note|floorplan)'; \
	  test $${PIPESTATUS[0]} -eq 0
	$(CHECK_WAY) CHECK_DB=$(BTB_WAY_BUILD)/4_place.odb FAULT_DB=$(BTB_WAY_BUILD)/fault_flipped.odb \
	  openroad -no_init -no_splash -exit tests/faults/flip_array.tcl < /dev/null > $(BTB_WAY_BUILD)/logs/fault_flipped.log 2>&1
	! $(CHECK_WAY) CHECK_DB=$(BTB_WAY_BUILD)/fault_flipped.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl < /dev/null > $(BTB_WAY_BUILD)/logs/check_fault.log 2>&1
	grep -E '^FAIL' $(BTB_WAY_BUILD)/logs/check_fault.log

# Constraints, macros and supplies of the placed partition. Shift mode is left
# to sign-off's early run, because OpenSTA passes no edge through a clock gate
# whose test enable is held at 1 and leaves those registers untimed.
CHECK_PLACED = CHECK_DB=$(BTB_WAY_BUILD)/4_place.odb CHECK_ARRAYS="fakeram_256x64 fakeram_256x128" \
               openroad -no_init -no_splash -exit scripts/check_placed.tcl < /dev/null
PLACED_FAULTS = 'STA-0366|not found|unconstrained endpoints|^FAIL'

check-placed: btb_way-place
	CHECK_SDC="constraints/btb_way_func.sdc constraints/btb_way_capture.sdc" $(CHECK_PLACED) > $(BTB_WAY_BUILD)/logs/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|mode|placed)|STA-0366|unconstrained' $(BTB_WAY_BUILD)/logs/check_placed.log; \
	  test $$status -eq 0 && ! grep -qE $(PLACED_FAULTS) $(BTB_WAY_BUILD)/logs/check_placed.log
	CHECK_SDC="tests/faults/unmatched_port.sdc" $(CHECK_PLACED) > $(BTB_WAY_BUILD)/logs/check_placed_fault.log 2>&1; \
	  grep -m 3 -E $(PLACED_FAULTS) $(BTB_WAY_BUILD)/logs/check_placed_fault.log

ci: ci-function ci-early check-floorplan check-placed

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# Both levels of the base revision from RTL to GDS, the sign-off command on
# each, the project's own checks and simulations, then the final revision
# as an ECO on the base's databases with its own sign-off, checks and
# simulations, and the hand-off views. Each step runs on what the steps
# before it gave, and the target fails at the end if any of them failed.
#
# Steps that do not depend on each other run as two branches side by side,
# each flow at its own fixed thread count: the base layout beside the final
# partition (which needs only the base partition's grid), then the final
# top beside the base's sign-off, checks and views, then the final
# revision's sign-off and checks beside its views. A partition's sign-off
# runs before its top's, whose levels check reads it. Each branch writes
# its log and exit code to build/signoff/logs.
SIGNOFF_JOBS := 5
SIGNOFF_LOG  := $(BUILD)/signoff/logs
SIGNOFF_RUN   = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(2) \
                  > $(BUILD)/signoff/$(2).log 2>&1 || status=1; echo "$(1): $$(tail -1 $(BUILD)/signoff/$(2).log)"
# $(1) branch name, $(2) make targets: run in the background
SIGNOFF_BRANCH = { $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOG)/$(1).rc; } &
# $(1) branch name: true if the branch ended with exit code 0
SIGNOFF_RC     = rc=$$(cat $(SIGNOFF_LOG)/$(1).rc 2>/dev/null || echo missing); \
                 echo "branch $(1): exit $$rc, log $(SIGNOFF_LOG)/$(1).log"; test "$$rc" = 0

signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/*.rc; status=0; final=1; \
	$(MAKE) --no-print-directory btb_way-pdn eco-synth eco-designs || exit 1; \
	$(call SIGNOFF_BRANCH,base_layout,btb_way-final btb_way-views btb_way-report btb_top-final btb_top-final-report) \
	$(call SIGNOFF_BRANCH,final_way,eco-btb_way-final eco-btb_way-views eco-btb_way-report) \
	wait; \
	$(call SIGNOFF_RC,base_layout) || { tail -30 $(SIGNOFF_LOG)/base_layout.log; exit 1; }; \
	$(call SIGNOFF_RC,final_way) || { tail -30 $(SIGNOFF_LOG)/final_way.log; status=1; final=0; }; \
	if [ $$final = 1 ]; then $(call SIGNOFF_BRANCH,final_top,eco-btb_top-final eco-btb_top-final-report) fi; \
	$(call SIGNOFF_RUN,btb_way,btb_way_full); \
	$(call SIGNOFF_RUN,btb_top,btb_top_full); \
	$(MAKE) --no-print-directory check-own sim-checks handoff-base || status=1; \
	wait; \
	if [ $$final = 1 ]; then $(call SIGNOFF_RC,final_top) || { tail -30 $(SIGNOFF_LOG)/final_top.log; status=1; final=0; }; fi; \
	if [ $$final = 1 ]; then \
	  $(call SIGNOFF_BRANCH,handoff_final,handoff-final) \
	  $(call SIGNOFF_RUN,btb_way_final,btb_way_final); \
	  $(call SIGNOFF_RUN,btb_top_final,btb_top_final); \
	  $(MAKE) --no-print-directory check-own-final sim-checks-final || status=1; \
	  wait; \
	  $(call SIGNOFF_RC,handoff_final) || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
