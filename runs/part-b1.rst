=================================================
part-b1  Clock trees of both partitions
=================================================

1 Run
=====

Both partitions were placed from the RTL of commit 9557dfb with the flow of
commit 51c13c7 (bank +10.9 ps, root -9.2 ps placed) and taken through the
clock tree step with ``make cts-ttc_bank`` and ``make cts-ttc_root``, side by
side at four threads each. The step takes about 2 minutes in each partition,
half of it in the repair after the tree.

2 Tree
======

The first tree took the buffers that the tree builder picks by itself, which
were RVT. Its insertion delay was 426 to 432 ps in the bank at the slow
corner, eight levels deep. With an LVT buffer list it fell to 356 to 361 ps
(bank) and 366 to 380 ps (root). The 5% derates act on the whole insertion
delay of a port path, since sign-off counts its budgets from a reference
register, so every 100 ps of insertion costs about 10 ps on every port.

The builder's skew bound is 25 ps and its slew target 60 ps at the
registers. It reports 4.5 ps (bank) and 14.8 ps (root) of skew, and the
timer, with derates on both edges, 56 and 70 ps.

The registers behind the clock gates came out within 9 ps of the ungated
registers' mean in the root and the bank, measured on the first 16 registers
of each gate. One root gate of the history table was 8.5 ps late, and the
best tap found for it gained 1.8 ps.

3 Macro clocks
==============

The first attempt hung each macro's clock pin on an existing tree net near
the pin. The macro pin's 25 fF and branches of up to 120 um made the
registers on those nets late, and the repair after the tree met -103 ps of
hold on the scan paths beside them (4,217 hold buffers in the bank) and
ended at -105 ps of setup.

Each macro now gets a BUFx4 of its own beside its clock pin. Its input is
moved among the inputs of the tree's buffers, with a timed try for each,
until the macro pin lies 40 ps ahead of the ungated registers' mean. A second
pass sets each macro again, because the branches of the later ones load the
taps of the earlier ones. The lead reached at the slow corner is listed in
the following table.

==================  ==================  ==================
Macro               ttc_bank (ps)       ttc_root (ps)
==================  ==================  ==================
check               42.3                30.6
tag 0 to 3          62.3 to 62.8        39.4 to 51.3
data 0 to 7         21.2 to 65.1        35.7 to 45.1
==================  ==================  ==================

The bank's tag macros sit at the north end of the east column, where the
nearest taps are either too early or too late. Its figures stay loose.

4 Results
=========

The trunk nets of the tree (45 in the bank, 171 in the root) take double
spacing on M4 to M6. A first rule with double width as well was written by
the router as tapers at the least width, without the rule's spacing, on
2,891 um of trunk in the 52% trial bank (part-b3), since the vias under such
wires cannot be as wide. With spacing alone 11 um stayed tapered. The
figures after the repair that follows the tree are listed in the following
table, on wires estimated from placement.

==============================  ============  ============
Quantity                        ttc_bank      ttc_root
==============================  ============  ============
Clock buffers                   382           916
Hold buffers                    2,270         1,933
Cells                           78,535        57,498
Utilization                     63.9%         63.9%
WNS (ps)                        -20.3         -9.7
TNS (ps)                        -48.4         -17.6
Hold WNS, both corners (ps)     +10.2         +10.0
==============================  ============  ============

The worst paths are port paths. The bank's starts at ``mq_credit`` and ends
at ``u_request.credits[1]``, and the root's runs from
``u_write_buffer.pending_data[1][132]``, the last register of scan chain 0,
to ``scan_out[0]`` through eight repeaters, since the chain ends far from its
port.

::

  mq_credit (in)  ->  u_request.credits[1]$_DFF_P_/D              -20.3
  u_write_buffer.pending_data[1][132]$_DFF_P_  ->  scan_out[0]     -9.7

The figures in the table come from the final run with double spacing. With
double width the bank read -22.6 ps and -5.5 ps of hold, which appeared when
the rule changed the trunks' estimated wires.

5 Open
======

Global routing fails on both partitions (part-b2), so nothing here was timed
on routes. The port register rule of sign-off was not checked, and the
clock slew at the typical corner was not read.
