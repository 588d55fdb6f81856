.. ============================================================================
.. btb_top_closure_trial.rst : trials on hold, test-mode reset and scan slew
.. ============================================================================

=====================================
Top Level Closure Trials
=====================================

1 Runs
======

Three classes failed the full sign-off run of ``route-2``
(runs/btb_top_route2.rst): hold at FF into ``u_arbiter.region_upper``,
hold from ``rst_n`` in capture and shift mode, and slew on the scan-enable
net. The trials below took the top from the ``route-2`` synthesis netlist
through detailed routing against the partition's ``route-2`` views and
stream, in build folders of their own (``BTB_TOP_BUILD``, with
``BTB_TOP_VIEWS`` and ``BTB_TOP_WAY_GDS`` pointing at the ``route-2``
copies), on 3 or 4 threads. Every trial shares one placement: floorplan,
pins, grid and placement were built once, and the placed database is the
same file in each. The floorplan and grid scripts changed while the trials
ran, so the later stages were started with the stage command that the make
rule runs, on the trials' own databases. The trials are listed in the
following table.

=========  ===========================================================  ==========================
Trial      Scripts                                                      Taken to
=========  ===========================================================  ==========================
top-0      those of ``route-2``                                         tree, global route
top-1      gated registers on a tree for each strip, scan-enable        extraction
           tree, slew repair 25% under the limits
top-2      top-1, with the ungated registers also split by strip        sign-off timing
top-3      top-1, with no lead for the ungated registers, chains        sign-off timing, flat check
           ordered by clock group, partition feeds on BUFx6f
top-4      top-3, with hold repair from ``scan_in``                     not completed
top-5      top-4, with the reset bound counted from the clock source,   global route, see section 6
           on the ``route-3`` synthesis and views
=========  ===========================================================  ==========================

Sign-off figures come from ``signoff run ... --only timing`` on each
trial's final database, through a copy of signoff/btb_top.toml whose
files point at the trial. Tree-stage and global-route figures are the
flow's own, with placement and global-route parasitics.

2 Hold at FF and the Gated Tree
===============================

Sign-off of ``route-2`` reported::

  hold/func/FF: -0.011506 ns (at least 0), u_arbiter.update_branch_end[3]$_DFFE_PP_/QN
  to u_arbiter.region_upper[83]$_DFFE_PP_/SI; 40 of 5032 endpoints miss, by 0.1679 ns in all

The launching register is on the ungated tree and the capturing one on the
gated tree. The gated registers lie in both strips, 1,380 north of the
partition row and 126 south of it, and the root gate stands between them.
The tree builder made one H-tree over both strips, and the south strip
hung from two level-4 buffers left in the channel at 131 and 134 um, 75 to
112 um from their leaf buffers (top-0). Its registers were clocked 37 ps
after the north strip at FF and 43 ps at SS, and the balancing in the tree
stage matched only the mean of all gated registers against the ungated
ones, so nothing saw the offset.

The tree stage now splits the gated registers by strip, each strip behind
a branch buffer of its own with a tree of its own, and a chain on the
earlier branch brings the two strips together before the ungated and the
partition chains run. The tree builder moves each branch buffer to the
middle of its registers.

Routed, top-1 still missed by 21.0 ps at FF in the flow's extraction, on
30 scan-data paths from ungated to gated registers. Against the tree
stage's estimate, the ungated tree came out 22 ps (FF) to 36 ps (SS)
earlier than the gated strips once routed. Splitting the ungated
registers by strip as well (top-2) did not cure it (-24.2 ps at FF at
sign-off) and broke the clock checks: the port registers' skew reached
61.5 ps against 55.6 ps, and one partition enable register's clock slew
84.9 ps against 60 ps at TT. Top-3 therefore keeps the ungated registers
on one tree and drops their lead of 12 ps over the gated ones. In
location order the four chains passed between the two trees 87 times, and
the 43 hops from an ungated to a gated flop held most of the misses. Each
chain now takes the gated flops of its strip first and then the ungated
ones, which leaves no such hop.

3 Reset in the Test Modes
=========================

Sign-off of ``route-2`` reported, alike in shift mode::

  hold/capture/SS: -0.056024 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D

The test SDCs time ``rst_n`` as a tester input with a minimum delay of 0
from the mean clock arrival, and ``stage1`` is clocked on the ungated tree
57 ps after the early arrival of that reference at SS. Func mode cuts the
hold check from ``rst_n``, so the flow's hold repair never saw the path.

