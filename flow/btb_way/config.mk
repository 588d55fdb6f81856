# =============================================================================
# config.mk : ORFS synthesis settings of btb_way
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = btb_way
export PLATFORM        = asap7
export DESIGN_NICKNAME = btb_way

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/rtl/, \
                              btb_pkg.sv \
                              btb_clock_gate.sv \
                              btb_tag_ram.sv \
                              btb_target_ram.sv \
                              btb_valid_bank.sv \
                              btb_way_compare.sv \
                              btb_way_merge.sv \
                              btb_way.sv)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/btb_way_func.sdc

# -----------------------------------------------------------------------------
# Arrays
# -----------------------------------------------------------------------------

ARRAYS                 = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach array,$(ARRAYS),$(PLATFORM_DIR)/lef/$(array).lef)
export ADDITIONAL_LIBS = $(foreach array,$(ARRAYS),$(PLATFORM_DIR)/lib/NLDM/$(array).lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# DONT_USE_CELLS comes on make's command line from stages.mk, because the
# platform overwrites it. The first flavour named gives the flops and ties.
# ORFS takes the ABC period from the SDC text, where it is only a variable.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0
