.. =============================================================================
.. so-b3.rst  Whole sign-off of the bank, int-4 layout
.. =============================================================================

=========================================
so-b3  Whole sign-off of the int-4 bank
=========================================

1 Run
=====

``signoff run signoff/ttc_bank.toml --record -j 4`` ran on the bank of run
int-4 (the six-round routed repair of run part-b11, flow of commit
1fe6d2c), with the hand-off views of that run in place. It is the bank's
first whole run since so-b2 and wrote the bank's figures to
``runs/signoff.csv``.

2 Results
=========

The run ended in SIGNOFF FAIL after 51 minutes: 26 checks passed, clocks
failed, and slack and ir stayed open on their pending rows. Frozen,
antenna, levels, faults and record had nothing to judge. The checks are
listed below.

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
sdc          pass      20 of 20
clocks       fail      9 of 10, port skew at SS
slack        open      34 of 36, setup at SS and scan_out[1]
ir           open      1.85% (VDD) and 1.88% (VSS) against 1.0%
===========  ========  =====================================================

The new miss is the port skew at SS. Port registers of the input queue
clock up to 44 ps before the mean of the bank's registers::

  fail port_skew/func/SS/clk: 0.044384 ns (at most 0.041665), u_input.input_request[2]$_DFF_P_/CLK at 0.3499, mean 0.3943; 24 of 681 port registers over

The bank passed this check on the int-2 layout (runs so-b2 and rel-1), and
its clocks group had not run since, so it is not known whether the
north-edge chains (run part-s1) or the repair rounds of run part-b11
brought it. It stands as a pending row. The bank's tree has no leaf balance
bound, which brought the root's port skew within its limit (run part-r10).

The slack items are those of run part-b11 (setup at SS -130.4 ps over
2,440 endpoints, scan_out[1] -9.6 ps), and the drop is that of run so-b2,
at tag macro 2. Gate-level simulation now passes from every start, and
the bank's power is 100.6 mW at TT on the workload run.

3 Not run
=========

The root and the top had no whole run on the int-4 layouts.
