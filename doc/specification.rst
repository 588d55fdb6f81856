.. ============================================================================
.. specification.rst : Hawser-BTB block specification
.. ============================================================================

=====================================
Hawser-BTB Branch Target Buffer
=====================================

1 Design
========

Hawser-BTB is the first-level branch target buffer of an x86 core's front
end. It is built in ASAP7 for a core clock of 900 MHz (1.111 ns). After a
fetch request gives it a start address, it predicts one 32-byte fetch window
per cycle. Each window either falls through to the next 32 bytes or ends at
its first taken branch, with that branch's target. The block chooses the
next window itself, so fetch only has to restart it after a misprediction.

Addresses are 48 bits and lines are 32 bytes. A window that starts at byte
``s`` of line ``L`` covers bytes ``s`` to 31 of ``L`` and bytes 0 to ``s-1``
of line ``L+1``. Address bit 5 selects the bank, so ``L`` and ``L+1`` always
sit in opposite banks and both are read in one access. Address bits 13 to 6
index 256 sets in each bank.

The block is four identical way partitions (``btb_way``, instances
``u_way0`` to ``u_way3``) under one top (``btb_top``). Each partition holds
an even and an odd bank. Each bank has a 256x64 tag array and a 256x128
target array. The top holds the 512-entry region table of upper target bits
in two 256x32 arrays, so the block has 18 SRAM macros.

The number of branch slots per line, ``SLOTS``, is 4. With 4 ways, 2 lines
and 4 slots, the first-taken select looks at 32 slots. Section 11 records
the trial synthesis from which ``SLOTS`` was chosen.

2 Terms
=======

The following terms are used throughout.

========================  =====================================================
Term                      Meaning
========================  =====================================================
line                      Address bits 47 to 5 (43 bits)
start byte ``s``          Address bits 4 to 0 of a window
set index                 Bits 8 to 1 of a line (address bits 13 to 6)
bank                      Bit 0 of a line (address bit 5); 0 is even
tag                       Address bits 45 to 14, XOR address bits 47 and 46
                          into tag bits 1 and 0
slot                      One stored branch: end offset, type, split flag,
                          target bits 22 to 0 and region pointer
end offset                Byte offset (0 to 31) of the branch's last byte
split slot                A branch that starts in its line and ends in the
                          next line, at the stored end offset of that line
key                       Sort key of a slot: the end offset, plus 32 for a
                          split slot
region pointer            9-bit hash of target bits 47 to 23 (section 4.3)
issue slot                One cycle of the top's next-fetch mux: a lookup, a
                          refill probe, write or region slot, a snoop slot or
                          a configuration slot
========================  =====================================================

3 Function
==========

3.1 Prediction
--------------

Every valid slot is predicted taken. For a window with start byte ``s`` at
line ``L``, a slot takes part when its way is enabled, its line's tag
matches and it is valid, and

* it is a plain slot of ``L`` with end offset ``e >= s``, at window position
  ``e - s``;
* it is a split slot of ``L`` with ``e < s``, at position ``32 - s + e``;
* it is a plain slot of ``L+1`` with ``e < s``, at position ``32 - s + e``.

The window position is thus ``(e - s) mod 32`` for every candidate. The
prediction is the candidate at the lowest position. Within one way, ties go
to line ``L`` before line ``L+1`` and then to the lower slot number. Across
ways, ties go to the chained slot (section 3.2) and then to the lower way.
Split slots of ``L+1`` never take part, since they end outside the window.

When no candidate exists, or prediction is disabled in CONTROL, the window
falls through. The next window then starts at byte ``s`` of ``L+1``, that
is, 32 bytes on. Addresses wrap at 2^48.

A taken prediction redirects the stream to its target. The target's start
byte is target bits 4 to 0.

3.2 Chained split slots
-----------------------

A split slot of ``L`` with ``e >= s`` ends in the sequential successor of
the window, not in the window itself. When a window ``W`` has no candidate,
prediction is enabled, and at least one enabled way holds such a slot, the
one with the lowest end offset (ties to the lower slot, then the lower way)
is kept in the chain register, with ``W``'s address. It is offered at
position ``e - s`` to the next lookup that reaches the select stage,
provided that

* that lookup's address is ``W``'s address plus 32, and
* no refill write, snoop slot or configuration slot was issued between
  ``W`` and that lookup.

The chain register is emptied after that lookup's select stage, and by a
restart or reset. Issue may pause for any number of cycles between ``W``
and its successor. A flush is a configuration slot, so it drops a chained
slot whose successor issues after it, as a snoop or refill write does.

Every change of valid bits (refill write, snoop, flush and the clear of a
disabled way) takes an issue slot of its own. A lookup that read its valid
bits before the clear can still load the chain register, but the clear's
slot then lies between that lookup and every lookup that reads after the
clear, so the chained slot is never offered to them.

3.3 Target
----------

A slot holds target bits 22 to 0 and a region pointer. The full target of a
taken prediction is the region table's entry at the pointer (target bits 47
to 23) joined to the slot's low bits. A refill writes the region entry at
each of its branches' pointers, so a later refill whose branch has other
upper bits but the same pointer overwrites the entry, and older slots that
point there then predict the new upper bits. That aliasing is part of the
specified behaviour.

3.4 Prediction record
---------------------

Each window gives one prediction at the prediction port, in the order in
which windows were looked up.

==================  ==========================================================
Field               Value
==================  ==========================================================
predict_start       Window address (48 bits)
predict_taken       1 when a slot was predicted taken
predict_end         End offset of the taken branch; 0 when not taken
predict_type        Type of the taken branch; 0 when not taken
predict_target      Full target when taken; the window address plus 32 when
                    not taken
==================  ==========================================================

4 Storage
=========

4.1 Arrays
----------

All arrays are single-port SRAM macros with whole-word writes. They are
used through the wrappers ``btb_tag_ram``, ``btb_target_ram`` and
``btb_region_ram``.

=============  =================  ===========  ==============  =============
Array          Macro              Size (um)    Count           Words x bits
=============  =================  ===========  ==============  =============
Tag            fakeram_256x64     16.72 x 42   one per bank    256 x 64
Target         fakeram_256x128    16.72 x 84   one per bank    256 x 128
Region         fakeram7_256x32    8.36 x 42    two in the top  256 x 32
=============  =================  ===========  ==============  =============

4.2 Word formats
----------------

The tag word holds the line's tag and the slots' short fields. Slot ``i``
occupies the bits given below (``i`` from 0 to 3).

