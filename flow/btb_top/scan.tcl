# =============================================================================
# scan.tcl : btb_top scan flop swap and chain stitching
# =============================================================================

set func_sdc $project_root/constraints/btb_top_func.sdc

read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Scan flops may be resized from here on
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set chains      4
set first_chain 16

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# SDFH stores !D like DFFHQN, so QN keeps its polarity when D, CLK and QN
# move over unchanged. In shift QN is !SI, so every chain inverts at each
# stage. The instance name is kept for the equivalence check. The two
# reset synchronizer stages stay plain flops, whatever cell they map to.
set scan_enable [[[$block findInst u_clock.u_root_gate.u_icg] findITerm SE] getNet]
set flops       {}
set kept        {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  if {[regexp {u_sync\.stage[12]\M} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set location    [$inst getLocation]
  set orient      [$inst getOrient]
  set nets        {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
global_connect
puts "Swapped [llength $flops] flops to SDFH, kept [llength $kept] plain: [join $kept {, }]"

# -----------------------------------------------------------------------------
# Chain order by location
# -----------------------------------------------------------------------------

# Centre of an instance in um
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Serpentine order through bands of rows, upwards or downwards
proc serpentine {insts direction} {
  set band_height 1.08
  set banded {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend banded [list [expr {int(floor($y / $band_height))}] $x $inst]
  }
  set result {}
  set band_list [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {$direction ne "up"} {
    set band_list [lreverse $band_list]
  }
  set eastwards 1
  foreach band $band_list {
    set members [lsearch -all -inline -index 0 -integer $banded $band]
    set members [lsort -real -index 1 [expr {$eastwards ? "-increasing" : "-decreasing"}] $members]
    lappend result {*}[lmap item $members {lindex $item 2}]
    set eastwards [expr {!$eastwards}]
  }
  return $result
}

# The flops nearest the scan_out pins end the chains, because func mode
# times the chain outputs against the 450 ps output budget
set out_box    [[$block findBTerm "scan_out\[$first_chain\]"] getBBox]
set out_x      [expr {[$out_box xMin] / double($dbu)}]
set by_port    [lsort -real -index 0 [lmap flop $flops {
  lassign [centre $flop] x y
  list [expr {abs($x - $out_x) + $y}] $flop
}]]
set last_flops [lmap item [lrange $by_port 0 [expr {$chains - 1}]] {lindex $item 1}]
set flops      [lmap item [lrange $by_port $chains end] {lindex $item 1}]

# The other flops split into vertical strips of equal count, one strip a
# chain. Each chain takes the gated flops of its strip first and then the
# ungated ones. Each group climbs the west half of the strip, south strip
# first, and comes down the east half, so the chain crosses the partition
# row four times and ends near the south edge. In plain location order
# the chains passed between the two clock trees 87 times, and their 43
# hops from an ungated to a gated flop held most of the hold misses at FF
# once routed, since each sees the whole skew between the trees.
set gated_clock [[[$block findInst u_clock.u_root_gate.u_icg] findITerm GCLK] getNet]
set by_x        [lsort -real -index 0 [lmap flop $flops {list [lindex [centre $flop] 0] $flop}]]
set per_chain   [expr {int(ceil([llength $by_x] / double($chains)))}]
set orders      {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order {}
  foreach gated {1 0} {
    set members {}
    foreach item $strip {
      set flop [lindex $item 1]
      if {([[$flop findITerm CLK] getNet] eq $gated_clock) == $gated} {
        lappend members $flop
      }
    }
    set half [expr {[llength $members] / 2}]
    lappend order {*}[serpentine [lrange $members 0 [expr {$half - 1}]] up] \
                  {*}[serpentine [lrange $members $half end] down]
  }
  lappend orders [concat $order [lindex $last_flops $chain]]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Each scan_in gets a port buffer. Each scan_out already has one, fed from
# the RTL tie, which is moved onto the last flop of its chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_nets      {}
set report        [open $build_dir/reports/4_scan.rpt w]
puts $report [format "%-6s %6s  %-44s %-44s" Chain Flops First Last]

for {set chain 0} {$chain < $chains} {incr chain} {
  set port     [expr {$first_chain + $chain}]
  set order    [lindex $orders $chain]
  set scan_in  [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]

  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $port_net
  }
  set buffer  [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  set in_net  [odb::dbNet_create $block "scan_in_buffered_$port"]
  set pin_box [$scan_in getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $in_net

  set previous $in_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  set tie_input [$out_buffer findITerm A]
  lappend tie_nets [$tie_input getNet]
  $tie_input disconnect
  $tie_input connect $previous

  puts $report [format "%-6d %6d  %-44s %-44s" $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect

# Ties left without a load go
foreach net [lsort -unique $tie_nets] {
  set loads   0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Scan-enable tree
# -----------------------------------------------------------------------------

# Every later repair skips scan_enable, which each mode holds by case
# analysis, so its tree is built here. Left to repair_design alone, it grew
# into a chain of buffers with up to 119 loads each, whose last SE pins
# reached 376 ps against the 320 ps limit once routed (run route-2). The
# flops of each strip are split by halves into groups of at most 16, and
# the buffers of each level again by eights, each buffer standing at the
# load nearest the middle of its group.
proc split_by_halves {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_halves [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_halves [lrange $sorted $half end] $size]]
}

# Loads are {x y iterm}, in um
proc buffer_groups {loads size master prefix} {
  global block db dbu
  set inputs {}
  foreach group [split_by_halves $loads $size] {
    set mean_x  [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set mean_y  [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 0 [lmap load $group {
      list [expr {abs([lindex $load 0] - $mean_x) + abs([lindex $load 1] - $mean_y)}] {*}[lrange $load 0 1]
    }]] 0]
    lassign [lrange $nearest 1 2] x y

    set index  [llength $inputs]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
    set net    [odb::dbNet_create $block ${prefix}_net_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list $x $y [$buffer findITerm A]]
  }
  return $inputs
}

set way_box    [[$block findInst u_way0] getBBox]
set row_middle [expr {([$way_box yMin] + [$way_box yMax]) / 2.0 / $dbu}]
set strips     {north {} south {}}
foreach iterm [$scan_enable getITerms] {
  set flop [$iterm getInst]
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    lassign [centre $flop] x y
    dict lappend strips [expr {$y > $row_middle ? "north" : "south"}] [list $x $y $iterm]
  }
}

dict for {strip loads} $strips {
  set counts [list [llength $loads]]
  foreach size {16 8 8} master {BUFx4 BUFx8 BUFx12} level {leaf branch trunk} {
    set loads [buffer_groups $loads $size ${master}_ASAP7_75t_R scan_enable_${strip}_$level]
    lappend counts [llength $loads]
  }
  foreach load $loads {
    [lindex $load 2] connect $scan_enable
  }
  puts [format "Scan enable, %s strip: %d flops, %d leaf, %d branch and %d trunk buffers" $strip {*}$counts]
}
global_connect

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each level, whose net then crosses the
# die to every partition, and repair_design leaves constant nets alone. Each
# load gets a tie of its own instead.
foreach tie_pin {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 [get_lib_pins */$tie_pin]
}

# scan_enable now reaches every flop, and repair skips it while the SDC
# holds it, so the test straps are lifted until the next stage. The repair
# aims 25% below the limits, since no later stage repairs the tree.
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10

detailed_placement
check_placement
global_connect

read_sdc $func_sdc
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
