.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

======================
Hawser-BTB Run Table
======================

1 Runs
======

Every run that decided something is listed in the following table, with
the record that describes it. Slack is at SS in func mode, in ps. Hold is
the worst hold slack at the corner named. Area is standard-cell area
without taps or fill. A dash means that the stage had not been reached.

===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================
Run          Level      Stage        WNS      TNS       Hold         Overflow  DRC    Area (um2)   Record
===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================
trial-slots  both       synthesis    --       --        --           --        --     5,930 (way)  Trial of SLOTS
place-1      btb_way    placement    -37.3    -1516.0   +1.7 (SS)    --        --     1,831.8      Placement, first
place-1      btb_top    placement    +82.7    0.0       +10.0 (SS)   --        --     1,412.6      Placement, first
scan-1       btb_way    scan         -52.5    -3197.4   --           --        --     2,056.2      First back-end pass
cts-1        btb_way    clock tree   -4.9     -8.9      -54.5 (SS)   --        --     2,529.8      First back-end pass
route-1      btb_way    GDS          -38.3    -169.0    -78.5 (SS)   0         0      2,183.2      Routing pass
route-1      btb_top    GDS          -20.2    -478.4    -50.6 (FF)   0         0      1,721.6      Top Level, Synthesis to GDS
route-2      btb_way    GDS          -49.3    -103.7    -2.8 (FF)    0         6      2,190.7      Second routing pass
route-2      btb_top    GDS          +5.9     0.0       -11.5 (FF)   0         0      1,719.8      Top Level on the Routed Partition
route-3      btb_way    GDS          +2.4     0.0       -14.1 (SS)   0         0      2,220.6      Closure Run of the Partition
route-3      btb_top    GDS          -3.6     -3.6      -17.8 (FF)   0         0      1,737.6      Closure Run of the Top Level
eco-trial-1  btb_way    clock tree   +6.0     0.0       -23.6 (FF)   --        --     2,210.5      Final Revision on the Base Database, Trial
route-4a     btb_way    GDS          +4.5     0.0       -7.3 (FF)    0         0      2,205.6      Second Closure Run of the Partition
route-4c     btb_way    GDS          -9.5     -14.6     -0.2 (FF)    0         --     --           Second Closure Run of the Partition
route-4      btb_way    GDS          +2.6     0.0       -0.2 (FF)    0         0      2,207.3      Second Closure Run of the Partition
route-4      btb_top    GDS          +10.8    0.0       +6.0 (FF)    0         --     --           Second Closure Run of the Top Level
route-5      btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Third Closure Run of the Partition
route-5      btb_top    GDS          +5.5     0.0       -1.3 (SS)    0         0      1,744.6      Third Closure Run of the Top Level
route-5b     btb_top    GDS          +5.9     0.0       -0.7 (SS)    0         0      2,016.1      Top Level on the Input Edge Budget
route-5c     btb_top    GDS          +10.3    0.0       +4.9 (FF)    0         --     --           Top Level ECO Stage with a Routing Step
release-1    btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Release Run 1.0 from an Empty Build Folder
release-1    btb_top    GDS          +9.7     0.0       +5.0 (FF)    0         0      2,017.1      Release Run 1.0 from an Empty Build Folder
release-1    way final  GDS          -0.0     --        +2.0 (FF)    --        12     2,240.3      Release Run 1.0 from an Empty Build Folder
release-2    way final  GDS          +3.4     0.0       +2.0 (FF)    0         0      2,240.7      Release Run 2: Final Revision on the Frozen Base
release-2    top final  GDS          +17.2    0.0       +0.3 (FF)    0         0      2,129.3      Release Run 2: Final Revision on the Frozen Base
release-3    btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Release Run 3: Partition Clock Pins and a Rebuild
release-3    way final  GDS          +3.4     0.0       +2.0 (FF)    0         0      2,240.7      Release Run 3: Partition Clock Pins and a Rebuild
release-3    btb_top    GDS          +9.7     0.0       +5.0 (FF)    0         0      2,017.1      Release Run 3: Partition Clock Pins and a Rebuild
release-4    btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Release Run 4: One make signoff
release-4    btb_top    GDS          +9.7     0.0       +5.0 (FF)    0         0      2,017.1      Release Run 4: One make signoff
release-4    way final  GDS          +3.4     0.0       +2.0 (FF)    0         0      2,240.7      Release Run 4: One make signoff
release-4    top final  GDS          +17.3    0.0       +1.3 (FF)    0         0      2,129.1      Release Run 4: One make signoff
views-1      btb_top    timing       +9.7     0.0       +5.0 (FF)    --        --     --           Run views-1: Top Views
views-1      top final  GDS          +17.3    0.0       +1.3 (FF)    0         --     2,129.1      Run views-1: Top Views
release-5    btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Release Run 5: Release 1.1
release-5    btb_top    GDS          +9.7     0.0       +5.0 (FF)    0         0      2,017.1      Release Run 5: Release 1.1
release-5    way final  GDS          +3.4     0.0       +2.0 (FF)    0         0      2,240.7      Release Run 5: Release 1.1
release-5    top final  GDS          +17.3    0.0       +1.3 (FF)    0         0      2,129.1      Release Run 5: Release 1.1
derate-1     btb_way    GDS          +3.0     0.0       +0.07 (FF)   0         0      2,207.8      Run derate-1: Region Arrays' Check Derate, Base Revision
derate-1     btb_top    GDS          +5.0     0.0       +7.0 (FF)    0         0      2,007.8      Run derate-1: Region Arrays' Check Derate, Base Revision
derate-2     way final  GDS          +3.4     0.0       +2.0 (FF)    0         0      2,240.7      Run derate-2: Region Arrays' Check Derate, Final Revision
derate-2     top final  GDS          +10.7    0.0       +3.2 (SS)    0         0      2,131.0      Run derate-2: Region Arrays' Check Derate, Final Revision
derate-3     top final  GDS          +10.7    0.0       +3.2 (SS)    0         0      2,131.0      Run derate-3: Region Arrays' Hold at the Final Top
===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================

