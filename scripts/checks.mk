# =============================================================================
# checks.mk : flat timing, skew, Vt, utilization and idle-power checks
# =============================================================================

SHELL        := /bin/bash
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_CPUS  ?= 12,13
CHECKS_STA   := taskset -c $(CHECKS_CPUS) sta -no_init -no_splash -threads 1 -exit
CHECKS_ROAD  := taskset -c $(CHECKS_CPUS) openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-own check-own-final check-own-faults region-pins check-flat-timing check-skew check-vt check-utilization \
        check-idle-power checks-inputs

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The sign-off runs' netlists and parasitics by default. CHECKS_DATA=flow
# exports both from the flows' final databases, and CHECKS_DATA=placed from
# the latest placed ones with estimated parasitics. CORNER in a SPEF path is
# replaced by each corner's name.
CHECKS_DATA ?= signoff

# The revision checked. The base's data are those of build/signoff/btb_*_full
# and build/btb_*. CHECKS_REVISION=final (check-own-final) takes the final
# revision's: build/signoff/btb_*_final and its flow in build/eco/btb_*
# (eco/layout.mk), with every result in a folder of its own.
CHECKS_REVISION ?= base

ifeq ($(CHECKS_REVISION),base)
CHECKS_SIGNOFF := full
CHECKS_FLOW    := build
CHECKS_OUT     := $(CHECKS_BUILD)/$(CHECKS_DATA)
else ifeq ($(CHECKS_REVISION),final)
CHECKS_SIGNOFF := final
CHECKS_FLOW    := build/eco
CHECKS_OUT     := $(CHECKS_BUILD)/$(CHECKS_DATA)_final
else
$(error CHECKS_REVISION is base or final, not $(CHECKS_REVISION))
endif

ifeq ($(CHECKS_DATA),signoff)
CHECKS_TOP_NETLIST ?= build/signoff/btb_top_$(CHECKS_SIGNOFF)/layout/final.v
CHECKS_WAY_NETLIST ?= build/signoff/btb_way_$(CHECKS_SIGNOFF)/layout/final.v
CHECKS_TOP_SPEF    ?= build/signoff/btb_top_$(CHECKS_SIGNOFF)/parasitics/CORNER.spef
CHECKS_WAY_SPEF    ?= build/signoff/btb_way_$(CHECKS_SIGNOFF)/parasitics/CORNER.spef
CHECKS_WAY_DB      ?= build/signoff/btb_way_$(CHECKS_SIGNOFF)/layout/final.odb
else
ifeq ($(CHECKS_DATA),flow)
CHECKS_TOP_DB      ?= $(CHECKS_FLOW)/btb_top/6_final.odb
CHECKS_WAY_DB      ?= $(CHECKS_FLOW)/btb_way/6_final.odb
else
CHECKS_TOP_DB      ?= $(lastword $(wildcard $(addprefix $(CHECKS_FLOW)/btb_top/,4_place.odb 4_scan.odb 5_cts.odb)))
CHECKS_WAY_DB      ?= $(lastword $(wildcard $(addprefix $(CHECKS_FLOW)/btb_way/,4_place.odb 4_scan.odb 5_cts.odb)))
endif
CHECKS_TOP_NETLIST := $(CHECKS_OUT)/btb_top.v
CHECKS_WAY_NETLIST := $(CHECKS_OUT)/btb_way.v
CHECKS_TOP_SPEF    := $(CHECKS_OUT)/btb_top.spef
CHECKS_WAY_SPEF    := $(CHECKS_OUT)/btb_way.spef

CHECKS_EXPORT = mkdir -p $(CHECKS_OUT); \
                CHECK_DB=$< CHECK_NETLIST=$@ CHECK_SPEF=$(@:.v=.spef) $(CHECKS_ROAD) scripts/flat_export.tcl \
                  > $(@:.v=_export.log) 2>&1 < /dev/null || { tail -20 $(@:.v=_export.log); exit 1; }; \
                grep '^Export' $(@:.v=_export.log)

$(CHECKS_OUT)/btb_top.v: $(CHECKS_TOP_DB) scripts/flat_export.tcl
	$(CHECKS_EXPORT)

