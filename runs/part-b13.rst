.. =============================================================================
.. part-b13.rst  Bank macro branches buffered at their trunks
.. =============================================================================

======================================================
part-b13  Bank macro branches buffered at their trunks
======================================================

1 Cause
=======

The routed bank of run part-b12 was timed again at SS on its own extracted
wires with propagated clocks (-138.4 ps, 2,901 endpoints over). The
registers' mean clock arrival is 396.1 ps on the late edge and 343.2 ps on
the early edge. Every one of the 13 macro buffers joins a trunk net of the
third level, by a branch of 44 to 140 um:

=================  ==================================================
Trunk net          Macro branches (length in um)
=================  ==================================================
clknet_3_4_0_clk   check (80), data 7 (140), data 6 (44), data 5 (92)
clknet_3_5_0_clk   tag 3 (52), data 4 (53), data 0 (72)
clknet_3_0_0_clk   tags 2, 1 and 0 (82, 75, 70)
clknet_3_3_0_clk   data 3 (90), data 1 (138)
clknet_3_1_0_clk   data 2 (86)
=================  ==================================================

The launch registers of the worst paths do sit under these nets. Of the
2,901 endpoints, 1,416 start under clknet_3_5_0_clk and 1,287 under
clknet_3_4_0_clk. They are late by little, however. The injection registers
clock 4.0 to 8.2 ps after the mean and s3_op[70] 6.6 ps after it, against
47.4 ps for the root's decide_pass[45] in run part-r13. The registers below
each of the five nets are on average between 8.5 ps before and 4.0 ps after
the mean. The larger term lies at the capture end. Of the failing
endpoints, 1,738 are the data macros' write data (wd_in), and the macros
clock 23 to 59 ps ahead of the registers on the early edge where 40 ps is
aimed. The worst path has both terms::

  inject_tag$_DFFE_PP_/QN to u_storage.g_data[2].u_data.u_macro/wd_in[140]
  launch +8.2 ps after the mean (clknet_3_5_0_clk), capture 59.3 ps ahead (clknet_3_1_0_clk), slack -138.4 ps

The s3_op into rs_tags class has both registers under clknet_3_4_0_clk, so
the load on that net reaches launch and capture alike and is taken out by
the common path pessimism removal.

2 Change
========

A level that sets ``TTC_MACRO_BRANCHES_ALL`` had every macro branch
buffered at the driver of its trunk net (``flow/common/post_cts.tcl``,
commit c3aa30a), in place of only those above late port registers. That
takes the branches' wire off the trunks and moves the macros later, toward
the registers. Only the bank set it, so the root's flow and DEF were left
as they were. The bank was built again from synthesis at four threads. Its
placement is that of run part-b12 (same SHA-1 of ``3_place.def``).

The tree script buffered all 13 branches::

  port registers: 684, latest +20.2 ps, 0 over 25.0 ps after the mean 397.7 ps (slow)
  port registers after 13 macro branches buffered: latest +6.3 ps after the mean 387.2 ps (slow)

Data macros 7 and 1, on the 140 um branches, then clocked 3.2 and 3.6 ps
after the registers on the placement estimate, and the others 21 to 42 ps
ahead of them. Before repair at the tree 174 endpoints missed, against 870
in run part-b12, and the repair inserted 2,527 hold buffers (2,660 before).

3 Results
=========

The layout did not complete. Detailed routing stopped after 32 minutes
with 34 violations (run part-b12 reached 0 in 8.5), in a patch of M5 and
M6 at x 80 to 100 um and y 130 to 150 um of the logic column, away from
the 13 new buffers. The routed repair could not mend them and undid four
of its six rounds::

  Routed: setup slack -203.692, total -196233.087, hold slack -42.864, pins at or over limits 32.
  Round 4 kept: setup slack -163.743, total -188625.972, hold slack 1.786, pins at or over limits 5.
  Round 6 undone: it brought violations, or lost a check that was met: setup slack -147.261, ...; violations of design rules, antennas, connections 32 0 45.
  route_repair: 31 markers left at the end

The slew ECO then stopped, since extraction keeps no parasitics on a
layout with shorts (``46 faults of the layout``). The figures are listed
below in ps against run part-b12.

=================================  ==============  ==============
Item                               part-b12        part-b13
=================================  ==============  ==============
Estimate before tree repair        -331.7          -323.7
Endpoints over, same               870             174
After the tree script's repair     +2.8            +0.2
Global route                       -308.6          -294.1
Global route TNS                   -366,412        -295,606
Global route hold                  +2.3            -12.0
Routed, before repair              -197.7          -203.7
Routed repair, kept                -138.4          -163.7
Routed repair, best undone         \-              -147.3
Router markers left                0               31
Setup func SS, sign-off            -136.2          not run
=================================  ==============  ==============

Even the undone rounds end 9 ps short of run part-b12, so the branch
buffers gain the bank nothing that routing keeps, besides the router's
failure. The change was taken back in the next commit, and the bank's
pending rows stand as they were.

4 Not run
=========

No final DEF or GDS was written, so sign-off, the layout check and the
final report did not run on this bank, and hold, port skew and clock slew
after routing are not known. The sign-off of the routed bank of run
part-b12 was run again for reference and gave its recorded figures
(setup -136.2 ps at SS, hold +7.3 ps at FF, port skew 20.9, 17.4 and
15.3 ps at SS, TT and FF, clock slew 48.7 ps at TT). The root was not
built, since the change did not reach it.
