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
                    includes them and changes only the source paths). The
                    partition's parameters are stripped from the top's
                    netlist, as the base's synthesis rule does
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
revision's, and take their design files from ``eco-designs``. Their
layout part (section 5.4) names the results of the layout targets, which
exist only once the final revision has been through the flow. Until then
they are run for the function checks (lock, design, bench, coverage and
mutants) as follows.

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

5 Layout on the base database
=============================

5.1 Method
----------

The final revision is laid out as an ECO on the base revision's frozen
database. The base's RTL, scripts and build stay as they are, and the
final revision's outline, pins, macro places and power grid are read from
a base database, never made again. The make fragment ``layout.mk``,
included at the end of ``eco.mk``, runs one stage of its own at each
level, ``floorplan_from_base.tcl``, and then the base's stage scripts,
unchanged, with ``BUILD_DIR`` at the final revision's folder.

The first stage links the final netlist from ``eco-synth`` and reads the
base database into a second database, in memory only. The steps are
given in the following table.

====  ====================================================================
Step  Work
====  ====================================================================
1     The base's own cells are dropped from the in-memory copy, which
      keeps its macros and taps, and the copy is written as DEF. Its
      ``NETS`` section is cut from the text, so that the floorplan connects
      nothing of the final netlist, and so is its ``SPECIALNETS`` section
      (step 4).
2     Under the base's names, the taps are made, the supply nets VDD and
      VSS with their ports, and the base's global connection rules.
3     ``read_def -floorplan_initialize`` of that DEF gives the die, rows,
      tracks, the grid's block vias, every pin with its shapes (the
      supply pins too), the macro and tap places and orientations, and the
      blockages. The reader places only instances, pins and nets that
      exist, which is why step 2 comes first. The core area and each
      instance's placement status are then set from the base database:
      the DEF has no core area, and it writes the taps' LOCKED as FIXED.
4     Every special wire of VDD and VSS is copied from the base by odb,
      shape by shape and in the base's order. Read from DEF, the wires
      took a direction that the grid generator had left undefined.
5     ``global_connect`` with the base's rules joins the final netlist's
      cells to the supplies, and the result is saved as ``3_pdn.odb``,
      the input of the base's place stage.
====  ====================================================================

The base databases are make variables. ``ECO_WAY_BASE_DB`` is
``build/btb_way/3_pdn.odb``: the partition's pins, macros, taps and grid
are all made by its floorplan and pdn stages, and none of its later
stages moves them. ``ECO_TOP_BASE_DB`` is ``build/btb_top/4_place.odb``,
because the top places its pins again in its place stage, after a first
global placement, so they are first final there. Its floorplan and grid
are those of its ``3_pdn.odb``. Run ``eco-trial-1`` (section 5.5)
compared these databases with the check of section 5.3.

The top's place stage would place the pins again (``place.tcl`` sources
``pins.tcl``). Every stage of the top therefore runs through
``hold_pins.tcl``, which replaces ``place_pins`` for that session with a
step that only requires every pin to have its place already, and then
sources ``flow/btb_top/run_stage.tcl``. The pin placer itself cannot be
told to leave the pins: with every pin FIRM, OpenROAD 26Q2 stops on an
assertion in ``IOPlacer::initConstraints``.

The base's databases, views and streams are never make prerequisites
here, since make would then rebuild the base. Each is taken through a
stamp of its content, which changes only with the file and then restarts
the level.

5.2 Targets
-----------

The layout targets are listed in the following table. The partition is
built in ``ECO_WAY_BUILD`` (``build/eco/btb_way``), the top in
``ECO_TOP_BUILD`` (``build/eco/btb_top``), and the stages run on the
base's thread counts, which ``BTB_WAY_THREADS`` and ``BTB_TOP_THREADS``
on make's command line change.

==========================  ==================================================
Target                      Result
==========================  ==================================================
eco-btb_way-floorplan       ``3_pdn.odb`` from the final netlist and
                            ``ECO_WAY_BASE_DB``, and the check's report
                            ``reports/eco_floorplan.rpt``, which is kept
                            only when the check passes
eco-btb_way-check           The check of ``3_pdn.odb`` again
eco-btb_way-check-fault     The check on a copy with ``clk`` moved by one M5
                            track, which must fail on its pins alone
