# =============================================================================
# handoff.mk : views for chip integration
# =============================================================================

HANDOFF_DIR     := $(abspath build/handoff)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func capture shift

include scripts/handoff_abstract.mk

.PHONY: handoff handoff-base handoff-final

handoff: handoff-base handoff-final

# $(1) level, $(2) build folder, $(3) output folder, $(4) partition views.
# One extraction serves every corner, as the kit has one set of RC rules.
define HANDOFF_LEVEL
	mkdir -p $(3)
	cp $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v $(3)/
	rm -f $(3)/$(1)_ss.spef $(3)/$(1)_tt.spef $(3)/$(1)_ff.spef
	cp $(2)/6_final.spef $(3)/$(1)_nominal_rc.spef
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(3) \
	  HANDOFF_DB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1)_$$mode.sdc HANDOFF_WAY_VIEWS=$(4) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/handoff_timing.tcl \
	    > $(3)/$(1)_$${mode}_$$corner.log 2>&1 < /dev/null \
	    || { tail -20 $(3)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	  grep '^Handoff' $(3)/$(1)_$${mode}_$$corner.log; \
	done; done
endef

# The base revision: both levels' final databases, the partition's views
# and the merged top stream
handoff-base: $(BTB_WAY_BUILD)/reports/6_final.rpt $(BTB_WAY_BUILD)/views/btb_way.lef $(BTB_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_LEVEL,btb_way,$(BTB_WAY_BUILD),$(HANDOFF_DIR)/base/btb_way,$(BTB_WAY_BUILD)/views)
	cp $(BTB_WAY_BUILD)/views/btb_way.lef $(BTB_WAY_BUILD)/views/btb_way_*.lib $(HANDOFF_DIR)/base/btb_way/
	$(call HANDOFF_LEVEL,btb_top,$(BTB_TOP_BUILD),$(HANDOFF_DIR)/base/btb_top,$(BTB_WAY_BUILD)/views)
	$(call HANDOFF_ABSTRACT,$(BTB_TOP_BUILD),$(HANDOFF_DIR)/base/btb_top)
	$(HANDOFF_ABSTRACT_FAULT)
	$(call HANDOFF_MODEL_LEVEL,base,$(BTB_TOP_BUILD),$(BTB_WAY_BUILD))
	$(MAKE) --no-print-directory handoff-model-faults

# The final revision, from its layout on the base's databases
handoff-final: $(ECO_WAY_BUILD)/reports/6_final.rpt $(ECO_WAY_BUILD)/views/btb_way.lef $(ECO_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_LEVEL,btb_way,$(ECO_WAY_BUILD),$(HANDOFF_DIR)/final/btb_way,$(ECO_WAY_BUILD)/views)
	cp $(ECO_WAY_BUILD)/views/btb_way.lef $(ECO_WAY_BUILD)/views/btb_way_*.lib $(HANDOFF_DIR)/final/btb_way/
	$(call HANDOFF_LEVEL,btb_top,$(ECO_TOP_BUILD),$(HANDOFF_DIR)/final/btb_top,$(ECO_WAY_BUILD)/views)
	$(call HANDOFF_ABSTRACT,$(ECO_TOP_BUILD),$(HANDOFF_DIR)/final/btb_top)
	$(call HANDOFF_MODEL_LEVEL,final,$(ECO_TOP_BUILD),$(ECO_WAY_BUILD))

include scripts/handoff_model.mk
