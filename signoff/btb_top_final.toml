# =============================================================================
# btb_top_final.toml : sign-off configuration of the final revision's top
# =============================================================================

# The design file is written by make eco-designs from design.json. It names
# the patched RTL under build/eco/rtl and adds +revision=final to every bench
# run, so the model takes the final revision's snoop rule. The partition is
# simulated from its RTL. The layout is the final netlist on the base's
# database (eco/layout.mk), with the final partition's views and stream.
include = "signoff/btb_top.limits.toml"
design  = "build/eco/designs/btb_top.json"

# The base configuration's patience
patience = 3

# The final partition's views, as make eco-btb_way-views writes them
[vars]
way_views = "build/eco/btb_way/views"

# Written by make eco-synth and make eco-btb_top-final
[files]
synth = "build/eco/btb_top/1_synth.v"
odb   = "build/eco/btb_top/6_final.odb"
gds   = "build/eco/btb_top/6_final.gds"

# Start: the base's placed database (ECO_TOP_BASE_DB in eco/layout.mk). The
# top places its pins again in its place stage, so they are first final
# there; its floorplan and grid are those of 3_pdn.odb.
# Items left out of keep:
#   netlist, logic  the snoop change is a new synthesis, with new cells and
#                   registers
#   clock_tree      the base's tree stage builds it again for the new
#                   registers
#   placement       the base's place stage places every cell afresh
#   base_layers     the same: this is no metal-only change
# No layers are held: the grid's layers, M1 to M7, carry signal wires too, so
# its special wires are compared shape by shape by eco/check_floorplan.tcl.
[frozen]
start  = "build/btb_top/4_place.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the snoop change is a new netlist on the base's floorplan: netlist, logic and clock_tree change with it, and placement and base_layers are made afresh by the base's stages; the grid is checked by eco/check_floorplan.tcl, since its layers carry signal wires too"

# Scan flops and chains are put in by the back end of each level. The test
# inputs are held off for the functional comparison.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "each level swaps its flops for scan flops after placement and stitches four chains; the top's chains run from scan_in[19:16] to scan_out[19:16], whose RTL ties they replace, and leave out the two reset synchronizer stages"

# Hardened partition of the final revision
[[macro]]
name = "btb_way"
lef  = "$way_views/btb_way.lef"
gds  = "build/eco/btb_way/6_final.gds"
lib  = { slow = "$way_views/btb_way_ss.lib", typical = "$way_views/btb_way_tt.lib", fast = "$way_views/btb_way_ff.lib" }

# Arrays
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Modes, port budgets and crossings as in signoff/btb_top.toml, which they
# follow
[[mode]]
name = "func"
sdc  = ["constraints/btb_top_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/btb_top_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btb_top_shift.sdc"]

# Scan outputs in func mode take the prediction budget; test modes time every
# port against half the 10 ns test period
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["*"]
modes     = ["capture", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Reset release into the two-stage synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset from outside the block; both of its edges pass the two-stage synchronizer btb_reset_sync"

# Reset bypass in the test modes
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode selects rst_n over the synchronizer output (block specification, section 7), so rst_n resets the registers as a tester input, timed against clk with the tester's budget; only its hold check into u_reset.u_sync.stage1 is cut, because neither synchronizer stage is scanned (section 8) and nothing reads what stage1 captures in these modes"

# The final revision reads snoop_line and snoop_mask for its line-precise
# clear, so no input is left unread
