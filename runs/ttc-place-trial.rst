=====================================================
ttc-place-trial  Top floorplan and placement trials
=====================================================

1 Setup
=======

The top was taken through floorplan and placement (stages 2 and 3 of the
flow, ``flow/ttc/config.mk``) at the full clock, with the partitions as hard
macros. The partition flow had no abstracts yet, so each run used LEF
outlines of the expected partition size, with the partition's signal pins
on its north and south edges and M6 supply straps at a 5.4 um pitch. These
outlines have no timing view, so paths into and out of the partitions are
untimed, and every figure below is an estimate. The top netlist was
synthesized from the committed RTL with the partitions as black boxes.

Runs 1 to 11 used the C = 8 netlist (36,010 cells) and outlines of
110.0 um (bank) and 106.4 um (root) by 299.16 um. Runs 12 to 14 used the
C = 4 netlist (24,293 cells) and outlines of 132.3 um and 130.0 um. Runs 15
and 16 used abstracts and slow timing views written from the placed
partitions (116.9 um and 111.6 um by 342.4 um), so that the boundary paths
are timed there, with placement estimates inside the partitions.

2 Results
=========

The runs that decided something are listed in the following table. Slack
(WNS in ps) is from placement estimates at the slow corner, and congestion
from a global route of the placed design.

===  ========================================  ===========  ======  ==========  ========================
Run  Change                                    Die (um)     WNS     TNS (ps)    Congestion
===  ========================================  ===========  ======  ==========  ========================
1    first placement, 15 um north band         611.7x379.1  -302.8  -31,531     not measured
2    regions for every top unit                615.2x384.2  -6,043  -5,990,886  not measured
3    regions for the feedthrough stages only   615.2x384.2  -630.7  -14,814     978 edges, 111%
4    four cut columns in the partition stacks  615.2x384.2  -627.4  -15,199     295 edges, 101%
5    region for the DRAM request registers     615.2x384.2  -61.5   -1,135      444 edges, 100%
6    slow and fast corners                     615.2x384.2  -86.4   -2,385      not measured
8    scan flops swapped and stitched           615.2x384.2  -332.4  -5,731      not measured
9    scan chains ending west                   615.2x384.2  -3,452  -75,594     not measured
10   30 um north band                          632.4x394.2  -174.0  -11,101     not measured
11   feedthrough stages next to the row        632.4x394.2  -226.3  -6,790      469 edges, 117%
12   C = 4 netlist and outlines                725.8x366.1  -44.8   -855        531 edges, 106%
13   M5 straps at 2.7 um in the bands          725.8x366.1  -42.8   -751        356 edges, 114%
14   first feedthrough stage mid-band          725.8x366.1  -121.0  -1,932      618 edges, 111%
15   placed partition abstracts                654.9x409.3  -1,105  -53,854     not measured
16   table base registers under the root       654.9x409.3  -481.1  -58,303     100 edges, 101%
===  ========================================  ===========  ======  ==========  ========================

Congestion gives the gcell edges over the adjusted capacity (every one had
free tracks) and the fill of the tightest area.

3 Findings
==========

In run 1 all 540 failing endpoints were ``rrb_out_data``. The second
feedthrough stage had been placed in the south band, since its wire length
is the same at either end of the M7 crossing, and the output then had to
cross the die within its 420 ps budget. Regions over B2 hold the two stages
in their bands from run 3 on, and no feedthrough output has failed since.

Run 2 gave every top unit a region. The placer and the legalizer keep all
other cells out of a region, and the flattened netlist names only the
registers of a unit, so the logic of each unit was placed outside its own
region, up to 6 ns away. Regions are therefore kept to groups of port
registers. A first try of run 2 with two regions on the same box failed in
legalization (DPL-0036, 988 cells).

In runs 3 and 4 the upper address bits of ``dram_req_addr`` were placed in
the north band next to the table bases in the register port, 360 um from
their pins:

::

  u_dram_port.dram_req_addr[26]$_DFFE_PP_/D  798.91  1429.65  -630.74 (VIOLATED)

From run 5 the DRAM request registers keep to the outer quarter of the band
under the root, which took WNS from -627 ps to -62 ps.

The stacked vias from M9 onto the partitions' M6 pins first covered the
width of each M9 strap, which closed a third of the M7 tracks over the row.
With four cut columns in each stack (run 4) the M7 edges over capacity fell
from 957 to 261 and the share of the die above full fill from 0.6% to 0%.

In run 9 the ingress logic was split between the two bands and crossed the
root four times on one path (-3.45 ns). The 20 um north band over the root
and its channels holds less than the ingress unit's 2,300 um2 at the
placement density. With a 30 um band (run 10) the unit stays over the root.

The M5 straps of the bands first stood at the partitions' 5.4 um pitch, and
the worst cell of the bands dropped 12.1 mV (1.9%) with the partitions taken
at their 31 mW of macros. At 2.7 um the worst band cell drops 8.8 mV in run
13 and 6.9 mV in run 16, inside the top's 1.5% share. The stacks from M5 to
M8 keep two rows of cuts, so that the M6 tracks of the line buses stay open.
Placing the first feedthrough stage mid-band (run 14) did not relieve the
tightest area at B2's south edge and cost slack, so it was undone.

With the placed partition abstracts (run 15), the base muxes of the upper
address bits were placed in the north band and the path crossed the row
twice (-1,105 ps). From run 16 the LEAF_BASE and ROOT_BASE registers sit in
the band under the root, next to the request registers, and no
``dram_req_addr`` path fails.

4 Open points
=============

The following points were not met or not checked:

- With outlines from the C = 4 areas at 297 um the die is 1.98:1 (run 12).
  At the 342.4 um height now used by the partitions it is 1.60:1 (run 16).
- In run 16 the worst paths are the ECC inject and ECC event bits between
  the register port at the west end and the far banks (-481 ps), the scan
  ports of B2 and B3, which are 500 um from their pins on the west edge and
  are timed at 330 ps in mode func (-324 ps), the ingress acknowledge order
  (-391 ps) and the feedthrough crossing (-292 ps). The partition views are
  from placement, without a clock tree.
- The 300 um of M7 over B2 cannot be buffered, and placement buffers the
  feedthrough with weak cells before the first timing repair.
- Slack of the ingress and register port moved by several hundred
  picoseconds from run to run with small changes.
- The clock tree and routing were not run. The drop was estimated with
  each partition taken as 31 mW at one point (VDD 1.19%, VSS 1.41% in run
  16), and partition logic power was left out. The grid was checked for
  connectivity (both nets connected), and every bump lies on a strap of its
  own net (217 in run 12).

The picture of run 16 is ``ttc_placed_trial.png``.
