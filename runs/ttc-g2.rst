.. =============================================================================
.. ttc-g2.rst  M8 straps across the partition row
.. =============================================================================

==========================================
ttc-g2  M8 straps across the partition row
==========================================

1 Question
==========

Run ir-1 showed that the top's drop with the partitions' currents drawn
along their pins stays far over the top's 1.5% share (4.23% on VDD and
6.63% on VSS, points at the bumps), because over the partitions the top has
M8 only as pieces in the channels. The M9 straps between two bumped straps,
and the partition edges, are then fed sideways through the partitions'
0.288 um M6 pins. This trial adds M8 straps over the partitions.

2 Change
========

The grid change stands behind the flow variable ``TTC_PARTITION_M8`` in
``flow/ttc/config.mk``, which is 0 by default. With it at 0 the grid
builder and the channel hook draw the same 289,087 supply shapes and vias
as the int-6 top, shape for shape, on the int-6 floorplan.

The partitions' M6 supply pins come in pairs, VSS 0.384 um under VDD, one
pair every 5.4 um. A 1.6 um M8 strap centred on one pin would cover the
other net's pin of the pair and its stacks, so each strap rests on one edge
of a pin instead: a VDD strap on the lower edge of a VDD pin, a VSS strap
on the upper edge of the VSS pin one pair higher. Each strap then covers
the stacks of its own pin row and stays 0.10 to 0.14 um from the other
net's stack pads beside it, which the M8 spacing table allows for pads
shorter than 1.8 um. Two straps of one net are 10.8 um apart, VDD and VSS
2.104 um apart edge to edge, above the 1.0 um that M8 asks between wide
wires.

With the variable at 1:

- ``pdn.tcl`` puts the core grid's M8 straps on these tracks
  (``ttc_m8_tracks`` in ``geometry.tcl``), so their pieces in the channels
  and at both ends of the row lie exactly on the new straps. The partition
  stacks from M9 to M6 keep their rules.
- ``channel_grid.tcl`` draws no bridges, since the pieces in the channels
  now lie on straps that cross the row, and still adds its stacks from M5
  to M8 along each piece (608 a net).
- ``partition_grid.tcl`` draws 32 straps a net across the die on the
  tracks inside the partition row, and joins each to every M9 strap of its
  net that it crosses. Where a partition stack stands at the crossing, its
  two rows of V8 cuts lie at one edge of the strap, and a shorter copy of
  the grid builder's M8 to M9 via (11 of 14 rows, cut pitch 0.114 um) fills
  the rest of the crossing one cut pitch away. Elsewhere the full 14 by 14
  via goes in, and crossings that the grid builder has joined already are
  left as they are. The hook stops on any M8 shape of the other net within
  0.04 um of a strap.

The grid builder was tried first with the M8 straps in the partitions'
macro grid and an M8 to M9 connection there. It then dropped every stack
onto the partitions' pins under a strap, and with an M6 to M8 connection
added it drew a via of 120 x 0.288 um along each pin, which would close M7
over the partitions. The straps and their vias are therefore drawn by the
hook.

The hook reports the following on the floorplan of ttc-g2b:

::

  Partition grid: VDD straps 32             Partition grid: VSS straps 32
  Partition grid: VDD vias beside stacks 1920
  Partition grid: VSS vias beside stacks 1860
  Partition grid: VDD full vias 64          Partition grid: VSS full vias 156
  Partition grid: VDD crossings already joined 160
  Partition grid: VSS crossings already joined 96

3 Runs
======

The top was synthesized and laid out from this branch with
``TTC_PARTITION_M8=1`` at four threads, on the partition views and layouts
of the int-6 build (bank of run part-b12, root of run part-r14). Trial
ttc-g2a (commit c652340) drew the straps from the west edge of B0 to the
east edge of B3. Trial ttc-g2b (commit 6276a98) draws them across the die,
so that they also meet the bumped M9 straps beside B0 and B3 and the pieces
at both ends of the row. Both trials place the same, and the int-6 top
(flow of commit 079ef76, same sources) is the reference.

The drop was read with ``make ir-spread`` and ``make ir-lumped``, at points
and with ``IR_PAD=16``, with the top's cells at the power of the whole
sign-off run of the int-6 top in progress at the time (25.77 mW) and each
partition at the power of its recorded run (100.971 mW a bank, 85.142 mW
the root). The trials' repair and filler cells carry other names than the
int-6 top's. Instances of the trials that the power table does not name draw
nothing: 3,918 cells with 0.83 mW in the int-6 top, besides fillers and
taps.

4 Results
=========

