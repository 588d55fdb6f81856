# =============================================================================
# btb_top_config.mk : btb_top synthesis settings on the patched RTL
# =============================================================================

ECO_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ECO_CONFIG_DIR)/../flow/btb_top/config.mk

# ECO_RTL comes on the command line
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_RTL)/%,$(VERILOG_FILES))
