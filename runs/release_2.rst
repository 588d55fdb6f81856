.. ============================================================================
.. release_2.rst : final revision closed on the frozen base, release 1.0
.. ============================================================================

==================================================
Release Run 2: Final Revision on the Frozen Base
==================================================

1 Design
========

Run ``release-2`` finished the final revision on the base databases of run
``release-1`` (runs/release_1.rst), which were left as they were signed
off. It used the build folder of run ``release-1``: the base's databases,
the final revision's synthesis, and the final partition's stages up to
its ECO stage. Every stage ran on 8 threads a flow, and every sign-off run
on 6 cores.

Two steps of the final revision's own were added to ``eco/layout.mk``
(eco/README.rst, section 5.6): a full reroute from the guides, in a
session of its own, after an ECO stage whose route left markers
(``eco/reroute.tcl``), and a repeater after the weak driver of each
partition path still short of setup once trimmed
(``eco/way_repeaters.tcl``). The base's stage scripts were not changed.

Each level's sign-off was run with ``--record`` (``signoff run
signoff/NAME.toml -j 6 --record --out build/signoff/NAME``) and then with
``--release`` into a folder of its own, since the tool does not take both
in one run.

2 Final Partition
=================

2.1 Stages
----------

The partition's first stages (floorplan from the base, check, place,
scan, tree, route) and its ECO stage are those of run ``release-1``, whose
inputs did not change. Their run times and results are given in the
following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
eco_floorplan   10          3_pdn.odb, floorplan check identical to the
                            base's
place           74          4_place.odb
scan            22          4_scan.odb
cts             538         5_cts.odb
route           3,176       5_route.odb, 2 router markers
eco             5,361       (run release-1) before: setup -14.7 ps at SS,
                            hold -8.7 ps at FF; 6 cells sized; 19 of 22 hold
                            buffers kept (3 on the worst setup path taken
                            out); one DRT-1231 stop on
                            ``u_odd_valid.g_set[138].stored[0]``'s scan input
                            met by rerouting its net; 12 router markers left
                            after each of the four later attempts
==============  ==========  ===============================================

The ECO stage's log of run ``release-1`` was overwritten in this run by a
second start of the stage, in which the route helper
(``flow/eco_route.tcl``) tried a full reroute from the guides in the
stage's own session. That reroute also ended with the same 12 markers, and
the stage was stopped in its next attempt, before it wrote a database
(``logs/5_eco_inline_reroute_killed.log``). The helper was returned to its
committed form, and the ECO database of run ``release-1`` was kept; the
figures above are those that its log gave.

The stages that followed are given in the following table.

==================  ==========  ===========================================
Stage               Time (s)    Result
==================  ==========  ===========================================
reroute             1,637       12 markers before; wires of 14,933 signal
                                and clock nets destroyed, guides kept; 0
                                markers after
trim                47          extracted: setup -6.9 ps at SS, hold +2.9
                                ps at FF; 18 flavour swaps; setup -3.8 ps
repeaters_choose    42          one path short: ``lookup_start`` to
                                ``result_type[0]``, -3.8 ps; net
                                ``_10645_`` from ``_16084_/Y`` (AO221x2),
                                38.8 um, 30.1 ps of wire
repeaters_apply     609         BUFx12f after ``_16084_``, routed with 0
                                markers; setup +3.4 ps at SS, hold +3.1 ps
                                at FF once extracted
==================  ==========  ===========================================

The path that the repeater mended is given in section 5.6 of
eco/README.rst.

2.2 First sign-off run
----------------------

