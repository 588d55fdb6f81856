# =============================================================================
# stages.mk : btb_top stages from synthesis to GDS
# =============================================================================

BTB_TOP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTB_TOP_ROOT    := $(abspath $(BTB_TOP_FLOW)/../..)
BTB_TOP_BUILD   ?= $(BTB_TOP_ROOT)/build/btb_top
BTB_TOP_ORFS    := $(BTB_TOP_BUILD)/orfs
# Every stage runs on 8 threads; the router's results repeat only at a
# fixed count
BTB_TOP_THREADS := 8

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

# The partition's views and stream, written by its own flow
BTB_TOP_VIEWS   ?= $(BTB_TOP_ROOT)/build/btb_way/views
BTB_TOP_WAY_GDS ?= $(BTB_TOP_ROOT)/build/btb_way/6_final.gds

BTB_TOP_STAGE = cd $(BTB_TOP_ROOT) && mkdir -p $(BTB_TOP_BUILD)/logs && \
                STAGE=$(1) THREADS=$(BTB_TOP_THREADS) BUILD_DIR=$(BTB_TOP_BUILD) WAY_VIEWS=$(BTB_TOP_VIEWS) WAY_GDS=$(BTB_TOP_WAY_GDS) openroad -threads $(BTB_TOP_THREADS) -no_init -no_splash -exit $(BTB_TOP_FLOW)/run_stage.tcl \
                  > $(BTB_TOP_BUILD)/logs/$(2).log 2>&1 < /dev/null || { tail -30 $(BTB_TOP_BUILD)/logs/$(2).log; exit 1; }; \
                grep '^Stage' $(BTB_TOP_BUILD)/logs/$(2).log

.PHONY: FORCE btb_top-synth btb_top-views btb_top-floorplan btb_top-pins btb_top-pdn btb_top-place btb_top-report \
        btb_top-scan btb_top-cts btb_top-route btb_top-eco btb_top-final btb_top-final-report btb_top-picture btb_top-clean

