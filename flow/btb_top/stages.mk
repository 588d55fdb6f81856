# =============================================================================
# stages.mk : btb_top stages from synthesis to global placement
# =============================================================================

BTB_TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTB_TOP_ROOT    := $(abspath $(BTB_TOP_FLOW)/../..)
BTB_TOP_BUILD   := $(BTB_TOP_ROOT)/build/btb_top
BTB_TOP_VIEWS   := $(BTB_TOP_BUILD)/views
BTB_TOP_ORFS    := $(BTB_TOP_BUILD)/orfs
BTB_TOP_THREADS := 4

# The platform sets DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
BTB_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BTB_TOP_ORFS_ARGS = -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(BTB_TOP_FLOW)/config.mk \
                    WORK_HOME=$(BTB_TOP_ORFS) \
                    NUM_CORES=$(BTB_TOP_THREADS) \
                    'DONT_USE_CELLS=$(BTB_TOP_DONT_USE)'
BTB_TOP_ORFS_OUT  = $(BTB_TOP_ORFS)/results/asap7/btb_top/base

BTB_TOP_RTL := $(wildcard $(BTB_TOP_ROOT)/rtl/*.sv)
BTB_TOP_SDC := $(wildcard $(BTB_TOP_ROOT)/constraints/btb_top_*.sdc)

# The views follow the partition's latest database
BTB_TOP_WAY_DB := $(or $(lastword $(wildcard $(addprefix $(BTB_TOP_ROOT)/build/btb_way/, \
                    2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 6_route.odb 6_final.odb))), \
                    $(BTB_TOP_ROOT)/build/btb_way/4_place.odb)

BTB_TOP_STAGE = cd $(BTB_TOP_ROOT) && mkdir -p $(BTB_TOP_BUILD)/logs && \
                STAGE=$(1) openroad -threads $(BTB_TOP_THREADS) -no_init -no_splash -exit $(BTB_TOP_FLOW)/run_stage.tcl \
                  > $(BTB_TOP_BUILD)/logs/$(2).log 2>&1 < /dev/null || { tail -30 $(BTB_TOP_BUILD)/logs/$(2).log; exit 1; }; \
                grep '^Stage' $(BTB_TOP_BUILD)/logs/$(2).log

.PHONY: btb_top-synth btb_top-views btb_top-floorplan btb_top-pins btb_top-pdn btb_top-place btb_top-report btb_top-clean

btb_top-synth:     $(BTB_TOP_BUILD)/1_synth.v
btb_top-views:     $(BTB_TOP_VIEWS)/btb_way.lef
btb_top-floorplan: $(BTB_TOP_BUILD)/2_1_floorplan.odb
btb_top-pins:      $(BTB_TOP_BUILD)/2_2_pins.odb
btb_top-pdn:       $(BTB_TOP_BUILD)/3_pdn.odb
btb_top-place:     $(BTB_TOP_BUILD)/4_place.odb
btb_top-report:    $(BTB_TOP_BUILD)/reports/4_place.rpt

# -----------------------------------------------------------------------------
# Synthesis in ORFS
# -----------------------------------------------------------------------------

# ORFS tracks only its own inputs, so its results are cleared whenever this
# rule runs. The clock period is set in config.mk, so the SDC is no input
# here. OpenSTA reads no parameters, and Yosys writes the partition's
# defaults onto each black box, so they are stripped from the netlist.
$(BTB_TOP_BUILD)/1_synth.v: $(BTB_TOP_RTL) $(BTB_TOP_FLOW)/config.mk
	mkdir -p $(BTB_TOP_BUILD)/logs
	$(MAKE) $(BTB_TOP_ORFS_ARGS) clean_synth
	TMPDIR=/tmp /usr/bin/time -f "Stage synth: %e s on $(BTB_TOP_THREADS) threads" \
	  $(MAKE) $(BTB_TOP_ORFS_ARGS) $(BTB_TOP_ORFS_OUT)/1_2_yosys.v \
	  > $(BTB_TOP_BUILD)/logs/1_synth.log 2>&1
	tail -1 $(BTB_TOP_BUILD)/logs/1_synth.log
	perl -0pe 's/\bbtb_way\s+#\((?:[^()]|\([^()]*\))*\)\s*/btb_way /g' $(BTB_TOP_ORFS_OUT)/1_2_yosys.v > $@
	cp $(BTB_TOP_ORFS)/reports/asap7/btb_top/base/synth_stat.txt $(BTB_TOP_BUILD)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# One session a corner, so that each view keeps its own clock-to-output
$(BTB_TOP_VIEWS)/btb_way.lef: $(BTB_TOP_WAY_DB) $(BTB_TOP_FLOW)/views.tcl
	@test -n "$(BTB_TOP_WAY_DB)" || { echo "build/btb_way holds no database yet"; exit 1; }
	mkdir -p $(BTB_TOP_VIEWS) $(BTB_TOP_BUILD)/logs
	for corner in SS TT FF; do \
	  WAY_DB=$(BTB_TOP_WAY_DB) CORNER=$$corner openroad -threads $(BTB_TOP_THREADS) -no_init -no_splash -exit \
	    $(BTB_TOP_FLOW)/views.tcl > $(BTB_TOP_BUILD)/logs/views_$$corner.log 2>&1 < /dev/null \
	    || { tail -30 $(BTB_TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep '^View' $(BTB_TOP_BUILD)/logs/views_$$corner.log; \
	done

# -----------------------------------------------------------------------------
# OpenROAD stages
# -----------------------------------------------------------------------------

$(BTB_TOP_BUILD)/2_1_floorplan.odb: $(BTB_TOP_BUILD)/1_synth.v $(BTB_TOP_VIEWS)/btb_way.lef \
                                    $(addprefix $(BTB_TOP_FLOW)/, run_stage.tcl floorplan.tcl)
	$(call BTB_TOP_STAGE,floorplan,2_1_floorplan)

$(BTB_TOP_BUILD)/2_2_pins.odb: $(BTB_TOP_BUILD)/2_1_floorplan.odb $(BTB_TOP_FLOW)/pins.tcl
	$(call BTB_TOP_STAGE,pins,2_2_pins)

$(BTB_TOP_BUILD)/3_pdn.odb: $(BTB_TOP_BUILD)/2_2_pins.odb $(BTB_TOP_FLOW)/pdn.tcl
	$(call BTB_TOP_STAGE,pdn,3_pdn)

$(BTB_TOP_BUILD)/4_place.odb: $(BTB_TOP_BUILD)/3_pdn.odb $(BTB_TOP_FLOW)/place.tcl $(BTB_TOP_FLOW)/pins.tcl $(BTB_TOP_SDC)
	$(call BTB_TOP_STAGE,place,4_place)

# The picture needs Qt, drawn offscreen
$(BTB_TOP_BUILD)/reports/4_place.rpt: $(BTB_TOP_BUILD)/4_place.odb $(BTB_TOP_FLOW)/report.tcl $(BTB_TOP_FLOW)/image.tcl
	$(call BTB_TOP_STAGE,report,4_place_report)
	export QT_QPA_PLATFORM=offscreen; $(call BTB_TOP_STAGE,image,4_place_image)
	cp $(BTB_TOP_BUILD)/logs/4_place_report.log $@

btb_top-clean:
	rm -rf $(BTB_TOP_BUILD)
