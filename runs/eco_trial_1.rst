.. ============================================================================
.. eco_trial_1.rst : final revision's first layout stages on the base database
.. ============================================================================

==============================================
Final Revision on the Base Database, Trial
==============================================

1 Run
=====

Run ``eco-trial-1`` laid the final revision's netlists onto the base
databases of run ``route-3`` with the layout targets of ``eco/layout.mk``
(``eco/README.rst``, section 5), and took the partition through its place,
scan and tree stages. It ran in a build folder of its own, on 3 threads,
with the commands below. Routing was not started.

.. code-block:: text

   make eco-synth ECO_THREADS=3
   make eco-btb_way-floorplan eco-btb_way-check-fault ECO_WAY_BUILD=$TRIAL/btb_way BTB_WAY_THREADS=3
   make eco-btb_way-cts ECO_WAY_BUILD=$TRIAL/btb_way BTB_WAY_THREADS=3
   make eco-btb_way-check-stage ECO_WAY_BUILD=$TRIAL/btb_way ECO_CHECK_SOURCE=5_cts BTB_WAY_THREADS=3
   make eco-btb_top-floorplan eco-btb_top-check-fault ECO_TOP_BUILD=$TRIAL/btb_top \
        ECO_TOP_VIEWS=build/btb_way/views BTB_TOP_THREADS=1

``TRIAL`` was ``/var/cache/hawser-build/eco_trial``. The base's stage
scripts ran as they stood at commit ``e7d56e0`` plus the closure changes
then in progress, which route-3 did not have. Those that the trial read
are given by their blob hashes (``git hash-object``) in the following
table.

==================================  ===========  =============================
File                                Blob         Against ``e7d56e0``
==================================  ===========  =============================
``constraints/btb_way_common.sdc``  ``ccbdf78``  Changed: loop-input delays
                                                 800 ps maximum and 40 ps
                                                 minimum (848 and 70 before)
``flow/btb_way/cts.tcl``            ``5895cf1``  Changed: sources
                                                 ``far_leaves.tcl``, and hold
                                                 repair may buffer the
                                                 loop-input nets
``flow/btb_way/far_leaves.tcl``     ``55f5d75``  New
``flow/btb_way/place.tcl``          ``44b2c6f``  Unchanged
``flow/btb_way/scan.tcl``           ``8ae12f6``  Unchanged
``flow/btb_way/run_stage.tcl``      ``f1178e7``  Unchanged
==================================  ===========  =============================

The place and tree figures below are therefore not route-3's stages on a
new netlist alone. The inputs are given in the following table.

==============  ==========================================================
Input           Source
==============  ==========================================================
Netlists        ``eco-synth`` of the patched RTL: 12,686 cells in the
                partition, against the base's 12,535
Partition base  ``build/btb_way/3_pdn.odb`` of run ``route-3``
Top base        ``build/btb_top/4_place.odb`` of run ``route-3``
Top views       The base partition's views of run ``route-3``, since the
                final partition had no views yet. Its outline and pins are
                the base's, and the top's first stage reads only its
                abstract and slow view.
==============  ==========================================================

2 Floorplan from the base
=========================

2.1 Check
---------

The check (``eco/check_floorplan.tcl``) found both levels' first-stage
databases identical to their bases, item by item, as given in the
following table. The fault cases, each with ``clk`` moved by one M5 track,
failed on their pins and on nothing else (one pin shape only in each
database).

==============  ===============  =============  ==========================
Item            Partition        Top            Fault case
==============  ===============  =============  ==========================
outline         pass, 3          pass, 3        pass
rows            pass, 435        pass, 2,670    pass
tracks          pass, 20         pass, 20       pass
vias            pass, 7          pass, 13       pass
pins            pass, 380        pass, 640      FAIL, 1 shape each way
macros          pass, 4          pass, 6        pass
taps            pass, 1,074      pass, 7,171    pass
blockages       pass, 2          pass, 5        pass
supply_nets     pass, 2          pass, 2        pass
wires_VDD       pass, 7,275      pass, 52,424   pass
wires_VSS       pass, 7,281      pass, 53,286   pass
connect_rules   pass, 2          pass, 2        pass
supply_pins     pass, 27,520     pass, 36,466   pass
cells_unplaced  pass, 0 of       pass, 0 of     --
                12,682           11,056
==============  ===============  =============  ==========================

The partition's tree-stage database (``5_cts.odb``) passed the same check
against its base, every item identical, so the place, scan and tree stages
kept the floorplan, pins and grid.

2.2 Base databases
------------------

The same check, between the base's own databases of run ``route-3``,
chose the base databases: the partition's ``6_final.odb`` is identical to
its ``3_pdn.odb`` in every item, and the top's ``6_final.odb`` to its
``4_place.odb``, while the top's ``3_pdn.odb`` differs from its
``4_place.odb`` in its pins alone (436 of 640 pin shapes), which the top's
place stage places again.

As a second comparison, independent of the check, both levels' first-stage
databases and their bases were written as DEF with ``write_def``. The
``DIEAREA``, ``ROW``, ``TRACKS``, ``VIAS``, ``PINS``, ``BLOCKAGES`` and
``SPECIALNETS`` sections and the FIXED components (macros and taps) were
identical, byte for byte, at both levels.

