# =============================================================================
# layout.mk : final revision's layout on the base revision's database
# =============================================================================

# Included at the end of eco.mk, after the stages of both levels. The first
# stage of each level links the final netlist and reads the base's outline,
# rows, tracks, pins, macros, taps, blockages and grid from a base database
# (floorplan_from_base.tcl); check_floorplan.tcl must then find it identical
# to the base. The base's own stage scripts take it from there, unchanged,
# with BUILD_DIR pointing at the final revision's folder.

# Base databases. The partition's pins, macros, taps and grid are all made
# by its pdn stage, and no later stage moves them. The top places its pins
# again in its place stage, so its pins are first final in 4_place.odb,
# whose floorplan and grid are those of its 3_pdn.odb.
ECO_WAY_BASE_DB ?= $(ECO_ROOT)/build/btb_way/3_pdn.odb
ECO_TOP_BASE_DB ?= $(ECO_ROOT)/build/btb_top/4_place.odb

# Netlists from eco-synth, build folders, and the partition's views and
# stream for the top
ECO_WAY_NETLIST ?= $(ECO_BUILD)/btb_way/1_synth.v
ECO_TOP_NETLIST ?= $(ECO_BUILD)/btb_top/1_synth.v
ECO_WAY_BUILD   ?= $(ECO_BUILD)/btb_way
ECO_TOP_BUILD   ?= $(ECO_BUILD)/btb_top
ECO_TOP_VIEWS   ?= $(ECO_WAY_BUILD)/views
ECO_TOP_WAY_GDS ?= $(ECO_WAY_BUILD)/6_final.gds

# The base's thread counts, which BTB_WAY_THREADS and BTB_TOP_THREADS on
# make's command line change for both revisions
ECO_WAY_THREADS ?= $(BTB_WAY_THREADS)
ECO_TOP_THREADS ?= $(BTB_TOP_THREADS)

# Pin moved by one M5 track in the check's fault case, and the database that
# eco-*-check-stage compares with the base
ECO_FAULT_PIN    ?= clk
ECO_CHECK_SOURCE ?= 6_final

ECO_ROAD = openroad -no_init -no_splash -exit

.PHONY: eco-btb_way-floorplan eco-btb_way-check eco-btb_way-check-stage eco-btb_way-check-fault eco-btb_way-place eco-btb_way-scan \
        eco-btb_way-cts eco-btb_way-route eco-btb_way-eco eco-btb_way-final eco-btb_way-report eco-btb_way-views \
        eco-btb_top-floorplan eco-btb_top-check eco-btb_top-check-stage eco-btb_top-check-fault eco-btb_top-place eco-btb_top-scan \
        eco-btb_top-cts eco-btb_top-route eco-btb_top-eco eco-btb_top-final eco-btb_top-final-report \
        eco-btb_way-picture eco-btb_top-picture

eco-btb_way-floorplan:   $(ECO_WAY_BUILD)/reports/eco_floorplan.rpt
eco-btb_way-place:       $(ECO_WAY_BUILD)/4_place.odb
eco-btb_way-scan:        $(ECO_WAY_BUILD)/4_scan.odb
eco-btb_way-cts:         $(ECO_WAY_BUILD)/5_cts.odb
eco-btb_way-route:       $(ECO_WAY_BUILD)/5_route.odb
eco-btb_way-eco:         $(ECO_WAY_BUILD)/5_eco.odb
eco-btb_way-final:       $(ECO_WAY_BUILD)/6_final.gds
eco-btb_way-report:      $(ECO_WAY_BUILD)/reports/6_final.rpt
eco-btb_way-views:       $(ECO_WAY_BUILD)/views/btb_way.lef
eco-btb_top-floorplan:   $(ECO_TOP_BUILD)/reports/eco_floorplan.rpt
eco-btb_top-place:       $(ECO_TOP_BUILD)/4_place.odb
eco-btb_top-scan:        $(ECO_TOP_BUILD)/4_scan.odb
eco-btb_top-cts:         $(ECO_TOP_BUILD)/5_cts.odb
eco-btb_top-route:       $(ECO_TOP_BUILD)/5_route.odb
eco-btb_top-eco:         $(ECO_TOP_BUILD)/5_eco.odb
eco-btb_top-final:       $(ECO_TOP_BUILD)/6_final.gds
eco-btb_top-final-report: $(ECO_TOP_BUILD)/reports/6_final.rpt
eco-btb_way-picture:     $(ECO_ROOT)/runs/final_btb_way.png
eco-btb_top-picture:     $(ECO_ROOT)/runs/final_btb_top.png

