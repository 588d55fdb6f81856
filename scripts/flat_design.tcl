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

read_spef $::env(CHECK_TOP_SPEF)
foreach copy $way_copies {
  read_spef -path $copy $::env(CHECK_WAY_SPEF)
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

# The partition's arrays carry a 10% derate in the partition's own
# constraints, which the top's do not repeat. It is set again here so that
# the flat paths through them are derated as the partition's are.
set way_arrays [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $way_arrays
set_timing_derate -late  -cell_delay 1.10 $way_arrays
set_timing_derate -early -cell_check 1.10 $way_arrays
set_timing_derate -late  -cell_check 1.10 $way_arrays

if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

# The SDC sets the port drivers and loads after the parasitics are in, and
# the port nets keep parasitics reduced for the old ones until the top's
# SPEF is read again
read_spef $::env(CHECK_TOP_SPEF)
