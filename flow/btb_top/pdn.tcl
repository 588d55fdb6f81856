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
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.16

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
