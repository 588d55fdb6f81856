# =============================================================================
# stages.mk : btb_way stages from synthesis to GDS
# =============================================================================

BTB_WAY_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BTB_WAY_ROOT    := $(abspath $(BTB_WAY_FLOW)/../..)
BTB_WAY_BUILD   ?= $(BTB_WAY_ROOT)/build/btb_way
BTB_WAY_ORFS    := $(BTB_WAY_ROOT)/build/flow
# Every stage runs on 8 threads; the router's results repeat only at a
# fixed count
BTB_WAY_THREADS := 8

# The platform sets DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
BTB_WAY_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

BTB_WAY_ORFS_ARGS = -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(BTB_WAY_FLOW)/config.mk \
                    WORK_HOME=$(BTB_WAY_ORFS) \
                    NUM_CORES=$(BTB_WAY_THREADS) \
                    'DONT_USE_CELLS=$(BTB_WAY_DONT_USE)'

BTB_WAY_RTL := $(addprefix $(BTB_WAY_ROOT)/rtl/, \
                 btb_pkg.sv btb_clock_gate.sv btb_tag_ram.sv btb_target_ram.sv \
                 btb_valid_bank.sv btb_way_compare.sv btb_way_merge.sv btb_way.sv)
BTB_WAY_SDC := $(addprefix $(BTB_WAY_ROOT)/constraints/btb_way_, common.sdc func.sdc)

BTB_WAY_STAGE = cd $(BTB_WAY_ROOT) && mkdir -p $(BTB_WAY_BUILD)/logs && \
                STAGE=$(1) THREADS=$(BTB_WAY_THREADS) BUILD_DIR=$(BTB_WAY_BUILD) DONT_USE_CELLS='$(BTB_WAY_DONT_USE)' openroad -threads $(BTB_WAY_THREADS) -no_init -exit $(BTB_WAY_FLOW)/run_stage.tcl \
                  > $(BTB_WAY_BUILD)/logs/$(2).log 2>&1 || { tail -30 $(BTB_WAY_BUILD)/logs/$(2).log; exit 1; }; \
                grep '^Stage' $(BTB_WAY_BUILD)/logs/$(2).log

.PHONY: btb_way-synth btb_way-floorplan btb_way-pdn btb_way-place btb_way-scan btb_way-cts \
        btb_way-route btb_way-eco btb_way-trim btb_way-ir-sources btb_way-repair btb_way-final btb_way-report btb_way-views btb_way-clean

btb_way-synth:     $(BTB_WAY_BUILD)/1_synth.v
btb_way-floorplan: $(BTB_WAY_BUILD)/2_floorplan.odb
btb_way-pdn:       $(BTB_WAY_BUILD)/3_pdn.odb
btb_way-place:     $(BTB_WAY_BUILD)/4_place.odb $(BTB_WAY_BUILD)/4_place.png
btb_way-scan:      $(BTB_WAY_BUILD)/4_scan.odb
btb_way-cts:       $(BTB_WAY_BUILD)/5_cts.odb
btb_way-route:     $(BTB_WAY_BUILD)/5_route.odb
btb_way-eco:       $(BTB_WAY_BUILD)/5_eco.odb
btb_way-trim:      $(BTB_WAY_BUILD)/5_trim.odb
btb_way-repair:    $(BTB_WAY_BUILD)/5_repair.odb
btb_way-final:     $(BTB_WAY_BUILD)/6_final.gds $(BTB_WAY_BUILD)/6_final.png
btb_way-report:    $(BTB_WAY_BUILD)/reports/6_final.rpt
btb_way-views:     $(BTB_WAY_BUILD)/views/btb_way.lef

# -----------------------------------------------------------------------------
# Synthesis in ORFS
# -----------------------------------------------------------------------------

