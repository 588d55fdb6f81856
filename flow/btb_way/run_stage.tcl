# =============================================================================
# run_stage.tcl : load btb_way, run one stage, save it
# =============================================================================

set stage_start  [clock milliseconds]
set stage        $::env(STAGE)
set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

set stages {
  floorplan {input 1_synth.v      scripts {floorplan.tcl macros.tcl pins.tcl} output 2_floorplan.odb corners {slow}}
  pdn       {input 2_floorplan.odb scripts {pdn.tcl}                         output 3_pdn.odb       corners {slow}}
  place     {input 3_pdn.odb       scripts {place.tcl}                       output 4_place.odb     corners {slow}}
  scan      {input 4_place.odb     scripts {scan.tcl}                        output 4_scan.odb      corners {slow}}
  cts       {input 4_scan.odb      scripts {cts.tcl}                         output 5_cts.odb       corners {slow fast}}
  route     {input 5_cts.odb       scripts {route.tcl}                       output 5_route.odb     corners {slow fast}}
  repair    {input 5_route.odb     scripts {repair.tcl}                      output 5_repair.odb    corners {slow}}
  extract   {input 5_route.odb     scripts {extract.tcl}                     output {}              corners {slow}}
  eco       {input 5_route.odb     scripts {eco.tcl}                         output 5_eco.odb       corners {slow fast}}
  trim      {input 5_eco.odb       scripts {trim.tcl}                        output {}              corners {slow fast}}
  trim_apply {input 5_eco.odb      scripts {trim_apply.tcl}                  output 5_trim.odb      corners {slow}}
  final     {input 5_trim.odb      scripts {final.tcl}                       output 6_final.odb     corners {slow fast}}
  report    {input 6_final.odb     scripts {report.tcl}                      output {}              corners {slow fast}}
}
set input  [dict get $stages $stage input]
set output [dict get $stages $stage output]

file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Libraries, standard cells ahead of the arrays for ps units
# -----------------------------------------------------------------------------

set vt_flavours   {R L SL}
set array_masters {fakeram_256x64 fakeram_256x128}
set lib_dir       $platform_dir/lib/NLDM
set corners       [dict get $stages $stage corners]
set corner_views  {slow SS fast FF}

source $platform_dir/liberty_suppressions.tcl

# The later stages time hold at the fast corner as well. The arrays have a
# typical view only, which serves both corners. Dated globs skip the 2025
# FF copy of the SIMPLE library that the platform does not use.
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
  foreach array $array_masters {
    read_liberty {*}$corner_flags $lib_dir/$array.lib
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
  foreach array $array_masters {
    read_lef $platform_dir/lef/$array.lef
  }
  read_verilog $build_dir/$input
  link_design btb_way
} else {
  read_db $build_dir/$input
}

# -----------------------------------------------------------------------------
# Stage
# -----------------------------------------------------------------------------

foreach script [dict get $stages $stage scripts] {
  source $flow_dir/$script
}
# Reports leave the database as it was, since extraction drops the router's
# patches
if {$output ne ""} {
  write_db $build_dir/$output
}

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "Stage %s: %.1f s on %d threads" $stage $seconds [ord::thread_count]]