==============  =================  ============================================
Word            Bits               Field
==============  =================  ============================================
Tag             31:0               Tag
Tag             32+8i+4 : 32+8i    End offset of slot ``i``
Tag             32+8i+6 : 32+8i+5  Type of slot ``i``
Tag             32+8i+7            Split flag of slot ``i``
Target          32i+22 : 32i       Target bits 22 to 0 of slot ``i``
Target          32i+31 : 32i+23    Region pointer of slot ``i``
Region          24:0               Target bits 47 to 23
Region          31:25              Written as zero
==============  =================  ============================================

The region word has no check bits. The arrays of this kit do not corrupt
data, and the block has no way to report a check failure, so a check would
change nothing that can be observed.

4.3 Region pointer
------------------

For upper target bits ``u`` (target bits 47 to 23, 25 bits), the pointer is
``u[8:0] XOR u[17:9] XOR u[24:18]``, the last zero-extended to 9 bits.
Pointer bit 0 selects the region array and bits 8 to 1 the row.

4.4 Valid bits
--------------

Valid bits are flip-flops in the partitions, one per slot, so a partition
holds 2 x 256 x ``SLOTS`` of them (2048). They reset to 0. The tag and
target arrays are not reset. A line whose slots are all invalid is empty.

5 Lookup pipeline
=================

5.1 Stages
----------

The stages of one lookup are listed below. Edge ``n`` ends cycle ``n``, and
the fetch handshake of a restart is at edge 0.

=====  =====  ==========  ====================================================
Cycle  Stage  Where       Work
=====  =====  ==========  ====================================================
0      F      top         Fetch request captured by ungated input registers
1      A      top         Next-fetch mux; even and odd set indexes to all 16
                          arrays and to the partitions' index registers
2      R      partition   Arrays read; valid bits read by the registered
                          index; read-data registers at edge 2
3      C      partition   Tag compare per bank; slot qualification; first
                          candidate among the way's 8 slots; both set
                          indexes of its target; result registers at edge 3
4      S      top         First candidate across 4 ways and the chained
                          slot; next-fetch mux; indexes at the array pins by
                          edge 4; region pointer to the region arrays
5      T      top         Region read; full target and the next tags formed;
                          prediction written to the output queue at edge 5
6             port        Prediction at the port, from the queue's head
                          register
=====  =====  ==========  ====================================================

A restart's first prediction is at the port in cycle 6 and transfers at
edge 6 when ``predict_ready`` is high, against the limit of 7 cycles.

5.2 Redirect loop
-----------------

Cycle S is the redirect loop, which can't be pipelined. The target's set
indexes leave the result registers of a partition, cross into the top, pass
the 4-way select and the next-fetch mux, and cross back to every partition's
array address pins in the same cycle. The target's lookup therefore issues
in the taken lookup's S cycle. The two lookups issued between them are
squashed, which gives the two bubbles of a taken redirect.

The upper bits of the target come from the region read in cycle T, which is
the target lookup's cycle R. The target lookup's tags are needed in its
cycle C, so the top forms them in cycle T and sends them in the next cycle.
Lookups issued behind the target inherit its upper bits in the same way.

5.3 Sequential lookups
----------------------

A sequential window needs no result, so lookups issue every cycle while the
output queue has room. The set indexes of ``L+1`` follow from those of
``L``: when ``L`` is even, both banks use ``L``'s set index; when ``L`` is
odd, the even bank uses the next set (set 255 wraps to 0). The tag of
``L+1`` differs from that of ``L`` only when address bits 13 to 5 are all
ones.

5.4 Output queue and credits
----------------------------

Predictions enter an output queue of 8 entries. A lookup issues only if the
queue has room for it and for every lookup in flight. Pops are counted from
a registered copy of ``predict_ready``, so the count lags by one cycle and
``predict_ready`` never reaches the redirect loop. The queue's head register,
its pointers and ``predict_valid`` advance on ``predict_valid`` and
``predict_ready`` at the pin in the same cycle, so each prediction transfers
exactly once. The head register and pointers are outside the root clock
gate.

A restart empties the queue at the edge of its fetch handshake, and every
lookup issued before that edge is squashed, so none of them reaches the
queue afterwards. ``predict_valid`` can therefore fall at that edge without
a transfer. A prediction that transfers at the handshake edge belongs to
the old stream, and every prediction that transfers after it belongs to
the new one, even when the new stream starts at the same address.

With ``predict_ready`` held high, one prediction leaves per cycle, less two
cycles per taken redirect.

6 Refill, snoop and configuration
=================================

6.1 Arbitration
---------------

The arbiter fills each issue slot with the first of:

1. a refill write that is due;
2. the first lookup after a restart;
3. a snoop slot;
4. a refill probe, a refill's region slot, or a configuration slot;
5. a redirect or sequential lookup.

A restart waits at most one cycle. A redirect that loses its S cycle to a
higher rank issues in the next free slot, and no sequential lookup issues
before it. No refill probe or snoop slot is granted while a refill is
between its probe and its write. When a snoop and a refill record wait
together, the snoop is granted first. ``snoop_ready`` is low while a snoop
is staged, so the next snoop is staged two cycles after the previous snoop
slot at the earliest. A record that waited with a snoop is therefore
granted the slot after the snoop slot, unless a restart or a due refill
write takes it, or the probe still waits for the previous record's region
writes (section 6.2), and a steady stream of snoops can't hold refills or
configuration packets off.

Restarts outrank every slot but a due refill write, so a staged record or
snoop waits for as long as restarts arrive back to back. With at most two
restarts in any five cycles, a staged snoop is granted within 7 cycles and
a staged record within 7 (section 12.3).

6.2 Refill
----------

A refill record (``refill_kind`` = 0) carries a line, the first decoded byte
``refill_start``, and four branches, each with a valid bit, end offset, split
flag, type and 48-bit target. Valid branches are taken in index order. The
decoder gives them in increasing key order, all at or after
``refill_start``.

A record is dropped without any issue slot when WAY_ENABLE is all zero.
Otherwise it takes these issue slots.

* The probe reads the line's bank in all ways. In cycle C each enabled way
  reports a hit (tag match and at least one valid slot) and whether the set
  is empty (no valid slot).
* The top chooses the way in cycle S, among enabled ways only: the lowest
  hit way, else the lowest empty way, else the round-robin victim. The
  victim is the first enabled way at or after the victim pointer, which
  then moves to the way after it. The pointer resets to way 0.
* The merge is computed in every way in cycle S. On a hit it keeps the
  existing valid slots whose key is below ``refill_start``, in slot order.
  On an empty or victim way it keeps none. It then appends the record's
  valid branches in order and keeps the first ``SLOTS`` slots.
* The write slot is due four cycles after the probe, or in the cycle after
  the record's last region slot when that is later. It writes the chosen
  way's tag word (the line's tag and the merged slots) and target
  word, sets the valid bits of the merged slots and clears the rest.

