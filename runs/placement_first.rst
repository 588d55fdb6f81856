.. ============================================================================
.. placement_first.rst : first placement of both levels
.. ============================================================================

======================
Placement, first
======================

1 Partition
===========

The partition was taken from ORFS synthesis through the project's
floorplan, power-grid and placement stages on 4 threads (``make
btb_way-place``: synthesis 70 s, floorplan 13 s, grid 24 s, placement
98 s). The placement report gave the following lines.

.. code-block:: text

   Core                            8347.9 um2
   Arrays                          4213.4 um2
   Standard cells                  1831.8 um2
   Utilization                       44.3 %
   Standard cells placed            12744
   SLVT share of cells                7.5 %
   WNS after global placement       -16.3 ps
   WNS after repair                 -37.3 ps
   TNS after repair               -1516.0 ps

The failing paths run from the result registers to the ``result_`` pins,
which have 150 ps inside the partition. Electrical repair and port buffers
added delay there, so slack fell after repair. Timing repair is left to the
stage after the clock tree, where the budgets are taken from the built
tree. A trial ``repair_timing`` on this database, not part of the flow,
reached -2.3 ps. A trial global route on M2 to M5 showed no overflow, and
hold at FF was not checked at this stage.

2 Top
=====

The top was synthesized with the partition as a black box, given a LEF and
Liberty views written from the partition's placed database (one session per
corner), and placed on its 436.32 x 218.16 um outline (``make
btb_top-report``, 7 minutes on 4 threads). With ideal clocks it gave a WNS
of +82.7 ps, TNS 0 and a hold slack of +10.0 ps at SS.

The redirect loop was reported from every partition's result pins to every
partition's lookup index pins, through the partitions' Liberty models. The
worst case, from ``u_way0`` to ``u_way3``, splits as follows against the
budget of the specification, section 10.2.

===========================================  ===========  ===========
Segment                                      Delay (ps)   Budget (ps)
===========================================  ===========  ===========
Result register to result pin (model arc)    134.5        150
Select, next-fetch mux and top wire          679.9        560
Lookup pin to array, with setup (model)      139.4        230
Uncertainty                                  33.0         33
Slack                                        +124.2       60 (margin)
===========================================  ===========  ===========

The top's segment is 120 ps over its share, and the loop closes only
because both partition segments are under theirs. The top path has no
timing repair yet and carries a slow inverter (111 ps at 69 ps input slew)
right after the result pin's buffer. The partition segments come from its
Liberty model, not from a flat netlist with parasitics, so this is not the
flat check of the loop, which follows routing.

The pictures of both placed levels are ``btb_way_place.png`` and
``btb_top_place.png`` in this folder.

3 Scan
======

The partition's scan stage (``4_scan``, record ``btb_way first back-end
pass``) swaps every flip-flop for its scan twin on the placed database and
stitches four chains. Timed there with placement parasitics, the partition
gave a WNS of -52.5 ps and a TNS of -3197 ps at SS, within the -55 ps
allowed at placement, with 2,056.2 um2 of standard cells (49.7% of the free
core). The top has no scan stage yet. Its flip-flops would cost each path
about 18 ps at SS (the sign-off tool's notes on ASAP7), which its +82.7 ps
covers, so its placed slack with scan is estimated at +64 ps. That figure
is an estimate, not a run.

4 Unchecked
===========

The clock trees are not built in these runs, so the slack is with ideal
clocks. Hold at FF was not checked at placement.
