.. =============================================================================
.. int-4.rst  Every level with the routed repair and reference changes
.. =============================================================================

===================================================
int-4  Every level after the routed repair changes
===================================================

1 Build
=======

The layouts of this run are those that the flow of commit 1fe6d2c builds.
The bank is the six-round build of run part-b11 and the root build d of
run part-r11, each routed again from its database of run int-3 from the
stage that its settings change. Their GDS and their slow, fast and typical
views were written from the routed databases, and the top was then placed
and routed on those views (``make place-ttc final-ttc gds-ttc``) at 4
threads. ``make handoff-views`` wrote the committed text views from these
layouts. The RTL is that of release 1.0.

Three flow changes reach the top:

- The routed repair reads the top's constraints again on extracted wires
  (``TTC_ROUTED_REFERENCE``), so the port budgets count from the routed
  tree's mean arrival. In run int-3 the reference register of the
  feedthrough's input budget had been chosen after the tree and clocked
  16.5 ps before sign-off's at SS and 14.5 ps at FF, so the flow read the
  inputs' setup 16 ps better than sign-off and padded their hold for
  15 ps that sign-off did not ask. On the routed reference the first
  build's repair (old partitions) downsized 947 cells on these paths and
  met setup, and sign-off read +2.2 ps at SS.
- The routed repair asks 15 ps more hold at the feedthrough outputs
  (``TTC_ROUTED_HOLD``). A first build without it read flat hold 3.6 ps
  short at FF, from the north stage's out_valid to rrb_out_valid, where
  flat timing clocks the north stage about 18 ps earlier than the top's own
  timing on the partitions' views.
- The partitions' repair rounds of runs part-b11 and part-r11.

In this build the routed repair of the top read -14.9 ps of setup and
-4.9 ps of hold on the new reference and margin, resized 8 cells for setup
and inserted 1,896 hold buffers (the worst endpoint rrb_out_data[509]),
and ended at +2.2 ps and +10.1 ps in the final report.

2 Results
=========

Partial sign-off ran ``signoff run signoff/LEVEL.toml --only GROUPS`` on
each routed level with its own output folder, and ``make flat-timing`` ran
on the three final netlists. The figures are listed below in ps, against
run int-3. A dash marks an item that passes.

==============================  ==================  ==================
Item                            int-3               int-4
==============================  ==================  ==================
Bank setup func SS              -167.0              -130.4
Bank output setup func SS       -9.4                -9.6
Bank hold, every mode           \-                  \-
Root setup func SS              -162.9              -97.6
Root hold, every mode           \-                  \-
Root clock slew TT              63.7 (limit 60)     \-
Root data slew, 2 pins          \-                  510 (limit 320)
Top setup func SS               -15.8               \- (+18.0)
Top minimum period SS           -187.5              -141.1
Top hold, every mode            \-                  \- (+9.7)
Electrical, bank and top        \-                  \-
Flat setup func SS              -182.5              -136.1
Flat hold FF                    -4.1                \- (+10.1)
Least port group setup, flat    +32.8               +4.0
Flow setup SS, bank / root /    -187.5 / -172.8 /   -141.1 / -104.9 /
top                             -16.7               +2.2
Router markers left             0                   0 at every level
==============================  ==================  ==================

The groups run were slack and electrical on the bank (run part-b11),
slack, electrical and clocks on the root (run part-r11), and slack,
electrical, clocks and ir on the top. The top passed all 16 clock items,
with a port skew of 29.7 ps at SS against 41.7 ps, and both drop items::

  drop/VDD: 1.3346 % (at most 1.5), 9.34 mV at feed_repeater1076 (524.34, 80.73)
  drop/VSS: 1.4283 % (at most 1.5), 10 mV at feed_repeater1448 (524.34, 83.7)

The top's slack group fails only its minimum period, which its bank view
gives from the bank's own worst path::

  fail min_period/func/SS: -0.14107 ns (at least 0), u_bank0/clk; 5 of 5 endpoints miss

The least port group of flat timing is now u_bank2's mq output at SS
(+4.0 ps); every group of every copy meets setup and hold.

3 Rebuild in CI
===============

``.ci/run`` in a fresh clone of commit 6636a2c with an empty HOME passed
all 48 checks in 36 minutes and built the same final DEF at every level as
this run (same SHA-256). The partitions' routes took 944 s (bank) and
882 s (root) there, with the six repair rounds.

4 Top DRC
=========

``signoff run signoff/ttc.toml --only drc -j 6`` ran on the top's merged GDS
of this run (the partitions' layouts in it) and finished after 96 minutes.
The deck ran its 258 rules on the 550 windows of the die's 2,747 that
sign-off draws, and every judged rule passed, so the four M8 feature
length markers of run rel-1 are gone with the channel grid of run ttc-g1::

  FAIL  drc          3 of 4 items passed, 5769 s
          fail pending/rule/M8.L.1: nothing fails under the pending row ttc:drc:rule/M8.L.1: remove the row
          note: the deck ran on 550 of the die's 2747 windows; --seed draws others
          note: 313830 markers lie in 17 rules that stock blocks break too, and are not judged

The only failure was the stale pending row, which is removed. The GDS
holds every wire, via and pin of the database and the same cells. The
other 2,197 windows were not checked.

5 Not run
=========

The bank had a whole run with --record on this layout (run so-b3). The
root's drop and DRC, the top's LVS and gate-level simulation, and the whole
runs of the root and the top were not run on these layouts.
