=====================================================
ttc-p7  Stacks from M8 to the channel rows' M5 straps
=====================================================

1 Run
=====

Two trials, ttc-p7a and ttc-p7b, rebuilt the top of run int-2 from its
floorplan with ``make place-ttc final-ttc gds-ttc`` at four threads, on the
netlist and partition views of that run. Each changed only the channel grid
hook. Sign-off's drop analysis was run on each routed layout with
``signoff run signoff/ttc.toml --only ir``, and once on the layout of run
int-2 itself. Neither trial is kept, so the committed flow still builds the
grid of run int-2.

2 Cause
=======

Sign-off reads 2.61% on VDD and 2.54% on VSS on the layout of run int-2,
the same figures as that run's own sign-off. The worst cells stand in the
channel between the root and B2, not east of B2:

::

  fail drop/VDD: 2.6111 % (at most 1.5), 18.3 mV at feed_repeater56 (392.202, 207.09)
  fail drop/VSS: 2.5413 % (at most 1.5), 17.8 mV at feed_repeater44 (395.28, 205.2)

The worst VDD cell of run ttc-p6 (feed_repeater46 at 391.932, 206.55 um)
stands at the same place. The two layouts' grids in that channel are alike.
Each has 34 M8 tracks of each net, 18 of its VDD tracks bridged (19 in
run ttc-p6) and the same 34 stacks from M8 to M5 of each net. Each repeater row holds
the same number of repeaters within a few cells in every 40 um of height.
The M9 straps of run int-2 lie 0.864 um further east, with their bump
sites, because the banks grew by 0.432 um. The flow's own drop analysis,
which uses the default activity, reads 1.39% on run int-2 against 1.58% on
run ttc-p6, so the grid is not the cause. The difference lies in the current
that sign-off gives the repeaters. On run int-2 the workload toggles the
feedthrough's data at 0.5 a cycle, and the 1,635 repeaters draw 7.6 mW of
the top's 25.7 mW. The power files of run ttc-p6's sign-off were not kept,
so its repeater current could not be compared.

Most of the drop lies below M8. The grid builder joins each M8 track in a
channel to only one M5 strap of its net, by a stack of two cuts in each of
V5, V6 and V7 (about 14 ohm). Sign-off's current file shows these values
near the worst cell:

=====================================  =========
Branch                                 Current
=====================================  =========
Worst stack from M8 to M5              0.61 mA
Worst M5 strap segment (0.12 um wide)  0.49 mA
=====================================  =========

That is about 8.6 mV in the stack and 4 to 5 mV along M5, against 10.5 mV
for the top's whole share.

3 Trials
========

Trial ttc-p7a put an extra M8 piece of each net halfway between the tracks,
1.6 um wide and 0.9 um from its neighbours, bridged to a bumped M9 strap
where clear. Every track then got a stack at every full-height M5 strap of
its net in the channel, with the grid builder's own vias. Trial ttc-p7b left
out the extra pieces, ran each existing track across the channel and gave it
the same stacks, with an M6 patch over the two M6 pads of each new stack.

4 Results
=========

The trials are compared with run int-2 in the following table. Slack is the
flow's final report on extracted wires.

=========================================  ======  =========  =========
Figure                                     int-2   ttc-p7a    ttc-p7b
=========================================  ======  =========  =========
New stacks from M8 to M5                   0       409        103
Drop on VDD at sign-off                    2.61%   1.47%      2.12%
Drop on VSS at sign-off                    2.54%   1.50%      2.28%
Router violations                          0       1,095      5
Worst setup at SS (ps)                     +3.6    +0.5       -11.8
Worst hold at FF (ps)                      +10.3   +11.6      -9.0
=========================================  ======  =========  =========

Trial ttc-p7a fails VSS by 0.002 points, at a repeater of the channel east of
B2:

::

  fail drop/VSS: 1.5019 % (at most 1.5), 10.5 mV at feed_repeater1239 (524.34, 84.24)

Its router violations come from the grid, not from signal wiring. The
technology asks 1.0 um between M8 shapes of 1.0 um width or more over a
parallel run of 1.8 um, so the extra pieces stood 0.1 um too close to the
tracks (272 violations). Each new stack's two M6 pads formed a cross
without a patch (818 violations on M6, rule rect only). Five min step
violations arose on VDD tracks at the east edge of the channel east of B2,
at x = 533.32 to 533.504 um, where a track's run across the channel meets the
pieces and vias of its bridge.

Trial ttc-p7b halves the stack current but not enough, since the track
pitch stays at 10 um:

::

  fail drop/VDD: 2.1226 % (at most 1.5), 14.9 mV at feed_repeater149 (391.878, 207.63)
  fail drop/VSS: 2.2794 % (at most 1.5), 16 mV at feed_repeater612 (524.34, 83.16)

It also keeps the five min step violations. Its setup and hold
are missed by 11.8 ps and 9.0 ps. The placements of these runs differ
from one another, so that part of the loss may not come from the change.

5 Open
======

- A fix that keeps the extra pieces needs pieces of at most 1.4 um, with
  stack and M8 to M9 vias of a matching M8 size, and M6 patches as in trial
  ttc-p7b. The min step at the bridges' east ends needs each track's run
  to end flush with its bridge. With pieces narrower than in trial ttc-p7a,
  VSS east of B2 would still be at its limit, so more cuts are needed
  there.
- Whether the flow repeats one placement exactly from run to run was not
  checked, so the slack of trial ttc-p7b can't be charged to the change.
- Neither trial ran the slack, electrical, placement or routing checks of
  sign-off, nor drc or lvs.
