# =============================================================================
# flat_export.tcl : netlist and parasitics of one level's database
# =============================================================================

# Stands in for the sign-off runs' netlist and SPEF where a level has only a
# flow database. A routed database is extracted; a placed one gets the
# placement estimate, which the results must then name.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach array {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$array.lib
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

write_verilog $::env(CHECK_NETLIST)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

source $platform_dir/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
  puts "Export [file tail $::env(CHECK_DB)]: extracted parasitics"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  puts "Export [file tail $::env(CHECK_DB)]: placement estimate of parasitics"
}
