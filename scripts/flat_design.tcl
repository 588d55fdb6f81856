# =============================================================================
# flat_design.tcl : both levels linked flat at one corner
# =============================================================================

# Sourced by the flat checks inside their own catch, so any error here ends
# the check with a FAIL line

set corner  $::env(CHECK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

suppress_msg 1212

# -----------------------------------------------------------------------------
# Libraries, standard cells ahead of the arrays for ps and fF
# -----------------------------------------------------------------------------

# Dated globs skip the 2025 FF copy of the SIMPLE library that the platform
# does not use. The arrays have a typical view only, which serves every
# corner.
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 1} {
      error "no single $group ${flavour}VT library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach array {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$array.lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

set way_copies {u_way0 u_way1 u_way2 u_way3}

read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_WAY_NETLIST)
link_design btb_top

# A partition that did not link would leave the top timed around a black
# box, and a cell without a model drops out of every path. Taps, fill and
# decap have no model and no signal pin.
foreach copy $way_copies {
  set cell [get_cells $copy]
  if {[get_property $cell ref_name] ne "btb_way" || ![get_property $cell is_hierarchical]} {
    error "$copy is not linked to the partition netlist"
  }
}
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] in {"" NULL} && ![string match TAPCELL* $master] && \
      ![string match FILLER* $master] && ![string match DECAP* $master]} {
    lappend unmodelled "[get_full_name $cell] ($master)"
  }
}
if {[llength $unmodelled] > 0} {
  error "[llength $unmodelled] cells without a timing model: [lrange $unmodelled 0 4]"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# OpenSTA keeps one RC network per flat net. A partition SPEF read with -path
# adds its half of each port net to the network that the top's SPEF made,
# but a later read of the top's SPEF starts that network again from the
# top's half alone. The top's half of a partition output holds no driver and
# then reduces to no wire at all. Every boundary net is therefore written
# whole, both halves in the top's names, and read after each read of the
# top's SPEF.

# Text, header and name map lines of one SPEF
proc spef_load {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set first_net [string first "\n*D_NET " $text]
  if {$first_net < 0} {
    error "no D_NET in [file tail $path]"
  }
  set map {}
  set header_end $first_net
  set map_start [string first "\n*NAME_MAP" $text]
  if {$map_start >= 0 && $map_start < $first_net} {
    set header_end $map_start
    set map [lsearch -all -inline -glob [split [string range $text $map_start $first_net] \n] {\*[0-9]*}]
  }
  set header [string range $text 0 $header_end]
  set units {}
  foreach line [split $header \n] {
    if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT)\s} $line]} {
      lappend units [string trim $line]
    }
  }
  return [dict create text $text header $header units $units map $map]
}

# Name behind a name map index. The map is in index order but may skip
# numbers, so it is searched by bisection.
proc spef_name {map token} {
  if {![regexp {^\*[0-9]+$} $token]} {
    return $token
  }
  scan [string range $token 1 end] %d number
  set low  0
  set high [expr {[llength $map] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    set line   [lindex $map $middle]
    scan $line {*%d} found
    if {$found == $number} {
      return [string trim [string range $line [string first " " $line] end]]
    }
    if {$found < $number} {
      set low [expr {$middle + 1}]
    } else {
      set high [expr {$middle - 1}]
    }
  }
  error "no name for $token in the name map"
}

# D_NET blocks holding a line that starts with one of the prefixes
proc spef_blocks {text prefixes} {
  set blocks [dict create]
  foreach prefix $prefixes {
    set at 0
    while {[set at [string first "\n$prefix" $text $at]] >= 0} {
      set start [string last "\n*D_NET " $text $at]
      set end   [string first "\n*END" $text $at]
      dict set blocks $start [string range $text [expr {$start + 1}] $end]
      incr at
    }
  }
  return [dict values $blocks]
}

# Name in full, with a partition's names moved under its copy. A bare name
# is a port, which becomes the copy's pin.
proc spef_node {token names copy} {
  set colon [string last : $token]
  set base  [expr {$colon < 0 ? $token : [string range $token 0 [expr {$colon - 1}]]}]
  set base  [spef_name $names $base]
  if {$colon < 0} {
    return [expr {$copy eq "" ? $base : "$copy:$base"}]
  }
  set suffix [string range $token [expr {$colon + 1}] end]
  return [expr {$copy eq "" ? "$base:$suffix" : "$copy/$base:$suffix"}]
}

# Net name, total and elements of one D_NET in the top's names. Coupling
# capacitors are grounded on this net's own node, as read_spef does without
# -keep_capacitive_coupling.
proc spef_net {block names copy} {
  set lines [split $block \n]
  regexp {^\*D_NET\s+(\S+)\s+(\S+)} [lindex $lines 0] -> net total
  set own [dict create]
  set connections {}
  set capacitors  {}
  set resistors   {}
  set section ""
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      continue
    }
    switch $section {
      CONN {
        if {[regexp {^(\*[IP])\s+(\S+)\s+(.*)$} $line -> kind pin rest]} {
          dict set own $pin 1
          lappend connections [list $kind [spef_node $pin $names $copy] $rest]
        }
      }
      CAP {
        if {[regexp {^\d+\s+(\S+)\s+(\S+)\s*$} $line -> node value]} {
          lappend capacitors [list [spef_node $node $names $copy] $value]
        } elseif {[regexp {^\d+\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> node other value]} {
          foreach end [list $node $other] {
            if {[dict exists $own $end] || [string first "$net:" $end] == 0} {
              lappend capacitors [list [spef_node $end $names $copy] $value]
            }
          }
        }
      }
      RES {
        if {[regexp {^\d+\s+(\S+)\s+(\S+)\s+(\S+)} $line -> node other value]} {
          lappend resistors [list [spef_node $node $names $copy] [spef_node $other $names $copy] $value]
        }
      }
    }
  }
  return [dict create name [spef_node $net $names ""] total $total connections $connections \
            capacitors $capacitors resistors $resistors]
}

