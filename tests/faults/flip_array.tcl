# =============================================================================
# flip_array.tcl : deliberate test bug, array turned away from logic
# =============================================================================

# Mirrors the east target array so that its pins face the die edge, and moves
# result_valid to the south edge. The floorplan check must fail on the copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "R0"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$location
  }
}

set pin [lindex [[$block findBTerm result_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

write_db $::env(FAULT_DB)
