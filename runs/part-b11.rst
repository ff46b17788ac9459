.. =============================================================================
.. part-b11.rst  Bank routed repair with every gain routed
.. =============================================================================

==============================================
part-b11  Bank routed repair, every gain kept
==============================================

1 Change
========

The routed repair of run part-b9 ends after its second round when that
round gains too little. In the root (run part-r11) routing every round
that gains, in six rounds, took sign-off's setup from -162.9 to -97.6 ps.
The bank was routed again from its globally routed database of run int-3
(commit aa34118) with the same two settings (``TTC_REPAIR_ALL_GAINS``,
``TTC_REPAIR_ROUNDS``), first with three rounds and then with six. Nothing
before the detailed route changed.

2 Results
=========

Partial sign-off (``--only slack,electrical``) read each build in its own
output folder. The figures are listed below in ps. A dash marks an item
that passes.

==============================  ==============  ==============  ==============
Item                            int-3           3 rounds        6 rounds
==============================  ==============  ==============  ==============
Setup func SS                   -167.0          -137.7          -130.4
Endpoints over, func SS         2,435           2,456           2,440
Hold, every mode                \-              -0.3 at FF      \-
Output setup, scan_out[1] SS    -9.4            -9.6            -9.6
Electrical                      \-              \-              \-
Flow setup SS                   -187.5          -140.4          -141.1
Flow hold FF                    +10             +0.9            +10.2
Router markers left             0               0               0
==============================  ==============  ==============  ==============

The six-round bank is the one the flow now builds. Its worst paths are
those of run part-b9, shorter by 30 to 40 ps::

  fail setup/func/SS: -0.13037 ns (at least 0), inject_bit[1]$_DFFE_PP_/QN to u_storage.g_data[0].u_data.u_macro/wd_in[215]; 2440 of 29811 endpoints miss

The classes over 100 ps are the injection registers into the data macros'
write data (-130.4 ps), s3_op into rs_tags (-127.3 ps) and into the data
macros (-123.7 ps), and s4_nibble into the write buffer's check words
(-117.1 ps). The flow of run int-3 read +3.8 ps on the placement
estimate after the tree and -289.2 ps after global routing, so the central
column's detours still cost most of the shortfall.

3 Not run
=========

The bank's clocks group, drop, DRC and whole sign-off were not run on this
layout.
