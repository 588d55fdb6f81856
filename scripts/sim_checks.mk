# =============================================================================
# sim_checks.mk : scan shift and four-state reset simulations
# =============================================================================

BUILD             ?= build
SIM_CHECK_DIR     := $(BUILD)/sims
SIM_CHECK_THREADS := 2
SIM_CHECK_CORES   ?= 12,13
SIM_CHECK_PIN     := taskset -c $(SIM_CHECK_CORES)

.PHONY: sim-checks scan-shift scan-shift-way scan-shift-top scan-shift-fault
.PHONY: reset-four-state reset-four-state-rtl reset-four-state-fault
.PHONY: sim-checks-final scan-shift-final scan-shift-way-final scan-shift-top-final reset-four-state-final

sim-checks: scan-shift reset-four-state

# -----------------------------------------------------------------------------
# Scan shift on the final netlists
# -----------------------------------------------------------------------------

# Netlists from the sign-off runs, else from the flows. A database (.odb) is
# written out as Verilog first.
SCAN_WAY_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/btb_way_full/layout/final.v $(BUILD)/btb_way/6_final.v) $(BUILD)/btb_way/6_final.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/btb_top_full/layout/final.v $(BUILD)/btb_top/6_final.v) $(BUILD)/btb_top/6_final.v)
SCAN_WAY_VERILOG  = $(if $(filter %.odb,$(SCAN_WAY_NETLIST)),$(SIM_CHECK_DIR)/scan_way/btb_way.v,$(SCAN_WAY_NETLIST))
SCAN_SHIFT        = $(SIM_CHECK_PIN) python3 scripts/scan_shift.py --threads $(SIM_CHECK_THREADS)

scan-shift: scan-shift-way scan-shift-top scan-shift-fault

scan-shift-way:
	$(SCAN_SHIFT) --level btb_way --netlist $(SCAN_WAY_NETLIST) --out $(SIM_CHECK_DIR)/scan_way

scan-shift-top:
	$(SCAN_SHIFT) --level btb_top --netlist $(SCAN_TOP_NETLIST) --block-netlist $(SCAN_WAY_NETLIST) \
	  --out $(SIM_CHECK_DIR)/scan_top

# The partition with one scan input moved to a functional net. Both the trace
# and the shift simulation must fail on it.
scan-shift-fault: scan-shift-way
	mkdir -p $(SIM_CHECK_DIR)/scan_fault
	$(SIM_CHECK_PIN) python3 tests/faults/scan_shift_wrong_si.py $(SCAN_WAY_VERILOG) $(SIM_CHECK_DIR)/scan_fault/btb_way_wrong_si.v
	! $(SCAN_SHIFT) --level btb_way --netlist $(SIM_CHECK_DIR)/scan_fault/btb_way_wrong_si.v \
	  --out $(SIM_CHECK_DIR)/scan_fault > $(SIM_CHECK_DIR)/scan_fault.log 2>&1
	grep -E '^(chain .*FAIL|SCAN|FAIL)' $(SIM_CHECK_DIR)/scan_fault.log
	grep -q 'BROKEN' $(SIM_CHECK_DIR)/scan_fault.log
	grep -q '^SCAN FAIL' $(SIM_CHECK_DIR)/scan_fault.log

# -----------------------------------------------------------------------------
# Four-state reset on the RTL
# -----------------------------------------------------------------------------

reset-four-state: reset-four-state-rtl reset-four-state-fault

reset-four-state-rtl:
	RESET_RTL=rtl RESET_OUT=$(SIM_CHECK_DIR)/reset $(SIM_CHECK_PIN) scripts/reset_four_state.sh

# A copy of the RTL with the snoop staging flag left without reset must fail
reset-four-state-fault:
	mkdir -p $(SIM_CHECK_DIR)/reset_fault
	python3 tests/faults/reset_four_state_no_reset.py rtl $(SIM_CHECK_DIR)/reset_fault_rtl
	! RESET_RTL=$(SIM_CHECK_DIR)/reset_fault_rtl RESET_OUT=$(SIM_CHECK_DIR)/reset_fault \
	  $(SIM_CHECK_PIN) scripts/reset_four_state.sh > $(SIM_CHECK_DIR)/reset_fault.log 2>&1
	grep -m 3 '^FAIL' $(SIM_CHECK_DIR)/reset_fault.log
	grep -q '^RESET FAIL' $(SIM_CHECK_DIR)/reset_fault.log

# -----------------------------------------------------------------------------
# Final revision
# -----------------------------------------------------------------------------

# Scan shift on the final revision's netlists, from its sign-off runs, else
# from its flow (eco/layout.mk), and the four-state reset on the patched copy
# of the RTL that eco-rtl makes (eco/eco.mk). The fault cases test the checks,
# which are the same for both revisions, and are not run again here.
SIM_CHECK_FINAL_DIR    := $(SIM_CHECK_DIR)/final
SCAN_FINAL_WAY_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/btb_way_final/layout/final.v $(BUILD)/eco/btb_way/6_final.v) $(BUILD)/eco/btb_way/6_final.v)
SCAN_FINAL_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/btb_top_final/layout/final.v $(BUILD)/eco/btb_top/6_final.v) $(BUILD)/eco/btb_top/6_final.v)

sim-checks-final: scan-shift-final reset-four-state-final

scan-shift-final: scan-shift-way-final scan-shift-top-final

scan-shift-way-final:
	$(SCAN_SHIFT) --level btb_way --netlist $(SCAN_FINAL_WAY_NETLIST) --out $(SIM_CHECK_FINAL_DIR)/scan_way

scan-shift-top-final:
	$(SCAN_SHIFT) --level btb_top --netlist $(SCAN_FINAL_TOP_NETLIST) --block-netlist $(SCAN_FINAL_WAY_NETLIST) \
	  --out $(SIM_CHECK_FINAL_DIR)/scan_top

reset-four-state-final: eco-rtl
	RESET_RTL=$(ECO_RTL) RESET_OUT=$(SIM_CHECK_FINAL_DIR)/reset $(SIM_CHECK_PIN) scripts/reset_four_state.sh
