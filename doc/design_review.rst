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

Findings R18 to R21 were found by reading the split of the IR-drop limit
and the outline rules during closure of the base revision. Findings R22 to
R41 come from one review of the plan changes of that closure (the top
grid, the skew budget by level, the test-mode reset path, the partition's
input budgets and the new outline), made against the requirements and the
specification alone, by working concrete cases.

Findings R42 to R50 come from one review of the plan changes of the
second closure run (the partition's strap offset, the buffers for distant
leaves, the loop inputs' budgets and hold buffers, and the reset bound),
made in the same way against the requirements and the specification alone.

Findings R51 to R56 come from one review, made in the same way, of the
third closure run's trunk rule and of the two changes of run route-5b (a
transition budget at the partition's inputs, taken into its views, and a
buffer at each partition's clock pin). R51 is fixed since run views-1
(runs/views_1.rst, section 3) and R56 since the same commits; R54 is
open. The review placed
the partition's clock pin at the centre of its outline, where it stands
at the centre of its north edge (section 9), and R53 is written for the
actual site.

Findings R57 to R61 come from one review, made in the same way against the
requirements, the specification and the interface notes, of the top's ECO
rules of run route-5c (a 30 ps setup margin into the partitions' lookup
inputs, buffers for partition inputs over 135 ps and for scan inputs near
their hold limit). R58 is closed since run views-1. Run release-1 rebuilt that top
from an empty build folder and repeated every figure of run route-5c that
these rows cite (runs/own_checks.rst, section 3.10).

Findings R62 to R64 were found in run release-2, while the final
revision's partition was closed on the frozen base, from its stage logs
and its first sign-off run (runs/release_2.rst).

Findings R65 to R67 were found in run release-2 from the final top's
first sign-off run and the project's own checks on its data
(runs/release_2.rst). R67 is fixed since run release-4
(runs/release_4.rst). R68 and R69 were found in that run, from the
final top's stage logs and the project's own checks on its data. R69 is
fixed since run views-1, and run release-5 (runs/release_5.rst, section
3.2) gave the final top's figures of run release-4 with its ECO stages
2,952 s shorter; R68 is open. R70 was found in run views-1 and is
open.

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
R22    The partition current of the drop analysis      high      None needed: the locked limits add 4 and 7 mW     Partition and top sign-off IR
       might leave out the arrays' 22 mW, which would            per array, and the 36.9 mW include them; the
       raise the top's 1.41% to about 2.25%                      specification now says so (section 10.1)
R23    The analysis spreads a partition's current      medium    Stated as a limit of the analysis (section        Top sign-off IR; open for a per-strap current
       evenly over its 18 straps, while an array                 10.1); the margin of 10% of the top's share       map
       draws its 7 mW under three or four straps,                stands
       which could raise the top's drop about 1.5
       times
R24    The per-strap sum 0.74 + 1.5 + 7.1 ohm is 9.4   medium    The derivation now names the spreading to the     Trial grid-2; top sign-off IR
       ohm, over the 4.3 ohm budget, so the                      neighbouring M6 pairs and sizes the grid from
       derivation contradicted the trial                         the analysis (section 10.1)
R25    The strap table gave the top no strap below M6  medium    Top M5 straps at 5.4 um added to the table        Top sign-off IR and grid checks
       for its own rows                                          (section 10.1); the top's own cells count in its
                                                                 2%
R26    12.6 mV is 1.8% of 0.7 V but 2.0% of the 0.63   low       Every percentage is of the typical 0.7 V, at      Top sign-off IR
       V slow supply                                             which the analysis runs (section 10.1)
R27    With the four partitions' pins 10 ps apart and  medium    M is the mean over all four copies, and the       Hierarchy skew check at SS and FF
       each copy's window counted from its own mean,             trunk keeps the partitions' clock pins within 10
       the union reaches 105 ps                                  ps (section 8)
