======================================
part-r3  Input registers moved only
======================================

1 Change
========

Only registers behind input ports were moved next to their pins, with the
buffers and inverters between pin and register. The bank moved 4 and the
root 14.

2 Results
=========

The root met the target, and the bank did not, as the following table
shows.

==========  ============  ============  ============
Level       WNS r1 (ps)   WNS r2 (ps)   WNS r3 (ps)
==========  ============  ============  ============
ttc_bank    -15.9         -119.4        -120.8
ttc_root    -93.4         -104.2        -5.7
==========  ============  ============  ============

The bank's worst path is an output port. Its register was placed at
(107.9, 291.6) um and its pin is at (116.2, 0.0) um.

::

     3    3.5   21.8   42.2   42.2 v u_request.mq_line[13]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
     1   20.5   15.2   22.8   65.0 v rebuffer1359/Y (BUFx12f_ASAP7_75t_SL)
     1   11.5  136.6  107.2  172.2 ^ _073775_/Y (INVx1_ASAP7_75t_SL)
     1   19.3  156.5  123.9  296.2 ^ load_slew13943/Y (BUFx2_ASAP7_75t_R)
     1   18.0   38.1   69.0  365.1 ^ output780/Y (BUFx6f_ASAP7_75t_SL)
                82.6   24.0  389.1 ^ mq_line[13] (out)
                             389.1   data arrival time
                            -120.8   slack (VIOLATED)

The request stage of the bank (``u_request``) stands beside the miss
table in the north half, about 290 um from the line port on the south
edge. In part-r1 no bank path missed by more than 15.9 ps, so the bank's
result depends on where global placement happens to leave that stage.

3 Fix
=====

Output registers far from their pins are drawn in to 150 um or 200 um
of the pin, not all the way, so that only part of the wire moves onto the
full-cycle path (part-r5).
