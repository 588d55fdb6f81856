.. ============================================================================
.. mutants_closure.rst : bench cases for the partition's surviving mutants
.. ============================================================================

======================================
Surviving mutants of the base revision
======================================

1 Survivors
===========

The sign-off tool's mutant check on the partition (full run of run
``route-2``, ``build/signoff/btb_way_full/mutants/mutants.csv``) caught 27
of 30 mutants over all modules and 20 of 20 in control logic. The three
survivors are listed in the following table. The partition's check
mutates ``u_way0``, the instance that ``designs/btb_way.json`` names.

=====  ============================  ============================================
No.    Place                         Change
=====  ============================  ============================================
11     btb_way_compare.sv line 135   ``slot_end[17]`` stuck at 1 in the tie
                                     compare ``slot_end[j] == slot_end[k]`` of
                                     select 2 against rival 4
17     btb_valid_bank.sv line 28     ``u_even_valid.set_index[2]`` inverted at
                                     the register's output
20     btb_way_merge.sv line 77      ``branch_valid[1]`` stuck at 1 in
                                     ``branch_valid[b] && |ranked``
=====  ============================  ============================================

Mutant 11 forces bit 2 of odd slot 0's end offset in its compare with even
slot 2. It shows only when line ``L`` is odd, odd slot 0 is a split slot of
``L``, even slot 2 is a plain slot of ``L+1``, both end at the same byte
with bit 2 clear, and both lie before the start byte. Both slots then win,
and the result ORs their fields. The phase ``tie_pairs`` tied exactly these
slots, but only at end offset 5, whose bit 2 is set.

The tool's mutated netlist places mutant 20 in the select term of the
merge's output slot 3. It shows when branch 1 of a record is absent and a
later branch lands in slot 3, behind two kept slots and branch 0 or behind
three kept slots with branch 0 absent too. Slot 3 then ORs in the absent
branch's fields. The bench's records give absent branches all-zero fields,
except ``branch_gaps`` and one refill case, neither of which fills slot 3.

2 Cases
=======

Two cases were added to the bench. Both check every prediction against the
reference model, and the first also has a directed expectation.

* ``tie_pairs`` (run ``test=select``) repeats its first kind, a split slot
  of ``L`` tied with a plain slot of ``L+1``, at end offset 26 and start
  byte 27 for every slot pair and both parities of ``L``. End 26 differs
  from end 5 in every bit, so every bit of the end compare is seen both
  equal and unequal. A FLUSH first lets every line land in way 0. The
  specification (section 3.1) gives the tie to ``L``.
* ``merge_gaps`` (run ``test=refill``) merges a record with each of the 15
  non-zero ``refill_branch_valid`` patterns behind none to three kept slots
  in way 0, 60 lines in all. Absent branches carry ones in every field.
  Each slot's target is the byte after it, so one restart walks the whole
  line. Valid branches are taken in index order and absent ones are not
  stored (section 6.2).

The two cases add 1,282 cycles to ``test=select`` (9,831 to 11,113) and
2,839 to ``test=refill`` (24,985 to 27,824), both within their watchdogs of
15,000 and 40,000 cycles.

3 Mutants applied by hand
=========================

Each mutant was first written into a scratch copy of ``rtl/`` under
``build/bench_helper/``, active in ``u_way0`` only, and the bench was built
against the copy with Verilator 5.046. The results are given in the
following table.

=====  =============  =========================================================
No.    Run            Result
=====  =============  =========================================================
11     test=select    Fails at cycle 10,441, window ``00000c40013b`` (``L``
                      odd, slots 0 and 2): seen type 2, target
                      ``00000c40f7fe``, model type 0, target ``00000c40f5fc``
20     test=refill    Fails at cycle 26,595, window ``00000b80094a`` (two
                      kept slots, pattern 0101): seen a fall-through, model
                      taken at end 19
17     all 12 runs    Every run passes
=====  =============  =========================================================

