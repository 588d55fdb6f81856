# =============================================================================
# pdn.tcl : btb_way power grid with M5 pins
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M5 straps are the block pins that the top joins from M6
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 offset puts two VDD and two VSS straps inside each channel, each
# within 3 um of its rows' ends. With one strap of each rail 5.4 um from
# the rows' ends beside the target arrays, the clock leaves and port
# buffers there dropped 1.04%. M3 straps lie midway between the M5 pairs,
# clear of the M2 to M5 via stacks.
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.09  -pitch 10.8 -offset 6.804
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 4.104

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}

# -----------------------------------------------------------------------------
# Arrays
# -----------------------------------------------------------------------------

# Array supplies are M4 rails across each macro, reached by the core M5
# straps that pass over it
define_pdn_grid -name arrays -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid arrays -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
