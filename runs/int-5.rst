.. =============================================================================
.. int-5.rst  Every level with the lost-set flags and the edge fixes
.. =============================================================================

=========================================================
int-5  Every level with the root's lost-set flags
=========================================================

1 Build
=======

The layouts of this run are those that the flow of commit fe39fa9 builds
from the RTL with the root's lost-set flags (commit db0e3a2, finding R20):

- the bank of run part-b12 (leaf balance and chains stitched again),
- the root of run part-r13 (lost-set flags, placement density 0.50, slew
  ECO stage of run part-r12),
- the top, synthesized again and placed and routed on the partitions'
  routed views (``make synth-ttc place-ttc final-ttc gds-ttc``) at 4
  threads.

``make flat-timing`` read the three final netlists, and ``make
handoff-views`` wrote the committed views from these layouts. The top's
final report read +1.2 ps of setup at SS and +10.1 ps of hold at FF.

2 Results
=========

Partial sign-off ran ``signoff run signoff/LEVEL.toml --only
slack,electrical,clocks`` on each routed level with its own output folder.
The figures are listed below in ps against run int-4. A dash marks an item
that passes.

==============================  ==================  ==================
Item                            int-4               int-5
==============================  ==================  ==================
Bank setup func SS              -130.4              -136.2
Bank output setup func SS       -9.6                \- (+7.3)
Bank port skew SS (41.7)        44.4                \- (20.9)
Root setup func SS              -97.6               -121.6
Root data slew, 2 pins          510 (limit 320)     \-
Root port skew SS (41.7)        \- (24.1)           47.0
Top setup func SS               \- (+18.0)          \- (+5.5)
Top minimum period              -141.1 (SS)         -138.5 (SS), -3.4 (TT)
Top hold FF                     \- (+9.7)           \- (+5.8)
Top port skew SS (41.7)         \- (29.7)           \- (24.4)
Hold, every level and mode      \-                  \-
Electrical, every level         root fails          \-
Flat setup func SS              -136.1              -136.8
Flat hold FF                    \- (+10.1)          \- (+10.1)
Least port group setup, flat    +4.0                +4.5
==============================  ==================  ==================

The top passed all 16 clock items and every electrical item. Its slack
group fails only the minimum period that the partitions' views give, now
the bank's at SS and the root's at TT::

  fail min_period/func/SS: -0.13853 ns (at least 0), u_bank0/clk; 5 of 5 endpoints miss
  fail min_period/func/TT: -0.003386 ns (at least 0), u_root/clk; 1 of 1 endpoints miss

The least port group of flat timing is u_bank1's mq output at SS
(+4.5 ps). Every group of every copy meets setup and hold in both modes.

3 Cells
=======

``scripts/cell_count.py`` counted the placed and routed DEFs (taps and fill
left out). The counts are given in the following table.

==============================  ==========  ==========  ==========
Cells                           ttc_bank    ttc_root    ttc top
==============================  ==========  ==========  ==========
Synthesized                     70,330      46,635      29,886
Registers                       13,644      12,120      10,639
Placed                          79,774      55,001      39,868
Routed                          88,913      69,844      60,155
of which timing and slew        14,824      12,513      5,954
repair
of which hold repair            5,421       11,095      19,588
of which port buffers           662         708         2,356
of which clock tree and gates   792         1,569       1,052
==============================  ==========  ==========  ==========

With four bank copies the block places 413,965 cells and routes 485,651.

4 Not run
=========

Drop, DRC, LVS and gate-level simulation were not run on these layouts,
and no level had a whole sign-off run on them. The whole run of the top
(run so-t2) read the int-4 layouts.
