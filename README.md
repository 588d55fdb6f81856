# Hawser-BTB

Hawser-BTB is the first-level branch target buffer of an x86 core's front
end, built in ASAP7 for a 900 MHz core clock. From a 48-bit fetch address it
predicts one 32-byte fetch window per cycle, ending at the window's first
taken branch with that branch's target, and it chooses the next window
itself. The block is four identical way partitions (`btb_way`, hardened once
and placed four times) under one top (`btb_top`), with 16 tag and target
arrays in the partitions and 2 region arrays in the top.

![Routed top level, base revision, run derate-1](runs/btb_top_final.png)

![Routed top level, final revision, run derate-3](runs/final_btb_top.png)

![Routed partition, run release-1](runs/btb_way_final.png)

The design is specified in `doc/specification.rst` and its ports in
`doc/interface.rst`.

## Status and RTL freeze

The design is not signed off. Sign-off takes one `make signoff` from a
clean checkout that ends SIGNOFF PASS at every level with the project's
own checks passing. Since commit `18c2df0` the top's constraints, the
top's model constraints and the flat check derate the region arrays'
setup and hold checks by 10% (55 ps where their typical view gives 50),
as the specification asks in section 10.2, and no `make signoff` has run
end to end with the derate (about ten hours on this machine). Each top
was laid out with it and judged step by step in one build folder: the
base top in run `derate-1` (runs/derate_1.rst), and the final top in run
`derate-2` (runs/derate_2.rst) up to its slew step and in run `derate-3`
(runs/derate_3.rst) from its region-array hold step on. The partitions'
layouts are those of run `release-5`.

On these layouts the sign-off runs, the project's checks and simulations
and the hand-off comparisons pass, and `signoff/pending` is empty:

- `signoff run` ends SIGNOFF PASS on all four configurations: `btb_way`
  (29 passed) and `btb_top` (30) in run `derate-1`, `btb_way_final` (30)
  in run `derate-2` and `btb_top_final` (31 passed, a `--release` run) in
  run `derate-3`. The `--release` runs of `btb_top` and `btb_way_final`
  pass in run `derate-2`; that of `btb_way` passed in run `release-5` on
  the same partition layout.
- `make check-own`, `make sim-checks` and `make handoff-base` pass on the
  base revision in run `derate-1`; `make check-own-final`, `make
  sim-checks-final` and `make handoff-final` pass on the final revision
  in run `derate-3`.

At the region arrays' pins the base top has +21.5 ps of setup at SS and
+28.6 ps of hold at FF (flat +13.7 and +21.0 ps), and the final top
+74.0 ps and +4.2 ps (flat +74.0 and +2.3 ps, the latter at region array
1's `addr_in[6]`; runs/derate_3.rst, section 4.4). Open design items:

- R54: the partition's C-stage inputs, timed at the 150 ps budget edge,
  miss setup by up to 14.5 ps (base `lookup_start[0]`), so that edge is
  not in the partition's constraints; four of six C-stage buses arrive up
  to 84 ps after their budgets, while flat timing through them passes
  (runs/views_1.rst, section 4; the worst flat setup path of the whole
  design is now +5.0 ps on the base and +10.7 ps on the final revision).
- R68: the final top's loop skew passes with 0.6 ps to spare (29.4 ps
  at SS against 30 ps in run `derate-3`), because the partition clocks its
  arrays 28.5 ps ahead of its result registers.
- R70: write_timing_model leaves the derates out, so the partition views
  and the top's timing through them are nominal inside the partitions;
  the flat timing of both levels stays the measure.

Earlier releases and their runs are described in their run records
(runs/index.rst).

Base sign-off is declared at commit `463e8af`. The outlines, pins, macro
placement and power grid of both levels are frozen from there on, and the
final revision is built on them; the final revision's floorplan check
finds both levels identical to the base in every item in run `release-4`.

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

Figures of the base revision come from run `derate-1` at commit
`edca4fc`, with the base top's slew step of commit `6281c1c`: the
partition's and the top's sign-off runs, and the project's own checks on
their data (runs/derate_1.rst, sections 2 and 3). The partition's figures
equal those of run `release-5`; the bench figures are of the RTL, which
the run did not change.

