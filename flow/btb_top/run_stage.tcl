# =============================================================================
# run_stage.tcl : load btb_top, run one stage, save it
# =============================================================================

set stage        $::env(STAGE)
set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    $project_root/build/btb_top
set views_dir    $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads      4
set start        [clock milliseconds]

set_thread_count $threads

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

set stages {
  floorplan {input 1_synth.v         scripts floorplan.tcl output 2_1_floorplan.odb}
  pins      {input 2_1_floorplan.odb scripts pins.tcl      output 2_2_pins.odb}
  pdn       {input 2_2_pins.odb      scripts pdn.tcl       output 3_pdn.odb}
  place     {input 3_pdn.odb         scripts place.tcl     output 4_place.odb}
  report    {input 4_place.odb       scripts report.tcl    output {}}
  image     {input 4_place.odb       scripts image.tcl     output {}}
}
set input  [dict get $stages $stage input]
set output [dict get $stages $stage output]

file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Libraries, slow corner, standard cells first for ps and fF
# -----------------------------------------------------------------------------

set vt_flavours {R L SL}
set lib_dir     $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib

# The partition has a timing view only once it is placed
if {[file exists $views_dir/btb_way_ss.lib]} {
  read_liberty $views_dir/btb_way_ss.lib
} else {
  puts "No timing view of btb_way yet: paths through the partitions are not timed"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[file extension $input] eq ".v"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $views_dir/btb_way.lef
  read_verilog $build_dir/$input
  link_design btb_top
} else {
  read_db $build_dir/$input
}

# Cells that the flow must not add: the platform's list, and DFFHQx4, which
# has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

source $flow_dir/[dict get $stages $stage scripts]
if {$output ne ""} {
  write_db $build_dir/$output
}

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Stage %s: %.1f s on %d threads" $stage $seconds [ord::thread_count]]
