.. ============================================================================
.. README.rst : final revision's snoop change to the base RTL
.. ============================================================================

==============================
Final Revision Snoop Change
==============================

1 Change
========

The final revision differs from the base only in snoop handling, as given
in section 6.4 of the block specification. A snoop still takes one issue
slot, in which it reads the snooped line ``M`` in its bank and line ``M-1``
in the other bank, in all four ways. At the end of the snoop's cycle C,
every way whose tag matches clears the plain slots of ``M`` that end at or
after the first written byte ``b``, every split slot of ``M``, and the split
slots of ``M-1`` that end at or after ``b``. A mask of all zeros clears
nothing.

The base RTL stays frozen, so the change is kept as a unified diff against
``rtl/`` (``final_snoop.patch``). The ports of ``btb_top`` and ``btb_way``
are unchanged, and the partition uses its ``update_snoop_byte`` port and
lookup kind 3. The changes by module are listed in the following table.

====================  ========================================================
Module                Change
====================  ========================================================
btb_arbiter           Takes ``snoop_line`` and ``snoop_mask``. At acceptance
                      it stages line ``M-1``, the first written byte and
                      whether any byte is written. The snoop slot's line is
                      ``M-1``, so the slot reads ``M-1`` and ``M`` as a lookup
                      of ``M-1`` would. The byte is held from the slot to
                      cycle C. The grant ranks are unchanged.
btb_fetch_pipeline    A snoop slot with a written byte enables the arrays and
                      carries lookup kind 3 to cycle C.
btb_top               A snoop no longer drives ``update_clear_all``, and
                      ``update_snoop_byte`` comes from the arbiter.
btb_way_compare       Forms each bank's clear mask from the tag match, split
                      flags, end offsets and ``update_snoop_byte``.
btb_way               Sends the snooped sets' valid bits, less the clear mask,
                      to the valid banks.
btb_valid_bank        Writes those bits back at the end of cycle C through the
                      refill write decoder, at the index of cycle R held one
                      more cycle, and gives them to a read of the same set at
                      that edge (clear bypass).
====================  ========================================================

2 Snoop timing
==============

The cycles of a snoop issued in cycle ``n`` are given in the following
table.

=======  =====  ===========================================================
Cycle    Stage  Work
=======  =====  ===========================================================
n        A      Set indexes of ``M-1`` and ``M`` to the arrays and the
                valid banks
n+1      R      Arrays and valid bits read. The next slot may be a refill
                probe or configuration slot, never a refill write
n+2      C      Tags compared, clear masks formed. Both sets are written
                at edge ``n+2``, where the read of the slot from ``n+1``
                takes the written bits
=======  =====  ===========================================================

The read-data registers still hold the snoop's valid bits in cycle C,
because only a slot issued in cycle ``n`` could change the set at edge
``n+1``. A refill write never lands at edge ``n+2``, because no snoop is
granted while a refill is between its probe and its write, so the snoop
can share the write decoder. ``snoop_ready`` stays low in the snoop's slot,
so snoops issue at least two cycles apart and a waiting record always gets
the slot between them.

The clear does not look at the way enables. A disabled way holds no valid
slot, because disabling a way clears it and no refill chooses it.

3 Use
=====

The make fragment ``eco.mk`` is included by the project's Makefile after
the flow stages, whose don't-use cell lists it takes. Its targets are listed
in the following table, and every result goes to ``build/eco/``.

==================  ==========================================================
Target              Result
==================  ==========================================================
eco-rtl             ``rtl/`` copied to ``build/eco/rtl`` and the patch applied
eco-lint            Verilator lint (``-Wall``, waivers in ``lint.vlt``) of the
                    patched partition and top
eco-sim             The project's bench on the patched RTL with the model's
                    base rule, for the cases in ``ECO_SIM_RUNS`` (by default
                    those that send no snoop)
eco-bench           Every run of ``design.json`` on the patched RTL with
                    ``+revision=final``, which must pass. The snoop run must
                    fail with the base rule, and with the final rule on the
                    copy without the clear bypass
eco-designs         ``build/eco/designs/btb_top.json`` and ``btb_way.json``,
                    the design files of ``signoff/btb_*_final.toml``
eco-test            ``final_snoop_tb.sv`` on the patched RTL, which must pass,
                    and on a copy without the clear bypass, which must fail
eco-synth           ORFS synthesis of both levels from the patched copy, with
                    the settings of ``flow/*/config.mk`` (``*_config.mk``
                    includes them and changes only the source paths)
eco-synth-base      The same synthesis of an unpatched copy of ``rtl/``
eco-area            Cells and area of both levels, base and final, written to
                    ``build/eco/area.txt``
==================  ==========================================================

Synthesis runs one level at a time on 4 threads, so make is run without
``-j``. When ``rtl/`` changes, the copy is patched again, and a patch that
no longer applies stops the build.

The bench's reference model applies the base revision's snoop rule unless
a run is given ``+revision=final``. With it, the snoop run adds cases for
the clear rules in every way and bank, refills of the snooped line on
either side of the snoop slot (sequences P1, A2 and P2 of the block
specification, section 12.6, and design review findings R7 and R8), and a
snoop stream against restarts (R13). The chain run adds snoops that leave
the chained slot valid (R12).

The sign-off configurations ``signoff/btb_top_final.toml`` and
``signoff/btb_way_final.toml`` include the same limits files as the base
revision's and give only the function checks (lock, design, bench,
coverage and mutants), on the design files that ``eco-designs`` writes.
Their layout files are added once the final revision has been through the
flow. They are run as follows.

.. code-block:: text

   make eco-designs
   signoff run signoff/btb_way_final.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/NAME

4 Cell area
===========

The synthesized cell counts and areas (ORFS synthesis at the WC corner,
without scan) are given in the following table. Area counts the arrays at
their Liberty area, and the standard-cell area leaves out the arrays.
Both revisions were synthesized from the same RTL state.

===========  ======  ======  ===========  ===========  ============
Level        Base    Final   Base (um2)   Final (um2)  Std. cells
                                                       (um2)
===========  ======  ======  ===========  ===========  ============
btb_way      12,535  12,686  5,926.7      5,943.3      +16.6 (+0.9%)
btb_top      10,686  11,062  2,073.3      2,119.8      +46.5 (+3.4%)
===========  ======  ======  ===========  ===========  ============

The partition's outline allows 8% of standard-cell area for the final
revision (specification, section 9.1), of which the change uses 0.9%.
