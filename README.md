# Hawser-BTB

Hawser-BTB is the first-level branch target buffer of an x86 core's front
end, built in ASAP7 for a 900 MHz core clock. From a 48-bit fetch address it
predicts one 32-byte fetch window per cycle, ending at the window's first
taken branch with that branch's target, and it chooses the next window
itself. The block is four identical way partitions (`btb_way`, hardened once
and placed four times) under one top (`btb_top`), with 16 tag and target
arrays in the partitions and 2 region arrays in the top.

![Routed top level, base revision, run release-1](runs/btb_top_final.png)

![Routed top level, final revision, run release-2](runs/final_btb_top.png)

![Routed partition, run release-1](runs/btb_way_final.png)

The design is specified in `doc/specification.rst` and its ports in
`doc/interface.rst`.

## Status and RTL freeze

The base revision is signed off at both levels. Run `release-1` rebuilt
both levels from the committed sources into an empty build folder with
the make targets that `make signoff` calls, run side by side
(runs/release_1.rst); the single `make signoff` was not run end to end. The
partition's sign-off run ends SIGNOFF PASS with setup +3.0 ps at SS and
hold +0.07 ps at FF, and its release run (`--release`) ends SIGNOFF PASS.
The top's sign-off run on those partitions ends SIGNOFF PASS with setup
+9.7 ps at SS, hold +5.0 ps at FF and +18.4 ps at SS in capture and shift
mode, IR drop 1.46% on VDD and 1.50% on VSS, and no router, LVS or DRC
marker; its levels check reads the partition's release run, and its
release run (`--release`) ends SIGNOFF PASS with its figures within the
record. The
project's own checks pass on both levels' sign-off data: flat timing
across both levels in every mode (setup +4.6 ps at SS, hold +2.0 ps at
FF, the worst redirect-loop pair +21.1 ps), skew across the hierarchy
(96.4 ps at SS, 56.1 ps at FF), SLVT share, utilization and idle power
(5.0% of full load), and the scan shift through all 20 chains and the
four-state reset simulation (runs/own_checks.rst, section 3.10).
`signoff/pending` is empty.

Base sign-off is declared at commit `463e8af`, whose scripts rebuild run
`release-1`. The outlines, pins, macro placement and power grid of both
levels are frozen from there on, and the final revision is built on them.

The final revision's partition is signed off. Run `release-2`
(runs/release_2.rst) finished it on the base's frozen floorplan and grid
with three steps of the final revision's own (eco/README.rst, section
5.6): a full reroute from the guides in a session of its own, which
cleared the 12 router markers that the ECO stage left; a repeater on the
last path short of setup; and a slew and scan-input hold step, added
after its first sign-off run failed on both. Its sign-off run ends SIGNOFF
PASS with setup +3.4 ps at SS, hold +2.0 ps at FF, IR drop 0.39% on VDD
and 0.35% on VSS and 29 of 30 mutants caught, and its release run
(`--release`) ends SIGNOFF PASS with its figures within the record. Its
scan shift through all 4 chains and the four-state reset of the final RTL
pass.

The final revision's top is signed off. Run `release-2` built it on the
base's frozen top database with the signed-off final partition's views
(floorplan check identical to the base in every item). The full reroute
cleared the 177 markers of its ECO stage, and its first sign-off run then
failed on 2 slew pins only (328.9 ps against 320 ps), while the project's
flat check of that data found the loop from `u_way0` to `u_way3` 7.1 ps
short. A last step of the final top (`eco/top_slew.tcl` with
`eco/top_loop.tcl`) swapped 3 slew drivers and 17 loop cells to the fast
flavour in their own footprints, with no wire changed. The second
sign-off run ends SIGNOFF PASS with setup +17.2 ps at SS, hold +0.3 ps at
FF, IR drop 1.46% on VDD and 1.51% on VSS, 165.3 mW and 26 of 30 mutants
caught, and its release run (`--release`) ends SIGNOFF PASS with its
figures within the record. The
project's own checks on the final revision pass in every item but one:
flat timing (setup +17.2 ps at SS, hold +0.2 ps at FF, the worst loop pair
+29.9 ps), skew across the levels (98.4 ps at SS), SLVT share,
utilization, idle power (5.4% of full load), the scan shift through all
20 chains and the four-state reset. The miss is the loop skew, where 5 of
the 16 pairs of partitions exceed the 30 ps of the specification, section
10.2 (worst 33.9 ps at SS), because the final partition clocks its arrays
28.5 ps ahead of its result registers. It stands in `signoff/pending`
(design review R67). `make handoff` built every view of both
revisions in run `release-2`; those views were lost with its machine.

Release 1.0 is stated on these runs, with the open points that follow. Both
revisions are signed off at both levels, but the figures come from runs
`release-1` and `release-2`, which ran the targets of `make signoff` stage
by stage and reused each other's databases; one `make signoff` from a clean
checkout has not been run end to end. Every database of the final
revision was built by the scripts of commit `88d8236`, and the base's by
those of `463e8af`, which `88d8236` leaves unchanged. The final
revision's loop skew misses its target, as above.

