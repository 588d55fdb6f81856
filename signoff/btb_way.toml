# =============================================================================
# btb_way.toml : sign-off configuration of the way partition
# =============================================================================

include = "signoff/btb_way.limits.toml"
design  = "designs/btb_way.json"

[files]
synth = "build/btb_way/1_synth.v"
odb   = "build/btb_way/6_final.odb"
gds   = "build/btb_way/6_final.gds"

# Power from the workload run, in the functional mode
[power]
mode = "func"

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

# Port budgets from the redirect-loop split; the partition's limits are not
# locked. The lookup inputs on the loop run straight to the array pins, and
# the top holds them to a minimum delay in every mode, so their entries
# stand ahead of the catch-all, which would otherwise tighten the minimum
# back to 0.
[[timing.port]]
name     = ["lookup_enable", "lookup_even_index", "lookup_odd_index"]
modes    = ["func"]
input_ns = [0.070, 0.848]

[[timing.port]]
name     = ["lookup_enable", "lookup_even_index", "lookup_odd_index"]
modes    = ["capture", "shift"]
input_ns = [0.070, 0.300]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.928]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name     = ["lookup_kind", "lookup_odd_first", "lookup_start", "lookup_even_tag", "lookup_odd_tag", "lookup_way_enable", "update_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

# Inputs that the partition does not read
[[allow]]
what   = "unread_input"
names  = ["test_mode", "update_snoop_byte"]
reason = "the partition has no reset synchronizer for test_mode to bypass, and the base revision clears whole lines on a snoop, so the first written byte is unused"
