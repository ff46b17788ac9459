.. =============================================================================
.. int-6.rst  Every level with the root of part-r14
.. =============================================================================

===============================================
int-6  Every level with the root of part-r14
===============================================

1 Run
=====

The layouts of run int-5 were built again from a clean build folder with
the flow of commit f6975b2. The root was then replaced by that of run
part-r14 (flow of commit 079ef76, with the macro branch buffers of the tree
script), its views were written again, and the top was synthesized, placed
and routed on them. The hand-off text views in ``views/`` come from these
layouts (commit 2c8cbd3). A fresh clone of commit ff6f5f0 with an empty
HOME then passed all 48 checks of ``.ci/run`` in 53 minutes and built the
same final DEF at all three levels (SHA-256 a1330194... for the bank,
cac76295... for the root and be51863d... for the top).

2 Top
=====

The flow's final report of the top meets setup at +1.3 ps and hold at
+10.4 ps, and ``make layout-check-ttc`` passes. A whole sign-off run of the
top (``--record -j 6``) was stopped by the machine's memory limit while
other runs went on beside it, after these checks had passed: lock, rebuilt,
size, structure, design, equiv, placement, grid, bench, crossings,
coverage, parasitics, electrical, rtl and corners. Its slack check stayed
open on the bank view's minimum period alone::

  fail min_period/func/SS: -0.13853 ns (at least 0), u_bank0/clk; 5 of 5 endpoints miss

Setup met at +11.7 ps at SS and hold at +9.8 ps at FF in its reports. The
root view's minimum period at TT, -3.4 ps in run int-5, now passes.

The remaining checks ran as a partial run (``--only`` macros, power, ir,
lvs, routing, clocks, exceptions, constrained, sdc, gatesim, levels and
goals, ``-j 4``). The results are listed below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
gatesim      pass      24 of 24, on the RTL with the root's lost-set flags
lvs          pass      7 of 7
routing      pass      6 of 6
macros       pass      11 of 11
clocks       pass      16 of 16
power        pass      4 of 4, 514.8 mW with the partitions' own power
ir           open      6.54% (VDD) and 6.56% (VSS) against 1.5%
exceptions   pass      3 of 3
constrained  pass      19 of 19
sdc          pass      23 of 23
levels       open      the bank has no whole run on this build, and the
                       root's (so-r4) is OPEN
goals        error     the partial run measured none of the figures that
                       the goals read, which come from checks it left out
===========  ========  =====================================================

The goals error comes from the choice of checks, since their figures were
measured by the bench, size and floorplan checks of the stopped run. DRC,
mutants and the record were not run on the int-6 top.

3 Drop
======

``make ir-lumped`` and ``make ir-spread`` on the int-6 top, with the power
table of the partial run, gave the figures of run ir-1: 6.53% and 6.55%
with the analysis's own model, 4.23% and 6.63% with the current drawn
along the pins, and 3.36% and 4.69% with a 16 um pad at each bump.

4 Flat timing
=============

``make flat-timing`` on the int-6 layouts gave setup -136.8 ps at SS in
func inside the banks, as in run int-5, and hold +10.0 ps at FF. Every port
group of every copy meets setup and hold, the least by 3.2 ps (the miss
queue outputs of u_bank2 at SS).

5 Not run
=========

DRC of the int-6 top, and a whole run of it that ends with a verdict.
