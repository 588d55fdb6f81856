# =============================================================================
# floorplan_from_base.tcl : final netlist on the base revision's floorplan
# =============================================================================

# First stage of the final revision's layout, for either level. The final
# netlist is linked, and everything that the base's floorplan, pin and grid
# stages made is read from the base database: die, core, rows, tracks, pins,
# macro places and orientations, taps, blockages, the supply nets with their
# pins and special wires, and the global connection rules. Nothing of it is
# made again. The result is saved as 3_pdn.odb, the input of the base's
# place stage.
#
# Environment: ECO_LEVEL (btb_way or btb_top), BUILD_DIR, ECO_NETLIST,
# ECO_BASE_DB, THREADS, and WAY_VIEWS for the top.

set stage_start  [clock milliseconds]
set level        $::env(ECO_LEVEL)
set build_dir    $::env(BUILD_DIR)
set netlist      $::env(ECO_NETLIST)
set base_path    $::env(ECO_BASE_DB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_flavours  {R L SL}

set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Libraries and views, as the base's first stage of each level reads them
# -----------------------------------------------------------------------------

if {$level eq "btb_way"} {
  set arrays     {fakeram_256x64 fakeram_256x128}
  set extra_lefs [lmap array $arrays {string cat $platform_dir/lef/$array.lef}]
  set extra_libs [lmap array $arrays {string cat $lib_dir/$array.lib}]
} elseif {$level eq "btb_top"} {
  set views_dir  $::env(WAY_VIEWS)
  set extra_lefs [list $platform_dir/lef/fakeram7_256x32.lef $views_dir/btb_way.lef]
  set extra_libs [list $lib_dir/fakeram7_256x32.lib $views_dir/btb_way_ss.lib]
} else {
  error "ECO_LEVEL must be btb_way or btb_top, not $level"
}

source $platform_dir/liberty_suppressions.tcl

# Dated globs skip the 2025 FF copy of the SIMPLE library that the platform
# does not use
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

read_verilog $netlist
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Base database
# -----------------------------------------------------------------------------

# The base is read into a database of its own, which is changed only in
# memory and never written back
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]
if {[$base getName] ne $level} {
  error "$base_path holds [$base getName], not $level"
}

# Physical-only masters: taps and end caps, which no netlist names
proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]}]
}

# Macros must be in the final netlist under the same name and master
set macros   {}
set physical {}
set dropped  0
foreach inst [$base getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL" || [[$twin getMaster] getName] ne [$master getName]} {
      error "macro [$inst getName] ([$master getName]) of the base is not in the final netlist"
    }
    lappend macros [$inst getName]
  } elseif {[physical_only $master]} {
    if {[$block findInst [$inst getName]] ne "NULL"} {
      error "the final netlist has an instance named like the base's tap [$inst getName]"
    }
    lappend physical [list [$inst getName] [$master getName]]
  } else {
    # The base's own cells, placed or not, stay behind
    odb::dbInst_destroy $inst
    incr dropped
  }
}

# The floorplan file holds neither the base's signal nets, whose
# connections name the base's netlist and which the floorplan reader would
# apply to the final one, nor its special nets, whose wires the reader would
# give a direction that the grid generator left undefined. Both sections
# are dropped from the DEF text.
set base_def      $build_dir/eco_base.def
set floorplan_def $build_dir/eco_base_floorplan.def
odb::write_def $base $base_def
set file [open $base_def r]
set text [read $file]
close $file
foreach section {SPECIALNETS NETS} {
  set start [string first "\n$section " $text]
  if {$start < 0} {
    continue
  }
  set end [string first "\nEND $section\n" $text $start]
  if {$end < 0} {
    error "the $section section of $base_def has no end"
  }
  set text [string replace $text [expr {$start + 1}] [expr {$end + [string length "\nEND $section"]}]]
}
set file [open $floorplan_def w]
puts -nonewline $file $text
close $file
file delete $base_def

