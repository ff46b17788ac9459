.. =============================================================================
.. ttc-g1.rst  Channel grid without short M8 edges, and its drop
.. =============================================================================

=============================================================
ttc-g1  Channel grid without short M8 edges, and its drop
=============================================================

1 Run
=====

The top was built with ``make layouts`` at four threads in two trials,
ttc-g1a on commit ae3323e and ttc-g1b on commit 336ce0e, each followed by
``signoff run signoff/ttc.toml --only ir`` on its routed layout. Both trials
took the partition layouts of run rel-1 (commit 7947414), since the top's
own sources have not changed since that commit, so the figures compare
with run rel-1 directly. The partitions of commit 72c1926 were built first,
and the root stopped in global routing with congestion (GRT-0116, 48,344
tracks of overflow, the worst spot at 177% near (30.8, 82.1) um). That
failure lies outside the top's grid and was not pursued here.

The flow's KLayout deck was also run on the supply shapes of M5 to M9 of
the whole die, taken from each final DEF, to read the grid's own markers
without the 550-window sample of sign-off's drc check. ttc-g1b was built
before two comments of the hook were reworded and one bound was written
out as a loop, which gives the same counts on the same floorplan.

2 Cause
=======

2.1 Short M8 edges
------------------

The four M8.L.1 markers of run rel-1 stand at the east end of two bridges
in the channel east of B2. Each bridge is stretched along its M8 track to
the bumped VDD strap at x = 531.904 to 533.504 um, and there it meets the
M8 pad of a stack from B3's M6 pin to M9, 0.168 x 0.26 um at x = 533.32 to
533.488 um, which the bridge covers only in part:

================  ==================  ==================  =================
Track (y, um)     Pad (y, um)         Edges left          Length
================  ==================  ==================  =================
143.06 to 144.66  144.407 to 144.667  pad stands out      7 nm
                                      above the track
193.06 to 194.66  193.007 to 193.267  bridge end past     16 nm
                                      the pad
================  ==================  ==================  =================

The hook checked only the other net's shapes along a stretch, so a pad of
the bridge's own net was taken in however it lay. The deck finds six such
edges on the whole die of run rel-1 (the sign-off run drew 550 of 2,747
windows and saw four), and seven bridges of that grid touch such a pad.

2.2 Drop at the channel repeaters
---------------------------------

The drop map of run rel-1 along the channel between the root and B2 has
three peaks, at y = 80, 205 and 325 um, with 1 to 3 mV between them. The
workload's current of the channel has the same three peaks. The feedthrough
repeaters stand in three clusters under their pins, each drawing about
1.2 mW in 30 um of the channel, and the rest of the channel draws almost
nothing.

