.. =============================================================================
.. so-b2.rst  Whole sign-off of the bank, int-2 layout
.. =============================================================================

===========================================
so-b2  Whole sign-off of the int-2 bank
===========================================

1 Run
=====

``signoff run signoff/ttc_bank.toml --record -j 4`` ran on the bank that
``.ci/run`` built in a fresh clone of commit 6e2ee77 (the layout of run
int-2), with the hand-off views of commit 1f88636 in place. It is the
bank's first whole run since so-b1 and the first with ``--record``. The
root and the top had no whole run this time.

2 Results
=========

The run ended in SIGNOFF FAIL after about 55 minutes: 25 checks passed,
gatesim and record failed, ir and slack stayed open, and lock, frozen,
antenna, levels and faults had nothing to judge. Its checks are listed
below.

===========  ========  =====================================================
Check        Outcome   Detail
===========  ========  =====================================================
design       pass      14 of 14
rtl          pass      7 of 7
bench        pass      15 of 15
coverage     pass      3 of 3
equiv        pass      6 of 6, with scan_en at 0 and scan_out left out
lvs          pass      7 of 7, metal and vias traced to the cells' pins
drc          pass      3 of 3
routing      pass      6 of 6
electrical   pass      13 of 13
clocks, sdc  pass      10 of 10 and 20 of 20
slack        open      28 of 36; every miss on the pending list
ir           open      1.85% (VDD) and 1.88% (VSS) against 1.0%
gatesim      fail      12 of 24; every run from a random start (seed 2)
mutants      pass      2 of 2
record       fail      the figures were written, but the pending row of the
                       record check was still listed
===========  ========  =====================================================

The slack items are those of the partial run of int-2: setup at SS
-252.4 ps (inject_bit[1] into a data macro's write data, 2,094 endpoints),
the scan_in and scan_out paths in mode func, and shift hold at the input
port registers (up to -6.9 ps at FF). Run part-s1 met the port paths on a
bank of its own.

The gate-level runs from a zero start pass. Every run from a random start
stops at the same assertion::

  %Error: ttc_wb_station.sv:57: Assertion failed in ttc_tb.dut.u_station_east.one_input

The assertion sits in the top's write-back station, which the bank's bench
instantiates. It waits for the station's first reset, so both of its inputs
were valid after that reset, with the bank's gate netlist started from
random register values. The cause has not been read yet: a register of the
final netlist that the reset does not reach, or a bench input that is not
held through the reset, would both give this. The write-back station check
of CI starts from all ones and passes, so it does not cover a random start.
The miss stands in the pending list.

The record check wrote the run's 18 figures to ``runs/signoff.csv``, which
is committed, and failed only because the pending row that said no record
existed was still listed. That row is gone.
