# =============================================================================
# btb_top.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/btb_top.limits.toml"
design  = "design.json"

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
reason = "flops are swapped for scan flops after placement and stitched into 20 chains; the RTL ties the top's scan_out bits low"

# Hardened partition
[[macro]]
name = "btb_way"
lef  = "build/btb_top/views/btb_way.lef"
gds  = "build/btb_way/6_final.gds"
lib  = { slow = "build/btb_top/views/btb_way_ss.lib", typical = "build/btb_top/views/btb_way_tt.lib", fast = "build/btb_top/views/btb_way_ff.lib" }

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
reason = "asynchronous reset assertion from outside the block, released through btb_reset_sync"

# Inputs that the base revision does not read
[[allow]]
what   = "unread_input"
names  = ["snoop_line", "snoop_mask"]
reason = "the base revision clears every valid bit on any snoop; the final revision's line-precise clear reads both, and its pins exist in the base"
