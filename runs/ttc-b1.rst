==============================================
ttc-b1  Top clock tree, routing and GDS
==============================================

1 Setup
=======

The top was taken from its placed database through the clock tree, global
and detailed routing, the final report and the GDS by ``make route-ttc``,
``make final-ttc`` and ``make gds-ttc``, at four threads, on the
partitions' placed views (no clock tree, no GDS) of commit 8ecc1c3. The
partitions' cells are empty in this GDS. Setup is read at the slow corner
and hold at the fast one, at the clock tree on estimated wires, on the
global routes, and on the extracted wires of the routed top.

2 Causes and fixes
==================

**Partition clock load.** A view written from a placed partition puts every
register's clock pin on ``clk``, 4.8 pF in a bank. The first tree drove it
from one buffer at 6.1 ns of slew and balanced the whole top to that pin
(latency 1.6 to 2.1 ns, 507 ps of skew). The top now reads copies of the
slow and fast views whose ``clk`` load over 100 fF is that of a tree's
root buffer (2.3 fF). A routed view keeps its own value.

**Mirrored banks.** The global route stopped at pin access: 818 M3 pins of
B0 and B1 had no access point. The bank's M3 and M5 tracks are offset by a
quarter pitch (0.009 of 0.036 um, 0.012 of 0.048 um), so a mirrored bank
has its M3 pins half a track off the top's grid wherever its M5 pins are
on it, and no shift of the instance serves both. All five partitions are
now placed R0. B0 and B1 then present their pins in the same order as B2
and B3 rather than mirrored toward the root.

**M7 over B2.** Of the 294 overflowing gcell edges of run ttc-p1, 288 lay
in three gcell columns over B2 (x = 405.8, 426.9 and 490.8 um), full
height, each with two crossing bits against a capacity of one. A column
holds about nine M7 tracks, and the grid's via pads close most of them in
these three. The pins stand on the two free tracks, and the stock 25%
reserve cut the capacity to one. M7 has no cell pins at the top and over
the row carries only straight crossing wires, so the global route takes it
at full capacity. The three columns then route clean.

**Overflow after repair.** The incremental updates of the global-route
stage after repair left 42 edges over the adjusted capacity, all in the
south band under the root and B2, and all with free tracks. A full route of
the repaired design, which the detailed router then follows, leaves 6.

3 Results
=========

The stages of this run are compared with the placed top of run ttc-p1 in
the following table.

=================================  ========  ========  ========  ========
Figure                             ttc-p1    Tree      Global    Routed
                                   placed              routes    (final)
=================================  ========  ========  ========  ========
Setup WNS, slow (ps)               -33.4     +3.5      +25.5     +36.0
Setup TNS (ps)                     -36.8     0.0       0.0       0.0
Hold WNS, fast (ps)                +1.7      +10.0     +8.2      +8.4
Gcell edges over capacity          294       -         6         6
Router DRC violations              -         -         -         0
Standard cells                     36,586    40,362    49,681    49,681
Utilization (%)                    79        78.6      78.9      78.9
=================================  ========  ========  ========  ========

The placed figures of ttc-p1 were taken with ideal clocks. The final slack
is read with the committed constraints again, so that the port budgets
count from the routed tree. The tree added 7,311 hold buffers and the
global-route repair 1,793 more. On an earlier tree of this series,
counted by load, about 4,400 padded scan links between registers of
differently gated branches and about 600 the inputs of the feedthrough and
the DRAM port.

The clk tree reaches the top's 9,871 registers and the five partition pins
with 434 to 468 ps of latency and 34 ps of skew; cfg_clk has 188 ps and
1 ps. The spread of the port registers about the mean arrival is given
below.

======  ========================  ========================  ==================
Corner  clk port registers (ps)   cfg_clk registers (ps)    Partition pins (ps)
======  ========================  ========================  ==================
slow    -15.0 to +17.8            -0.5 to +0.3              -6.3 to +12.4
fast    -28.9 to +32.1            -0.5 to +0.3              -24.1 to -1.1
======  ========================  ========================  ==================

The stage times were 27 s (tree), 22 s (global route), 19 s (detailed
route), 10 s (final report) and 12 s (GDS).

4 Trial not kept
================

The crossing bits of the feedthrough break the slow corner's 320 ps slew
limit at the second stage's D pin: 74 bits, worst 384 ps
(``u_feedthrough.out_data[138]``). A trial with INVx11 drivers in place of
INVx6 (run ttc-b2, same flow otherwise) placed differently and ended with
65 bits over the limit, worst 494 ps, and a tree skew of 43 ps. The INVx6
drivers were kept.

5 Open points
=============

- 74 feedthrough bits break the slew limit, which the sign-off check
  electrical counts. Their wire is the 340 um of unbuffered M7 over B2.
- 6 gcell edges remain over the adjusted capacity (none short of a track),
  so the flow is not yet free of overflow before detailed routing.
- At the fast corner the clk port registers spread to +32.1 ps, above
  30 ps and below 5% of the period (41.7 ps).
- All figures rest on placed partition views. Timing against the
  partitions' internal insertion delay waits for their routed views.
- The drop that the final report prints (1.04% VDD, 0.86% VSS) is fed over
  every M9 strap and with default activity, not at the bumps.
- No sign-off run was made on this layout.

The picture is ``ttc_routed.png``.
