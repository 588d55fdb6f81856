# =============================================================================
# pdn.tcl : btb_top power grid, M1 to M7
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# The top is fed over its M7 straps, which cross every partition
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The region arrays' pins sit on M4 along their inner edges, which are four
# M5 pitches apart. A pair of M5 straps over the pins blocked access to
# them, so the straps stand 2.7 um from those edges: inside the array on
# one side and beyond its 2 um halo on the other.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set core_left    [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_pitch     5.4
set m5_width     0.12
set array_edge   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [$inst getOrient] eq "R0"} {
    set array_edge [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set m5_offset [expr {fmod($array_edge + 2.7 + $m5_width / 2 - $core_left, $m5_pitch)}]

add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# A hardened partition draws its current at the middle of each of its M5
# straps, so the M6 pair straddles the partition row's centre line, and the
# strap lengths between the pair and that line stay at 0.19 um. The M6
# pitch of 5.16 um puts nine pairs between the centre line and each end of
# the partition's straps, the last 2.5 um inside it, so that the cells at
# the partition's edges are fed from close by. M7 at a 10.8 um pitch keeps
# the runs along M6 short. The grid's resistance budget is derived in the
# block specification (power section).
set core_low  [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set way_box   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btb_way"} {
    set way_box [$inst getBBox]
  }
}
set way_centre [expr {([$way_box yMin] + [$way_box yMax]) / 2.0 / $dbu}]
set m6_pitch   5.16
set m6_width   0.288
set m6_offset  [expr {fmod($way_centre - ($m6_width + 0.096) / 2 - $core_low, $m6_pitch)}]

add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Partition supply pins are its M5 straps, joined from the M6 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells btb_way -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M5 M6}

# Region array supply pins are on M4, under the M5 straps
define_pdn_grid -name regions -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid regions -layers {M4 M5}

pdngen

# The M6 pair must straddle the partition row's centre line
foreach net_name {VDD VSS} {
  set nearest 1e9
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest [expr {min($nearest, abs($centre - $way_centre))}]
      }
    }
  }
  if {$nearest > 0.25} {
    error [format "no %s strap on M6 within 0.25 um of the partition centre line at %.3f um" $net_name $way_centre]
  }
  puts [format "M6 %s strap %.3f um from the partition centre line" $net_name $nearest]
}
