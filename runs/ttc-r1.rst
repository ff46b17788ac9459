=====================================================
ttc-r1  Top routed on the partitions' routed views
=====================================================

1 Run
=====

The top of commit ab95a6b was placed, routed and streamed to GDS with
``make place-ttc final-ttc gds-ttc`` on the views that the partitions of
commit a927b7d wrote from their routed databases (one corner a session,
run part-b5). The top's flow is otherwise that of run ttc-b1.

2 Results
=========

The figures of the flow's final report are compared with run ttc-b1, which
used the partitions' placed views without a clock tree, in the following
table.

===============================  ==============  ==============
Quantity                         ttc-b1          ttc-r1
===============================  ==============  ==============
Die (um)                         654.9 x 409.3   665.3 x 409.3
Router violations                0               0
Worst setup at SS (ps)           +36.0           -165.9
Worst hold at FF (ps)            +8.4            +1.6
Slew limit breaks                74 bits         131 pins
===============================  ==============  ==============

The routed views carry the partitions' own clock insertion and their
internal misses, so the top's setup now shows them. The whole sign-off run
of this layout is run so-t1. The feedthrough's north stage over B2 is still
the worst slew, 484 ps against 320 ps in the flow's report.

3 Open
======

Setup, the feedthrough slew and the top's share of the IR drop are open
(``signoff/pending``).
