# =============================================================================
# btb_top_final.toml : function checks of the final revision's top
# =============================================================================

# The design file is written by make eco-designs from design.json. It names
# the patched RTL under build/eco/rtl and adds +revision=final to every bench
# run, so the model takes the final revision's snoop rule. The partition is
# simulated from its RTL, and the layout files are not given until the final
# revision has been through the flow.
include = "signoff/btb_top.limits.toml"
design  = "build/eco/designs/btb_top.json"

patience = 3

# Scan ports are held as in the base revision's configuration
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "each level swaps its flops for scan flops after placement and stitches four chains; the top's chains run from scan_in[19:16] to scan_out[19:16], whose RTL ties they replace, and leave out the two reset synchronizer stages"

# Arrays
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
