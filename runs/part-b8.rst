.. =============================================================================
.. part-b8.rst  Bank injection masks and repair settings, trials
.. =============================================================================

=====================================================
part-b8  Bank injection masks and repair settings
=====================================================

1 Cause
=======

The worst setup path of the bank in run rel-1 runs from the ECC injection
register inject_bit through the decode of the bit number into a data
macro's write data, -252.4 ps at SS over 1,134 endpoints. The decode and
its fan-out to 512 write bits take about 300 ps, and the write word then
crosses the central column to the macro on four small repeaters in about
380 ps. The layout tool's logs of run int-2 show that its repair stopped
early: after the clock tree it judged the clock out of reach, at global
route the miss was over 4% of the period and was not closed at higher
prices, and it sized at its default price of area for period while the
core had room. The messages are quoted in the tools' notes (tools/,
section 9).

Two changes were tried on the bank, alone and together, each built from
synthesis at 4 threads in a build folder of its own:

* the injection masks as registers (commit ba2240a): a one-hot column and a
  64-bit bit mask, loaded with the injection ports, so that the decode
  leaves the write path. The bank bench passed 15 of 15.
* the layout tool's own repair settings (commits a5a9f7a and 662b0ae):
  more effort, a higher price of area for period, closing of the ends
  within reach and room beside long late nets, and two milder sets.

2 Results
=========

The trials are listed below with the slack at SS in ps from the flow.

=======  ==========================  ===========  ==========  ==================
Trial    Change                      After tree   Global      Detailed route
                                     (estimate)   route
=======  ==========================  ===========  ==========  ==================
bx1      masks, more effort with     +25.0        overflow    not reached
         rebuilt cones, higher
         price, reachable ends,
         wide nets
bx2      masks, more effort with     +3.7         -267.6      4,585 markers left
         own cones, higher price
bx3      masks, higher price         +3.7         overflow    not reached
bx4      masks alone                 +0.2         -297.4      7,715 markers left
none     committed flow and RTL of   +3.8         -289.2      0 markers, -187.5
         the freeze (part-b9)
=======  ==========================  ===========  ==========  ==================

Every trial failed in the same place, the middle of the central column
between the check macro and the east data macros. The global router counted
5,292 nets across the edge of the area from (33.6, 134.5) to (88.3, 193.2)
um against 4,841 tracks, and the detailed router's markers gathered near
(63 to 79, 134 to 142) um, where more nets than tracks cross.

With more effort the repair rebuilt 31,290 cones of logic after the tree
and raised the wire demand by 6%. With its cones kept, the estimate after
the tree met timing (+3.7 ps), but global route read -403.8 ps before its
own repair: the placement estimate does not see the detours of the crowded
column, so the repair spends its effort before the wires are known. The
masks alone left the estimate after the tree where it was without them
(+0.2 against +3.8 ps), and changed the placement enough that the column
no longer routed. The bank's
route of run int-2 had closed its last 10 markers only in its ninth
iteration.

3 Decision
==========

Neither change is taken. Commits c468df7, bebc26a and 328496c return the
RTL, the make include and the floorplan hook to their state before the
trials. The bank built from the committed flow routes clean with the RTL
of the freeze (run part-b9). The write path and the crowding of the
central column stay open, with the write registers of run part-w1, which
also failed global route at 62%.

4 Not run
=========

No trial reached sign-off, and none was built a second time.
