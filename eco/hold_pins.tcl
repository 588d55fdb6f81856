# =============================================================================
# hold_pins.tcl : a base stage of btb_top with the base's pins held
# =============================================================================

# The top's place stage places its pins again after a first global
# placement (flow/btb_top/place.tcl sources pins.tcl). The final revision
# keeps the base's pins, which its first stage read from the base
# database, so place_pins is held for the stage and every pin must already
# have its place. The pin placer cannot be told to leave them: with every
# pin FIRM it stops on an assertion in OpenROAD 26Q2 (IOPlacer::
# initConstraints). The stage script named in ECO_STAGE_SCRIPT then runs
# unchanged.

rename place_pins eco_place_pins_held

proc place_pins {args} {
  set block    [ord::get_db_block]
  set unplaced {}
  foreach term [$block getBTerms] {
    set pins [$term getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced [$term getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "[llength $unplaced] pins have no place from the base, such as [lindex $unplaced 0]"
  }
  puts "Pins held where the base database has them: place_pins $args not run"
}

source $::env(ECO_STAGE_SCRIPT)
