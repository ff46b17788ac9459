====================================================
ttc-s1  First sign-off checks on the routed top
====================================================

1 Setup
=======

The top of run ttc-b1 was rebuilt in ``build/`` from commit 030df10 (the
RTL of commit b4a323d) by ``make place-ttc``, ``make final-ttc`` and
``make gds-ttc`` on the partitions' placed views, in 2 min 38 s at four
threads. Sign-off then ran its routing, slack, clocks and electrical checks
on it (``signoff run signoff/ttc.toml --only routing,slack,electrical,clocks``,
about 6 minutes at four cores). The partitions' cells are empty in this GDS.

2 Results
=========

Routing passed and timing failed, as the following lines of the run show.

::

  PASS  routing      6 of 6 items passed, 371 s
  FAIL  electrical   1 of 13 items passed, 262 s
        fail slew/func/SS: 490 pins over; worst u_bank0/clk 17.84 ns (at most 0.32)
        fail capacitance/func/SS: 5 pins over; worst clkbuf_leaf_133_clk/Y 4816 fF (at most 184.3)
  FAIL  slack        20 of 36 items passed, 263 s
        fail setup/func/SS: -7.8275 ns (at least 0), u_bank0/mq_valid to u_dram_port.idle$_DFF_P_/D
        fail hold/func/SS: -7.8416 ns (at least 0), scan_in[3] to u_bank0/scan_in[3]
        note: timed by the project's Liberty views as given, not flat: ttc_bank, ttc_root

The figures of the run are listed below.

=========================  ==========
Figure                     Value
=========================  ==========
Wire length                1,025 mm
Vias                       609,434
Router violations          0
Setup slack, func SS       -7.83 ns
Hold slack, func SS        -7.84 ns
Setup slack, shift TT      +0.39 ns
=========================  ==========

3 Cause
=======

A view written from a placed partition has no clock tree, so its ``clk``
pin carries the clock pins of every register, 4.8 pF in a bank. The top's
flow reads copies of the views whose ``clk`` load is that of a root buffer
(run ttc-b1), but sign-off reads the views as written. Its clock therefore
reaches the partitions' pins at a slew of 11 to 18 ns, and every path into
or out of a partition misses by nanoseconds. The routing check does not
depend on the views and passes.

4 Open
======

The timing checks of the top can only be judged on views written from
routed partitions, with their clock trees. The partitions do not route yet
at their 62% outline (runs part-b2 to part-b4). CI runs only the routing
check on the top until then.
