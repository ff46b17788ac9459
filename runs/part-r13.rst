.. =============================================================================
.. part-r13.rst  Root with its lost-set flags
.. =============================================================================

=========================================
part-r13  Root with its lost-set flags
=========================================

1 Change
========

The root's RTL took the lost-set flags of finding R20 (commit db0e3a2,
an RTL change after the freeze). Synthesis gave 46,635 cells with 12,120
registers, against 46,759 and 12,038 before. The root was laid out again
from synthesis by the flow of run part-r12 (slew ECO included).

2 Routing
=========

At the root's placement density of 0.55 the global route left 22,365 tracks
over 115% of what detailed routing can fill, against 9,381 for the int-4
root, and the detailed route stopped with 12,926 violations, most of them
on M3 and M5 in the central column between the south macros (x 30 to
80 um, y 40 to 120 um). The router's log lines are quoted in the README
of ``tools/``.

The placement statistics of both roots were alike (41.3% of the free area
filled, the same overflow curve), so the flags themselves add little. The
root was already close to its routing limit, and the small change of the
netlist moved its placement onto the wrong side of it. Two lower densities
were placed and globally routed, each from the same synthesis:

==========  ==================  ==================  =========================
Density     Tracks over 115%    Setup at global     Outcome
                                route (ps)
==========  ==================  ==================  =========================
0.55        22,365              -299.1              detailed route failed
0.50        5,897               -295.2              routed, 0 markers
0.45        17,657              -327.5              not routed
==========  ==================  ==================  =========================

The result does not fall steadily with density, so 0.50 is taken as the
one measured point that routes, not as a trend. The flow now places the root
at 0.50 (commit fe39fa9).

3 Results
=========

Partial sign-off (``--only slack,electrical,clocks``) read the routed root.
The figures are listed below in ps against the int-4 root (runs so-r2 and
part-r12). A dash marks an item that passes.

==============================  ==============  ==============
Item                            int-4 + ECO     part-r13
==============================  ==============  ==============
Setup func SS                   -97.7           -121.6
Endpoints over, func SS         2,208           2,230
Hold, every mode                \-              \-
Electrical                      \-              \-
Flow setup SS, final report     -105.0          -127.9
Flow hold FF, final report      +10.4           +10.1
Router markers left             0               0
==============================  ==============  ==============

The worst path is new. It runs from the decision station into the forward
valid register::

  fail setup/func/SS: -0.12156 ns (at least 0), decide_pass[45]$_DFFE_PP_/QN to fw_valid$_DFF_P_/D; 2230 of 26901 endpoints miss, by 120.5 ns in all

The read station into the data macros' write data follows at -112.5 ps and
the write-back's syndrome at -110.8 ps. The root's setup is 24 ps worse
than before the flags. The change of RTL and the lower density were not
measured apart.

The only electrical failure left was the pending row of the int-4 root's
two slew pins, which the ECO stage mended and which can go. The ECO stage
found no pin over the slew limit on this root.

4 Not run
=========

Drop, DRC, LVS, gate-level simulation and the whole sign-off were not run
on this root.
