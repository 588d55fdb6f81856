.. ============================================================================
.. final_bench.rst : bench and function checks of the final revision
.. ============================================================================

=====================================
Final revision on the bench
=====================================

1 Design
========

The final revision is the base RTL with ``eco/final_snoop.patch``. It
changes only the snoop, which clears slots from the first written byte in
the snooped line ``M`` and the line before it (block specification,
section 6.4). The project's bench now runs on either revision. Its
reference model takes the snoop rule from the plusarg ``+revision``, and
every other rule is shared.

=====================  ==========================================================
Plusarg                Snoop rule of the model
=====================  ==========================================================
none, or ``base``      Every valid bit is cleared, and line and mask are unused
``+revision=final``    In every way whose tag matches, every split slot of ``M``
                       and its plain slots that end at or after the first
                       written byte ``b``, and the split slots of ``M-1`` that
                       end at or after ``b``. A mask of zeros clears nothing
=====================  ==========================================================

The model does not look at the way enables for the clear, as the partition
does not, since a disabled way holds no valid slot. A snoop still takes one
issue slot in the scoreboard's version list, and no chained slot is offered
across it, so the scoreboard needed no change.

2 Cases
=======

Three directed expectations of ``test=snoop`` looked at lines that the
snoop neither names nor follows, which only the base revision clears. They
now expect the final revision to keep them. In the phase ``snoop_stream``
the first record's window is scored by the model alone with the final
rule, because random snoops may or may not clear it.

The cases below run only with ``+revision=final``. Each checks every
prediction against the model and has directed expectations of its own.

====================  ============  ==================================================
Phase                 Run           Case
====================  ============  ==================================================
``snoop_lines``       test=snoop    16 snoops, with ``M`` in every way of both banks
                                    and ``M-1`` in the same way or another one, at
                                    first written bytes from 0 to 31. Plain slots
                                    of ``M`` at and after ``b``, every split slot of
                                    ``M`` and split slots of ``M-1`` at ``b`` and 31
                                    go. A plain slot of ``M`` at ``b-1``, plain slots
                                    of ``M-1`` at ``b``, a split slot of ``M-1`` at
                                    ``b-2`` and full lines of other tags in both
                                    sets stay. A snoop with no written byte goes
                                    first and clears nothing
``snoop_races``       test=snoop    Sequences P1, A2 and P2 of the block
                                    specification, section 12.6, with the probe in
                                    each slot from right after the snoop slot on
                                    (design review finding R7), and finding R8 with
                                    the record of ``M-1`` granted one cycle ahead of
                                    the snoop, with it and after it
``snoop_fairness``    test=snoop    A snoop in every cycle that ``snoop_ready``
                                    allows, restarts in two of every five cycles
                                    (four patterns), and 48 records and packets back
                                    to back. Each wait is asserted against the
                                    bounds of section 12.3 (finding R13)
``chain_clears``      test=chain    Two more snoops between a window and its
                                    successor that leave the chained slot valid,
                                    one of ``L+1`` from byte 21 and one with no
                                    written byte (finding R12)
====================  ============  ==================================================

The bounds of section 12.3 count the cycles in which a request waits
staged and is not granted. The bench counts from the transfer edge to the
slot that releases the port, which adds the slot itself, and for a record
the write that follows its probe. The bounds at the ports are therefore 6
cycles for a packet, 11 for a record (a probe within 6 cycles, then the
write within 5) and 8 for a snoop.

3 Results
=========

``make eco-bench`` builds the bench on the patched RTL and on a copy
without the clear bypass, runs every run of ``design.json`` with
``+revision=final``, and then two runs that must fail. It took 1,061 s,
most of it the two builds, and printed the following.

