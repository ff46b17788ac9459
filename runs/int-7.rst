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

5 Top whole run
===============

The whole sign-off run of the int-7 top (``--record -j 4``, beside the
bank's whole run and CI) ended::

  SIGNOFF FAIL ttc (not signed off): 26 passed; failed: drc; open: ir, slack, levels; not applicable: frozen, antenna, faults, record

Setup meets at +13.7 ps at SS (rrb_in_data[374] into the feedthrough's
south stage) and hold at +6.6 ps at FF (dram_rsp_data[329] into the DRAM
port's return register), in both modes. Gate-level simulation (24 of 24),
LVS, clocks, mutants, electrical rules and the rest pass. The open items
are the bank view's minimum period (-103.1 ps at SS), the drop (2.59% and
2.42%, on the 'tool:' rows of section 2) and the level check, since
neither partition is signed off. The power is 514.7 mW. DRC failed::

  fail rule/M4.W.3: 303 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (520.20, 324.62) in ttc, (520.42, 324.62) in ttc, (517.72, 324.62) in ttc and 300 more; stock blocks have none

6 M4.W.3 at the nested tag macros
=================================

The rule marks M4 edges across the track of 48 to 480 nm. The tag grid's
0.216 um M5 straps join the tag macros' 96 nm M4 supply pins by vias of two
rows of cuts (VIARULE M5_M4widePWR0p864), whose M4 pad is 0.216 x 0.096 um
and lies on the pin. All 303 markers lie inside an M4 supply pin of a tag
macro of u_bank0, u_bank1 or u_bank2, read from the macro's LEF at its
placed site. Both partitions' own runs passed DRC. Sign-off draws a black
box's pins only where the level places the macro, so in the partitions'
runs each pad merges with the drawn pin, and at the top, where the macros
sit inside the partitions' cells, the pads stand alone.

``make nested-pin-case`` (``scripts/nested_pin_case.py``) clips the top's
GDS around tag macro 2 of u_bank2 and runs the platform's KLayout deck on
the clip as streamed and with the tag macros' M4 supply pins drawn from
their LEF::

  CASE as_streamed: 288 M4.W.3 markers around tag macro 2 of u_bank2 (503.292 301.272 523.730 313.128)
  CASE with_pins: 0 M4.W.3 markers around tag macro 2 of u_bank2 (503.292 301.272 523.730 313.128)

The item is therefore listed as a 'tool:' row in ``signoff/pending``. The
root's tag grid has used the same via since run part-ir1 (465 of them),
and the top's earlier DRC runs, which check 550 of the die's 2,747 windows,
did not draw a window over a tag macro. A via of one row of cuts, whose pad
is not a multiple of the minimum width, would remove the markers without
the tool's view of the pins, and was not tried.

7 Not run
=========

The top's whole run was not repeated with the DRC row listed, so no run
has read its verdict as OPEN. The root was not built again, and its whole
run so-r4 stands. Sign-off's drop with a point a bump was read on trial
ttc-g3 only.
