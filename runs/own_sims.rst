.. ============================================================================
.. own_sims.rst : scan shift and four-state reset simulations
.. ============================================================================

=====================================
Scan shift and four-state reset runs
=====================================

1 Design
========

Two simulations cover what the other checks leave out. Sign-off does not
trace the scan chains, and the project's bench runs in Verilator, which has
no unknown values. Both simulations are targets of
``scripts/sim_checks.mk`` and write into ``build/sims/``. Each run uses at
most 2 threads, pinned to cores 12 and 13 (``SIM_CHECK_CORES``).

==========================  ===========================================  ==================
Target                      Check                                        Simulator
==========================  ===========================================  ==================
``scan-shift-way``          Every chain of ``btb_way`` shifts            Verilator 5.046
``scan-shift-top``          Every chain of ``btb_top`` shifts, with the  Verilator 5.046
                            partition netlist in all four copies
``scan-shift-fault``        The partition with one SI moved must fail    Verilator 5.046
``reset-four-state-rtl``    Reset rules and unknown values on the RTL    Icarus 13.0
``reset-four-state-fault``  The RTL with one reset taken off must fail   Icarus 13.0
==========================  ===========================================  ==================

2 Scan shift
============

2.1 Method
----------

``scripts/scan_shift.py`` reads the level's netlist (``SCAN_WAY_NETLIST``,
``SCAN_TOP_NETLIST``, Verilog or a database) and follows each chain from
``scan_in[i]`` through buffers, inverters and SI pins to a ``scan_out``
port. At the top a chain enters a partition at its ``scan_in`` pin and
continues from the matching ``scan_out`` pin, with the partition chain's
length and inversions added. The trace fails on a chain that ends nowhere,
branches, reaches another chain's output, or runs through another
partition chain than the one given in the specification (section 8,
``scan_in[4i+3:4i]`` to ``u_way<i>``). It also fails when a scan flop is on
no chain, or when a flop other than the reset synchronizer's two stages has
no scan.

The cell models are built by Yosys from the typical ASAP7 Liberty of the
three flavours (``read_liberty``), which gives the SDFH flop its Liberty
function, QN = !SI in shift. The clock gate comes from the project's own
model. The arrays use the project's models, and they have no scan.

``tb/btb_scan_tb.sv`` holds ``test_mode`` and ``scan_enable`` at 1 and
``clock_enable`` of the partition at 0, so only the gates' test inputs open
the clocks. It runs ``clk`` at the 10 ns shift period, feeds every
``scan_in`` its own 32-bit LFSR sequence for the longest chain plus 256
edges, and records ``scan_out`` before each new bit goes in. A chain passes
when its output repeats the input after exactly the traced length, with
the traced polarity, and under no other delay or polarity. Flops start from
random values (``--x-initial unique``).

2.2 Results on the final netlists
---------------------------------

``make sim-checks`` was run again at 04:33 UTC on the sign-off netlists of
run ``route-4`` at both levels. Every chain passed (4 at the partition, 20
at the top, 975 edges at 10 ns), the four-state reset passed on the RTL,
and both fault runs failed as they must::

  SCAN PASS 20 chains, 975 edges at 10.0 ns
  SCAN FAIL 1 of 4 chains
  RESET PASS

Before that it was run on the sign-off netlists of run
``route-3`` at both levels (partition 2,876 scan flops, top 1,954 and two
unscanned synchronizer stages). Every chain passed: 4 chains of 719 flops
at the partition and all 20 at the top, inverted at every stage as
expected, 975 edges at 10 ns. The four-state reset passed on the RTL, and
both fault runs (a moved SI pin and a missing reset) failed as they must.
The figures below are those of run ``route-2``.

The final runs used the netlists that the full sign-off runs wrote from the
routed databases, ``build/signoff/btb_way_full/layout/final.v`` and
``build/signoff/btb_top_full/layout/final.v``. They were first run on
those of run ``route-1`` and again, at 12:40 UTC by ``make sim-checks``, on
those of run ``route-2`` (partition ``6_final.odb`` of 11:37, top
``6_final.odb`` of 12:32), with the same results, fault run and reset run
included. The top was simulated with the partition's final netlist in all
four copies. ``make -f scripts/sim_checks.mk scan-shift`` took 7 minutes
for both levels and the fault run. The results are given in the
following table.

==============  ==================  =======  ==========  ======
Chains          Path                Flops    Output      Result
==============  ==================  =======  ==========  ======
way 0 to 3      partition           719      inverted    pass
top 0 to 15     ``u_way<i>`` chain  719      inverted    pass
                ``j``
