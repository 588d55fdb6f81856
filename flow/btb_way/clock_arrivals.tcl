# =============================================================================
# clock_arrivals.tcl : register and array clock arrivals by corner
# =============================================================================

set array_masters {fakeram_256x64 fakeram_256x128}

# Clock arrival of every register, by corner, in s
proc register_arrivals {} {
  global array_masters
  return [dict get [::clock_arrival::latencies $array_masters] clk]
}

# Mean clock arrival by corner of the registers whose paths end at the
# inputs of an array
proc launch_mean {name arrivals} {
  set inputs  [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set sums    {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock_pin eq "" || ![dict exists $arrivals $clock_pin]} {
      continue
    }
    dict for {corner time} [dict get $arrivals $clock_pin] {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Clock arrival by corner at a pin, in s
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk]
}

# Difference by corner between two sets of arrivals
proc corner_difference {arrival target} {
  return [dict map {corner time} $arrival {expr {$time - [dict get $target $corner]}}]
}

# The difference of largest magnitude over the corners
proc worst_difference {differences} {
  set worst 0.0
  foreach difference [dict values $differences] {
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  return $worst
}