R28    The arrays had no window, and an array clocked  medium    Arrays within 20 ps of their launching            Partition hold at SS and FF on the loop inputs;
       30 ps after M fails hold by 13 ps from the                registers, loop-input hold met with the top's     the ECO stage's array report
       loop's lookup inputs, which take no hold                  minimum delay (section 8)
       buffer
R29    A top mean at M - 10 with the earliest top      low       None: the window, not the mean, binds; the mean   Hierarchy skew check
       register at M - 30 allows only 20 ps below the            rule sets the reference
       top's own mean
R30    The interface specification said the trunk      low       Interface text aligned with section 8             Document
       keeps the partitions' registers close to the
       top's mean within 100 ps, against section 8
R31    rst_n and the other test inputs had no stated   medium    The test modes time every port from the mean      Top hold in capture and shift at every corner
       budget in the test modes, and a minimum of 0              register arrival with 0 to 5 ns, and only the
       from the ideal edge fails hold at registers               first synchronizer stage's hold from rst_n is
       clocked near M                                            cut (section 7)
R32    In test_mode the partitions' logic is reset     low       Section 7 corrected                               Bench reset phases in test mode
       from edge a+2, not a+1
R33    The two synchronizer stages are not scanned,    low       Stated as the one exception (section 8)           Scan shift through all 20 chains
       so full scan is not met literally
R34    The interface specification still gave 400 ps   medium    Partition port table updated from section 10.2    Partition sign-off timing with the new SDC
       for every re-budgeted partition input
R35    At 365 ps lookup_start would still miss         medium    Closed by run route-3 with its ECO stage (setup   Partition sign-off run route-3
       route-2 by 14.3 ps, and five inputs get less              +4.4 ps at SS in sign-off)
       time than before
