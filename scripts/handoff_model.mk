# =============================================================================
# handoff_model.mk : Liberty timing model of btb_top and its comparison
# =============================================================================

# Included from scripts/handoff.mk. Each revision's models go with its
# hand-off views, btb_top_<corner>.lib and btb_top_<corner>_early.lib, and
# the comparison with the routed database into model_compare below them.

HANDOFF_MODEL_DIR     ?= $(HANDOFF_DIR)
HANDOFF_MODEL_THREADS ?= 2
HANDOFF_MODEL_JOBS    ?= 2
HANDOFF_MODEL_STA     := sta -no_init -no_splash -threads $(HANDOFF_MODEL_THREADS) -exit

HANDOFF_MODEL_LOWER = $(shell echo $(1) | tr A-Z a-z)

.PHONY: handoff-model handoff-model-base handoff-model-final handoff-model-faults

handoff-model: handoff-model-base handoff-model-final

# $(1) revision, $(2) top build folder, $(3) partition build folder, $(4)
# corner, a shell word: environment of one session
HANDOFF_MODEL_ENV = CHECK_CORNER=$(4) CHECK_SDC=constraints/btb_top_model.sdc \
                    CHECK_TOP_NETLIST=$(2)/6_final.v CHECK_TOP_SPEF=$(2)/6_final.spef \
                    CHECK_WAY_NETLIST=$(3)/6_final.v CHECK_WAY_SPEF=$(3)/6_final.spef \
                    MODEL_REVISION=$(1) HANDOFF_DIR=$(HANDOFF_MODEL_DIR)/$(1)/btb_top

# One corner: the model, then the routed and the model session of the
# comparison. A session that fails ends the corner.
HANDOFF_MODEL_CORNER = out=$(HANDOFF_MODEL_DIR)/$(1)/btb_top; \
  $(call HANDOFF_MODEL_ENV,$(1),$(2),$(3),$(4)) $(HANDOFF_MODEL_STA) scripts/handoff_model.tcl \
    > $$out/model_$(4).log 2>&1 < /dev/null && \
  $(call HANDOFF_MODEL_ENV,$(1),$(2),$(3),$(4)) MODEL_COMPARE_SIDE=routed $(HANDOFF_MODEL_STA) scripts/model_compare.tcl \
    > $$out/model_compare_routed_$(4).log 2>&1 < /dev/null && \
  $(call HANDOFF_MODEL_ENV,$(1),$(2),$(3),$(4)) MODEL_COMPARE_SIDE=model $(HANDOFF_MODEL_STA) scripts/model_compare.tcl \
    > $$out/model_compare_$(4).log 2>&1 < /dev/null

# A log passes when it ends with its pass line and holds no FAIL line. A
# session that crashed, or never ran because one before it failed, has
# neither.
HANDOFF_MODEL_VERDICT = for log in $(1); do \
                          test -f $$log && grep -hE '^(FAIL|note)' $$log; \
                          if ! test -f $$log || ! grep -q ': pass$$' $$log || grep -q '^FAIL' $$log; then \
                            test -f $$log && grep -q '^FAIL' $$log || echo "FAIL  $$log ended without a verdict"; \
                            status=1; \
                          fi; \
                        done

# $(1) revision, $(2) top build folder, $(3) partition build folder. The
# corners run as chains of three sessions, $(HANDOFF_MODEL_JOBS) chains at a
# time.
define HANDOFF_MODEL_LEVEL
	@mkdir -p $(HANDOFF_MODEL_DIR)/$(1)/btb_top
	@cd $(HANDOFF_MODEL_DIR)/$(1)/btb_top && rm -f $(foreach corner,$(HANDOFF_CORNERS),model_$(corner).log \
	  model_compare_routed_$(corner).log model_compare_$(corner).log \
	  btb_top_$(call HANDOFF_MODEL_LOWER,$(corner)).lib btb_top_$(call HANDOFF_MODEL_LOWER,$(corner))_early.lib \
	  model_compare/routed_$(corner).tcl model_compare/compare_$(corner).rpt)
	@status=0; running=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  ( $(call HANDOFF_MODEL_CORNER,$(1),$(2),$(3),$$corner) ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(HANDOFF_MODEL_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	done; \
	wait; \
	for corner in $(HANDOFF_CORNERS); do \
	  out=$(HANDOFF_MODEL_DIR)/$(1)/btb_top; \
	  grep -h -e '^Handoff model' -e '^Model compare .* session' $$out/model_$$corner.log \
	    $$out/model_compare_routed_$$corner.log $$out/model_compare_$$corner.log 2>/dev/null; \
	  test -f $$out/model_compare/compare_$$corner.rpt && sed -n '5,$$p' $$out/model_compare/compare_$$corner.rpt; \
	done; \
	$(call HANDOFF_MODEL_VERDICT,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL_DIR)/$(1)/btb_top/model_$(corner).log \
	  $(HANDOFF_MODEL_DIR)/$(1)/btb_top/model_compare_routed_$(corner).log $(HANDOFF_MODEL_DIR)/$(1)/btb_top/model_compare_$(corner).log)); \
	exit $$status
endef

handoff-model-base: $(BTB_WAY_BUILD)/reports/6_final.rpt $(BTB_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_MODEL_LEVEL,base,$(BTB_TOP_BUILD),$(BTB_WAY_BUILD))

handoff-model-final: $(ECO_WAY_BUILD)/reports/6_final.rpt $(ECO_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_MODEL_LEVEL,final,$(ECO_TOP_BUILD),$(ECO_WAY_BUILD))

# The base's slow model with the clock-to-output of one output 10 ps late
# must fail its comparison on that output, and on nothing else. It takes
# the routed figures of handoff-model-base.
handoff-model-faults:
	@out=$(HANDOFF_MODEL_DIR)/base/btb_top; faults=$$out/model_compare/faults; status=0; \
	test -f $$out/btb_top_ss.lib -a -f $$out/model_compare/routed_SS.tcl \
	  || { echo "FAIL  fault model_shifted_arc: no base model or routed figures at SS, run handoff-model-base"; exit 1; }; \
	mkdir -p $$faults; \
	python3 tests/faults/model_shifted_arc.py $$out/btb_top_ss.lib $$faults/btb_top_ss_shifted.lib || exit 1; \
	$(call HANDOFF_MODEL_ENV,base,$(BTB_TOP_BUILD),$(BTB_WAY_BUILD),SS) MODEL_COMPARE_SIDE=model \
	  MODEL_LIB=$$faults/btb_top_ss_shifted.lib MODEL_COMPARE_REPORT=$$faults/model_shifted_arc.rpt \
	  $(HANDOFF_MODEL_STA) scripts/model_compare.tcl \
	  > $$faults/model_shifted_arc.log 2>&1 < /dev/null; \
	code=$$?; \
	if [ $$code -ne 0 ] && grep -qE '^FAIL  model/base/SS/predict  predict_valid c2o_max' $$faults/model_shifted_arc.log \
	   && ! grep -E '^FAIL' $$faults/model_shifted_arc.log | grep -vq ' predict_valid '; then \
	  count=$$(grep -c '^FAIL' $$faults/model_shifted_arc.log); first=$$(grep -m1 '^FAIL' $$faults/model_shifted_arc.log); \
	  echo "fault model_shifted_arc: caught, exit $$code, $$count FAIL lines, all on predict_valid, $$first"; \
	else \
	  echo "fault model_shifted_arc: NOT caught (see $$faults/model_shifted_arc.log)"; status=1; \
	fi; \
	exit $$status
