# =============================================================================
# btb_way.toml : sign-off configuration of the way partition
# =============================================================================

include = "signoff/btb_way.limits.toml"
design  = "designs/btb_way.json"

[files]
synth = "build/btb_way/1_synth.v"
odb   = "build/btb_way/6_final.odb"
gds   = "build/btb_way/6_final.gds"

# Arrays
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/btb_way_func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/btb_way_capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btb_way_shift.sdc"]
