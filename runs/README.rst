=============
Layout runs
=============

The layout runs of all three levels are listed in ``runs.csv``, and each
run that decided a setting has a record beside it (``part-*.rst`` for the
partitions, ``ttc-*.rst`` for the top, ``so-*.rst`` for whole sign-off runs,
``flat-*.rst`` for flat timing, ``int-*.rst`` for builds of every level
together, ``integ-*.rst`` for figures read from the final databases for the
integration notes, ``port-*.rst`` for the port rule,
``handoff-*.rst`` for the hand-off views, ``gs-*.rst`` for gate-level
simulation alone, ``ir-*.rst`` for drop analyses of the project's own and
``rel-*.rst`` for release runs). Runs part-h3 and part-h4 were placed
at a core height of 297 um, and later runs at 340.2 um. The pictures
``ttc_bank_placed.png``, ``ttc_root_placed.png`` and ``ttc_placed.png`` are
those of runs part-r9 and ttc-p1. The routed pictures
``ttc_bank_routed.png``, ``ttc_root_routed.png`` and ``ttc_routed.png``
are those of run int-10, the layouts that the committed flow builds. The pictures ``part-rf1.png`` to
``part-rf7.png`` are the placed roots of the floorplan trials part-rf1 to
part-rf7 (none for part-rf5, which failed in placement), and
``part-rf4_routed.png`` the routed root of part-rf4. The drop maps
``ttc_bank_drop.png`` and ``ttc_root_drop.png`` are those of run part-ir1,
drawn by ``scripts/drop_map.py``. ``ttc-p2_stack.png`` and
``ttc-p3_b2.png`` belong to the records of those runs. Rows of routed
stages give the slack on extracted wires, and rows of stage signoff the worst setup and hold of the
whole sign-off run.

The columns of the table are listed below.

===============  =============================================================
Column           Meaning
===============  =============================================================
run              Name of the run, also the name of its record
date             Day of the run
commit           Commit of the RTL that the run synthesized
level            Level (ttc_bank, ttc_root or ttc)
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
