===============================================
part-r8  Both partitions with whole scan chains
===============================================

1 Run
=====

Both partitions were placed from the RTL of commit b64b91c with the flow of
commit 4f7d2ac, in which a moved port register's scan input stays open
until it joins its new chain (part-r7). ``make place-ttc_bank`` and
``make place-ttc_root`` ran side by side from a clean build folder at four
threads each and took 417 s and 419 s, from synthesis to the views, on a
machine shared with other runs. The port step drew in 55 registers in the
bank and 44 in the root.

2 Results
=========

The placed figures are listed in the following table.

==============================  ============  ============
Quantity                        ttc_bank      ttc_root
==============================  ============  ============
Synthesized cells               67,704        44,270
Placed cells                    76,936        54,327
Outline (um)                    119.56 x      107.62 x
                                342.36        342.36
Utilization                     63%           64%
WNS (ps)                        +27.2         -4.0
TNS (ps)                        0.0           -7.6
Failing endpoints               0             3
Hold WNS, ideal clocks (ps)     11.2          10.2
Gcell edges without free track  1             0
==============================  ============  ============

The floorplan check passed on both partitions, its scan chains included.

::

  PASS  scan_chains  4 of 4 chains end at their port, 12550 of 12550 scan flops chained, 0 flops without scan; broken:
  PASS  scan_chains  4 of 4 chains end at their port, 11926 of 11926 scan flops chained, 0 flops without scan; broken:

Global routing of the placed bank reports 23% of the die above what
detailed routing can fill, up to 146% near (83.2, 127.7) um at the east
macro column's pin edge, and the root 29%, up to 149% near
(73.0, 124.3) um.

3 Worst paths
=============

The root's failing paths start at a tag macro and are the RTL's.

::

  u_macros.g_tag[1].u_tag.u_macro  ->  decide_column[29]$_DFFE_PP_  -4.0
  u_macros.g_tag[3].u_tag.u_macro  ->  kept_data[214]$_DFF_P_       -2.1
  u_macros.g_tag[1].u_tag.u_macro  ->  decide_column[8]$_DFFE_PP_   -1.5

The tag macro's read (240 ps of clock-to-output with its derate) reaches
the column select of the decision station and the kept data in the same
cycle. The bank's least slack is +27.2 ps, on the port path of
``rs_tags[3]``.

4 Open
======

Timing is estimated from placement with ideal clocks. The views are written
from the placed database and carry no clock insertion delay. The scan shift
simulation was not run on these layouts.
