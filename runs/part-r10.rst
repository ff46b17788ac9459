.. =============================================================================
.. part-r10.rst  Root port skew and setup at SS
.. =============================================================================

================================================
part-r10  Root port skew and setup at SS
================================================

1 Cause
=======

1.1 Port skew
-------------

Release 1.0 (run rel-1) failed the root's port skew at SS by 1.8 ps. The
seven port registers over the limit (fw_zero_fill, init_done, clear_valid,
clear_in[24], request_in[33], ecc_corrected and ecc_uncorrectable) hang on
two leaf buffers below the same branch. The branch and the late leaves are
listed in the following table, with the arrivals that the flow's own
parasitics give at SS (the flow's figures come within 1.1 ps of sign-off's).

==========================  ==========  =======  ===============================
Clock net                   Driver      Loads    Remark
==========================  ==========  =======  ===============================
clknet_7_2__f_clk           BUFx6f      8        6 history gates moved onto it,
                                                 up to 57 um from the driver
clknet_leaf_137_clk         BUFx16f     12       9 history gates, 2 leaves
clknet_leaf_166_clk         BUFx8       40       40 um on M2 to M4, +44.1 ps
clknet_leaf_167_clk         BUFx8       42       40 um on M2 and M3, +44.6 ps
==========================  ==========  =======  ===============================

The tree script moves a clock gate to another tap when its registers come
out more than 8 ps from the mean. It aimed at the mean of the ungated
registers alone (448.7 ps at the tree), which lay about 10 ps below the
gated ones, so it moved 51 of the history gates, and each one loaded the
tap that it joined without a look at the registers already below it. The
placement estimate prices every clock wire as M5, while the leaves are
routed on M2 and M3, so the tree step saw none of this. After routing the
registers of rel-1 spread from 40 ps before to 80 ps after the mean.

1.2 Setup
---------

The same spread stands in the worst paths of rel-1. On the worst one,
read_pass[49] to decide_column[30] (-174.8 ps), the launch clocked 56 ps
after the mean and the capture 37 ps before it. On global routes the
write buffer's set register clocked 185 ps after the data macros it
writes, which the tree sets only 40 ps ahead.

1.3 Main at commit 72c1926
--------------------------

The first build of the root with the scan chains and pins of run part-s1
passed the floorplan and scan checks::

  PASS  port_registers  710 ports with a register within 150 um (farthest 106.0 um), 11 excepted, 0 faulty:
  PASS  scan_chains  4 of 4 chains end at their port, 12038 of 12038 scan flops chained, 0 flops without scan; broken:
  PASS  scan_shift  4 chains, 12038 flops, every pattern out after its chain length

but global routing stopped on the router's cut test, with and without the
changes of this run::

  [WARNING GRT-1285] 2776 nets must cross the edge of the area from (0.0, 0.0) to (109.4, 84.9) um,
  but at these settings the router counts 2398 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

A density of 0.55 moved the cut to y = 108.9 um (2,718 nets against
2,395 tracks) without clearing it. With the router allowed past the test,
no gcell edge was short of free tracks, and detailed routing ended with
no violations.

The first routed build also showed the scan port paths in mode func. The
chains are stitched after the first global placement and the scan pins
placed at their ends, but the final global placement then moves the end
registers with their logic. Chain 1 ended on a fill buffer register at the
south edge, and chain 3's port buffer stayed beside the old end, 220 um
from its pin::

  u_fill.g_buffer[1].g_column[7].stored_data[28]  ->  scan_out[1]  -169.0 ps (flow, SS)
  scan_in[3]  ->  first register of chain 3                         -167.4 ps (flow, SS)

2 Fix
=====

The changes are listed below. Each is set for the root alone, so the
bank's flow is unchanged.

- The tree script aims the gates at the mean of every register, the gated
  ones included, which is the mean that the port budgets and the port skew
  limit count from. No gate was then more than 8 ps off, and none was moved.
- The tree builder fills leaves with 20 registers at most (37 to 42 before
  at the port rows).
- Every leaf buffer and gate whose registers come out more than 10 ps from
  that mean is moved to a nearer tap, in two rounds. In this run no leaf was
  that far off, and none was moved.
- The scan chains are stitched again after the final global placement, so
  that they end in the north band next to their pins, and a port buffer
  that changes driver is moved next to its pin.
- A placement density of 0.55 in place of 0.60, and global routing goes on
  past the cut test.
