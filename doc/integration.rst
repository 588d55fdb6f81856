.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
Hawser-BTB Integration Notes
===============================

1 Design
========

Hawser-BTB is the first-level branch target buffer of the core's front end,
built in ASAP7 for a 900 MHz core clock (1111 ps). It is delivered as one
hard macro, ``btb_top``, 453.6 x 226.8 um. The macro holds four hardened way
partitions (``btb_way``, instances ``u_way0`` to ``u_way3``) in a row across
its middle and two region arrays in its north strip. It is routed on M1 to
M7 and uses no layer above M7. Its signal pins are on M5 and its supply
pins on M7.

The fetch unit restarts the block and takes its predictions at the north
edge. The decoder sends refill records and the store path sends snoops at
the south edge, which also holds the test ports. There is one clock,
``clk``, and one reset, ``rst_n``. Every interface is valid/ready, as the
interface specification gives in sections 1 to 5.

Two revisions are delivered. The final revision is the base RTL with the
line-precise snoop invalidation of ``eco/final_snoop.patch`` and differs
from the base only in snoop handling (section 8). Outline, pins, macro
placement and power grid freeze at base sign-off and are the same in both
revisions. Every figure below names the run that made it. The partitions
of both revisions are those of runs release-1 (base) and release-2
(final), which every later run repeated in every figure. The tops of both
revisions are laid out with the region arrays' check derate of section
2.1: figures of run derate-1 are of the base top (runs/derate_1.rst), and
figures of run derate-3 of the final top (runs/derate_3.rst), which
continues run derate-2 (runs/derate_2.rst) on its database with one
region-array clock buffer in a faster flavour. Runs release-1 to release-5
built the hand-off views of section 9 before that derate; runs derate-1
(base) and derate-3 (final) built them again.

2 Clock
=======

2.1 Entry point
---------------

``clk`` enters at the centre of the north edge, on M5, 227.244 um from the
west die edge (the centre is at 226.8 um). Like every signal pin it is
0.024 um wide and 0.084 um deep. Every register and array of the block is
clocked on the rising edge. The block gates its own clocks, at the top's
root and at each partition's clock pin, and needs no enable or second
clock from the chip.

The block is timed with 33 ps of setup and 8 ps of hold uncertainty on
``clk`` and a 5% OCV derate, at SS for setup and at SS and FF for hold.
The arrays have a typical timing view only and carry a 10% derate on
their delays and on their setup and hold checks (55 ps where the view
gives 50), the partition's in the partition's constraints and the top's
region arrays in the top's, so paths through them are estimates.

2.2 Insertion delay and skew
----------------------------

The clock arrivals from the ``clk`` pin, in ps, are given in the following
table for the base revision. They come from the top's final flow report
of run derate-1 (runs/derate_1.rst), on the extracted wires of both
levels, where a partition register's arrival is the arrival at the
partition's clock pin plus the latency of the partition's routed timing
view.

=============================================  ===============  ===============
Figure (run derate-1, base)                    SS               FF
=============================================  ===============  ===============
Top registers, mean arrival                    473.9            269.1
Top registers, earliest to latest              456.8 to 513.3   257.2 to 278.1
Top registers, spread                          56.5             20.9
Partition clock pins                           197.7 to 203.8   114.2 to 119.0
Partition registers                            459.2 to 543.6   244.5 to 296.4
Spread over both levels                        86.8             51.9
Region arrays against their launching          -17.2 to -14.7   +5.2 to +5.3
registers
=============================================  ===============  ===============

The skew target is 100 ps across the hierarchy. The project's skew check
measures it between launching and capturing registers over both levels
on the sign-off data (runs/release_1.rst, project checks).

The port budgets of section 3 count from the mean arrival at the top's own
registers. The chip's tree should therefore present ``clk`` at the pin
ahead of the clock at the neighbouring units' registers by the block's
mean insertion delay (473.9 ps at SS and 269.1 ps at FF in run
derate-1), or take any difference from the port budgets.

