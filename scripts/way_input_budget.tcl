# =============================================================================
# way_input_budget.tcl : partition input arrivals in the flat top
# =============================================================================

# Prints, for each staged input of the partition, the latest arrival over
# its bits and the four copies, counted from the mean clock arrival at that
# copy's own registers. The partition's input budgets are derived from it.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat_design.tcl
source /opt/signoff/sdc.tcl

set ports {
  lookup_kind lookup_odd_first lookup_start lookup_even_tag lookup_odd_tag lookup_way_enable
  update_write_even update_write_odd update_clear_all update_start update_branch_valid
  update_branch_end update_branch_split update_branch_type update_snoop_byte
  update_branch_region update_branch_target
  lookup_enable lookup_even_index lookup_odd_index
}

# Mean register clock arrival of each copy, arrays left out as the
# partition's own constraints leave them out
set arrays    {fakeram_256x64 fakeram_256x128}
set latencies [dict get [::clock_arrival::latencies $arrays] clk]
set means     {}
foreach copy $way_copies {
  set times {}
  dict for {pin corners} $latencies {
    if {[string match $copy/* [sta::get_full_name $pin]]} {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  if {[llength $times] == 0} {
    error "no register clock pin inside $copy"
  }
  dict set means $copy [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  puts [format "mean  %-8s %8.1f ps over %d registers" $copy [dict get $means $copy] [llength $times]]
}

# Latest arrival at each port, from its copy's mean, and the budget with
# the margin, rounded up to 5 ps
set margin 20.0
foreach port $ports {
  set worst -1e9
  set where ""
  foreach copy $way_copies {
    set pins [get_pins -quiet [list $copy/$port $copy/${port}\[*\]]]
    if {[llength $pins] == 0} {
      error "no pin $copy/$port"
    }
    foreach pin $pins {
      # A hierarchical pin has no arrival of its own: take the earliest of
      # the leaf inputs behind it, the partition's port buffer
      set first 1e9
      foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input" || ![string match $copy/* [get_full_name $load]]} {
          continue
        }
        set latest -1e9
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_max_$edge]
          if {$arrival ne "" && abs($arrival) < 1e6} {
            set latest [expr {max($latest, $arrival)}]
          }
        }
        if {$latest > -1e9} {
          set first [expr {min($first, $latest)}]
        }
      }
      if {$first == 1e9} {
        continue
      }
      set relative [expr {$first - [dict get $means $copy]}]
      if {$relative > $worst} {
        set worst $relative
        set where [get_full_name $pin]
      }
    }
  }
  if {$where eq ""} {
    puts [format "input %-22s   unread" $port]
    continue
  }
  set budget [expr {5 * ceil(($worst + $margin) / 5.0)}]
  puts [format "input %-22s %8.1f ps  budget %5.0f ps  at %s" $port $worst $budget $where]
}

# Earliest arrival at the loop inputs, whose hold inside the partition rests
# on the minimum delay that the top keeps to
foreach port {lookup_enable lookup_even_index lookup_odd_index} {
  set earliest 1e9
  set where    ""
  foreach copy $way_copies {
    foreach pin [get_pins -quiet [list $copy/$port $copy/${port}\[*\]]] {
      foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input" || ![string match $copy/* [get_full_name $load]]} {
          continue
        }
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_min_$edge]
          if {$arrival ne "" && abs($arrival) < 1e6} {
            set relative [expr {$arrival - [dict get $means $copy]}]
            if {$relative < $earliest} {
              set earliest $relative
              set where    [get_full_name $load]
            }
          }
        }
      }
    }
  }
  puts [format "early %-22s %8.1f ps  at %s (mean %.1f ps)" $port $earliest $where [dict get $means [lindex [split $where /] 0]]]
}