Each valid branch writes the region entry at its pointer. The writes are
made in the S cycles of the refill's own issue slots, at most one per region
array in a slot, in branch order within each array, so the n-th write to an
array is made in the record's n-th slot. The probe and the write
slot give two such cycles. A record that needs more (more than two branches
with pointers in one array) takes one region slot for each extra cycle,
between its probe and its write. Region slots rank with refill probes
(rank 4), below restarts, and the write slot becomes due only when every
region slot of its record has issued. The next record's probe issues no
earlier than four cycles after the last of the previous record's slots that
made a region write, and a snoop staged meanwhile goes first. A
configuration slot does not wait for the previous record's region writes.
All region writes of a record therefore land before its new slots can be
read, and a restart still waits at most one cycle.

Lookups issued between the probe and the write see the line as it was. A
lookup issued after the write sees the new line.

6.3 Snoop, base revision
------------------------

A snoop takes one issue slot. At the end of that slot every valid bit of
every way and bank is cleared. The mask is not used. Lookups issued after
the snoop slot see no valid slot, and no chained slot is offered across the
snoop slot (section 3.2).

6.4 Snoop, final revision
-------------------------

The final revision changes only snoop handling. The snoop slot probes the
snooped line ``M`` in its bank and the previous line ``M-1`` in the other
bank, in all ways. Let ``b`` be the first written byte, the lowest set bit
of ``snoop_mask``. At the end of the snoop's cycle C it clears, in every way
whose tag matches:

* the plain slots of ``M`` whose end offset is ``b`` or more;
* every split slot of ``M``;
* the split slots of ``M-1`` whose end offset is ``b`` or more.

A snoop with an all-zero mask clears nothing. The valid-bit read of a slot
issued right after the snoop slot falls on the edge of the clear, and
captures the valid bits with the clear applied. Every lookup and refill
probe issued after the snoop slot therefore sees the clear, and a refill
probe can follow a snoop slot without writing cleared slots back. As in the
base revision, no chained slot is offered across the snoop slot.

6.5 Refill against snoop
------------------------

A refill already granted completes before a snoop is granted, so the
snoop's clear covers the slots that it wrote. When both wait, the snoop
goes first and the refill then merges into the line as the clear left it.
The snoop never changes a waiting record, so the branches that the record
carries are installed after the snoop, even where they lie in the snooped
bytes.

6.6 Configuration
-----------------

A refill record with ``refill_kind`` = 1 is a configuration packet. It is
taken in order with the records around it and uses one issue slot. The
register is selected by ``refill_line[1:0]`` and written with
``refill_branch_target[31:0]``. A write applies at the end of its slot, to
every lookup and refill probe issued after it.

==========  =======  =====  =======  ========================================
Register    Select   Bits   Reset    Function
==========  =======  =====  =======  ========================================
CONTROL     0        0      1        Prediction enable
CONTROL     0        1      1        Clock gating enable
WAY_ENABLE  1        3:0    1111     Way enables
FLUSH       2        0      (none)   Writing 1 clears every valid bit
==========  =======  =====  =======  ========================================

Select value 3 writes nothing. A disabled way is neither hit by a lookup or
refill nor chosen for a refill. A WAY_ENABLE write that clears a way's bit
also clears every valid bit of that way at the end of its slot, as FLUSH
does for all ways. A line that is refilled into another way while the way
is disabled can then never be valid in two ways once it is enabled again.

7 Reset
=======

``rst_n`` can be asserted and released at any time against ``clk``. Both
edges pass a two-stage synchronizer in the top. The top resets each
partition with a registered synchronous reset. Every other register is reset synchronously, so the
reset must be held low for at least 8 rising edges of ``clk``. While the
synchronized reset is asserted, the root clock gate, every partition's
clock enable and every valid-bit group's clock enable are forced on.

A reset clears the valid bits, the configuration registers to their reset
values, the victim pointer, the chain register, the output queue, every
lookup in flight and every staged refill, snoop and fetch request. The
arrays keep their contents, which are unreachable until a refill makes
their slots valid.

Let edge ``a`` be the first rising edge at which ``rst_n`` is sampled low.
``fetch_ready``, ``refill_ready``, ``snoop_ready`` and ``predict_valid`` fall
at edge ``a+2``, from registers, and stay low until the reset ends. The
top's logic is reset from edge ``a+3`` and the partitions' from edge
``a+4``. A transfer that completes at edge ``a+2`` or earlier therefore
meets logic out of reset, and its effect is then discarded by the reset.
No port accepts a transfer while the logic behind it is in reset, and
every output changes only at rising edges.

The ready outputs rise after the fourth rising edge at which ``rst_n`` is
sampled high, once every partition has seen its reset released for one
cycle. A transfer can then be made at the fifth edge. Let edge ``r`` be the
first rising edge at which ``rst_n`` is sampled high. Once ``rst_n`` is
sampled high at edges ``r`` and ``r+1``, the ready outputs rise after edge
``r+3`` even when a new reset starts at edge ``r+2`` or ``r+3``. They then
fall at that reset's edge ``a+2``.

In ``test_mode`` the synchronized reset is replaced by ``rst_n``. The
ports then close at edge ``a``, the top's logic is reset from edge ``a+1``
and the partitions' from edge ``a+2``, and the ready outputs rise after the
second rising edge at which ``rst_n`` is sampled high.

In the test modes ``rst_n`` is therefore a synchronous input, timed against
``clk`` with the tester's budget like every other input. The two
synchronizer stages are not scanned and their output is not selected, so
nothing reads what the first stage captures from ``rst_n`` in those modes.
Its hold check from ``rst_n`` is not made in capture and shift mode, and
sign-off lists the bypass as a crossing of the test modes of its own. In
func mode both edges of ``rst_n`` pass the synchronizer, which needs no
hold check either. Its path to the first stage is bounded to one period
after a 500 ps input delay, both counted from the clock source, since the
bound leaves the first stage's clock latency out. Counted from the
registers' mean arrival, as the synchronous inputs are, the bound left the
wire 26 ps and missed by 3.6 ps in run route-3.

8 Clocking and test
===================

There is one clock, ``clk``, and three modes.

=======  ==========  ==========  ============
Mode     Period      test_mode   scan_enable
=======  ==========  ==========  ============
func     1.111 ns    0           0
capture  10 ns       1           0
shift    10 ns       1           1
=======  ==========  ==========  ============

The top's clock enters at the north edge centre and is gated at its root by
an integrated clock gate. It stops every top register except the input
registers, the output queue's head register and pointers, the reset
registers and the wake logic. Each partition gates its whole tree,
arrays included, with a clock gate at its clock pin, enabled by
``clock_enable``. The top drives ``clock_enable`` from a register that rises
one cycle before the partition has work. The valid bits are clocked in
groups of ``SLOTS`` (one set of one bank) by gates enabled by their write.
Every clock gate takes ``scan_enable`` on its test input. With clock gating
disabled in CONTROL, the root gate and every ``clock_enable`` stay on; the
valid-bit gates still follow their writes.

