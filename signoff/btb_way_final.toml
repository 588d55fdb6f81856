# =============================================================================
# btb_way_final.toml : sign-off configuration of the final revision's partition
# =============================================================================

# The design file is written by make eco-designs from designs/btb_way.json. It
# names the patched RTL under build/eco/rtl and adds +revision=final to every
# bench run, so the model takes the final revision's snoop rule. The layout is
# the final netlist on the base's database (eco/layout.mk), so the grid and
# its feed points are the base's.
include = ["signoff/btb_way.limits.toml", "signoff/btb_way.power.toml"]
design  = "build/eco/designs/btb_way.json"

# Written by make eco-synth and make eco-btb_way-final
[files]
synth = "build/eco/btb_way/1_synth.v"
odb   = "build/eco/btb_way/6_final.odb"
gds   = "build/eco/btb_way/6_final.gds"

# Power from the workload run, in the functional mode, as for the base
[power]
mode = "func"

# Start: the base's floorplan and grid database (ECO_WAY_BASE_DB in
# eco/layout.mk), whose pins no later stage of the base moves.
# Items left out of keep:
#   netlist, logic  the snoop change is a new synthesis, with new cells and
#                   registers
#   clock_tree      the base's tree stage builds it again for the new
#                   registers
#   placement       the base's place stage places every cell afresh
#   base_layers     the same: this is no metal-only change
# No layers are held: the grid's layers, M1 to M5, carry signal wires too, so
# its special wires are compared shape by shape by eco/check_floorplan.tcl.
[frozen]
start  = "build/btb_way/3_pdn.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the snoop change is a new netlist on the base's floorplan: netlist, logic and clock_tree change with it, and placement and base_layers are made afresh by the base's stages; the grid is checked by eco/check_floorplan.tcl, since its layers carry signal wires too"

# Scan flops and chains are put in by the back end. The straps are held off
# for the functional comparison, and the rewired scan_out ports are not
# compared.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "DFFHQN flops are swapped for SDFH after placement and stitched into 4 chains, which replace the RTL ties on scan_out"

# Arrays
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Region array of the surrounding top, simulated with the bench
[[macro]]
name = "fakeram7_256x32"

# Modes and port budgets as in signoff/btb_way.toml, which they follow
[[mode]]
name = "func"
sdc  = ["constraints/btb_way_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/btb_way_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btb_way_shift.sdc"]

# Port budgets from the redirect-loop split; the partition's limits are not
# locked. The lookup inputs on the loop run straight to the array pins, and
# the top holds them to a minimum delay in every mode, 90 ps at SS and 40 ps
# at TT and FF, so their entries stand ahead of the catch-all, which would
# otherwise tighten the minimum back to 0. The SDC's minimum follows the
# sign-off corner, and the first figure bounds the largest of them.
[[timing.port]]
name     = ["lookup_enable", "lookup_even_index", "lookup_odd_index"]
modes    = ["func"]
input_ns = [0.090, 0.800]

[[timing.port]]
name     = ["lookup_enable", "lookup_even_index", "lookup_odd_index"]
modes    = ["capture", "shift"]
input_ns = [0.090, 0.300]

# Staged inputs from the top's registers: the latest arrival that the top
# delivers over its four copies at SS, plus 20 ps (interface specification,
# section 2)
[[timing.port]]
name     = ["lookup_kind"]
input_ns = [0.0, 0.265]

[[timing.port]]
name     = ["lookup_odd_first"]
input_ns = [0.0, 0.335]

[[timing.port]]
name     = ["lookup_start"]
input_ns = [0.0, 0.365]

[[timing.port]]
name     = ["lookup_even_tag"]
input_ns = [0.0, 0.310]

[[timing.port]]
name     = ["lookup_odd_tag"]
input_ns = [0.0, 0.310]

[[timing.port]]
name     = ["lookup_way_enable"]
input_ns = [0.0, 0.290]

[[timing.port]]
name     = ["update_write_even"]
input_ns = [0.0, 0.625]

[[timing.port]]
name     = ["update_write_odd"]
input_ns = [0.0, 0.570]

[[timing.port]]
name     = ["update_clear_all"]
input_ns = [0.0, 0.675]

[[timing.port]]
name     = ["update_start"]
input_ns = [0.0, 0.285]

[[timing.port]]
name     = ["update_branch_valid"]
input_ns = [0.0, 0.355]

[[timing.port]]
name     = ["update_branch_end"]
input_ns = [0.0, 0.280]

[[timing.port]]
name     = ["update_branch_split"]
input_ns = [0.0, 0.280]

[[timing.port]]
name     = ["update_branch_type"]
input_ns = [0.0, 0.335]

[[timing.port]]
name     = ["update_snoop_byte"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["update_branch_region"]
input_ns = [0.0, 0.495]

[[timing.port]]
name     = ["update_branch_target"]
input_ns = [0.0, 0.355]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.928]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Inputs that the partition does not read. The final revision reads
# update_snoop_byte, the first written byte of a snoop.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer for test_mode to bypass"