The final stage, views and report followed (setup +3.4 ps at SS, hold
+3.1 ps at FF in the report), and the partition's first sign-off run
(``--record``, 1,249 s) ended::

  FAIL  electrical   16 of 19 items passed, 162 s
        fail slew/func/SS: 4 pins over; worst _20165_/A2 0.354 ns (at most 0.32), _20081_/A2 0.3536 ns (at most 0.32)
  FAIL  slack        52 of 54 items passed, 163 s
        fail hold/capture/FF: -0.000675 ns (at least 0), scan_in[0] to even_targets[1]$_DFF_P_/SI; 1 of 6721 endpoints miss, by 0.000675 ns in all
        fail hold/shift/FF: -0.000675 ns (at least 0), scan_in[0] to even_targets[1]$_DFF_P_/SI; 1 of 6721 endpoints miss, by 0.000675 ns in all
  SIGNOFF FAIL btb_way_final (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, IR drop, DRC, LVS, routing and mutants among
them. The four pins are loads of ``place1125``, a BUFx2 in the L flavour
with 20 loads. The scan input's path runs through two hold buffers of the
route stage, whose wires the full reroute had changed. The base's closure
stages after routing judge neither slew nor the test modes' hold, so the
step ``eco/way_fixes.tcl`` was added (eco/README.rst, section 5.6).

2.3 Fixes and sign-off
----------------------

The stages from the fixes on are given in the following table.

==================  ==========  ===========================================
Stage               Time (s)    Result
==================  ==========  ===========================================
fixes_choose        69          functional mode: setup +3.4 ps at SS, hold
                                +3.1 ps at FF; ``place1125`` to BUFx3 in SL
                                (worst load 280.4 ps); with the scan inputs
                                timed, hold -0.3 ps at FF from
                                ``scan_in[0]``, one BUFx2 before
                                ``even_targets[1]``'s scan input
fixes_apply         916         routed with 0 markers; setup +3.9 ps at SS,
                                hold +2.0 ps at FF in the functional mode
                                and with the scan inputs timed
final               35          6_final.odb, .def, .v and .gds
views               176         three timing views, one session a corner
report              47          setup +3.9 ps at SS, hold +2.0 ps at FF,
                                2,240.7 um2 of standard cells, 14,383
                                cells, 2,892 scan flops, 47.3% utilization
==================  ==========  ===========================================

The sign-off run (``--record``, 1,216 s) ended::

  PASS  electrical   19 of 19 items passed, 478 s
  PASS  slack        54 of 54 items passed, 478 s
  PASS  ir           2 of 2 items passed, 944 s
  PASS  drc          3 of 3 items passed, 1053 s
  PASS  mutants      2 of 2 items passed, 1216 s
  SIGNOFF PASS btb_way_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +3.4 ps at SS (``lookup_odd_index[3]`` to the odd tag array),
hold +2.0 ps at FF (``even_targets[74]`` to ``hold_targets[123]``), IR drop
0.39% on VDD and 0.35% on VSS, power 37.13 mW, and 29 of 30 mutants caught
(20 of 20 in control logic, one set aside as equivalent by the tool). The
survivor is the base's: it inverts a bit of the even bank's set index,
which only renames sets. It wrote 19 figures for ``btb_way_final`` into
``runs/signoff.csv``. The picture is ``runs/final_btb_way.png``.

The release run (``--release``, into ``build/signoff/btb_way_final_release``)
ended::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS btb_way_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift simulation (``make scan-shift-way-final``) on the signed-off
netlist matched all 4 chains at 723 flops each, inverting, over 979 edges
at 10 ns, and the four-state reset simulation on the patched RTL
(``make reset-four-state-final``) passed with no control output unknown
after reset.

3 Final Top
===========

The final top was started once the fixed partition's views existed
(``make eco-btb_top-final eco-btb_top-final-report``). An earlier start on
the views of the partition before its fix step was stopped in its route
stage, since its views changed. A trial top on the views of the
partition's marker-laden ECO database of run ``release-1``, in a folder of
its own and on 7 threads, was stopped in its ECO stage once the real top
had begun; its ECO route had left 22 markers after its first complete
attempt. The stages of the final top are given in the following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
eco_floorplan   18          3_pdn.odb from build/btb_top/4_place.odb, the
                            check identical to the base in every item
                            (outline, 2,670 rows, 640 pins, 6 macros, 7,171
                            taps, 105,558 grid shapes)
place           210         4_place.odb, pins held where the base has them
scan            24          4_scan.odb
cts             478         5_cts.odb
route           2,239       5_route.odb, 0 router markers
eco             7,465       before: setup -1.1 ps at SS, hold -2.2 ps at
                            FF; 68 faster flavours on the loop inputs
                            (worst input 15.2 ps, then 31.1 ps at SS); 8
                            slew buffers and 3 scan-hold buffers; one
                            DRT-1231 stop met by rerouting its net; 177
                            router markers after the first complete attempt
                            and after each of the three that rerouted the
                            1,166 nets at them; after: setup +19.8 ps at SS,
                            hold -0.2 ps at FF on the route stage's
                            extraction
==============  ==========  ===============================================

Of the 177 markers, 141 are shorts and 30 metal spacing, 102 on M4 and 53
on M2; the nets that they name most often are the output nets of the slew
buffers that the ECO stage adds before partition inputs, and VDD and VSS
beside the top's clock nets.

The steps after the ECO stage are given in the following table.

==============  ==========  ===============================================
Stage           Time (s)    Result
==============  ==========  ===============================================
reroute         2,538       177 markers before; wires of 15,026 signal and
                            clock nets destroyed, guides kept; 0 markers
                            after
final           105         6_final.odb and the stream with the final
                            partition's merged in
final_report    129         setup +16.7 ps at SS, hold +0.2 ps at FF;
                            2,129.3 um2 of standard cells, 14,480 cells,
                            954 hold buffers, 1,199 SLVT cells; top
                            registers 487.6 ps mean at SS (skew 43.8 ps),
                            partition pins 196.2 to 201.6 ps, skew across
                            the levels 88.5 ps at SS and 60.2 ps at FF
==============  ==========  ===============================================

The picture is ``runs/final_btb_top.png``. These are the flow's figures on
its own extraction; the final top has no sign-off run in this run.

4 Open Points
=============

* The final top's sign-off run (``--record``) and release run, on the
  database above. The flow's hold of +0.2 ps at FF leaves almost no
  margin against sign-off's extraction.
* The final revision's own checks (``make check-own-final``; the idle-power
  windows of the final bench, ``build/checks/power_final``, are built), the
  scan shift through the final top's chains (``make scan-shift-top-final``)
  and its hand-off views (``make handoff-final``).
* The release 1.0 statement, and one ``make signoff`` from a clean checkout
  run end to end.
* Open design items R51, R54 and R58 (doc/design_review.rst).