Clock skew over both levels, from the earliest to the latest register of
the whole block, must stay within 100 ps at every corner. It is budgeted by
level against one reference, the mean clock arrival ``M`` at the
registers of all four partitions (arrays left out), as the following table
gives. The top's trunk keeps the four partitions' clock pins within 10 ps
of each other at SS and FF. Each arm of the trunk, from the root under the
clock pin to the branch buffer of a pair of partitions, has a repeater at
its middle. Driven from the root alone, the 111 um arms saw 249 and 274 ps
of slew at SS, and the east pair's pins came 14.7 ps after the west
pair's (run route-3). With repeaters, the east arm ran beside a signal
net for most of its length at the default rule, took 8.8 fF of coupling
against none on the west arm, and the east pair's pins came 16.8 ps after
the west pair's (run route-4). The trunk's nets are therefore routed at
twice the spacing of M4 to M7. At twice the width as well, the router left
15 markers on M5 at the repeaters' pins (run route-5). Each partition's
clock pin has a buffer of its own just above it, fed from its pair's
branch. Driven from the branch over 56 um, the pins saw 82 to 102 ps of
transition at SS, and the partitions' registers came 26 ps later than the
views, taken with an ideal clock edge, give (route-4 data, flat). The
union of both windows is 90 ps, which leaves 10 ps for the four copies'
differences and the corners. The partition writes ``M`` less its clock
pin's arrival beside each timing view, and the top's tree brings the mean
of its own registers to ``M`` within 10 ps at SS and FF. Register pairs on
the redirect loop keep their 30 ps allowance of section 10.2. The arrays
are left out of ``M`` and have a window of their own: each array's clock
stays within 20 ps of the mean clock arrival of the registers that launch
into it, at SS and FF, and its hold
from the loop's lookup inputs is met with the top's minimum delay at those
inputs and the partition's hold buffers (section 10.2).

The tree builder drove the leaves at the foot of each channel straight
from a branch buffer above the arrays, about 90 um away, and their
registers came up to 53 ps after the partition's mean at the tree stage
and 67 ps once routed (run route-3). Each group of leaves further than
40 um from its driver therefore gets a buffer of its own in the tree
stage, which stands beside the tree buffer that feeds it and drives the
long wire itself. Its tap and size are the ones, among the three nearest
taps in arrival and six buffer sizes, that bring the group's mean closest
to the partition's mean at the worse of SS and FF, as estimated at the
tree stage. On the route-3
tree this brought the latest register from 52.8 to 35.0 ps after the mean
at SS.

At the top, the tree builder hung single registers straight on a branch
buffer that otherwise drives leaf buffers. Such a register skips the leaf
stage, and ``u_arbiter.slot_line[4]`` came 64 ps ahead of the top's mean at
SS (run route-4). Each register on a branch buffer therefore gets a leaf
buffer of its own beside it, whose size brings it nearest to its group's
mean over SS and FF.

=========================  =====================  ======================================
Level                      Registers within       Held by
=========================  =====================  ======================================
Partition                  M - 30 to M + 60 ps    The partition's tree
Top                        M - 30 to M + 60 ps    The top's trunk, delay chains and
                                                  register trees, aligned to M
Both                       90 ps                  Measured by the hierarchy skew check
=========================  =====================  ======================================

In run route-2 the partition's registers lay 13 ps before to 52 ps after
``M`` at SS, and the top's 16 to 91 ps after it. The top's tree aimed at
the midway of the partition's earliest and latest register, 19 ps after
``M``, and its own registers spread over 75 ps, so the block measured
117.8 ps.

Every flip-flop is scanned except the reset synchronizer's two stages. Each
partition has 4 chains and the top 4, each at its own ``scan_in`` and
``scan_out`` port, so the top has 20. ASAP7 scan flip-flops have only an
inverted output, so the chains invert.

The tester drives ``scan_in`` with a minimum delay of 0 from the mean clock
arrival at the top's registers. The top's route stage repairs hold on those
paths, and its ECO stage puts a BUFx2 in front of every scan input of a top
flip-flop that is within 4 ps of its hold limit at SS or FF on the
extracted wires. A partition's own scan inputs are closed by the partition.

9 Floorplan
===========

Utilization is standard-cell area, without fill, decap or taps, over the
core area less the macro footprints. The partition's outline is sized for
47% on the final revision, which puts the base near 44%. The top's outline
follows from the row of partitions and the 2:1 shape, so its strips hold
far less logic than their area allows. Both outlines freeze at base
sign-off with the pins, macros and power grid.

9.1 Partition
-------------

The partition is near-square and routed on M1 to M5, with its power pins on
M5. The target arrays stand on the west and east edges, and the tag arrays
at the south edge centre. Each bank's merge sits in the channel between its
tag and target arrays, near the south edge where the update ports enter.
Compare, select and result registers sit near the north edge, where the
lookup and result ports are. Array pins face the logic. The clock pin sits
at the same place on every copy.

The outline was first sized for 47% on the final revision with an
allowance of 8% more logic, the estimate in the requirements. The final
revision's change was then synthesized (eco/, run ``eco-synth``) and adds
16.6 um2 (0.9%) to the partition's cell area, so the outline is derived from
that measured patch, not from the 8% estimate. On the first outline, 1764
sites by 352 rows (4,840 um2 of free core), the routed base of run route-2
measured 45.3% and the final revision would have landed at 45.7%, 1.3
points under the target. The core was therefore derived once more, from
the figures in the following table, keeping its width, and with it the
pin and clock-centre rules, and taking rows off its height.

=============================================  ============  ============
Quantity                                       Area (um2)    Source
=============================================  ============  ============
Base, routed with scan and repair              2,191         run route-2
Final revision's patch                         17            run eco-synth
Room for the closure's repair cells            10            estimate
Final revision                                 2,218         sum
Free core for 47%                              4,719         2,218 / 0.47
Arrays (2 x 16.72 x 84 + 2 x 16.72 x 42)       4,213         macro footprints
=============================================  ============  ============

The core is 1764 sites (95.256 um) by 348 rows (93.96 um), 8,950 um2,
which leaves 4,737 um2 of free core, so the final revision is placed near
46.8% and the base near 46.3%. The target is met within 1 point either
way, which the measured patch leaves room for. Should the final revision
need the 8% more logic first estimated, it would stand near 50%. A site count of 4 modulo 16 keeps the die
centre on an M5 track, where the clock pin stands on every copy. With a
2.16 um margin on every side, the die is 99.576 x 98.28 um (9,786 um2),
within the outline of RTL freeze (9,894 um2).

