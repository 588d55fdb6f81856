# =============================================================================
# btb_top.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/btb_top.limits.toml"
design  = "design.json"

# Rows fill the whole core, so the layout holds nearly two million fillers
patience = 3

# The partition's views, as its flow writes them
[vars]
way_views = "build/btb_way/views"

[files]
synth = "build/btb_top/1_synth.v"
odb   = "build/btb_top/6_final.odb"
gds   = "build/btb_top/6_final.gds"

# Scan flops and chains are put in by the back end of each level. The test
# inputs are held off for the functional comparison.
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "each level swaps its flops for scan flops after placement and stitches four chains; the top's chains run from scan_in[19:16] to scan_out[19:16], whose RTL ties they replace, and leave out the two reset synchronizer stages"

# Hardened partition
[[macro]]
name = "btb_way"
lef  = "$way_views/btb_way.lef"
gds  = "build/btb_way/6_final.gds"
lib  = { slow = "$way_views/btb_way_ss.lib", typical = "$way_views/btb_way_tt.lib", fast = "$way_views/btb_way_ff.lib" }

# Arrays
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Modes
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

# Inputs that the base revision does not read
[[allow]]
what   = "unread_input"
names  = ["snoop_line", "snoop_mask"]
reason = "the base revision clears every valid bit on any snoop; the final revision's line-precise clear reads both, and its pins exist in the base"
