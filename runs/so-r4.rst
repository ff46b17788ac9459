.. =============================================================================
.. so-r4.rst  Whole sign-off of the root, int-6 layout
.. =============================================================================

=========================================
so-r4  Whole sign-off of the int-6 root
=========================================

1 Run
=====

``signoff run signoff/ttc_root.toml --record -j 4`` ran on the root of run
int-6 (run part-r14, with the macro branch buffers of the tree script, flow
of commit 079ef76), with the hand-off views of that run in place, at commit
2c8cbd3. It wrote the root's figures to ``runs/signoff.csv``. The top's
whole run and two layout runs went on beside it.

2 Results
=========

The run ended in SIGNOFF OPEN after 61 minutes: 28 checks passed, and only
slack stayed open on its pending row. Nothing failed. The checks are listed
below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
lock         pass      2 of 2
design       pass      14 of 14
rtl          pass      7 of 7
bench        pass      15 of 15
coverage     pass      100% of lines, 99.7% of branches
mutants      pass      26 of 30 and 17 of 20 in control, on the testbench
                       of commit 2c8cbd3
equiv        pass      6 of 6
crossings    pass      2 of 2
gatesim      pass      24 of 24
lvs          pass      7 of 7
drc          pass      3 of 3, no judged marker in 77 windows
routing      pass      6 of 6
electrical   pass      13 of 13
clocks       pass      10 of 10, port skew 19.0 ps at most (FF), clock slew
                       40.9 ps at TT
ir           pass      0.36% (VDD) and 0.34% (VSS) against 1.0%
sdc          pass      20 of 20
power        pass      3 of 3, 85.2 mW at TT on the workload
slack        open      35 of 36, setup at SS
===========  ========  =====================================================

The open item is that of run part-r14::

  fail setup/func/SS: -0.039654 ns (at least 0), decide_pass[45]$_DFFE_PP_/QN to u_write_buffer.pending_check[233]$_DFF_P_/D; 934 of 26901 endpoints miss, by 12.5 ns in all

Hold met at every corner, the least by 7.9 ps. The port skew item, open in
run so-r3, passes at every corner.

3 Not run
=========

The mutants check ran on the testbench before the cases for the root's
survivors were added (commit e9964c0), which catch 29 of 30 in their own
draw.
