.. ============================================================================
.. views_1.rst : top views, corrected partition view, ECO route attempts
.. ============================================================================

=====================================================================
Run views-1: Top Views, Corrected Slow View and ECO Route Attempts
=====================================================================

1 Run
=====

Run ``views-1`` works on the databases of run ``release-4``
(runs/release_4.rst) at commits ``45499db`` to ``33dca0e``, 8 threads per
flow, with OpenROAD 26Q2 and signoff 1.6d. It adds the top's abstract and
timing model to the hand-off views, corrects the partition's slow view
(design review R51), measures the partition's inputs at the budget
transition (R54), and stops the ECO route's attempts when the marker count
repeats (R69). Rebuilt stages ran in copies of the build folders, so the
signed-off databases were not touched. One ``make signoff`` at these
commits from an empty build folder has not been run.

2 ECO Route Attempts
====================

Where an ECO route attempt ends with as many markers as the attempt before
it, ``flow/eco_route.tcl`` now makes no further attempt, and the full
reroute from the guides follows (``eco/reroute.tcl``). The final top was
built again from its route database by ``make eco-btb_top-final-report``
into a copy of its build folder. Its ECO stage stopped after attempt 3
(177 markers, as after attempt 2), and its slew step after attempt 3 (31
markers). Both full reroutes ended with 0 markers.

The stage times are given in the following table.

=====================  ===============  ===========
Stage                  release-4 (s)    views-1 (s)
=====================  ===============  ===========
eco                    2,730.5          1,705.4
reroute                872.6            927.3
slew, choose           26.1             27.9
loop setup, hold       120.6            115.3
pins                   62.2             51.7
slew, apply            2,653.2          1,463.4
slew, reroute          828.0            882.9
final, final report    96.6             86.9
Total                  7,389.8          5,260.8
=====================  ===============  ===========

The final top's netlist and DEF are byte-identical to run ``release-4``,
its GDS is identical in geometry (KLayout's layout comparison; the files
differ in their time stamps), and its final report is identical in every
line (setup +16.9 ps and hold +0.1 ps at FF in the flow's report,
14,480 cells). The run saved 2,129 s (35 min). The final partition's ECO
stage repeated 12 markers in attempts 2 to 5 of run ``release-4`` (about 9
min an attempt), and now stops after attempt 3, 13 min earlier, with the
same result (section 8).

3 Slow View of the Partition
============================

``flow/btb_way/views.tcl`` now writes the SS model twice, once at ideal
edges and once at the 150 ps budget, and takes each input's hold groups
from the first. It stops if an input or its groups are missing in either
model, or if the two differ in anything but values. The log lines are:

::

  View btb_way_ss.lib: hold at ideal edges, 269 groups on 269 inputs replaced,
    largest change +47.82 ps (scan_enable), no hold check on test_mode, update_snoop_byte[4..0]
  View btb_way_ss.lib: hold at ideal edges, 274 groups on 274 inputs replaced,
    largest change +47.06 ps (scan_enable), no hold check on test_mode          (final)

Every hold requirement rose, by 11.2 to 47.8 ps in the base and 12.8 to
47.1 ps in the final revision. Setup, clock-to-output, clock tree paths,
capacitance and ``max_transition`` are unchanged, and the TT and FF views,
the LEF and the clock files are identical to those of run ``release-4``.
Four broken copies of the script (a hold group removed, a pin renamed, an
extra attribute, no hold group) each stopped with its error and left no
view.

Both tops were timed again through the corrected views by sign-off's
timing group (``signoff run signoff/btb_top.toml --only timing -D
way_views=...``, and the same for ``btb_top_final.toml``, 7 min 55 s
each). Both passed 8 of 8 checks with every setup and hold figure of run
``release-4``, since the worst paths lie on the top's own registers. The
figures are given in the following table.

==================  ==========  ==========  ===========  ===========
Mode, corner        Base setup  Base hold   Final setup  Final hold
==================  ==========  ==========  ===========  ===========
func, SS            +9.71       +19.46      +17.32       +21.84
func, FF            +150.59     +4.98       +161.18      +1.32
capture/shift, SS   +4,045.36   +18.37      +4,163.10    +17.16
capture/shift, FF   +4,432.51   +4.98       +4,529.42    +1.32
==================  ==========  ==========  ===========  ===========

Hold at SS into the partitions' pins fell by 12.4 to 40.4 ps and stayed
above +80 ps. The worst is ``u_way2/lookup_even_tag[19]`` at +104.9 ps
(+144.2 ps before) in the base and ``u_way2/lookup_even_tag[21]`` at
+88.2 ps (+118.2 ps) in the final revision, and ``u_way3/scan_in[3]`` at
+80.3 ps in the base's test modes. With ``--only macros`` both tops found
the LEF in the given folder with no difference.

