.. =============================================================================
.. so-t2.rst  Whole sign-off of the top, int-4 layout
.. =============================================================================

=======================================
so-t2  Whole sign-off of the int-4 top
=======================================

1 Run
=====

``signoff run signoff/ttc.toml --record -j 6`` ran on the top of run int-4
(flow of commit 1fe6d2c) and its merged GDS, with the hand-off views of that
run in place, at commit 958f9fe. Whole runs of the bank (so-b3) and the root
(so-r2) had recorded their power before it, so it is the first run of the
top that counts the partitions' own currents. It wrote the top's figures
to ``runs/signoff.csv``.

2 Results
=========

The run ended in SIGNOFF FAIL after about 125 minutes, most of them in
drc: 27 checks passed, ir failed, and slack and levels stayed open. The
checks are listed below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
design       pass      14 of 14
rtl          pass      6 of 6
bench        pass      16 of 16
coverage     pass      3 of 3
mutants      pass      2 of 2
equiv        pass      6 of 6
crossings    pass      7 of 7
gatesim      pass      24 of 24
lvs          pass      7 of 7, partitions traced to their pins
drc          pass      3 of 3, on 550 of the die's 2,747 windows
routing      pass      6 of 6
electrical   pass      13 of 13
clocks       pass      16 of 16
sdc          pass      23 of 23
power        pass      4 of 4, 513.5 mW with 100.6 mW a bank and 85.3 mW
                       the root from their own runs
ir           fail      6.51% (VDD) and 6.53% (VSS) against 1.5%
slack        open      35 of 36, the views' minimum period at SS
levels       open      neither partition has passed a whole run
===========  ========  =====================================================

The drop fails at the node on which the analysis puts each partition's
whole current, at the partition's centre::

  fail drop/VDD: 6.5074 % (at most 1.5), 45.6 mV at u_bank1 (208.251, 203.937)
  fail drop/VSS: 6.5337 % (at most 1.5), 45.7 mV at u_bank0 (75.195, 203.553)

The analysis's voltage file gives each partition one terminal node on M1 at
its centre (u_bank1 at 0.6544 V, the root at 0.6833 V). With these currents
the top's own cells read up to 15.0 mV (2.1%) on VDD, in the north band at
(460.8, 383.7) um, and 17.8 mV (2.5%) on VSS at clkbuf_0_clk. Run int-4's
partial run, before the partitions' power was recorded, read 1.33% and
1.43%. No analysis with each partition's current spread over its M6 pins
was run, so the share of the figure that the single node makes is not
known, and the top's grid is not shown to be within its share.

Setup at SS met by 18.0 ps and hold at FF by 9.7 ps. The slack group fails
only the minimum period that the bank's view gives (-141.1 ps at SS).

3 Not run
=========

The run read the int-4 layouts, whose RTL predates the root's lost-set
flags. The int-5 top had no whole run.
