# =============================================================================
# extract.tcl : btb_way parasitics of the routed database
# =============================================================================

# The database is not written again, because extraction drops the router's
# patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