top 16 to 18    top                 489      inverted    pass
top 19          top                 487      inverted    pass
==============  ==================  =======  ==========  ======

The partition has 2,876 scan flops, all on its chains, and none left
unscanned. The top has 1,954 scan flops, all on its chains, and only the
reset synchronizer's two stages (``u_reset.u_sync.stage1`` and
``stage2``) are left unscanned. Chains 0 to 15 of the top run through
partition ``u_way<i>`` chain ``j`` with ``i`` = chain / 4 and ``j`` = chain
mod 4, as the specification gives. Every chain has an odd number of flops
and came out inverted. Each matched its input at exactly its traced length
and under no other delay or polarity, over 975 edges at 10 ns.

.. code-block:: text

   chain 16  pass  length  489 inverted observed 489 inverted
   chain 19  pass  length  487 inverted observed 487 inverted
   SCAN PASS 20 chains, 975 edges at 10.0 ns
   scan_shift btb_top: PASS

2.3 Interim runs
----------------

Before the final netlists, the checks ran on the databases of the
following table, each written out as Verilog by ``scripts/scan_shift.tcl``.
All of them passed.

=========  ================================  ===========  ===================
Level      Input                             Scan flops   Own chains (flops)
=========  ================================  ===========  ===================
btb_way    ``5_cts.odb``, 01:26 and 05:32    2,876        4 x 719
btb_top    ``4_scan.odb``, 04:11 (old reset  1,947        3 x 487, 486
           RTL)
btb_top    ``5_cts.odb``, 06:59              1,954        3 x 489, 487
btb_top    ``6_final.v``, 07:47              1,954        3 x 489, 487
=========  ================================  ===========  ===================

On the old top database chain 19 had 486 flops and came out true, as an
even chain must. A partition run took 70 s, 60 s of it Verilator's build,
and a top run 3.5 to 5 minutes.

The top's clock-tree databases and ``6_final.v`` hold two clock buffers named
like their output nets (``clock_trunk_east`` and ``clock_trunk_west``).
Verilog gives a module's instances and nets one name space, and Verilator
refuses such a netlist, so the script renames the instances in its
simulation copy and prints a note. The sign-off export has no such clash.
The flow's ``6_final.v`` of the top also holds 1.8 million fill cells,
which the script drops from its copy, since they have no pins.

2.4 Fault runs
--------------

``tests/faults/scan_shift_wrong_si.py`` moves the SI pin of the middle
scan flop (by name) onto that flop's own D net. On the final partition
netlist it moved ``u_even_valid.g_set[241].stored[1]`` from ``_02522_`` to
``net1161``. The trace stopped chain 0 after 225 flops, and the
simulation found no delay and polarity at which chain 0 repeats its input.

.. code-block:: text

       0    225         225  inverted  btb_way 225  BROKEN: no scan input or scan_out reached from net _02522_
   chain  0  FAIL  not traced, observed none
   SCAN FAIL 1 of 4 chains
   FAIL  btb_way: 494 scan flops on no chain, first even_fields[13]$_DFF_P_
   scan_shift btb_way: FAIL

The same fault on the top database of 04:11 moved the SI pin of
``u_fetch.stream_upper_pending``. The trace stopped chain 17 after 424 flops
with 63 flops on no chain, and the simulation failed chain 17 alone.

3 Four-state reset
==================

3.1 Method
----------

``scripts/reset_four_state.sh`` copies ``rtl/`` into the run folder and
builds it in Icarus (``iverilog -g2012``) with ``tb/btb_reset_x_tb.sv`` and
the project's array and clock-gate models. Every register starts unknown.
Data inputs are X while ``rst_n`` is low and known otherwise, and the valid
inputs and test inputs are always known. ``rst_n`` is held low for exactly
8 rising edges, the minimum of the specification (section 7), and changes
between edges.

The bench runs four phases, each followed by a burst of two refills, a
restart with ``predict_ready`` toggling, a snoop, a CONTROL write and two
more restarts. A phase fails when its burst moves no prediction, and the
first three phases also fail when fewer than two records are taken.

==========================  ====================================================
Phase                       Reset condition
==========================  ====================================================
Power-up                    Every register unknown, clock at 1.111 ns
Queue full                  Predictions waiting with ``predict_ready`` low, a
                            record and a snoop on offer as ``rst_n`` falls