The mouth of each bank's channel has no rows, so that no placement or
legalization step can put a cell where the channel's wires turn north.
The mouths run from 8 um below to 2 um above the tag arrays' north edge,
y 36.16 to 46.16 um, over the width of the channel, x 18.88 to 33.05 um
and 66.51 to 80.68 um. They count in the free core, 283 um2 of it, so
the cells stand at 49.8% over the remaining rows on the final revision.

9.2 Top
-------

The top is a 2:1 rectangle routed on M1 to M7. The four partitions sit in
one row across its middle, with channels of at most 12 um that hold only
wires and repeaters. ``u_way2`` and ``u_way3`` are mirrored about the y axis,
so every partition's lookup and result pins sit at the north edge corner
nearest the die centre. The north strip holds the fetch and prediction
ports, the next-fetch mux, the 4-way select, the chain register, the region
arrays and the output queue, centred on the die. The south strip holds the
refill and snoop ports, the arbiter, region allocation and the
configuration registers.

The row of four partitions, three channels of 12 um and a 10 um margin at
each side needs 4 x 99.576 + 36 + 20 = 454.30 um. Rounded down to a
multiple of 2.16 um (whole rows and M4 and M5 tracks), the die is
453.6 x 226.8 um (102,876 um2), and the channels come out at 11.77 um.
The top's own cells (1,432 um2 on the final revision at synthesis) fill
only a few percent of its strips, so the 47% target binds the partitions
alone.

The top's own logic, about 2,000 um2 after the tree and repair, sits in a
band 180 um wide about the die centre. Rows stand only in that band, in the
channels, in a band 10.8 um tall along each long edge of the partition row
for repeaters to the outer partitions, and in a band 5.4 um tall along the
south core edge for the buffers of the partitions' scan ports. The four
corner fields beyond the band (25,900 um2 of core) have no rows, taps or
fill. ASAP7's design rules ask for filled rows and reachable taps, not for
a minimum density, so those fields need no cover. With rows over the
whole core, run route-2 placed 1.85 million fillers, which set its
database at 454 MB, its detailed routing at an hour and its sign-off at
83 minutes.

10 Power and timing budgets
===========================

10.1 Power
----------

Idle standard-cell power, with the clock running and no traffic, must be at
most 15% of full load in both revisions. With the gates closed only the
trunk to the partition gates, the input registers and leakage remain. SLVT
cells are at most 35% of all cells. The array power for IR is 4 mW per
256x64, 7 mW per 256x128 and 3 mW per 256x32 (estimates).

Static IR drop is shared between the levels, 1% inside a partition and 2%
in the top down to the partitions' supply pins, so that their sum stays
within 3% per rail. The top carries all four partitions' current, which is
why it holds the larger share. The top grid freezes at base sign-off, before
the final revision's current exists, so the base may use at most 90% of the
top's share (1.8%, 12.6 mV at 0.7 V). The grid's straps are given in the
following table.

=====  =========  ========  ==========================================
Layer  Width      Pitch     Placement
=====  =========  ========  ==========================================
M5     0.120 um   5.4 um    Partition straps, its supply pins
M5     0.120 um   5.4 um    Top, over the top's own rows, joined to its M1 and M2 rails
M6     0.288 um   5.16 um   Top, a VSS and VDD pair straddling the partition row's centre line
M7     0.544 um   10.8 um   Top, its supply pins
=====  =========  ========  ==========================================

The partition's M5 straps start 4.104 um into its core, so that each
channel holds two straps of each rail. The channels' rows run from x
20.898 to 31.0 um and from 68.526 to 78.624 um on the partition's die,
with VDD straps at 22.656, 28.056, 71.256 and 76.656 um and a VSS strap
0.192 um west of each, so no row end in a channel lies more than 3.2 um
from a strap of either rail. At the former offset of 1.35 um the odd
channel held a single VDD strap, 4.7 um from the rows' ends beside the odd
target array, where the tree's leaves and the port buffers dropped 1.04%
on VDD (run route-3). The core's outer row ends now lie up to 4.6 um from
the nearest strap, where the drop was under 0.1% in run route-3. The
partition has 17 straps of each rail instead of 18.

Every percentage is of the typical supply, 0.7 V, at which the drop
analysis runs. A hardened partition draws its current at the middle of
each of its M5 straps in the drop analysis, and each partition draws
52.7 mA per rail (36.9 mW at 0.7 V, run route-2, of which 22 mW are the
arrays at the figures above) over 17 straps, or 3.1 mA a strap. The path
from the top's M7 pins to a strap's middle may then have at most
12.6 mV / 3.1 mA = 4.1 ohm. The M5 length from the middle to the M6 pair,
0.19 um at 3.86 ohm/um, takes 0.74 ohm and a V5 bar via about 1.5 ohm.
An M6 run alone, 5.4 um at 1.32 ohm/um, would take 7.1 ohm, so the
budget holds only because the current also spreads along M5 to the
neighbouring M6 pairs, 5.16 um above and below, and each M6 run is fed
from M7 straps on both sides. The grid is therefore sized from the drop
analysis, not from this sum. The analysis spreads a partition's current
evenly over its straps, although the arrays draw theirs under the three
or four straps above each array. The first grid of run route-2, with M6 at 10.8 um and M7 at 21.6 um
and the nearest M6 strap 2.3 um from the middle, dropped 5.4%. With the
straps above and the partitions' current alone, the same analysis gives
1.41% on VDD and 1.36% on VSS (trial grid-2, scripts/grid_ir_trial.tcl on
the floorplan of the route-3 partition).

Each partition strap is fed where an M6 strap of the top crosses it, every
5.16 um, so the partition's own analysis takes those crossings as its feed
points (signoff/btb_way.power.toml). The pitch puts nine pairs between the
centre line and each end of the partition's straps, the last 2.5 um inside
it. At a pitch of 5.4 um the last crossing stood 4 um inside the south end,
and the partition dropped 1.19% on VDD at a cell in the bottom row (route-3
database), against 0.86% at 5.16 um. The drop along a strap between two
crossings is then counted by the partition, and the drop down to the
crossings by the top.

10.2 Timing
-----------

Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV,
33 ps setup and 8 ps hold uncertainty. The arrays have a typical view only,
with 218 ps clock-to-output and 50 ps setup and hold, and carry a 10%
derate.

The redirect loop launches in one partition and captures at the array pins
of all four. Of 1111 ps, 33 ps of uncertainty, 30 ps of skew between the
result registers and any array clock pin, and about 5% of derate leave
about 1000 ps of nominal delay, which is split as follows.

