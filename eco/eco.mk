# =============================================================================
# eco.mk : final revision's snoop patch, checks and cell area
# =============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR     := $(ECO_ROOT)/eco
ECO_BUILD   := $(ECO_ROOT)/build/eco
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_PATCH   := $(ECO_DIR)/final_snoop.patch
ECO_THREADS := 4

ECO_DESIGN_FILES := $(shell cd $(ECO_ROOT) && python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
ECO_BENCH_FILES  := $(shell cd $(ECO_ROOT) && python3 -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
ECO_FILES        := $(patsubst rtl/%,$(ECO_RTL)/%,$(ECO_DESIGN_FILES))
ECO_WAY_FILES    := $(addprefix $(ECO_RTL)/, btb_pkg.sv btb_clock_gate.sv btb_tag_ram.sv btb_target_ram.sv \
                      btb_valid_bank.sv btb_way_compare.sv btb_way_merge.sv btb_way.sv)
ECO_MODELS       := $(ECO_ROOT)/tb/models/btb_macro_models.sv

.PHONY: eco-rtl eco-lint eco-sim eco-bench eco-designs eco-test eco-synth eco-synth-base eco-area

# -----------------------------------------------------------------------------
# Patched copy of the RTL
# -----------------------------------------------------------------------------

eco-rtl: $(ECO_RTL)/.applied

$(ECO_RTL)/.applied: $(ECO_PATCH) $(wildcard $(ECO_ROOT)/rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_ROOT)/rtl $(ECO_RTL)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_BUILD) -i $(ECO_PATCH)
	touch $@

# -----------------------------------------------------------------------------
# Lint of both levels
# -----------------------------------------------------------------------------

eco-lint: $(ECO_RTL)/.applied
	verilator --lint-only -Wall $(ECO_DIR)/lint.vlt --top-module btb_way $(ECO_MODELS) $(ECO_WAY_FILES)
	verilator --lint-only -Wall $(ECO_DIR)/lint.vlt --top-module btb_top $(ECO_MODELS) $(ECO_FILES)
	@echo "lint clean: btb_way and btb_top on $(ECO_RTL)"

# -----------------------------------------------------------------------------
# Project bench on the patched RTL
# -----------------------------------------------------------------------------

# The bench's reference model takes the base revision's snoop rule unless a run
# names +revision=final, so eco-sim runs only the cases that send no snoop.
# Other cases can be named in ECO_SIM_RUNS, and eco-bench runs them all.
ECO_SIM      := $(ECO_BUILD)/sim
ECO_SIM_RUNS ?= queue refill select address

$(ECO_SIM)/obj/Vbtb_tb: $(ECO_RTL)/.applied $(addprefix $(ECO_ROOT)/,$(ECO_BENCH_FILES)) $(ECO_MODELS)
	mkdir -p $(ECO_SIM)
	cd $(ECO_ROOT) && verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module btb_tb \
	  --Mdir $(ECO_SIM)/obj -I$(ECO_RTL) $(ECO_MODELS) $(ECO_FILES) $(ECO_BENCH_FILES) > $(ECO_SIM)/build.log 2>&1 \
	  || { tail -20 $(ECO_SIM)/build.log; exit 1; }

eco-sim: $(ECO_SIM)/obj/Vbtb_tb
	@cd $(ECO_ROOT) && status=0; for test in $(ECO_SIM_RUNS); do \
	  timeout 120 $(ECO_SIM)/obj/Vbtb_tb +test=$$test +period_ns=1.111 > $(ECO_SIM)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(ECO_SIM)/$$test.log && ! grep -q 'BENCH FAIL' $(ECO_SIM)/$$test.log; then echo "pass  +test=$$test"; \
	  else echo "FAIL  +test=$$test"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Directed snoop test, on the patch and on a broken copy
# -----------------------------------------------------------------------------

ECO_TEST       := $(ECO_BUILD)/test
ECO_BROKEN_RTL := $(ECO_TEST)/rtl_broken

ECO_TEST_BUILD = mkdir -p $(ECO_TEST)/$(1) && \
                 verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module final_snoop_tb \
                   --Mdir $(ECO_TEST)/$(1) $(ECO_MODELS) $(2) $(ECO_DIR)/final_snoop_tb.sv \
                   > $(ECO_TEST)/$(1)/build.log 2>&1 || { tail -20 $(ECO_TEST)/$(1)/build.log; exit 1; }

# The broken copy drops the clear bypass, so the probe behind a snoop reads
# the valid bits as they were before the clear
$(ECO_BROKEN_RTL)/.applied: $(ECO_RTL)/.applied
	rm -rf $(ECO_BROKEN_RTL)
	mkdir -p $(ECO_TEST)
	cp -r $(ECO_RTL) $(ECO_BROKEN_RTL)
	sed -i "s/assign bypass     = snoop_write && snoop_index == set_index;/assign bypass     = 1'b0;/" \
	  $(ECO_BROKEN_RTL)/btb_valid_bank.sv
	grep -q "assign bypass     = 1'b0;" $(ECO_BROKEN_RTL)/btb_valid_bank.sv
	touch $@

$(ECO_TEST)/patched/Vfinal_snoop_tb: $(ECO_RTL)/.applied $(ECO_DIR)/final_snoop_tb.sv $(ECO_MODELS)
	$(call ECO_TEST_BUILD,patched,$(ECO_FILES))

$(ECO_TEST)/broken/Vfinal_snoop_tb: $(ECO_BROKEN_RTL)/.applied $(ECO_DIR)/final_snoop_tb.sv $(ECO_MODELS)
	$(call ECO_TEST_BUILD,broken,$(patsubst $(ECO_RTL)/%,$(ECO_BROKEN_RTL)/%,$(ECO_FILES)))

# The test must pass on the patch and fail on the broken copy
eco-test: $(ECO_TEST)/patched/Vfinal_snoop_tb $(ECO_TEST)/broken/Vfinal_snoop_tb
	timeout 60 $(ECO_TEST)/patched/Vfinal_snoop_tb > $(ECO_TEST)/patched.log 2>&1 || true
	grep -E '^(check|FAIL|BENCH)' $(ECO_TEST)/patched.log
	grep -q '^BENCH PASS' $(ECO_TEST)/patched.log && ! grep -q 'BENCH FAIL' $(ECO_TEST)/patched.log
	timeout 60 $(ECO_TEST)/broken/Vfinal_snoop_tb > $(ECO_TEST)/broken.log 2>&1 || true
	grep -E '^(FAIL|BENCH)' $(ECO_TEST)/broken.log
	grep -q 'BENCH FAIL' $(ECO_TEST)/broken.log && ! grep -q '^BENCH PASS' $(ECO_TEST)/broken.log

# -----------------------------------------------------------------------------
# Every bench run on the patched RTL with the final snoop rule
# -----------------------------------------------------------------------------

ECO_BENCH      := $(ECO_BUILD)/bench
ECO_BENCH_RUNS := $(shell cd $(ECO_ROOT) && python3 -c "import json;print(' '.join(p.replace(' ','~') for p in json.load(open('design.json'))['bench']['plusargs']))")

# One run of the bench: binary, plusargs with ~ for spaces, log name
ECO_BENCH_RUN = timeout 120 $(1) $$(echo $(2) | tr '~' ' ') +period_ns=1.111 > $(ECO_BENCH)/$(3).log 2>&1; \
                grep -q '^BENCH PASS' $(ECO_BENCH)/$(3).log && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/$(3).log

# The bench built on the broken copy, whose probe behind a snoop reads the
# valid bits from before the clear
$(ECO_BENCH)/broken/Vbtb_tb: $(ECO_BROKEN_RTL)/.applied $(addprefix $(ECO_ROOT)/,$(ECO_BENCH_FILES)) $(ECO_MODELS)
	mkdir -p $(ECO_BENCH)
	cd $(ECO_ROOT) && verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module btb_tb \
	  --Mdir $(ECO_BENCH)/broken -I$(ECO_BROKEN_RTL) $(ECO_MODELS) $(patsubst $(ECO_RTL)/%,$(ECO_BROKEN_RTL)/%,$(ECO_FILES)) \
	  $(ECO_BENCH_FILES) > $(ECO_BENCH)/broken.build.log 2>&1 || { tail -20 $(ECO_BENCH)/broken.build.log; exit 1; }

# Every run must pass with the final rule. The snoop run must fail with the
# base rule, and with the final rule on the broken copy.
eco-bench: $(ECO_SIM)/obj/Vbtb_tb $(ECO_BENCH)/broken/Vbtb_tb
	@mkdir -p $(ECO_BENCH); cd $(ECO_ROOT) && status=0; for run in $(ECO_BENCH_RUNS); do \
	  name=$$(echo $$run | tr '~+=' '_  ' | tr -d ' '); \
	  args="$$(echo $$run | tr '~' ' ') +revision=final"; \
	  if $(call ECO_BENCH_RUN,$(ECO_SIM)/obj/Vbtb_tb,$$run~+revision=final,$$name); then echo "pass  $$args"; \
	  else echo "FAIL  $$args"; status=1; fi; \
	done; \
	if $(call ECO_BENCH_RUN,$(ECO_SIM)/obj/Vbtb_tb,+test=snoop,base_rule); then echo "FAIL  +test=snoop passed with the base rule"; status=1; \
	else echo "fail  +test=snoop with the base rule, as it must"; fi; \
	if $(call ECO_BENCH_RUN,$(ECO_BENCH)/broken/Vbtb_tb,+test=snoop~+revision=final,broken); then \
	  echo "FAIL  +test=snoop +revision=final passed on the copy without the clear bypass"; status=1; \
	else echo "fail  +test=snoop +revision=final on the copy without the clear bypass, as it must"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Design descriptions of the final revision for the sign-off tool
# -----------------------------------------------------------------------------

# Copies of design.json and designs/btb_way.json that name the patched RTL and
# add +revision=final to every bench run, for signoff/btb_*_final.toml
ECO_DESIGNS  := $(ECO_BUILD)/designs
ECO_RTL_PATH := $(patsubst $(ECO_ROOT)/%,%,$(ECO_RTL))
ECO_DESIGN    = python3 -c "import json,sys; d=json.load(open(sys.argv[1])); p=lambda f: '$(ECO_RTL_PATH)'+f[3:] if f.startswith('rtl/') else f; \
                d['files']=[p(f) for f in d['files']]; b=d['bench']; b['files']=[p(f) for f in b['files']]; \
                b['plusargs']=[a+' +revision=final' for a in b['plusargs']]; json.dump(d,open(sys.argv[2],'w'),indent=2)"

eco-designs: $(ECO_DESIGNS)/btb_top.json $(ECO_DESIGNS)/btb_way.json

$(ECO_DESIGNS)/btb_top.json: $(ECO_ROOT)/design.json $(ECO_RTL)/.applied
	mkdir -p $(ECO_DESIGNS)
	cd $(ECO_ROOT) && $(ECO_DESIGN) design.json $@

$(ECO_DESIGNS)/btb_way.json: $(ECO_ROOT)/designs/btb_way.json $(ECO_RTL)/.applied
	mkdir -p $(ECO_DESIGNS)
	cd $(ECO_ROOT) && $(ECO_DESIGN) designs/btb_way.json $@

# -----------------------------------------------------------------------------
# Synthesis of both levels with the flow's own settings
# -----------------------------------------------------------------------------

# The don't-use lists are those of the stages, so this file is included after
# them. The top waits for the partition, so that one run goes at a time.
# The base is synthesized again from an unpatched copy of the same RTL, so
# that both revisions see the same tools and the same unrelated fixes.
ECO_BASE     := $(ECO_BUILD)/base
ECO_BASE_RTL := $(ECO_BASE)/rtl

ECO_ORFS_ARGS = -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(ECO_DIR)/$(1)_config.mk \
                WORK_HOME=$(3)/$(1)/orfs \
                NUM_CORES=$(ECO_THREADS) \
                ECO_RTL=$(4) \
                'DONT_USE_CELLS=$(2)'

# OpenSTA reads no parameters, and Yosys writes the partition's defaults onto
# each black box, so they are stripped from the top's netlist as the base's
# synthesis rule does (flow/btb_top/stages.mk)
ECO_STRIP_WAY_PARAMETERS := perl -0pi -e 's/\bbtb_way\s+\#\((?:[^()]|\([^()]*\))*\)\s*/btb_way /g'

ECO_SYNTH = mkdir -p $(3)/$(1)/logs && \
            $(MAKE) $(call ECO_ORFS_ARGS,$(1),$(2),$(3),$(4)) clean_synth > $(3)/$(1)/logs/clean_synth.log 2>&1 && \
            TMPDIR=/tmp /usr/bin/time -f "Stage synth: %e s on $(ECO_THREADS) threads" \
              $(MAKE) $(call ECO_ORFS_ARGS,$(1),$(2),$(3),$(4)) $(3)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
              > $(3)/$(1)/logs/1_synth.log 2>&1 || { tail -30 $(3)/$(1)/logs/1_synth.log; exit 1; }; \
            tail -1 $(3)/$(1)/logs/1_synth.log && \
            cp $(3)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(3)/$(1)/1_synth.v && \
            $(if $(filter btb_top,$(1)),$(ECO_STRIP_WAY_PARAMETERS) $(3)/$(1)/1_synth.v &&) \
            cp $(3)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(3)/$(1)/1_synth_stat.txt

ECO_STAGES_INCLUDED = test -n "$(BTB_WAY_DONT_USE)" -a -n "$(BTB_TOP_DONT_USE)" \
                      || { echo "include eco.mk after the stages of both levels"; exit 1; }

eco-synth: $(ECO_BUILD)/btb_way/1_synth_stat.txt $(ECO_BUILD)/btb_top/1_synth_stat.txt

eco-synth-base: $(ECO_BASE)/btb_way/1_synth_stat.txt $(ECO_BASE)/btb_top/1_synth_stat.txt

$(ECO_BUILD)/btb_way/1_synth_stat.txt: $(ECO_RTL)/.applied $(ECO_DIR)/btb_way_config.mk $(ECO_ROOT)/flow/btb_way/config.mk
	@$(ECO_STAGES_INCLUDED)
	$(call ECO_SYNTH,btb_way,$(BTB_WAY_DONT_USE),$(ECO_BUILD),$(ECO_RTL))

$(ECO_BUILD)/btb_top/1_synth_stat.txt: $(ECO_RTL)/.applied $(ECO_DIR)/btb_top_config.mk $(ECO_ROOT)/flow/btb_top/config.mk \
                                       | $(ECO_BUILD)/btb_way/1_synth_stat.txt
	@$(ECO_STAGES_INCLUDED)
	$(call ECO_SYNTH,btb_top,$(BTB_TOP_DONT_USE),$(ECO_BUILD),$(ECO_RTL))

$(ECO_BASE_RTL)/.copied: $(wildcard $(ECO_ROOT)/rtl/*.sv)
	rm -rf $(ECO_BASE_RTL)
	mkdir -p $(ECO_BASE)
	cp -r $(ECO_ROOT)/rtl $(ECO_BASE_RTL)
	touch $@

$(ECO_BASE)/btb_way/1_synth_stat.txt: $(ECO_BASE_RTL)/.copied $(ECO_DIR)/btb_way_config.mk $(ECO_ROOT)/flow/btb_way/config.mk
	@$(ECO_STAGES_INCLUDED)
	$(call ECO_SYNTH,btb_way,$(BTB_WAY_DONT_USE),$(ECO_BASE),$(ECO_BASE_RTL))

$(ECO_BASE)/btb_top/1_synth_stat.txt: $(ECO_BASE_RTL)/.copied $(ECO_DIR)/btb_top_config.mk $(ECO_ROOT)/flow/btb_top/config.mk \
                                      | $(ECO_BASE)/btb_way/1_synth_stat.txt
	@$(ECO_STAGES_INCLUDED)
	$(call ECO_SYNTH,btb_top,$(BTB_TOP_DONT_USE),$(ECO_BASE),$(ECO_BASE_RTL))

# -----------------------------------------------------------------------------
# Cell area, base against final
# -----------------------------------------------------------------------------

ECO_BASE_WAY_STAT ?= $(ECO_ROOT)/build/btb_way/1_synth_stat.txt
ECO_BASE_TOP_STAT ?= $(ECO_ROOT)/build/btb_top/1_synth_stat.txt
ECO_AREA           = python3 $(ECO_DIR)/area.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Area counts the arrays at their Liberty area, and the standard-cell columns
# leave out the arrays and the partitions. The second table, written when
# eco-synth-base has run, compares against the base synthesized again from
# the same RTL state.
eco-area:
	set -o pipefail; { $(ECO_AREA) --title "Final against the flow's base synthesis (ORFS, WC corner, no scan)" \
	    btb_way $(ECO_BASE_WAY_STAT) $(ECO_BUILD)/btb_way/1_synth_stat.txt \
	    btb_top $(ECO_BASE_TOP_STAT) $(ECO_BUILD)/btb_top/1_synth_stat.txt && \
	  if [ -f $(ECO_BASE)/btb_top/1_synth_stat.txt ]; then \
	    $(ECO_AREA) --title "Final against the base synthesized again by eco-synth-base" \
	      btb_way $(ECO_BASE)/btb_way/1_synth_stat.txt $(ECO_BUILD)/btb_way/1_synth_stat.txt \
	      btb_top $(ECO_BASE)/btb_top/1_synth_stat.txt $(ECO_BUILD)/btb_top/1_synth_stat.txt; \
	  fi; } | tee $(ECO_BUILD)/area.txt

# -----------------------------------------------------------------------------
# Layout of the final revision on the base database
# -----------------------------------------------------------------------------

include $(ECO_DIR)/layout.mk
