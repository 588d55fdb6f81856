# Hawser-BTB way partition: limits from the specification

kind = "block"
kit  = "asap7"

# Twice the partition estimate of 20,000 cells
cells = 40000

[limits]
# Partition share of the 3% static drop per rail; the top, which carries
# all four partitions' current, holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 7.0 }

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

# Outline at RTL freeze: near-square, 47% utilization on the final revision
[[goal]]
figure = "die_area_um2"
max    = 9894
