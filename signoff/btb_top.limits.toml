# Hawser-BTB top level: limits from the specification

kind = "block"
kit  = "asap7"

# Twice the top-level estimate of 14,000 cells
cells = 28000

[limits]
# Top share of the 3% static drop per rail, down to the partitions' pins;
# each partition holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x32 = 3.0 }

# Core clock, 900 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan capture and shift, 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["capture", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface, functional mode
[[timing.port]]
name     = ["predict_ready"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["fetch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["predict_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["refill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["snoop_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.450]

# Drivers and loads at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained lookups: one a cycle, two bubbles per taken redirect
[[goal]]
figure = "throughput_loss_cycles"
value  = "bench_workload_cycles - bench_workload_predictions - 2 * bench_workload_taken"
max    = 0

[[goal]]
figure = "bench_workload_predictions"
min    = 2000

# Outline at RTL freeze: 2:1, one row of partitions with channels of at
# most 12 um
[[goal]]
figure = "die_area_um2"
max    = 102877