- The layout flow takes 0 ps early on every input, as mode shift does, so
  that hold repair covers shift (section 3).

A copy of the read station's half and column select for each write buffer
source was tried in a first routed build (part-r10a), together with the
first three changes. Its path stayed the worst of that build, at
-168.3 ps, so the RTL is unchanged. That build also missed shift hold at
FF on five inputs by up to 2.3 ps against the tester's 0 ps, which the
last change covers. part-r10a and part-r10b are not in the run table,
since their flow or RTL was never committed.

3 Results
=========

The root was rebuilt from synthesis of commit 72c1926 (RTL unchanged)
with the flow of commit f8da9e0, in about 11 minutes at four threads, and
the routed layout was checked with ``signoff run signoff/ttc_root.toml
--only slack,electrical,clocks -j 4`` (run so-r2 of this record). The
floorplan check and the scan shift check passed on the placed root::

  PASS  port_registers  710 ports with a register within 150 um (farthest 120.2 um), 11 excepted, 0 faulty:
  PASS  scan_chains  4 of 4 chains end at their port, 12038 of 12038 scan flops chained, 0 flops without scan; broken:
  PASS  scan_shift  4 chains, 12038 flops, every pattern out after its chain length

The flow's figures at each stage are listed in the following table, for
release 1.0, the first build of commit 72c1926 with the flow as it stood
(part-r10m), the trial part-r10a and this run. Slack is at SS in ps, TNS
in ns.

==============================  ========  ==========  ==========  ==========
Stage                           rel-1     part-r10m   part-r10a   part-r10
==============================  ========  ==========  ==========  ==========
Placement WNS                   +3.4      -48.4       -30.2       +25.5
Placement TNS                   0.0       -3.5        -0.1        0.0
WNS after the tree              -49.6     -58.2       -60.1       +2.4
WNS on global routes            -291.4    stopped     -254.5      -242.7
TNS on global routes            -372.7    stopped     -250.7      -220.5
WNS routed                      -187.4    not run     -179.5      -172.8
TNS routed                      -179.8    not run     -110.1      -128.9
Router violations               0         not run     0           0
Port skew at SS, flow's SPEF    44.6      not run     17.7        19.8
==============================  ========  ==========  ==========  ==========

The registers' clock arrivals at SS, from the flow's parasitics, spread
from 40 ps before to 80 ps after the mean in rel-1, and from 20 ps before
to 40 ps after it in this run. The tree has 1,376 buffers (1,141 in
rel-1), and its mean insertion at SS is 406.4 ps against 437.8 ps.

Every item of the groups slack, clocks and electrical is listed below
against the whole run of rel-1. Slack and skew are in ps. The items of
electrical give the worst net slew and capacitance, all under their limits.

==========================  ========================  ========================
Item                        rel-1                     part-r10
==========================  ========================  ========================
setup/func/SS               -174.8, 2382 over (fail)  -162.9, 2424 over (fail)
setup/func/TT               32.2                      40.9
setup/func/FF               78.5                      126.6
hold/func/SS                13.9                      14.9
hold/func/TT                11.8                      13.9
hold/func/FF                6.2                       8.0
output_setup/func/SS        11.8                      83.9
output_setup/func/TT        62.7                      144.4
output_setup/func/FF        90.3                      165.8
output_hold/func/SS         118.1                     87.1
output_hold/func/TT         76.3                      54.4
output_hold/func/FF         51.3                      35.6
setup/shift/SS              7610.3                    7551.6
setup/shift/TT              7732.8                    7697.9
setup/shift/FF              7785.2                    7772.6
hold/shift/SS               13.9                      14.9
hold/shift/TT               9.8                       13.9
hold/shift/FF               4.6                       8.0
output_setup/shift/SS       7618.0                    7635.6
output_setup/shift/TT       7724.4                    7744.3
output_setup/shift/FF       7787.3                    7807.1
output_hold/shift/SS        118.1                     87.1
output_hold/shift/TT        76.3                      54.4
output_hold/shift/FF        51.3                      35.6
port_skew/func/SS           43.5, 7 over (fail)       19.8
port_skew/func/TT           25.4                      15.1
port_skew/func/FF           21.7                      15.2
clock slew/func/TT          54.7                      63.7, 2 over (fail)
tree/func                   12051 pins                12051 pins
port_skew/shift/SS          43.5                      19.8
port_skew/shift/TT          25.4                      15.1
port_skew/shift/FF          21.7                      15.2
clock slew/shift/TT         54.7                      63.7, 2 over (fail)
tree/shift                  12051 pins                12051 pins
worst slew/func/SS          252.6 ps                  305.9 ps
worst slew/func/TT          247.2 ps                  295.3 ps
worst slew/func/FF          253.3 ps                  291.7 ps
worst capacitance/func/SS   11.86 fF                  11.04 fF
worst capacitance/func/TT   11.86 fF                  11.07 fF
worst capacitance/func/FF   11.86 fF                  11.11 fF
worst slew/shift/SS         252.6 ps                  305.9 ps
worst slew/shift/TT         247.2 ps                  295.3 ps
worst slew/shift/FF         253.3 ps                  291.7 ps
worst capacitance/shift/SS  11.86 fF                  11.04 fF
worst capacitance/shift/TT  11.86 fF                  11.07 fF
worst capacitance/shift/FF  11.86 fF                  11.11 fF
port_buffers                0 ports                   0 ports
==========================  ========================  ========================

