.. ============================================================================
.. design_review.rst : faults found in the design and their fixes
.. ============================================================================

==============================
Hawser-BTB Design Review
==============================

1 Scope
=======

The design was checked against the requirements before RTL work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the partition boundary and the corners,
the clock and power plans, and the design's own hazards. Each finding below
is a case that failed, with its severity, the fix now in the specification,
and the test or run that covers it. Severity is high where the block would
miss a requirement or give a wrong result at its ports.

Findings R12 to R17 come from a second reading of the plan, made once the
RTL existed. Each was given a directed bench phase, run on the RTL as it
stood and again after any fix. R15 and R17 failed and were fixed in the
RTL. R12, R13, R14 and R16 passed, because the RTL already behaved as the
fix requires, and the specification now states the rule.

2 Findings
==========

The findings are listed in the following table.

=====  ==============================================  ========  ================================================  ===============================================
No.    Failing case                                    Severity  Fix                                               Covered by
=====  ==============================================  ========  ================================================  ===============================================
R1     The redirect loop was split as 220, 611 and     high      Loop budgeted against 1111 ps less 33 ps          Placed timing at SS of both levels; flat
       280 ps, 1111 ps in all. Uncertainty, derate,              uncertainty, 30 ps skew and derate: 150, 560      timing of the loop from every partition's
       array setup derate and skew between partitions            and 230 ps with 60 ps margin. Partition port      result registers to every array
       left it 90 to 216 ps short                                budgets 928 ps (results) and 848 ps (lookups)
R2     With the partitions in one row, u_way0 and      high      About 275 um of top wire on M6 and M7 counted in  Top placement with the u_way0 to u_way3 path
       u_way3 have their loop pins at least 123 um               the top's 560 ps; u_way2 and u_way3 mirrored so   reported; flat timing
       from the select at the die centre                         loop pins face the centre
R3     Power-up with no traffic: every clock gate      high      The synchronized reset forces the root gate,      Bench runs with reset while idle, in mid-traffic
       stays closed, the valid bits never see an                 every clock_enable and every valid-bit gate on;   and in mid-refill, with an access in the first
       edge, and the first lookup predicts from                  reset is held 8 cycles; ready rises after every   cycle after reset; four-state simulation
       unknown bits                                              partition has left reset
R4     Queue holds P0 and P1 with predict_ready high   high      Head and pointers advance on valid and ready at   Bench: queue filled, gate closed, ready high
       for two edges; with ready registered, P0                  the pin; the registered copy feeds only the       for 10 cycles; ready toggling every cycle
       transfers twice                                           issue credit; head outside the root gate
R5     A victim refill with refill_start 10 kept the   high      Existing slots kept only on a hit; slots sorted   Bench: victim refill with refill_start above 0;
       old line's slots at bytes 3 and 7; a split                by a 6-bit key, 32 added for a split slot         refill repeating an existing split branch
       slot at offset 3 sorted below refill_start and
       was repeated
R6     A restart behind a five-cycle atomic refill     high      A refill takes a probe and a write slot with      Bench: restarts at every cycle offset around a
       reached the port after 11 cycles                          lookups between; a restart's first lookup         refill's probe and write, latency asserted at
                                                                 outranks every probe                              7 cycles at most
R7     A refill granted one cycle behind a snoop read  high      No refill or snoop is granted while another is    Murphi pipeline model; bench case with the
       valid bits before the clear and wrote them                between its probe and its write or clear          refill one cycle behind the snoop
       back
R8     A waiting refill of M-1 carrying a split        medium    None: the refill loses arbitration and is         Bench case; outcome stated in the interface
       branch into bytes that a snoop of M then                  applied after the snoop as carried                specification
       cleared installs that branch
R9     The chained split slot was offered to an empty  medium    The chain entry keeps its window address and is   Bench: queue stall and refill between a window
       stage when issue paused, and the successor                used by the sequential successor whenever it      and its successor
       missed the branch                                         issues
R10    After FLUSH and WAY_ENABLE 1110, every first    medium    Way enables gate the hit, empty and victim        Bench: FLUSH, WAY_ENABLE 1110, 8 refills in
       refill went to the disabled way 0                         choices; a record with every way disabled is      separate sets, each predicting on the next pass
                                                                 dropped