Two ways that were tried first left differences, which the check caught:

* ``read_def -floorplan_initialize`` on its own skips what the final
  netlist does not have: the 1,074 taps, the supply nets and their pins
  (ODB-0247 to ODB-0249). Made beforehand under the base's names, they
  are placed and wired by the reader.
* Special wires read from the DEF took a direction (horizontal) on all
  1,704 of each rail's wire shapes that the grid generator had left
  undefined, and the taps came back FIRM instead of LOCKED. The wires are
  therefore copied by odb, and the placement status is set from the base.

2.3 Sign-off's frozen check
---------------------------

``signoff run ... --only frozen`` judged the ``[frozen]`` tables of
``signoff/btb_way_final.toml`` and ``signoff/btb_top_final.toml`` on
copies of them whose ``files.odb`` named the trial's databases, and at the
top with ``-D way_views=build/btb_way/views``. The results are given in
the following table.

==================================  =======================================
Database                            Result
==================================  =======================================
Partition, ``5_cts.odb``            PASS: ports, pins, pin_order, outline
                                    unchanged
Partition, the fault case           FAIL: pins, 1 change (``clk``, x 49.776
                                    to 49.824 um)
Top, first stage (``3_pdn.odb``)    PASS: ports, pins, pin_order, outline
                                    unchanged
==================================  =======================================

3 Stages
========

The stage times of the trial (3 threads) and of run ``route-3`` of the
base (8 threads) are given in the following table.

================  ===================  =====================================
Stage             eco-trial-1 (s)      route-3 (s)
================  ===================  =====================================
First stage       10.9                 28.1 (floorplan 9.4 and pdn 18.7)
place             80.2                 72.9
scan              23.5                 20.6
cts               650.9                335.3
================  ===================  =====================================

The top's first stage took 13.2 s on 1 thread.

4 Placement
===========

The figures of ``reports/4_place.rpt`` are given in the following table.
Utilization is standard-cell area without taps over the core less the
arrays.

=============================  ===============  ===============
Figure                         eco-trial-1      route-3
=============================  ===============  ===============
Core (um2)                     8,950.3          8,950.3
Arrays (um2)                   4,213.4          4,213.4
Standard cells (um2)           1,846.4          1,829.4
Utilization                    39.0%            38.6%
Standard cells placed          12,869           12,683
SLVT share of cells            7.7%             7.5%
WNS after global placement     -15.0 ps         -16.6 ps
WNS after repair               -51.4 ps         -37.8 ps
TNS after repair               -1,866.3 ps      -1,524.2 ps
=============================  ===============  ===============

After the tree stage the partition had 2,210.5 um2 of standard cells
(46.7% of the free core), against 2,198.0 um2 (46.4%) in run ``route-3``.
The scan stage stitched 4 chains of 723 flops (719 in the base).

5 Tree stage
============

The tree stage's summary lines, after its timing repair, are given below
from ``logs/5_cts.log``: the clock lines as printed, each corner's worst
path from ``report_checks`` on one line. ``slow`` is SS and ``fast`` FF.

.. code-block:: text

   Register clock slow  mean  414.8 ps,  392.4 to  446.8 ps
   Register clock fast  mean  201.4 ps,  184.3 to  215.1 ps
   Array clock u_even_tag.u_macro       slow   421.6 ps,  +3.7 ps from its launching registers
   Array clock u_even_tag.u_macro       fast   217.9 ps, +14.4 ps from its launching registers
   Array clock u_even_target.u_macro    slow   424.7 ps,  +6.9 ps from its launching registers
   Array clock u_even_target.u_macro    fast   221.6 ps, +16.0 ps from its launching registers
   Array clock u_odd_tag.u_macro        slow   423.1 ps,  +5.2 ps from its launching registers
   Array clock u_odd_tag.u_macro        fast   219.5 ps, +16.0 ps from its launching registers
   Array clock u_odd_target.u_macro     slow   421.8 ps,  +4.0 ps from its launching registers
   Array clock u_odd_target.u_macro     fast   218.6 ps, +13.0 ps from its launching registers
   setup slow  u_odd_tag.u_macro/addr_in[5]                     +5.97 ps (MET)
   hold  slow  u_odd_valid.set_index[1]$_DFF_P_/D              -15.91 ps (VIOLATED)
   setup fast  result_odd_index[5] (output)                    +69.96 ps (MET)
   hold  fast  u_even_target.u_macro/addr_in[1]                -23.56 ps (VIOLATED)
   tns max 0.00
   Design area 6455 um^2 72% utilization.

The same lines of run ``route-3`` read +9.20 ps setup and -17.86 ps hold
at SS, +58.97 ps setup and -7.73 ps hold at FF, and a register clock mean
of 421.2 ps at SS. The worst holds at FF are on the target arrays'
address pins in both runs.

6 Open
======

Routing, the ECO stage, the final stage and the views of the partition,
and every stage of the top after its first, were not run. The top's
first stage was taken with the base partition's views; with the final
partition's, it is the same step on a different abstract and slow view.