.. code-block:: text

   pass  +test=workload +revision=final
   pass  +test=reset +revision=final
   pass  +test=latency +revision=final
   pass  +test=queue +revision=final
   pass  +test=refill +revision=final
   pass  +test=snoop +revision=final
   pass  +test=chain +revision=final
   pass  +test=select +revision=final
   pass  +test=address +revision=final
   pass  +test=random +seed=1 +revision=final
   pass  +test=random +seed=2 +revision=final
   pass  +test=random +seed=3 +revision=final
   fail  +test=snoop with the base rule, as it must
   fail  +test=snoop +revision=final on the copy without the clear bypass, as it must

The snoop run's phase lines were as follows.

.. code-block:: text

   PHASE snoop_stream: 12 snoops, longest wait 5 cycles, longest snoop 5 cycles
   PHASE snoop_stream: 5 snoops in the second stream, longest wait 6 cycles, longest snoop 5 cycles
   PHASE snoop_lines: 16 snooped lines
   PHASE snoop_races: 18 lines
   PHASE snoop_fairness: 101 snoops, longest wait of a record or packet 9 cycles, of a snoop 5 cycles
   predictions 2145 taken 715 chained 0, records 205 dropped 0, configs 21, snoops 180

Under restarts the longest wait of a record or packet was 9 cycles, within
the record's bound of 11, and the longest snoop 5 cycles against 8. The
twelve runs took 29.7 s together on one thread each (Verilator's own
wall times), against the bench's 40 s.
``chain_clears`` put each of the two new snoops in the slot right after
the window's lookup, with the successor's lookup behind it, once.

4 Checks seen failing
=====================

Each new check was run once on an input that must fail it. The base RTL
was run with the bench that ``make sim`` builds, the copy without the
bypass with that of ``eco-bench``, and the arbiter faults and lowered
bounds with scratch builds under ``build/bench_helper/``. The results are
given in the following table.

=============================================  ===============================================
Input                                          Result
=============================================  ===============================================
Patched RTL, model with the base rule          test=snoop fails at cycle 114, a line outside
                                               the snoop still taken
Base RTL, ``+revision=final``                  test=snoop fails at cycle 114; phase
                                               ``snoop_lines`` at cycle 148; test=chain at
                                               cycle 1,563 in ``chain_clears`` kind 4
                                               (successor fell through, taken expected)
Patched copy without the clear bypass          phase ``snoop_races`` fails at cycle 51, the
                                               first case of sequence P1: taken at end 3,
                                               the slot that the snoop cleared (test=snoop
                                               at cycle 3,631)
Probe and packet held for one slot after a     phase ``snoop_fairness`` fails at cycle 30,
snoop slot                                     ``refill_ready low with no record staged``
A snoop waits while a record is offered or     phase ``snoop_fairness`` fails at cycle 31,
staged                                         ``snoop_ready low with no snoop staged``
Record bound lowered to 8                      phase ``snoop_fairness`` fails at cycle 281,
                                               ``record ... staged over 8 cycles``
Snoop bound lowered to 4                       phase ``snoop_fairness`` fails at cycle 31,
                                               ``snoop ... staged over 4 cycles``
=============================================  ===============================================

The two arbiter faults delay records and snoops under a stream. The
scoreboard's ready checks, which expect each grant within a few free
cycles, catch both before the wait bounds are reached, so the bounds were
seen to fail by lowering each one below the measured wait.

5 Sign-off of the final revision
================================

The sign-off tool reads the RTL and the bench runs from a design file, so
the final revision needs its own. ``make eco-designs`` writes
``build/eco/designs/btb_top.json`` and ``btb_way.json`` from
``design.json`` and ``designs/btb_way.json``, with every ``rtl/`` file
replaced by its patched copy under ``build/eco/rtl/`` and ``+revision=final``
added to every bench run. ``signoff/btb_top_final.toml`` and
``signoff/btb_way_final.toml`` name those files and include the locked
``signoff/btb_top.limits.toml`` and ``signoff/btb_way.limits.toml``
unchanged. The tool required the following of them.

