# =============================================================================
# grid_ir_trial.tcl : top grid drop from the partitions' current
# =============================================================================

# A trial for sizing the top grid on a floorplan, before any cell is placed:
# each partition draws its full power, the top's own cells nothing, and the
# grid is fed over its M7 pins. Layer resistances are the ASAP7 values that
# the sign-off analysis uses. Sign-off figures come from sign-off alone.

set way_watts [expr {$::env(WAY_MW) / 1000.0}]

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3 M9 0.401
}
dict for {layer resistance} $ohms {
  [$tech findLayer $layer] setResistance $resistance
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btb_way"} {
    psm::set_inst_power $inst [sta::cmd_scene] $way_watts
  }
}

# Feed points: the M7 pins only
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set wire  [odb::dbSWire_create $net ROUTED]
  set feeds {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend feeds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach feed $feeds {
    odb::dbBox_create $pin [$tech findLayer M7] {*}$feed
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name
}
