.. =============================================================================
.. part-r14.rst  Root port skew under the macro clock branches
.. =============================================================================

======================================================
part-r14  Root port skew under the macro clock branches
======================================================

1 Cause
=======

Partial sign-off of the root with its lost-set flags (run part-r13) failed
the port skew at every corner::

  fail port_skew/func/SS/clk: 0.046934 ns (at most 0.041665), u_miss.mq_line[8]$_DFFE_PP_/CLK at 0.4677, mean 0.4208; 21 of 717 port registers over

The 21 registers are the miss queue's request port (mq_valid, mq_write,
mq_entry and mq_line). They hang on three leaves (clkbuf_leaf_173,
clkbuf_leaf_174 and clkbuf_leaf_176) of one branch at the south end of the
logic band. On the placement estimate they clocked 35.7 ps after the
registers' mean as soon as the tree script had run, and 47.8 ps after it on
the flow's extracted wires. The leaf balance had held every leaf within
10 ps of the mean and moved none.

The macro clock taps are set after the leaf balance. Each macro buffer sits
beside its macro's clock pin and joins a trunk net by a branch of up to
140 um. Seven of the thirteen joined two trunk nets above the miss queue's
branch: the check macro and tag macros 1 to 3 on clknet_leaf_19_clk, and
data macros 1, 5 and 7 on clknet_leaf_2_clk. Their wire loads those nets
after the leaves below them were set. With the seven branches taken off in
a trial on the tree database, the estimate put mq_line[8] 0.9 ps after the
mean in place of 35.7 ps, and the mean moved by 4.1 ps. Where the branches
land follows the placement, so the new RTL and density of run part-r13 put
them above port registers, where those of the bank and of the earlier root
were not.

The same branches delay every one of the 2,533 registers below those two
nets. Among them is decide_pass[45], the launch register of the worst setup
path of part-r13, which sits on the miss queue's branch and clocked 47.4 ps
after the mean, while its capture register fw_valid clocked at the mean.

2 Fix
=====

After the macro taps, the tree script (``flow/common/post_cts.tcl``,
commit 4ed628f) measures the port registers, which are those on a path
from an input or to an output, with scan enable left out. Where one of them
clocks later than a bound after the mean of all registers, every macro
branch on a trunk net above it is driven by a buffer of its own (BUFx8,
LVT) beside that net's driver, so that the trunk sees one input pin in
place of the branch's wire. Both partitions take a bound of 25 ps
(``TTC_PORT_LATE_PS``), since routing took the late port registers of
part-r13 12 ps further from the mean than the tree's estimate.

On the root the step found the 21 registers and buffered the seven
branches. The tree script measures the late edge at SS, with the 5% derate::

  port registers: 717, latest +34.7 ps, 21 over 25.0 ps after the mean 457.1 ps (slow)
  port registers after 7 macro branches buffered: latest +13.4 ps after the mean 453.2 ps (slow)

The new buffers move the macros on those branches nearer the registers.
Data macro 7 now clocks 13.2 ps ahead of the registers, against 40.3 ps
before and the 40 ps aimed at, and data macros 1 and 5 clock 33.6 and
38.9 ps ahead. Hold repair covers them, and hold meets at every corner.

On the bank the latest port register comes out 20.2 ps after the mean, so
the step changes nothing there. The bank was built again from synthesis with
the new flow, and its tree database and its final DEF are the same as
those of the flow before the change (same SHA-1).

3 Results
=========

The root was built again from synthesis of commit f6975b2 with the flow of
commit 4ed628f, at four threads. Placement is that of run part-r13, since
the change starts after the tree. Partial sign-off (``--only
slack,electrical,clocks``) read the routed root. The figures are listed
below in ps against run part-r13. A dash marks an item that passes.

=================================  ==============  ==============
Item                               part-r13        part-r14
=================================  ==============  ==============
Port skew SS (limit 41.7)          47.0, 21 over   \- (13.8)
Port skew TT                       45.3            \- (15.7)
Port skew FF                       44.3            \- (19.0)
Clock slew TT (limit 60)           \-              \- (40.9)
Setup func SS                      -121.6          -39.7
Endpoints over, func SS            2,230           934
Hold, every mode                   \- (+4.7)       \- (+7.9 at FF)
Electrical                         \-              \-
Flow setup SS, final report        -127.9          -43.0
Flow hold FF, final report         +10.1           +10.0
Placement estimate after tree      -51.4           -40.8
Router violations left             0               0
Cell and macro area (um2)          24,643          24,166
=================================  ==============  ==============

The port skew item now reads::

  pass port_skew/func/SS/clk: 0.01383 ns (at most 0.041665), request_in[30]$_DFF_P_/CLK at 0.4037, mean 0.4176; 0 of 717 port registers over

On the flow's extracted wires at SS the registers spread from 403 to 444 ps,
against 401 to 479 ps in part-r13. The worst path starts at the same
decision register, which now clocks 8.9 ps after the mean::

  fail setup/func/SS: -0.039654 ns (at least 0), decide_pass[45]$_DFFE_PP_/QN to u_write_buffer.pending_check[233]$_DFF_P_/D; 934 of 26901 endpoints miss, by 12.5 ns in all

Setup stays open on its pending row with the new figure, and the port skew
row goes.

4 Not run
=========

Drop, DRC, LVS, gate-level simulation and the whole sign-off were not run
on this root. The hand-off views were not written again, so the committed
root views still belong to run part-r13, and the top was not built on the
new root. Flat timing across the hierarchy was not run.