* The lock check passed. It gave only its ``files`` item, since no locked
  limits file bears the new names, so the tool does not itself check that
  these configurations include the locked limits. They do, by their
  ``include`` lines, and a ``name`` of ``btb_way-final`` did not change
  that item.
* The design check failed without a ``[[macro]]`` entry for each array
  (``Cannot find file containing module: 'fakeram_256x128' (a macro needs
  its [[macro]] entry ...)``), so both files list the arrays as the base
  configurations do. The top's check passed without an entry for
  ``btb_way``, whose RTL is in the design file.
* ``[files]`` may be left out for these checks, so the layout paths are
  absent until the final revision has been through the flow.
* ``[[inserted]]`` is copied from the base configurations, because the
  mutant check uses it to set aside mutants that show only in scan mode.

Both configurations were run as follows, after ``make eco-designs``.

.. code-block:: text

   signoff run signoff/btb_way_final.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench_final_way
   signoff run signoff/btb_top_final.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/bench_final_top

Both ended ``SIGNOFF PARTIAL`` with every check that they ran passed. The
figures are given in the following table, with those of the base
revision's full runs of run ``route-2`` beside them.

======================  ==================  ==================  ==================
Check                   btb_way, final      btb_top, final      Base (both levels)
======================  ==================  ==================  ==================
lock, design            pass, 14 of 14      pass, 14 of 14      pass
bench                   12 of 12 runs       12 of 12 runs       12 of 12 runs
coverage, lines         91 of 91 (100%)     486 of 486 (100%)   100%
coverage, branches      37 of 37 (100%)     189 of 189 (100%)   100%
mutants, all modules    29 of 30 (96.7%)    26 of 30 (86.7%)    27 of 30 (90%)
mutants, control        20 of 20            20 of 20            20 of 20
bench_workload_cycles   15,358              15,358              15,358
======================  ==================  ==================  ==================

A first run of the partition's configuration left two survivors. One was
``u_compare.odd_clear[3]`` stuck at 1 in ``odd_kept = odd_valid &
~odd_clear`` (``btb_way.sv`` line 263), which clears slot 3 of the odd
bank's snooped set in every snoop. No case held a slot 3 in the odd bank
that a snoop must keep, so ``snoop_lines`` now fills the lines of other
tags in both snooped sets with four slots and checks the last one after
the snoop. The second run caught it in ``test=snoop``. The survivor left
at the partition is ``u_even_valid.set_index[2]`` inverted, the same
renaming as the base revision's mutant 17 (run record ``Surviving mutants
of the base revision``, section 5).

The top's survivors are the base revision's three clock-gating mutants
and one new one, bit 1 of ``u_way1.merge_valid``'s reset value inverted
(``btb_way.sv`` line 343). ``merge_valid`` is read only by a refill write,
and every write follows its own probe, which reloads it before the write
slot, while a reset discards any record between its probe and its write.
The reset value is therefore never written into the valid bits, and the
mutant is taken to be equivalent by that reasoning, not proved.

6 Open
======

* The final configurations run only the function checks. Gate-level
  simulation and every layout, timing and deck check wait for the final
  revision's layout, whose ``[files]`` entries are still to be added.
* The design files of the final configurations are written under
  ``build/eco/designs/`` and not committed, so ``make eco-designs`` must
  run before either configuration.
* The top's mutant check on the final revision caught 26 of 30, the least
  that passes. One of its four survivors (``merge_valid``'s reset value)
  is taken to be equivalent by reasoning only, and the three clock-gating
  ones change power alone. The partition's set index renaming is likewise
  not proved.
* The fairness bounds were seen failing only with each bound lowered below
  the measured wait. The two arbiter faults that delay records and snoops
  are caught by the scoreboard's ready checks first.
* ``snoop_fairness`` prints one longest wait for records and packets
  together, so the packets' own figure against their bound of 6 cycles is
  not recorded, although it is asserted.
* ``eco-sim`` still runs the four cases that send no snoop with the base
  rule. ``eco-bench`` supersedes it.
