# =============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# =============================================================================

set database $::env(CHECK_DB)
set sdc_list $::env(CHECK_SDC)
set arrays   $::env(CHECK_ARRAYS)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Libraries at the slow corner
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach array $arrays {
  read_liberty $lib_dir/$array.lib
}
read_db $database

set block    [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%s  %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Constraints of every mode
# -----------------------------------------------------------------------------

# A name that matches nothing and an unconstrained endpoint both print an
# STA warning, which the make rule turns into a failure
foreach sdc $sdc_list {
  puts "mode [file rootname [file tail $sdc]]"
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core       [$block getCoreArea]
set grid       [[[ord::get_db] getTech] getManufacturingGrid]
set macro_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_list $inst
  }
}
foreach inst $macro_list {
  set box    [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set gridded [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlaps 0
  foreach other $macro_list {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && \
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      incr overlaps
    }
  }
  verdict macro/legal [expr {$inside && $gridded && $fixed && $overlaps == 0}] \
    "[$inst getName]: inside $inside, on grid $gridded, fixed $fixed, overlaps $overlaps"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins without a net [lrange $unconnected 0 4]"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set result [catch {check_power_grid -net [$net getName]} message]
    verdict supply/grid [expr {$result == 0}] "[$net getName] [string trim $message]"
  }
}

if {$failures > 0} {
  puts "placed check: $failures failures"
  exit 1
}
puts "placed check: pass"
