.. =============================================================================
.. ir-1.rst  Top drop with the partitions' currents along their pins
.. =============================================================================

==============================================================
ir-1  Top drop with the partitions' currents along their pins
==============================================================

1 Question
==========

The whole sign-off run so-t2 of the int-4 top read 6.51% on VDD and 6.53%
on VSS against the top's 1.5% share, each at the node where the drop
analysis places one partition's whole current. Whether that node or the
top's grid decides the figure had not been shown.

2 Small case
============

``make ir-case`` (``scripts/ir_spread_case.tcl``) draws 100 mW in one
40 um block with eight 0.288 um M6 strips a net, under an M8 and M9 grid
fed at every strap crossing. The solver's own block model
(``TTC_IR_MODE=lumped``) gives the block one terminal at its centre, on M1
where the block has no pin, and joins it to the middle of each pin strip.
The stand-in (``spread``) turns the pins into wires of the net and draws
the same current at taps every 2 um along every strip. The metal is the
same in both.

=========  ==================  ==================
Model      VDD                 VSS
=========  ==================  ==================
lumped     8.66% (60.6 mV)     10.12% (70.8 mV)
spread     4.35% (30.5 mV)     3.49% (24.4 mV)
=========  ==================  ==================

The lumped figure is read at the block's terminal, and the current of each
strip flows along the strip from its middle to the nearest stack. The model
thus doubles the block's drop in this case.

3 Top of run int-5
==================

The int-5 layouts were built again from commit f6975b2 (top DEF SHA-256
75ec8e3f...). A whole sign-off run of that top, stopped after its ir check
when the root changed (run part-r14), read::

  fail drop/VDD: 6.5334 % (at most 1.5), 45.7 mV at u_bank1 (208.251, 203.937)
  fail drop/VSS: 6.5597 % (at most 1.5), 45.9 mV at u_bank0 (75.195, 203.553)

``make ir-lumped`` and ``make ir-spread`` then read the same top, with the
top's cells at the power of that run and each partition at the power of its
own recorded run (100.971 mW a bank, 85.142 mW the root).

===============================  ==================  ==================
Model                            VDD                 VSS
===============================  ==================  ==================
sign-off                         6.53% (45.7 mV)     6.56% (45.9 mV)
lumped                           6.53% (45.7 mV)     6.55% (45.8 mV)
spread, a point a bump           4.23% (29.6 mV)     6.63% (46.4 mV)
spread, a 16 um pad a bump       3.36% (23.5 mV)     4.69% (32.9 mV)
===============================  ==================  ==================

The lumped model reproduces sign-off's figure, so the stand-in reads the
same grid and currents. With the currents drawn along the pins the worst
points move to the partitions' east and west edges (519.3, 128.3 um in B2
on VDD and 652.4, 36.2 um in B3 on VSS), and the drop stays well over the
share. Along y = 128 um the VDD drop in the partitions is 6.5 to 8 mV under
the bumped M9 straps, about 12 mV midway between them, and 20 to 23 mV at
the partition edges beside the channels.

4 Cause
=======

Over the partitions the top's M8 straps are only pieces in the channels,
so the M9 straps between two bumped straps, and the partition edges beyond
them, are fed sideways through the partitions' own 0.288 um M6 pins. The
lumped model adds to this, but the grid misses without it too. Both pending
rows of the top's drop stay, and they are not marked 'tool:'.

The next step is M8 straps over the partitions, one on each M6 pin row of
its net, so that they meet only stacks of their own net, joined to every
M9 strap they cross. They must be placed together with the channel bridges,
whose M8 pieces reach 16 um over the partition edges.

5 Not run
=========

The figures of section 3 are for the int-5 top. The stand-in was not run
with a grid change.