The final revision's layout keeps the base's tree stages and settings. Its
arrivals, from the final top's flow report of run derate-3 on the
extracted wires of both levels, are given in the following table. The
final top has the partition clock buffers sized for the loop skew
(runs/derate_2.rst, section 3.2) and region array 1's clock buffer in the
L flavour for hold into that array (runs/derate_3.rst, section 2).

=============================================  ===============  ===============
Figure (run derate-3, final)                   SS               FF
=============================================  ===============  ===============
Top registers, mean arrival                    521.8            300.8
Top registers, earliest to latest              508.7 to 533.6   283.5 to 308.7
Partition clock pins                           200.7 to 201.2   115.0 to 116.2
Partition registers                            480.6 to 561.5   250.6 to 308.3
Spread over both levels                        80.9             58.1
Region arrays against their launching          -5.8 to +6.6     +15.4 to +19.5
registers
=============================================  ===============  ===============

The chip's tree should therefore present ``clk`` 521.8 ps (SS) and 300.8
ps (FF) ahead for the final revision, 47.9 ps and 31.7 ps more than for
the base. In the final partition the arrays are clocked 28.5 ps ahead of
the result registers at SS; with the partition clock pins within 0.5 ps,
the redirect loop's pairs of partitions differ by at most 29.4 ps at
SS, within the 30 ps that the block specification allows in section
10.2. The loop itself meets setup in the flat timing of both levels, by
+38.5 ps at worst, from ``u_way3`` to ``u_way0`` (runs/derate_3.rst,
section 4.2).

3 Ports
=======

