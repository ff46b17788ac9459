.. =============================================================================
.. int-7.rst  M8 straps over the partitions and the bank's tag grid
.. =============================================================================

==============================================================
int-7  M8 straps over the partitions and the bank's tag grid
==============================================================

1 Changes
=========

Three changes of the grid are built into every level here:

- The top's M8 straps cross the partition row on the partitions' pin rows
  (``TTC_PARTITION_M8``, now 1 in ``flow/ttc/config.mk``), as in trial
  ttc-g2, in place of the channel bridges.
- The top's M9 straps are centred on the bump sites. The grid builder takes
  a strap's offset to its centre line, and ``flow/ttc/pdn.tcl`` took half a
  strap width off it, so every bump lay on a strap's edge.
- Sign-off feeds each bump along the 16 um of strap under its pad, at
  points 2 um apart (``scripts/bump_sources.py`` writes
  ``signoff/ttc_sources.toml``), in place of one point at the bump's
  centre.

The bank is that of run part-b14, with its tag macros' own grid at 2.7 um,
and the root that of run part-r14. The top was synthesized, placed and
routed on their routed views with the flow of commit ab28a68 at four
threads, and the hand-off text views were written again (commit 0159389).
The final DEFs have SHA-256 a1d61323... (bank), cac76295... (root) and
f910e243... (top).

Before the bank was rebuilt, the same top flow ran on the bank of run
part-b12 (trial ttc-g3, commit ad864e4). Its figures are given where they
were the first.

2 Top drop
==========

Sign-off's drop at the top is listed in the following table for each way
of feeding the bumps, with the partitions' currents of their own runs.

===================================  ================  ================
Sign-off's drop at the top           VDD               VSS
===================================  ================  ================
int-6, a point a bump                6.53% (45.7 mV)   6.56% (45.9 mV)
ttc-g3, a point a bump               3.43% (24.0 mV)   3.32% (23.3 mV)
ttc-g3, 16 um pads                   2.60% (18.2 mV)   2.42% (17.0 mV)
int-7, 16 um pads (whole run)        2.59% (18.1 mV)   2.42% (16.9 mV)
===================================  ================  ================

Every worst point is a partition's terminal (u_bank1 at 208.251,
203.937 um on VDD and u_bank3 at 593.595, 203.553 um on VSS), where the
analysis joins the partition to the grid and draws its current at the
middle of each pin strip. The project's analysis reads the same grid with
the current drawn along the pins:

===================================  ================  ================
Project's analysis                   VDD               VSS
===================================  ================  ================
ttc-g3, lumped, a point a bump       3.43% (24.0 mV)   3.32% (23.2 mV)
ttc-g3, lumped, 16 um pads           2.63% (18.4 mV)   2.42% (16.9 mV)
ttc-g3, spread, a point a bump       2.52% (17.6 mV)   2.36% (16.5 mV)
ttc-g3, spread, 16 um pads           1.38% (9.6 mV)    1.46% (10.2 mV)
===================================  ================  ================

The lumped model gives sign-off's figures again, and the spread model with
16 um pads meets the top's 1.5% share on both rails. Its worst points are
a feedthrough repeater in the channel between the root and B2 (524.3,
86.1 um) and a filler beside it (524.2, 207.4 um). The top's drop rows in
``signoff/pending`` are therefore marked 'tool:', with the spread figure
beside them.

The spread model's figures on the int-7 top, with the top's cells at the
power of its whole run and each partition at the power of its own run
(100.836 mW a bank, 85.203 mW the root), are these:

===================================  ================  ================
Project's analysis, int-7            VDD               VSS
===================================  ================  ================
lumped, a point a bump               3.42% (24.0 mV)   3.31% (23.2 mV)
lumped, 16 um pads                   2.62% (18.4 mV)   2.42% (16.9 mV)
spread, a point a bump               2.51% (17.6 mV)   2.40% (16.8 mV)
spread, 16 um pads                   1.39% (9.7 mV)    1.49% (10.5 mV)
===================================  ================  ================

The VSS figure meets the share by 0.01%. With one feed point at each bump
the spread model misses the share by about 1%, so the stand-in's pass rests
on the pad, whose size the specification now states (section 9).

3 Bank
======

The whole sign-off run of the part-b14 bank (``--record -j 4``) ended::

  SIGNOFF OPEN ttc_bank (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
  fail setup/func/SS: -0.09531 ns (at least 0), s3_op[70]$_DFF_P_/QN to rs_tags[2]$_DFF_P_/D; 2517 of 29811 endpoints miss, by 104.9 ns in all

Drop, DRC, LVS, gate-level simulation, clocks, mutants and the rest pass,
and setup is the only open item. Against run so-b4 (the bank of part-b12)
setup went from -136.2 to -95.3 ps and the drop from 1.85% to 0.81%.

4 Flat timing
=============

``make flat-timing`` on the int-7 layouts gave setup -98.1 ps at SS in func
inside u_bank0 (from its ECC injection register inject_bit[1] into a data
macro's write data) and hold +10.0 ps at FF. Every port group of every copy
meets setup and hold, the least by 5.5 ps (the miss queue outputs of
u_bank1 at SS). In mode shift the worst setup is +107.1 ps and the worst
hold +10.0 ps.
