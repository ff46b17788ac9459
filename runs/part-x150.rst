==========================================
part-x150  Reach of 150 um and 200 um
==========================================

1 Change
========

With the repeaters of each moved port wire spread from the pin to the
register, the bank was placed twice, with output registers drawn in to
150 um (part-x150) and to 200 um (part-x200) of their pins. Input
registers were moved next to the pin beyond 150 um in both. Both runs
moved 13 registers.

2 Results
=========

Both runs brought the bank within the target, as the following table
shows.

==========  ============  ============  ============  ============
Run         Output reach  WNS (ps)      TNS (ps)      Overflow
==========  ============  ============  ============  ============
part-r5     200 um        -143.4        -8,000.5      1
part-x150   150 um        -27.0         -569.8        1
part-x200   200 um        -34.3         -1,005.6      0
==========  ============  ============  ============  ============

The worst paths of part-x150 are inside the bank, and one port path
remains.

::

  u_miss.header_line[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)      765.70  792.67  -26.97 (VIOLATED)
  mq_line[19] (output)                                       268.30  292.81  -24.51 (VIOLATED)
  u_fill.buffer_check[103]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  762.01  784.27  -22.25 (VIOLATED)

3 Decision
==========

One reach of 150 um serves inputs and outputs (``TTC_PORT_REACH_UM``).
Inputs go next to the pin and outputs to 150 um of it.
