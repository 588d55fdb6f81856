# =============================================================================
# eco.tcl : btb_way threshold swaps on the routed database
# =============================================================================

source [file dirname $flow_dir]/eco_route.tcl

set func_sdc $project_root/constraints/btb_way_func.sdc

# The three flavours of a cell share one layout, so a swap needs no new
# routing, and the parasitics extracted from the routed database hold
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

set db     [ord::get_db]
set block  [ord::get_db_block]
set margin 3.0
set swaps  {}

proc slack {side corner} {
  return [worst_slack -$side -corner $corner]
}

# Base name and flavour of a master, or "" for a cell without twins
proc flavour {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Array clocks
# -----------------------------------------------------------------------------

# Each array's clock buffer was sized at the tree stage on estimated wires.
# Routed, an array can drift 15 ps from the registers that launch into it,
# so the buffer takes the flavour that brings it nearest to them at SS and
# FF alike.
source $flow_dir/clock_arrivals.tcl

# Array clock buffers and the array that each one drives
set array_buffers {}
foreach inst [$block getInsts] {
  if {[string match array_clock_buffer_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set array_buffers [[$iterm getInst] getName] $inst
      }
    }
  }
}

# Largest error of each array over the corners, in s, with a line each
proc array_report {{quiet 0}} {
  global array_buffers
  set arrivals [register_arrivals]
  set worst    {}
  dict for {name buffer} $array_buffers {
    set errors [corner_difference [pin_arrival $name/clk] [launch_mean $name $arrivals]]
    if {!$quiet} {
      dict for {corner error} $errors {
        puts [format "Array clock %-24s %-5s %+6.1f ps from its launching registers (%s)" \
          $name $corner [expr {$error * 1e12}] [[$buffer getMaster] getName]]
      }
    }
    dict set worst $name [expr {abs([worst_difference $errors])}]
  }
  return $worst
}

set before [array_report]
dict for {name buffer} $array_buffers {
  lassign [flavour [[$buffer getMaster] getName]] base
  set best_master [$buffer getMaster]
  set best_error  [dict get $before $name]
  foreach to {R L SL} {
    $buffer swapMaster [$db findMaster ${base}_ASAP7_75t_$to]
    set error [dict get [array_report 1] $name]
    if {$error < $best_error - 0.5e-12} {
      set best_error  $error
      set best_master [$buffer getMaster]
    }
  }
  $buffer swapMaster $best_master
}
set after [array_report]
puts [format "Array clocks: worst %.1f ps from their launching registers before, %.1f ps after" \
  [expr {[tcl::mathfunc::max {*}[dict values $before]] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}[dict values $after]] * 1e12}]]

# -----------------------------------------------------------------------------
# Path swaps
# -----------------------------------------------------------------------------

# Hold swaps leave the redirect loop's lookup inputs alone, since setup is
# the tighter side of their paths
set loop_ports [get_ports {lookup_enable lookup_even_index* lookup_odd_index*}]
set loop_names {}
foreach port $loop_ports {
  lappend loop_names [get_full_name $port]
}

