# Hawser-BTB

Hawser-BTB is the first-level branch target buffer of an x86 core's front
end, built in ASAP7 for a 900 MHz core clock. From a 48-bit fetch address it
predicts one 32-byte fetch window per cycle, ending at the window's first
taken branch with that branch's target, and it chooses the next window
itself. The block is four identical way partitions (`btb_way`, hardened once
and placed four times) under one top (`btb_top`), with 16 tag and target
arrays in the partitions and 2 region arrays in the top.

![Routed top level, run route-5b](runs/btb_top_final.png)

![Routed partition, run route-5](runs/btb_way_final.png)

The design is specified in `doc/specification.rst` and its ports in
`doc/interface.rst`.

## Status and RTL freeze

The design is not signed off. The partition's third closure run,
`route-5`, ends SIGNOFF PASS in its full sign-off run in every mode (func,
capture, shift), with setup +3.0 ps at SS and hold +0.07 ps at FF
(runs/btb_way_route5.rst). The top's run `route-5` on that partition ended
SIGNOFF FAIL on one scan-input hold endpoint, 1.3 ps short at SS in
capture and shift mode (runs/btb_top_route5.rst). The top on main, run
`route-5b`, ends SIGNOFF FAIL on one partition input at 209.7 ps against
its 150 ps transition budget, with the same scan-input hold, 0.7 ps short,
open under its pending row; its DRC, LVS, routing, IR drop, port-register
skew, mutant and levels checks pass (runs/btb_top_route5b.rst). Every miss
stands in `signoff/pending` with its figure and cause.

The project's flat checks across both levels now count both halves of
every net through a partition pin; before, the top's half was dropped and
those nets were timed with no wire (runs/own_checks.rst, section 3.7).
They showed the partition's timing views hiding slow edges at the
partitions' inputs and clock pins. Main therefore carries run `route-5b`:
the views take their input constraints at a 150 ps transition budget that
the top's repair meets, and each partition's clock pin has a trunk buffer
of its own (runs/btb_top_route5b.rst). On that top the skew across the
hierarchy passes at 96.4 ps at SS (118.4 ps in `route-5`), and flat setup
at SS misses by 19.6 ps on one redirect-loop pair (-76.4 ps, five pairs,
in `route-5`), with one scan-input hold endpoint 0.9 ps short at SS in
capture mode (runs/own_checks.rst, section 3.8). Two faults found in
review of that change are open: the slow view's hold constraints are
taken at the 150 ps edge, and the partition's own constraints still drive
its inputs with a BUFx2 (doc/design_review.rst, R51 and R54).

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
runs the base's stages (`eco/layout.mk`); it has taken the partition
through its tree stage on the route-3 base (runs/eco_trial_1.rst) and has
not been routed.

## Targets and results

The partition's figures come from its full sign-off run of run `route-5`
(runs/btb_way_route5.rst), and the top's from its full sign-off run of run
`route-5b` (runs/btb_top_route5b.rst). Figures across both levels come from
the project's own checks on the final databases of runs `route-5` and
`route-5b` (runs/own_checks.rst, section 3.8).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition +3.0 ps; top +5.9 ps; flat -76.4 ps (route-5), -19.6 ps (route-5b) | sign-off runs of both levels; runs/own_checks.rst |
| Hold at SS and FF | >= 0 | partition +0.07 ps at FF; top +4.8 ps at FF in func, -0.7 ps at SS in capture and shift (one scan input); flat +2.0 ps at FF, capture mode -1.2 ps (route-5) and -0.9 ps (route-5b) at SS | as above |
| Redirect loop, worst pair | 1.111 ns | setup -76.4 ps, 5 of 16 pairs fail (route-5); -19.6 ps, 1 pair (route-5b); hold +62.9 ps at FF, flat | runs/own_checks.rst |
| Skew across the hierarchy | 100 ps | 118.4 ps at SS, 56.0 ps at FF (route-5); 96.4 ps at SS, 56.1 ps at FF (route-5b); loop pairs within 30 ps | runs/own_checks.rst |
| Request to prediction | at most 7 cycles | 6 cycles, 7 behind a due refill write | bench run `test=latency` |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | bench run `test=workload` |
| SLVT share | at most 35% of cells | 8.79% of the block (partition 8.77%, top 8.86%) (route-5) | runs/own_checks.rst |
| Partition utilization | 47% final | 46.61% base, 47.04% with the final revision's cells (route-5) | runs/own_checks.rst |
| Die area | partition 9,894 um2, top 102,877 um2 | 9,786 um2; 102,876 um2 | sign-off runs of both levels |
| Top outline | 2:1, channels at most 12 um | 453.6 x 226.8 um, channels 11.77 um | runs/btb_top_route.rst |
| Idle power | at most 15% of full load | 4.9% (1.272 of 25.915 mW at TT), base revision (route-4, not run since) | runs/own_checks.rst |
| Static IR drop | 1% partition, 2% top | partition 0.41% VDD, 0.46% VSS; top 1.46% VDD, 1.50% VSS | sign-off runs of both levels |
| DRC | no class beyond a stock block's | partition 0; top 0 | sign-off runs of both levels |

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
| `make eco-btb_way-final eco-btb_top-final` | Final revision: its netlists on the base's floorplan, pins, arrays and grid, then the base's stages |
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
| eco/ | The final revision's RTL change as a patch, with its test and synthesis |
| signoff/ | Sign-off configuration and the specification's locked limits |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | Run table, run records and layout pictures |
