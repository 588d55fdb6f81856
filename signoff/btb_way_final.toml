# =============================================================================
# btb_way_final.toml : function checks of the final revision's partition
# =============================================================================

# The design file is written by make eco-designs from designs/btb_way.json. It
# names the patched RTL under build/eco/rtl and adds +revision=final to every
# bench run, so the model takes the final revision's snoop rule. The layout
# files are not given until the final revision has been through the flow.
include = "signoff/btb_way.limits.toml"
design  = "build/eco/designs/btb_way.json"

# Scan ports are held as in the base revision's configuration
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