The base top was built again from its scan database (cts to final report)
on the corrected views into a copy of its build folder. Its netlist, DEF
and final report are identical to run ``release-4``, so the slow view's
hold change does not alter the top's repair.

4 Partition Inputs at the Budget Transition
===========================================

The partition's C-stage inputs were timed at SS in func mode on the
sign-off data of both partitions, with no driving cell and an input
transition of 25 to 150 ps, because a driving cell overrides
``set_input_transition`` in OpenSTA (11.6 ps at ``lookup_kind[0]`` in
both orders, 150.0 ps with the transition alone). The worst slacks, in ps,
are given in the following table.

=================  =====  ======  ======  ======  ======  ======  ======
Bus                Rev    As is   50      75      100     125     150
=================  =====  ======  ======  ======  ======  ======  ======
lookup_kind        base   +55.10  +48.88  +45.00  +42.05  +39.36  +36.67
lookup_odd_first   base   +11.16  +4.89   +0.11   -3.90   -7.72   -11.48
lookup_start       base   +8.24   +2.06   -2.78   -6.81   -10.61  -14.45
lookup_even_tag    base   +23.59  +12.96  +5.27   -0.31   -5.39   -10.47
lookup_odd_tag     base   +34.85  +26.75  +21.17  +16.86  +12.97  +9.09
lookup_way_enable  base   +55.21  +47.05  +41.46  +37.19  +33.24  +29.30
lookup_kind        final  +58.80  +50.42  +44.95  +40.65  +36.67  +32.69
lookup_odd_first   final  +14.50  +11.08  +5.62   +1.26   -2.91   -7.08
lookup_start       final  +10.87  +10.22  +4.79   +0.52   -3.43   -7.38
lookup_even_tag    final  +22.14  +15.12  +8.11   +2.80   -2.10   -7.00
lookup_odd_tag     final  +23.37  +12.30  +4.61   -0.98   -6.07   -11.15
lookup_way_enable  final  +65.97  +57.86  +52.25  +47.95  +43.98  +40.01
=================  =====  ======  ======  ======  ======  ======  ======

The first cell at each failing port (a hold buffer on the tag bits, an
input buffer on ``lookup_start`` and ``lookup_odd_first``) takes most of
the slow edge, 25 to 35 ps. Sign-off's timing group on a copy of the
constraints with the transition confirmed the misses (-14.447 ps base,
-11.152 ps final) and its sdc check refused the ports without a driving
cell. The transition was therefore not put into the partition's
constraints.

The top delivers up to 125.5 ps at these pins (``u_way1/lookup_start[2]``,
final) and up to 147.9 ps at other partition inputs
(``u_way0/update_branch_target[79]``, final), within the 150 ps budget.
Measured as the budgets are, from the mean clock arrival at the copy's
registers in the flat timing of both levels (scripts/way_input_budget.tcl),
the latest arrivals at four of the six C-stage buses lie after their
budgets, by up to 84 ps (``lookup_even_tag``, 393.8 ps against 310 ps,
base). The top still meets the partitions through their views (worst
+23.3 ps base, +28.6 ps final at the C-stage pins), and the flat timing
through the C-stage pins passes by +4.6 ps (base) and +16.7 ps (final).
The partition's own sign-off counts its budgets from a clock pin driven by
a BUFx2 (59.7 ps edge in the base), while the top drives it with a sharp
edge, so the two frames differ by 62 ps (base) and 68 ps (final). The budgets stay as they
are and R54 stays open.

5 Top Abstract
==============

``make handoff-base handoff-final`` (with the layout targets held by
``-o``) wrote ``btb_top.lef`` for both revisions in 7 to 9 s each:

::

  Abstract pins: 428 input, 128 output, 2 inout
  Abstract signal pins by edge: north 158, south 398, east 0, west 0, inside 0
  Abstract VDD: 42 straps on M7, width 0.544 um, y 2.151 to 224.649 um, pitch 10.8 um
  Abstract VSS: 42 straps on M7, width 0.544 um, y 2.151 to 224.649 um, pitch 10.8 um
  Abstract obstruction M5: 559 rectangles
  Abstract btb_top.lef: 453.6 x 226.8 um, 558 pins, 122316 bytes, 7.0 s
  abstract compare: pass

The tool's own obstruction, one rectangle a layer, covers every pin, so
the script replaces it by the die less a spacing clearance around each pin
shape. The read-back comparison passed on both revisions, and the base
abstract with ``refill_ready`` moved by one M5 track failed on that pin
alone (``FAIL abstract/pin/refill_ready`` and ``FAIL
abstract/obs/refill_ready``).

6 Top Timing Model
==================