# eco-synth writes each netlist together with its cell report
$(ECO_BUILD)/btb_way/1_synth.v: $(ECO_BUILD)/btb_way/1_synth_stat.txt ;
$(ECO_BUILD)/btb_top/1_synth.v: $(ECO_BUILD)/btb_top/1_synth_stat.txt ;

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The base's databases, views and streams are never prerequisites, since
# make would then rebuild the base from here. Each input is taken as it
# stands through a stamp of its content instead, which changes only when the
# input does and then restarts the level. Inputs that this file builds
# (eco-synth's netlists, the final partition's views and stream) are also
# prerequisites of their stamps when they are the defaults.
ECO_STAMP = mkdir -p $(dir $(1)) && \
            for file in $(2); do test -f $$file || { echo "$$file does not exist: $(3)"; exit 1; }; done && \
            md5sum $(2) > $(1).new && { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

ECO_BUILT_IF = $(if $(filter $(1),$(2)),$(3))

.PHONY: ECO_FORCE
ECO_FORCE:

$(ECO_WAY_BUILD)/base_db.stamp: ECO_FORCE
	@$(call ECO_STAMP,$@,$(ECO_WAY_BASE_DB),make the base through btb_way-pdn first)

$(ECO_TOP_BUILD)/base_db.stamp: ECO_FORCE
	@$(call ECO_STAMP,$@,$(ECO_TOP_BASE_DB),make the base through btb_top-place first)

$(ECO_WAY_BUILD)/netlist.stamp: ECO_FORCE $(call ECO_BUILT_IF,$(ECO_BUILD)/btb_way/1_synth.v,$(ECO_WAY_NETLIST),$(ECO_WAY_NETLIST))
	@$(call ECO_STAMP,$@,$(ECO_WAY_NETLIST),make eco-synth first)

$(ECO_TOP_BUILD)/netlist.stamp: ECO_FORCE $(call ECO_BUILT_IF,$(ECO_BUILD)/btb_top/1_synth.v,$(ECO_TOP_NETLIST),$(ECO_TOP_NETLIST))
	@$(call ECO_STAMP,$@,$(ECO_TOP_NETLIST),make eco-synth first)

$(ECO_TOP_BUILD)/views.stamp: ECO_FORCE $(call ECO_BUILT_IF,$(ECO_WAY_BUILD)/views,$(ECO_TOP_VIEWS),$(ECO_WAY_BUILD)/views/btb_way.lef)
	@$(call ECO_STAMP,$@,$(addprefix $(ECO_TOP_VIEWS)/,btb_way.lef btb_way_ss.lib btb_way_tt.lib btb_way_ff.lib),make eco-btb_way-views first)

$(ECO_TOP_BUILD)/way_gds.stamp: ECO_FORCE $(call ECO_BUILT_IF,$(ECO_WAY_BUILD)/6_final.gds,$(ECO_TOP_WAY_GDS),$(ECO_TOP_WAY_GDS))
	@$(call ECO_STAMP,$@,$(ECO_TOP_WAY_GDS),make eco-btb_way-final first)

# -----------------------------------------------------------------------------
# First stage and its check, either level
# -----------------------------------------------------------------------------

# Level, build folder, netlist, base database, threads, views
ECO_FROM_BASE = cd $(ECO_ROOT) && mkdir -p $(2)/logs $(2)/reports && \
                ECO_LEVEL=$(1) BUILD_DIR=$(2) ECO_NETLIST=$(3) ECO_BASE_DB=$(4) THREADS=$(5) WAY_VIEWS=$(6) \
                  openroad -threads $(5) -no_init -no_splash -exit $(ECO_DIR)/floorplan_from_base.tcl \
                  > $(2)/logs/3_eco_floorplan.log 2>&1 < /dev/null || { tail -30 $(2)/logs/3_eco_floorplan.log; exit 1; }; \
                grep -E '^(Base|Stage)' $(2)/logs/3_eco_floorplan.log

# Database, base database, report, and 1 where none of the final netlist's
# cells may be placed yet. The report is kept only when every item is
# identical, so that no later stage starts from a floorplan that differs.
ECO_CHECK = cd $(ECO_ROOT) && mkdir -p $(dir $(3)) && \
            ECO_DB=$(1) ECO_BASE_DB=$(2) ECO_CHECK_UNPLACED=$(4) $(ECO_ROAD) $(ECO_DIR)/check_floorplan.tcl \
              < /dev/null > $(3).log 2>&1; status=$$?; \
            grep -E '^(pass|FAIL|floorplan|      )' $(3).log; \
            if [ $$status -eq 0 ] && grep -q '^floorplan pass' $(3).log; then mv $(3).log $(3); \
            else echo "floorplan check failed (exit $$status), see $(3).log"; exit 1; fi

# Database, base database, folder. A copy with one pin moved by one M5
# track must fail on its pins and on nothing else.
ECO_CHECK_FAULT = cd $(ECO_ROOT) && mkdir -p $(3)/logs && \
                  ECO_DB=$(1) ECO_FAULT_DB=$(3)/fault_pin_moved.odb ECO_FAULT_PIN=$(ECO_FAULT_PIN) \
                    $(ECO_ROAD) $(ECO_DIR)/fault_pin_moved.tcl < /dev/null > $(3)/logs/fault_pin_moved.log 2>&1 \
                    || { tail -20 $(3)/logs/fault_pin_moved.log; exit 1; }; \
                  grep '^Fault' $(3)/logs/fault_pin_moved.log; \
                  if ECO_DB=$(3)/fault_pin_moved.odb ECO_BASE_DB=$(2) $(ECO_ROAD) $(ECO_DIR)/check_floorplan.tcl \
                       < /dev/null > $(3)/logs/check_fault.log 2>&1; then \
                    echo "FAIL  the check passed the copy with $(ECO_FAULT_PIN) moved"; exit 1; fi; \
                  grep -E '^(FAIL|      )' $(3)/logs/check_fault.log; \
                  failed=$$(grep '^FAIL ' $(3)/logs/check_fault.log | awk '{print $$2}' | tr '\n' ' '); \
                  if [ "$$failed" = "pins " ]; then echo "fail  the copy with $(ECO_FAULT_PIN) moved, on its pins only, as it must"; \
                  else echo "FAIL  the copy failed on '$$failed', not on its pins alone"; exit 1; fi

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

ECO_WAY_STAGE = cd $(ECO_ROOT) && mkdir -p $(ECO_WAY_BUILD)/logs && \
                STAGE=$(1) THREADS=$(ECO_WAY_THREADS) BUILD_DIR=$(ECO_WAY_BUILD) DONT_USE_CELLS='$(BTB_WAY_DONT_USE)' \
                  openroad -threads $(ECO_WAY_THREADS) -no_init -exit $(BTB_WAY_FLOW)/run_stage.tcl \
                  > $(ECO_WAY_BUILD)/logs/$(2).log 2>&1 < /dev/null || { tail -30 $(ECO_WAY_BUILD)/logs/$(2).log; exit 1; }; \
                grep '^Stage' $(ECO_WAY_BUILD)/logs/$(2).log

$(ECO_WAY_BUILD)/3_pdn.odb: $(ECO_WAY_BUILD)/netlist.stamp $(ECO_WAY_BUILD)/base_db.stamp $(ECO_DIR)/floorplan_from_base.tcl
	$(call ECO_FROM_BASE,btb_way,$(ECO_WAY_BUILD),$(ECO_WAY_NETLIST),$(ECO_WAY_BASE_DB),$(ECO_WAY_THREADS),)

# The gate of the place stage. eco-btb_way-check runs the same check again
# into a report of its own, which starts no stage.
$(ECO_WAY_BUILD)/reports/eco_floorplan.rpt: $(ECO_WAY_BUILD)/3_pdn.odb $(ECO_WAY_BUILD)/base_db.stamp $(ECO_DIR)/check_floorplan.tcl
	$(call ECO_CHECK,$<,$(ECO_WAY_BASE_DB),$@,1)

eco-btb_way-check: $(ECO_WAY_BUILD)/3_pdn.odb $(ECO_WAY_BUILD)/base_db.stamp
	$(call ECO_CHECK,$<,$(ECO_WAY_BASE_DB),$(ECO_WAY_BUILD)/reports/eco_floorplan_again.rpt,1)

# A later database of the final revision against the base, by default the
# finished one, which must have kept the floorplan, pins and grid
eco-btb_way-check-stage: $(ECO_WAY_BUILD)/$(ECO_CHECK_SOURCE).odb $(ECO_WAY_BUILD)/base_db.stamp
	$(call ECO_CHECK,$<,$(ECO_WAY_BASE_DB),$(ECO_WAY_BUILD)/reports/eco_floorplan_$(ECO_CHECK_SOURCE).rpt,0)

eco-btb_way-check-fault: $(ECO_WAY_BUILD)/3_pdn.odb $(ECO_WAY_BUILD)/base_db.stamp $(ECO_DIR)/fault_pin_moved.tcl
	$(call ECO_CHECK_FAULT,$<,$(ECO_WAY_BASE_DB),$(ECO_WAY_BUILD))

# The base's stages from here on, with the base's inputs
$(ECO_WAY_BUILD)/4_place.odb: $(ECO_WAY_BUILD)/reports/eco_floorplan.rpt $(BTB_WAY_FLOW)/place.tcl $(BTB_WAY_SDC)
	$(call ECO_WAY_STAGE,place,4_place)

$(ECO_WAY_BUILD)/4_scan.odb: $(ECO_WAY_BUILD)/4_place.odb $(BTB_WAY_FLOW)/scan.tcl
	$(call ECO_WAY_STAGE,scan,4_scan)

# The tree stage's helpers as the base's rule names them; far_leaves.tcl is
# taken where it exists
$(ECO_WAY_BUILD)/5_cts.odb: $(ECO_WAY_BUILD)/4_scan.odb $(BTB_WAY_FLOW)/cts.tcl $(BTB_WAY_FLOW)/clock_arrivals.tcl \
                            $(wildcard $(BTB_WAY_FLOW)/far_leaves.tcl)
	$(call ECO_WAY_STAGE,cts,5_cts)

$(ECO_WAY_BUILD)/5_route.odb: $(ECO_WAY_BUILD)/5_cts.odb $(BTB_WAY_FLOW)/route.tcl
	$(call ECO_WAY_STAGE,route,5_route)

$(ECO_WAY_BUILD)/5_route.spef: $(ECO_WAY_BUILD)/5_route.odb $(BTB_WAY_FLOW)/extract.tcl
	$(call ECO_WAY_STAGE,extract,5_extract)

$(ECO_WAY_BUILD)/5_eco.odb: $(ECO_WAY_BUILD)/5_route.spef $(BTB_WAY_FLOW)/eco.tcl $(BTB_WAY_FLOW)/../eco_route.tcl $(BTB_WAY_FLOW)/clock_arrivals.tcl
	$(call ECO_WAY_STAGE,eco,5_eco)

# The final revision adds a step after the base's ECO stage at each level:
# where that stage's route left markers, the database is rerouted in full
# from its guides in a session of its own (reroute.tcl), in place; the
# stage's own database is kept as 5_eco_markers.odb. The step's report is
# written last, so that it stands newer than the database.
ECO_REROUTE = cd $(ECO_ROOT) && \
              REROUTE_DB=$(1)/5_eco.odb REROUTE_REPORT=$(1)/reports/5_eco_drc.rpt \
              REROUTE_OUTPUT=$(1)/reports/5_eco_reroute_drc.rpt THREADS=$(2) \
                openroad -threads $(2) -no_init -exit $(ECO_DIR)/reroute.tcl \
                > $(1)/logs/5_eco_reroute.log 2>&1 < /dev/null || { tail -30 $(1)/logs/5_eco_reroute.log; exit 1; }; \
              grep -E '^(Reroute|Stage)' $(1)/logs/5_eco_reroute.log
# The final revision also adds one step to the base's trim: repeaters on the
# paths still short of setup once trimmed (eco/way_repeaters.tcl), whose
# database then stands as 5_trim.odb for the final stage. The trimmed
# database before it is kept as 5_trim_swapped.odb.
ECO_WAY_REPEATERS = cd $(ECO_ROOT) && \
                    REPEATER_STEP=$(1) THREADS=$(ECO_WAY_THREADS) BUILD_DIR=$(ECO_WAY_BUILD) \
                      openroad -threads $(ECO_WAY_THREADS) -no_init -exit $(ECO_DIR)/way_repeaters.tcl \
                      > $(ECO_WAY_BUILD)/logs/5_repeaters_$(1).log 2>&1 < /dev/null \
                      || { tail -30 $(ECO_WAY_BUILD)/logs/5_repeaters_$(1).log; exit 1; }; \
                    grep -E '^(Before|After|Path to|Repeater|Stage|ECO route)' $(ECO_WAY_BUILD)/logs/5_repeaters_$(1).log
$(ECO_WAY_BUILD)/reports/5_eco_reroute_drc.rpt: $(ECO_WAY_BUILD)/5_eco.odb $(ECO_DIR)/reroute.tcl
	$(call ECO_REROUTE,$(ECO_WAY_BUILD),$(ECO_WAY_THREADS))
$(ECO_WAY_BUILD)/5_trim.odb: $(ECO_WAY_BUILD)/5_eco.odb $(ECO_WAY_BUILD)/reports/5_eco_reroute_drc.rpt $(BTB_WAY_FLOW)/trim.tcl $(BTB_WAY_FLOW)/trim_apply.tcl \
                             $(ECO_DIR)/way_repeaters.tcl $(BTB_WAY_FLOW)/../eco_route.tcl
	$(call ECO_WAY_STAGE,trim,5_trim)
	$(call ECO_WAY_STAGE,trim_apply,5_trim_apply)
	$(call ECO_WAY_REPEATERS,choose)
	$(call ECO_WAY_REPEATERS,apply)
	cp $(ECO_WAY_BUILD)/5_trim.odb $(ECO_WAY_BUILD)/5_trim_swapped.odb
	mv $(ECO_WAY_BUILD)/5_repeaters.odb $(ECO_WAY_BUILD)/5_trim.odb

# Then slew and scan-input hold, which the base's closure stages after
# routing do not judge (way_fixes.tcl), on 5_trim.odb in place; the
# database before it is kept as 5_trim_repeated.odb, and the step's report
# is written last, so that it stands newer than the database.
ECO_WAY_FIXES = cd $(ECO_ROOT) && \
                FIX_STEP=$(1) THREADS=$(ECO_WAY_THREADS) BUILD_DIR=$(ECO_WAY_BUILD) \
                  openroad -threads $(ECO_WAY_THREADS) -no_init -exit $(ECO_DIR)/way_fixes.tcl \
                  > $(ECO_WAY_BUILD)/logs/5_fixes_$(1).log 2>&1 < /dev/null \
                  || { tail -30 $(ECO_WAY_BUILD)/logs/5_fixes_$(1).log; exit 1; }; \
                grep -E '^(Before|After|Slew|Scan|Fix|Stage|ECO route)' $(ECO_WAY_BUILD)/logs/5_fixes_$(1).log
$(ECO_WAY_BUILD)/reports/5_fixes.rpt: $(ECO_WAY_BUILD)/5_trim.odb $(ECO_DIR)/way_fixes.tcl $(BTB_WAY_FLOW)/../eco_route.tcl
	$(call ECO_WAY_FIXES,choose)
	$(call ECO_WAY_FIXES,apply)
	cp $(ECO_WAY_BUILD)/5_trim.odb $(ECO_WAY_BUILD)/5_trim_repeated.odb
	mv $(ECO_WAY_BUILD)/5_fixes.odb $(ECO_WAY_BUILD)/5_trim.odb
	grep -E '^(Before|After|Slew|Scan|Fix)' $(ECO_WAY_BUILD)/logs/5_fixes_choose.log $(ECO_WAY_BUILD)/logs/5_fixes_apply.log > $@
$(ECO_WAY_BUILD)/6_final.gds: $(ECO_WAY_BUILD)/5_trim.odb $(ECO_WAY_BUILD)/reports/5_fixes.rpt $(BTB_WAY_FLOW)/final.tcl
	$(call ECO_WAY_STAGE,final,6_final)

# The final stage writes the database together with the stream
$(ECO_WAY_BUILD)/6_final.odb: $(ECO_WAY_BUILD)/6_final.gds ;

$(ECO_WAY_BUILD)/reports/6_final.rpt: $(ECO_WAY_BUILD)/6_final.gds $(BTB_WAY_FLOW)/report.tcl
	$(call ECO_WAY_STAGE,report,6_report)

# One session a corner, as the base writes its views
$(ECO_WAY_BUILD)/views/btb_way.lef: $(ECO_WAY_BUILD)/$(VIEW_SOURCE).odb $(BTB_WAY_FLOW)/views.tcl \
                                    $(ECO_ROOT)/constraints/btb_way_views.sdc
	mkdir -p $(ECO_WAY_BUILD)/views $(ECO_WAY_BUILD)/logs
	cd $(ECO_ROOT) && for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) BUILD_DIR=$(ECO_WAY_BUILD) \
	    openroad -threads $(ECO_WAY_THREADS) -no_init -exit $(BTB_WAY_FLOW)/views.tcl \
	    > $(ECO_WAY_BUILD)/logs/views_$$corner.log 2>&1 < /dev/null \
	    || { tail -30 $(ECO_WAY_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep '^View' $(ECO_WAY_BUILD)/logs/views_$$corner.log; \
	done

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# Every stage runs through hold_pins.tcl, which keeps the base's pins where
# the place stage would place them again
ECO_TOP_STAGE = cd $(ECO_ROOT) && mkdir -p $(ECO_TOP_BUILD)/logs && \
                STAGE=$(1) THREADS=$(ECO_TOP_THREADS) BUILD_DIR=$(ECO_TOP_BUILD) WAY_VIEWS=$(ECO_TOP_VIEWS) \
                WAY_GDS=$(ECO_TOP_WAY_GDS) ECO_STAGE_SCRIPT=$(BTB_TOP_FLOW)/run_stage.tcl \
                  openroad -threads $(ECO_TOP_THREADS) -no_init -no_splash -exit $(ECO_DIR)/hold_pins.tcl \
                  > $(ECO_TOP_BUILD)/logs/$(2).log 2>&1 < /dev/null || { tail -30 $(ECO_TOP_BUILD)/logs/$(2).log; exit 1; }; \
                grep -E '^(Stage|Pins held)' $(ECO_TOP_BUILD)/logs/$(2).log

# The partition's abstract and slow view are read at the first stage, and
# every stage reads its views
$(ECO_TOP_BUILD)/3_pdn.odb: $(ECO_TOP_BUILD)/netlist.stamp $(ECO_TOP_BUILD)/base_db.stamp $(ECO_TOP_BUILD)/views.stamp \
                            $(ECO_DIR)/floorplan_from_base.tcl
	$(call ECO_FROM_BASE,btb_top,$(ECO_TOP_BUILD),$(ECO_TOP_NETLIST),$(ECO_TOP_BASE_DB),$(ECO_TOP_THREADS),$(ECO_TOP_VIEWS))

$(ECO_TOP_BUILD)/reports/eco_floorplan.rpt: $(ECO_TOP_BUILD)/3_pdn.odb $(ECO_TOP_BUILD)/base_db.stamp $(ECO_DIR)/check_floorplan.tcl
	$(call ECO_CHECK,$<,$(ECO_TOP_BASE_DB),$@,1)

eco-btb_top-check: $(ECO_TOP_BUILD)/3_pdn.odb $(ECO_TOP_BUILD)/base_db.stamp
	$(call ECO_CHECK,$<,$(ECO_TOP_BASE_DB),$(ECO_TOP_BUILD)/reports/eco_floorplan_again.rpt,1)

eco-btb_top-check-stage: $(ECO_TOP_BUILD)/$(ECO_CHECK_SOURCE).odb $(ECO_TOP_BUILD)/base_db.stamp
	$(call ECO_CHECK,$<,$(ECO_TOP_BASE_DB),$(ECO_TOP_BUILD)/reports/eco_floorplan_$(ECO_CHECK_SOURCE).rpt,0)

eco-btb_top-check-fault: $(ECO_TOP_BUILD)/3_pdn.odb $(ECO_TOP_BUILD)/base_db.stamp $(ECO_DIR)/fault_pin_moved.tcl
	$(call ECO_CHECK_FAULT,$<,$(ECO_TOP_BASE_DB),$(ECO_TOP_BUILD))

$(ECO_TOP_BUILD)/4_place.odb: $(ECO_TOP_BUILD)/reports/eco_floorplan.rpt $(ECO_DIR)/hold_pins.tcl \
                              $(BTB_TOP_FLOW)/place.tcl $(BTB_TOP_FLOW)/pins.tcl $(BTB_TOP_SDC)
	$(call ECO_TOP_STAGE,place,4_place)

$(ECO_TOP_BUILD)/4_scan.odb: $(ECO_TOP_BUILD)/4_place.odb $(BTB_TOP_FLOW)/scan.tcl
	$(call ECO_TOP_STAGE,scan,4_scan)

$(ECO_TOP_BUILD)/5_cts.odb: $(ECO_TOP_BUILD)/4_scan.odb $(BTB_TOP_FLOW)/cts.tcl $(BTB_TOP_FLOW)/loop.tcl
	$(call ECO_TOP_STAGE,cts,5_cts)

$(ECO_TOP_BUILD)/5_route.odb: $(ECO_TOP_BUILD)/5_cts.odb $(BTB_TOP_FLOW)/route.tcl
	$(call ECO_TOP_STAGE,route,5_route)

$(ECO_TOP_BUILD)/5_route.spef: $(ECO_TOP_BUILD)/5_route.odb $(BTB_TOP_FLOW)/extract.tcl
	$(call ECO_TOP_STAGE,extract,5_route_extract)

$(ECO_TOP_BUILD)/5_eco.odb: $(ECO_TOP_BUILD)/5_route.odb $(ECO_TOP_BUILD)/5_route.spef $(BTB_TOP_FLOW)/eco.tcl $(BTB_TOP_FLOW)/../eco_route.tcl
	$(call ECO_TOP_STAGE,eco,5_eco)

$(ECO_TOP_BUILD)/reports/5_eco_reroute_drc.rpt: $(ECO_TOP_BUILD)/5_eco.odb $(ECO_DIR)/reroute.tcl
	$(call ECO_REROUTE,$(ECO_TOP_BUILD),$(ECO_TOP_THREADS))
	cp $(ECO_TOP_BUILD)/5_eco.odb $(ECO_TOP_BUILD)/5_eco_rerouted.odb

# The final top adds a slew step on the rerouted database (top_slew.tcl),
# with flavour swaps on the redirect loop chosen flat (top_loop.tcl),
# which starts from 5_eco_rerouted.odb, so that it runs again from the same
# database whenever it runs, and whose result then stands as 5_eco.odb for
# the final stage. The reroute report is then dated after that database
# again, which it leads to, so that make does not reroute it once more.
ECO_TOP_SLEW = cd $(ECO_ROOT) && \
               SLEW_STEP=$(1) THREADS=$(ECO_TOP_THREADS) BUILD_DIR=$(ECO_TOP_BUILD) WAY_VIEWS=$(ECO_TOP_VIEWS) \
                 openroad -threads $(ECO_TOP_THREADS) -no_init -exit $(ECO_DIR)/top_slew.tcl \
                 > $(ECO_TOP_BUILD)/logs/5_slew_$(1).log 2>&1 < /dev/null \
                 || { tail -30 $(ECO_TOP_BUILD)/logs/5_slew_$(1).log; exit 1; }; \
               grep -E '^(Before|After|Slew|Chosen|Fix|Stage|ECO route)' $(ECO_TOP_BUILD)/logs/5_slew_$(1).log
ECO_TOP_LOOP = cd $(ECO_ROOT) && \
               LOOP_STEP=$(1) CHECK_CORNER=$(2) CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc BUILD_DIR=$(ECO_TOP_BUILD) \
               CHECK_TOP_NETLIST=$(ECO_TOP_BUILD)/5_slew_before.v CHECK_TOP_SPEF=$(ECO_TOP_BUILD)/5_slew_before.spef \
               CHECK_WAY_NETLIST=$(ECO_WAY_BUILD)/6_final.v CHECK_WAY_SPEF=$(ECO_WAY_BUILD)/6_final.spef \
                 sta -no_init -no_splash -threads 1 -exit $(ECO_DIR)/top_loop.tcl \
                 > $(ECO_TOP_BUILD)/logs/5_loop_$(1).log 2>&1 < /dev/null \
                 || { tail -30 $(ECO_TOP_BUILD)/logs/5_loop_$(1).log; exit 1; }; \
               grep -E '^(Loop|Stage)' $(ECO_TOP_BUILD)/logs/5_loop_$(1).log
ECO_TOP_PINS = cd $(ECO_ROOT) && \
               CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc BUILD_DIR=$(ECO_TOP_BUILD) \
               CHECK_TOP_NETLIST=$(ECO_TOP_BUILD)/5_slew_before.v CHECK_TOP_SPEF=$(ECO_TOP_BUILD)/5_slew_before.spef \
               CHECK_WAY_NETLIST=$(ECO_WAY_BUILD)/6_final.v CHECK_WAY_SPEF=$(ECO_WAY_BUILD)/6_final.spef \
                 sta -no_init -no_splash -threads 1 -exit $(ECO_DIR)/top_pins.tcl \
                 > $(ECO_TOP_BUILD)/logs/5_pins.log 2>&1 < /dev/null \
                 || { tail -30 $(ECO_TOP_BUILD)/logs/5_pins.log; exit 1; }; \
               grep -E '^(Pins: (worst|chosen|no)|Stage)' $(ECO_TOP_BUILD)/logs/5_pins.log
# A resized cell is routed by the ECO route in the apply session, which on
# this die goes over the whole die and can leave markers, as the ECO stage
# did; its database is then rerouted in full from its guides in a session of
# its own, as after the ECO stage (reroute.tcl; with no marker it is kept).
ECO_TOP_SLEW_REROUTE = cd $(ECO_ROOT) && \
               if [ -f $(ECO_TOP_BUILD)/reports/5_slew_drc.rpt ]; then \
                 REROUTE_DB=$(ECO_TOP_BUILD)/5_slew.odb REROUTE_REPORT=$(ECO_TOP_BUILD)/reports/5_slew_drc.rpt \
                 REROUTE_OUTPUT=$(ECO_TOP_BUILD)/reports/5_slew_reroute_drc.rpt THREADS=$(ECO_TOP_THREADS) \
                   openroad -threads $(ECO_TOP_THREADS) -no_init -exit $(ECO_DIR)/reroute.tcl \
                   > $(ECO_TOP_BUILD)/logs/5_slew_reroute.log 2>&1 < /dev/null \
                   || { tail -30 $(ECO_TOP_BUILD)/logs/5_slew_reroute.log; exit 1; }; \
               else \
                 echo "Reroute: no cell resized, no route in the slew step" > $(ECO_TOP_BUILD)/logs/5_slew_reroute.log; \
               fi; \
               grep -E '^(Reroute|Stage)' $(ECO_TOP_BUILD)/logs/5_slew_reroute.log
# The partition's report stage writes the extraction that the flat step reads.
# The partition clock buffers' sizes (top_pins.tcl) are chosen on the same
# netlist and extraction as the loop swaps, and made with them; the hold
# swaps (top_loop.tcl, hold_fix and hold_check) are chosen after both.
$(ECO_TOP_BUILD)/reports/5_slew.rpt: $(ECO_TOP_BUILD)/reports/5_eco_reroute_drc.rpt $(ECO_TOP_BUILD)/views.stamp $(ECO_TOP_BUILD)/way_gds.stamp \
                                     $(ECO_WAY_BUILD)/reports/6_final.rpt \
                                     $(ECO_DIR)/top_slew.tcl $(ECO_DIR)/top_loop.tcl $(ECO_DIR)/top_pins.tcl \
                                     $(ECO_ROOT)/scripts/flat_design.tcl $(BTB_TOP_FLOW)/../eco_route.tcl $(ECO_DIR)/reroute.tcl
	$(call ECO_TOP_SLEW,choose)
	$(call ECO_TOP_LOOP,setup,SS)
	$(call ECO_TOP_LOOP,hold,FF)
	$(call ECO_TOP_PINS)
	$(call ECO_TOP_LOOP,hold_fix,FF)
	$(call ECO_TOP_LOOP,hold_check,SS)
	$(call ECO_TOP_SLEW,apply)
	$(call ECO_TOP_SLEW_REROUTE)
	mv $(ECO_TOP_BUILD)/5_slew.odb $(ECO_TOP_BUILD)/5_eco.odb
	cp $(ECO_TOP_BUILD)/5_eco.odb $(ECO_TOP_BUILD)/5_eco_slewed.odb
	touch $(ECO_TOP_BUILD)/reports/5_eco_reroute_drc.rpt
	grep -E '^(Before|After|Slew|Chosen|Fix|ECO route|Loop|Pins|Reroute)' $(ECO_TOP_BUILD)/logs/5_slew_choose.log $(ECO_TOP_BUILD)/logs/5_loop_setup.log \
	  $(ECO_TOP_BUILD)/logs/5_loop_hold.log $(ECO_TOP_BUILD)/logs/5_pins.log \
	  $(ECO_TOP_BUILD)/logs/5_loop_hold_fix.log $(ECO_TOP_BUILD)/logs/5_loop_hold_check.log $(ECO_TOP_BUILD)/logs/5_slew_apply.log \
	  $(ECO_TOP_BUILD)/logs/5_slew_reroute.log > $@

# Then hold into the region arrays (top_array.tcl): a faster flavour of an
# array's own clock buffer, chosen flat on the slew step's database, which
# the slew step keeps as 5_eco_slewed.odb so that this step runs again from
# it whenever it runs; its result stands as 5_eco.odb, and the reports that
# lead to that database are dated after it again. A flavour swap keeps
# every wire, so no route follows.
ECO_TOP_ARRAY_OPENROAD = cd $(ECO_ROOT) && \
               ARRAY_STEP=$(1) THREADS=$(ECO_TOP_THREADS) BUILD_DIR=$(ECO_TOP_BUILD) \
                 openroad -threads $(ECO_TOP_THREADS) -no_init -exit $(ECO_DIR)/top_array.tcl \
                 > $(ECO_TOP_BUILD)/logs/5_array_$(1).log 2>&1 < /dev/null \
                 || { tail -30 $(ECO_TOP_BUILD)/logs/5_array_$(1).log; exit 1; }; \
               grep -E '^(Array|Stage)' $(ECO_TOP_BUILD)/logs/5_array_$(1).log
ECO_TOP_ARRAY_STA = cd $(ECO_ROOT) && \
               ARRAY_STEP=$(1) CHECK_CORNER=$(2) CHECK_MODE=func CHECK_SDC=constraints/btb_top_func.sdc BUILD_DIR=$(ECO_TOP_BUILD) \
               CHECK_TOP_NETLIST=$(ECO_TOP_BUILD)/5_array_before.v CHECK_TOP_SPEF=$(ECO_TOP_BUILD)/5_array_before.spef \
               CHECK_WAY_NETLIST=$(ECO_WAY_BUILD)/6_final.v CHECK_WAY_SPEF=$(ECO_WAY_BUILD)/6_final.spef \
                 sta -no_init -no_splash -threads 1 -exit $(ECO_DIR)/top_array.tcl \
                 > $(ECO_TOP_BUILD)/logs/5_array_$(1).log 2>&1 < /dev/null \
                 || { tail -30 $(ECO_TOP_BUILD)/logs/5_array_$(1).log; exit 1; }; \
               grep -E '^(Array|Stage)' $(ECO_TOP_BUILD)/logs/5_array_$(1).log
$(ECO_TOP_BUILD)/reports/5_array.rpt: $(ECO_TOP_BUILD)/reports/5_slew.rpt $(ECO_WAY_BUILD)/reports/6_final.rpt \
                                      $(ECO_DIR)/top_array.tcl $(ECO_ROOT)/scripts/flat_design.tcl
	$(call ECO_TOP_ARRAY_OPENROAD,export)
	$(call ECO_TOP_ARRAY_STA,fix,FF)
	$(call ECO_TOP_ARRAY_STA,check,SS)
	$(call ECO_TOP_ARRAY_OPENROAD,apply)
	touch $(ECO_TOP_BUILD)/reports/5_eco_reroute_drc.rpt
	touch $(ECO_TOP_BUILD)/reports/5_slew.rpt
	grep -E '^Array' $(ECO_TOP_BUILD)/logs/5_array_export.log $(ECO_TOP_BUILD)/logs/5_array_fix.log \
	  $(ECO_TOP_BUILD)/logs/5_array_check.log $(ECO_TOP_BUILD)/logs/5_array_apply.log > $@

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/5_eco.odb $(ECO_TOP_BUILD)/reports/5_eco_reroute_drc.rpt $(ECO_TOP_BUILD)/reports/5_slew.rpt \
                              $(ECO_TOP_BUILD)/reports/5_array.rpt \
                              $(BTB_TOP_FLOW)/final.tcl $(ECO_TOP_BUILD)/way_gds.stamp
	$(call ECO_TOP_STAGE,final,6_final)

$(ECO_TOP_BUILD)/6_final.odb: $(ECO_TOP_BUILD)/6_final.gds ;

$(ECO_TOP_BUILD)/reports/6_final.rpt: $(ECO_TOP_BUILD)/6_final.gds $(BTB_TOP_FLOW)/final_report.tcl
	$(call ECO_TOP_STAGE,final_report,6_final_report)
	cat $@

# -----------------------------------------------------------------------------
# Pictures for the run records
# -----------------------------------------------------------------------------

# Drawn by the base's picture scripts, off screen, at the base's sizes (the
# top's kept under 400 kB)
$(ECO_ROOT)/runs/final_btb_way.png: $(ECO_WAY_BUILD)/6_final.gds $(BTB_WAY_FLOW)/image.tcl
	cd $(ECO_ROOT) && BUILD_DIR=$(ECO_WAY_BUILD) IMAGE_STAGE=6_final IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(ECO_WAY_THREADS) $(BTB_WAY_FLOW)/image.tcl \
	  > $(ECO_WAY_BUILD)/logs/6_final_image.log 2>&1
	test -s $(ECO_WAY_BUILD)/6_final.png
	cp $(ECO_WAY_BUILD)/6_final.png $@

$(ECO_ROOT)/runs/final_btb_top.png: $(ECO_TOP_BUILD)/6_final.gds $(BTB_TOP_FLOW)/image.tcl
	export QT_QPA_PLATFORM=offscreen; $(call ECO_TOP_STAGE,picture,6_final_image)
	test $$(stat -c %s $(ECO_TOP_BUILD)/reports/6_final.png) -lt 400000
	cp $(ECO_TOP_BUILD)/reports/6_final.png $@
