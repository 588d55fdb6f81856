.. ============================================================================
.. btb_way_route4.rst : second closure run of btb_way
.. ============================================================================

=====================================
Second Closure Run of the Partition
=====================================

1 Design
========

Run ``route-4`` rebuilt the partition from placement through GDS and its
views on the frozen RTL and outline of run ``route-3``, after the changes
below. Its full sign-off run (``signoff run signoff/btb_way.toml -j 5
--record --out build/signoff/btb_way_full``) is given in section 3.

* The M5 straps start 4.104 um into the core instead of 1.35 um, and the
  M3 straps 6.804 um instead of 4.05 um, so that each channel holds two
  straps of each rail (specification, section 10.1). The feed points of
  the drop analysis follow (``signoff/btb_way.power.toml``, 323 a rail over
  17 straps).
* The tree stage gives each group of register leaves further than 40 um
  from its driver a buffer of its own (``flow/btb_way/far_leaves.tcl``,
  specification, section 8).
* The loop's lookup inputs take hold buffers. Their budget is 800 ps
  maximum and a minimum of 90 ps at SS and 40 ps at TT and FF, and the tree
  and route stages no longer keep hold repair off their nets
  (specification, section 10.2).

The stage run times are given in the following table.

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
pdn          20          3_pdn.odb, 17 straps of each rail
place        74          4_place.odb
scan         21          4_scan.odb
cts          437         5_cts.odb, 7 groups of far leaves
route        3,162       5_route.odb, 11 router markers
extract      16          5_route.spef
eco          1,477       5_eco.odb, 23 hold buffers, 0 router markers
trim         74          5_trim.odb, 8 flavour swaps chosen on fresh
                         extraction (61 s) and made on the routed
                         database (13 s)
final        30          6_final.odb, .def, .v and .gds
views        125         three timing views, one session a corner
===========  ==========  ==================================================

2 Classes
=========

2.1 IR drop
-----------

The drop of run ``route-3`` stood at the ends of the odd channel's bottom
rows, beside the odd target array's pins, where the clock leaves and the
port buffers sit. The drop rose along the rail from 4.2 mV at x 74.4 um to
7.3 mV at the row's end, 78.57 um, with the channel's single VDD strap at
73.90 um::

  clkload75   M1  78.27  2.43  7.30 mV
  input1827   M1  78.38  2.43  7.30 mV
  hold3004    M1  74.87  2.43  4.91 mV

With two straps of each rail in each channel, no row end in a channel lies
more than 3.2 um from a strap. Sign-off measured::

  drop/VDD 0.40886 % (at most 1), 2.86 mV at clkbuf_leaf_81_u_clock_gate.gated_clk (68.202, 86.13)
  drop/VSS 0.46471 % (at most 1), 3.25 mV at place1448 (67.77, 86.4)

2.2 Far leaves and port-register skew
-------------------------------------

On the route-3 tree the leaves at the foot of each channel hung straight
from a level-3 buffer above the arrays, 85 to 94 um away::

  leaf  +55.6 ps  clkbuf_leaf_98 (70,2) <- clkbuf_3_4__f (65,86) <- clkbuf_2_2_0 (76,86)

Each such group now gets a buffer beside a tree buffer that feeds it, with
the tap and size that bring the group to the register mean. On the route-3
tree this gave 396.7 to 450.5 ps at SS about a mean of 415.5 ps, against
396.7 to 474.0 ps. In this run the tree stage set the registers at 385.0
to 420.4 ps at SS about a mean of 399.2 ps. Sign-off's port-register check
passed at every corner::

  port_skew/func/SS/clk 0.028309 ns (at most 0.05555), hold_targets[94]$_DFFE_PP_/CLK at 0.3622, mean 0.3339; 0 of 2488 port registers over

2.3 Loop inputs
---------------

With the minimum of 40 ps, the tree and route stages buffered the lookup
inputs for hold, and the ECO stage still left the odd target array's
address pins short at FF. The first sign-off run (``route-4a``, whose ECO
stage had no hold buffers) failed only there, and on the pending rows that
nothing failed under any more::

  hold/func/FF: -0.007339 ns (at least 0), lookup_odd_index[5] to u_odd_target.u_macro/addr_in[5]; 9 of 6685 endpoints miss
  hold/func/TT: -0.001958 ns (at least 0), lookup_odd_index[5] to u_odd_target.u_macro/addr_in[5]; 1 of 6685 endpoints miss

