===============================
Layout runs of the partitions
===============================

The layout runs of ``ttc_bank`` and ``ttc_root`` are listed in
``runs.csv``, and each run that decided a setting has a record beside it
(``part-*.rst``). Runs part-h3 and part-h4 were placed at a core height of
297 um, and later runs at 340.2 um. The pictures ``ttc_bank_placed.png``
and ``ttc_root_placed.png`` are those of the latest run in the table.

The columns of the table are listed below.

===============  =============================================================
Column           Meaning
===============  =============================================================
run              Name of the run, also the name of its record
date             Day of the run
commit           Commit of the RTL that the run synthesized
level            Partition
stage            Last stage reached
wns_ps           Worst setup slack at the slow corner, placement estimate
tns_ps           Total negative setup slack at the slow corner
hold_wns_ps      Worst hold slack over both corners, ideal clocks
overflow         Gcell edges without a free track after a global route of
                 the placed partition
drc              Router DRC violations, empty before detailed routing
area_um2         Cell and macro area after placement
cells            Standard cells after placement, without taps and fill
utilization_pct  Cell and macro area over the core
===============  =============================================================

Timing is taken with scan flip-flops, clock gates, 5% OCV and the clock
uncertainty of the constraints, on wires estimated from the placement.
