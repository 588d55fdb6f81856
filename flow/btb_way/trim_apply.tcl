# =============================================================================
# trim_apply.tcl : btb_way trim swaps on the routed database
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set made  0

proc trim_swap {name master} {
  global block db made
  [$block findInst $name] swapMaster [$db findMaster $master]
  incr made
}

source $build_dir/5_trim_swaps.tcl
puts "Trim: $made swaps made on the routed database"