======================================================  =============
Segment                                                 Budget (ps)
======================================================  =============
Result register to result pin, in the partition         150
Select, next-fetch mux and about 275 um of top wire     560
Lookup pin to array address pin, with 55 ps setup       230
Hold buffers on the lookup inputs                       45
Margin                                                  15
======================================================  =============

The partition's port budgets in func mode follow from that split. The
result outputs get 928 ps (1111 less 33 less 150) and the loop's lookup
inputs 800 ps. ``clock_enable`` and ``rst_n`` come from top registers and
get 300 ps.

The lookup inputs run to the array pins, and the arrays need 55 ps of hold
with their derate. Their minimum delay was first 70 ps with no hold buffer
on them, which the top does not deliver at FF. In run route-3 the earliest
arrival at FF was 46.2 ps after the copy's register mean (101.9 ps at SS),
and the flat timing of both levels missed hold at FF by 10.6 ps, from the
result registers of ``u_way0`` into the even target array of ``u_way2``.
The minimum now follows the corner, 90 ps at SS and 40 ps at TT and FF,
each below what the top delivers with at least 6 ps to spare, and the
partition buffers the lookup inputs for hold at FF. At FF the array needs
its lookup inputs at least 55 ps plus 8 ps of uncertainty after its own
clock, so with the array's clock ``d`` ps after the register mean the
buffers must add 23 ps plus ``d`` at FF, less the wire from the pin. Flat
timing checks this hold at FF and SS from every partition's result
registers to every array. The tree and route stages buffer the inputs,
which the tag and target arrays of a bank share. Once routed, six address
pins of the odd target array missed at FF by up to 8.3 ps (run route-4), so
the ECO stage puts a hold buffer of its own in front of each array pin that
misses at FF and has at least 40 ps of setup to spare at SS, and a trim
stage swaps flavours on the freshly extracted result. The buffers take
about 45 ps at SS from the margin. The top's latest arrival at these
inputs, measured as for the staged inputs below (864.6 ps at SS in run
route-3), counts no credit for the clock path that the launching and
capturing registers share, and lies above the 800 ps maximum. The loop is
therefore judged whole by the flat timing of both levels, where it passed
setup by 78.9 ps at SS in run route-3.

The top's own timing reaches the loop only through the partition views,
which in run route-5b put the worst pair 25.5 ps later than the flat
timing does (+5.9 ps at ``u_way0/lookup_odd_index[7]`` against -19.6 ps at
the odd target array behind it). The top's ECO stage therefore holds every
path into a partition's lookup inputs to 30 ps of setup at SS, the loop's
skew allowance, by faster flavours with hold at FF guarded, and the flat
timing stays the measure of the loop.

The compare-stage lookup inputs and the update inputs also come from top
registers. They first had 400 ps each, which was not what the top
delivers: in run route-2 the partition missed setup by 49.3 ps from
``lookup_start`` under that budget while the flat timing of both levels
passed by 13.7 ps. Each input's budget is therefore the latest arrival
that the top delivers at that pin over all four copies at SS, counted from
the mean clock arrival at the copy's own registers, plus a margin of 20 ps
for the top's later changes, rounded up to 5 ps. The arrivals were
measured in the flat timing of run route-2 by scripts/way_input_budget.tcl
and are given with the budgets in the following table.

========================  ==============  ===========  ======================
Input                     Arrival (ps)    Budget (ps)  Latest at
========================  ==============  ===========  ======================
lookup_kind               244.5           265          u_way0
lookup_odd_first          312.2           335          u_way0
lookup_start              344.2           365          u_way3
lookup_even_tag           288.2           310          u_way0
lookup_odd_tag            289.4           310          u_way0
lookup_way_enable         268.4           290          u_way0
update_write_even         603.2           625          u_way2
update_write_odd          545.7           570          u_way3
update_clear_all          650.1           675          u_way3
update_start              261.0           285          u_way0
update_branch_valid       333.4           355          u_way0
update_branch_end         257.6           280          u_way0
update_branch_split       258.3           280          u_way0
update_branch_type        311.6           335          u_way0
update_branch_region      472.6           495          u_way0
update_branch_target      332.7           355          u_way2
update_snoop_byte         unread          400          base revision
========================  ==============  ===========  ======================

``update_snoop_byte`` is unread in the base revision and keeps 400 ps,
which the final revision must meet. The top's arrivals have moved since
run route-2. In the flat timing of run release-4, four of the six C-stage
buses arrive up to 84 ps after their budgets (``lookup_even_tag``, 393.8
ps against 310 ps), while setup through them passes by 4.6 ps in the
base, so the budgets must be derived again (design review R54).

Every budget of the partition holds under the boundary conditions given in
the following table, which the partition's sign-off, its timing views and
the top's timing all take.

========================  ===================================================
Item                      Condition
========================  ===================================================
Budgeted inputs           ``rst_n`` and ``clock_enable``, the loop's A-stage
                          inputs and the staged inputs of the table above
Input drive               BUFx2_ASAP7_75t_R at every input except ``clk``
Output load               10 fF
Input transition          150 ps at most at every data input, the views'
                          ``max_transition``; the slow view takes its setup
                          constraints at 150 ps and its hold constraints at
                          an ideal edge
Slew limit                320 ps at every pin of either level, the kit's
                          ``max_transition``, judged by sign-off
Clock pin                 Driven by a buffer 0.54 um above the pin on the
                          north edge (section 8), about 21 ps of transition
                          at SS; the views' clock latency counts from that
                          edge
========================  ===================================================

At the top, fetch inputs get 500 ps, refill inputs 610 ps and snoop inputs
560 ps, and predictions 450 ps at the output. The ready outputs get 450 ps,
and ``predict_ready`` 500 ps at the input.

11 Sizes
========

The estimates were 20,000 cells in each partition and 14,000 in the top,
about 94,000 placed cells. ``SLOTS`` was set from a trial synthesis of each
level with the flow's settings (ORFS synthesis at the WC corner, run
``trial-slots`` in the run records), which gave the following counts.

=========  ==============  ========  ===============
``SLOTS``  Partition       Top       Block (4 + 1)
=========  ==============  ========  ===============
3          9,675           10,745    49,445
4          12,535          10,745    60,885
=========  ==============  ========  ===============

Both choices fall short of the estimate, and 4 comes nearest, so
``SLOTS`` is 4. The partition is smaller than estimated because the valid
bits are clocked in groups, which removes a hold multiplexer from each of
the 2048 valid flip-flops. Scan flip-flops, clock-tree buffers and hold
buffers are not in these counts.

12 Ordering models
==================

