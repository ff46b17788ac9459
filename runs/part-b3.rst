=============================================
part-b3  Trial outlines at 52% to routing
=============================================

1 Run
=====

To measure how much room the central column needs, both partitions were
floorplanned again from the same synthesis at a lower utilization target,
with every other setting as committed, and taken through the clock tree,
global and detailed routing, the final report, the GDS and the views with
the stage targets of this flow (``make BUILD=... final-LEVEL gds-LEVEL
views-routed-LEVEL``). Global routing ran with congestion allowed, since
its stock reserve still reported overflow. These outlines break the 62%
target and the 1.6:1 die, and serve only to size the change.

==================  ==============  ==============  ==============
Trial               Core (um)       Placed util.    Routed util.
==================  ==============  ==============  ==============
bank at 52%         139.3 x 340.2   53.0%           54.2%
root at 52%         127.9 x 340.2   53.1%           54.5%
==================  ==============  ==============  ==============

2 Results at 52%
================

Both partitions route without a violation at this outline, the bank in 42 s
of detailed routing and the root in 53 s. The bank was routed again once the
clock trunks had double spacing alone (part-b1), and its figures below come
from that run. The root's come from the run with the wider rule. The whole run from the
placed database to the views takes 6 minutes for the bank. The figures are
listed in the following table, from the flow's final report with the
extracted wires read for each corner.

==============================  ============  ============
Quantity                        ttc_bank      ttc_root
==============================  ============  ============
Global route overflow (tracks)  5,866         11,954
Edges short of free tracks      0             0
WNS after the tree (ps)         +3.2          +2.9
WNS on global routes (ps)       -105.6        -134.3
WNS routed, slow (ps)           -27.1         -90.5
TNS routed (ps)                 -343.1        -32,244.3
Hold routed, fast (ps)          +5.7          +2.7
Router violations               0             0
==============================  ============  ============

Setup falls by 35 to 95 ps from the tree to the routed layout, because the
placement estimates run short of the routed wires, and the flow has no
repair after detailed routing yet. The bank's worst routed paths run from
``s2_word`` to ``s3_word_syndrome`` and through the ports ``ecc_inject`` and
``mq_credit``. The root's run from ``answer_column`` to
``decide_answer_bit`` and from ``decide_pass[45]`` to ``rr_valid`` and the
write buffer's check bits.

The macros' clock lead after routing is 46 to 92 ps at the slow corner and
19 to 60 ps at the fast corner in the bank, wider than the 40 ps set on
estimated wires.

Sign-off's clocks, slack and electrical checks were run on the first routed
bank trial (``--only slack,electrical,clocks``). The clock tree passes all 10
items: 350 ps of latency at SS, 39 ps of skew, port registers within
19.6 ps of the mean clock arrival and 43.2 ps of clock slew at the typical
corner. Setup misses by 24.1 ps in func at SS on 14 endpoints, and hold by
11.6 ps in shift mode on inputs (``lk_line``, ``lk_nibble``), which the flow
times only in func. Hold in func passes at every corner (+8.4, +8.9 and
+5.2 ps at SS, TT and FF). Five inputs (``ecc_inject_bit[0,1,2,5]``,
``ecc_inject_column[1]``) reach logic without a port buffer.

::

  PASS  clocks       10 of 10 items passed
  fail setup/func/SS: -0.02408 ns, ecc_inject to inject_column[2]$_DFFE_PP_/D; 14 of 27603 endpoints miss
  fail hold/shift/SS: -0.011599 ns, lk_line[17] to u_input.input_request[45]$_DFF_P_/D; 16 of 27603 endpoints miss
  fail port_buffers: 5 ports meet logic with no buffer or pad between

3 Open
======

The committed outline stays at 62%, where neither partition routes
(part-b2). The pictures ``ttc_bank_routed.png`` and ``ttc_root_routed.png``
show the 52% trials. A bank at 57% does not route clean (part-b4). Repair after detailed routing, hold in shift mode at
the inputs and the port buffers are open. The full sign-off was not run.