eco-btb_way-check-stage     The check of ``ECO_CHECK_SOURCE.odb`` (by default
                            ``6_final``) against the base
eco-btb_way-STAGE           The base's stages from the first stage's result,
                            for STAGE place, scan, cts, route, eco, final,
                            report and views (the views for the top)
eco-btb_top-floorplan       ``3_pdn.odb`` from the final top netlist,
                            ``ECO_TOP_BASE_DB`` and the final partition's
                            views (``ECO_TOP_VIEWS``), and its check
eco-btb_top-check*          The three checks, as for the partition
eco-btb_top-STAGE           The base's stages through ``hold_pins.tcl``, for
                            STAGE place, scan, cts, route, eco, final and
                            final-report, with the final partition's stream
                            (``ECO_TOP_WAY_GDS``)
==========================  ==================================================

``make eco-btb_top-final`` builds the partition first, since the top's
first stage needs its views.

5.3 Check
---------

``check_floorplan.tcl`` compares a database of the final revision
(``ECO_DB``) with the base database (``ECO_BASE_DB``). Each item is
a list of text lines, one for each object, which must be the same in
both as sorted lists. A database that cannot be read fails. The items are
given in the following table.

====================  ====================================================
Item                  Lines
====================  ====================================================
outline               Die, core, database units
rows                  Name, site, origin, orientation, direction, sites,
                      step
tracks                Every track of every layer, both directions
vias                  Block vias with their shapes
pins                  Every port's name, direction and use, and each pin
                      shape's status, layer and box, the supply pins too
macros                Name, master, place, orientation, status, halo
taps                  The same for taps and end caps
blockages             Placement blockages with softness and density, and
                      obstructions
supply_nets           Special nets with their use, wire type, ports and
                      number of wires
wires_VDD, wires_VSS  Every special shape: wire type, layer or via, box,
                      shape type and direction
connect_rules         Global connection rules
supply_pins           Every supply pin of every cell is on its supply net
cells_unplaced        At the first stage only: none of the final netlist's
                      own cells is placed yet
====================  ====================================================

5.4 Sign-off configurations
---------------------------

