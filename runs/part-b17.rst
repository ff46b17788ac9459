.. =============================================================================
.. part-b17.rst  Bank placement density after the drain fix
.. =============================================================================

====================================================
part-b17  Bank placement density after the drain fix
====================================================

1 Cause
=======

The bank's RTL took two small fixes (commits ccdffa4 and 87f47dd): the write
buffer holds a drain while a write of the entry's set that was admitted as a
merge is at edge 9, and a write whose half comes from the write buffer counts
every poisoned column of the half. Built with the flow of run part-b14
(density 0.60), the new netlist placed with about the same estimates, but
global routing started with 39,957 tracks of overflow against 24,661 for
the part-b14 placement, most of it in the central column between the middle
data macros. After the repair the incremental route left 42,005, the last
incremental call rerouted every net, and that route ended with gcell edges
short of tracks, which stops the flow (run part-b15)::

  [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 176% near (88.9, 147.1) um.
    With 21905 tracks over 115% and 642 gcell edges short of free tracks (0.6 tracks a crowded gcell), it is unlikely to close
  [WARNING GRT-1285] 5308 nets must cross the edge of the area from (33.6, 129.4) to (88.9, 182.4) um,
    but at these settings the router counts 4767 tracks across it, so the route can't finish.
  [ERROR GRT-0232] Routing congestion too high.

The overflow of the report after the repair, summed in bins of 20 um by
40 um, doubled in the hottest bin (x 60 to 80 um, y 120 to 160 um) from
4,301 to 8,125 tracks. The placement of this netlist is the cause, not the
change itself, which adds a few gates.

2 Change
========

Two runs from the same netlist, side by side at four threads each:

- part-b16: the router goes on past a soft overflow (``-allow_congestion``
  in ``GLOBAL_ROUTE_ARGS``), density 0.60.
- part-b17: the same, and a placement density of 0.55, which spreads the
  logic further, as the root has done since run part-r10.

Part-b17 is taken into the bank's settings (commit 26a7935).

3 Results
=========

Slack is the flow's report at SS (setup) and FF (hold).

===================================  ==============  ==============  ==============
Figure                               part-b15        part-b16        part-b17
===================================  ==============  ==============  ==============
Density                              0.60            0.60            0.55
Global route, last report            21,905 tracks   21,044 tracks   10,656 tracks
                                     over 115%, 642  over 115%, 4    over 115%, no
                                     edges short     edges short     edge short
Setup at SS, global route            -226.4 ps       -240.8 ps       -181.3 ps
Router violations, first pass        not routed      70,889          47,487
Router violations, last              not routed      2,105 after 10  0 after 10
                                                     iterations,     iterations
                                                     unrouted nets
Setup at SS, final                   not reached     not reached     -91.8 ps
Total negative slack at SS, final    not reached     not reached     -94.5 ns
Hold at FF, final                    not reached     not reached     +10.0 ps
Design area, utilization             not reached     not reached     27,420 um2, 67%
===================================  ==============  ==============  ==============

Part-b17 is better than part-b14 at every stage: -181.3 against -260.6 ps
at global route and -91.8 against -103.1 ps at the end. The worst path at
the end runs from s3_op into rs_tags, as before. The bank places 95,303
standard cells without taps (``scripts/cell_count.py``). Its sign-off run
is recorded in run int-8.

4 Not checked
=============

The density was not tried between 0.55 and 0.60 or below 0.55.
