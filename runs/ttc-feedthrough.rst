=================================================
ttc-feedthrough  Feedthrough crossing over B2
=================================================

1 Setup
=======

The top was placed six times on the partition views of run part-r3 (LEF,
slow and fast Liberty written from the placed partitions), with the top
netlist of 24,293 cells, through ``make place-ttc`` and ``make report-ttc``
in trial folders. Only the feedthrough settings changed between runs, and
from run f1 on the scan ports carry their functional exception. Slack is at
the slow corner with ideal clocks, first on wires estimated from the
placement and then on the global routes of the placed design.

2 Cause
=======

In run f0 the second stage of 49 bits missed setup on the global routes,
by up to 330 ps. The timing-driven placement buffered each crossing net
and put a buffer halfway, over B2. The legalizer moved those buffers to the
east end of the row, so such a bit ran about 500 um:

::

     1  108.7  173.2   53.2  223.6 v rebuffer8378/Y (BUFx3_ASAP7_75t_SL)
     1   58.9  223.1  691.8  915.4 v rebuffer11341/Y (BUFx3_ASAP7_75t_SL)
                                  -329.7   slack (VIOLATED)

The bits without such a buffer went straight up M7 with 42 fF of wire. Two
further causes showed once the buffers were gone. About a third of the M7
tracks over B2 (666 of 1,795) lie under the stacked vias from the M9 grid
to the partition's M6 supply pins, and a bit on such a track has no way
past them. The placer also packed both stages into the west third of B2,
so the crossing nets shared a few M7 columns and about 15 of them were led
round B2 through the 10 um channel on M3 and M5 (90 to 100 fF).

3 Fix
=====

The crossing is handled by three hooks of the top flow:

- ``feedthrough.tcl`` (before global placement) makes each crossing net's
  driver an INVx6 (AND2x6 for the valid bit), holds it in the south
  feedthrough region, closes the net to buffering, and makes both stage
  flops SDFHx4, since each also drives its scan neighbour.
- ``pins.tcl`` puts the 545 bits only on free M7 tracks over B2, at the
  widest whole number of tracks that fits them all (two tracks).
- ``feedthrough_spread.tcl`` (after global placement) moves each bit's two
  stage flops and its driver under the bit's pins, keeping their rows, for
  detailed placement to legalize.

A non-default rule was tried and dropped. M7 allows only 32 nm and 160 nm
wires, so a wider wire does not fit the bus, and double spacing left the
router short of M7 tracks over B2, where it dropped the rule on 259 nets
(run f1). An M7 capacity adjustment of 10% in place of 25% changed nothing
(-65.2 ps against -52.7 ps on the routes of run f2) and was not kept.

4 Results
=========

The runs are compared in the following table. The columns give the worst
feedthrough slack at placement and on the global routes, the worst slack of
the whole top on the routes, and the gcell edges over the adjusted capacity
in the final global route.

===  ==========================================  =========  =========  =========  ========
Run  Change                                      Placed     Routed     Top        Edges
                                                 (ps)       (ps)       routed
===  ==========================================  =========  =========  =========  ========
f0   as committed before                         -278.3     -329.7     -482.5     0
f1   strong drivers, no buffers, double spacing  -259.8     -223.2     -223.2     4
f2   strong drivers, no rule                     -251.5     -52.7      -221.2     695
f3   bits on free M7 tracks                      -255.8     -37.5      -313.8     812
f4   stages under their pins                     -256.6     -98.4      -289.3     2,257
f5   SDFHx4 stage flops                          -152.7     +304.8     -227.4     698
===  ==========================================  =========  =========  =========  ========

In run f5 no crossing net is over 80 fF and no data bit fails, at placement
or on the routes. The failing endpoint at placement is ``out_valid``, whose
AND gate also takes the core reset, and it passes on the routes (the
placement estimate prices every wire at the mean signal layer, while the
crossing is on M7). Run f4 failed only because the move had lengthened the
scan neighbour's wire on an SDFHx1, which then took 186 ps to its output.

5 Open points
=============

- The M7 overflow of run f5 (672 edges, one track each) lies over B2, and
  the router reports no edge short of a real track. Detailed routing has
  not been run on it.
- The moves of run f5 lengthen the wires of the top's scan chains through
  the feedthrough flops, since the chains were stitched before the move.
  Shift timing was not checked.
- The trials used the part-r3 views, without a clock tree in the
  partitions.