btb_top-synth:     $(BTB_TOP_BUILD)/1_synth.v
btb_top-floorplan: $(BTB_TOP_BUILD)/2_1_floorplan.odb
btb_top-pins:      $(BTB_TOP_BUILD)/2_2_pins.odb
btb_top-pdn:       $(BTB_TOP_BUILD)/3_pdn.odb
btb_top-place:     $(BTB_TOP_BUILD)/4_place.odb
btb_top-report:    $(BTB_TOP_BUILD)/reports/4_place.rpt
btb_top-scan:      $(BTB_TOP_BUILD)/4_scan.odb
btb_top-cts:       $(BTB_TOP_BUILD)/5_cts.odb
btb_top-route:     $(BTB_TOP_BUILD)/5_route.odb
btb_top-eco:       $(BTB_TOP_BUILD)/5_eco.odb
btb_top-final:     $(BTB_TOP_BUILD)/6_final.gds
btb_top-final-report: $(BTB_TOP_BUILD)/reports/6_final.rpt
btb_top-picture:   $(BTB_TOP_ROOT)/runs/btb_top_final.png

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
	  > $(BTB_TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BTB_TOP_BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(BTB_TOP_BUILD)/logs/1_synth.log
	perl -0pe 's/\bbtb_way\s+#\((?:[^()]|\([^()]*\))*\)\s*/btb_way /g' $(BTB_TOP_ORFS_OUT)/1_2_yosys.v > $@
	cp $(BTB_TOP_ORFS)/reports/asap7/btb_top/base/synth_stat.txt $(BTB_TOP_BUILD)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------

# The top takes the partition's views as they stand and never builds the
# partition itself. The stamp changes only with their content, so a new
# set of views restarts the top at its floorplan. btb_top-views is kept for
# the callers of the former rule.
btb_top-views: btb_way-views

$(BTB_TOP_BUILD)/views.stamp: FORCE
	@mkdir -p $(BTB_TOP_BUILD)
	@test -f $(BTB_TOP_VIEWS)/btb_way.lef || { echo "No partition views in $(BTB_TOP_VIEWS): make btb_way-views first"; exit 1; }
	@cat $(BTB_TOP_VIEWS)/btb_way.lef $(BTB_TOP_VIEWS)/btb_way_*.lib | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The partition's stream is merged when it exists, under the same rule
$(BTB_TOP_BUILD)/way_gds.stamp: FORCE
	@mkdir -p $(BTB_TOP_BUILD)
	@{ test -f $(BTB_TOP_WAY_GDS) && md5sum < $(BTB_TOP_WAY_GDS) || echo none; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

# -----------------------------------------------------------------------------
# OpenROAD stages
# -----------------------------------------------------------------------------

$(BTB_TOP_BUILD)/2_1_floorplan.odb: $(BTB_TOP_BUILD)/1_synth.v $(BTB_TOP_BUILD)/views.stamp \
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

$(BTB_TOP_BUILD)/4_scan.odb: $(BTB_TOP_BUILD)/4_place.odb $(BTB_TOP_FLOW)/scan.tcl
	$(call BTB_TOP_STAGE,scan,4_scan)

$(BTB_TOP_BUILD)/5_cts.odb: $(BTB_TOP_BUILD)/4_scan.odb $(BTB_TOP_FLOW)/cts.tcl $(BTB_TOP_FLOW)/loop.tcl
	$(call BTB_TOP_STAGE,cts,5_cts)

$(BTB_TOP_BUILD)/5_route.odb: $(BTB_TOP_BUILD)/5_cts.odb $(BTB_TOP_FLOW)/route.tcl
	$(call BTB_TOP_STAGE,route,5_route)

$(BTB_TOP_BUILD)/5_route.spef: $(BTB_TOP_BUILD)/5_route.odb $(BTB_TOP_FLOW)/extract.tcl
	$(call BTB_TOP_STAGE,extract,5_route_extract)

# Threshold swaps on the extracted routing, for the last few ps
$(BTB_TOP_BUILD)/5_eco.odb: $(BTB_TOP_BUILD)/5_route.odb $(BTB_TOP_BUILD)/5_route.spef $(BTB_TOP_FLOW)/eco.tcl $(BTB_TOP_FLOW)/../eco_route.tcl
	$(call BTB_TOP_STAGE,eco,5_eco)

# Slew on the ECO stage's database: the final revision's slew step
# (eco/top_slew.tcl) without its loop swaps and partition clock buffer
# sizes. The ECO stage mends slew at the partition inputs only, and the
# routed top can have a top cell's input over the limit too. A flavour swap
# keeps every wire; a resized cell is routed again in the apply session,
# and the step fails where that route leaves markers.
BTB_TOP_SLEW = cd $(BTB_TOP_ROOT) && \
               SLEW_STEP=$(1) SLEW_SOURCE=5_eco SLEW_EDIT_FILES= THREADS=$(BTB_TOP_THREADS) BUILD_DIR=$(BTB_TOP_BUILD) \
               WAY_VIEWS=$(BTB_TOP_VIEWS) openroad -threads $(BTB_TOP_THREADS) -no_init -exit $(BTB_TOP_ROOT)/eco/top_slew.tcl \
                 > $(BTB_TOP_BUILD)/logs/5_slew_$(1).log 2>&1 < /dev/null \
                 || { tail -30 $(BTB_TOP_BUILD)/logs/5_slew_$(1).log; exit 1; }; \
               grep -E '^(Before|After|Slew|Chosen|Fix|Stage|ECO route)' $(BTB_TOP_BUILD)/logs/5_slew_$(1).log

$(BTB_TOP_BUILD)/5_slew.odb: $(BTB_TOP_BUILD)/5_eco.odb $(BTB_TOP_ROOT)/eco/top_slew.tcl $(BTB_TOP_FLOW)/../eco_route.tcl
	$(call BTB_TOP_SLEW,choose)
	$(call BTB_TOP_SLEW,apply)
	@if [ -f $(BTB_TOP_BUILD)/reports/5_slew_drc.rpt ] && grep -q 'violation type' $(BTB_TOP_BUILD)/reports/5_slew_drc.rpt; then \
	  echo "Slew step: the route of the resized cells left markers ($(BTB_TOP_BUILD)/reports/5_slew_drc.rpt)"; \
	  rm -f $@; exit 1; \
	fi

# The final stage writes the database, the DEF, the netlist and the GDS
# together
$(BTB_TOP_BUILD)/6_final.gds: $(BTB_TOP_BUILD)/5_slew.odb $(BTB_TOP_FLOW)/final.tcl $(BTB_TOP_BUILD)/way_gds.stamp
	export STAGE_INPUT=5_slew.odb; $(call BTB_TOP_STAGE,final,6_final)

$(BTB_TOP_BUILD)/reports/6_final.rpt: $(BTB_TOP_BUILD)/6_final.gds $(BTB_TOP_FLOW)/final_report.tcl
	$(call BTB_TOP_STAGE,final_report,6_final_report)
	cat $@

# The run record keeps the picture under 400 kB
$(BTB_TOP_ROOT)/runs/btb_top_final.png: $(BTB_TOP_BUILD)/6_final.gds $(BTB_TOP_FLOW)/image.tcl
	export QT_QPA_PLATFORM=offscreen; $(call BTB_TOP_STAGE,picture,6_final_image)
	test $$(stat -c %s $(BTB_TOP_BUILD)/reports/6_final.png) -lt 400000
	cp $(BTB_TOP_BUILD)/reports/6_final.png $@

btb_top-clean:
	rm -rf $(BTB_TOP_BUILD)
