# =============================================================================
# handoff_abstract.mk : btb_top abstract LEF and its read-back check
# =============================================================================

HANDOFF_DIR             ?= $(abspath build/handoff)
HANDOFF_TECH_LEF        ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_ABSTRACT_FAULTS ?= $(abspath build/checks/faults/abstract)
HANDOFF_ABSTRACT_ROAD   := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_ABSTRACT_PIN    := refill_ready

.PHONY: handoff-abstract handoff-abstract-base handoff-abstract-final handoff-abstract-fault

# $(1) build folder, $(2) output folder. The LEF is read back against the
# database that it was written from and must end with the pass line.
define HANDOFF_ABSTRACT
	mkdir -p $(2)
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_LEF=$(2)/btb_top.lef \
	  $(HANDOFF_ABSTRACT_ROAD) scripts/handoff_abstract.tcl > $(2)/btb_top_abstract.log 2>&1 < /dev/null \
	  || { tail -20 $(2)/btb_top_abstract.log; exit 1; }
	grep '^Abstract' $(2)/btb_top_abstract.log
	HANDOFF_DB=$(1)/6_final.odb HANDOFF_LEF=$(2)/btb_top.lef HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(HANDOFF_ABSTRACT_ROAD) scripts/abstract_compare.tcl > $(2)/btb_top_abstract_compare.log 2>&1 < /dev/null \
	  || { tail -20 $(2)/btb_top_abstract_compare.log; exit 1; }
	grep '^abstract compare: pass$$' $(2)/btb_top_abstract_compare.log \
	  || { tail -20 $(2)/btb_top_abstract_compare.log; exit 1; }
endef

handoff-abstract: handoff-abstract-base handoff-abstract-final

handoff-abstract-base: $(BTB_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_ABSTRACT,$(BTB_TOP_BUILD),$(HANDOFF_DIR)/base/btb_top)

handoff-abstract-final: $(ECO_TOP_BUILD)/reports/6_final.rpt
	$(call HANDOFF_ABSTRACT,$(ECO_TOP_BUILD),$(HANDOFF_DIR)/final/btb_top)

# The base abstract with one signal pin moved by one M5 track must fail the
# compare on that pin and on no other
define HANDOFF_ABSTRACT_FAULT
	mkdir -p $(HANDOFF_ABSTRACT_FAULTS)
	python3 tests/faults/abstract_pin_moved.py $(HANDOFF_DIR)/base/btb_top/btb_top.lef \
	  $(HANDOFF_ABSTRACT_FAULTS)/btb_top_pin_moved.lef --tech-lef $(HANDOFF_TECH_LEF) --pin $(HANDOFF_ABSTRACT_PIN)
	! HANDOFF_DB=$(BTB_TOP_BUILD)/6_final.odb HANDOFF_LEF=$(HANDOFF_ABSTRACT_FAULTS)/btb_top_pin_moved.lef \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) $(HANDOFF_ABSTRACT_ROAD) scripts/abstract_compare.tcl \
	  > $(HANDOFF_ABSTRACT_FAULTS)/abstract_pin_moved.log 2>&1 < /dev/null \
	  || { echo "fault abstract_pin_moved: NOT caught, the compare passed"; exit 1; }
	grep '^FAIL' $(HANDOFF_ABSTRACT_FAULTS)/abstract_pin_moved.log || true
	grep -q '^FAIL  abstract/pin/$(HANDOFF_ABSTRACT_PIN) ' $(HANDOFF_ABSTRACT_FAULTS)/abstract_pin_moved.log \
	  && ! grep '^FAIL' $(HANDOFF_ABSTRACT_FAULTS)/abstract_pin_moved.log | grep -qv '^FAIL  abstract/[a-z]*/$(HANDOFF_ABSTRACT_PIN) ' \
	  || { echo "fault abstract_pin_moved: NOT caught on $(HANDOFF_ABSTRACT_PIN) alone"; tail -5 $(HANDOFF_ABSTRACT_FAULTS)/abstract_pin_moved.log; exit 1; }
	@echo "fault abstract_pin_moved: caught on $(HANDOFF_ABSTRACT_PIN) alone"
endef

handoff-abstract-fault: handoff-abstract-base
	$(HANDOFF_ABSTRACT_FAULT)