$(CHECKS_OUT)/btb_way.v: $(CHECKS_WAY_DB) scripts/flat_export.tcl
	$(CHECKS_EXPORT)
endif

checks-inputs: $(filter $(CHECKS_OUT)/%,$(CHECKS_TOP_NETLIST) $(CHECKS_WAY_NETLIST))
	@mkdir -p $(CHECKS_OUT)
	@echo "checks on $(CHECKS_DATA) data: $(CHECKS_TOP_NETLIST) $(CHECKS_WAY_NETLIST)"

# Environment of one flat session; $(1) is the corner, a shell word
CHECKS_FLAT = CHECK_CORNER=$(1) \
              CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_WAY_NETLIST=$(CHECKS_WAY_NETLIST) \
              CHECK_TOP_SPEF=$(subst CORNER,$(1),$(CHECKS_TOP_SPEF)) \
              CHECK_WAY_SPEF=$(subst CORNER,$(1),$(CHECKS_WAY_SPEF))

# A run passes when its log ends with its pass line and holds no FAIL line.
# A run that crashed has neither.
CHECKS_VERDICT = grep -hE '^(PASS|FAIL|note|loop)' $(1); \
                 for log in $(1); do \
                   grep -q ': pass$$' $$log || grep -q '^FAIL' $$log || echo "FAIL  $$log ended without a verdict"; \
                   grep -q ': pass$$' $$log && ! grep -q '^FAIL' $$log || status=1; \
                 done

# -----------------------------------------------------------------------------
# Flat timing and skew
# -----------------------------------------------------------------------------

# Two sessions at a time, one corner each
check-flat-timing: checks-inputs
	@status=0; \
	for mode in func capture shift; do \
	  for corner in SS FF; do \
	    $(call CHECKS_FLAT,$$corner) CHECK_MODE=$$mode CHECK_SDC=constraints/btb_top_$$mode.sdc \
	      CHECK_REPORTS=$(CHECKS_OUT)/reports \
	      $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat_timing_$${mode}_$$corner.log 2>&1 < /dev/null & \
	  done; \
	  wait; \
	done; \
	$(call CHECKS_VERDICT,$(foreach mode,func capture shift,$(foreach corner,SS FF,$(CHECKS_OUT)/flat_timing_$(mode)_$(corner).log))); \
	exit $$status

check-skew: checks-inputs
	@status=0; \
	for corner in SS FF; do \
	  $(call CHECKS_FLAT,$$corner) CHECK_SDC=constraints/btb_top_func.sdc \
	    $(CHECKS_STA) scripts/hierarchy_skew.tcl > $(CHECKS_OUT)/skew_$$corner.log 2>&1 < /dev/null & \
	done; \
	wait; \
	grep -h -A10 '^group' $(CHECKS_OUT)/skew_SS.log $(CHECKS_OUT)/skew_FF.log | grep -v '^PASS'; \
	$(call CHECKS_VERDICT,$(CHECKS_OUT)/skew_SS.log $(CHECKS_OUT)/skew_FF.log); \
	exit $$status

# -----------------------------------------------------------------------------
# Vt share and utilization
# -----------------------------------------------------------------------------

check-vt: checks-inputs
	@status=0; \
	python3 scripts/vt_share.py --top-netlist $(CHECKS_TOP_NETLIST) --way-netlist $(CHECKS_WAY_NETLIST) \
	  > $(CHECKS_OUT)/vt_share.log 2>&1; \
	$(call CHECKS_VERDICT,$(CHECKS_OUT)/vt_share.log); \
	exit $$status

# The base's figure is grown by the final revision's synthesized share of
# cells. The final revision's database holds its own cells, so its figure is
# taken as it is (CHECK_REVISION, scripts/utilization.tcl).
CHECKS_UTILIZATION_ENV = $(if $(filter final,$(CHECKS_REVISION)),CHECK_REVISION=final )CHECK_DB=$(CHECKS_WAY_DB)