The order of refills, snoops, restarts and lookups is checked by two Murphi
models, ``murphi/arbiter.m`` and ``murphi/pipeline.m``. Both are explicit
state models checked with rumur 2025.02.02. Each model is run for the base
and the final revision from its own start states. The ``model`` target of
the make fragment ``murphi/model.mk`` generates the verifiers, compiles them
with ``gcc -O2 -mcx16``, runs them on 4 threads and writes
``build/model/arbiter.log``, ``build/model/pipeline_base.log`` and
``build/model/pipeline_final.log``. The target fails when a verifier
reports an error or does not finish within 300 s, and when one of the
fault copies passes.

12.1 Arbiter model
------------------

The arbiter model works at the level of messages. Refill records,
configuration packets, snoops and restarts arrive on valid/ready channels
and are held in their staging registers. Every cycle one issue slot is
granted by the ranks of section 6.1. The slots then travel down the
pipeline, and the events they cause come back to the arbiter as messages:
the probe's valid-bit read at the end of cycle R, the probe result at the
end of cycle S, the snoop clear, the refill write and the configuration
write. A message that the refill's current phase does not expect is an
error. A snoop clear that arrives while a refill holds probe data is one
such message.

A refill record needs 0, 1 or 2 region slots. A configuration packet
enables every way or disables every way, so a later record is either
probed or dropped. Lookups other than the first after a restart are left
out, because they have the lowest rank and never delay another slot.

The model checks the following:

* No message arrives in a phase that does not expect it.
* A refill write is never issued before its probe result.
* A refill probe is never granted while a snoop is staged.
* Every wait stays within its bound in section 12.3.

The cycle rule is always enabled, so a deadlock shows up as a wait that
exceeds its bound.

12.2 Pipeline model
-------------------

The pipeline model works cycle by cycle on one set of one bank with 2 ways
and ``SLOTS`` = 2. Each slot has a valid bit, an end position and a split
flag. Fields of invalid slots and the tag of an empty way are left
undefined, which keeps equal states equal. Two lines (tags) share the set,
so hits, empty ways and victims all occur. A snoop targets either the set's
own line, which then takes the role of line ``M``, or the line after it, so
that the set holds line ``M-1``. One set thus covers both clear rules of
section 6.4.

A refill probe reads the valid bits and words of every way at the end of
its cycle R. The way choice and merge of section 6.2 are applied from that
data, and the write slot issues 4 cycles after the probe. A final-revision
snoop reads the tags at the end of its cycle R and clears at the end of
its cycle C. A base-revision snoop clears every valid bit at the end of its
slot.

Lookups issue every cycle while the issue credits allow. A lookup in cycle
S may be taken, which squashes the two younger lookups and issues the
redirect in the same cycle or in the next free slot. Predictions enter an
output queue of 2 entries, and ``predict_ready`` is chosen freely in every
cycle. The credit count takes its pops from a registered copy of the pop.

The model checks the following:

* No slot that is valid when a snoop is granted and that matches the
  clear rules for its first written byte is valid after the clear, in
  line ``M`` and in line ``M-1``.
* No refill write keeps a slot that a clear removed after the refill's
  probe read.
* Predictions leave in issue order, each exactly once, and the output
  queue never overflows.
* After every edge the credit count equals the queue entries plus the
  registered pop, so issue credits can neither leak nor deadlock.
* A restart waits at most one cycle.

The explored sizes are given in the following table.

==========================  ====================================================
Item                        Size in the model
==========================  ====================================================
Ways, slots                 2 ways, ``SLOTS`` = 2, one set
End positions               2 (plain keys 0 and 1, split keys 2 and 3)
Refill start                2 positions
Refill record               1 or 2 branches in increasing key order
Snoop first written byte    2 positions, or an all-zero mask
Output queue                2 entries
Prediction sequence         modulo 4
==========================  ====================================================

Two end positions are the smallest size at which a first written byte and a
refill start can each fall between two slots of a line. With 3 end
positions the model passed 57 million states in 10 minutes without
finishing.

The record and snoop contents are explored without a lookup stream, and
the lookup stream is explored with one fixed record and one fixed snoop.
Lookups have the lowest rank and the model lets them read nothing from the
table, so the two halves cannot change each other's issue slots. Restarts
take their slot in both halves.

The pipeline model is checked once for each revision, chosen by its
constant ``REVISION``. Besides the table and stream runs, window runs start
from every table of lines ``L`` and ``L+1`` at 2 ways, 2 slots and 2 end
positions. In them the lookups of ``L``, ``L+1`` and ``L+2`` read the valid
bits and use the chain register, while snoops of every line, first byte
and all-zero mask arrive. In the final revision the snoop takes its clear
mask at the end of cycle R, clears at the end of cycle C with the rule of
section 6.4, and gives the kept bits to a read of the set at that edge.
The window runs check that no lookup predicts a slot that a clear landing
at or before its read removed, and that a chained slot is still valid at
its successor's read. Four covers must be hit in each run. Each of these
checks fails on a copy without the clear bypass or with a chain barrier
that ignores snoop slots, and ``make model`` runs those copies.

12.3 Wait bounds
----------------

The specification does not limit how often fetch restarts the block. A
restart outranks snoops and refill probes, so restarts in every other cycle
and a snoop in every slot between them keep a staged record waiting
forever (sequence A5 in section 12.6). The models therefore assume that
fetch sends at most two restarts in any five consecutive cycles. Two
restarts in consecutive cycles remain allowed.

A wait is counted in cycles in which the request was staged and not
granted. The bounds are given in the following table. Each but the staged
record's is the smallest value that passes in the arbiter model, and the
next lower value fails with the worst case described.

==========================  =====  ==============================================
Wait                        Bound  Worst case
==========================  =====  ==============================================
Restart                     1      A refill write is due in the restart's first
                                   cycle
Refill write after probe    5      Restarts take probe+1 and probe+2, two region
                                   slots take probe+3 and probe+4
Staged record               7      Record accepted in the cycle after the
                                   previous record's write slot, which made a
                                   region write. It waits for that write, then
                                   snoops and restarts alternate for 5 cycles
Staged snoop                7      The write above at probe+5, then two restarts
==========================  =====  ==============================================

The staged record's bound includes the probe's wait for the previous
record's region writes (section 6.2), which the arbiter model leaves out
(section 12.5). Without that wait the model passes the staged record at 5
and fails it at 4 (sequence A4), so the model does not check the bound of
7.

At the ports, counted from the transfer edge to the slot that releases the
port, these bounds give at most 6 cycles for a configuration packet, 13
for a refill record (to its write slot) and 8 for a snoop. The bench
asserts them in the final revision's phase ``snoop_fairness``.

12.4 Decisions
--------------

**Refill probe behind a final-revision snoop.** A refill probe may issue in
the slot after a snoop slot. Its valid-bit read is then at the same edge as
the snoop's clear, and without care it sees the slots before the clear and
its write makes them valid again (sequences P1 and A2). Holding the probe
off for one slot was tried first. It fails the staged-record bound, because
a snoop can be staged again every second cycle and each new snoop wins over
the record. The partition therefore applies the clear to a valid-bit read
that falls on the edge of the clear, as section 6.4 gives.

