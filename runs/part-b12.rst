.. =============================================================================
.. part-b12.rst  Bank leaf balance and chains stitched again
.. =============================================================================

==================================================
part-b12  Bank leaf balance and chains restitched
==================================================

1 Change
========

Two misses of the int-4 bank sit at its edges. Whole sign-off (run so-b3)
clocked 24 of 681 port registers over the port skew limit at SS, the worst
u_input.input_request[2] 44 ps before the mean, and chain 1 ended at
s2_op[26], whose path to scan_out[1] missed output setup by 9.6 ps in func
at SS. The root had closed both with settings that the bank did not take:

- leaves of at most 20 registers (``-sink_clustering_size 20``), with the
  tree script holding gates and leaves within 10 ps of the registers' mean
  (``TTC_LEAF_BALANCE_PS``), run part-r10;
- chains stitched again on the final global placement
  (``TTC_SCAN_RESTITCH``), so that they end next to their pins.

The bank took both (commit 65b8179) and was built again from synthesis at 4
threads. Nothing else changed. The tree script's balance moved no leaf,
since the smaller leaves already held every one within 10 ps of the mean
(385.6 ps at SS before routing).

2 Results
=========

Partial sign-off (``--only slack,electrical,clocks``) read the routed bank.
The figures are listed below in ps against run so-b3 (the int-4 bank). A
dash marks an item that passes.

==============================  ==============  ==============
Item                            int-4           part-b12
==============================  ==============  ==============
Setup func SS                   -130.4          -136.2
Endpoints over, func SS         2,440           2,732
Output setup, func SS           -9.6            \- (+7.3)
Hold, every mode                \-              \- (+7.3 at FF)
Port skew SS (limit 41.7)       44.4            \- (20.9)
Electrical                      \-              \-
Flow setup SS, final report     -141.1          -138.5
Placement estimate after tree   +3.8            -22.0
Global route                    -289.2          -308.6
Router markers left             0               0
==============================  ==============  ==============

The two edge misses are closed::

  port_skew/func/SS/clk: 0.020859 ns (at most 0.041665), u_writeback.data[98]$_DFF_P_/CLK at 0.3501, mean 0.371; 0 of 684 port registers over
  output_setup/func/SS: 0.007327 ns (at least 0), u_request.mq_entry[2]$_DFFE_PP_/QN to mq_entry[2]

Internal setup is 5.8 ps worse at sign-off and 2.6 ps better in the flow.
The worst classes are those of run part-b11, s3_op into rs_tags
(-136.2 ps) and the injection registers into the data macros' write data
(-132.6 ps)::

  fail setup/func/SS: -0.13617 ns (at least 0), s3_op[70]$_DFF_P_/QN to rs_tags[1]$_DFF_P_/D; 2732 of 29811 endpoints miss, by 163.1 ns in all

The bank's setup stays open on its pending row. The flow keeps the change,
which closes two sign-off items for 5.8 ps of internal setup.

3 Not run
=========

Drop, DRC, LVS, gate-level simulation and the whole sign-off were not run
on this layout in this run.