# ORFS tracks only its own inputs, so its results are cleared whenever this
# rule runs
$(BTB_WAY_BUILD)/1_synth.v: $(BTB_WAY_RTL) $(BTB_WAY_FLOW)/config.mk
	mkdir -p $(BTB_WAY_BUILD)/logs
	$(MAKE) $(BTB_WAY_ORFS_ARGS) clean_synth
	TMPDIR=/tmp /usr/bin/time -f "Stage synth: %e s on $(BTB_WAY_THREADS) threads" \
	  $(MAKE) $(BTB_WAY_ORFS_ARGS) $(BTB_WAY_ORFS)/results/asap7/btb_way/base/1_2_yosys.v \
	  > $(BTB_WAY_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BTB_WAY_BUILD)/logs/1_synth.log; exit 1; }
	tail -1 $(BTB_WAY_BUILD)/logs/1_synth.log
	cp $(BTB_WAY_ORFS)/results/asap7/btb_way/base/1_2_yosys.v $@
	cp $(BTB_WAY_ORFS)/reports/asap7/btb_way/base/synth_stat.txt $(BTB_WAY_BUILD)/1_synth_stat.txt

# -----------------------------------------------------------------------------
# OpenROAD stages
# -----------------------------------------------------------------------------

$(BTB_WAY_BUILD)/2_floorplan.odb: $(BTB_WAY_BUILD)/1_synth.v $(addprefix $(BTB_WAY_FLOW)/, run_stage.tcl floorplan.tcl macros.tcl pins.tcl)
	$(call BTB_WAY_STAGE,floorplan,2_floorplan)

$(BTB_WAY_BUILD)/3_pdn.odb: $(BTB_WAY_BUILD)/2_floorplan.odb $(BTB_WAY_FLOW)/pdn.tcl
	$(call BTB_WAY_STAGE,pdn,3_pdn)

$(BTB_WAY_BUILD)/4_place.odb: $(BTB_WAY_BUILD)/3_pdn.odb $(BTB_WAY_FLOW)/place.tcl $(BTB_WAY_SDC)
	$(call BTB_WAY_STAGE,place,4_place)

$(BTB_WAY_BUILD)/4_scan.odb: $(BTB_WAY_BUILD)/4_place.odb $(BTB_WAY_FLOW)/scan.tcl
	$(call BTB_WAY_STAGE,scan,4_scan)

$(BTB_WAY_BUILD)/5_cts.odb: $(BTB_WAY_BUILD)/4_scan.odb $(BTB_WAY_FLOW)/cts.tcl $(BTB_WAY_FLOW)/clock_arrivals.tcl \
                            $(BTB_WAY_FLOW)/far_leaves.tcl
	$(call BTB_WAY_STAGE,cts,5_cts)

$(BTB_WAY_BUILD)/5_route.odb: $(BTB_WAY_BUILD)/5_cts.odb $(BTB_WAY_FLOW)/route.tcl
	$(call BTB_WAY_STAGE,route,5_route)

# Trial stage, outside the chain: cells at the router's last markers are
# spread and their nets routed again (runs/btb_way_route.rst, section 4)
$(BTB_WAY_BUILD)/5_repair.odb: $(BTB_WAY_BUILD)/5_route.odb $(BTB_WAY_FLOW)/repair.tcl
	$(call BTB_WAY_STAGE,repair,5_repair)

# Threshold swaps on the routed database, from its extracted parasitics.
# The swaps keep every footprint, so the routes stand.
$(BTB_WAY_BUILD)/5_route.spef: $(BTB_WAY_BUILD)/5_route.odb $(BTB_WAY_FLOW)/extract.tcl
	$(call BTB_WAY_STAGE,extract,5_extract)

$(BTB_WAY_BUILD)/5_eco.odb: $(BTB_WAY_BUILD)/5_route.spef $(BTB_WAY_FLOW)/eco.tcl $(BTB_WAY_FLOW)/../eco_route.tcl $(BTB_WAY_FLOW)/clock_arrivals.tcl
	$(call BTB_WAY_STAGE,eco,5_eco)