set top_spef [spef_load $::env(CHECK_TOP_SPEF)]
set way_spef [spef_load $::env(CHECK_WAY_SPEF)]
if {[dict get $top_spef units] ne [dict get $way_spef units]} {
  error "partition SPEF units or delimiters differ from the top's: [dict get $way_spef units]"
}
if {![regexp {\*C_UNIT\s+(\S+)\s+(PF|FF)} [dict get $top_spef units] -> cap_scale cap_unit]} {
  error "no capacitance unit in the top's SPEF"
}
set femtofarads_per_unit [expr {$cap_scale * ($cap_unit eq "PF" ? 1000.0 : 1.0)}]

# Partition half of each port net
set way_names [dict get $way_spef map]
set way_halves [dict create]
foreach block [spef_blocks [dict get $way_spef text] {{*P }}] {
  regexp -line {^\*P\s+(\S+)} $block -> port
  dict set way_halves [string map {\\ ""} [spef_node $port $way_names ""]] $block
}

# Top half of each boundary net, with the halves of every copy that it meets
set top_text [dict get $top_spef text]
set top_names [dict get $top_spef map]
set copy_prefixes {}
foreach copy $way_copies {
  set at [string first " $copy\n" $top_text]
  if {$at < 0} {
    lappend copy_prefixes "*I $copy:"
  } else {
    set start [string last "\n" $top_text $at]
    lappend copy_prefixes "*I [string range $top_text [expr {$start + 1}] [expr {$at - 1}]]:"
  }
}

# Named by process, because the checks run sessions of one corner side by
# side on the same SPEFs
set boundary_spef [file dirname [file dirname [file normalize [info script]]]]/build/checks/boundary/${corner}_[pid].spef
file mkdir [file dirname $boundary_spef]
set handle [open $boundary_spef w]
puts -nonewline $handle [dict get $top_spef header]
set boundary_wire [dict create]
set top_blocks    [spef_blocks $top_text $copy_prefixes]
foreach block $top_blocks {
  set top_half [spef_net $block $top_names ""]
  set halves   {}
  set total    [dict get $top_half total]
  set pins     {}
  foreach connection [dict get $top_half connections] {
    set pin    [lindex $connection 1]
    set colon  [string last : $pin]
    set copy   [string range $pin 0 [expr {$colon - 1}]]
    set port   [string map {\\ ""} [string range $pin [expr {$colon + 1}] end]]
    if {$copy ni $way_copies} {
      continue
    }
    lappend pins $copy/$port
    if {[dict exists $way_halves $port]} {
      set half [spef_net [dict get $way_halves $port] $way_names $copy]
      lappend halves $half
      set total [expr {$total + [dict get $half total]}]
    }
  }
  foreach pin $pins {
    dict set boundary_wire $pin [expr {$total * $femtofarads_per_unit}]
  }

  puts $handle "\n*D_NET [dict get $top_half name] [format %.6g $total]\n*CONN"
  foreach connection [dict get $top_half connections] {
    puts $handle [join $connection]
  }
  foreach half $halves {
    foreach connection [dict get $half connections] {
      if {[lindex $connection 0] eq "*I"} {
        puts $handle [join $connection]
      }
    }
  }
  puts $handle "*CAP"
  set count 0
  foreach part [list $top_half {*}$halves] {
    foreach capacitor [dict get $part capacitors] {
      puts $handle "[incr count] [join $capacitor]"
    }
  }
  puts $handle "*RES"
  set count 0
  foreach part [list $top_half {*}$halves] {
    foreach resistor [dict get $part resistors] {
      puts $handle "[incr count] [join $resistor]"
    }
  }
  puts $handle "*END"
}
close $handle
unset top_spef way_spef top_text top_names way_names top_blocks
if {[dict size $boundary_wire] == 0} {
  file delete $boundary_spef
  set boundary_spef ""
}

