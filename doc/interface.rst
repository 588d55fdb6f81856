.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

=============================
Hawser-BTB Interface
=============================

1 Conventions
=============

Every interface of the top is valid/ready. A transfer happens at a rising
edge of ``clk`` at which both valid and ready are high. A valid output holds
its value until it transfers. An input request may be withdrawn or changed
until it transfers. All ports are sampled or driven on the rising
edge of ``clk``; there is no other clock. Widths are for ``SLOTS`` = 4 and
are fixed.

2 Top ports
===========

The ports of ``btb_top`` are listed by interface in the following table.
Budgets are in func mode, from the mean clock arrival at the top's own
registers, the partitions' registers left out, as the top's timing with
the partitions' timing views takes them. The top's tree brings the mean
of its own registers to the partitions' register mean within 10 ps, as
the block specification, section 8, gives. The project's flat timing check of both
levels takes the same mean, over the top's registers alone.

=========================  ===  =====  =====  ======================================
Port                       Dir  Width  Edge   Meaning
=========================  ===  =====  =====  ======================================
clk                        in   1      north  Core clock
rst_n                      in   1      north  Reset, asserted low, any time
fetch_valid                in   1      north  Restart request
fetch_address              in   48     north  Start address of the new stream
fetch_ready                out  1      north  High whenever out of reset (section 7)
predict_valid              out  1      north  Prediction at the port
predict_start              out  48     north  Window address
predict_taken              out  1      north  A slot was predicted taken
predict_end                out  5      north  End offset of the taken branch
predict_type               out  2      north  Type of the taken branch
predict_target             out  48     north  Target, or window address plus 32
predict_ready              in   1      north  Fetch takes the prediction
refill_valid               in   1      south  Refill record or configuration packet
refill_kind                in   1      south  0 refill, 1 configuration
refill_line                in   43     south  Line (address bits 47:5); register
                                              select in bits 1:0
refill_start               in   5      south  First decoded byte of the line
refill_branch_valid        in   4      south  Branch ``i`` present
refill_branch_end          in   20     south  End offset of branch ``i`` in bits
                                              5i+4:5i
refill_branch_split        in   4      south  Branch ``i`` ends in the next line
refill_branch_type         in   8      south  Type of branch ``i`` in bits 2i+1:2i
refill_branch_target       in   192    south  Target of branch ``i`` in bits
                                              48i+47:48i; register data in 31:0
refill_ready               out  1      south  Record accepted
snoop_valid                in   1      south  Store snoop
snoop_line                 in   43     south  Written line
snoop_mask                 in   32     south  Written bytes of the line
snoop_ready                out  1      south  Snoop accepted
scan_enable                in   1      south  Scan shift
test_mode                  in   1      south  Test mode
scan_in                    in   20     south  Chain inputs: 4i+3:4i to ``u_way<i>``,
                                              19:16 to the top
scan_out                   out  20     south  Chain outputs, numbered as scan_in
=========================  ===  =====  =====  ======================================

The port budgets are given in the following table.

======================================  ============  ===========
Ports                                   Input (ps)    Output (ps)
======================================  ============  ===========
fetch_valid, fetch_address              500
predict_ready                           500
refill_*                                610
snoop_*                                 560
fetch_ready, refill_ready, snoop_ready                450
predict_*                                             450
======================================  ============  ===========

3 Top behaviour at the ports
============================

3.1 Fetch and prediction
------------------------

A fetch transfer restarts the block at ``fetch_address``. Every lookup in
flight is discarded and the output queue is emptied, both at the edge of
the fetch transfer. A prediction that transfers at that edge belongs to the
old stream and is delivered, and every later one belongs to the new stream.
``predict_valid`` can fall at that edge without a transfer. The first
prediction of the new stream is for the window at ``fetch_address`` and is
at the port at most 7 cycles after the fetch transfer (6 without refill
traffic, 7 when a refill write is due). The stream then continues window by
window, as section 3 of the specification gives, until the next restart.
Predictions leave in window order, each exactly once.

The fields of a prediction are given in section 3.4 of the specification.

3.2 Refill and snoop
--------------------

``refill_ready`` is high when no refill record or configuration packet is
staged and the block is out of reset. A record is staged until its write
slot issues, or for a configuration packet until its slot issues.
``refill_ready`` rises in the cycle after that slot, and ``snoop_ready`` in
the cycle after the snoop slot. ``snoop_ready`` is high when no snoop is
staged and the block is out of reset. A snoop is staged until its slot
issues.

4 Configuration registers
=========================

