==================================================================
part-b5  Partitions routed at 62% after the read station change
==================================================================

1 Change
========

Global routing at 62% had failed in the central column (part-b2), where
every data macro sent its 256 read bits into one band of word registers.
Two changes of commit 2f06202 keep those words near their macros.

- Every data macro has a 256-bit word register of its own, and the words
  are selected among the ways within each half before the two halves meet.
  The bank gains 1,024 flip-flops. The root's way-selected word is formed
  in the same order.
- The first half of every way stands in the north part of its macro column
  and the second half in the south part, so that the words of one half meet
  on one side of the check macro.

The busiest cut of the placed bank, counted from the pins of each net,
fell from 3,193 nets (y = 158.5 um, before) to 2,725 (y = 125 um, after).
Macro read nets across the middle of the stack fell from 1,021 to 580 to
668. Both partitions were then taken through detailed routing at 62% with
``make BUILD=... place-LEVEL grt-LEVEL`` and the route stage, in three
trials that differ in the rows' distance from the macro sides, and once at
56% to size what a lower utilization would buy.

2 Results
=========

The figures of each trial are listed below. Slack is at SS in ps, on global
routes from the flow's estimate and after the routed repair step on
extracted wires. Router violations are those left by the detailed route and
those left after the repair step's own marker mending.

=========================  ========  ========  ========  ========  ========  ========
Quantity                   b5 bank   b5 root   b6 bank   b6 root   b7 bank   b7 root
=========================  ========  ========  ========  ========  ========  ========
Utilization target         62%       62%       62%       62%       56%       56%
Row distance to macros     2.16 um   2.16 um   4.32 um   4.32 um   4.32 um   4.32 um
Core width (um)            120.15    107.24    120.15    107.24    133.00    118.75
WNS after the tree         -21.8     -94.3     -34.3     -20.3     +0.2      -11.2
Peak of DRT capacity       146%      144%      142%      143%      137%      <115%
Edges short of tracks      1         0         0         0         0         0
WNS on global routes       -246.4    -423.7    -264.6    -344.2    -192.0    -164.9
Router violations left     87        54        0         7,501     0         0
After marker mending       17        0         0         n/a       0         0
WNS routed, repaired       -160.0    -408.1    -129.4    n/a       -103.8    -93.4
Hold routed, repaired      +2.9      +10.1     +10.0     n/a       +10.0     +10.0
=========================  ========  ========  ========  ========  ========  ========

In trial b5 the violations lay on M5, M6 and V5 along the pin edges of the
middle macros (the check macro at x = 34 um, y = 155 to 172 um, and data
macro 5 at x = 88 um, y = 130 to 150 um). Rows 4.32 um from the macro sides
cleared them in the bank (b6). The root's central column is 12 um narrower,
and there the wider lane left too little room for cells. The router gave up
after five rounds, so the root keeps 2.16 um.

3 Timing
========

The root's routed paths at 62% run long detours. The write data from the
write buffer to data macro 0 travels 564 um of wire between points 40 um
apart, and the decision station's paths to ``fw_valid``, ``rr_valid`` and
the write buffer's check bits carry 270 to 460 ps of wire. At 56% the same
netlist routes to -93.4 ps. The bank's worst routed paths at 62% are the
``ecc_inject`` port to its register (305 um apart), the write data to the
data macros (150 to 300 um from ``s3_op`` and ``inject_column``, with the
macro clocks 40 to 95 ps early), the miss table's install and eviction
fields from the write buffer, and the flow's timing of ``scan_in`` and
``scan_out`` at the functional period.

4 Decision
==========

The committed flow keeps 62% in both partitions, with rows 4.32 um from the
macros in the bank and 2.16 um in the root. Both route without a router
violation there. Setup misses by about 130 ps in the bank and 410 ps in the
root, which the closure work has to recover. Trial b7 shows that a 56%
outline would take the root to about -93 ps. The 56% outlines were trials
only and are not committed.