# Flavour swaps on the ECO stage's result, extracted afresh
$(BTB_WAY_BUILD)/5_trim.odb: $(BTB_WAY_BUILD)/5_eco.odb $(BTB_WAY_FLOW)/trim.tcl $(BTB_WAY_FLOW)/trim_apply.tcl
	$(call BTB_WAY_STAGE,trim,5_trim)
	$(call BTB_WAY_STAGE,trim_apply,5_trim_apply)

# The final stage writes the database, the DEF and the GDS together
$(BTB_WAY_BUILD)/6_final.gds: $(BTB_WAY_BUILD)/5_trim.odb $(BTB_WAY_FLOW)/final.tcl
	$(call BTB_WAY_STAGE,final,6_final)

$(BTB_WAY_BUILD)/reports/6_final.rpt: $(BTB_WAY_BUILD)/6_final.gds $(BTB_WAY_FLOW)/report.tcl
	$(call BTB_WAY_STAGE,report,6_report)

# Feed points of the partition's drop analysis, where the top's M6 straps
# cross its M5 straps. The result is committed with the configuration.
btb_way-ir-sources: $(BTB_WAY_BUILD)/3_pdn.odb
	cd $(BTB_WAY_ROOT) && WAY_DB=$< SOURCES_TOML=signoff/btb_way.power.toml \
	  openroad -no_init -no_splash -exit scripts/way_ir_sources.tcl < /dev/null

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------

# One session a corner, so that each view keeps its own clock-to-output.
# Continuous integration never routes and takes VIEW_SOURCE=4_place.
VIEW_SOURCE ?= 6_final

$(BTB_WAY_BUILD)/views/btb_way.lef: $(BTB_WAY_BUILD)/$(VIEW_SOURCE).odb $(BTB_WAY_FLOW)/views.tcl \
                                    $(BTB_WAY_ROOT)/constraints/btb_way_views.sdc
	mkdir -p $(BTB_WAY_BUILD)/views $(BTB_WAY_BUILD)/logs
	cd $(BTB_WAY_ROOT) && for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) BUILD_DIR=$(BTB_WAY_BUILD) \
	    openroad -threads $(BTB_WAY_THREADS) -no_init -exit $(BTB_WAY_FLOW)/views.tcl \
	    > $(BTB_WAY_BUILD)/logs/views_$$corner.log 2>&1 < /dev/null \
	    || { tail -30 $(BTB_WAY_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep '^View' $(BTB_WAY_BUILD)/logs/views_$$corner.log; \
	done

# The picture needs the GUI, which draws off screen without a display
$(BTB_WAY_BUILD)/4_place.png: $(BTB_WAY_BUILD)/4_place.odb $(BTB_WAY_FLOW)/image.tcl
	cd $(BTB_WAY_ROOT) && BUILD_DIR=$(BTB_WAY_BUILD) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(BTB_WAY_THREADS) $(BTB_WAY_FLOW)/image.tcl \
	  > $(BTB_WAY_BUILD)/logs/4_place_image.log 2>&1
	test -s $@

$(BTB_WAY_BUILD)/6_final.png: $(BTB_WAY_BUILD)/6_final.gds $(BTB_WAY_FLOW)/image.tcl
	cd $(BTB_WAY_ROOT) && BUILD_DIR=$(BTB_WAY_BUILD) IMAGE_STAGE=6_final IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(BTB_WAY_THREADS) $(BTB_WAY_FLOW)/image.tcl \
	  > $(BTB_WAY_BUILD)/logs/6_final_image.log 2>&1
	test -s $@

btb_way-clean:
	rm -rf $(BTB_WAY_BUILD) $(BTB_WAY_ORFS)/results/asap7/btb_way $(BTB_WAY_ORFS)/logs/asap7/btb_way $(BTB_WAY_ORFS)/objects/asap7/btb_way $(BTB_WAY_ORFS)/reports/asap7/btb_way