**Credits after a restart.** A restart empties the queue and sets the
credit count to zero. The registered pop of the restart edge must be
dropped as well, or the count goes below the queue by one.

**Record dropped with every way disabled.** The record leaves staging at the
end of its first staged cycle, without an issue slot.

12.5 Left out
-------------

The following are not modelled:

* Prediction contents, region aliasing and the region writes themselves
  (the arbiter model counts region slots only). The arbiter model therefore
  leaves out the probe's wait for the previous record's region writes
  (section 6.2), and the record's bounds in section 12.3 include it.
* In the window runs, the bypass's index compare (the model has one set,
  so every read at the clear edge takes the bypass), a way holding both
  lines (``L`` and ``L+1`` are folded into the one set), and refill
  records and configuration slots, so the chain barrier is checked
  against snoop slots only.
* Snoop fairness against waiting refills (design review R13), which the
  bench measures.
* Configuration packets in the pipeline model, and CONTROL and FLUSH in
  both models.
* More than one set or bank, more than 2 ways or slots, and records with
  more than 2 branches.
* Snoops of the second line tag, which by symmetry equal snoops of the
  first with the tags exchanged.
* Reset.

12.6 Counterexamples
--------------------

The sequences below are the counterexamples found, written at the ports
for use as testbench cases. Edge ``n`` ends cycle ``n``. Byte values are
one choice that meets the model's relations between ends, start and first
written byte. Sequences P1, A2 and A5 were found on the protocol as
specified, the others on copies of the models with a fault put in.

Sequence P1 (final revision, refill probe one slot behind a snoop) is given
in the following table. Line ``L`` is any line, and way choice is free.

=====  ====================================================================
Edge   Ports and internal events
=====  ====================================================================
0      Record A accepted: line ``L``, ``refill_start`` 0, plain branches
       ending at bytes 3 and 20, with region pointers in different arrays
1      Snoop accepted: line ``L``, ``snoop_mask`` lowest set bit 2. A is
       between probe (cycle 1) and write, so the snoop waits
5      A's write slot. ``L`` holds slots ending at 3 and 20
6      Snoop slot. Record B accepted at this edge: line ``L``,
       ``refill_start`` 10, a plain branch ending at 20 and a split branch
       ending at byte 4 of ``L+1``
7      B's probe issues
8      Snoop clear and B's valid-bit read at the same edge
11     B's write slot
12+    Restart at ``L``, byte 0. Expected: taken at end 20. Failure: taken
       at end 3, the slot cleared by the snoop
=====  ====================================================================

The remaining sequences are given in the following table.

====  ======================  ===============================================
No.   Check that failed       Sequence at the ports
====  ======================  ===============================================
P2    Refill rewrote a slot   Base revision, arbiter fault that grants a snoop
      removed by a clear      during a refill. Records A and B as in P1 at
                              edges 0 and 6, snoop accepted at edge 8. The
                              faulty snoop slot is cycle 9 and B's write at
                              11 restores the slot ending at 3. Expected: the
                              snoop slot is cycle 12, and a restart at ``L``
                              byte 0 at edge 12 or later falls through
P3    Prediction out of       Stream with a squash fault that drops only one
      issue order             younger lookup. Restart at edge 0,
                              ``predict_ready`` low. The first window is taken
                              in cycle 4. Expected: the second prediction
                              starts at the first one's target
P4    Credits out of step     Fault that keeps the registered pop at a
      with the queue          restart. Restart at edge 0, first prediction at
                              the port in cycle 6, ``predict_ready`` and
                              ``fetch_valid`` high in cycle 6, so the
                              prediction and a second restart transfer at
                              edge 6. The credit count then falls below
                              zero. Expected: with ``predict_ready`` held low
                              afterwards, every prediction of the new stream
                              arrives once and the queue never holds more
                              than its entries
A1    Snoop clear while a     Base revision, same fault as P2. Record
      refill holds probe      accepted at edge 0, probe in cycle 1, snoop
      data                    accepted at edge 2 and granted in cycle 3
A2    Snoop clear while a     Final revision as specified. Snoop accepted at
      refill holds probe      edge 0, record of the same line at edge 1.
      data                    Snoop slot in cycle 1, probe in cycle 2, clear
                              and probe read at edge 3
A3    Staged snoop waited     Bound set to 6. Record with 2 region slots at
      more than 7 cycles      edge 0, probe in cycle 1. Snoop and restart at
                              edge 1, restart at edge 2, region slots in
                              cycles 4 and 5, write in cycle 6, restarts at
                              edges 6 and 7, snoop granted in cycle 9
A4    Staged record waited    Bound set to 4. Record and snoop at edge 0,
      more than 5 cycles      restarts at edges 1 and 3, snoops at edges 2
                              and 4. Slots: snoop, restart, snoop, restart,
                              snoop, then the probe in cycle 6
A5    Staged record starved   Restarts allowed in every other cycle. Record
                              and restart at edge 0, then snoop at odd edges
                              and restart at even edges. ``refill_ready``
                              stays low for as long as the pattern lasts
====  ======================  ===============================================

12.7 Results
------------

The runs on 4 threads gave the following results. No error was found in
either model.

==============  ==============  ============  ===========
Model           States          Rules fired   Time (s)
==============  ==============  ============  ===========
arbiter         38,172          260,212       0
pipeline base   1,178,421       3,903,688     10
pipeline final  8,583,759       29,197,824    80
==============  ==============  ============  ===========

The table and stream runs give the same states as the single pipeline run
before window runs were added (9,002,288 states over both revisions'
rules), and the window runs add 57,313 states in the base and 702,579 in
the final revision. The fault copies of the window runs, run by ``make
model``, are given in runs/model_final.rst.

The fault runs gave the following results. Each fault was put into a copy
of the model that is not kept.

===========================================  ====  ============  ========
Fault                                        No.   States        Time (s)
===========================================  ====  ============  ========
Pipeline, snoop granted during a refill      P2    158,470       1.2
Pipeline, probe read before the clear        P1    2,291,791     13.6
Pipeline, one younger lookup squashed        P3    26,213        0.2
Pipeline, registered pop kept at a restart   P4    2,681         0.0
Arbiter, snoop granted during a refill       A1    8,532         0.1
Arbiter, probe read before the clear         A2    10,380        0.1
Arbiter, snoop bound 6                       A3    29,086        0.3
Arbiter, record bound 4                      A4    15,030        0.1
Arbiter, two restarts in any four cycles     A5    7,896         0.0
===========================================  ====  ============  ========