In each cluster the current climbs from the M5 straps to M8 through the grid
builder's only stack on each track, two cuts in each of V5, V6 and V7
(14.1 ohm at sign-off's 11.8, 8.2 and 8.2 ohm a cut). On ttc-g1a the stack
at (393.96, 203.82) um carried 0.64 mA, 9.1 mV of the 15.7 mV at the worst
repeater. The grid builder's M8 piece in the channel runs only from its M9
via to the first M5 strap of its net, so the net's other straps in the
channel get no stack.

A second cause was looked at first: 46 of the 136 channel tracks had no
bridge, because a stack pad of the other net stands inside the track over
the partition, where a pair of the partition's M6 supply pins runs under it.
Trial ttc-g1a bridged them all, which took the drop only from 2.61% to
2.24%, so the stacks are the larger part.

3 Fix
=====

The bridges are drawn by ``flow/ttc/channel_grid.tcl`` after the grid
builder. Three changes were made, one commit each.

- A bridge takes in every pad of its own net that it would cover only in
  part, at least 50 nm beyond the track where the pad stands out by less, and
  reaches past a pad that ends near the bridge's end. A bridge is joined to
  its strap through stack cuts only where they lie inside it, else by its
  own via.
- A bridge narrows beside each pad of the other net to the wider free part of
  its track, 0.2 um clear of the pad, with every step at least 50 nm. All
  136 tracks are then bridged, 46 of them with a narrowed part.
- Each bridge runs across the whole channel, and the grid builder's stack
  from M5 to M8 is repeated along the track at the rail pitch of 0.27 um,
  five in each 1.6 um track, at every full-height M5 strap of the net. The
  copies use the grid builder's own vias and M6 patches, with the M8 pad of
  the top via cut to 0.4 um so that it stays inside the track. Two M6 tracks
  pass between neighbouring copies, and M6 and M7 stay free between the
  straps. The hook adds 646 VDD and 816 VSS stacks.

The hook reports the following on the floorplan of ttc-g1b:

::

  Channel grid: VDD bridges 68        Channel grid: VSS bridges 68
  Channel grid: VDD necked 16         Channel grid: VSS necked 30
  Channel grid: VDD bulged 8          Channel grid: VSS bulged 8
  Channel grid: VDD vias 43           Channel grid: VSS vias 44
  Channel grid: VDD on stacks 25      Channel grid: VSS on stacks 24
  Channel grid: VDD stacks added 646  Channel grid: VSS stacks added 816

4 Results
=========

The figures of run rel-1 and of both trials are compared in the following
table. Slack and router violations are the flow's final report on extracted
wires unless marked as sign-off's, the drop is sign-off's, and the markers
are the deck's on the supply shapes of the whole die.

==========================================  =========  =========  =========
Figure                                      rel-1      ttc-g1a    ttc-g1b
==========================================  =========  =========  =========
Channel tracks bridged                      90 of 136  136        136
Stacks from M5 to M8 added in the channels  0          0          1,462
M8.L.1 markers (M8 edges under 40 nm)       6          0          0
Router violations                           0          0          0
Global route overflow, final (tracks)       54         54         101
Worst setup at SS (ps)                      +3.6       +4.6       +1.8
Worst hold (ps)                             +10.3      +10.3      +10.1
Worst setup at SS, sign-off (ps)            +17.1      not run    +10.2
Worst hold at FF, sign-off (ps)             +9.6       not run    +9.5
Drop on VDD at sign-off                     2.61%      2.24%      1.30%
Drop on VSS at sign-off                     2.54%      2.03%      1.42%
Worst channel stack current, VDD (mA)       0.62       0.64       0.18
==========================================  =========  =========  =========

The project's layout check reads the flow's final report of ttc-g1b as
follows (``make layout-check-ttc``):

::

  PASS     layout_ttc_drc  0 left after the repair step, 0 router DRC violations before it
  PASS     layout_ttc_setup  worst setup slack 1.8 ps (both corners)
  PASS     layout_ttc_hold  worst hold slack 10.1 ps (both corners)

Sign-off's drop analysis on ttc-g1b passes on both rails, and the worst VDD
cell is now in the south band, not in a channel:

::

  pass drop/VDD 1.2966 % (at most 1.5), 9.08 mV at _36007_ (462.996, 31.05)
  pass drop/VSS 1.4156 % (at most 1.5), 9.91 mV at feed_repeater1263 (524.34, 83.16)
  fail pending/drop/VDD nothing fails under the pending row ttc:ir:drop/VDD: remove the row
  fail pending/drop/VSS nothing fails under the pending row ttc:ir:drop/VSS: remove the row

The two rows of the drop leave the pending list. VSS keeps 0.6 mV of margin
at a repeater of the channel east of B2.

The deck's other markers on the supply shapes are of classes that stock
blocks break too and that sign-off does not judge: M8.S.7 (46) and M8.S.8
(141, against 79 in run rel-1), where a narrowed bridge passes 0.2 um from a
pad of the other net, and the via rules V5.M6.AUX.2, V6.M7.AUX.2 and
V7.M8.AUX.2, which grow with the number of stacks. The nearby M8.S.8
markers of run rel-1 at x = 507 to 533 um are of that class too. No VDD
shape of M5 to M9 overlaps a VSS shape.

``signoff run signoff/ttc.toml --only slack,electrical`` on ttc-g1b passes
the electrical check (13 of 13 items) and every slack item but the two
minimum-period items of the pending list, which the bank's view sets:

::

  PASS  electrical   13 of 13 items passed, 299 s
  OPEN  slack        34 of 36 items passed, 299 s
          fail min_period/func/SS: -0.26272 ns (at least 0), u_bank0/clk; 5 of 5 endpoints miss
          fail min_period/func/TT: -0.035753 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
  figures: period_ns=0.8333 setup_slack_ns=0.010222 hold_slack_ns=0.009493

``--only grid,routing`` on ttc-g1b passes both checks: every supply pin is
on its net, both nets have a way in and no pin or shape is cut off, and the
router's checker, run afresh with the supply wires included, finds no marker,
open or short:

::

  PASS  grid         7 of 7 items passed, 145 s
  PASS  routing      6 of 6 items passed, 401 s

``--only lvs`` on ttc-g1b passes too, with the GDS's metal and vias, the
new via of the copies included, traced to every pin:

::

  PASS  lvs          7 of 7 items passed, 1445 s

The placement of ttc-g1a repeats that of run rel-1, with the same global
route overflow and feedthrough figures. The placement of ttc-g1b differs
from it: global routing ends with 101 tracks of overflow against 54, the feedthrough's worst slew on global
routes is 264.2 ps against 233.1 ps (320 ps allowed), and the final setup
slack is +1.8 ps against +3.6 ps. At sign-off the setup margin falls from
+17.1 ps to +10.2 ps, and hold is +9.5 ps against +9.6 ps.

5 Not run and open
==================

- Sign-off's drc check on ttc-g1b was started and then stopped after
  26 of its 550 windows, all in the two bands, since at about 14 windows in
  five minutes it would have run for over three hours. It gave no verdict,
  so the M8.L.1 row stays on the pending list. The grid's own shapes were
  checked by the deck on the whole die instead (section 4), which leaves
  the signal wiring around the new stacks unchecked by the deck; the router
  reports no violation there.
- No sign-off check but the drop analysis was run on ttc-g1a. The first
  lvs run on ttc-g1b stopped when the disk ran full and was run again.
- The committed hand-off views of the top (``views/ttc``) were not written
  again from the new layout, so sign-off's rebuilt check was not run.
- The partitions were not rebuilt on this branch. Both trials used the
  layouts of run rel-1, and the root of commit 72c1926 did not route
  (section 1).
- The VSS drop keeps only 0.08 points of margin, at the repeater cluster
  near y = 83 um in the channel east of B2. More copies there would need
  stacks on the rails between the M8 tracks, which was not tried.
