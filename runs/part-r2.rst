==============================================
part-r2  Port registers moved next to the pins
==============================================

1 Change
========

After global placement, every register that sits behind a port through
buffers and inverters alone, and stands more than 150 um from its pin, was
moved next to the pin and relinked into the nearest scan chain. The bank
moved 12 registers and the root 30. The rows beside the macros were also
cut back from 1.08 um to 2.16 um to ease the crowding at the macros' pin
edges (part-r1).

2 Results
=========

The change made both partitions worse, as the following table shows.

==========  ============  ============
Level       WNS r1 (ps)   WNS r2 (ps)
==========  ============  ============
ttc_bank    -15.9         -119.4
ttc_root    -93.4         -104.2
==========  ============  ============

The root's worst paths now ended at the moved output registers.

::

  ecc_uncorrectable$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  777.15  881.32 -104.17 (VIOLATED)
  ra_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           780.88  859.37  -78.49 (VIOLATED)
  rr_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           780.63  859.01  -78.38 (VIOLATED)
  fw_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)           780.08  856.46  -76.39 (VIOLATED)

An output register takes its data from the decision logic, whose paths
were already among the longest, so the whole wire to the pin was added to
a full-cycle path that had no room for it. The buffers that the timing-driven
placement had put on the port wire also stayed at the register's old place,
which doubled the wire until repair took them out.

The bank's worst path was an output whose register had not been moved.

::

  mq_line[13] (output)  268.30  387.66 -119.36 (VIOLATED)

3 Fix
=====

Only input registers are moved (part-r3), since their far side is a whole
cycle to the next register, and the repeaters on the port wire move with
them.
