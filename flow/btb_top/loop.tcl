# =============================================================================
# loop.tcl : hold repair kept off the redirect loop
# =============================================================================

# Nets of the redirect loop: in the fanout of the partitions' result pins
# and in the fanin of their A-stage lookup pins
proc redirect_loop_nets {} {
  set ways    [get_cells -filter "ref_name == btb_way" *]
  set results [get_pins -of_objects $ways -filter "direction == output && name =~ result_*"]
  set lookups [get_pins -of_objects $ways -filter "name == lookup_enable || name =~ lookup_even_index* || name =~ lookup_odd_index*"]
  set forward {}
  foreach net [get_nets -of_objects [concat $results [get_fanout -from $results -flat]]] {
    dict set forward [get_full_name $net] 1
  }
  set loop {}
  foreach net [get_nets -of_objects [concat $lookups [get_fanin -to $lookups -flat]]] {
    if {[dict exists $forward [get_full_name $net]]} {
      lappend loop $net
    }
  }
  return $loop
}

# Hold buffers must stay off the loop, which has no time to spare at SS.
# With its nets untouchable, repair puts the delay on the registered
# inputs of the next-fetch mux instead. The first pass holds the functional
# straps. The second frees them for the shift paths, because OpenSTA passes
# no clock through a gate whose test enable is held at 1, and with the
# straps free the test paths read as setup misses that would stop repair
# on the functional ones.
proc repair_hold_off_loop {margin} {
  set loop_nets [redirect_loop_nets]
  set straps    [get_ports {test_mode scan_enable scan_in*}]
  puts "Redirect loop: [llength $loop_nets] nets held during hold repair"
  set_dont_touch $loop_nets
  repair_timing -hold -hold_margin $margin
  unset_case_analysis $straps
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 $straps
  unset_dont_touch $loop_nets
}

# Hold buffers on the loop, which must be none
proc report_loop_buffers {} {
  set found {}
  foreach net [redirect_loop_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_full_name [$pin instance]]
      if {[string match hold* $cell]} {
        lappend found $cell
      }
    }
  }
  set found [lsort -unique $found]
  puts "Hold buffers on the redirect loop: [llength $found] [lrange $found 0 9]"
}
