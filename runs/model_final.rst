.. ============================================================================
.. model_final.rst : ordering models with the final revision's snoop
.. ============================================================================

===================================
Ordering Models, Final Revision
===================================

1 Model
=======

The pipeline model (``murphi/pipeline.m``) now builds the final revision's
snoop as ``eco/final_snoop.patch`` does. The snoop slot reads the valid bits
at the end of cycle R and forms a clear mask for every way whose tag
matches. The mask holds the plain slots of ``M`` that end at or after the
first written byte ``b``, every split slot of ``M``, and the split slots of
``M-1`` that end at or after ``b``. An all-zero mask clears nothing. The
clear lands at the end of cycle C, and a probe or lookup that reads the set
at that edge is given the bits that the clear keeps (the clear bypass). The
base revision still clears every valid bit at the end of the snoop slot.

The constant ``REVISION`` selects the rule. The make fragment writes one
copy of the model for each revision (``build/model/pipeline_base.m`` and
``pipeline_final.m``) and runs both. The table and stream runs are the
same as before, and their state counts did not change (section 3).

A third kind of run, the window run, adds lookups that read the table and
the chain register of the fetch pipeline. It starts from every table of
lines ``L`` and ``L+1`` (241 tables of 2 ways and 2 slots, keys in
increasing order, each line in at most one way) and from both start bytes.
A restart issues a window at ``L``, and its sequential successors at
``L+1`` and ``L+2`` issue in any cycle that the issue credit allows.
Snoops of ``L``, ``L+1`` and ``L+2`` arrive with every first byte and with
an all-zero mask, and restarts arrive at any time. A window with no
candidate loads its lowest split slot beyond the window into the chain
register with the successor's address. A refill write or snoop slot sets a
barrier flag that the next lookup carries, and a lookup with that flag is
not offered the chained slot. The next live lookup in cycle S, or a
restart, empties the register. A taken window ends the stream, because its
target lies outside the modelled lines.

The checks added to the pipeline model are given in the following table.
Each stops the verifier with the error text shown.

=========================================  =============================================
Check                                      Error text
=========================================  =============================================
A lookup never predicts a slot that is     lookup returned a slot that a snoop ahead of
invalid after a clear landing at its       it cleared
valid-bit read
A chained slot that is predicted is        chained slot offered after a snoop cleared it
valid at the successor's read
A refill never writes back a slot that a   refill rewrote a slot removed by a snoop clear
clear removed at or after its probe read.
A refill that lost arbitration to a snoop
of its line is the case at the edge of
the clear
=========================================  =============================================

The refill check existed before for clears after the probe read. It now
also covers a clear that lands at the edge of the read, because the reads
are taken before the clear and the bypass decides what they see. The
earlier checks (line-precise clear, issue order, queue, credits, restart
wait, deadlock) are unchanged.

Four covers must each be hit, or the verifier reports an error: a chained
slot predicted, a chain withheld after a snoop cleared it, a refill probe
right behind a snoop slot, and a window lookup right behind a snoop slot.

2 Runs
======

The models were run with ``make model``, which installs Debian's
``rumur`` package when the command is missing, generates each verifier with
rumur 2025.02.02 (``--deadlock-detection stuck``), compiles it with ``gcc
-std=c11 -O2 -mcx16`` and runs it on 4 threads with a 300 s limit. A run
passes only when the verifier exits 0 and prints ``No error found``. The
whole target took 2 min 24 s, compile steps and fault runs included.

The verifiers gave the following lines.

.. code-block:: text

   arbiter          38172 states, 260212 rules fired in 0s.
   pipeline_base    cover "chained slot predicted" hit 13552 times
                    cover "chain withheld after a snoop cleared it" hit 876 times
                    cover "refill probe right behind a snoop slot" hit 6240 times
                    cover "window lookup right behind a snoop slot" hit 3280 times
                    No error found.
                    1178421 states, 3903688 rules fired in 10s.
   pipeline_final   cover "chained slot predicted" hit 92384 times
                    cover "chain withheld after a snoop cleared it" hit 72084 times
                    cover "refill probe right behind a snoop slot" hit 4960208 times
                    cover "window lookup right behind a snoop slot" hit 747720 times
                    No error found.
                    8583759 states, 29197824 rules fired in 80s.

The results are given in the following table.