The figures of the int-6 top and of both trials are compared in the
following table. Slack and router violations are the flow's final report
on extracted wires, as ``make layout-check-ttc`` reads them, and the drop
is the stand-in's worst point.

==========================================  ===============  ===============  ===============
Figure                                      int-6            ttc-g2a          ttc-g2b
==========================================  ===============  ===============  ===============
Router violations                           0                0                0
Worst setup, both corners (ps)              +1.3             +7.7             +7.7
Worst hold, both corners (ps)               +10.4            +10.8            +10.8
Drop, spread, points, VDD                   4.23% (29.6 mV)  2.53% (17.7 mV)  2.53% (17.7 mV)
Drop, spread, points, VSS                   6.63% (46.4 mV)  2.67% (18.7 mV)  2.40% (16.8 mV)
Drop, spread, 16 um pads, VDD               3.36% (23.5 mV)  1.46% (10.2 mV)  1.46% (10.2 mV)
Drop, spread, 16 um pads, VSS               4.69% (32.9 mV)  1.49% (10.4 mV)  1.49% (10.4 mV)
Drop, lumped, points, VDD                   6.53% (45.7 mV)  3.42% (23.9 mV)  3.42% (23.9 mV)
Drop, lumped, points, VSS                   6.55% (45.8 mV)  3.46% (24.2 mV)  3.27% (22.9 mV)
Drop, lumped, 16 um pads, VDD               5.81% (40.7 mV)  2.62% (18.3 mV)  2.62% (18.3 mV)
Drop, lumped, 16 um pads, VSS               5.50% (38.5 mV)  2.39% (16.7 mV)  2.37% (16.6 mV)
==========================================  ===============  ===============  ===============

The project's layout check reads ttc-g2b as follows:

::

  PASS     layout_ttc_drc  0 left after the repair step, 0 router DRC violations before it
  PASS     layout_ttc_setup  worst setup slack 7.7 ps (both corners)
  PASS     layout_ttc_hold  worst hold slack 10.8 ps (both corners)
  PASS     layout_ttc_vias  0 via names defined otherwise in a partition

The worst points of the spread model move off the partitions:

::

  DROP spread VDD 2.53% 17.7 mV at FILLER_307_7223 VDD M1 392.2560 85.0500 (117 feed points, limit 1.50%) FAIL
  DROP spread VSS 2.40% 16.8 mV at FILLER_761_9671 VSS M1 524.4480 207.9000 (112 feed points, limit 1.50%) FAIL

``signoff run signoff/ttc.toml --only grid,routing`` passes both checks on
both trials. Every supply pin is on its net, both nets have a way in and no
pin or shape is cut off, and the router's checker, run afresh with the
supply wires included, finds no violation or short. On ttc-g2b:

::

  PASS  grid         7 of 7 items passed, 206 s
  PASS  routing      6 of 6 items passed, 736 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

5 Cause of what remains
=======================

The partitions are now fed from every M9 strap. In ttc-g2b no pin tap of a
partition reads more than 13.6 mV on VDD or 11.7 mV on VSS, against 29.6
and 46.4 mV in the int-6 top, where the worst taps stood at the edges of B2
and at the outer edges of B0 and B3. ttc-g2a left those outer edges on
their M6 pins, since its straps ended inside B0 and B3, and read 18.7 mV at
the east edge of B3.

The worst cells are now those of the channels beside B2, at the
feedthrough repeater clusters. In the int-6 top the bridges tied each
channel piece to the nearest bumped M9 strap, and the piece carried only
the channel's current. On the new straps the channel shares its M8 with
the partitions, whose edges beside it sit at about 13 mV, and the
channel's stacks from M5 to M8 add about 5 mV at a cluster. The worst VDD
cell of the channel between the root and B2 rose from 11.6 to 17.7 mV, and
that of the south band from 6.0 to 8.2 mV (VSS 4.6 to 7.5 mV).

With 16 um pads the spread model meets the 1.5% share on both rails, with
0.3 mV and 0.1 mV to spare. Sign-off feeds each bump at one point and draws
each partition's current at the middle of each pin, as the lumped model at
points does, and that model still reads 3.42% and 3.27%.

6 Not checked
=============

Sign-off's DRC and LVS of the top were not run on either trial, nor was
the flow's KLayout deck on the supply shapes, so the M8 rules at the strap
edges beside the other net's stack pads and at the shorter vias are checked
only by the router's checker. Sign-off's own drop analysis was not run
either, since it needs a simulated workload on the trial's netlist, so the
drop figures are the stand-in's. The timing figures are the flow's, and
sign-off's slack was not read. The partitions were not built again. The
change is a trial and is not part of main's layouts.
