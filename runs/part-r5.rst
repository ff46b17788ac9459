====================================================
part-r5  Output registers drawn to 200 um of the pin
====================================================

1 Change
========

Output registers more than 200 um from their pins were moved along the
line to the pin until 200 um remained, and input registers more than
150 um away were moved next to the pin as in part-r3. The rows beside the
macros stayed at 2.16 um.

The first run of this change (part-r4) left the bank's ``mq_line[13]``
unmoved, and the path stayed at -119.7 ps. Its port wire passes a
``CKINVDCx20`` inverter, which the trace did not take for a repeater. The
trace was corrected, and part-r5 moved 13 registers in the bank and 28 in
the root. The root's views step of part-r4 was cut short when part-r5
started in the same folder, so part-r4 has placement figures only.

2 Results
=========

The results are compared in the following table.

==========  ============  ============  ============
Level       WNS r3 (ps)   WNS r4 (ps)   WNS r5 (ps)
==========  ============  ============  ============
ttc_bank    -120.8        -119.7        -143.4
ttc_root    -5.7          -2.4          -2.4
==========  ============  ============  ============

The bank now missed on many moved outputs, with the last buffer of each
port wire driving a long unrepeated stretch to the pin.

::

     1    0.6   28.7   72.0   72.0 v u_request.mq_line[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     2   16.9   68.6   57.5  129.6 v load_slew11724/Y (BUFx3_ASAP7_75t_R)
     2   17.0  102.8   54.0  183.5 ^ _076667_/Y (INVx2_ASAP7_75t_SL)
     1    0.7   11.7   30.9  214.5 ^ rebuffer9542/Y (BUFx6f_ASAP7_75t_L)
     1    0.8    8.2   15.4  229.9 ^ rebuffer9543/Y (BUFx3_ASAP7_75t_SL)
     1   41.8  112.4   49.1  279.0 ^ rebuffer2057/Y (BUFx3_ASAP7_75t_SL)
               417.5  132.7  411.7 ^ mq_line[5] (out)

The repeaters of each port wire, the port buffer among them, had been
moved onto the register, 200 um from the pin, and the later repair did
not rebuild the wire.

3 Fix
=====

The repeaters are spread evenly from the pin to the moved register, with
the port buffer at the pin (part-x150).