| Target | Limit | Measured (base, run derate-1) | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition +3.0 ps; top +5.0 ps; flat +5.0 ps | sign-off runs of both levels; project checks |
| Hold at SS and FF | >= 0 | partition +0.07 ps at FF; top +8.8 ps at FF in func, +7.0 ps at FF in capture and shift; flat +2.0 ps at FF in func and capture, +4.2 ps at FF in shift mode | as above |
| Redirect loop, worst pair | 1.111 ns | setup +26.9 ps (u_way0 to u_way3), hold +65.2 ps at FF, flat | project checks |
| Skew across the hierarchy | 100 ps | 99.4 ps at SS, 56.2 ps at FF; loop pairs within 25.9 ps (limit 30) | project checks |
| Request to prediction | at most 7 cycles | 6 cycles, 7 behind a due refill write | bench run `test=latency` |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | bench run `test=workload` |
| SLVT share | at most 35% of cells | 9.03% of the block (partition 8.77%, top 10.09%) | project checks |
| Partition utilization | 47% final | 46.61% base, 47.04% with the final revision's cells | project checks |
| Die area | partition 9,894 um2, top 102,877 um2 | 9,786 um2; 102,876 um2 | sign-off runs of both levels |
| Top outline | 2:1, channels at most 12 um | 453.6 x 226.8 um, channels 11.77 um | runs/btb_top_route.rst |
| Idle power | at most 15% of full load | 5.1% (1.325 of 26.177 mW at TT) | project checks |
| Static IR drop | 1% partition, 2% top | partition 0.41% VDD, 0.46% VSS; top 1.46% and 1.50% on its two rails (10.2 and 10.5 mV) | sign-off runs of both levels |
| DRC | no class beyond a stock block's | partition 0; top 0 | sign-off runs of both levels |

Figures of the final revision come from run `derate-3` (runs/derate_3.rst)
on the final top of run `derate-2` (runs/derate_2.rst) with the
region-array hold step: the final top's release run (`signoff run
--release`, whose data the project's checks read), the project's own
checks on its data, and the final partition's sign-off run of run
`derate-2`, whose figures equal those of run `release-5`. Every target is
met.

| Target | Limit | Measured (final, run derate-3) | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, WNS >= 0 | partition +3.4 ps; top +10.7 ps; flat +10.7 ps | sign-off runs of both levels; project checks |
| Hold at SS and FF | >= 0 | partition +2.0 ps at FF in every mode; top +4.2 ps at FF in func, capture and shift, +3.2 ps at SS in capture and shift; flat +2.0 ps at FF in func and capture mode (inside `u_way2`; region array 1's `addr_in[6]` +2.3 ps), +3.2 ps at SS in capture, +5.0 ps at FF in shift | as above |
| Redirect loop, worst pair | 1.111 ns | setup +38.5 ps (u_way3 to u_way0), hold +71.0 ps at FF, flat | project checks |
| Skew across the hierarchy | 100 ps | 98.6 ps at SS, 63.6 ps at FF | project checks |
| Loop skew between partitions | 30 ps (specification, section 10.2) | 29.4 ps at SS (16 of 16 pairs within 30), 16.6 ps at FF | project checks |
| Throughput | 1 per cycle, 2 bubbles per taken | 15358 cycles, 5120 predictions, 5120 taken: loss -2 | top sign-off bench, `revision=final` |
| SLVT share | at most 35% of cells | 9.06% of the block (partition 8.86%, top 9.86%) | project checks |
| Partition utilization | 47% final | 47.30% | project checks |
| Die area | partition 9,894 um2, top 102,877 um2 | 9,786 um2; 102,876 um2 | sign-off runs of both levels |
| Idle power | at most 15% of full load | 5.5% (1.452 of 26.242 mW at TT) | project checks |
| Static IR drop | 1% partition, 2% top | partition 0.39% VDD, 0.35% VSS; top 1.46% VDD, 1.51% VSS | sign-off runs of both levels |
| DRC | no class beyond a stock block's | partition 0; top 0 | sign-off runs of both levels |
| Scan shift | every chain | 16 partition chains of 723, top chains of 503, 503, 503 and 500: pass | `make sim-checks-final` |
| Four-state reset | no unknown control after reset | pass on the final RTL | `make sim-checks-final` |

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
| `make handoff` | Hand-off views of both revisions and levels into `build/handoff` (`handoff-base`, `handoff-final`), with the top's abstract and timing models and their comparisons with the routed database |
| `signoff run signoff/btb_way.toml` | Full sign-off of the partition (then the same for `btb_top.toml`) |
| `make check-own` | The project's flat timing, hierarchy skew, SLVT, utilization and idle-power checks on the sign-off data (`check-own-faults` runs each on a broken input) |
| `make check-own-final` | The same checks on the final revision's sign-off data, into `build/checks/signoff_final`, with its idle-power windows from the bench on the patched RTL (`build/checks/power_final`) |
| `make region-pins` | A report for the run records: setup and hold at the region arrays' pins in func and capture mode at SS and FF, at the top and flat (`REGION_CHECK_DERATE=1.0` takes the arrays' check derate out for comparison) |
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
