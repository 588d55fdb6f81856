# =============================================================================
# unmatched_port.sdc : deliberate test bug, budget on a missing port
# =============================================================================

source constraints/btb_way_func.sdc
set_input_delay -clock clk 400 [get_ports lookup_missing_tag]
set_output_delay -clock clk 0 [get_ports result_valid] -remove
