.. ============================================================================
.. btb_way_route3.rst : closure run of btb_way with the ECO stage
.. ============================================================================

=====================================
Closure Run of the Partition
=====================================

1 Design
========

Run ``route-3`` rebuilt the way partition from synthesis through GDS and
its views with ``make btb_way-final btb_way-views btb_way-report`` on the
frozen RTL, after the changes below. Its full sign-off run
(``signoff run signoff/btb_way.toml -j 5 --out build/signoff/btb_way_full``)
ended SIGNOFF FAIL, with every miss listed in ``signoff/pending``.

* The core lost 4 rows (348 rows, 93.96 um) for 47% on the final revision
  (specification, section 9.1).
* The rows under both channel mouths are cut in the floorplan stage, so no
  placement step can put a cell there.
* The tree stage moves every root driver 0.5 um or more clear of the M5
  straps.
* The staged inputs take budgets from the top's measured arrivals plus
  20 ps (specification, section 10.2).
* Two stages follow routing: ``extract`` writes the SPEF, and ``eco``
  trims the array clocks, swaps flavours along failing paths, sizes cells
  and trims the register clock leaves, then routes the sized cells' nets
  again. The final stage reads ``5_eco.odb``.
* The sign-off run feeds the supplies at the 342 crossings of the top's M6
  pairs with the M5 straps of each rail (``signoff/btb_way.power.toml``).

The stage run times are given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
synth        60          1_synth.v
floorplan    9           2_floorplan.odb, mouths without rows
pdn          19          3_pdn.odb
place        73          4_place.odb, 1,829 um2 of cells
scan         21          4_scan.odb
cts          335         5_cts.odb, root gate and root buffer moved clear
                         of the M5 strap at 57.45 um
route        2,953       5_route.odb, 17 router markers
extract      17          5_route.spef
eco          1,212       5_eco.odb, 0 router markers
final        30          6_final.odb, .def, .v and .gds
===========  ==========  ==================================================

2 Classes
=========

2.1 Setup at SS
---------------

With the budgets of the top's arrivals, the placement and tree stages met
setup, and the route stage's repair on the global routes ended at +13.8 ps.
Extracted, the route left -5.1 ps from ``lookup_start`` to
``result_even_index[2]``, with every cell on the path already SLVT. The
ECO stage sized two buffers on it (``_11417_`` BUFx12f to BUFx6f and
``place1035`` BUFx6f to BUFx12f), which gave +3.0 ps on the extracted
wires, and routed their 4 nets again. Sign-off measured +2.4 ps.

2.2 Hold at FF
--------------

Run route-2 missed by 2.8 ps into the even tag array's write data, whose
clock came 13 ps after its launching registers once routed. In this run
the tree stage set every array within 7 ps of its launching registers at
SS and FF, the route kept them within 15 ps, and hold at FF passed in
every mode (+0.2 ps in the ECO stage's timing). The ECO stage's array
trim left every array buffer as it was.

2.3 Router markers, short and V4 cut
------------------------------------

With rows cut under the mouths and the root drivers clear of the straps,
no marker stood at a mouth or at the clock root. The detailed router still
ended at 17 markers (6,771, 1,770, 1,610, 227, 40, 17, 17, and 231, 46,
59, 37, 18, 18, 17 after the marked nets' wires were taken off), all
shorts and end-of-line spacing on M2 and M3 at y 34.7 to 35.3 um, the row
just below each cut mouth, and one at (66.51, 43.97) um. The ECO stage's
incremental route cleared all of them (74, 13, 8, 0). Sign-off found no
router marker, no short and no DRC class beyond a stock block's.

2.4 Clock leaves and port skew
------------------------------

The tree stage spread the registers from 396.7 to 474.0 ps at SS about a
mean of 421.2 ps. Sign-off's port-register check then failed at SS and
TT: 51 port registers came up to 60.7 ps after the mean against 5% of the
period (55.6 ps). The ECO stage looked at the 26 leaves with a register
more than 45 ps from the mean. Eleven took a faster flavour and came
within 41 ps, and 15 kept theirs, because a faster one broke setup or
hold. The mean moved earlier with the eleven, so the worst register went
from 60.7 to 63.2 ps. The check still fails, with 38 registers at SS and
17 at TT.

2.5 IR drop
-----------

Fed at the crossings of a 5.4 um M6 pitch, VDD dropped 1.19% at
``clkload75`` in the bottom row of the odd channel, 4 um below the first
crossing. With the top's M6 pitch at 5.16 um the first crossing stands
2.9 um inside the strap's south end, and a trial sign-off of IR alone on
the database before the leaf trim gave 0.86%. On the final database, with
that corner's leaves in faster flavours, it gave 1.04%.

3 Results
=========

The sign-off figures before and after are given in the following table.

==============================  ==================  ======================
Item                            Run route-2         Run route-3
==============================  ==================  ======================
Setup at SS                     -49.3 ps            +2.4 ps
Hold at FF                      -2.8 ps             pass
Hold at SS                      pass                -14.1 ps, 6 endpoints
Router markers                  6                   0
LVS shorts                      1                   0
DRC beyond stock classes        1 (V4.S.1-2-3)      0
Port registers within 5%        pass                63.1 ps at SS, 57.2 at
                                                    TT
IR drop, VDD and VSS            0.41%, fed at pins  1.04%, 0.82%, fed at
                                                    crossings
Utilization                     45.3%               46.9%
Power                           36.86 mW            37.07 mW
Die                             9,894 um2           9,786 um2
==============================  ==================  ======================

The new hold miss at SS is on the redirect loop, from
``lookup_even_index[0]`` to ``u_even_target.u_macro/addr_in[0]``, where no
hold buffer may go and hold rests on the top's minimum delay of 70 ps. The
even target array's clock came later against the registers' mean in this
run. Three classes stay open: hold at SS on the loop inputs, the port
registers' skew and the IR drop. The three mutants that survived in
route-2 are the bench's and are reported in runs/mutants_closure.rst.
