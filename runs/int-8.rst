.. =============================================================================
.. int-8.rst  Layouts and sign-off after the write-buffer and ECC fixes
.. =============================================================================

=================================================================
int-8  Layouts and sign-off after the write-buffer and ECC fixes
=================================================================

1 Changes
=========

The RTL of the bank took two fixes (commits ccdffa4 and 87f47dd): a drain
waits while a write of the entry's set that was admitted as a merge is at
edge 9, and a write through the write buffer counts every poisoned column of
its half. The testbench gained a case for each, which failed on the RTL
before the fix, and the fills run now fails above 2 cycles between fills or
between one bank's write-backs. Flat timing applies the partitions' SRAM
derates (commit 32dcd98), and CI shifts all 23 chains of the routed top.
The root's RTL and flow are unchanged, and its layout was built again with
the same final DEF as run part-r14. The bank is that of run part-b17
(density 0.55), and the top was placed and routed on the two partitions'
routed views by the flow of commit 8f8d1bc, at four threads.

2 Top layout
============

The top routed with no router violation. The flow's final report misses
setup at SS by 37.0 ps, from u_root's fw_tags across the north band into
u_bank0's lk_tags, against +2.3 ps in run int-7. The part-b17 bank's view
asks 14 ps more setup at lk_tags than the part-b14 view did (200.7 against
186.1 ps at the smallest slew), and the path has 190 ps of repeaters on the
north band. Hold at FF is +10.2 ps.

3 Flat timing
=============

``make flat-timing`` timed the four sessions with the partitions' SRAM
derates (``flat: 4 SRAM derates from the partitions' constraints`` in each
log). With the partitions' constraint files replaced by the top's, which has
no derate on a library cell, the session stopped with ``FAIL  flat  no SRAM
derate in the partitions' constraints`` and exit code 1.

===================  ===========  ==========  ===========  ==========
Figure               func, SS     func, FF    shift, SS    shift, FF
===================  ===========  ==========  ===========  ==========
Setup, whole design  -91.8 ps     +57.7 ps    +35.9 ps     +355.1 ps
Hold, whole design   +10.1 ps     +10.0 ps    +10.1 ps     +10.0 ps
===================  ===========  ==========  ===========  ==========

The worst path lies inside every bank, from s3_op into rs_tags. Four port
groups miss setup in func at SS, which all met in run int-7 without the
derates:

=================================  ========  ==========================================
Group                              Setup     Path
=================================  ========  ==========================================
u_bank0 lk inputs, u_root fw       -32.5 ps  u_root's fw_tags to u_bank0's input
outputs                                      register, across the north band
u_bank2 mq outputs                 -19.9 ps  u_bank2's write-back valid to the east
                                             station, through nine hold buffers of
                                             the top
u_bank3 lk inputs                  -1.7 ps   u_root's fw outputs to u_bank3
u_bank3 mq outputs                 -1.2 ps   u_bank3's write-back to the east station
=================================  ========  ==========================================

4 Scan shift of the top
=======================

``make scan-check-ttc`` shifted all 23 chains of the routed top with the
routed partitions' netlists in place of their views, and passed: the bank
chains of 3,396 to 3,427 flip-flops (the same in all four copies), the root
chains of 3,021 to 3,038 and the top's chains 20 to 22 of 5,263, 5,263 and
113, 77,335 flip-flops in all, each pattern out after its chain length::

  PASS  scan_shift  23 chains, 77335 flops, every pattern out after its chain length

5 Whole sign-off runs
=====================

``signoff run signoff/LEVEL.toml --record`` ran on the committed int-8
layouts and hand-off views (commit 7b737b0), the bank and the top at first
side by side with the CI check of commit 5e69b58, then the root. The
figures are compared with the last whole run of each level in the following
table.

===============================  ================  ================  ================
Figure                           Bank              Root              Top
===============================  ================  ================  ================
Verdict                          FAIL, 23 passed   OPEN, 24 passed   OPEN, 21 passed
Setup at SS                      -84.7 ps, 1,835   -39.7 ps, 934     -40.0 ps, 451
                                 endpoints         endpoints         endpoints
                                 (-95.3 ps in      (the same in      (+13.7 ps in
                                 int-7)            so-r4)            int-7)
Hold at FF                       +5.2 ps           +7.9 ps           +8.8 ps
Static drop                      0.81%             0.36%             2.59% (VDD)
Power                            101.0 mW          85.2 mW           514.7 mW
===============================  ================  ================  ================

The bank's run failed two checks. Coverage stopped on the failing fills run
before its pending row existed, and the row came in a later commit. The
clock slew at TT is 60.5 ps on 2 of 13,644 clock pins (the worst at
s4_poison_fix[7]) against 60 ps, on a leaf of the part-b17 tree; it is now a
pending row. Every other failing item is listed: setup, the fills run and
its gate-level runs, and the mutants, which cannot be judged while the
fills run fails::

  fail slew/func/TT: 60.508 ps (at most 60), s4_poison_fix[7]$_DFF_P_/CLK; 2 of 13644 pins over
  fail setup/func/SS: -0.084737 ns (at least 0), inject_bit[0]$_DFFE_PP_/QN to u_storage.g_data[2].u_data.u_macro/wd_in[171]; 1835 of 29811 endpoints miss

The root's layout and RTL are those of run so-r4, and its figures are the
same. Its run ended OPEN on the listed items alone.

The top's first run was stopped by the machine's out-of-memory killer after
30 minutes, during its DRC, with the bank's run and the CI check beside it
(exit code 137). It had passed lock, rebuilt, size, structure, design,
equivalence, placement, crossings, grid, rtl, parasitics, electrical,
corners, macros, power and routing, and read the setup and minimum period
misses of the table above. A second run at five jobs, alone, was stopped
by hand during its DRC, which was going to take about three hours at that
rate, and a third run at fourteen jobs finished in 62 minutes.

The top ended SIGNOFF OPEN: 21 checks passed, LVS, routing, clocks,
electrical, power and equivalence among them. Its open items are the fills
run and the checks that it stops (coverage, mutants, the gate-level fills
runs and the line-rate goals), setup and the bank view's minimum period,
the drop on its 'tool:' rows (2.59% and 2.42%; the project's own analysis
reads 1.41% and 1.49% with a 16 um pad at each bump, ``make ir-spread``),
and the level check. DRC found 260 markers of M4.W.3 in its 550 windows, on
the 'tool:' row, every one at the tag grid's V4 pads inside a nested tag
macro's M4 supply pin::

  fail rule/M4.W.3: 260 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (517.82, 324.62) in ttc, ...

6 Not run
=========

The bank's whole run was not repeated with its two new pending rows, and
the top's DRC covered 550 of its 2,747 windows. The top drop with one
source point a bump, the nested-pin case and the integration figures of
pins and clock arrivals were not run on these layouts.
