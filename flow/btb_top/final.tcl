# =============================================================================
# final.tcl : btb_top fill, DEF, netlist and GDS
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only, so that no decap lands next to a routed wire
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------

# The database is written here as well as at the end of the stage, because
# the DEF, the netlist and the GDS must come from the same routed state
set def_file $build_dir/6_final.def
write_db  $build_dir/6_final.odb
write_def $def_file

# The fillers, nearly two million on this mostly empty die, and the taps
# have no Liberty view, so write_verilog cannot leave them out. They are
# taken out of the written netlist instead.
write_verilog $build_dir/6_final_physical.v
exec grep -v -E {^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$} $build_dir/6_final_physical.v > $build_dir/6_final.v
file delete $build_dir/6_final_physical.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# KLayout finds the LEF files relative to the DEF folder, so the technology
# file is written next to the DEF
set lyt_file $build_dir/6_final.lyt
file copy -force $platform_dir/lef/asap7_tech_1x_201209.lef $build_dir/klayout_tech.lef

set lef_files [list $build_dir/klayout_tech.lef]
foreach flavour $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram7_256x32.lef $views_dir/btb_way.lef
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform_dir/KLayout/asap7.lyt \
  --output        $lyt_file \
  --lef-files     {*}$lef_files \
  --reference-dir $build_dir

set cell_gds {}
foreach flavour $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# The arrays have no layout in the kit and stay empty cells in the stream.
# The partition's own stream is merged when it exists. Without it the
# partition stays an empty cell too, which only a trial run may accept.
set way_gds $::env(WAY_GDS)
set allow_empty {fakeram.*}
if {[file exists $way_gds]} {
  lappend cell_gds $way_gds
} else {
  puts "No stream of btb_way at $way_gds: the partitions are empty cells"
  set allow_empty {fakeram.*|btb_way}
}
set ::env(GDS_ALLOW_EMPTY) $allow_empty
exec klayout -zz \
  -rd design_name=btb_top \
  -rd in_def=$def_file \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/6_final_gds.log