# Std cells on the data paths of one side at one corner whose slack is
# below the margin, worst endpoint first
proc path_drivers {side corner {limit ""} {count 50}} {
  global margin loop_names
  if {$limit eq ""} {
    set limit $margin
  }
  set insts {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1] {
    if {[get_property $path slack] >= $limit} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    if {$side eq "min" && $start in $loop_names} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_full_name [$pin instance]] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && [flavour [[$inst getMaster] getName]] ne "" && $inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# Swap one instance to a faster or slower flavour, and back again when the
# other side's worst slack drops below the margin
proc try_swap {inst to guard_side guard_corner} {
  global db margin swaps
  set speed  {R 0 L 1 SL 2}
  set old    [$inst getMaster]
  lassign [flavour [$old getName]] base from
  set new    [$db findMaster ${base}_ASAP7_75t_$to]
  set faster [expr {[dict get $speed $to] > [dict get $speed $from]}]
  if {$new eq "NULL" || $from eq $to || $faster != ($guard_side eq "min")} {
    return 0
  }
  set guard [slack $guard_side $guard_corner]
  $inst swapMaster $new
  if {[slack $guard_side $guard_corner] < min($guard, $margin)} {
    $inst swapMaster $old
    return 0
  }
  lappend swaps [list [$inst getName] [$old getName] [$new getName]]
  return 1
}

puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# Setup: faster flavours along the worst paths
for {set round 0} {$round < 20 && [slack max slow] < $margin} {incr round} {
  set changed 0
  foreach inst [path_drivers max slow] {
    foreach to {L SL} {
      if {[slack max slow] >= $margin} {
        break
      }
      incr changed [try_swap $inst $to min fast]
    }
  }
  if {!$changed} {
    break
  }
}

# Hold: slower flavours along the worst paths
for {set round 0} {$round < 20 && [slack min fast] < $margin} {incr round} {
  set changed 0
  foreach inst [path_drivers min fast] {
    foreach to {L R} {
      if {[slack min fast] >= $margin} {
        break
      }
      incr changed [try_swap $inst $to max slow]
    }
  }
  if {!$changed} {
    break
  }
}

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------

# Where swaps leave setup short, cells on the failing paths are sized up,
# timed on the extracted parasitics. The global router follows database
# edits only once incremental routing has started, and its own wire
# estimates of a routed block are incomplete, so the sizes are chosen first,
# then undone, and applied again after the start. Every other cell is
# locked, so legalization moves only the resized ones, and only the nets on
# their pins lose their wires and are routed again.
# Masters of the same function in the fastest flavour, by family name
proc family_sizes {master} {
  global db
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> family]} {
    return {}
  }
  set pins  [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set sizes {}
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      if {$other ne $master && [regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_SL\$" [$other getName]] && \
          [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
        lappend sizes $other
      }
    }
  }
  return $sizes
}

