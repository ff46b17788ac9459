.. =============================================================================
.. part-b10.rst  Bank with the tag macro grid, second trial
.. =============================================================================

=================================================
part-b10  Bank with the tag macro grid, retried
=================================================

1 Purpose
=========

The bank's static drop (1.85% VDD and 1.88% VSS against the partition's
1.0% share, runs int-2 and part-ir1) lies at the tag macros, whose supply
current reaches them through a few narrow M5 straps. The tag macro grid of
run part-ir1 brings the drop there to about 0.5% (analysis outside
sign-off), but the bank's detailed route did not converge with it at the
time. Since then the bank's floorplan has taken the north-edge chains and
the routed input hold (runs part-s1 and part-b9), so the grid was tried
again on the flow of main at commit aa34118, with ``TTC_TAG_GRID = 1`` in
the bank's settings and nothing else changed.

2 Result
========

The bank was built from its synthesized netlist at 4 threads with
``make place-ttc_bank final-ttc_bank``. Placement and the clock tree went
as in run part-b9 (setup +2.8 ps on the placement estimate after the tree),
but global routing left 6,772 tracks of overflow above the least that the
routes held and nine gcell edges short of free tracks, all in the central
column near (86.6, 128.8) um. The detailed route then ended with router
markers::

  route_repair: 110 markers left after finish_route
  worst slack max -209.2
  worst slack min 2.0
  route_repair: 52 markers left at the end

The final report stopped in extraction on 76 shorts between nets, so no
sign-off run was possible. The figures are compared below in ps with the
baseline bank of run part-b9.

==============================  ==============  ==============
Item                            part-b9         part-b10
==============================  ==============  ==============
Setup, placement after tree     met             +2.8
Setup, flow after routing       -187.5          -209.2
Hold, flow after routing        +10             +2.0
Router markers left             0               52
Extraction and final report     passed          stopped
==============================  ==============  ==============

3 Conclusion
============

The straps over the tag macros take no tracks in the central column, but
they change the placement, and the central column of this placement did
not route. Two trials of the tag macro grid in the bank (part-ir1 and this
one) have failed detailed routing, so the bank keeps the common macro grid
and its drop stays a listed miss. The root keeps the tag grid, which it
routes with.

Not run: sign-off of this layout (no parasitics could be written) and the
drop analysis of the routed bank.