Figures come from the runs' own reports, quoted in each record. The
partition's ``route-1`` figures are from its full sign-off run, where the
hold figure is the scan-input miss in capture and shift mode (+0.3 ps at FF
in func mode). The top's ``route-1`` figures are its flow's extracted
timing against the partition's routed views; against the clock-tree views
that its tree was balanced to, it read +3.5 ps setup and +2.2 ps hold. The
partition's placement slack is after port buffering and electrical repair,
with timing repair left to the clock-tree stage. The top's is with ideal
clocks and the partition's Liberty model written from its placed database.
The ``route-2`` and ``route-3`` rows of the partition come from its full sign-off runs (DRC
counts the sign-off routing check's markers, one of them a short); those
of the top from its flow's extracted timing, with its tree balanced to
the partition's routed views.

2 Function runs
===============

The record ``Early region writes`` describes the bench failure that led to
the arbiter's generation bit. Its bench figures are in the README.

CI (``.ci/run``, which calls ``make ci``) was run on a clean clone of
commit ``3ce905b`` with an empty HOME. It took 17 minutes on 4 threads a
tool: the bench passed all twelve runs at both levels, the mutant check at
the top caught 27 of 30 over all modules and 20 of 20 in control logic,
both early runs passed every item they judge, and the floorplan and
placed-design checks passed and failed on their broken inputs as
intended.

3 Project checks
================

The records ``Project Checks`` and ``Scan shift and four-state reset
runs`` give the results of the project's own scripts on the routed data of
``route-1``: flat timing, skew across the hierarchy, SLVT share,
utilization and idle power, and the scan shift and reset simulations.
The final revision's patch and its synthesized area are described in
``eco/README.rst``. Run ``eco-trial-1`` laid its netlists onto the base
databases of ``route-3`` and took the partition through its tree stage;
its row gives the tree stage's figures.

4 Sign-off record
=================

``runs/signoff.csv`` is written by the sign-off tool, not by hand: ``signoff
run signoff/btb_way.toml -j 8 --record --out build/signoff/btb_way_full``
wrote the partition's 19 figures from run ``route-2`` (the same figures as
its first full run of that route, section 4 of its record). A later full
run compares its figures with them within 2%. The top has no row yet, since
a full run of it takes 83 minutes.

Run ``route-3`` rewrote both rows from full runs with ``--record``:
``signoff run signoff/btb_top.toml -j 8 --record --out
build/signoff/btb_top_full`` and ``signoff run signoff/btb_way.toml -j 5
--record --out build/signoff/btb_way_record``. The ``route-3`` rows of the
index come from those runs; the partition's hold is its loop-input miss at
SS against its assumed minimum delay, and the top's setup is its miss on
``rst_n`` into the synchronizer.

