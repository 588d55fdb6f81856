.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

======================
Hawser-BTB Run Table
======================

1 Runs
======

Every run that decided something is listed in the following table, with
the record that describes it. Slack is at SS in func mode, in ps. Hold is
the worst hold slack at the corner named. Area is standard-cell area
without taps or fill. A dash means that the stage had not been reached.

===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================
Run          Level      Stage        WNS      TNS       Hold         Overflow  DRC    Area (um2)   Record
===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================
trial-slots  both       synthesis    --       --        --           --        --     5,930 (way)  Trial of SLOTS
place-1      btb_way    placement    -37.3    -1516.0   +1.7 (SS)    --        --     1,831.8      Placement, first
place-1      btb_top    placement    +82.7    0.0       +10.0 (SS)   --        --     1,412.6      Placement, first
scan-1       btb_way    scan         -52.5    -3197.4   --           --        --     2,056.2      First back-end pass
cts-1        btb_way    clock tree   -4.9     -8.9      -54.5 (SS)   --        --     2,529.8      First back-end pass
===========  =========  ===========  =======  ========  ===========  ========  =====  ===========  ======================

Figures come from the runs' own reports, quoted in each record. The
partition's placement slack is after port buffering and electrical repair,
with timing repair left to the clock-tree stage. The top's is with ideal
clocks and the partition's Liberty model written from its placed database.

2 Function runs
===============

The record ``Early region writes`` describes the bench failure that led to
the arbiter's generation bit. Its bench figures are in the README.

CI (``.ci/run``, which calls ``make ci``) was run on a clean clone of
commit ``3ce905b`` with an empty HOME. It took 17 minutes on 4 threads a
tool: the bench passed all twelve runs at both levels, the mutant check at
the top caught 27 of 30 over all modules and 20 of 20 in control logic,
both early runs passed every item they judge, and the floorplan and
placed-design checks passed and failed on their broken inputs as
intended.