Two fixes were open. Giving the path to hold repair would need about
60 ps more delay on ``rst_n`` into ``stage1`` at SS, where the func mode's
bound of one period left +17.6 ps in ``route-2``, so the same wire cannot
satisfy both. The block specification (sections 7 and 8) states that
``test_mode`` replaces the synchronized reset by ``rst_n`` and that the
synchronizer's two stages are not scanned, so nothing reads what
``stage1`` captures in capture or shift mode. The test SDCs therefore cut
only the hold check from ``rst_n`` to ``stage1``'s D pin, and keep its
setup on the tester's budget. signoff/btb_top.toml gives the test modes a
``[[crossing]]`` entry of their own, of scheme ``other``, since the cut
makes ``rst_n`` asynchronous there and the bypass reaches every register.

Checks on the change: the early run (``--early`` on top-0's scan
database) passed sdc, constrained and exceptions, with 7 exceptions and 6
excepted endpoints against 5 and 4. The crossings check on top-1's tree
database passed, with 1 crossing under ``reset/rst_n`` in func mode and
399 under ``other/rst_n`` in capture mode. A first entry that named
``stage1`` as its only target left 398 of those unlisted.

4 Scan-Enable Slew
==================

Sign-off of ``route-2`` reported 170 pins over the limit at SS, 103 at TT
and 146 at FF::

  slew/func/SS: 170 pins over; worst place2341/Y 0.4162 ns (at most 0.32)
  slew/func/FF: 146 pins over; worst u_queue.entry[5][5]$_DFFE_PP_/SE 0.3951 ns (at most 0.32)

Every mode holds ``scan_enable`` by case analysis, so only the scan
stage's repair, with the straps lifted, ever buffered it. It grew a chain
of buffers with up to 119 loads each, whose estimate stayed under 200 ps
and whose last SE pins reached 395 ps once routed. The other 61 pins were
placement buffers that feed one ``update_branch_region`` bit to two
partitions along the row's south edge.

The scan stage now builds the tree itself: the flops of each strip are
split by halves into groups of at most 16, each on a BUFx4 at the flop
nearest the group's middle, and the buffers again by eights on BUFx8 and
BUFx12 (128, 16 and 2 buffers north, 32, 4 and 1 south). The scan and
route stages repair 25% under the slew limit and 10% under the capacitance
limit, with the straps lifted in both. With that margin the update feeds
still reached 407 ps at SS in top-2, so the route stage takes every buffer
smaller than BUFx6f that drives two or more partition pins to BUFx6f (187
in top-3).

5 Results
=========

The figures of each class are given in the following table, in ps.
Tree-stage offsets are the gated south strip's mean arrival less the
north strip's, at FF and SS.

==========================================  ===============  ===============  ===============  ===============
Figure                                      route-2          top-0            top-2            top-3
==========================================  ===============  ===============  ===============  ===============
South less north strip, tree stage          not measured     +37.1, +42.9     -13.7, +12.4     -13.7, +12.4
Hold buffers, tree stage                    627              758              472              517
Hold at FF, flow's extraction               -11.5            not routed       -24.2            +4.9
Hold at FF, func, sign-off (endpoints)      -11.5 (40)       not routed       -24.2 (38)       +4.9 (0)
Setup at SS, func, sign-off                 +5.9             not routed       +4.1             +12.4
Hold at SS, capture and shift, sign-off     -56.0, rst_n     not routed       -15.7, scan      -46.8, scan_in
Scan-enable worst slew, global route        not measured     325.7            not measured     see text
Pins over the slew limit, SS/TT/FF          170/103/146      not routed       39/0/0           0/0/0
Clock checks, sign-off                      pass             not routed       fail             pass
==========================================  ===============  ===============  ===============  ===============

6 Open Points
=============

The following were not closed or not checked.

* Top-3 misses hold in capture and shift mode from ``scan_in[19]`` into
  the chain's new first flop ``u_arbiter.region_upper[5]`` (-46.8 ps at SS,
  -13.1 ps at FF). The func SDC gives ``scan_in`` no input delay, so the
  flow never repaired these paths, and the old first flops were ungated
  ones that happened to pass.
* The project's flat check on top-3's extracted database (partition
  netlist of ``route-2``) fails hold at FF in func mode by 33.0 ps, from
  ``u_way3``'s result registers into ``u_fetch.chain_*`` and a region
  array's ``ce_in``. The east partitions' clock pins came out about 20 ps
  before the west ones once routed, and the top is aligned to the
  midpoint of the partition's register latencies, not to their mean.
* The whole sign-off run, the flat skew check and the route-3 views were
  not run on any trial. The capture and shift hold of the trials is timed
  with the partition's ``route-2`` views.
* Trial top-5 ran the scripts of top-4, with the func mode's bound on
  ``rst_n`` counted from the clock source, from placement on 4 threads
  against the ``route-3`` partition (``/var/cache/hawser-build/top4t``). Its
  route stage repaired the global routes to +5.27 ps of setup and +8.35 ps
  of hold in the flow's estimate, with 190 slew violations found and 210
  partition feeds taken to BUFx6f. It was stopped in detailed routing to
  free the cores for run ``route-4``, so nothing of it was extracted or
  signed off.
