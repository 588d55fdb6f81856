# =============================================================================
# fault_pin_moved.tcl : deliberate test bug, one pin off the base's place
# =============================================================================

# Moves every shape of the pin named in ECO_FAULT_PIN by one M5 track
# (0.048 um) along x and saves the copy as ECO_FAULT_DB. The floorplan check
# must fail on the copy, on its pins and on nothing else.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set name  $::env(ECO_FAULT_PIN)
set step  [expr {round(0.048 * [$block getDbUnitsPerMicron])}]

set term [$block findBTerm $name]
if {$term eq "NULL"} {
  error "no pin $name in $::env(ECO_DB)"
}
foreach pin [$term getBPins] {
  foreach box [$pin getBoxes] {
    set layer  [$box getTechLayer]
    set corner [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$corner
    puts [format "Fault: %s on %s moved by %d dbu to x %d" $name [$layer getName] $step [lindex $corner 0]]
  }
}

write_db $::env(ECO_FAULT_DB)
