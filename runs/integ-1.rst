.. =============================================================================
.. integ-1.rst  Clock arrivals and scan chains of the int-2 layouts
.. =============================================================================

============================================================
integ-1  Clock arrivals and scan chains of the int-2 layouts
============================================================

1 Run
=====

The Kintamani-TTC Integration Notes gave clock arrivals and chain lengths of
the rebuild of commit 33afa49 (run handoff-h1). They were read again from
the final databases of the int-2 layouts, in the build of commit 6e2ee77
(run handoff-h2), in sessions of OpenROAD's commands at two threads. Each
session read one level's final database and parasitics in the slow (SS) or
fast (FF) libraries with the level's committed constraints of mode func. The
top was read on the partitions' Liberty views of the same corner, as the
top's own timing reads them. The arrival at each register clock pin was
taken with the constraints' 5% derates, and a mean is that of the late
arrivals over the flip-flops, with the SRAM macros apart. Chains were traced
from each scan_in port through buffers, inverters and, at the top, the
partitions' own chains, to its scan_out port, and each flop's clock was
traced back through the tree to its clock port.

The readings are made by ``scripts/clock_arrivals.tcl``, one session per
level and corner, and ``scripts/scan_chains.tcl``, one session per level.
``make integration-figures`` runs them all and writes their reports to
``build/integration/``, or to the folder that ``INTEGRATION_OUT`` names.
Run with ``BUILD`` set to the int-2 build and ``INTEGRATION_OUT`` to a
folder outside it, so that the build was only read, the target gave every
arrival and chain length below again. The same target reads the
top's hand-off LEF with ``scripts/lef_pins.py``, and gave the pin groups and
spans, the 284 VDD and 282 VSS supply shapes and the feedthrough pins of the
Kintamani-TTC Integration Notes, sections 3, 4 and 8, again. Every one of
the 545 feedthrough input pins has its output pin at the same x, and no two
input pins are closer than 0.192 um.

2 Results
=========

The arrivals are compared with those of the rebuild in the following
tables, in ps. A pair gives the early and late arrival.

========================================  ==============  ==============
Point at SS                               33afa49         int-2
========================================  ==============  ==============
Top registers on clk, mean                687.1           608.2
Top registers on cfg_clk, mean            134.1           70.5
u_bank0 clk pin                           303.0, 346.3    156.6, 178.2
u_bank1 clk pin                           301.8, 344.9    156.2, 177.7
u_root clk pin                            266.5, 305.8    104.1, 118.0
u_bank2 clk pin                           316.9, 362.9    156.6, 177.8
u_bank3 clk pin                           313.3, 359.1    156.2, 177.3
Bank registers, mean, from its clk pin    382.3           385.0
Root registers, mean, from its clk pin    391.7           468.0
========================================  ==============  ==============

========================================  ==============  ==============
Point at FF                               33afa49         int-2
========================================  ==============  ==============
Top registers on clk, mean                426.9           377.2
Top registers on cfg_clk, mean            83.2            41.6
u_bank0 clk pin                           178.9, 203.0    101.9, 115.7
u_bank1 clk pin                           178.1, 202.1    101.5, 115.2
u_root clk pin                            160.5, 183.0    62.1, 70.3
u_bank2 clk pin                           196.3, 223.7    94.9, 107.4
u_bank3 clk pin                           191.3, 218.2    94.5, 106.9
Bank registers, mean, from its clk pin    246.7           235.2
Root registers, mean, from its clk pin    244.2           286.3
========================================  ==============  ==============

The top's tree now reaches the partitions' clk pins about 170 ps earlier at
SS, and its own registers about 80 ps earlier. The root's registers lie
about 76 ps later behind its pin than on the rebuild, and the top's tree
feeds the root's pin about 60 ps ahead of the banks'. Sign-off's port skew
check of run so-b2 reads a mean of 359.9 ps at SS and 222.1 ps at FF over
the bank's 683 port registers alone.

The chain lengths are listed below. Each chain ended at its own scan_out
port. The totals equal those of the floorplan check on the placed DEFs in
CI (13,644, 12,038 and 10,502 flip-flops), and the bank's and root's lengths
equal those of the scan shift simulation.

==========  ===============================  ==========================
Level       Chains                           Flip-flops
==========  ===============================  ==========================
ttc_bank    0 to 3                           3,436, 3,414, 3,404, 3,390
ttc_root    0 to 3                           3,063, 2,953, 3,012, 3,010
ttc         20 and 21 on clk, 22 on cfg_clk  5,195, 5,194, 113
==========  ===============================  ==========================

3 Not checked
=============

The way the rebuild's arrivals were read was not recorded, so the two
columns of each corner may differ in method as well as in layout. Mode
shift and the TT corner were not read.