The clock slew item fails at TT on two clock pins of the write buffer,
63.7 ps against 60 ps. Their leaf (clkbuf_leaf_5__014431_, behind a data
gate of slot 0) holds 11 registers spread over 93 um of the west macro
column, since the leaf limit counts registers and not span. The run also
reported the old port skew row of the pending list as stale.

The worst groups of setup paths at SS are listed below, by endpoint and
startpoint register with their indices dropped, as worst slack in ps and
failing endpoints. Some groups gained and others lost, since
placement and the tree both changed. A group marked met has no endpoint
whose worst path starts there.

============================  ===========================  ========  =====  ========  =====
Endpoint                      Startpoint                   rel-1     ends   part-r10  ends
============================  ===========================  ========  =====  ========  =====
decide_column                 read_pass                    -174.8    58     -158.4    28
decide_answer_bit             answer_column                -173.9    1      met       0
data macro wd_in              u_write_buffer.set           -156.8    896    -162.9    875
decide_answer_bit             read_pass                    met       0      -152.8    1
decide_column                 tag macro rd_out             met       0      -150.2    10
rr_valid                      decide_pass                  -146.0    1      met       0
u_write_buffer.pending_data   decide_pass                  -145.0    505    -143.1    309
u_write_buffer.valid          u_write_buffer.pending_data  -144.0    1      -46.1     1
data macro wd_in              read_pass                    -142.5    196    met       0
decide_column                 u_write_buffer.set           -140.0    3      -126.3    18
fw_valid                      decide_pass                  -136.1    1      met       0
u_writeback.g_lane.syndrome   u_writeback.line_data        -66.5     8      -135.5    13
decide_column                 read_column_buffer           -55.7     1      -135.4    8
u_write_buffer.pending_check  decide_valid                 met       0      -127.9    31
u_write_buffer.pending_check  decide_pass                  -126.7    256    -107.8    225
decide_check                  read_pass                    -126.6    7      -60.2     8
============================  ===========================  ========  =====  ========  =====

4 Open
======

The clock slew at TT fails on two pins (section 3). A rebuild from the
tree with leaves also held to a span of 50 um (part-r10b, not committed)
gave -163.2 ps and +10.2 ps hold in the flow's routed report, but was not
signed off before the run ended, so its slew and skew are unknown.

Setup at SS still misses, at -162.9 ps over 2,424 endpoints. The worst
groups are the macros' write data from the write buffer's set register, the
read station's tag and column selects into the decision station, and the
decision station into the write buffer's pending word. These paths carry a
select of a thousand or more bits across the logic band, and the placement
estimate foretold about 240 ps less than global routing gave (+2.4 ps after
the tree, -242.7 ps on global routes). A change of the RTL or of the
floorplan is needed, which this run did not make.

Global routing of the root goes on past the router's cut test. Detailed
routing ended with no violations in both routed builds, but the cut
across the south quarter stays short of tracks by the router's count, so a
later change of the root's logic may leave violations.

The bank's flow is unchanged, and the bank was not rebuilt. Only the
groups slack, electrical and clocks were run on the routed root; DRC, LVS,
the power grid, IR drop, the bench, gate-level simulation and equivalence
were not run on it. The bench was not rerun, since the RTL is unchanged.