Since then, commit `e2190ad` added a step to the final top's flow that
sizes the four partition clock buffers for the loop skew
(`eco/top_pins.tcl`). On the sign-off data of run `release-2`, with no
wire changed, its sizes took the worst loop-skew pair to 29.3 ps at SS
(trial `pins-trial-1`); its routed run did not end, and the final top
with the step has not been built, so the final top's figures above are
those of run `release-2`, before the step (runs/release_3.rst). The build
folder of runs `release-1` and `release-2`, with the hand-off views, was
lost with the machine that held it. Run `release-3` rebuilt the base
partition, the final partition and the base top from the committed
sources into an empty build folder on a new machine (runs/release_3.rst,
section 3): every stage gave the figures of runs `release-1` and
`release-2`, and the release runs (`--release`) of both partitions and
of the base top end SIGNOFF PASS with their figures within the record.
The final top and everything after it (its sign-off, the own checks,
the hand-off views) were not reached in that run.

The RTL of the base revision is frozen at commit `a80966d`. The outlines
are given in the following table (specification, section 9); the
partition's core was derived again in the closure for 47% on the final
revision, within the ceilings of RTL freeze.

| Level | Die | Core | Area |
|---|---|---|---|
| `btb_way` | 99.576 x 98.28 um | 95.256 x 93.96 um | 9,786 um2 die (ceiling 9,894), 4,737 um2 free core |
| `btb_top` | 453.6 x 226.8 um | inset 2.16 um | 102,876 um2 die (ceiling 102,877) |

The final revision's change is the patch `eco/final_snoop.patch`. Its
synthesis (`make eco-area`) adds 16.6 um2 (0.9%) to the partition and
46.5 um2 to the top. Its bench and mutant runs pass (runs/final_bench.rst).
Its layout flow lays the final netlists onto the base's databases and then
runs the base's stages (`eco/layout.mk`).

## Targets and results

Figures of the base revision come from run `release-1`: the partition's
and the top's full sign-off runs, and the project's own checks on their
data (runs/release_1.rst, runs/own_checks.rst, section 3.10).

| Target | Limit | Measured (base, run release-1) | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition +3.0 ps; top +9.7 ps; flat +4.6 ps | sign-off runs of both levels; project checks |
| Hold at SS and FF | >= 0 | partition +0.07 ps at FF; top +5.0 ps at FF in func, +18.4 ps at SS in capture and shift; flat +2.0 ps at FF, +13.5 ps at SS in shift mode, +0.3 ps at FF in shift mode | as above |
| Redirect loop, worst pair | 1.111 ns | setup +21.1 ps (u_way0 to u_way3), hold +63.0 ps at FF, flat | project checks |
| Skew across the hierarchy | 100 ps | 96.4 ps at SS, 56.1 ps at FF; loop pairs within 23.0 ps (limit 30) | project checks |
| Request to prediction | at most 7 cycles | 6 cycles, 7 behind a due refill write | bench run `test=latency` |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | bench run `test=workload` |
| SLVT share | at most 35% of cells | 8.97% of the block (partition 8.77%, top 9.80%) | project checks |
| Partition utilization | 47% final | 46.61% base, 47.04% with the final revision's cells | project checks |
| Die area | partition 9,894 um2, top 102,877 um2 | 9,786 um2; 102,876 um2 | sign-off runs of both levels |
| Top outline | 2:1, channels at most 12 um | 453.6 x 226.8 um, channels 11.77 um | runs/btb_top_route.rst |
| Idle power | at most 15% of full load | 5.0% (1.326 of 26.267 mW at TT) | project checks |
| Static IR drop | 1% partition, 2% top | partition 0.41% VDD, 0.46% VSS; top 1.46% VDD, 1.50% VSS | sign-off runs of both levels |
| DRC | no class beyond a stock block's | partition 0; top 0 | sign-off runs of both levels |

Figures of the final revision come from run `release-2`: the final
partition's and the final top's sign-off runs, and the project's own checks
on their data (runs/release_2.rst, runs/own_checks.rst, section 3.11).

| Target | Limit | Measured (final, run release-2) | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition +3.4 ps; top +17.2 ps; flat +17.2 ps | sign-off runs of both levels; project checks |
| Hold at SS and FF | >= 0 | partition +2.0 ps at FF in every mode; top +0.3 ps at FF in every mode; flat +0.2 ps at FF in func and capture, +3.1 ps at FF in shift | as above |
| Redirect loop, worst pair | 1.111 ns | setup +29.9 ps (u_way0 to u_way3), hold +70.4 ps at FF, flat | project checks |
| Skew across the hierarchy | 100 ps | 98.4 ps at SS, 63.6 ps at FF | project checks |
| Loop skew between partitions | 30 ps (specification, section 10.2) | **missed**: 33.9 ps at SS (5 of 16 pairs over 30), 19.0 ps at FF | project checks; `signoff/pending` |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | top sign-off bench, `revision=final` |
| SLVT share | at most 35% of cells | 8.77% of the block (partition 8.86%, top 8.42%) | project checks |
| Partition utilization | 47% final | 47.30% | project checks |
| Die area | partition 9,894 um2, top 102,877 um2 | 9,786 um2; 102,876 um2 | sign-off runs of both levels |
| Idle power | at most 15% of full load | 5.4% (1.423 of 26.192 mW at TT) | project checks |
| Static IR drop | 1% partition, 2% top | partition 0.39% VDD, 0.35% VSS; top 1.46% VDD, 1.51% VSS | sign-off runs of both levels |
| DRC | no class beyond a stock block's | partition 0; top 0 | sign-off runs of both levels |
| Scan shift | every chain | 16 partition chains of 723, top chains of 503, 503, 503 and 500: pass | `make scan-shift-final` |
| Four-state reset | no unknown control after reset | pass on the final RTL | `make reset-four-state-final` |

