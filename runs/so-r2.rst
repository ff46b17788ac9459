.. =============================================================================
.. so-r2.rst  Whole sign-off of the root, int-4 layout
.. =============================================================================

=========================================
so-r2  Whole sign-off of the int-4 root
=========================================

1 Run
=====

``signoff run signoff/ttc_root.toml --record -j 4`` ran on the root of run
int-4 (build d of run part-r11, flow of commit 1fe6d2c), with the hand-off
views of that run in place, at commit 958f9fe. It is the root's first whole
run since so-r1 and wrote the root's figures to ``runs/signoff.csv``.

2 Results
=========

The run ended in SIGNOFF OPEN after 36 minutes: 27 checks passed, and slack
and electrical stayed open on their pending rows. Frozen, antenna, levels,
faults and record had nothing to judge. The checks are listed below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
design       pass      14 of 14
rtl          pass      7 of 7
bench        pass      15 of 15
coverage     pass      3 of 3
mutants      pass      2 of 2
equiv        pass      6 of 6
crossings    pass      2 of 2
gatesim      pass      24 of 24
lvs          pass      7 of 7
drc          pass      3 of 3
routing      pass      6 of 6
clocks       pass      10 of 10, port skew 24.1 ps at SS (limit 41.7)
ir           pass      0.39% (VDD) and 0.32% (VSS) against 1.0%
sdc          pass      20 of 20
electrical   open      7 of 13, slew of two data pins in every mode and
                       corner
slack        open      35 of 36, setup at SS
===========  ========  =====================================================

The open items are those of run part-r11::

  fail setup/func/SS: -0.097602 ns (at least 0), read_pass[49]$_DFFE_PP_/QN to u_macros.g_data[6].u_data.u_macro/wd_in[206]; 2208 of 26737 endpoints miss, by 100.5 ns in all
  fail slew/func/SS: 2 pins over; worst _067896_/A2 0.5096 ns (at most 0.32), _067896_/A3 0.5096 ns (at most 0.32)

Hold met at every corner, the least by 6.8 ps. The slew miss was mended by
the ECO stage of run part-r12.

3 Not run
=========

The whole run read the int-4 root, whose RTL predates the root's lost-set
flags. The bank and the top had no whole run in this run.
