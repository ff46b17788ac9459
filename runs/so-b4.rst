.. =============================================================================
.. so-b4.rst  Whole sign-off of the bank, int-5 layout
.. =============================================================================

=========================================
so-b4  Whole sign-off of the int-5 bank
=========================================

1 Run
=====

``signoff run signoff/ttc_bank.toml --record -j 4`` ran on the bank of run
int-5 (run part-b12, flow of commit fe39fa9), with the hand-off views of
that run in place, at commit 2d8f937. It wrote the bank's figures to
``runs/signoff.csv``. The run started from a working copy with no locked
limits folder beside it, so its lock item compared nothing. CI's lock check
of the same commits passed.

2 Results
=========

The run ended in SIGNOFF OPEN after 67 minutes, beside a CI run: 26 checks
passed, and slack and ir stayed open on their pending rows. Nothing failed.
The checks are listed below.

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
electrical   pass      13 of 13
clocks       pass      10 of 10
sdc          pass      20 of 20
power        pass      3 of 3, 101.0 mW at TT on the workload
slack        open      35 of 36, setup at SS
ir           open      1.85% (VDD) and 1.88% (VSS) against 1.0%
===========  ========  =====================================================

The open items are those of run part-b12 and run so-b2::

  fail setup/func/SS: -0.13617 ns (at least 0), s3_op[70]$_DFF_P_/QN to rs_tags[1]$_DFF_P_/D; 2732 of 29811 endpoints miss, by 163.1 ns in all
  fail drop/VDD: 1.847 % (at most 1), 12.9 mV at u_storage.g_tag[2].u_tag.u_macro (114.343, 272.832)

The port skew and scan_out[1] misses of run so-b3 are gone. Hold met at
every corner, the least by 7.3 ps.

3 Not run
=========

The int-5 root and top had no whole run.