## Verification

The self-checking bench (tb/, with the reference model in model/) runs
twelve cases at the top, which test the partitions where they stand. It
scores every prediction against the model at each table version that the
prediction may see, checks the ready outputs in every cycle, and asserts
the latency, reset and queue rules of the interface specification. Six
named phases cover the cases R12 to R17 of the design review. Two of them
failed on the RTL before commit `a80966d` and pass since. The sign-off
tool's coverage check gives 100% of lines and branches at both levels. The
ordering models in murphi/ (`make model`) passed with 38,172 states
(arbiter), 1,178,421 (pipeline, base) and 8,583,759 (pipeline, final), and their counterexample sequences are listed in the
specification, section 12.

The sign-off tool's mutant check at the top caught 27 of 30 mutants over
all modules and 20 of 20 in control logic. The three survivors change only
clock gating, which changes power but nothing at the ports. At the
partition it caught 29 of 30 and 20 of 20 (runs/mutants_closure.rst), after
the bench phases `tie_pairs` (extended to a tie at end 26) and
`merge_gaps` killed the tie comparison of the compare stage and the merge's
branch-valid bit stuck at 1. The one survivor inverts a bit of the even
bank's set index, which only renames sets; it is taken to be equivalent by
reasoning, not proved. On the final revision's RTL (`make eco-bench`, and
`signoff/btb_*_final.toml` with `--only lock,design,bench,coverage,mutants`)
every bench run passes at both levels, with 29 of 30 mutants caught at the
partition and 26 of 30 at the top (runs/final_bench.rst).

The project's own simulations (runs/own_sims.rst) flush every scan chain
of both final netlists (16 partition chains of 719 flops, 4 top chains of
487 to 489) and run the RTL in Icarus from unknown state through reset
with no control output unknown afterwards. Each fails on a broken input.

## Building

The tools that the project needs are the installed `signoff` command
(sign-off checks), OpenROAD with ORFS in `$FLOW_HOME`, Yosys with its
built-in slang reader, Verilator, and rumur for the ordering models.
`build/` holds every result and can be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock, design, bench and coverage checks at both levels and its mutant check at the top, the partition through global placement, the top's synthesis and the partition's views from placement, sign-off's early checks of both levels, and the project's floorplan and placed-design checks |
| `make sim` | The bench's runs on the RTL in Verilator |
| `make model` | The two Murphi ordering models (outside CI) |
| `make btb_way-final btb_way-views` | Partition: synthesis to GDS, then its LEF and its Liberty at SS, TT and FF, one corner a session |
| `make btb_top-final` | Top: synthesis to GDS on the partition's views |
| `make signoff` | Release run: both levels to GDS, the sign-off command on each, the project's checks and simulations, the final revision's layout on the base databases with its own sign-off, checks and simulations, and the hand-off views |
| `make eco-btb_way-final eco-btb_top-final` | Final revision: its netlists on the base's floorplan, pins, arrays and grid, then the base's stages and the final revision's own last steps (eco/README.rst, section 5.6) |
| `make handoff` | Hand-off views of both revisions and levels into `build/handoff` (`handoff-base`, `handoff-final`) |
| `signoff run signoff/btb_way.toml` | Full sign-off of the partition (then the same for `btb_top.toml`) |
| `make check-own` | The project's flat timing, hierarchy skew, SLVT, utilization and idle-power checks on the sign-off data (`check-own-faults` runs each on a broken input) |
| `make check-own-final` | The same checks on the final revision's sign-off data, into `build/checks/signoff_final`, with its idle-power windows from the bench on the patched RTL (`build/checks/power_final`) |
| `make scan-shift reset-four-state` | Scan shift through every chain of both final netlists, and the four-state reset simulation |
| `make sim-checks-final` | The same scan shift on the final revision's netlists and the four-state reset on its patched RTL, into `build/sims/final` |
| `make eco-area` | The final revision's patch applied to a copy of the RTL, synthesized at both levels and compared with the base |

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
| scripts/ | The project's own checks and simulations |
| eco/ | The final revision's RTL change as a patch, with its test, synthesis and layout steps |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | Run table, run records and layout pictures |