Restarts                    ``fetch_valid`` high at every edge, a record and a
                            snoop on offer as ``rst_n`` falls
Test mode                   ``test_mode`` 1, clock at 10 ns
==========================  ====================================================

At each rising edge the monitor reads the outputs as they stand at the
edge. With ``a`` the first edge that samples ``rst_n`` low and ``r`` the
first that samples it high again, it checks the rules in the following
table.

=======================  =====================================================
Edges                    Rule
=======================  =====================================================
From the first release   No control output is X or Z
a to a+2, func mode      ``fetch_ready`` stays high when it was high before
a to a+2, func mode      ``predict_valid`` stays high when it was high with
                         ``predict_ready`` low
a+3 to r+3               Every ready and ``predict_valid`` low (to r+1 in test
                         mode)
r+4                      Every ready high (r+2 in test mode)
From r on                ``predict_valid`` low until a restart transfers
From the first release   Prediction fields known while ``predict_valid`` is
                         high
=======================  =====================================================

The control outputs are ``fetch_ready``, ``predict_valid``,
``refill_ready`` and ``snoop_ready``.

3.2 Icarus adaptations
----------------------

Icarus 13 can't build five expressions of the RTL. The script rewrites
them in its copy into equal expressions, and ``rtl/`` is left unchanged.
The diff is kept as ``adaptations.diff`` in the run folder.

=============================  ====  ==========================================
File                           Line  Expression
=============================  ====  ==========================================
``rtl/btb_fetch_pipeline.sv``  212   ``region_read_data[t_region_odd][UPPER_BITS-1:0]``
``rtl/btb_fetch_pipeline.sv``  450   ``next_window(r_resolved)[47:5]``
``rtl/btb_arbiter.sv``         205   ``staged_region[i][0]``
``rtl/btb_arbiter.sv``         347   ``pending_region[i][0] == a[0]``
``rtl/btb_arbiter.sv``         349   ``pending_region[i][8:1]``
=============================  ====  ==========================================

The first is a variable index into a packed array with a part select, and
is written as a choice between the two elements. The second is a select on
a function result, and goes through a wire. The arbiter's three are a loop
index into a packed array with a bit or part select, and are written with
a mask and a shift.

Icarus 13 also gave a wrong ``$isunknown`` result on the 104-bit
concatenation of the prediction fields, depending on what else the
monitor printed. The bench uses an XOR reduction compared with X instead.

3.3 Results
-----------

The last run, at 08:20 on ``rtl/`` as of commit ``a80966d`` (the two-edge
reset synchronizer), passed. It covered 252 edges, 18 restarts, 70
predictions, 14 refills and 7 snoops, with no unknown control output. A
run at 05:09 on the same RTL gave the same figures.

.. code-block:: text

   reset  edges 252, restarts 18, predictions 70, refills 14, snoops 7, unknown controls 0
   RESET PASS

``tests/faults/reset_four_state_no_reset.py`` takes the reset off the
arbiter's ``snoop_staged`` flag in a copy of the RTL. The run on it failed
from the first edge after release.

.. code-block:: text

   FAIL  power-up, edge 13: control output unknown (fetch_ready 1 predict_valid 0 refill_ready 1 snoop_ready x)
   FAIL  power-up, edge 13: snoop_ready after release is x, 1 expected (...)
   RESET FAIL 680 errors

A copy with the output queue's valid register as it was before the reset
change (no ``sync_rst_n`` term) was also run by hand. It failed with
``predict_valid`` unknown at edge a+3 of the power-up and still high at
edge a+3 of the queue-full reset, so the timing rules are judged as well
as the unknown values.

4 Open points
=============

The following points are open:

* The shift simulation is zero-delay. It shows that every chain is
  connected, clocked and of the traced length, not that shift meets hold
  after routing, which is the shift mode's timing check.
* The cell models come from the typical Liberty functions by Yosys, not
  from the kit's Verilog models, which exist for RVT cells only.
* Capture mode is not simulated, and no pattern is applied through the
  logic.
* The top's final netlist was written at 07:47, before the partition's
  final routing ended. The top was simulated with the partition's final
  netlist, which has the same ports.
* The reset bench runs one fixed sequence. Reset against a refill between
  its probe and its write, or against a due write, is not aimed at.
* The specification gives no fall time for the ready outputs in
  ``test_mode``. The bench checks them low from edge a+3 there, as in func
  mode, and the RTL drops them at edge a itself, since the synchronizer
  is bypassed.
