# =============================================================================
# config.mk : ORFS synthesis settings of btb_top
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = btb_top
export PLATFORM        = asap7
export DESIGN_NICKNAME = btb_top

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/rtl/, \
                              btb_pkg.sv \
                              btb_clock_gate.sv \
                              btb_reset_sync.sv \
                              btb_reset_control.sv \
                              btb_clock_control.sv \
                              btb_config.sv \
                              btb_region_ram.sv \
                              btb_select.sv \
                              btb_arbiter.sv \
                              btb_fetch_pipeline.sv \
                              btb_output_queue.sv \
                              btb_tag_ram.sv \
                              btb_target_ram.sv \
                              btb_valid_bank.sv \
                              btb_way_compare.sv \
                              btb_way_merge.sv \
                              btb_way.sv \
                              btb_top.sv)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/btb_top_func.sdc

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The partition is hardened on its own and enters the top as a macro. Its
# sources are read for the ports, and its arrays' Liberty lets them elaborate.
export SYNTH_BLACKBOXES = btb_way

ARRAYS                 = fakeram7_256x32 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LIBS = $(foreach array,$(ARRAYS),$(PLATFORM_DIR)/lib/NLDM/$(array).lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export SYNTH_HIERARCHICAL     = 0