The layout part of ``signoff/btb_way_final.toml`` and
``signoff/btb_top_final.toml`` mirrors the base's configurations: the
files of ``build/eco``, power in the functional mode with the base's feed
points (the grid is the base's), the final partition's views, stream and
Liberty at the top, and the base's modes, port budgets and crossings. The
partition's unread-input entry keeps only ``test_mode``, and the top has
none, since the final revision reads ``update_snoop_byte``,
``snoop_line`` and ``snoop_mask``.

Each has a ``[frozen]`` table against its base database (``start``) that
keeps ports, pins, pin order and outline. The reasons for the items left
out are given in the configurations: the snoop change alters the netlist,
its logic and the clock tree, the base's place stage places every cell
afresh, and the grid's layers carry signal wires too, so the grid is held
by ``check_floorplan.tcl`` (``eco-btb_*-check-stage``) rather than by
``layers``.

5.5 Trial
---------

Run ``eco-trial-1`` took the first stage, the check and its fault case
at both levels, and the partition's place, scan and tree stages, on the
route-3 databases of the base. Its figures are in
``runs/eco_trial_1.rst``.

5.6 Steps of the final revision's own
-------------------------------------

The base's stage scripts stay unchanged, so that make still rebuilds the
base as it was signed off. The steps that the final revision needed are
therefore steps of ``layout.mk`` alone, and none acts on a database that
does not need it. They are given in the following table.

=====================  ======================================================
Step                   Work
=====================  ======================================================
``reroute.tcl``        After the ECO stage at either level. Where the
                       stage's router report holds markers, the stage's
                       database is read in a session of its own, the wires
                       of every signal and clock net are destroyed, the
                       guides of the stage's incremental global route are
                       kept, and ``detailed_route`` runs from them. The
                       database is written back in place, the stage's own
                       database is kept as ``5_eco_markers.odb``, and the
                       step's report is ``reports/5_eco_reroute_drc.rpt``.
                       Signal and clock nets with two pins or more and no
                       wire are open nets: each gets guides first (M1 over
                       each grid cell with a pin, M2 over their box, two
                       cells at most, else the step fails), and the step
                       fails if one is still open after the route. With no
                       marker and no open net, the database is left as it
                       is.
``way_repeaters.tcl``  After the base's trim stage at the partition, in two
                       sessions. The first extracts the trimmed database
                       and, on each of the five worst paths that are short
                       of 3 ps of setup at SS, chooses the single-load net
                       of at least 15 um whose wire takes the most delay.
                       The second puts a BUFx12f right after that net's
                       driver, legalizes it with every other cell locked,
                       routes the two nets again through
                       ``flow/eco_route.tcl``, and extracts the result for
                       its report. Its database then stands as
                       ``5_trim.odb``, and the trimmed one is kept as
                       ``5_trim_swapped.odb``.
``way_fixes.tcl``      After ``way_repeaters.tcl``, in two sessions. The
                       first extracts ``5_trim.odb`` and times it in the
                       functional mode, then with the scan straps free and
                       the test modes' minimum of 0 at ``scan_in``, as the
                       route stage does. The driver of each net with a load
                       over its slew limit takes the fast flavour or the
                       smallest larger size that brings every load 20 ps
                       under the limit with hold at FF kept at 2 ps or
                       more, and each pin on a path from a scan input with
                       less than 3 ps of hold at FF gets a BUFx2 before it.
                       The second session makes the changes, legalizes and
                       routes them as ``way_repeaters.tcl`` does, and writes
                       the result as ``5_trim.odb`` for the final stage
                       (the one before it is kept as
                       ``5_trim_repeated.odb``), with its summary in
                       ``reports/5_fixes.rpt``.
``top_slew.tcl``       After ``reroute.tcl`` at the top, on the rerouted
                       database (kept as ``5_eco_rerouted.odb``), in two
                       sessions. The first writes its netlist, extracts it
                       and chooses, for the driver of each net with a load
                       within 20 ps of its slew limit at SS or FF, the fast
                       flavour, where that brings every load 4 ps under
                       the limit, or else the smallest larger size that
                       brings them 20 ps under it, with hold at FF kept as
                       in ``way_fixes.tcl``. Nets that a partition
                       drives are left as they are. The second makes these
                       changes and the swaps of ``top_loop.tcl``, legalizes
                       and routes resized cells, and writes the result as
                       ``5_eco.odb`` for the final stage, with its summary
                       in ``reports/5_slew.rpt``.
``top_loop.tcl``       Between the two sessions of ``top_slew.tcl``, in
                       ``sta`` with both levels linked flat
                       (``scripts/flat_design.tcl``) on the first session's
                       netlist and extraction and the final partition's.
                       At SS, while a flat setup path is less than 5 ps
                       from failing, every top cell on the worst one that
                       has a faster flavour is swapped to SL. At FF, a swap
                       is dropped where a hold path through its cell has
                       less than 5 ps.
``top_pins.tcl``       After ``top_loop.tcl``, in the same flat session at
                       SS, with derates and uncertainty removed as in the
                       project's skew check. For the four partition clock
                       buffers (``clock_trunk_u_wayN``, BUFx12 R), chooses
                       sizes of the same flavour between BUFx6f and BUFx12,
                       each inside the BUFx12's footprint, that make the
                       worst loop skew pair (section 10.2 of the
                       specification) smallest; the apply session of
                       ``top_slew.tcl`` makes them and routes their nets.
                       Where that route leaves markers, ``reroute.tcl``
                       reroutes the whole database from its guides in a
                       session of its own, as after the ECO stage.
``top_loop.tcl``,      After ``top_pins.tcl``, flat as above, with the loop
hold steps             swaps and the clock buffer sizes made. At FF, while
                       a flat hold path ends less than 4 ps from failing at
                       a top pin, a BUFx2 in the R flavour goes between that
                       pin and its net (two at most a pin; a partition's
                       pins are left as signed off). At SS, a buffer whose
                       flat setup path then has less than 5 ps is dropped.
                       The apply session of ``top_slew.tcl`` places each
                       buffer beside its pin's cell, legalizes it with
                       every other cell locked and routes its two nets
                       with the resized buffers.
``top_array.tcl``      After ``top_slew.tcl`` and its reroute, on their
                       database (kept as ``5_eco_slewed.odb``). An
                       ``openroad`` session writes its netlist and
                       extraction; then, flat in ``sta`` at FF, each region
                       array whose hold into its data inputs is less than
                       2 ps takes the first faster flavour of its own clock
                       buffer that brings that hold, and the hold from the
                       array's outputs, to 2 ps or more. At SS a swap is
                       dropped where setup into the array or from it falls
                       below 5 ps or hold from it below 2 ps. A last
                       ``openroad`` session makes the swaps, each only where
                       the new master has the old one's outline, pins and
                       obstructions on the routing and cut layers, and
                       writes the result as ``5_eco.odb``, with its summary
                       in ``reports/5_array.rpt``. No route follows.
=====================  ======================================================

On the final partition the ECO stage's route ended with 12 markers at pins
of abutting cells: at the clock gate's clock nets beside two far-leaf
buffers, and at two hold buffers. Rerouting the nets at the markers gave
the same 12 markers in four attempts, and a reroute of every net from the
guides inside the stage's session gave them again. The same reroute in a
session of its own, on a copy of the stage's database, ended with none
(runs/release_2.rst).

The partition's slowest path runs from ``lookup_start`` to
``result_type[0]``, with every cell on it in the fastest flavour. Its last
two gates drive 38 um and 63 um of wire from the channel west of the even
tag array to the result register at the north edge, and the first of
them, an AO221x2, has no larger size. On the rerouted copy it took
67 ps, its wire another 30 ps, and it left a 105 ps slew at the OR3x4
behind it, which then took 107 ps; the path missed setup at SS by 3.8 ps
after the trim stage. A repeater halfway along the wire would stand over
the tag arrays, and the legalizer moved a first one to the far end, where
the path gained nothing (-4.4 ps). A BUFx12f right after the AO221x2 took
the same copy to +3.4 ps at SS, with hold at FF at +3.1 ps and 0 router
markers.

The base's closure stages after routing (ECO and trim) judge setup and
hold in the functional mode and do not look at slew, and the full reroute
changed every wire after the route stage had repaired both. The first
sign-off run of the final partition (runs/release_2.rst) then failed only
on slew, at 4 loads of one BUFx2 in the L flavour with 20 loads (354 ps at
SS against 320 ps), and on hold at FF in capture and shift mode, -0.7 ps
from ``scan_in[0]`` to the scan input of the first flop of its chain.
``way_fixes.tcl`` sized that buffer to a BUFx3 in SL (worst load 280 ps)
and put a BUFx2 before that scan input.

At the top, the full reroute likewise left three nets whose single load
was over or near the slew limit at SS (328.9, 320.8 and 319.1 ps), each
driven by a BUFx3 in the L flavour at the end of a long wire. A BUFx4 in
SL would bring them to 297.7 ps at most, but a new size must be legalized
and routed again, and at the top that detailed route went over the whole
die at more than 20 minutes an attempt, with a DRT-1231 stop in its first
and about 100 markers through its first two passes in a trial, which was
stopped. The fast flavour in the same footprint leaves every wire as it is,
so the step's extraction is the one that sign-off reads, and it had given
the same 328.9 and 320.8 ps. ``top_slew.tcl`` therefore takes a swap when it
brings every load 4 ps under the limit, and here it gave 315.5, 307.7 and
308.8 ps. The top's
stages time the partitions through their views, which hold the
partition's input and output arcs but not the skew inside it between the
result registers and the arrays. In the final partition the arrays are
clocked 28.5 ps ahead of the result registers at SS, and the flat check of
the final top's first sign-off data found the loop from ``u_way0`` to
``u_way3`` 7.1 ps short at SS, while the top's own timing through the
views passed by 17.2 ps. ``top_loop.tcl`` therefore chooses its swaps on
the flat design, where on that data 17 swaps took flat setup to +17.2 ps
and left flat hold at FF at +0.2 ps.

The final partition clocks its arrays 28.5 ps ahead of its result
registers at SS, so the redirect loop's skew across partitions stays
within the 30 ps of section 10.2 only where the four partition clock pins
lie within 1.5 ps of each other. After the top's full reroute they lay
5.4 ps apart, and five pairs were over (worst -33.9 ps). Flavour swaps of
the pins' own buffers move a pin by about 9.6 ps at SS, too coarse for
that, while smaller sizes of the same buffer move it by 0.5 to 5 ps; a
smaller size leaves the neighbouring cells where they are. Sizes below
BUFx6f raise the partition's input clock slew to 35-43 ps, and with it the
skew inside the partition, whose worst launch-to-capture pair is 98.4 ps at
SS against 100 ps, so they are not offered. ``top_pins.tcl`` times each
single change on the flat design, ranks every combination by the sum of
its changes and times the best eight in full; the sum came within 0.1 ps
of the full figure on the release-2 data. The route of the three resized
buffers' nets went over the whole die, as in the slew trial above: a
DRT-1231 stop on an unrelated scan input, then 31 markers of metal spacing
in M1 and M2 spread over the die, which the second, third and fourth
attempts each ended with again; the fifth was stopped with the machine
before it ended. The step therefore reroutes the database in full from
its guides afterwards, as after the ECO stage. In run ``release-4``
(runs/release_4.rst, section 3.2) the step chose the same sizes (BUFx10,
BUFx6f, BUFx10 and BUFx12 for ``u_way0`` to ``u_way3``), its ECO route
ended with the same 31 markers in each of its four later attempts, and
the full reroute cleared them. The pins then lay at 196.2 to 197.1 ps at
SS, and the project's skew check on the sign-off data gave -29.3 ps for
the worst loop pair at SS, all 16 pairs within 30 ps, with setup +17.3
ps at SS and hold +1.3 ps at FF in the final top's sign-off run.

With the region arrays' check derate (55 ps where the array's view gives
50 ps), the final top laid out again in run ``derate-1`` had hold at FF at
+2.4 ps after its ECO stage on the route stage's wires, but the full
reroute laid every wire again, and the flat timing then gave -3.7 ps at
FF with the partition clock sizes chosen: into region array 1's address
from ``u_way1``'s result registers, and into top registers from
``fetch_address`` and the partitions. The top cells on the array paths are
in the R flavour, the slowest, already, so the step puts a BUFx2 in that
flavour between each such pin and its net, up to two a pin, and keeps it
only where the pin's flat setup path keeps 5 ps at SS. In run
``derate-2`` (runs/derate_2.rst, section 3.3) it chose 17 buffers, and
flat hold at FF went from -3.7 to +2.0 ps on the step's extraction, with
flat setup at +9.5 ps at SS before and after. The buffers are routed in
the apply session with the resized cells, so they add no route of their
own. That session starts the incremental global route after its edits,
and the router gives a guide only to nets that change after that start:
the nets of 4 of the 10 buffers before top registers, which the
legalizer left where they were put beside their flops, got none, and
both routes left them without a wire and without a marker. Sign-off's
routing, LVS and parasitics checks found them open (runs/derate_2.rst,
section 3.4). A second incremental global route in a new session gave
them no guide either, so ``reroute.tcl`` now writes their guides itself
and checks for open nets after its route.

