.. =============================================================================
.. so-r3.rst  Whole sign-off of the root, int-5 layout
.. =============================================================================

=========================================
so-r3  Whole sign-off of the int-5 root
=========================================

1 Run
=====

``signoff run signoff/ttc_root.toml --record -j 6`` ran on the root of run
int-5 (run part-r13, with the lost-set flags of finding R20, flow of commit
fe39fa9), with the hand-off views of that run in place, at commit b8a428d.
It wrote the root's figures to ``runs/signoff.csv``.

2 Results
=========

The run ended in SIGNOFF OPEN after 35 minutes: 27 checks passed, and
slack and clocks stayed open on their pending rows. Nothing failed. The
checks are listed below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
lock         pass      2 of 2
design       pass      14 of 14
rtl          pass      7 of 7
bench        pass      15 of 15
coverage     pass      3 of 3
mutants      pass      2 of 2
equiv        pass      6 of 6
crossings    pass      2 of 2
gatesim      pass      24 of 24, on the RTL with the lost-set flags
lvs          pass      7 of 7
drc          pass      3 of 3
routing      pass      6 of 6
electrical   pass      13 of 13
ir           pass      0.35% (VDD) and 0.45% (VSS) against 1.0%
sdc          pass      20 of 20
power        pass      3 of 3, 85.1 mW at TT on the workload
slack        open      35 of 36, setup at SS
clocks       open      7 of 10, port skew in func at SS, TT and FF
===========  ========  =====================================================

The open items are those of run part-r13::

  fail port_skew/func/SS/clk: 0.046934 ns (at most 0.041665), u_miss.mq_line[8]$_DFFE_PP_/CLK at 0.4677, mean 0.4208; 21 of 717 port registers over

Hold met at every corner, the least by 4.7 ps.

3 Not run
=========

The int-5 top had no whole run.
