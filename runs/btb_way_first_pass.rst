.. ============================================================================
.. btb_way_first_pass.rst : first back-end pass of btb_way
.. ============================================================================

=====================================
First back-end pass
=====================================

1 Design
========

The way partition was taken from the placed database (12,744 cells, 44.3%
utilization, -37.3 ps setup with an ideal clock) through scan insertion,
the clock tree and global routing. Detailed routing had not finished when
this record was written, so fill, GDS and the full sign-off run are still
outstanding. All stages ran on 4 threads, with the slow (SS, 0.63 V,
100 C) and fast (FF) ASAP7 libraries from the clock tree onwards. The stage
run times are given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
scan         34          4_scan.odb
cts          398         5_cts.odb
route        over 4,700  not finished (detailed routing still running)
final        30          tried on 5_cts.odb only, see section 5
report       not run     needs the routed database
===========  ==========  ==================================================

The stages are run through ``flow/btb_way/run_stage.tcl`` with ``STAGE`` set,
as the make rules of ``stages.mk`` do. The make targets were not used for
this pass, because the synthesis rule is out of date against the RTL and
would have rebuilt the netlist that the placement came from.

2 Scan
======

Every DFFHQN flop (2,852 of drive 1 and 24 of drive 2) was replaced by the
SDFH flop of the same drive. Both cells store the inverse of D, so D, CLK
and QN keep their nets and the function is unchanged. In shift mode QN is
the inverse of SI, so every chain inverts once per stage. SE is joined to
the buffered ``scan_enable`` net that already feeds the clock gates' test
pins, and ``repair_design`` then built a 33-buffer tree on that net.

The flops were split into four vertical strips of 719 each. Each chain runs
up the west half of its strip and down the east half, and ends on one of
the four flops nearest the scan pins. Each ``scan_in`` got a BUFx2 port
buffer, and the RTL tie in front of each ``scan_out`` buffer was replaced
by the last flop of its chain. The chains are given in the following
table.

==========  ==========  ==================================
Chain       Flops       Port pins
==========  ==========  ==================================
0 to 3      719 each    scan_in[i], scan_out[i] (south)
==========  ==========  ==================================

The first stitching ended each chain at the south end of its strip. The
func mode times ``scan_out`` against the 928 ps result budget, and the
chain from the west strips then missed it by up to 142 ps. Ending the
chains on the flops nearest the pins removed those paths from the worst
list (-52.5 ps, set by the result registers).

3 Clock tree
============

The tree is built by ``clock_tree_synthesis`` with a BUFx12 root, BUFx4 to
BUFx12 buffers, sink clustering and level balancing, and with the clock
wire estimated on M5 (``set_wire_rc -clock -layer M5``). The tree builder
treats the 512 valid-bit clock gates as a macro tree and delays the
register tree by two buffers to match it. The arrays were taken off the
clock before the tree was built and hung on it afterwards.

Note that the tree builder also put three BUFx12 on each of the 512
valid-bit group nets, although each of them drives only 4 flops. These
1,536 buffers take 358 um2, a fifth of the placed cell area, and most of
the rise in utilization below. They should be left out with
``set_cts_config -skip_nets`` on the ``group_clk`` nets in the next run.

Hanging each array on the nearest leaf buffer of the register tree put its
clock 24 to 37 ps after the register mean at SS. Hold repair then inserted
999 buffers and still left -75 ps at FF on the array address pins. Each
array now gets its own buffer, fed from the tree net and sized so that the
array pin is about 10 ps ahead of the register mean. The results are given
in the following table.

=======================================  ==============  ==============
Figure (after repair, placement RC)      Leaf buffer     Own buffer
=======================================  ==============  ==============
Array clock against register mean, SS    +24 to +37 ps   -21 to -2 ps
Hold buffers inserted                    999             31
Hold WNS at FF                           -75.0 ps        -50.5 ps
Setup WNS at SS                          +4.2 ps         -4.9 ps
=======================================  ==============  ==============

The mean register clock arrival is 422.7 ps at SS (389.6 to 439.3 ps) and
209.9 ps at FF (193.9 to 221.1 ps). ``report_clock_skew`` gives 183.6 ps,
because it takes the clock gates' enable checks as endpoints, and these sit
one gate delay ahead of the registers by design.

Against the registers that launch into them, two arrays are clocked more
than 20 ps early at SS. The figures, from the CTS database with placement
parasitics, are given in the following table.

========================  ===========  ===========
Array                     SS (ps)      FF (ps)
========================  ===========  ===========
u_even_tag.u_macro        -24.9        -11.0
u_even_target.u_macro     -7.6         -6.2
u_odd_tag.u_macro         -9.2         -11.4
u_odd_target.u_macro      -24.7        -13.0
========================  ===========  ===========

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the register nearest the mean. Repair runs with
the scan straps free, so the chains also get hold repair.

