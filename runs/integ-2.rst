.. =============================================================================
.. integ-2.rst  Clock arrivals, scan chains and pins of the int-4 layouts
.. =============================================================================

===================================================================
integ-2  Clock arrivals, scan chains and pins of the int-4 layouts
===================================================================

1 Run
=====

The Kintamani-TTC Integration Notes gave the clock arrivals, chain lengths
and top pins of the int-2 layouts (run integ-1). They were read again from
the final databases and the top's hand-off LEF of the int-4 layouts, which
the flow of commit 1fe6d2c built (runs int-4, part-b11 and part-r11). The
build was only read, and every report went to a folder outside it::

  make integration-figures INTEGRATION_OUT=DIR

The target runs ``scripts/clock_arrivals.tcl`` in one session of OpenROAD's
commands per level and corner (SS and FF), ``scripts/scan_chains.tcl`` in
one session per level, each at two threads, and ``scripts/lef_pins.py`` on
the top's LEF, in the same way as in run integ-1. The final parasitics that
the sessions read, and the top's LEF, have the checksums that the hand-off
manifest of run int-4 gives. Every session passed, and the whole target
took under a minute. A few lines of its reports::

  ttc_bank SS clk flops  n 13644  mean 421.2  min 371.2  max 489.0
  ttc SS clk flops  n 10389  mean 627.9  min 589.8  max 652.8
  u_root SS clk pin  early 185.6  late 210.9
  ttc total 10502 flops in 23 chains
  supply VDD 284 shapes in all
  feedthrough 545 input pins, 0 without output pin, 0 with output pin at another x, closest pair of inputs 0.192 um apart

2 Results
=========

The arrivals are compared with those of run integ-1 in the following
tables, in ps. A pair gives the early and late arrival.

========================================  ==============  ==============
Point at SS                               int-2           int-4
========================================  ==============  ==============
Top registers on clk, mean                608.2           627.9
Top registers on cfg_clk, mean            70.5            75.6
u_bank0 clk pin                           156.6, 178.2    136.2, 155.9
u_bank1 clk pin                           156.2, 177.7    135.9, 155.6
u_root clk pin                            104.1, 118.0    185.6, 210.9
u_bank2 clk pin                           156.6, 177.8    136.4, 156.0
u_bank3 clk pin                           156.2, 177.3    136.1, 155.7
Bank registers, mean, from its clk pin    385.0           421.2
Root registers, mean, from its clk pin    468.0           404.6
========================================  ==============  ==============

========================================  ==============  ==============
Point at FF                               int-2           int-4
========================================  ==============  ==============
Top registers on clk, mean                377.2           389.2
Top registers on cfg_clk, mean            41.6            45.2
u_bank0 clk pin                           101.9, 115.7    87.1, 99.6
u_bank1 clk pin                           101.5, 115.2    86.8, 99.3
u_root clk pin                            62.1, 70.3      115.5, 131.1
u_bank2 clk pin                           94.9, 107.4     87.1, 99.6
u_bank3 clk pin                           94.5, 106.9     86.8, 99.3
Bank registers, mean, from its clk pin    235.2           267.6
Root registers, mean, from its clk pin    286.3           247.8
========================================  ==============  ==============

The root's own tree is now 63.4 ps shorter at SS and the bank's 36.2 ps
longer. The top's tree reaches the root's clk pin about 55 ps after the
banks' pins at SS, where on the int-2 layouts it reached it about 60 ps
before them. The top's own registers on clk lie 19.7 ps later at SS and
12.0 ps later at FF. The four bank pins now agree within 0.5 ps at both
corners, where u_bank2 and u_bank3 had been about 8 ps earlier at FF.

The chain lengths are listed below. Every chain ends at its own scan_out
port, and the totals (13,644, 12,038 and 10,502 flip-flops) and the top's
three chains are those of run integ-1. The partitions' flip-flops are split
differently over their four chains.

==========  ===========  ==========================  ==========================
Level       Chains       int-2                       int-4
==========  ===========  ==========================  ==========================
ttc_bank    0 to 3       3,436, 3,414, 3,404, 3,390  3,416, 3,406, 3,420, 3,402
ttc_root    0 to 3       3,063, 2,953, 3,012, 3,010  3,010, 2,982, 3,024, 3,022
ttc         20, 21, 22   5,195, 5,194, 113           5,195, 5,194, 113
==========  ===========  ==========================  ==========================

The LEF gives the same die of 667.01 um by 409.32 um, the same pin count,
layer and edge for every group, the same 284 VDD and 282 VSS supply shapes,
and the same feedthrough pins (545 pairs at one x each, inputs at least
0.192 um apart, 403.2 to 518.0 um). The groups that the pin placer sets from
the top's placement moved, as listed in the following table (spans in um
between the centres of the end pins).

==========  ================  ================
Group       int-2             int-4
==========  ================  ================
fe_req\_    302.9 to 384.8    306.4 to 370.7
fe_rsp\_    372.5 to 389.3    382.3 to 389.3
fe_ack\_    322.1 to 326.5    303.8 to 308.0
dram_req\_  278.3 to 384.1    283.5 to 390.3
cfg_rst_n   404.6             406.4
csr\_       377.0 to 407.2    377.0 to 406.9
==========  ================  ================

Run on the committed LEF of the int-2 layouts, the same script gives the
int-2 column again, so the change is in the layout and not in the reading.
The int-3 LEF gives spans different from both. The front-end pins still lie
over the root and the DRAM pins under the root and its channels.

3 Not measured
==============

The target reads no other figure, so the notes keep these as run int-2
gave them, with that run named: the partitions' places and channels, the
layer use and router violations, the static drop and power, the
feedthrough's repeater count and slew, the sizes of the hand-off files and
the slacks of the sessions that wrote the top's views. The setup, hold and
flat timing figures that the notes now give for the int-4 layouts are those
recorded in runs int-4, part-b11 and part-r11, and were not measured in
this run, and the top's drop, the sizes of the top's hand-off files and the
slacks of the top's view sessions were then taken into the notes from run
int-4 as well. Mode shift, the TT corner and the bump sites were not read.
The scan shift simulation and the floorplan check ran in CI's fresh-clone
build of commit 6636a2c, which built the same final DEF at every level
(run int-4).