The registers are written by configuration packets (``refill_kind`` = 1)
and can't be read. The select is ``refill_line[1:0]`` and the data
``refill_branch_target[31:0]``.

==========  ======  =====  =====  ============================================
Register    Select  Bits   Reset  Function
==========  ======  =====  =====  ============================================
CONTROL     0       0      1      Prediction enable
CONTROL     0       1      1      Clock gating enable
WAY_ENABLE  1       3:0    1111   Way ``i`` enabled when bit ``i`` is 1
FLUSH       2       0      --     Writing 1 clears every valid bit
==========  ======  =====  =====  ============================================

5 Requests that meet
====================

The outcome where requests meet on one address or resource is given in the
following table. "Issued" refers to the issue order of section 6.1 of the
specification, which is also the order in which effects become visible.

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
Lookup against a refill write of the same line   A lookup issued before the write slot sees the
                                                 old line, one issued after it the new line
Region write against a lookup of the same entry  Writes of a record land before its slots are
                                                 valid; older slots that share the pointer
                                                 predict the new upper bits from the next
                                                 lookup whose region read follows the write
Snoop and refill of the same line waiting        The snoop goes first; the refill merges into
together                                         the line as cleared and installs all the
                                                 branches it carries
Snoop and refill of the previous line waiting    The same: the refill is applied after the
together                                         snoop, so a split branch it carries is
                                                 installed even when it ends in the snooped
                                                 bytes
Snoop arriving while a refill is between probe   The refill completes first; the snoop's clear
and write                                        then covers the slots it wrote
Refill arriving while a snoop is staged          The refill waits for the snoop slot
Restart during a refill                          The refill is not affected. The restart waits
                                                 at most one cycle, for a refill write that is
                                                 due
Two restarts in consecutive cycles               The second discards the first's stream
Restarts back to back against a staged record    The record or snoop waits while restarts keep
or snoop                                         arriving; with at most two restarts in any five
                                                 cycles it is granted within 7 (record) or 7
                                                 (snoop) cycles
Configuration packet among records               Applied in arrival order, at its own issue
                                                 slot; lookups and probes issued after it see
                                                 the new value
Chained split slot across a refill, snoop or     The chained slot is dropped
configuration slot
Reset against every interface                    The ready outputs and ``predict_valid`` fall
                                                 from registers at the third edge that samples
                                                 ``rst_n`` low, one edge before the logic is
                                                 reset, and rise after the fourth edge that
                                                 samples it high; staged records, snoops and
                                                 the restart are discarded
Snoops back to back against a waiting record     The record is granted the slot after each
                                                 snoop slot, unless a restart or due write
                                                 takes it, or the probe still waits for the
                                                 previous record's region writes (section 6.2
                                                 of the specification)
Way disabled in WAY_ENABLE                       Every valid bit of the way is cleared at the
                                                 end of the configuration slot
===============================================  ===============================================

A record whose branches break the order of section 6.2 of the
specification is stored as given. Predictions then follow the selection
rules of section 3.1, which do not rely on the order.

6 Partition ports
=================

The ports of ``btb_way`` are listed in the following table. A slot issued in
the top's cycle A at cycle ``n`` uses the ``lookup_`` A-stage ports in cycle
``n``, the C-stage ports in cycle ``n+2`` and gives its results in cycle
``n+3``. The input budgets count from the mean clock arrival at the
partition's registers. Those of the C-stage, merge and update inputs are
the latest arrival that the top delivers plus 20 ps, derived in section
10.2 of the specification.

===========================  ===  =====  ======  ===========  =====================================
Port                         Dir  Width  Stage   Budget (ps)  Meaning
===========================  ===  =====  ======  ===========  =====================================
clk                          in   1      --      --           Clock, before the partition's gate
rst_n                        in   1      --      300          Synchronous reset, asserted low
clock_enable                 in   1      --      300          Enable of the partition's clock gate
lookup_enable                in   1      A       800          Read both banks
lookup_even_index            in   8      A       800          Even bank set index
lookup_odd_index             in   8      A       800          Odd bank set index
update_write_even            in   1      A       625          Write the even bank at its index
update_write_odd             in   1      A       570          Write the odd bank at its index
update_clear_all             in   1      A       675          Clear every valid bit of the way
lookup_kind                  in   2      C       265          0 none, 1 lookup, 2 refill probe,
                                                              3 snoop probe
