.. ============================================================================
.. btb_top_route5c.rst : top ECO stage with a routing step
.. ============================================================================

============================================
Top Level ECO Stage with a Routing Step
============================================

1 Design
========

Run ``route-5c`` took the routed database of run ``route-5b``
(runs/btb_top_route5b.rst) through a new ECO stage and the final stage,
over the same route-5 partition. The stage (``flow/btb_top/eco.tcl``)
keeps the former flavour swaps and adds three steps:

* Loop margin. Paths into the partitions' ``lookup_*`` pins get faster
  flavours until they keep 30 ps of setup at SS, with hold at FF guarded.
  The flat loop pair of run ``route-5b`` read 25.5 ps worse than the top's
  views (specification, section 10.2).
* Slew buffers. On the extracted wires, every partition input above
  150 ps, and every input above 135 ps whose path keeps 30 ps of setup at
  SS, gets a BUFx4f halfway between its driver and the pin (interface
  notes, section 6).
* Scan-input hold. The scan input of every top flip-flop that is fed from
  a ``scan_in`` port and is within 4 ps of its hold limit at SS or FF gets
  a BUFx2 (specification, section 8).

The new cells are placed by ``detailed_placement`` with every other cell
locked, their nets' wires are destroyed, and an incremental global route
and a detailed route of at most 10 iterations connect them.

2 Results
=========

The stage's log gave the following figures (its lines are not kept, since
the run's folder was lost):

* before the stage, setup -4.8 ps at SS and hold +4.8 ps at FF;
* loop inputs: 111 faster flavours, the worst such path from +5.9 to
  +31.3 ps;
* 8 slew buffers and 1 scan-hold buffer, 18 nets rerouted, the detailed
  route from 243 violations to 0;
* after the stage, setup +10.3 ps at SS and hold +4.9 ps at FF, with 123
  flavour swaps in all.

The eight slew buffers went on ``u_way0`` ``lookup_even_tag[16]``
(137.5 ps) and ``[2]`` (142.7 ps), ``update_branch_target[69]``,
``[72]`` and ``[76]`` (139.3, 138.2 and 135.3 ps), ``u_way3``
``lookup_even_index[5]`` (209.7 ps), ``lookup_kind[1]`` (146.0 ps) and
``update_branch_region[22]`` (136.2 ps). The scan-hold buffer went in front
of ``u_arbiter.region_upper[21]``'s scan input, at -0.5 ps at SS before.
The stage took 2,401 s on 6 threads and the final stage 95 s.

The project's own checks on this run's flow data (``CHECKS_DATA=route5c``)
passed every item (runs/own_checks.rst, section 3.9):

===================================  ======================  ======================
Item                                 Run route-5b            Run route-5c
===================================  ======================  ======================
Flat setup, func, SS                 -19.6 ps                +4.6 ps
Flat hold, func, SS / FF             +17.3 / +2.0 ps         +17.3 / +2.0 ps
Flat hold, capture, SS / FF          -0.9 / +2.0 ps          +17.3 / +2.0 ps
Flat hold, shift, SS / FF            +13.5 / +0.4 ps         +13.5 / +0.3 ps
Loop pairs, worst                    -19.6 ps                +21.1 ps
Partition inputs over 150 ps         1 (209.7 ps)            0
Skew across the hierarchy, SS / FF   96.4 / 56.1 ps          96.4 / 56.1 ps
SLVT share, top                      8.86%                   9.80%
Idle power                           not run                 5.0% of full load
===================================  ======================  ======================

3 Sign-off
==========

A full sign-off run of this top (``signoff run signoff/btb_top.toml -j 5
--record``) had passed its lock, equivalence, constraint, exception,
SDC, corner and routing items when the machine was shut down. Its other
items never ran, and the run's databases were lost with the machine. The
figures above are from the flow's extraction and the project's checks
only. The same stages are rebuilt from the committed scripts by ``make
signoff``; the run that did so is recorded in runs/index.rst.

4 Open Points
=============

* The 30 ps loop margin is a figure of this run, not derived per run
  (doc/design_review.rst, R58).
* The top's SLVT share rose by 0.94 points with the swaps.
