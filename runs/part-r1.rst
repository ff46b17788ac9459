=========================================
part-r1  Partition height for a 1.6:1 top
=========================================

1 Cause
=======

At the core height of 297 um the synthesized partitions at C = 4 make the
row of five partitions 701.9 um wide, and the top's die comes out at
727.5 um by 356.1 um, 2.04:1 against the planned 1.6:1. The height that
gives 1.6:1 with a 32.4 um south band, a 20.25 um north band and 10 um
channels is 341.6 um, derived in the floorplan settings of the partition
flow. It was rounded down to 340.2 um, a whole number of rows and strap
pitches.

2 Run
=====

Both partitions were placed from the RTL of commit 2f386b2 with the core
height of 340.2 um and no other change. The outlines came out as follows.

==========  ======================  ======================
Level       Core (um)               Outline (um)
==========  ======================  ======================
ttc_bank    114.75 x 340.20         116.91 x 342.36
ttc_root    109.40 x 340.20         111.56 x 342.36
==========  ======================  ======================

The top's die from these outlines is 644.5 um by 399.3 um (1.61:1), or
654.9 um by 409.3 um (1.60:1) with the 30 um north band of the top flow.

3 Results
=========

The placed figures are compared with the previous pass (part-h4, height
297 um, RTL of commit dcb1cea) in the following table.

==========  ============  ============  ============  ============
Level       WNS h4 (ps)   WNS r1 (ps)   TNS h4 (ps)   TNS r1 (ps)
==========  ============  ============  ============  ============
ttc_bank    -0.5          -15.9         -0.5          -25.7
ttc_root    -54.0         -93.4         -27,416       -5,871
==========  ============  ============  ============  ============

The two worst root paths were port paths.

::

  inject_column[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  771.62  865.00  -93.38 (VIOLATED)
  mq_line[12] (output)                             268.30  350.73  -82.43 (VIOLATED)

The register of ``ecc_inject_column[0]`` stood at y = 34.8 um, next to
the fill logic that reads it, while its pin is on the north edge at
y = 342.3 um. The register of ``mq_line[12]`` stood at y = 256 um, 256 um
from its pin on the south edge. The port budget of 268 ps covers neither
wire. The taller partition lengthened such wires by about 40 um, and the
placer draws a port register to its logic, not to its pin.

The narrower logic column crowds the macros' pin edges. Global routing of
the placed bank reported 22% of the die above what detailed routing can
fill, up to 145% next to the west macro column, with one gcell edge short
of free tracks.

4 Fix
=====

Port registers far from their pins are drawn in after global placement
(part-r2 to part-x150).