check-utilization: checks-inputs
	@status=0; \
	$(CHECKS_UTILIZATION_ENV) $(CHECKS_ROAD) scripts/utilization.tcl > $(CHECKS_OUT)/utilization.log 2>&1 < /dev/null; \
	grep -E '^(core|arrays|logic|taps|decap|fill|with) ' $(CHECKS_OUT)/utilization.log; \
	$(call CHECKS_VERDICT,$(CHECKS_OUT)/utilization.log); \
	exit $$status

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# The bench's workload run, built with a wrapper that dumps one window as
# SAIF. The windows come from the run's own FIGURE lines, shifted by a
# quarter period off the clock edges.
CHECKS_PERIOD  := 1.111
CHECKS_QUARTER := 0.278
CHECKS_BENCH   := $(shell python3 -c "import json;d=json.load(open('$(CHECKS_ROOT)/design.json'));print(' '.join(d['files']+d['bench']['files']))")

# The final revision's bench is built on the patched copy of the RTL that
# eco-rtl makes (eco/eco.mk, included before this file), and its reference
# model takes the final snoop rule from +revision=final, as in eco-bench
ifeq ($(CHECKS_REVISION),final)
$(if $(ECO_RTL),,$(error the final revision's idle power needs eco/eco.mk included before scripts/checks.mk))
CHECKS_POWER     := $(CHECKS_BUILD)/power_final
CHECKS_RTL       := $(ECO_RTL)
CHECKS_BENCH     := $(patsubst rtl/%,$(ECO_RTL)/%,$(CHECKS_BENCH))
CHECKS_BENCH_RTL := $(ECO_RTL)/.applied
CHECKS_PLUSARGS  := +test=workload +revision=final +period_ns=$(CHECKS_PERIOD)
else
CHECKS_POWER     := $(CHECKS_BUILD)/power
CHECKS_RTL       := rtl
CHECKS_BENCH_RTL :=
CHECKS_PLUSARGS  := +test=workload +period_ns=$(CHECKS_PERIOD)
endif

CHECKS_SIM = taskset -c $(CHECKS_CPUS) $(CHECKS_POWER)/obj/Vidle_power_window $(CHECKS_PLUSARGS)

$(CHECKS_POWER)/obj/Vidle_power_window: $(CHECKS_BENCH) tb/models/btb_macro_models.sv scripts/idle_power_window.sv \
                                        $(CHECKS_BENCH_RTL)
	mkdir -p $(CHECKS_POWER)
	taskset -c $(CHECKS_CPUS) verilator --binary --timing --trace-saif --timescale 1ns/1ps -j 2 \
	  -Wno-fatal -Wno-lint -Wno-style --top-module idle_power_window --Mdir $(CHECKS_POWER)/obj -I$(CHECKS_RTL) \
	  tb/models/btb_macro_models.sv $(CHECKS_BENCH) scripts/idle_power_window.sv \
	  > $(CHECKS_POWER)/build.log 2>&1 || { tail -20 $(CHECKS_POWER)/build.log; echo "FAIL  power/bench  no build"; exit 1; }

$(CHECKS_POWER)/bench.log: $(CHECKS_POWER)/obj/Vidle_power_window
	$(CHECKS_SIM) > $@.run 2>&1 || true
	grep -q '^BENCH PASS' $@.run && ! grep -q 'BENCH FAIL' $@.run || { tail -5 $@.run; echo "FAIL  power/bench  workload run failed"; exit 1; }
	mv $@.run $@

# $(1) bench log, $(2) window in its FIGURE names, $(3) SAIF stem. The probe
# is the window's first picosecond.
CHECKS_WINDOW = from=$$(awk '/^FIGURE $(2)_start_ns / {printf "%.3f", $$3 + $(CHECKS_QUARTER)}' $(1)); \
                to=$$(awk '/^FIGURE $(2)_end_ns / {printf "%.3f", $$3 + $(CHECKS_QUARTER)}' $(1)); \
                test -n "$$from" -a -n "$$to" || { echo "FAIL  power/window  no $(2) window in $(1)"; exit 1; }; \
                awk "BEGIN {printf \"%.0f\", ($$to - $$from) * 1000}" > $(3).window; \
                $(CHECKS_SIM) +window_from_ns=$$from +window_to_ns=$$to +window_file=$(3).saif > $(3).log 2>&1 & \
                probe=$$(awk "BEGIN {printf \"%.3f\", $$from + 0.001}"); \
                $(CHECKS_SIM) +window_from_ns=$$from +window_to_ns=$$probe +window_file=$(3)_probe.saif > $(3)_probe.log 2>&1; \
                wait; \
                grep -q '^WINDOW' $(3).log && grep -q '^WINDOW' $(3)_probe.log || { echo "FAIL  power/window  $(2) run failed"; exit 1; }

$(CHECKS_POWER)/%.saif: $(CHECKS_POWER)/bench.log
	$(call CHECKS_WINDOW,$<,$*,$(CHECKS_POWER)/$*)

# $(1) window SAIF stem, $(2) activity file
CHECKS_ACTIVITY = python3 scripts/idle_power_activity.py --saif $(1).saif --probe $(1)_probe.saif \
                    --window-ps $$(cat $(1).window) --scope idle_power_window/bench/dut \
                    --top-netlist $(CHECKS_TOP_NETLIST) --way-netlist $(CHECKS_WAY_NETLIST) --out $(2)

# $(1) full-load activity, $(2) idle activity, $(3) log
CHECKS_POWER_RUN = $(call CHECKS_FLAT,TT) CHECK_SDC=constraints/btb_top_func.sdc \
                     CHECK_FULL_ACTIVITY=$(1) CHECK_IDLE_ACTIVITY=$(2) \
                     $(CHECKS_STA) scripts/idle_power.tcl > $(3) 2>&1 < /dev/null

check-idle-power: checks-inputs $(CHECKS_POWER)/full.saif $(CHECKS_POWER)/idle.saif
	@mkdir -p $(CHECKS_OUT)/power
	@$(call CHECKS_ACTIVITY,$(CHECKS_POWER)/full,$(CHECKS_OUT)/power/full.tcl)
	@$(call CHECKS_ACTIVITY,$(CHECKS_POWER)/idle,$(CHECKS_OUT)/power/idle.tcl)
	@status=0; \
	$(call CHECKS_POWER_RUN,$(CHECKS_OUT)/power/full.tcl,$(CHECKS_OUT)/power/idle.tcl,$(CHECKS_OUT)/idle_power.log); \
	grep -E '^(full|idle|window) ' $(CHECKS_OUT)/idle_power.log; \
	$(call CHECKS_VERDICT,$(CHECKS_OUT)/idle_power.log); \
	exit $$status

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Every check runs even when an earlier one has a miss
# -----------------------------------------------------------------------------
# Region-array pins (a report for the run records, no check)
# -----------------------------------------------------------------------------

# Setup and hold at the region arrays' input pins in func and capture mode at
# SS and FF, at the top with the partition's views (top_*) and flat
# (flat_*). In shift mode the report found no timed path to their address
# pins at either level (run derate-1), so it is not run there. Into
# CHECKS_OUT/region_pins. REGION_CHECK_DERATE=1.0 replaces the arrays'
# check derate of the constraints, into CHECKS_OUT/region_pins_derate1.0.
REGION_CHECK_DERATE ?=
REGION_OUT       = $(CHECKS_OUT)/region_pins$(if $(REGION_CHECK_DERATE),_derate$(REGION_CHECK_DERATE))
REGION_WAY_VIEWS = $(CHECKS_FLOW)/btb_way/views

region-pins: checks-inputs
	@mkdir -p $(REGION_OUT); status=0; \
	for mode in func capture; do \
	  for corner in SS FF; do \
	    for level in top flat; do \
	      $(call CHECKS_FLAT,$$corner) CHECK_MODE=$$mode CHECK_SDC=constraints/btb_top_$$mode.sdc \
	        REGION_LEVEL=$$level REGION_CHECK_DERATE=$(REGION_CHECK_DERATE) \
	        REGION_TOP_NETLIST=$(CHECKS_TOP_NETLIST) REGION_TOP_SPEF=$(subst CORNER,$$corner,$(CHECKS_TOP_SPEF)) \
	        REGION_WAY_VIEWS=$(REGION_WAY_VIEWS) \
	        $(CHECKS_STA) scripts/region_pins.tcl > $(REGION_OUT)/$${level}_$${mode}_$$corner.log 2>&1 < /dev/null & \
	    done; \
	  done; \
	  wait; \
	done; \
	for log in $(REGION_OUT)/*.log; do \
	  grep -q '^Region pins: done' $$log || { echo "region pins: $$log did not complete"; status=1; }; \
	done; \
	grep -H '^Region ' $(REGION_OUT)/*.log | sed 's|^$(REGION_OUT)/||'; \
	exit $$status

check-own:
	@status=0; \
	for check in check-vt check-utilization check-skew check-flat-timing check-idle-power; do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The same checks on the final revision (CHECKS_REVISION above): its sign-off
# data, results in build/checks/signoff_final, and its idle-power bench on the
# patched RTL in build/checks/power_final. The fault cases below are not run
# again for it, since they test the checks, which are the same for both
# revisions.
check-own-final:
	@$(MAKE) --no-print-directory check-own CHECKS_REVISION=final

# -----------------------------------------------------------------------------
# Deliberate faults
# -----------------------------------------------------------------------------

# Each check runs on a broken input and must print the FAIL line named
CHECKS_FAULTS := $(CHECKS_BUILD)/faults/$(CHECKS_DATA)
CHECKS_FLOORPLAN_DB ?= build/btb_way/2_floorplan.odb

# $(1) fault name, $(2) log, $(3) FAIL line expected
CHECKS_CAUGHT = if grep -qE '^FAIL  $(3)' $(2); then echo "fault $(1): caught, $$(grep -m1 -E '^FAIL  $(3)' $(2))"; \
                else echo "fault $(1): NOT caught (see $(2))"; status=1; fi

check-own-faults: checks-inputs $(CHECKS_POWER)/full.saif
	@mkdir -p $(CHECKS_FAULTS) $(CHECKS_OUT)/power
	@$(call CHECKS_ACTIVITY,$(CHECKS_POWER)/full,$(CHECKS_OUT)/power/full.tcl)
	@status=0; \
	$(call CHECKS_FLAT,SS) CHECK_MODE=func CHECK_SDC=tests/faults/flat_timing_fast_clock.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_FAULTS)/flat_timing_fast_clock.log 2>&1 < /dev/null & \
	$(call CHECKS_FLAT,SS) CHECK_SDC=constraints/btb_top_func.sdc CHECK_EXTRA_SDC=tests/faults/hierarchy_skew_detour.sdc \
	  $(CHECKS_STA) scripts/hierarchy_skew.tcl > $(CHECKS_FAULTS)/hierarchy_skew_detour.log 2>&1 < /dev/null; \
	wait; \
	$(call CHECKS_CAUGHT,flat_timing_fast_clock,$(CHECKS_FAULTS)/flat_timing_fast_clock.log,flat/setup/func/SS); \
	$(call CHECKS_CAUGHT,flat_timing_fast_clock,$(CHECKS_FAULTS)/flat_timing_fast_clock.log,flat/loop/u_way1/u_way1); \
	$(call CHECKS_CAUGHT,hierarchy_skew_detour,$(CHECKS_FAULTS)/hierarchy_skew_detour.log,skew/loop/u_way0/u_way2/SS); \
	python3 tests/faults/flat_timing_unknown_cell.py $(CHECKS_WAY_NETLIST) $(CHECKS_FAULTS)/unknown_cell.v; \
	$(call CHECKS_FLAT,SS) CHECK_TOP_SPEF=$(CHECKS_FAULTS)/missing.spef CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_FAULTS)/flat_timing_missing_spef.log 2>&1 < /dev/null & \
	$(call CHECKS_FLAT,SS) CHECK_WAY_NETLIST=$(CHECKS_FAULTS)/unknown_cell.v CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_FAULTS)/flat_timing_unknown_cell.log 2>&1 < /dev/null; \
	wait; \
	$(call CHECKS_CAUGHT,flat_timing_missing_spef,$(CHECKS_FAULTS)/flat_timing_missing_spef.log,flat/func/SS .*could not run); \
	$(call CHECKS_CAUGHT,flat_timing_unknown_cell,$(CHECKS_FAULTS)/flat_timing_unknown_cell.log,flat/func/SS .*without a timing model); \
	$(call CHECKS_FLAT,SS) CHECK_MODE=func CHECK_SDC=tests/faults/flat_timing_way_reference.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_FAULTS)/flat_timing_way_reference.log 2>&1 < /dev/null; \
	$(call CHECKS_CAUGHT,flat_timing_way_reference,$(CHECKS_FAULTS)/flat_timing_way_reference.log,flat/ports/func/SS); \
	python3 tests/faults/flat_timing_bare_boundary.py $(subst CORNER,SS,$(CHECKS_TOP_SPEF)) $(CHECKS_FAULTS)/bare_boundary.spef; \
	$(call CHECKS_FLAT,SS) CHECK_TOP_SPEF=$(CHECKS_FAULTS)/bare_boundary.spef CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc \
	  $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_FAULTS)/flat_timing_bare_boundary.log 2>&1 < /dev/null; \
	$(call CHECKS_CAUGHT,flat_timing_bare_boundary,$(CHECKS_FAULTS)/flat_timing_bare_boundary.log,flat/func/SS .*no D_NET in the top); \
	python3 tests/faults/vt_share_swap.py $(CHECKS_WAY_NETLIST) $(CHECKS_FAULTS)/vt_at_limit.v $(CHECKS_FAULTS)/vt_over_limit.v; \
	python3 scripts/vt_share.py --top-netlist $(CHECKS_TOP_NETLIST) --way-netlist $(CHECKS_FAULTS)/vt_at_limit.v \
	  > $(CHECKS_FAULTS)/vt_at_limit.log; \
	grep -q '^PASS  vt/partition' $(CHECKS_FAULTS)/vt_at_limit.log && echo "fault vt_share at the limit: passes, as it must" \
	  || { echo "fault vt_share at the limit: does not pass"; status=1; }; \
	python3 scripts/vt_share.py --top-netlist $(CHECKS_TOP_NETLIST) --way-netlist $(CHECKS_FAULTS)/vt_over_limit.v \
	  > $(CHECKS_FAULTS)/vt_over_limit.log; \
	$(call CHECKS_CAUGHT,vt_share_swap,$(CHECKS_FAULTS)/vt_over_limit.log,vt/partition); \
	CHECK_DB=$(CHECKS_FLOORPLAN_DB) FAULT_DB=$(CHECKS_FAULTS)/utilization_crowd.odb \
	  $(CHECKS_ROAD) tests/faults/utilization_crowd.tcl > $(CHECKS_FAULTS)/utilization_crowd_make.log 2>&1 < /dev/null; \
	CHECK_DB=$(CHECKS_FLOORPLAN_DB) $(CHECKS_ROAD) scripts/utilization.tcl > $(CHECKS_FAULTS)/utilization_floorplan.log 2>&1 < /dev/null; \
	grep -q '^PASS  utilization' $(CHECKS_FAULTS)/utilization_floorplan.log && echo "fault utilization, floorplan as sized: passes, as it must" \
	  || { echo "fault utilization, floorplan as sized: does not pass"; status=1; }; \
	CHECK_DB=$(CHECKS_FAULTS)/utilization_crowd.odb $(CHECKS_ROAD) scripts/utilization.tcl > $(CHECKS_FAULTS)/utilization_crowd.log 2>&1 < /dev/null; \
	$(call CHECKS_CAUGHT,utilization_crowd,$(CHECKS_FAULTS)/utilization_crowd.log,utilization); \
	python3 tests/faults/idle_power_traffic.py $(CHECKS_POWER)/bench.log $(CHECKS_FAULTS)/traffic_bench.log; \
	$(call CHECKS_WINDOW,$(CHECKS_FAULTS)/traffic_bench.log,idle,$(CHECKS_FAULTS)/traffic); \
	$(call CHECKS_ACTIVITY,$(CHECKS_FAULTS)/traffic,$(CHECKS_FAULTS)/traffic.tcl); \
	$(call CHECKS_POWER_RUN,$(CHECKS_OUT)/power/full.tcl,$(CHECKS_FAULTS)/traffic.tcl,$(CHECKS_FAULTS)/idle_power_traffic.log); \
	$(call CHECKS_CAUGHT,idle_power_traffic,$(CHECKS_FAULTS)/idle_power_traffic.log,power/idle_share); \
	exit $$status
