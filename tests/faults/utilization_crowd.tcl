# =============================================================================
# utilization_crowd.tcl : partition with cells added past the limit
# =============================================================================

# Adds unplaced buffers to a copy of the partition until its standard-cell
# area is just past the share that leaves room for the final revision. The
# utilization check must fail on the copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core  [$block getCoreArea]
set free  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box  [$inst getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] && \
            ![string match DECAP* [$master getName]]} {
    set logic [expr {$logic + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set size   [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set target [expr {$free * 0.48 / 1.0092}]
set added  0
while {$logic <= $target || $added == 0} {
  odb::dbInst_create $block $buffer crowd_$added
  set logic [expr {$logic + $size}]
  incr added
}
puts "added $added buffers, [format %.1f $logic] um2 of cells against [format %.1f $target] allowed"

write_db $::env(FAULT_DB)
