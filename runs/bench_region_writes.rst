.. ============================================================================
.. bench_region_writes.rst : early region writes found by the bench
.. ============================================================================

===============================
Early region writes
===============================

1 Failure
=========

The sign-off tool's bench check (``signoff run signoff/btb_top.toml --only
bench``) failed two of its twelve runs on the first complete bench. Both
failures were predictions whose upper target bits came from a region write
that no lookup issued at that time may see.

.. code-block:: text

   fail run/test=address: ERROR cycle 545: prediction mismatch, seen
        start 000022220040 taken 1 end 10 type 1 target 00c343a20040
     version 34 chain 0: expected start 000022220040 taken 1 end 10 type 1 target 000022220040
   fail run/test=random,seed=3: ERROR cycle 5106: prediction mismatch, seen
        start 000009470c15 taken 1 end 28 type 0 target 01aadc238c88

2 Cause
=======

Both runs send a record whose branch shares its region pointer with an
older, looping slot, while another record is in progress, so the new record
waits at the port. When it transfers at edge t, its first region write
landed at edge t+2, although its probe can't issue before cycle t+1 and its
S cycle ends at edge t+4 at the earliest (specification, section 6.2).

The arbiter makes a record's region writes in the S cycles of its refill
slots, from pending flags that the probe loads. The previous record's
write slot reached its S cycle after the new probe had loaded the flags,
so it wrote the new record's first entry.

3 Fix
=====

Each refill slot now carries a generation bit, which toggles at every
probe, through the three stages to its S cycle. A region write is made only
in the S cycle of a slot of the current record. A first fix that held the
next probe until every slot of the previous record had passed S removed
the failure but delayed records by up to three cycles, and the snoop run
then failed its bound on the time to a record's write, so it was replaced.

The bench's results before and after are given in the following table.

===============================  ===========  ==========
Bench check                      Before       After
===============================  ===========  ==========
Runs passed                      10 of 12     12 of 12
test=address                     fail         pass
test=random +seed=3              fail         pass
test=snoop (probe held)          --           fail
===============================  ===========  ==========