lookup_odd_first             in   1      C       335          Line ``L`` is in the odd bank
lookup_start                 in   5      C       365          Start byte ``s``
lookup_even_tag              in   32     C       310          Tag of the even bank's line
lookup_odd_tag               in   32     C       310          Tag of the odd bank's line
lookup_way_enable            in   1      C       290          This way is enabled
update_start                 in   5      C       285          ``refill_start`` of the staged record
update_branch_valid          in   4      merge   355          As the record
update_branch_end            in   20     merge   280          As the record
update_branch_split          in   4      merge   280          As the record
update_branch_type           in   8      merge   335          As the record
update_branch_target         in   92     merge   355          Target bits 22:0 of each branch
update_branch_region         in   36     merge   495          Region pointer of each branch
update_snoop_byte            in   5      C       400          First written byte of a snoop
result_valid                 out  1      S       928          A candidate in the window
result_chain                 out  1      S       928          The reported slot is a split slot
                                                              beyond the window
result_position              out  5      S       928          ``(e - s) mod 32``
result_end                   out  5      S       928          End offset
result_type                  out  2      S       928          Type
result_target                out  23     S       928          Target bits 22:0
result_region                out  9      S       928          Region pointer
result_even_index            out  8      S       928          Even set index of the target window
result_odd_index             out  8      S       928          Odd set index of the target window
result_hit                   out  1      S       928          Refill probe hit this way
result_empty                 out  1      S       928          Probed set holds no valid slot
scan_enable                  in   1      --      --           Scan shift
test_mode                    in   1      --      --           Test mode
scan_in                      in   4      --      --           Chain inputs
scan_out                     out  4      --      --           Chain outputs
===========================  ===  =====  ======  ===========  =====================================

The following rules complete the partition's behaviour.

* The arrays are addressed by ``lookup_even_index`` and
  ``lookup_odd_index``. A bank's arrays are enabled when ``lookup_enable``
  or that bank's write is high.
* A write stores the merged tag and target words at the bank's index at
  the end of its cycle A. The valid bits of the set, and every valid bit on
  ``update_clear_all``, change at the next edge of the partition clock. The
  valid-bit read of every later slot comes after that edge, so the order of
  section 5 holds.
* The ``update_`` record fields must be stable from the probe's cycle C to
  the write. The merge uses the probe's read data, held from its
  cycle C, the probe's ``result_hit`` and the ``update_`` record fields.
* Results are registered at the end of cycle C and hold until the next
  slot's cycle C. For a lookup, ``result_valid`` gives the way's first
  candidate; when there is none, ``result_chain`` gives its first split slot
  of ``L`` at or after ``s``, with its position ``e - s``. The indexes are
  those of the target window, whose start is target bits 4:0.
* Every result is forced to 0 when ``lookup_way_enable`` is low.
* ``lookup_enable``, ``lookup_even_index`` and ``lookup_odd_index`` run
  to the array pins and carry the redirect loop. The top must hold them for
  at least 90 ps at SS and 40 ps at TT and FF after the mean clock arrival
  at the partition's registers, in every mode, and the partition's hold
  buffers on them make up the rest of the arrays' hold time. Their maximum
  is 800 ps. Every other input has a minimum of 0.
* ``update_snoop_byte`` and ``lookup_kind`` 3 are used by the final
  revision only.
* Every input except ``clk`` is timed as driven by a BUFx2_ASAP7_75t_R,
  and every output with a 10 fF load. Every data input has a transition
  budget of 150 ps, which the timing views carry as the pin's
  ``max_transition``, and no pin of either level may exceed the kit's
  320 ps. The budgeted inputs are ``rst_n``, ``clock_enable``, the A-stage
  inputs and the staged inputs of the table above.
* The views give inputs setup and hold constraints. The slow view takes
  its setup constraints at 150 ps, so that setup holds for any edge up to
  the budget, and its hold constraints at an ideal edge, as the typical
  and fast views do, which is the safe side for hold. A slow edge lowers a
  hold constraint by up to 48 ps. Long top nets into the partitions had
  reached 275 ps at SS in run route-4 (``lookup_odd_index[1]`` of
  ``u_way3``), so the top's route stage repairs to the budget on global
  routes, and its ECO stage buffers every input above 150 ps on the
  extracted wires, and every input above 135 ps whose path keeps 30 ps of
  setup at SS, because sign-off's extraction can come out a few percent
  above the flow's. The buffer stands halfway to the driver and drives
  that pin alone.
* The clock pin takes a sharp edge, about 21 ps at SS, from a buffer
  0.54 um above it (specification, section 8), since the views' clock
  latency is taken with an ideal edge.
