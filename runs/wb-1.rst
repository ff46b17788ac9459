.. =============================================================================
.. wb-1.rst  Layouts of a write-back path at the line rate
.. =============================================================================

===================================================
wb-1  Layouts of a write-back path at the line rate
===================================================

1 Cause
=======

A flush writes back one bank's dirty lines 12.00 cycles apart, and four
banks' 9.00 cycles apart on the DRAM port, against one line every 2 cycles
(finding R48 in the Kintamani-TTC Design Review). The DRAM port grants one
write-back at a time and holds further grants until the assembled write has
issued, and each cache holds one victim.

2 Change tried
==============

A write-back path at the line rate was written on a branch of its own
(commits d551a90, 95dc06a and d76491c, not in the landed RTL). The DRAM port
grants headers ahead of their data into three line slots, every cache keeps
three victim entries, the bank corrects one beat a cycle and sends a flush
pass's header from its tag read at edge 8, and each cache has 4 header
credits. The testbench measured 2.00 cycles between write-backs for one
bank, for four banks together and for the root, and every bench run passed
at all three levels. An independent review of the changed plan found that a
cache with both fills and write-backs still moves a line only every 3.5
cycles, because its reads wait while its own write-backs hold line slots.

Both partitions were laid out from that RTL with the part-b17 settings, once
sized at 62% as the flow does (run wb-1a) and once held at the outlines of
the RTL freeze (run wb-1b), side by side at four threads each.

3 Results
=========

Synthesis gives the bank 11,002 um2 of cells and 14,922 flip-flops, against
10,076 um2 and 13,644, and the root 8,069 um2 and 13,311 against 7,517 um2
and 12,120. Slack is the flow's report at SS.

=================================  ================  ================
Figure                             wb-1a (62%)       wb-1b (held)
=================================  ================  ================
Bank outline                       127.548 x         122.742 x
                                   342.360 um,       342.360 um,
                                   43,667 um2        42,021 um2
Root outline                       112.590 x         109.566 x
                                   342.360 um,       342.360 um,
                                   38,546 um2        37,511 um2
Bank, global route overflow        52,276, 10        109,130, none
                                   edges short       short
Bank, setup at global route        -280.1 ps         -473.2 ps
Bank, router violations            230,012 first,    167,558 first,
                                   51,821 after 5    134,557 after 2
                                   iterations        iterations
Root, router violations left       0                 0
Root, setup at SS, final           -104.4 ps         -41.8 ps
=================================  ================  ================

Both bank routes were stopped, since neither was converging: part-b17 had
1,025 violations after 5 iterations. At 62% the bank and root outlines
exceed their limits of 42,100 and 37,650 um2, and the wider row takes the
die past 275,000 um2 and past an aspect of 1.65. Held at the frozen
outlines, the bank's central column cannot take the extra logic (about
1,280 flip-flops and their selection across three entries).

The branch went on to commit 3cf38a9, which keeps the victim claims in a
register, because synthesis had missed the clock estimate by 121 ps on the
read station's pick path. Synthesis of that bank gives 76,316 cells, 14,924
of them registers, against 70,129 and 13,644, and meets the estimate by
6 ps. It was not laid out. Its bank mutant draw catches 25 of 30 against the
bar of 26 (a corrected single error in beat 0 of a victim is never counted
under one survivor).

4 Outcome
=========

The write-back path does not land. The fills run's write-back check fails
with 12.00 cycles, and the finding stays open. A path that keeps the bank
routable needs fewer or narrower victim entries or a new place for them,
which was not tried.