The hold step chooses on the wires before the apply session's route and
the full reroute, which lay the nets at its pins again. On the sign-off
data of run ``derate-2`` the flat hold at FF then ended at -2.5 ps at
``addr_in[6]`` of region array 1, from ``u_way1``'s result registers over
top cells in the R flavour (runs/derate_2.rst, section 4.2). Clocking the
array earlier helps all its inputs at once and costs the same amount of
setup into it and of hold from its outputs, which have over 70 ps and
200 ps to spare. Each region array has a clock buffer of its own, and the
same buffer in a faster flavour keeps its footprint and every wire, so the
database's extraction stays the one that sign-off reads.
``top_array.tcl`` makes that swap. In run ``derate-3``
(runs/derate_3.rst, section 2) it took ``array_clock_buffer_1`` from
BUFx12 R to L: hold into region array 1 at FF went from -2.5 to +2.3 ps,
hold from it from +225.9 to +221.8 ps, and the worst flat hold at FF
to +2.0 ps, elsewhere; at SS setup into the array went from +84.6 to
+74.0 ps, with flat setup +10.7 ps before and after. Region array 0, with
+4.0 ps of hold into it, kept its buffer.

Since every later attempt repeated its count, the ECO route now makes no
further attempt once one ends with the marker count of the attempt before
it (``flow/eco_route.tcl``), and the full reroute follows at once. In run
``views-1`` (runs/views_1.rst) the final top's ECO stage and slew step each
stopped after attempt 3, and the final top came out with the netlist and
DEF of run ``release-4`` in 5,261 s instead of 7,390 s.