4 Sign-off rerun
================

The tool's mutant check was run again at both levels on the base RTL with
the new bench. Its draws depend only on the expressions' text, so both runs
drew the same 30 and 20 mutants as the full runs before them.

.. code-block:: text

   signoff run signoff/btb_way.toml -j 4 --only mutants --out build/signoff/bench_mut_way
   PASS  mutants      2 of 2 items passed, 345 s
           note: survivor 17 (all): rtl/btb_valid_bank.sv:28: u_even_valid.set_index[2] inverted (Yosys's $dff, pin Q, bit 2 of 8)

   signoff run signoff/btb_top.toml -j 4 --only mutants --out build/signoff/bench_mut_top
   PASS  mutants      2 of 2 items passed, 523 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/btb_clock_gate.sv:12: u_way0.u_even_valid.g_set[0].u_gate.test_enable inverted at pin SE of u_clock.u_root_gate.u_icg
           note: survivor 9 (all): rtl/btb_clock_control.sv:21: '~top_rst_n' stuck at 1, in the logic of u_clock.root_enable
           note: survivor 18 (all): rtl/btb_clock_gate.sv:12: u_way0.u_even_valid.g_set[0].u_gate.test_enable inverted at pin SE of u_way2.u_clock_gate.u_icg

The partition's mutant 11 was caught by ``test=select`` and mutant 20 by
``test=refill``. The figures before and after are given in the following
table.

=========  =============  ======================  ======================
Level      Draw           Full run of route-2     This run
=========  =============  ======================  ======================
btb_way    all modules    27 of 30 (90%)          29 of 30 (96.7%)
btb_way    control logic  20 of 20                20 of 20
btb_top    all modules    27 of 30 (90%)          27 of 30 (90%)
btb_top    control logic  20 of 20                20 of 20
=========  =============  ======================  ======================

Every run of the bench still passes on the base RTL. ``make sim`` passed
12 of 12 runs, and ``make ci-function`` passed lock, design, bench and
coverage at both levels and the top's mutants (27 of 30, 20 of 20), in
800.6 s.

5 Mutant 17
===========

Mutant 17 inverts bit 2 of the registered set index in the even valid
bank. That register is the only index of the bank. It selects the set
group whose clock gate opens on a write, and the set that the read
multiplexer returns. Every access therefore goes to set ``s XOR 4`` in
place of set ``s``, which is a fixed renaming of the 256 groups. The
accesses that change valid bits are listed below, and none of them can
tell the renaming apart.

* Reset and the clear of every valid bit (FLUSH, a disabled way, and the
  base revision's snoop) open every group and write zeros, so the renamed
  bank holds the same contents, only permuted.
* A refill write to set ``s`` lands in group ``s XOR 4``, and every later
  read of set ``s`` reads that group. A read of another set ``t`` reads
  group ``t XOR 4``, which the write did not touch.
* The final revision's snoop writes back through the same decoder at
  ``snoop_index``, which is a copy of ``set_index`` one cycle later, and
  its clear bypass compares the two renamed indexes, so the renaming holds
  there too.

By induction from reset, group ``s XOR 4`` of the mutant always holds what
group ``s`` of the design holds, and every read returns the same bits. Only
the group clock gates that toggle differ, which changes power and nothing
at the ports. The scratch copy passed every run of the bench, as the
reasoning predicts. The tool neither proved it nor set it aside, since it
sets aside an inverted address bit only for arrays with a kit's pin names,
so the mutant stays listed as taken to be equivalent by reasoning, not
proved.

6 Open
======

* Mutant 17 of the partition stays a survivor, taken to be equivalent by
  reasoning (section 5) and not proved.
* The top's three survivors are unchanged. Two invert the test enable of
  the root gate and of ``u_way2``'s partition gate, so those gates stay
  open in func mode, and one forces the root gate's enable on. All three
  only keep clocks running, which changes power and no port, so no case
  was written for them.