set resized {}
if {[slack max slow] < 20.0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }

  # Each cell on the failing paths takes the size that gives the best
  # setup slack without breaking hold
  set sizing_margin 20.0
  for {set round 0} {$round < 3 && [slack max slow] < $sizing_margin} {incr round} {
    set changed 0
    foreach inst [path_drivers max slow $sizing_margin 5] {
      set best_master [$inst getMaster]
      set best_slack  [slack max slow]
      set hold        [slack min fast]
      foreach size [family_sizes [$inst getMaster]] {
        $inst swapMaster $size
        if {[slack max slow] > $best_slack + 0.1 && [slack min fast] >= min($hold, $margin)} {
          set best_master $size
          set best_slack  [slack max slow]
        }
      }
      if {$best_master ne [$inst getMaster]} {
        $inst swapMaster $best_master
      }
      if {$best_master ne [dict get $masters [$inst getName]]} {
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  puts [format "Sizing: setup %.1f ps at SS, hold %.1f ps at FF on the extracted wires" [slack max slow] [slack min fast]]
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    if {$old ne [$inst getMaster]} {
      lappend resized [list $inst [$inst getMaster] $old]
      puts [format "Sized %-40s %-28s to %s" [$inst getName] [$old getName] [[$inst getMaster] getName]]
    }
  }
  puts "Sizing: [llength $resized] cells sized"
}

# -----------------------------------------------------------------------------
# Register clock leaves
# -----------------------------------------------------------------------------

# Registers on port paths must stay within 5% of the period of the mean
# clock arrival. Routed, some leaves of run route-3 came 60 ps after the
# mean at SS. The leaf buffers furthest from the mean take a faster or
# slower flavour, which keeps their footprint, as long as setup and hold
# stay met. It runs after the sizing has chosen its cells, whose setup
# slack it may then spend.
set leaf_window 45e-12

# Largest distance of any register from the mean, by leaf buffer, over both
# corners, in s, signed by the side of the worst
proc leaf_offsets {} {
  global block
  set arrivals [register_arrivals]
  set sums {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set offsets {}
  dict for {pin corners} $arrivals {
    set net    [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr {$time - [dict get $means $corner]}]
      if {![dict exists $offsets $driver] || abs($offset) > abs([dict get $offsets $driver])} {
        dict set offsets $driver $offset
      }
    }
  }
  return $offsets
}

set offsets [leaf_offsets]
set worst_before [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
dict for {name offset} $offsets {
  if {abs($offset) <= $leaf_window} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [flavour [[$inst getMaster] getName]] eq ""} {
    continue
  }
  lassign [flavour [[$inst getMaster] getName]] base
  set best_master [$inst getMaster]
  set best_offset $offset
  set setup [slack max slow]
  set hold  [slack min fast]
  set hold_slow [slack min slow]
  foreach to {R L SL} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$to]
    set trial [dict get [leaf_offsets] $name]
    if {abs($trial) < abs($best_offset) - 0.5e-12 && [slack max slow] >= min($setup, 0) && [slack min fast] >= min($hold, 0) \
        && [slack min slow] >= min($hold_slow, 0)} {
      set best_master [$inst getMaster]
      set best_offset $trial
    }
  }
  $inst swapMaster $best_master
  puts [format "Clock leaf %-28s %+6.1f ps from the mean, %+6.1f ps as %s" $name \
    [expr {$offset * 1e12}] [expr {$best_offset * 1e12}] [$best_master getName]]
}
set offsets [leaf_offsets]
puts [format "Clock leaves: worst register %.1f ps from the mean before, %.1f ps after" \
  [expr {$worst_before * 1e12}] \
  [expr {[tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]] * 1e12}]]

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# The lookup inputs share an input buffer between the tag and target arrays
# of a bank, and in run route-4 six address pins of the odd target array
# missed hold at FF by up to 8.3 ps while their setup at SS had 56 ps to
# spare. A few update inputs into the merge registers were short at FF as
# well, with every cell on their paths already in the slowest flavour. Each
# such pin gets a hold buffer of its own beside it, once, where its setup
# at SS has room for the buffer and the new nets' wire, so the other loads
# of the same net keep their timing.
#
# The pins are judged against a margin of their own, wider than the
# stage's. Each buffer takes its pin's load off a shared net, which makes
# that net's other loads earlier, and the new wires are unseen until they
# are routed. In run route-4 the odd tag array's pin addr_in[1] stood at
# or above the 3 ps margin here, and at +0.1 ps once routed and extracted
# again, 3 ps or more later, beside the odd target array's pin 1 that had
# taken a buffer; sign-off read -0.2 ps. The margin of 8 ps allows twice
# that drift and more.
set hold_setup  40.0
set hold_pin_margin 8.0
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set hold_pins   {}
foreach array_name [dict keys $array_buffers] {
  lappend hold_pins {*}[get_pins $array_name/addr_in*] [get_pins $array_name/ce_in]
}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1] {
  if {[get_property $path slack] < $hold_pin_margin} {
    lappend hold_pins [get_property $path endpoint]
  }
}
set unique {}
foreach pin $hold_pins {
  dict set unique [get_full_name $pin] $pin
}
set hold_pins [dict values $unique]