# -----------------------------------------------------------------------------
# Taps, supplies and connection rules named in the base
# -----------------------------------------------------------------------------

# The floorplan reader places only instances and pins that exist, so the
# taps, the supply nets and their pins are made under the base's names
# before it runs
foreach entry $physical {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for the base's tap $name"
  }
  odb::dbInst_create $block $master $name
}

set supplies {}
foreach base_net [$base getNets] {
  if {![$base_net isSpecial]} {
    continue
  }
  set name [$base_net getName]
  if {[$block findNet $name] ne "NULL"} {
    error "the final netlist already has a net $name"
  }
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType  [$base_net getSigType]
  $net setWireType [$base_net getWireType]
  foreach base_term [$base_net getBTerms] {
    if {[$block findBTerm [$base_term getName]] ne "NULL"} {
      error "the final netlist already has a port [$base_term getName]"
    }
    set term [odb::dbBTerm_create $net [$base_term getName]]
    $term setIoType  [$base_term getIoType]
    $term setSigType [$base_term getSigType]
    if {[$base_term isSpecial]} {
      $term setSpecial
    }
  }
  lappend supplies $name
}

foreach rule [$base getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    error "the base's connection rule for [[$rule getNet] getName] has a region, which is not copied"
  }
  odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] NULL \
    [$rule getInstPattern] [$rule getPinPattern]
}

# -----------------------------------------------------------------------------
# Floorplan and pins
# -----------------------------------------------------------------------------

read_def -floorplan_initialize $floorplan_def

# The DEF has no core area, which the base sets outright, and it writes the
# taps' LOCKED status as FIXED, which reads back as FIRM
$block setCoreArea [$base getCoreArea]
foreach inst [$base getInsts] {
  set twin [$block findInst [$inst getName]]
  if {[$twin getLocation] ne [$inst getLocation] || [$twin getOrient] ne [$inst getOrient]} {
    error "[$inst getName] is not where the base has it after the floorplan was read"
  }
  $twin setPlacementStatus [$inst getPlacementStatus]
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Every special wire of the base, shape by shape. The DEF brought the block
# vias that the grid generator made, under their own names. A new shape goes
# to the head of its wire's list, so the base's are taken last to first,
# which keeps their order.
set tech   [$db getTech]
set shapes 0
foreach name $supplies {
  set net [$block findNet $name]
  foreach base_wire [[$base findNet $name] getSWires] {
    if {[$base_wire getShield] ne "NULL"} {
      error "a special wire of $name is a shield, which is not copied"
    }
    set wire [odb::dbSWire_create $net [$base_wire getWireType]]
    foreach box [lreverse [$base_wire getWires]] {
      if {[$box getLayerMask] != 0 || [$box getDesignRuleWidth] != -1 ||
          ([$box isVia] && [$box hasViaLayerMasks])} {
        error "a special wire of $name has masks or a rule width, which are not copied"
      }
      set shape [$box getWireShapeType]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {[$box getBlockVia] ne "NULL"} {
          set via [$block findVia [[$box getBlockVia] getName]]
        } else {
          set via [$tech findVia [[$box getTechVia] getName]]
        }
        if {$via eq "NULL"} {
          error "no via for a special wire of $name at $x $y"
        }
        odb::dbSBox_create $wire $via $x $y $shape
      } else {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape [$box getDirection]
      }
      incr shapes
    }
  }
}

# Cells of the final netlist reach the supplies by the base's own rules
global_connect

puts [format "Base %s: %d macros, %d taps, supplies %s with %d special shapes, %d connection rules; %d of its own cells left behind" \
  $base_path [llength $macros] [llength $physical] $supplies $shapes [llength [$base getGlobalConnects]] $dropped]

odb::dbDatabase_destroy $base_db
write_db $build_dir/3_pdn.odb

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "Stage eco_floorplan: %.1f s on %d threads" $seconds [ord::thread_count]]