Run ``route-4`` rewrote the partition's row from its full run with
``--record`` (``signoff run signoff/btb_way.toml -j 5 --record --out
build/signoff/btb_way_full``). The top's full run of ``route-4`` was
stopped in its DRC, so its row is still that of ``route-3``.

Run ``route-5`` rewrote the partition's row from its full run with
``--record`` (``signoff run signoff/btb_way.toml -j 5 --record --out
build/signoff/btb_way_full``), which ended SIGNOFF PASS. The top's
row was rewritten by its full run of ``route-5`` (``signoff run
signoff/btb_top.toml -j 10 --record --out build/signoff/btb_top_full``),
which ended SIGNOFF FAIL on one scan-input hold endpoint at SS. Its run
``route-5b`` rewrote the row again (``signoff run signoff/btb_top.toml -j
14 --record --out build/signoff/btb_top_full``), which ended SIGNOFF FAIL
on one partition input over its transition budget, with the scan-input
hold miss open under its pending row.

Run ``route-5c`` has no row in the file: its full sign-off run was cut
off by a shutdown of the machine after its routing item, and its figures
in the table above are those of the flow's extraction after its ECO stage.

Run ``release-1`` rebuilt both levels into an empty build folder and
rewrote both rows from full runs with ``--record`` (``signoff run
signoff/btb_way.toml -j 6 --record --out build/signoff/btb_way_full``, the
same for the top). Both ended SIGNOFF PASS; the partition's row did not
change, and the top's changed in its slacks, area, power and wire length.
Its release runs (``--release``, into ``build/signoff/btb_*_release``)
compared their figures with those rows. The final revision's partition
row gives its trim stage's figures on a fresh extraction and its final
report's cell area, with the 12 router markers that its ECO stage ended
with; it has no sign-off run.

Run ``release-2`` wrote the final revision's partition row
(``btb_way_final``) from its sign-off run with ``--record`` (``signoff
run signoff/btb_way_final.toml -j 6 --record --out
build/signoff/btb_way_final``), which ended SIGNOFF PASS; its first such
run, before the slew and scan-input hold step, ended SIGNOFF FAIL and its
row was written over. Its release run compared its figures with that row.
It wrote the final top's row (``btb_top_final``) in the same way, from its
second sign-off run after the slew and loop step, which ended SIGNOFF PASS;
the rows of its first run, which failed on slew, were taken out. The final
top's line in the table above gives that second run's slacks.

Run ``release-4`` is one ``make signoff`` from an empty build folder. Its
sign-off runs were made without ``--record`` and compared their figures
with the rows above: each record check passed, and the file was left as
it is. Its lines in the table above give the sign-off runs' slacks.

Run ``views-1`` timed both tops again through the corrected partition
views with sign-off's timing group alone, and built the final top again
from its route database in a copy of its build folder with the new ECO
route rule, which gave the netlist and DEF of run ``release-4``. Its lines
give those timing runs' slacks; no full sign-off run was made.

Run ``release-5`` is one ``make signoff`` from an empty build folder at
release 1.1, made like run ``release-4``: its sign-off runs were made
without ``--record``, each record check passed against the rows above,
and the file was left as it is. Its lines in the table above give the
sign-off runs' slacks, which equal those of run ``release-4``.

Run ``derate-1`` is one ``make signoff`` with the region arrays' check
derate, stopped in its phase 2 for time, with the base top's slew step and
sign-off run on their own. Its lines give the base partition's and base top's
sign-off runs, made without ``--record``; the final revision was not
signed off in it.

Run ``derate-2`` continues it in the same build folder: the final top's
steps from its full reroute on, with the hold step and the open-net guard
of the reroute step, each step started on its own. Its lines give the final partition's sign-off
run and the final top's release run (``--release``, into the folder that
the project's checks read), made without ``--record``.

Run ``derate-3`` continues run ``derate-2`` on its final top's database
with the region-array hold step (one clock buffer's flavour), the final
stage and the final top's checks. Its line gives the final top's release
run, made without ``--record``, whose figures equal those of run
``derate-2``; the project's flat hold check, which failed in run
``derate-2``, passes in it.
