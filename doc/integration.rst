.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
Hawser-BTB Integration Notes
===============================

1 Placement in the front end
============================

The block sits between the fetch unit, which restarts it and takes its
predictions from the north edge, and the decoder and store path, which send
refill records and snoops from the south edge. It has one clock, ``clk``,
and one reset, ``rst_n``, which may be asserted at any time and is
synchronized inside the block. All interfaces are valid/ready as
described in the interface specification, sections 1 to 5.

2 Driving the block
===================

2.1 Reset
---------

``rst_n`` must be held low for at least 8 rising edges of a running
``clk``, because every register but the reset synchronizer is reset
synchronously and the clock gates are forced open only while the reset is
seen. The ready outputs rise after the fourth edge at which ``rst_n`` is
sampled high. Nothing may be assumed about the arrays' contents after
reset, and nothing needs to be, since every valid bit is cleared.

2.2 Restart and predictions
---------------------------

A fetch request restarts prediction at its address and discards every
prediction that has not yet transferred. The fetch unit must therefore
restart the block after each misprediction and after any redirect that it
makes itself. Predictions then follow window by window, each window's
``predict_target`` being the next window's ``predict_start``.

``predict_ready`` may be held low for any time. The block stops looking up
once its eight-entry queue is committed and resumes without loss.

2.3 Refill records
------------------

The decoder must give a record's valid branches in increasing key order
(the end offset, plus 32 for a branch that ends in the next line), each at
or after ``refill_start``. A record that breaks this is stored as given and
predictions then follow the selection rules of the specification, section
3.1, which may not be the decoder's intent.

Configuration packets travel on the refill channel and take effect in
order with the records around them. They can't be read back.

2.4 Snoops
----------

A snoop never alters a refill record that is waiting. When a snoop and a
refill wait together, the snoop is applied first and the refill after it,
so the refill installs every branch it carries, even where those branches
lie in the bytes that the snoop covered. A refill of the line before the
snooped one can in this way install a split branch that ends in the
snooped bytes. A core that modifies code must therefore not send a refill
record built from bytes older than a store that it has already snooped.

In the base revision every snoop clears every valid bit, whatever its mask.
The final revision clears only the slots that the store can have changed,
as the specification gives in section 6.4. Both revisions have the same
ports.

3 Physical integration
======================

The block is delivered as a hard macro with its GDS, LEF, Liberty views at
SS, TT and FF, netlist, SPEF and SDC for each mode. Its supply pins are on
M7 and it uses M1 to M7 for signals. The clock pin is at the centre of the
north edge. Scan is stitched into 20 chains, each with its own
``scan_in`` and ``scan_out`` bit, and the chains invert.

Static IR drop within the block is budgeted at 1% of the supply in the top
level and 2% in each partition, so the package and chip grid must keep the
drop at the block's M7 pins to what is left of the chip's own budget.
