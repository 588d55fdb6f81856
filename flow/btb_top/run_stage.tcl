# =============================================================================
# run_stage.tcl : load btb_top, run one stage, save it
# =============================================================================

set stage        $::env(STAGE)
set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_root/build/btb_top"}]
set views_dir    $::env(WAY_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads      $::env(THREADS)
set start        [clock milliseconds]

set_thread_count $threads

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

set stages {
  floorplan {input 1_synth.v         scripts floorplan.tcl output 2_1_floorplan.odb corners {slow}}
  pins      {input 2_1_floorplan.odb scripts pins.tcl      output 2_2_pins.odb      corners {slow}}
  pdn       {input 2_2_pins.odb      scripts pdn.tcl       output 3_pdn.odb         corners {slow}}
  place     {input 3_pdn.odb         scripts place.tcl     output 4_place.odb       corners {slow}}
  report    {input 4_place.odb       scripts report.tcl    output {}                corners {slow}}
  image     {input 4_place.odb       scripts image.tcl     output {}                corners {slow}}
  scan      {input 4_place.odb       scripts scan.tcl      output 4_scan.odb        corners {slow}}
  cts       {input 4_scan.odb        scripts cts.tcl       output 5_cts.odb         corners {slow fast}}
  route     {input 5_cts.odb         scripts route.tcl     output 5_route.odb       corners {slow fast}}
  extract   {input 5_route.odb       scripts extract.tcl   output {}                corners {slow}}
  eco       {input 5_route.odb       scripts eco.tcl       output 5_eco.odb         corners {slow fast}}
  final     {input 5_eco.odb         scripts final.tcl     output 6_final.odb       corners {slow fast}}
  final_report {input 6_final.odb    scripts final_report.tcl output {}            corners {slow fast}}
  picture   {input 6_final.odb       scripts image.tcl     output {}                corners {slow}}
}
set input   [dict get $stages $stage input]
# The base revision's final stage reads the slew step's database
# (stages.mk); the final revision's reads 5_eco.odb (eco/layout.mk)
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
  set input $::env(STAGE_INPUT)
}
set output  [dict get $stages $stage output]
set corners [dict get $stages $stage corners]

file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Libraries, standard cells first for ps and fF
# -----------------------------------------------------------------------------

# Stages from the tree onwards time hold at the fast corner as well. The
# region arrays have a typical view only, which serves both corners. Dated
# globs skip the 2025 FF copy of the SIMPLE library that the platform does
# not use.
set vt_flavours  {R L SL}
set lib_dir      $platform_dir/lib/NLDM
set corner_views {slow SS fast FF}

source $platform_dir/liberty_suppressions.tcl

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set view         [dict get $corner_views $corner]
  set corner_flags [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${view}_nldm_2\[12\]*.lib*] {
        read_liberty {*}$corner_flags $lib
      }
    }
  }
  read_liberty {*}$corner_flags $lib_dir/fakeram7_256x32.lib

  # The partition has a timing view only once it is placed
  set way_view $views_dir/btb_way_[string tolower $view].lib
  if {[file exists $way_view]} {
    read_liberty {*}$corner_flags $way_view
  } else {
    puts "No timing view of btb_way at $view: paths through the partitions are not timed"
  }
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
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

source $flow_dir/[dict get $stages $stage scripts]
if {$output ne ""} {
  write_db $build_dir/$output
}

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Stage %s: %.1f s on %d threads" $stage $seconds [ord::thread_count]]