==============  ===========  ============  ========  ======
Model           States       Rules fired   Time (s)  Result
==============  ===========  ============  ========  ======
arbiter         38,172       260,212       0         pass
pipeline_base   1,178,421    3,903,688     10        pass
pipeline_final  8,583,759    29,197,824    80        pass
==============  ===========  ============  ========  ======

The arbiter model was not changed.

3 Before and After
==================

The split by kind of run was taken from copies of each model with the
focus fixed in the reset rule. Those copies fail only on the covers of the
other kinds of run. The earlier model was also run once for each revision,
from copies with the revision fixed. The state counts are given in the
following table.

========================  ==============  ==============
Run                       Base            Final
========================  ==============  ==============
Earlier model             1,121,108       7,881,180
Table runs                1,111,978       7,871,250
Stream runs               9,130           9,930
Window runs               57,313          702,579
New model                 1,178,421       8,583,759
========================  ==============  ==============

Table and stream runs add up to the earlier model's count in both
revisions. The earlier model checked both revisions in one run of
9,002,288 states (29,438,514 rules fired, 60 s).

4 Faults
========

``make model`` also runs three faults, each put into a copy of the final
model by ``sed`` and confined to one kind of run (``make model-faults``
runs them alone). A fault run passes only when the verifier exits 1 with
its own error text. State counts of a failing run vary slightly from run
to run, because the threads share the search. The results are given in the
following table.

=============  ===============================  ======  =======  ========  ===============================
Fault run      Fault                            Run     States   Time (s)  Error
=============  ===============================  ======  =======  ========  ===============================
bypass_window  A read at the clear edge takes   window  307,215  4         lookup returned a slot that a
               the stored bits                                             snoop ahead of it cleared
bypass_table   The same fault                   table   153,704  1         refill rewrote a slot removed
                                                                           by a snoop clear
chain_snoop    Barrier flag set by refill       window  393,582  6         chained slot offered after a
               writes only                                                 snoop cleared it
=============  ===============================  ======  =======  ========  ===============================

The traces of these runs are written below at the ports, for use as
testbench cases.
Edge ``n`` ends cycle ``n``, and byte values are one choice that meets the
model's relations.

**bypass_window.** Line ``L`` holds a plain branch ending at byte 20. A
snoop of ``L`` with lowest mask bit 16 is accepted at edge 0, and a restart
at ``L`` byte 0 at edge 1. The snoop slot is cycle 1 and the restart's
lookup cycle 2, so the lookup's valid-bit read falls on the clear at edge 3.
Expected: the window falls through. Failure: taken at end 20.

**bypass_table.** A sequence of the shape of P1 in the block
specification, section 12.6, behind one earlier snoop. Record B's probe
issues in the slot right after the snoop slot and reads at the clear, and
its write keeps a slot of ``L`` that the snoop cleared.

**chain_snoop.** Line ``L`` holds a split branch ending at byte 8 of
``L+1``, and ``L+1`` holds plain branches ending at bytes 8 and 20. A
restart at ``L`` byte 8 and a snoop of ``L`` with any written byte are
accepted at edge 1. The restart's lookup ``W`` is cycle 2, the snoop slot
cycle 3 and ``W``'s successor cycle 4. ``W`` has no candidate and loads the
split branch in cycle 5, the cycle in which the clear lands. Expected: the
successor is not offered the chained slot and predicts the plain branch of
``L+1`` ending at byte 8. Failure: it predicts the chained branch of ``L``,
which ties at the same position and wins the tie.

5 Left Out
==========

The following are not checked by these runs:

* The clear bypass's index compare. The model has one set, so every read
  at the clear edge takes the bypass, and a compare against the wrong
  index (or the cycle R index not held to cycle C) would go unseen.
* Lines ``L`` and ``L+1`` of window runs are folded into one set of 2
  ways, so no way holds both lines, and ties between them inside one way
  are not explored.
* Refill records, configuration slots, FLUSH and way disable in window
  runs. The chain's barrier is checked against snoop slots only, and
  lookups never read the table while a refill is in flight.
* Redirect targets inside the modelled lines, restarts at any line other
  than ``L``, prediction disabled, and prediction contents (type, target,
  region table).
* Sizes above 2 ways, 2 slots and 2 end positions, and records with more
  than 2 branches.
* Snoop fairness against records in the final revision (design review,
  R13), which rests on the arbiter model's bounds, and reset.