read_spef $::env(CHECK_TOP_SPEF)
foreach copy $way_copies {
  read_spef -path $copy $::env(CHECK_WAY_SPEF)
}
if {$boundary_spef ne ""} {
  read_spef $boundary_spef
}

# -----------------------------------------------------------------------------
# Constraints of the top
# -----------------------------------------------------------------------------

# The SDC places the port budgets at the register nearest the mean clock
# arrival over every register that the clock reaches, which the top's own
# run takes over the top's registers alone. Each partition's clock is
# therefore stopped at the partition's gate while the SDC is read, and let
# through again before anything is timed.
set way_gate_pins {}
foreach copy $way_copies {
  set found 0
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {![get_property $pin is_hierarchical]} {
      lappend way_gate_pins $pin
      incr found
    }
  }
  if {$found == 0} {
    error "no clock load inside $copy"
  }
}

set_disable_timing $way_gate_pins
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_disable_timing $way_gate_pins

# Every array has a typical view only, so its delays and its setup and hold
# times carry 10% (specification, section 10.2). The partition's arrays
# take it from the partition's own constraints, which the top's do not
# repeat, and the region arrays from the top's. Both are set here so that
# the flat paths through them are derated as at each level.
set typical_arrays [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_arrays
set_timing_derate -late  -cell_delay 1.10 $typical_arrays
set_timing_derate -early -cell_check 1.10 $typical_arrays
set_timing_derate -late  -cell_check 1.10 $typical_arrays

if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

# The SDC sets the port drivers and loads after the parasitics are in, and
# the port nets keep parasitics reduced for the old ones until the top's
# SPEF is read again
read_spef $::env(CHECK_TOP_SPEF)
if {$boundary_spef ne ""} {
  read_spef $boundary_spef
  file delete $boundary_spef
}

# -----------------------------------------------------------------------------
# Boundary nets
# -----------------------------------------------------------------------------

# Every net through a partition pin must carry at least the wire of both
# SPEF halves, and each half must be there whenever its side of the pin
# reaches a cell
set scene       [sta::cmd_scene]
set checked     [dict create]
set top_missing {}
set way_missing {}
set short       {}
foreach copy $way_copies {
  foreach pin [get_pins $copy/*] {
    set name  [get_full_name $pin]
    set outer [get_nets -quiet -of_objects $pin]
    set inner [get_nets -quiet $name]
    if {$outer ne "" && [llength [get_pins -of_objects $outer]] > 1 && ![dict exists $boundary_wire $name]} {
      lappend top_missing $name
    }
    if {$inner ne "" && [llength [get_pins -quiet -of_objects $inner]] > 0 && \
        ![dict exists $way_halves [string range $name [string length $copy/] end]]} {
      lappend way_missing $name
    }
    if {$outer eq "" || ![dict exists $boundary_wire $name]} {
      continue
    }
    set net_name [get_full_name $outer]
    if {[dict exists $checked $net_name]} {
      continue
    }
    set expected [dict get $boundary_wire $name]
    set seen     [expr {[$outer wire_capacitance $scene max] * 1e15}]
    dict set checked $net_name $seen
    if {$seen < $expected * 0.999 - 0.001} {
      lappend short [format "%s %.2f fF of %.2f fF" $net_name $seen $expected]
    }
  }
}
if {[llength $top_missing] > 0} {
  error "no D_NET in the top's SPEF for [llength $top_missing] partition pins that reach top cells: [lrange $top_missing 0 4]"
}
if {[llength $way_missing] > 0} {
  error "no D_NET in the partition's SPEF for [llength $way_missing] pins that reach its cells: [lrange $way_missing 0 4]"
}
if {[llength $short] > 0} {
  error "[llength $short] of [dict size $checked] boundary nets short of their SPEF wire: [lrange $short 0 4]"
}
puts "Boundary nets: [dict size $checked] carry the wire of both SPEF halves"
