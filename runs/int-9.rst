.. =============================================================================
.. int-9.rst  Layouts and sign-off with the write-back path
.. =============================================================================

=====================================================
int-9  Layouts and sign-off with the write-back path
=====================================================

1 Changes
=========

Every cache now writes back a line every 2 cycles (finding R48). The DRAM
port grants write-back headers ahead of their data into three line slots,
and a read waits there only for a granted write-back of its own line. Every
cache keeps three victim lines, a load register in which the line is
corrected whole and a send queue of two. The partitions' outlines are held
at their area limits, at which the bank is placed at 63.5% and the root at
63.9%. The bank is that of run part-b18 and the root that of part-r15 (run
wb-2), both from the flow of commit 123e59b, and the top was placed and
routed on their routed views by the same flow at four threads.

2 Top layout
============

The top routed with no router violation. The flow's final report meets
setup at SS with +3.9 ps, against -37.0 ps in run int-8, and hold at FF with
+11.6 ps. The north-band path from u_root's fw_tags into u_bank0's lk_tags,
the worst of int-8, now meets.

3 Flat timing
=============

``make flat-timing`` timed the four sessions with the partitions' SRAM
derates. The worst path at SS lies inside every bank, from
u_write_buffer.entry_way into rs_tags, and the worst at FF inside the root,
from data macro 6's rd_out[207] over 316 um of unbuffered wire into
decide_column. Every port group of every copy meets in both modes and at
both corners, where four missed in run int-8.

===================  ===========  ==========  ===========  ==========
Figure               func, SS     func, FF    shift, SS    shift, FF
===================  ===========  ==========  ===========  ==========
Setup, whole design  -149.1 ps    -35.1 ps    +134.9 ps    +410.5 ps
Hold, whole design   +12.9 ps     +10.1 ps    +12.9 ps     +10.1 ps
===================  ===========  ==========  ===========  ==========

4 Whole sign-off runs
=====================

``signoff run signoff/LEVEL.toml --record`` ran on the committed int-9
layouts and hand-off views (commit f632d68), the bank and the root side by
side at four jobs each, then the top at ten jobs beside the CI check. The
figures are compared with the last whole run of each level in the
following table.

===============================  ================  ================  ================
Figure                           Bank              Root              Top
===============================  ================  ================  ================
Verdict                          FAIL, 26 passed   FAIL, 27 passed   OPEN, 26 passed
Setup at SS                      -149.1 ps, 2,860  -72.2 ps, 1,711   +8.6 ps
                                 endpoints         endpoints         (-40.0 ps in
                                 (-84.7 ps in      (-39.7 ps in      int-8)
                                 int-8)            int-8)
Hold at FF                       +9.3 ps           +6.1 ps           +4.4 ps
Static drop                      0.81%             0.77%             2.62% (VDD)
Power                            106.7 mW          88.6 mW           516.3 mW
Time                             63 min            47 min            92 min
===============================  ================  ================  ================

The bank ended SIGNOFF FAIL with 26 checks passed, gate-level simulation,
drop, DRC, coverage and mutants among them. It failed on items whose
pending rows came only after the run had started: setup at SS (-149.1 ps,
2,860 endpoints), output setup at mq_entry[2] (-9.3 ps), the slew at
u_request.mq_line[13]'s D input (0.386 ns against 0.32 ns), the port skew
at its write-back buffer (48.5 ps at SS against 41.7 ps) and the clock slew
at TT (73.2 ps on 8 pins)::

  fail port_skew/func/SS/clk: 0.048532 ns (at most 0.041665), u_writeback.data_valid$_DFF_P_/CLK at 0.4173, mean 0.3688; 11 of 683 port registers over
  fail slew/func/TT: 73.168 ps (at most 60), u_writeback.queue_tail$_DFFE_PP_/CLK; 8 of 14759 pins over

The root ended SIGNOFF FAIL with 27 checks passed. Its setup at TT and FF
(-25.0 and -11.8 ps, from data macro 6 into decide_column) got their rows
after the run had started, and its gate-level runs all stopped at time 0 on
the bank's assertion granted_at_head, in a bank left as RTL whose grant
port register and reset began high from the random start::

  fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ttc_bank_writeback.sv:317: Assertion failed in ttc_tb.dut.u_bank1.u_writeback.granted_at_head

The write-back buffers' assertions now start after a reset seen low at six
edges, as no_third_entry does (commit fbd410c, simulation only). The root's
gate-level check then passed 24 of 24 items, and its slack check ended OPEN
on the listed items (``--only gatesim,slack``)::

  PASS  gatesim      24 of 24 items passed, 1113 s

Both partitions were then run whole again with the pending rows of the
first runs, at commit 64f1872 (the testbench's root cases of findings R51
and R52, the case for the root's write-back survivor and the assertion
change among its commits since the layouts). The root ended SIGNOFF OPEN
with 28 checks passed, gate-level simulation among them, open on setup
alone, in 59 minutes. The bank's second run stopped with a crash of the
sign-off command when the machine's disk filled, during its DRC and mutant
checks. Before that it had passed 23 checks, gate-level simulation, drop
and routing among them, and its electrical, slack and clock checks had
ended open on their listed rows. It gave no verdict and was not repeated.

The top ended SIGNOFF OPEN with 26 checks passed, gate-level simulation,
mutants, coverage, LVS, clocks, electrical and the ten goals among them,
the three line-rate goals at 2.00 cycles included. Its open items are the
partition views' minimum periods (-149.1 ps at SS at u_bank0's clk pin,
-48.2 and -35.1 ps at TT and FF at u_root's), the drop on its 'tool:' rows
(2.62% and 2.43%; the project's own analysis reads 1.44% and 1.45% with a
16 um pad at each bump, ``make ir-spread``), DRC and the level check. DRC
found 382 markers of M4.W.3 in its 550 windows, on the 'tool:' row; the
578 marker edges that its report gives all lie inside the tag macros of
u_bank0, u_bank1 and u_bank2::

  fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (518.69, 324.62) in ttc, ...

Both 'tool:' rows were tried again with sign-off 1.6d and gave the same
cause.

5 Not run
=========

The top's whole run was not repeated after the partitions' second runs, so
its level check still reads their first verdicts. The nested-pin case and the integration figures of pins and
clock arrivals were not run on these layouts.