# Buffer in front of one pin, beside an array on its channel side or on the
# cell itself
proc add_hold {name iterm} {
  global block hold_master
  set inst [$iterm getInst]
  set old  [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box  [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set step [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
    set x    [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $step : [$box xMax] + $step}]
  } else {
    set x $pin_x
  }
  set buffer [odb::dbInst_create $block $hold_master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $old $iterm]
}

proc remove_hold {added} {
  lassign $added buffer net old iterm
  $iterm disconnect
  $iterm connect $old
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# A buffer takes its pin's load off the shared net, which makes the other
# loads earlier, so the search runs again until no pin is short. No pin
# takes a second buffer.
set hold_buffers {}
set added        {}
set buffered     {}
set setup_before [slack max slow]
for {set pass 0} {$pass < 3} {incr pass} {
  set found {}
  foreach pin $hold_pins {
    set pin_name [get_full_name $pin]
    if {[dict exists $buffered $pin_name]} {
      continue
    }
    # A path end lasts only until the next search, so each slack is read at once
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
    if {$path eq ""} {
      continue
    }
    set hold [get_property $path slack]
    set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    if {$path eq ""} {
      continue
    }
    if {$hold < $hold_pin_margin && [get_property $path slack] >= $hold_setup} {
      lappend found [list $pin_name [sta::sta_to_db_pin $pin] $hold $pin]
    }
  }
  foreach item $found {
    lassign $item pin_name iterm hold pin
    set name hold_buffer_[llength $hold_buffers]
    lappend hold_buffers [list $name $iterm $pin_name $hold $pin]
    lappend added [add_hold $name $iterm]
    dict set buffered $pin_name 1
  }
  if {[llength $found] == 0} {
    break
  }
}
# Where the buffers together take setup at SS below its bar, those on the
# worst setup path (the buffer itself, or its input net) come out one at a
# time, and the rest stay. With none on that path, none is kept.
set setup_bar [expr {min($setup_before, $margin)}]
while {[llength $added] > 0 && [slack max slow] < $setup_bar} {
  set path   [lindex [find_timing_paths -path_delay max -corner slow] 0]
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name [$pin instance]] eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend on_path [$iterm getInst]
    if {[$iterm getNet] ne "NULL"} {
      lappend on_path [$iterm getNet]
    }
  }
  set index -1
  for {set k 0} {$k < [llength $added]} {incr k} {
    lassign [lindex $added $k] buffer net old
    if {$buffer in $on_path || $old in $on_path} {
      set index $k
      break
    }
  }
  if {$index < 0} {
    puts [format "Hold buffers: setup fell to %.1f ps at SS, none on its worst path, none kept" [slack max slow]]
    set hold_buffers {}
    break
  }
  set name [lindex $hold_buffers $index 0]
  remove_hold [lindex $added $index]
  set added        [lreplace $added $index $index]
  set hold_buffers [lreplace $hold_buffers $index $index]
  puts [format "Hold buffers: %s taken out from the worst setup path, setup now %.1f ps at SS" $name [slack max slow]]
}
foreach hold $hold_buffers {
  lassign $hold name iterm pin_name before pin
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  puts [format "Hold buffer %-16s before %-34s hold at FF %+6.1f ps, then %+6.1f ps" $name $pin_name $before [get_property $path slack]]
}
puts [format "Hold buffers: %d, setup %.1f ps at SS, hold %.1f ps at FF" [llength $hold_buffers] [slack max slow] [slack min fast]]

# The sized cells go back to their old masters, and the hold buffers come
# out, until incremental routing has started
foreach change $resized {
  lassign $change inst master old
  $inst swapMaster $old
}
foreach hold [lreverse $added] {
  remove_hold $hold
}

if {[llength $resized] > 0 || [llength $hold_buffers] > 0} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set rerouted {}
  foreach change $resized {
    lassign $change inst master old
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
        lappend rerouted $net
      }
    }
  }
  foreach hold $hold_buffers {
    lassign [add_hold {*}[lrange $hold 0 1]] buffer net old
    foreach net [list $net $old] {
      if {$net ni $rerouted} {
        lappend rerouted $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Sizing and hold buffers: [llength $rerouted] nets routed again"
  global_route -end_incremental
  eco_detailed_route $block $build_dir/reports/5_eco_drc.rpt
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
foreach swap $swaps {
  puts [format "Swapped %-40s %-28s to %s" {*}$swap]
}
array_report
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