Every signal pin is on M5, with at least 0.144 um between pins. The pins
of each interface lie within a span along their edge, measured from the
west die edge in the base database of run release-1. The pins freeze at
base sign-off, so both revisions use the same positions. The ports, their
edges, spans and budgets, and the worst slacks at the ports in func mode
are given in the following table. The slacks come from the hand-off
timing of run derate-1 (``make handoff-base``, one session a corner, on the
flow's final database and extraction), setup at SS and hold at FF.

=================================  ===  =====  ==================  ======  ========  ========
Ports                              Dir  Edge   Span (um)           Budget  Setup SS  Hold FF
                                                                   (ps)    (ps)      (ps)
=================================  ===  =====  ==================  ======  ========  ========
clk                                in   north  227.244             --      --        --
rst_n                              in   north  198.876             --      +553.2    --
fetch_valid, fetch_address         in   north  198.444 to 221.772  500     +70.0     +11.8
fetch_ready                        out  north  205.932             450     +370.2    +101.0
predict_ready                      in   north  187.644             500     +40.6     +21.5
predict_* outputs                  out  north  176.844 to 266.124  450     +318.6    +55.5
refill_* inputs                    in   south  199.452 to 256.764  610     +5.0      +8.9
refill_ready                       out  south  224.796             450     +309.1    +97.7
snoop_valid                        in   south  256.908             560     +102.2    +37.6
snoop_line, snoop_mask             in   south  257.196 to 267.852  560     --        --
snoop_ready                        out  south  257.052             450     +237.4    +119.0
test_mode, scan_enable             in   south  287.436 to 288.156  --      --        --
scan_in                            in   south  section 6           --      --        --
scan_out                           out  south  section 6           450     +357.2    +80.4
=================================  ===  =====  ==================  ======  ========  ========

In the base revision ``snoop_line`` and ``snoop_mask`` are unread, so no
path starts at them; the final revision reads them (section 8).

The final revision has the same ports, edges, spans and budgets. Its worst
slacks in func mode, from the hand-off timing of run derate-3 (``make
handoff-final``, on the final top's flow database and extraction), are
given in the following table.

=================================  ========  ========
Ports (final revision)             Setup SS  Hold FF
                                   (ps)      (ps)
=================================  ========  ========
rst_n                              +532.4    --
fetch_valid, fetch_address         +75.9     +5.4
fetch_ready                        +343.2    +111.6
predict_ready                      +109.1    +31.9
predict_* outputs                  +330.3    +57.9
refill_* inputs                    +30.7     +5.7
refill_ready                       +236.6    +112.2
snoop_valid                        +19.7     +21.1
snoop_line, snoop_mask             +10.7     +6.2
snoop_ready                        +216.8    +117.5
scan_out                           +371.6    +54.6
=================================  ========  ========

The budgets are for func mode and count from the mean clock arrival at the
top's own registers, with the partitions' registers left out. An input
budget is the latest time after that mean arrival at which the input may
still change at its pin. An output budget is the time that the receiving
logic needs before the next edge, so an output is stable at its pin at
most 661 ps (1111 less 450) after the mean arrival. Every minimum is 0 ps,
so an input may change from the mean arrival on, and no output changes
before it. Each input is timed as driven by a BUFx2_ASAP7_75t_R and each
output with a 10 fF load.

``rst_n`` is asynchronous in func mode and needs no timing against
``clk`` (section 5). The top's constraints bound its path to the
synchronizer to one period after a 500 ps input delay, both counted from
the clock source rather than from the registers' mean arrival. Each mode's constraints hold ``test_mode`` and
``scan_enable`` constant, and the func constraints hold ``scan_in`` at 0,
so none of them carries a functional path. In capture and shift mode every
input and output has a budget of 5 ns, with a minimum of 0, against the
10 ns period.

4 Operation at the ports
========================

``fetch_ready`` is high whenever the block is out of reset. A fetch
transfer restarts prediction at ``fetch_address`` and discards every
prediction that has not yet transferred. The fetch unit must restart the
block after reset, after each misprediction and after any redirect that it
makes itself. The first prediction of a stream is at the port at most 7
cycles after the fetch transfer. Predictions then follow window by window,
each ``predict_target`` being the next window's ``predict_start``, one a
cycle less two cycles for each taken redirect. ``predict_ready`` may be held
low for any time. The block stops looking up once its eight-entry queue is
committed and resumes without loss.

The decoder must give a record's valid branches in increasing key order
(the end offset, plus 32 for a branch that ends in the next line), each at
or after ``refill_start``. A record that breaks this is stored as given, and
predictions then follow the selection rules of the block specification,
section 3.1. Configuration packets (``refill_kind`` 1) travel on the refill
channel, take effect in order with the records around them and can't be
read back. Their registers are listed in the interface specification,
section 4.

Each snoop takes one issue slot, and ``snoop_ready`` is low while a snoop
is staged, so the block accepts at most one snoop every two cycles. What a
snoop clears depends on the revision (section 8).

5 Reset
=======

``rst_n`` is asserted low and may be asserted and released at any time
against ``clk``. Both edges pass a two-stage synchronizer in the top
(``u_reset.u_sync``, module ``btb_reset_sync``). Every other register is
reset synchronously, the top's from the synchronizer and each partition's
from a registered copy one edge later. While the synchronized reset is
asserted, the root clock gate, every partition's clock enable and every
valid-bit clock gate are forced on.

In test mode (``test_mode`` 1) the synchronizer is bypassed and ``rst_n``
takes its place, so the reset acts from the pin. The sequence at the ports
in both cases is given in the following table. Edge ``a`` is the first
rising edge that samples ``rst_n`` low, and edge ``r`` the first that
samples it high again.

=======================================  ==============  ==============
Event                                    test_mode 0     test_mode 1
=======================================  ==============  ==============
Ready outputs and predict_valid fall     edge a+2        edge a
Top logic reset from                     edge a+3        edge a+1
Partition logic reset from               edge a+4        edge a+2
Ready outputs rise after                 edge r+3        edge r+1
First transfer possible at               edge r+4        edge r+2
Ready rise with a new reset at r+2, r+3  after edge r+3  after edge r+1
Ready fall after that rise               new edge a+2    new edge a
=======================================  ==============  ==============

Once ``rst_n`` is sampled high at edges ``r`` and ``r+1``, the ready
outputs rise after edge ``r+3`` even when a new reset starts at edge
``r+2`` or ``r+3``. They then fall at that reset's edge ``a+2``. In test
mode the ready outputs rise after edge ``r+1`` and fall at the new reset's
edge ``a``, as in every other case.

The ready outputs and ``predict_valid`` fall from registers, so no port
accepts a transfer while the logic behind it is in reset. A transfer that
completes before the ports close is discarded by the reset, as are every
staged record, snoop and restart, the output queue and the valid bits. The
configuration registers return to their reset values (prediction and clock
gating enabled, every way enabled). The arrays keep their contents, which
stay unreachable until a refill makes their slots valid.

The chip must guarantee the following.

* ``clk`` runs while ``rst_n`` is low, and ``rst_n`` stays low for at least
  8 rising edges, in either mode.
* ``rst_n`` is free of glitches, because any low level that the
  synchronizer samples closes the ports and starts a reset.
* ``test_mode`` is 0 in functional operation. In capture and shift mode
  ``rst_n`` is a synchronous input, driven by the tester within the 5 ns
  budget of section 3.

In func mode the block bounds the path from ``rst_n`` to the first
synchronizer stage to one period and makes no hold check on it, so the chip
does not time ``rst_n`` against ``clk``.

6 Scan and test
===============

The block has three modes, given in the following table.

=======  ==========  ==========  ============
Mode     Period      test_mode   scan_enable
=======  ==========  ==========  ============
func     1.111 ns    0           0
capture  10 ns       1           0
shift    10 ns       1           1
=======  ==========  ==========  ============

Every clock gate takes ``scan_enable`` on its test input, so in shift mode
every clock of the block runs. In capture mode the gates follow their
functional enables. Every flip-flop is on a scan chain except the reset
synchronizer's two stages. The arrays are on no chain.

There are 20 chains, each with its own ``scan_in`` and ``scan_out`` bit on
the south edge. Bit ``4i+j`` is chain ``j`` of partition ``u_way<i>``, and
bits 19 to 16 are the top's own chains. The chains of the base revision
in run release-1, traced through the final netlists of both sign-off
runs, are given in the following table.

=======  ======================  ==============  ==============  ==================
Bits     Chains                  Flip-flops      Output          Span (um)
=======  ======================  ==============  ==============  ==================
3:0      u_way0, chains 0 to 3   719 each        inverted        38.892 to 39.900
7:4      u_way1, chains 0 to 3   719 each        inverted        150.204 to 151.212
11:8     u_way2, chains 0 to 3   719 each        inverted        302.268 to 303.276
15:12    u_way3, chains 0 to 3   719 each        inverted        413.724 to 414.732
18:16    top                     489 each        inverted        286.860 to 288.012
19       top                     487             inverted        286.860 to 288.012
=======  ======================  ==============  ==============  ==================

ASAP7 scan flip-flops have only an inverted output, and every chain of run
release-1 holds an odd number of them, so each chain inverts. ``scan_out``
gives the complement of the bit shifted into ``scan_in`` 719, 489 or 487
edges earlier, and a full load takes 719 shift cycles (7.19 us at 10 ns).
The project's scan shift simulation on the base netlists matched
every chain at its traced length and polarity over 975 edges at 10 ns in
runs release-1 and derate-1. The
final revision adds flip-flops at both levels. Its partition's 4 chains
hold 723 flip-flops each and invert (the scan shift simulation on the
signed-off netlist of run release-2 matched them over 979 edges at 10 ns),
and the final top's own chains hold 503 flip-flops each on bits 18 to 16,
inverting, and 500 on bit 19, which does not invert. A full load of the
final revision takes 723 shift cycles. The scan shift simulation on the
final netlists of both sign-off runs matched all 20 chains at their traced
lengths and polarities over 979 edges at 10 ns in runs release-2 and
derate-3. Note that bit 19 changes polarity between the revisions.

In the top sign-off of run derate-1, setup in capture and shift mode
passed with +4,133.4 ps at SS, and hold with +8.9 ps at SS and +7.0 ps
at FF.

7 Supply and power
==================

7.1 Supply pins
---------------

The top's supply pins are its M7 straps of ``VDD`` and ``VSS``, which run
the height of the core and are 0.544 um wide. The frozen grid
(``flow/btb_top/pdn.tcl``) places them in VDD and VSS pairs 0.544 um apart,
at a pitch of 10.8 um for each net. Below them, M6 straps 0.288 um wide
at a 5.4 um pitch, one pair straddling the partition row's centre line,
land on each partition's M5 straps, which are the partition's supply
pins. Run release-1 is built on this grid.

The chip grid must connect to every M7 strap of the top, from M8 or above,
because the block's drop analysis feeds every strap as a source.

7.2 Static IR drop
------------------

The requirement gives the block a static IR drop within 3% per rail, and
in a hierarchy the limit is shared out between the levels, since their
drops add. The block splits its 3% as 1% inside a partition and 2% in the
top, from the top's M7 pins down to the partitions' supply pins. Because
the top grid freezes at base sign-off, the base may use at most 1.8% of the
top's share (12.6 mV at 0.7 V), as the block specification gives in
section 10.1. The block's analyses take the supply at the top's M7 pins as
ideal, so no part of the 3% is left for the chip. The chip must therefore
deliver the supply at every M7 pin of the top. Whatever the chip grid drops
down to those pins is the chip's own share, outside the block's 3%.

The measured drops are given in the following table.

=========================================  =====  ==============  ==============  ===========================
Level                                      Limit  VDD             VSS             Run
=========================================  =====  ==============  ==============  ===========================
Partition, inside                          1%     0.41%           0.46%           release-1, partition sign-off
Top, to the partitions' pins               2%     1.46%           1.50%           derate-1, top sign-off
Final revision, partition                  1%     0.39%           0.35%           release-2, partition sign-off
Final revision, top                        2%     1.46%           1.51%           derate-3, top sign-off
=========================================  =====  ==============  ==============  ===========================

Both levels use the frozen method: the partition is fed only where the
top's M6 straps cross its M5 straps (block specification, section 10.1),
and the top from every M7 strap. The top's 1.50% is within the 1.8% that
the base may use, so 0.5 points of the 2% remain for the final revision's
extra current. The final revision's top drops 1.51% on VSS, within both.

7.3 Power
---------

Power is given at TT (0.7 V) on the testbench's workload run, with
activity from the final netlist. Sign-off adds each array's estimate from
the array table below to the array's Liberty figure (about 2.53 mW each),
so every figure that contains arrays is an estimate. The figures are given
in the following table.

===========================================  ================  ===================================
Item                                         Power (mW)        Run
===========================================  ================  ===================================
Each partition (btb_way)                     37.0              release-1, partition sign-off
Arrays of one partition                      32.1              release-1, partition sign-off
Block total (btb_top with four partitions)   164.7             derate-1, top sign-off
Top standard cells                           5.6               derate-1, top sign-off
Region arrays, both                          11.0              derate-1, top sign-off
Idle standard-cell power, whole block        1.32 of 26.18     derate-1, project checks
Final revision, each partition               37.1              release-2, partition sign-off
Final revision, block total                  165.4             derate-3, top sign-off
Final revision, top standard cells           5.8               derate-3, top sign-off
Final revision, idle standard-cell power     1.45 of 26.24     derate-3, project checks
===========================================  ================  ===================================

The idle figure is 5.1% of full-load standard-cell power in the base and
5.5% in the final revision, against 15%. At
0.7 V the block's 164.7 mW is about 235 mA on each rail (run derate-1),
and each partition draws 52.9 mA (run release-1). The top's standard cells and region arrays
are the top's total less four times the partition's figure.

The arrays and the power that the drop analysis takes for each are given
in the following table (estimates, block specification, section 10.1).

======  ================  =====  ========================  ============
Array   Macro             Count  Place                     Power (mW)
======  ================  =====  ========================  ============
Tag     fakeram_256x64    8      two in each partition     4 each
Target  fakeram_256x128   8      two in each partition     7 each
Region  fakeram7_256x32   2      top, north strip          3 each
======  ================  =====  ========================  ============

The 18 arrays come to 94 mW at these estimates. They are the kit's
abstract memories, with LEF and a typical Liberty view but no layout of
their own.

8 Revisions
===========

The ports are the same in both revisions. ``snoop_line`` and
``snoop_mask`` exist in the base and are unread there. The differences seen
at the ports are given in the following table, where ``M`` is the snooped
line and ``b`` the first written byte (the lowest set bit of
``snoop_mask``).

===================================  =================================  =================================
Case                                 Base                               Final
===================================  =================================  =================================
Effect of a snoop                    Every valid bit of every way and   In every way whose tag matches,
                                     bank is cleared at the end of the  the plain slots of ``M`` ending at
                                     snoop's issue slot                 or after ``b``, every split slot
                                                                        of ``M`` and the split slots of
                                                                        ``M-1`` ending at or after ``b``
                                                                        are cleared, at the end of the
                                                                        snoop's cycle C
Snoop with a mask of all zeros       Clears every valid bit             Clears nothing
Predictions after a snoop            Every window falls through until   Only the cleared slots stop
                                     refills install branches again     predicting
Refill losing to a snoop of ``M``    The probe finds no valid slot in   The refill merges into ``M`` as
                                     any way, so the record goes to     the clear left it. Where slots of
                                     the lowest enabled way, and ``M``  ``M`` survive in a way, the probe
                                     holds only the record's branches   hits that way, its surviving
                                                                        slots whose key is below
                                                                        ``refill_start`` are kept, and
                                                                        the record's branches follow
Refill granted before a snoop        Completes, then every valid bit    Completes, then the clear removes
                                     is cleared, its new slots          those of its slots that the rule
                                     included                           above covers
Cell area (run eco-synth)            Base                               +16.6 um2 (0.9%) of standard
                                                                        cells in each partition, +46.5
                                                                        um2 (3.4%) in the top
Timing, power, IR drop, chains       Run derate-1 (sections 2 to 7)     Run derate-3 (sections 2 to 7)
===================================  =================================  =================================

The following holds in both revisions. Every lookup and refill probe
issued after a snoop slot sees the clear, and no chained split slot is
offered across a snoop slot. A refill already granted completes before a
snoop is granted, and no snoop or refill probe is granted while a refill is
between its probe and its write, so a refill never writes back valid bits
that a snoop has cleared (design review, finding R7). When a snoop and a
refill record wait together, the snoop goes first. The snoop never alters
a waiting record, so the record installs every branch it carries, even
where those branches lie in the snooped bytes. A refill of ``M-1`` that
carries a split branch ending in the snooped bytes of ``M`` therefore
installs that branch after the snoop (design review, finding R8, and block
specification, sections 6.3 to 6.5). A core that modifies code must not
send a refill record built from bytes older than a store that it has
already snooped.

9 Hand-off views
================

``make handoff`` builds the views for chip integration under
``build/handoff``, one set for each revision and level. The views are
listed by kind in the following table.

==========================  ==========  ======================  ===========================================
View                        Level       Copies                  Content
==========================  ==========  ======================  ===========================================
Routed database             both        one                     Final OpenROAD database of the level
GDS                         both        one                     The top's stream with the partitions'
                                                                streams merged in
Abstract LEF                btb_top     one                     Outline, signal pins, supply pins and
                                                                obstructions (section 9.1)
Abstract LEF                btb_way     one                     Partition abstract, as the top's flow
                                                                reads it
Liberty                     btb_top     SS, TT, FF, each late   Functional timing model (section 9.2)
                                        and early
Liberty                     btb_way     SS, TT, FF              Timing views written from the routed
                                                                database, as the top reads them
Netlist                     both        one                     Final Verilog netlist, with scan
SPEF                        both        one                     The level's one extraction,
                                                                ``LEVEL_nominal_rc.spef``
SDC                         both        func, capture, shift    Constraints of each mode
Timing reports              both        each mode and corner    Worst slacks and paths, electrical
                                                                violations, worst slack at each port bus
Power reports               both        func, each corner       Vectorless power (the figures of
                                                                section 7.3 come from the workload)
Comparison reports          btb_top     each corner             Abstract read back, model against the
                                                                routed database
==========================  ==========  ======================  ===========================================

The kit has one set of RC rules for every corner, so each level's SPEF is
shipped once. The timing of SS, TT and FF in every view and report was
computed from that extraction.

9.1 Top abstract
----------------

``btb_top.lef`` is written from the routed database of each revision.
Its outline is 453.6 x 226.8 um. The 556 signal pins lie on M5 at the
edges and positions of section 3, 158 on the north edge and 398 on the
south edge. ``VDD`` and ``VSS`` are pins on their 42 M7 straps each, 0.544
um wide from y = 2.151 to 224.649 um, at a pitch of 10.8 um for each net
and 0.544 um apart in each pair. The chip's grid must connect to every M7
strap from M8, since the top's IR figure of section 7.2 takes every strap
as a feed point. M1 to M7 are obstructed over the whole die except for a
clearance of the layer's spacing around each pin shape, 0.024 um on M5
and 0.072 um beside each strap on M7, so the pins are reached only from
the die edge (signal pins) or from M8 (supply pins).

The LEF is read back into an empty database with the technology LEF and
compared with the routed database: every pin's name, direction, use,
layer and shapes, the supply pins against the M7 straps, the size against
the die, and the obstructions against every pin shape. Each revision's
comparison passed in runs views-1 and release-5, and on the tops laid out
with the region arrays' check derate in runs derate-1 (base) and derate-3
(final), and a copy of the base abstract with
``refill_ready`` moved by one M5 track failed on that pin alone.

9.2 Top timing model
--------------------

``btb_top_ss.lib``, ``btb_top_tt.lib`` and ``btb_top_ff.lib`` model the
functional mode, each written in a session of its own with that corner's
libraries alone. The partitions are timed through their netlists and
extraction, flat with the top, because their views leave out the skew
inside a partition between its result registers and its arrays (28.5 ps
in the final revision) and carry no derate. The model is written from a
clock without a driving cell, with 5% OCV and the arrays' 10%, and the
tool's nominal figures are replaced by the derated ones of the timing
graph. Setup and hold are tables over the clock and data edges,
clock-to-output over the clock edge and the load, and ``clk`` carries the
clock tree's insertion delay. Every pin has ``max_transition`` (320 ps at
outputs, 320 ps less the port wire's degradation at inputs) and
``capacitance`` (wire and pins, from the extraction). The model's timer
keeps one arc between two pins, so the minimum clock-to-output stands in
``btb_top_CORNER_early.lib``, which is read for minimum delays only.

The model is compared with the routed database of both levels under the
same boundary at each corner (clock edge 30 ps, data edges 60 ps, 10 fF,
the SDC's uncertainty). For every port group (fetch, predict, refill,
snoop, ``rst_n`` and the scan ports) the setup and hold requirements and
the clock-to-output agree within 2 ps, so no difference needs an
explanation. In runs derate-1 (base, runs/derate_1.rst, section 3.4) and
derate-3 (final, runs/derate_3.rst, section 4.3) setup, hold and
insertion agreed within 0.2 ps at every port, and the clock-to-output
within 1.3 ps (``predict_start[30]``, final revision, SS), early in the
model because its load tables leave out the port wire. A copy of the base
SS model with the clock-to-output of ``predict_valid`` 10 ps late failed
the comparison on that output alone.

The test modes are handed over by their SDC and the timing reports of
each mode and corner, with the netlists and extraction for flat timing,
and have no model of their own. The timer passes no clock edge through a
clock gate whose test input is held, so a shift-mode model would lose the
gated registers. A Liberty file also holds one mode only, and in both
test modes hold is the binding check (down to +3.2 ps at SS in capture
mode in the final revision, run derate-3),
which flat timing judges more closely than a model.

In the partition's slow view, setup constraints are taken at the 150 ps
input budget and hold constraints at an ideal edge, as in the typical and
fast views (block specification, section 10.2).
