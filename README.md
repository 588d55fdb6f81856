# Hawser-BTB

Hawser-BTB is the first-level branch target buffer of an x86 core's front
end, built in ASAP7 for a 900 MHz core clock. From a 48-bit fetch address it
predicts one 32-byte fetch window per cycle, ending at the window's first
taken branch with that branch's target, and it chooses the next window
itself. The block is four identical way partitions (`btb_way`, hardened once
and placed four times) under one top (`btb_top`), with 16 tag and target
arrays in the partitions and 2 region arrays in the top.

![Placed top level](runs/btb_top_place.png)

The design is specified in `doc/specification.rst` and its ports in
`doc/interface.rst`.

## Targets and results

The placement figures come from run `place-1` (runs/index.rst), whose
partition figures CI reproduced at commit `3ce905b`, and the bench figures
from the sign-off tool's bench check at commit `0e8ecb8`. The
design is not signed off: the back end beyond global placement has not
been completed, so timing is from placement with ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition -37.3 ps at placement and -52.5 ps with scan flops; top +82.7 ps at placement (about +64 ps with scan, estimated) | runs/placement_first.rst |
| Redirect loop, worst pair | 1.111 ns | +124.2 ps slack, u_way0 to u_way3, at placement | runs/placement_first.rst |
| Request to prediction | at most 7 cycles | 6 cycles, 7 behind a due refill write | bench run `test=latency` |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | bench run `test=workload` |
| SLVT share | at most 35% of cells | 7.5% (partition at placement) | runs/placement_first.rst |
| Partition utilization | 47% final, about 44% base | 44.3% base at placement, scan not included | runs/placement_first.rst |
| Top outline | 2:1, channels at most 12 um | 436.32 x 218.16 um, channels 11.74 to 11.78 um | runs/placement_first.rst |
| Cells | about 94,000 | 60,885 at synthesis (SLOTS = 4) | runs/trial_slots.rst |
| Skew across the hierarchy | 100 ps | not measured, no clock tree in the committed flow | |
| Hold at FF | >= 0 | partition -50.5 ps after its clock tree, on the lookup index inputs | runs/btb_way_first_pass.rst |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop | 3% per rail | not measured | |

## Verification

The self-checking bench (tb/, with the reference model in model/) runs
twelve cases at the top, which test the partitions where they stand. It
scores every prediction against the model at each table version that the
prediction may see, checks the ready outputs in every cycle, and asserts
the latency, reset and queue rules of the interface specification. The
ordering models in murphi/ (`make model`) passed with 38,172 and 9,002,288
states, and their counterexample sequences are listed in the
specification, section 12.

The sign-off tool's mutant check at the top caught 27 of 30 mutants over
all modules and 20 of 20 in control logic. The three survivors change only
clock gating: the test input of two clock gates inverted, and the reset
term of the root gate's enable stuck on. Each leaves a gate open where it
would close, which changes power but nothing at the ports, so no bench can
catch it. Gate-level simulation, coverage and the scan shift simulation
have not been run.

## Building

The tools that the project needs are the installed `signoff` command
(sign-off checks), OpenROAD with ORFS in `$FLOW_HOME`, Yosys with its
built-in slang reader, Verilator, and rumur for the ordering models.
`build/` holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock, design and bench checks at both levels and its mutant check at the top, the partition through global placement, the top's synthesis and the partition's views, sign-off's early checks of both levels, and the project's floorplan and placed-design checks |
| `make sim` | The bench's runs on the RTL in Verilator |
| `make model` | The two Murphi ordering models (outside CI) |
| `make btb_way-place` | Partition: synthesis, floorplan, power grid, placement |
| `make btb_top-report` | Top: synthesis, partition views, floorplan, pins, grid, placement and report |

The project's own checks are `scripts/check_floorplan.tcl` (outline,
utilization, array placement and orientation, keep-outs, pin sides and
routing layers of the placed partition) and `scripts/check_placed.tcl`
(SDC names that match nothing and unconstrained endpoints in func and
capture mode, legal macros and connected supplies). `make check-floorplan`
and `make check-placed` also run each check on a deliberately broken input
(tests/faults/) and require it to fail. Shift mode is left to the sign-off
tool's early run, because OpenSTA passes no clock edge through a gate whose
test input is held at 1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/, model/ | Self-checking bench and its reference model |
| tests/ | Test inputs that the project writes (cases/) and deliberate faults for its own checks (faults/) |
| constraints/ | SDC for each level and mode (func, capture, shift) |
| flow/ | ORFS synthesis settings and the Tcl stages of each level |
| murphi/ | Ordering models of refill, snoop and lookup |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | Run table, run records and layout pictures |
