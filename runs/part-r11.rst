.. =============================================================================
.. part-r11.rst  Root clock leaves, routed hold and routed repair rounds
.. =============================================================================

=======================================================
part-r11  Root clock leaves, routed hold, repair rounds
=======================================================

1 Cause
=======

The root of run int-3 missed its clock slew limit at TT on 2 of 12,038
clock pins (63.7 ps against 60 ps). Both sit on one leaf of the tree
behind a write buffer clock gate, whose buffer drives 11 slot registers
spread over 93 um along the macro column (y = 52.9 to 145.8 um). Its setup
at SS missed by 162.9 ps.

2 Builds
========

Four builds were made in turn from the placed root of run int-3 (commit
aa34118), each from the stage that its change touched, at 4 threads. Each
was read by ``signoff run signoff/ttc_root.toml --only
slack,electrical[,clocks]`` in an output folder of its own.

a. The tree builder was given ``-sink_clustering_max_diameter 50``, so a
   leaf spans at most 50 um. Clock slew at TT then passed, but sign-off
   found two new misses. A repair buffer (an inverter at (51.8, 120.4) um)
   drives two inputs of one gate 85 um away through the crowded routing,
   with 0.51 ns of slew against 0.32 ns, and scan_in[0] missed shift hold
   into a history register by 3.6 ps at TT::

     fail slew/func/SS: 2 pins over; worst _067896_/A2 0.5096 ns (at most 0.32)
     fail hold/shift/TT: -0.003567 ns (at least 0), scan_in[0] to u_history.g_bank[0].g_slot[27].slot_line[7]$_DFF_P_/SI

b. The routed repair took every input 25 ps earlier than the tester's
   figure (``TTC_INPUT_HOLD``, as the bank does since run part-b9), since
   the flow had read that path with its 10 ps margin. Every hold check
   then met.

c. The routed repair had stopped after two rounds, because the second gained
   too little, with the two slew pins left. With every round that gains
   routed (``TTC_REPAIR_ALL_GAINS``), its three rounds took setup from
   -163.2 to -113.1 ps in the flow, and sign-off read -105.1 ps, but hold
   missed by 0.07 ps at FF and scan_out[3] its output setup by 0.8 ps.

d. Six rounds (``TTC_REPAIR_ROUNDS``) met every hold and output check.
   This is the root that the flow now builds.

3 Results
=========

The partial sign-off figures are listed below in ps, against run int-3
(run part-r10's layout). A dash marks an item that passes.

==============================  ==========  ==========  ==========  ==========  ==========
Item                            int-3       a           b           c           d
==============================  ==========  ==========  ==========  ==========  ==========
Setup func SS                   -162.9      -164.4      -164.4      -105.1      -97.6
Endpoints over, func SS         2,424       2,222       2,222       2,172       2,208
Hold, every mode                \-          -3.6        \-          -0.07       \-
Output setup                    \-          \-          \-          -0.8        \-
Clock slew TT                   63.7        \-          \-          not run     see below
Data slew, 2 pins               \-          510         510         510         510
Flow setup SS                   -172.8      -163.2      not kept    -113.5      -104.9
==============================  ==========  ==========  ==========  ==========  ==========

The gain of builds c and d comes from the repair rounds alone: the tree,
placement and route of b are unchanged up to the routed repair. The worst
setup paths now run from the read station (read_pass) into the data macros'
write data, and from the tag macros into decide_column.

The two data slew pins stay a listed miss. The routed repair warns of them
in every build (``2 pin(s) are past their library's limit``) and can't
mend them on the crowded routes, and the cell that drives them was placed
by the repair after the tree, before global routing, where the estimate
showed no miss.

4 Not run
=========

The root's drop, DRC and whole sign-off were not run on these layouts.
The clocks group ran on builds a, b and d only.