The same targets wrote the top's models, one corner a session, from both
levels' netlists and extraction (124 to 143 s and 1.35 GB each), and
compared each with the routed database. Every comparison passed. The
worst clock-to-output difference was -1.1 ps (``predict_start[30]``,
final, FF), and setup, hold and insertion agreed within 0.1 ps at every
port. The final revision's SS comparison is given in the following table
(ps, from ``clk`` at the pin, worst of each group).

=======  ==========  ========  ========  ======
Group    Figure      Model     Routed    Diff
=======  ==========  ========  ========  ======
fetch    setup       30.4      30.4      -0.0
fetch    c2o max     798.8     799.5     -0.8
predict  setup       -18.0     -18.0     +0.0
predict  c2o max     821.5     822.1     -0.6
refill   setup       -70.6     -70.6     +0.0
refill   hold        409.5     409.5     -0.0
snoop    setup       -17.7     -17.7     -0.0
snoop    c2o max     936.2     937.1     -0.8
rst_n    setup       -384.3    -384.3    +0.0
scan     c2o max     783.4     784.0     -0.6
=======  ==========  ========  ========  ======

The largest difference at any one port, for each revision and corner, is
given in the following table (ps, from the ``Largest`` column of the
comparison reports).

========  ======  =================  ===============================
Revision  Corner  Setup and hold     Clock-to-output
========  ======  =================  ===============================
base      SS      0.1                0.9 (``predict_start[30]``)
base      TT      0.1                0.9 (``predict_start[30]``)
base      FF      0.1                0.9 (``predict_start[30]``)
final     SS      0.1                1.0 (``predict_start[30]``)
final     TT      0.1                1.0 (``predict_start[30]``)
final     FF      0.1                1.1 (``predict_start[30]``)
========  ======  =================  ===============================

The model's clock-to-output lies 0.4 to 1.1 ps early because its load
tables are those of the output buffer alone, without the port wire. The
base SS model with the clock-to-output of ``predict_valid`` 10 ps late
failed the comparison on that output alone (+9.5 and +9.4 ps). The tool's
``write_timing_model`` leaves the SDC's derates out, so the script takes
the derated figures from the timing graph (design review R70).

7 Hand-off Timing
=================

The hand-off timing of both levels on the corrected partition views gave
the sign-off figures: base top func +9.7 ps setup at SS and +5.0 ps hold
at FF, final top +17.3 ps and +1.3 ps, base partition +3.0 ps and +0.1 ps,
final partition +3.4 ps and +2.0 ps. Each level's extraction is shipped
once as ``LEVEL_nominal_rc.spef``.

8 One make signoff, Cut Off
===========================

One ``make signoff`` at commit ``e342633`` was started at 06:10 UTC on a
new clone, into an empty build folder (``build`` a link to an empty cache
folder), 8 threads a flow. Phases 1 and 2 ran in full and phase 3 was not
reached: the machine was shut down while the final top was in its slew
step (last seen there at 08:43 UTC), which ended the run. It is no
release run, and its final sign-off, checks and views are missing.

* Phase 1 ended at 07:30 UTC (1 h 20 min, 1 h 31 min in run
  ``release-4``). Both branches ended with exit code 0. The base
  partition's and the base top's DEF and final reports are identical to
  those of run ``release-4``, and so are the base partition's views to
  those of section 3. The final partition's ECO stage stopped after
  attempt 3 (12 markers, as after attempt 2) in 1,202 s against 1,996 s
  in run ``release-4``, the full reroute cleared the markers, and its DEF,
  final report and views are identical to those of run ``release-4``.
* Phase 2: ``signoff run signoff/btb_way.toml`` ended SIGNOFF PASS (29
  passed, setup +3.0 ps at SS, hold +0.07 ps at FF) and ``signoff run
  signoff/btb_top.toml`` SIGNOFF PASS (30 passed, setup +9.7 ps, hold
  +5.0 ps at FF), the top through the corrected views. ``make check-own``
  passed with the figures of run ``release-4`` (flat setup +4.6 ps at SS,
  flat hold +2.0 ps at FF, worst loop pair +21.1 ps, skew 96.4 ps at SS
  and 56.1 ps at FF, idle power 5.0%). ``make sim-checks`` passed (20 and
  4 chains over 975 edges, reset with 0 unknown controls, both faults
  caught). ``make handoff-base`` wrote every view, the abstract and the
  models with both comparisons and both fault cases passing.
* The final top had passed its route stage and was in its slew step when
  the run ended; none of its figures were read.

9 Not Run
=========

* One ``make signoff`` from an empty build folder to its end at these
  commits, and the release runs on its data.
* Hold of the C-stage inputs at slow edges, and the test modes and the TT
  and FF corners of the input measurement.
* The abstract and the model were read only by OpenROAD and OpenSTA.