R11    Array hold of 50 ps against an 80 ps path at    medium    Hold repaired ahead of the next-fetch mux; array  Hold at FF after the clock tree and after
       FF fails once an array clock is 22 ps late;               clocks within 20 ps of their launching            routing, with the buffer count reported
       about 2,100 hold buffers a partition                      registers; buffers counted in the estimate
R12    A lookup that read its valid bits before a      high      None needed: every valid-bit change takes an      Bench phase ``chain_clears``: snoop, FLUSH,
       snoop clear reloads the chain register, and               issue slot, and no chained slot is offered        refill write and way disable between a window
       its successor predicts the removed slot                   across one (specification, section 3.2)           and its successor
R13    Snoops arriving as fast as the final revision   high      Each snoop takes one slot in both revisions,      Bench phase ``snoop_stream`` (base); the final
       takes them hold refills and configuration                 and snoop_ready is low while a snoop is staged,   revision's patch keeps the rule but has no
       packets off for ever                                      so a waiting record gets the slot after each      fairness test yet
                                                                 snoop slot (section 6.1)
R14    After a restart, an old prediction left in the  high      The queue empties and older lookups are squashed  Bench phase ``restart_against_queue``, with
       queue or in the T stage transfers as the first            at the fetch handshake edge, where predict_valid  restarts to the old stream's own address
       of the new stream                                         may fall (section 5.4)
R15    A way disabled and enabled again holds a line   medium    Disabling a way clears its valid bits at the end  Bench phase ``way_reenable``, which fails on the
       that was refilled into another way meanwhile,             of the configuration slot (section 6.6)           RTL without the clear
       so the line is valid twice
R16    A refill's extra region slots either delay a    high      Region slots rank with probes, below restarts,    Bench phase ``region_restarts``: four region
       restart beyond 7 cycles or let a lookup see               and the write is due only after all of them       writes to one array, restarts at every cycle
       a new slot before its region entry                        (section 6.2)                                     from probe to write
R17    rst_n falling late in a cycle clears the        high      Both edges of rst_n are synchronized, and the     Bench phase ``reset_in_traffic``, which fails on
       input registers at the next edge while the                ready outputs and predict_valid fall from         the RTL with the asynchronous assertion
       core sees a completed transfer                            registers one edge before the reset applies
                                                                 (section 7)
R18    The partition's M5 straps are fed only where    high      The top's M6 pairs stand every 5.16 um, and the   Partition sign-off IR, fed at the crossings
       the top's M6 straps land, 10.8 um apart, so a             partition's own drop analysis is fed at those     (signoff/btb_way.power.toml)
       strap over a tag array sags about 0.36%                   crossings on every strap, so the sag between
       between landings, which neither level counts.             landings counts against its 1% (section 10.1)
       A partition at 0.9% and a top at 2.0% then
       give 3.26% at a cell
R19    The top grid freezes at base sign-off, before   medium    The base may use at most 1.8% of the top's 2%     Top sign-off IR of the base; the final
       the final revision's current exists, so a base            (section 10.1)                                    revision's own IR check on the frozen grid
       grid at 1.98% can exceed 2% on the final
       revision
R20    Scaling the requirement's 44% base and 8%       medium    The outline follows the measured patch of 16.6    Utilization of the final revision on the
       growth onto the measured 45.3% suggests 48.4              um2, which places the final revision near 46.8%   frozen outline
       to 48.9% on the final revision and a die                  on the new core (section 9.1)
       larger than the ceiling
R21    The floorplan allowed 19 um2 for the final      low       One figure stands in the specification, the       Final revision's synthesis and sign-off area
       revision while the requirement estimates 8%               measured patch, with the estimate named as
       more logic                                                superseded (section 9.1)
=====  ==============================================  ========  ================================================  ===============================================

3 Changes after review
======================

The following points were decided while the specification was written, and
are part of it.

* The region word carries no check bits. The arrays of the kit do not
  corrupt data and the block has no port that could report a failure.
* A chained split slot is dropped when a refill write, snoop or
  configuration slot issues between its window and the successor, so that
  every prediction is made from one state of the table.
* A record's region writes are scheduled in its own issue slots before its
  write slot, so that no new slot can be read before its region entry.