4 Routing
=========

Signals are routed on M2 to M5, with M1 used for pin access only, and the
clock on M4 and M5. With the platform's layer adjustment of 0.25 on every
layer, global routing ended with 29 overflowing gcells, all at the north
mouth of the channel between the odd tag and target arrays (x 62 to 75 um,
y 39 to 43 um), where the update and scan pins, both arrays' pins and the
merge logic all leave the channel. The layers were only 30 to 60% used
overall, so M3 to M5 keep more of their tracks (adjustment 0.15). The
usage and overflow count of each layer are given in the following table,
where the resources differ between the two columns.

==========  ==================  ==================
Layer       Adjustment 0.25     M3 to M5 at 0.15
==========  ==================  ==================
M2          45.0%, 0            40.0%, 0
M3          60.2%, 7            47.6%, 0
M4          41.4%, 5            36.7%, 0
M5          29.1%, 17           26.2%, 0
==========  ==================  ==================

Timing on the global routes was much worse than the placement estimate.
Setup was -143.5 ps at SS before repair. The worst path enters at
``update_branch_valid[1]`` and ends at ``merge_targets[99]``, where an
AO21x1 drives 29 fF of detoured wire with a 470 ps slew. The buffered
``scan_enable`` net also reached the valid-bit clock gates' SE pins with
640 ps slews. Repair on the global routes (46 buffers for 31 slew
violations, 268 resized cells, 29 setup buffers) brought setup to -3.6 ps.
The incremental global route after repair then overflowed at the same
channel mouth, so the repaired netlist was routed afresh, which gave
-160.9 ps of setup (TNS -441 ps) on the new routes. Detailed routing was
started on that state, against the rule of starting it only near timing
closure, because no time was left for another placement.

5 Results
=========

The figures of the saved databases are given in the following table.
Setup and hold come from placement parasitics, with an ideal clock before
the tree and a propagated one after it.

==============================  ============  ============  ============
Figure                          4_place       4_scan        5_cts
==============================  ============  ============  ============
Standard cells                  12,744        12,780        15,302
Standard-cell area (um2)        1,831.8       2,056.2       2,529.8
Utilization                     44.3%         49.7%         61.2%
SLVT share of cells             7.5%          7.5%          7.9%
Setup WNS, SS (ps)              -37.3         -52.5         -4.9
Setup TNS, SS (ps)              -1,516        -3,197        -8.9
Hold WNS, SS / FF (ps)          n/a           n/a           -54.5 / -50.5
==============================  ============  ============  ============

The worst hold misses after the tree are on the array address pins fed from
``lookup_even_index`` and ``lookup_odd_index``. At FF
the input arrives 224 ps after the edge and the array needs it 274 ps
after, because the array hold time (55 ps with derate) and the 8 ps
uncertainty stand against a minimum input delay of 0. The same path has
65 ps of setup slack at SS, while about 50 ps of delay at FF costs over
100 ps at SS, so hold buffers cannot fit there. Repair left these paths
without hold buffers.

The route stage was started at 01:39. At 02:58 detailed routing was at
90% of its first pass with 5,833 violations, so no routed database, DEF or
GDS exists yet. The final stage was tried on the CTS database in a scratch
folder, and it placed 32,847 fillers and streamed a GDS with the arrays
as empty cells. The picture ``btb_way_final.png`` therefore shows the
CTS database, with the channels between the arrays packed.

6 Open problems
===============

The following points are open:

* No routed database exists, so the full sign-off run has not judged the
  layout. A background job waits for the detailed route and then runs the
  final stage, the full sign-off run into ``build/signoff/btb_way_first_pass``,
  the report stage and the picture.
* A sign-off run of the function and logic groups alone failed on the
  bench. The runs ``test=alias`` and ``test=wrap`` name tests that the bench
  does not have, and ``test=random +seed=3`` reports a prediction mismatch
  at cycle 5106. Coverage and mutants could not run because of the first.
* Hold at the array address pins from the lookup inputs misses by about
  50 ps at both corners and cannot be repaired inside the partition at a
  minimum input delay of 0.
* Two arrays are clocked 25 ps ahead of the registers that launch into
  them at SS, 5 ps outside the 20 ps allowed. The array buffers aim at
  10 ps before the mean of all registers, and the launching registers sit
  later than that mean.
* The 1,536 buffers on the valid-bit group clocks must be removed and the
  channel mouths relieved (soft blockages, as for macro channels) before
  the next route. Routing is not expected to be fast or clean until then.
* The scan chains have not been flushed in simulation, and the chain
  order was not checked for hold in shift mode after routing.