R36    In the final revision a second snoop staged     high      None needed in the design: the byte is held from  Final revision bench
       before the first one's cycle C could give its             the snoop's slot to its cycle C (final
       first written byte to the first                           revision's patch); a bench case with back-to-
                                                                 back snoops covers it
R37    With top registers allowed at M - 30, a short   low       None: the top's sign-off times hold at the        Top hold at FF
       path at FF could reach a C-stage or update                partition pins through the partition's timing
       input before M, under its 0 ps minimum                    views
R38    The 47% target leaves 8.4 um2 over the          high      Target met within 1 point; the measured patch     Final revision's routed utilization
       estimate of the final revision on 348 rows,               stands, the estimate is named as superseded
       and the requirement's 8% growth would give 50%            (section 9.1)
R39    The row-free mouths count in the free core, so  medium    Both densities stated (section 9.1)               Partition routing, 0 markers in run route-3
       the rows hold 49.8% on the final revision
R40    '2 um beyond the arrays' north edge' was        low       Mouths given by coordinates (section 9.1)         Floorplan check
       ambiguous between tag and target arrays
R41    Partition origins in the top are not on a       low       None: origins snap to the site grid and the pins  Top routing, 0 markers
       common site and M5 track grid                             are reached on track in run route-2; listed for
                                                                 the frozen floorplan
R42    Two straps of each rail within 3.2 um of both   medium    Row extents of both channels and the positions    Partition IR of run route-4
       ends holds only for rows up to 9.1 um long;               of both rails' straps given (section 10.1)
       the channels' extent and the VSS offset were
       not stated
R43    The core's outer row ends lie 4.6 um from the   medium    None: the drop there was under 0.1% in run        Partition IR of run route-4, at the north-east
       last strap, where the lookup pins' hold                   route-3; stated in section 10.1                   corner
       buffers now stand
R44    The top's IR trial used 18 partition straps;    low       The top is analysed with the 17-strap partition   Top IR of run route-4
       one target array alone puts 3.3 mA on each of             and its per-strap currents
       its three straps, over the 3.1 mA average
R45    An array within 20 ps of every launching        medium    The window is against the launching registers'    Tree stage report of each array at SS and FF
       register needs them within 40 ps of each                  mean, at SS and FF (section 8)
       other, and they spread over 48 ps
R46    The two 90 ps windows and 10 ps between copies  medium    None: the check measures launch and capture       Hierarchy skew check at SS and FF
       fill the 100 ps limit, with nothing for the               pairs at each corner with OCV, and a miss is
       corners                                                   listed as pending
R47    The far-leaf buffer has no tolerance, is        low       Selection rule and corners stated (section 8)     Tree stage report of each group at SS and FF
       reported at SS only, and stands 90 um from its
       group
R48    The 800 ps maximum lies 64.6 ps under the       medium    None: the loop is judged whole by flat timing,    Flat loop setup at SS, every pair
       top's measured arrival, so a partition can                and the split says so (section 10.2)
       pass its own check and fail flat
R49    Hold buffers sized at SS give about 20 ps at    medium    FF hold equation with the array's clock offset    Flat loop hold at SS and FF, every launching
       FF, 3.6 ps over route-3's need, and an array              (section 10.2)                                    copy
       late in its window could fail
R50    rst_n counts from the clock source while every  low       Reference stated in the integration notes         Top setup on rst_n at SS
       other input counts from the register mean
R51    The slow view's hold at a 150 ps edge is up to  high      Closed. The slow view takes its hold constraints  Run views-1: both tops re-timed through the
       38 ps later than at a sharp one, so a short               at ideal edges and its setup constraints at the   corrected views by sign-off's timing group,
       top net into a lookup index could pass the                150 ps budget, in one view                        every figure as in run release-4; worst hold at
       top's view timing and miss the arrays' hold at            (flow/btb_way/views.tcl); its hold requirements   SS into a partition +104.9 ps base, +88.2 ps
       SS                                                        rise by 11 to 48 ps                               final
R52    A residual clock edge at the partition pin has  high      A pin buffer per partition (run route-5b gave     Hierarchy skew check at SS and FF with the pin
       no share of the 100 ps skew budget; at 50 ps              20.6 ps of edge at SS); each view's latency       edge and arrival of each copy
       it would move the partitions 13 to 16 ps late             taken at a stated clock edge
R53    The pin buffer's site and edge are not stated   medium    The buffer stands 0.54 um above the pin on the    Run route-5b: 20.6 to 20.8 ps at SS, pins
                                                                 partition's north edge; size BUFx12 and the SS    within 3.3 ps
                                                                 edge stated in section 8
R54    The partition closes its inputs behind a BUFx2  medium    Open. At a 150 ps edge the C-stage inputs miss    Run views-1: C-stage setup at 25 to 150 ps on
       driving cell, about 30 ps at SS, while the                the partition's budgets at SS by up to 14.5 ps    the partitions' sign-off data; flat setup
       slow view is taken at 150 ps, so a view can               (base, lookup_start[0]) and 11.2 ps (final,       through the C-stage pins +4.6 ps base and +16.7
       fail the top on a C-stage input with under 9              lookup_odd_tag[2]), and the top delivers up to    ps final at SS (runs/views_1.rst)
       ps of margin                                              125.5 ps there, so the edge is not put into the
                                                                 partition's constraints. The budgets no longer
                                                                 bound the top either: four of the six C-stage
                                                                 buses arrive up to 84 ps after them in flat
                                                                 timing. They must be derived again in the
                                                                 partition's sign-off frame, whose clock pin is
                                                                 driven by a BUFx2. The top's timing through the
                                                                 slow view, whose setup is taken at 150 ps, and
                                                                 flat timing stay the measures
R55    Twice the spacing halves the trunk's coupling   medium    The rule covers every trunk net from the root to  Run route-5: branch outputs within 1.5 ps and
       but leaves about 4 fF and 8 ps, and the rule              the branch outputs; the arms' balance is read     partition pins within 6.8 ps at SS
       does not name the branch legs                             from extraction
R56    The 320 ps slew limit, the BUFx2 driving cell,  low       Closed. Stated once in the specification's        Top slew check against every partition input's
       the clock pin's edge and the list of budgeted             boundary table (section 10.2) and in the          max_transition (sign-off electrical, run
       inputs are not given where the budget is                  interface's partition ports (section 6)           release-4)
R57    The loop swaps guard hold at FF only, while     high      None in the stage: flat hold at SS and FF from    Run route-5c: flat loop hold at least +176.3 ps
       the arrays need their lookup inputs 90 ps                 every copy's result registers to every array is   at SS and +63.0 ps at FF, func hold +17.3 ps at
       after the register mean at SS, which the top's            part of every run's own checks                    SS
       views cannot show
R58    The 30 ps loop margin rests on one pin of one   medium    Closed. The margin is not derived per run,        Run release-4: worst loop pair +21.1 ps base
       run; a view error over 30 ps would pass the               because no run relies on it: the flat loop check  and +31.8 ps final in the flat check (make
       top and fail flat                                         of both levels times every launching copy         check-own, make check-own-final)
                                                                 against every array in each run's own checks,
                                                                 and the final top chooses its loop swaps on flat
                                                                 timing (eco/top_loop.tcl, R66)
R59    The swaps add fast cells with no bound on the   medium    SLVT share and idle power are measured on each    Run route-5c: top SLVT 9.80% (8.86% before),
       SLVT share or idle power                                  run's final data                                  idle power 5.0% of full load
R60    The 135 ps slew buffers take a cell delay with  medium    Buffers between 135 and 150 ps only where the     Run route-5c: top setup at SS after the ECO
       no setup check, after the swaps have passed               path keeps 30 ps of setup at SS (interface,
       the path                                                  section 6)
R61    The scan-input hold rule is not written down    low       Stated in section 8 of the specification          Run route-5c: flat hold in capture mode +17.3 ps
                                                                                                                   at SS
R62    Closure after routing judges setup and hold in  high      A last step of the final revision judges slew     Run release-2: first final partition sign-off
       the functional mode only, so a change of every            and hold with the scan inputs timed on the        failed on 4 slew pins (354 ps) and -0.7 ps scan
       wire after the route stage can leave slew and             extracted database and mends them                 hold; after the step SIGNOFF PASS
       test-mode hold misses that no stage sees                  (eco/way_fixes.tcl)
R63    Rerouting at markers inside the ECO stage's     medium    Reroute every net from the guides in a session    Run release-2: 12 markers before, 0 after the
       session left the same markers on the final                of its own (eco/reroute.tcl); the cause in the    session of its own
       partition, and so did a full reroute there                router is not known
R64    A weak gate with no larger size drives a long   medium    A BUFx12f after the driver of the longest-delay   Run release-2: -3.8 ps to +3.4 ps at SS on
       wire across the partition to a result register            single-load net of each short path                lookup_start to result_type[0]
       at the north edge; sizing cannot mend it                  (eco/way_repeaters.tcl)
R65    The top's full reroute changes every wire       high      A last slew step of the final top on the          Run release-2: the final top's first sign-off
       after its ECO stage mended slew, as R62 found             rerouted database (eco/top_slew.tcl)              failed on 2 slew pins (328.9 ps); its second
       at the partition                                                                                            sign-off run
R66    The top's closure times the loop through the    high      Flavour swaps on the top's cells, chosen on the   Run release-2: flat loop u_way0 to u_way3 at
       partitions' views, which leave out the skew               flat design of both levels (eco/top_loop.tcl)     -7.1 ps before the step; the project's flat
       inside a partition between result registers                                                                 check after it
       and arrays, so R58's view error arises there
R67    The final partition clocks its arrays 28.5 ps   medium    The partition's clock is left as signed off. The  Run release-4: pins at 196.2 to 197.1 ps at SS;
       ahead of its result registers at SS, so with              top sizes the four partition clock buffers so     project skew check on the final revision, worst
       its pins 5.4 ps apart the loop pairs exceed               that the pins lie within 1.5 ps                   pair -29.3 ps at SS, 16 of 16 pairs within 30
       the 30 ps of section 10.2                                 (eco/top_pins.tcl)                                ps (runs/release_4.rst)
R68    R67's fix leaves 0.7 ps of the 30 ps, since     medium    Open. A change inside the partition's clock       Project skew check on each final top (make
       the partition's own 28.5 ps is the floor; a               (array clock taps later, or the result registers  check-own-final)
       later change to the top's clock (a reroute, a             earlier) would lower the floor, but rebuilds the
       resize) can take a pair over again                        final top from its floorplan
R69    The ECO route's attempts repeat while the       low       Closed. An attempt that ends with the marker      Run views-1: final top rebuilt from its ECO
       marker count stays the same (177 four times in            count of the attempt before it is the last        stage in 5,261 s against 7,390 s in run
       the final top's ECO stage, 31 four times in               (flow/eco_route.tcl), and the full reroute from   release-4, with the same netlist, DEF, GDS
       its slew step), about 50 minutes of each final            the guides follows (eco/reroute.tcl)              geometry and final report (runs/views_1.rst)
       top                                                                                                         Run release-5: the same stages in 4,438 s,
                                                                                                                   from an empty build folder on a new machine,
                                                                                                                   with the final report of run release-4
                                                                                                                   (runs/release_5.rst, section 3.2)
R70    write_timing_model leaves the SDC's derates     medium    Open. The derated flat timing of both levels      Run release-4: flat setup +4.6 ps base and
       out, so the partition's views are nominal and             stays the measure of every path through a         +16.7 ps final at SS, flat hold +2.0 ps and
       the top's timing through them takes the                   partition pin, and the top's own hand-off model   +0.2 ps at FF (make check-own, make
       partition's side of every port path without               takes derated figures from the timing graph       check-own-final)
       its 5% derate                                             (scripts/handoff_model.tcl). Derated partition
                                                                 views would change the top's closure
R71    The top's constraints, its model constraints    medium    Closed. The arrays' checks carry 1.10 early and   Run derate-1: base top SIGNOFF PASS, setup +5.0
       and the flat check derated the region arrays'             late in all three (commit 18c2df0). Both tops     ps at SS and hold +7.0 ps at FF; region-array
       delays only, so their pins were timed against             laid out again with it; the final top's flat      pins +21.5 ps setup at SS and +28.6 ps hold at
       the view's 50 ps of setup and hold where                  hold miss at region array 1 is mended by R73's    FF at the top, +13.7 and +21.0 ps flat
       section 10.2 asks 55 ps                                   step                                              (runs/derate_1.rst). Run derate-3: final top
                                                                                                                   SIGNOFF PASS (release run); region-array pins
                                                                                                                   +74.0 ps setup at SS and +4.2 ps hold at FF at
                                                                                                                   the top, +74.0 and +2.3 ps flat
                                                                                                                   (runs/derate_3.rst)
R72    An ECO's new cell that the legalizer leaves     medium    Closed. The reroute step finds every signal       Run derate-2: 4 of 17 hold-buffer nets open
       where it was put keeps a net with no guide,               and clock net with two pins or more and no        after the apply session and its reroute,
       since the apply session connects its cells                wire, writes its guides (two grid cells at        found by sign-off's routing, LVS and
       before the incremental global route starts;               most) and fails if one is still open after its    parasitics checks; 0 open and 0 markers after
       the router then leaves the net open without a             route (eco/reroute.tcl, commit 7fec3b7)           the step (runs/derate_2.rst, section 3.4)
       marker
R73    The final top's hold step chooses its buffers   medium    Closed. A step after the slew step                Run derate-3: array_clock_buffer_1 BUFx12 R to
       on the rerouted database's wires, and the                 (eco/top_array.tcl) gives a region array with     L; flat hold at FF -2.5 to +2.3 ps at
       apply session's route and the full reroute                less than 2 ps of flat hold into it a faster      addr_in[6], +2.0 ps worst; setup into the array
       after it lay the array's address nets again:              flavour of its own clock buffer, which keeps the  +74.0 ps at SS; make check-own-final passes
       one address pin of region array 1 misses flat             footprint and every wire, where setup into and    (runs/derate_3.rst)
       hold at FF                                                out of the array keeps 5 ps at SS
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
