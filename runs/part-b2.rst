==========================================================
part-b2  Global routing of both partitions at 62%
==========================================================

1 Run
=====

The clock tree databases of part-b1 were routed globally with
``make grt-ttc_bank`` and ``make grt-ttc_root`` on M2 to M6, with the stock
reserve of a quarter of the tracks on every layer. Neither partition routes.
The router judges the cuts through the logic column too narrow, stops with
GRT-0116 after 16 to 19 of its 30 rounds and leaves only a failed database.

::

  bank  Overflow 64648 tracks (M3 26962, M5 24299, M6 11014), 603 gcell edges short of free tracks
        26% of the die asks for more than detailed routing can fill, up to 187% near (84.4, 141.4) um
        3205 nets must cross the cut at y = 158.5 um across the whole width, against 2726 tracks
  root  Overflow 57897 tracks (M3 19729, M5 18510, M6 14224), 2215 gcell edges short of free tracks
        27% of the die asks for more than detailed routing can fill, up to 207% near (75.2, 114.0) um
        4147 nets must cross the edges of (33.6, 109.4) to (75.2, 144.2) um, against 3403 tracks

With congestion allowed the router goes on and ends with 6 (bank) and 49
(root) gcell edges short of free tracks, up to 158% and 152% of what
detailed routing can fill. The router rates such a die as closing in one
case in four on this kit.

2 Cause
=======

The overflow lies in the logic column between the two macro columns, 38 um
wide in the bank. Vertical overflow covers x = 30 to 90 um and y = 60 to
200 um, and horizontal overflow the pin edges of both macro columns. Of the
600 nets that most often cross crowded gcells between y = 100 and 200 um in
the bank, 235 are macro read data and most of the others are the repeaters
and gates behind them.

The registers that take the macro words are listed in the following table,
with their placed spread in y (10th to 90th percentile).

==========================  =========  ===================
Registers                   Count      y (um)
==========================  =========  ===================
``s2_word``                 1,024      131 to 179
``s2_check``                256        181 to 189
``s3_word``                 512        105 to 127
``u_write_buffer.entry``    1,024      49 to 86
``u_fill.buffer_data``      2,048      7 to 38
==========================  =========  ===================

All eight data macros, which stand from y = 51 to 290 um, send their 256
read bits into the band of ``s2_word``, and the write data of each half is
one net per bit to four macros in both columns (``ttc_bank_storage``). The
fill and write buffers that drive it sit in the south third. Every
horizontal cut through the column therefore carries over 3,000 wide-bus
nets, against about 2,700 vertical tracks on M3 and M5 in the bank's width.

3 Trials
========

Each trial below changed one thing on the bank and was judged at global
routing with congestion allowed, except the one without reserves, which ran
in the flow. Placement and reserves do not move the figures. The outline
does.

==================================  ==========  ==========  ==============
Bank trial                          Over DRT    Peak        Edges short
==================================  ==========  ==========  ==============
62%, as placed                      23%         158%        6
Place density 0.45                  31%         153%        0
Routability target 0.8, swell 5     23%         158%        13
No reserve on M3 to M6              28%         156%        176 (stopped)
57% outline, core 127.1 um wide     19%         141%        0
52% outline, core 139.3 um wide     14%         131%        0
==================================  ==========  ==========  ==============

The placer's own estimate stayed at 1.47 times the vertical capacity in the
worst 5% of the die for densities 0.45 and 0.60. With the bank's stock
reserve its overflow fell from 64,648 tracks at 62% to 25,508 at 57% and
5,866 at 52%.

Timing on the congested routes shows the detours. The bank at 62%, routed
with congestion allowed and repaired by the global route step, ended at
-265.7 ps and -104,245 ps with 2,927 more hold buffers. Ten passes of
detailed routing on it left 54,154 violations and unrouted nets after 11
minutes.

4 Decision
==========

Routing stops at the global route until the outline or the floorplan
changes, because the partitions cannot carry their wide buses between the
macro columns on M2 to M6 at 62%. The 52% trial of part-b3 routes. The
choice between a lower utilization target, which the requirements fix at
62%, and a floorplan or datapath change that keeps the macro words and the
write data out of the central column's cuts is open.