The odd tag and target arrays of a bank share each input's buffer
(``input1706``, a BUFx2 with three loads), and the failing target pins had
56 to 66 ps of setup to spare at SS while their tag pins had less. The
ECO stage now puts a BUFx2 of its own in front of each array or register
pin whose hold at FF is under its 3 ps margin and whose setup at SS has at
least 40 ps, and searches again, because each buffer takes its pin's load
off the shared net and makes the other loads earlier. A first version let
a pin take a second buffer; its sign-off run (``route-4b``) missed setup by
13.1 ps behind the two. The version in the flow placed 23 buffers in two
passes (six target pins, three tag pins and 14 merge and target register
pins with update or scan inputs) and the incremental route cleared its
markers::

  Hold buffer hold_buffer_2    before u_odd_target.u_macro/addr_in[5]    hold at FF   -8.1 ps, then   +2.4 ps
  Hold buffers: 23, setup 6.6 ps at SS, hold 2.0 ps at FF

Sign-off of that database (``route-4c``) then missed setup at SS by 9.5 ps
on two pins behind the new buffers, which drove their arrays from an
input buffer with 100 to 120 ps of slew and took 85 to 94 ps once
extracted::

  setup/func/SS: -0.009473 ns (at least 0), lookup_odd_index[4] to u_odd_tag.u_macro/addr_in[4]; 2 of 6685 endpoints miss
  hold/func/FF: -0.000153 ns (at least 0), lookup_odd_index[1] to u_odd_tag.u_macro/addr_in[1]; 1 of 6685 endpoints miss

The ECO stage had timed them with no wire on its new nets. A trim stage
after it extracts the routed database again, with the kit's rules as the
views and sign-off do, and swaps flavours on the failing paths. It read
the same -9.5 ps as sign-off and ended at +2.6 ps of setup at SS and
+0.1 ps of hold at FF, after 8 swaps::

  Before: setup -9.5 ps at SS, hold 0.1 ps at FF
  After: setup 2.6 ps at SS, hold 0.1 ps at FF

The first trim stage saved the session that it had extracted, and
extraction drops the router's patches: its sign-off run (``route-4d``)
found one M2 patch at (50.736, 71.937) um missing from the GDS. The trim
stage now chooses its swaps on the extracted copy and writes them out, and
a second session (``trim_apply.tcl``) makes the same 8 swaps on the
routed database. The databases of ``route-4a`` to ``route-4c`` are kept
under ``/var/cache/hawser-build``.

3 Results
=========

The full sign-off run of the final database (``signoff run
signoff/btb_way.toml -j 5 --record --out build/signoff/btb_way_full``)
ended SIGNOFF FAIL on one hold endpoint, 0.2 ps short at FF in every
mode, which is listed in ``signoff/pending``::

  hold/func/FF: -0.000153 ns (at least 0), lookup_odd_index[1] to u_odd_tag.u_macro/addr_in[1]; 1 of 6685 endpoints miss
  SIGNOFF FAIL btb_way (not signed off): 27 passed; failed: slack

The input buffer on that path drives the odd tag and target arrays' pin 1
and the target pin's hold buffer, and its only slower flavour breaks setup
at SS on the same input. The trim stage's own extraction read +0.1 ps
there. The figures before and after are given in the following table.

==============================  ==================  ======================
Item                            Run route-3         Run route-4
==============================  ==================  ======================
Setup at SS                     +2.4 ps             +2.6 ps
Hold at SS                      -14.1 ps            +11.2 ps
Hold at FF                      pass                -0.2 ps, 1 endpoint
Port registers within 5%        63.1 ps at SS       28.2 ps at SS
IR drop, VDD and VSS            1.04%, 0.82%        0.41%, 0.46%
Router markers, LVS shorts      0, 0                0, 0
DRC beyond stock classes        0                   0
Utilization, base               46.9%               46.6%
Cell area                       2,220.6 um2         2,207.3 um2
Power                           37.07 mW            37.01 mW
Mutants caught                  29 of 30            29 of 30
==============================  ==================  ======================

The run rewrote the partition's row of ``runs/signoff.csv`` with
``--record``. An unintended rebuild, started by make after the stage
script list changed, overwrote the run's databases up to the tree stage
and removed ``5_route.odb`` before it was stopped. The ECO, trim and final
databases and the views of the run are intact, and a rebuild of the
partition now starts from its floorplan.
