.. =============================================================================
.. integration.rst  Notes for placing and timing the block in the chip
.. =============================================================================

=================================
Kintamani-TTC Integration Notes
=================================

1 Block
=======

Kintamani-TTC is placed beside one memory controller of the capability SoC,
with its long north edge facing the controller's front end and its long
south edge facing the DRAM scheduler. It is a hard block in ASAP7 with a line
datapath of four columns (C = 4). Inside it stand four copies of the bank
partition (``ttc_bank``) and one root partition (``ttc_root``), each a hard
block of its own, and the top logic (``ttc``).

The layouts that the committed flow builds are those of run int-10, from the
flow of commit 250ec7f. The flat timing of section 7, the hand-off views of
section 11 and the figures of section 12 are those of run int-10. The supply
shapes and drops of section 4 are those of run int-7, whose grid the int-10
layouts keep. The pins of section 3, the clock arrivals of section 5 and the
scan chain lengths of section 10 were read from the final databases and
hand-off LEF of the int-4 layouts (run integ-2), and they have not been read
again. The top's scan chains of run int-8 held 5,263, 5,263 and 113
flip-flops (chains 20 to 22), the banks' 3,396 to 3,427 and the root's
3,021 to 3,038, and those of run int-10 were shifted in CI but not counted
again here.

The other measured figures are those of the layouts of run int-2, which the
committed layout flow built in a fresh clone of commit bccf83f, and have not
been measured again on the int-4 layouts. A fresh clone of commit 6e2ee77
built the same final netlists, parasitics and DEF at every level, and the
hand-off views of section 11 were written from that build (run handoff-h2).
Their sign-off figures come from the bank's whole run so-b2 and from partial
runs of the root and the top. Every figure names its run. Figures that rest
on the SRAM macros' typical-only model are estimates. The block is not
signed off (section 12). Figures given as limits are the specification's.

2 Outline and layers
====================

2.1 Outline
-----------

The block is a rectangle of 667.01 um by 409.32 um (1.63:1, 273,020 um2),
with its origin at the south-west corner (run int-2). The five partitions
stand in one row on a south band of 32.4 um, all in orientation R0, with
plain channels of 9.83 to 10.31 um between them and a north band of 30.24 um
above them. The die has a margin of 2.16 um on every side. The places of the
partitions in the top's final DEF are listed in the following table.

=========  ==========  =============  ========================
Instance   Cell        Origin (um)    Outline (um)
=========  ==========  =============  ========================
u_bank0    ttc_bank    13.82, 34.56   122.74 x 342.36
u_bank1    ttc_bank    146.88, 34.56  122.74 x 342.36
u_root     ttc_root    279.94, 34.56  109.40 x 342.36
u_bank2    ttc_bank    399.17, 34.56  122.74 x 342.36
u_bank3    ttc_bank    532.22, 34.56  122.74 x 342.36
=========  ==========  =============  ========================

2.2 Layers
----------

The partitions route signals on M2 to M6 and the top on M2 to M7, with no
router violation left at any level (run int-2). The power grid of the top is
on M8 and M9. The block's LEF obstructs M1 to M9 over the whole outline, so
no chip wiring can cross it and no layer is left free inside it. The use of
each layer is given in the following table.

=======  ==============================  ====================================
Layer    Partitions                      Top
=======  ==============================  ====================================
M1, M2   rails, signals                  rails, signals in the bands
M3       signals, edge pins              signals
M4       signals, SRAM supply pins       signals, west edge pins
M5       signals, straps, edge pins      signals, straps, north and south
                                         edge pins
M6       signals, straps, supply pins    signals (line buses)
M7       not used                        signals, feedthrough, clk pin,
                                         landing pads of the grid's stacks
M8, M9   not used                        power grid, supply pins
=======  ==============================  ====================================

3 Pins
======

Every pin lies on the die edge. The pins of each group, their edge, layer and
span along the edge are listed in the following table, from the block's LEF
of the int-4 layouts (run integ-2). Spans are x on the north and south edges
and y on the west edge, between the centres of the end pins. The east edge
has no pins. Apart from clk and the feedthrough, the pins are set inside
their regions from the top's placement, so their spans can change from one
layout to the next, and the hand-off LEF of the layout is the reference.

=======  ==================  ======  =======  ================
Edge     Group               Pins    Layer    Span (um)
=======  ==================  ======  =======  ================
north    clk                 1       M7       333.5
north    fe_req\_            47      M5       306.4 to 370.7
north    fe_rsp\_            17      M5       382.3 to 389.3
north    fe_ack\_            12      M5       303.8 to 308.0
north    rrb_out\_           545     M7       403.2 to 518.0
south    dram_req\_          553     M5       283.5 to 390.3
south    dram_rsp\_          522     M5       269.7 to 399.1
south    rrb_in\_            545     M7       403.2 to 518.0
west     cfg_clk             1       M4       398.5
west     cfg_rst_n           1       M4       406.4
west     csr\_               73      M4       377.0 to 406.9
west     rst_n               1       M4       376.9
west     scan\_              47      M4       2.2 to 376.8
=======  ==================  ======  =======  ================

The front-end pins lie over the root and the DRAM pins under the root and its
channels. Each feedthrough bit has its input and output pin at the same x
(section 8). Port functions are given in the Kintamani-TTC Interface,
section 1.

4 Power
=======

The block has one supply, VDD, and its ground, VSS. Its supply pins are the
straps of the top grid on M8 and M9, 1.6 um wide, which the LEF gives as 279
VDD and 276 VSS shapes (run int-7). The M9 straps run north and south at a
pitch of 10 um, and the M8 straps east and west across the die, over the
partition row on the partitions' pin rows. The grid is fed at the sites of
a bump grid with 50 um between the bumps of one rail. VDD bumps sit on a
square grid centred on the die and VSS bumps on the same grid shifted by
25 um in x and y, 117 VDD and 112 VSS sites in all, each on the centre line
of an M9 strap of its own net. Each bump is taken as a pad 16 um across,
joined to its strap along those 16 um. The hand-off lists the sites
(section 11).

The static drops of the levels add, so the limit of 2.5% on each rail is
shared out as listed in the following table, in mV of the 0.7 V typical
supply. The drop in the chip's network up to the bumps is not part of it.
The measured drops are sign-off's, on the layouts of run int-7 for the bank
and the top and of run so-r4 for the root.

=========  =====================  ======  ======  ================================
Level      Supply pins            Share   mV      Measured (run)
=========  =====================  ======  ======  ================================
ttc_bank   M6 straps              1.0%    7.0     0.81% VDD, 0.80% VSS (int-7)
ttc_root   M6 straps              1.0%    7.0     0.36% VDD, 0.34% VSS (so-r4)
ttc        M8 and M9 straps,      1.5%    10.5    2.59% VDD, 2.42% VSS with the
           bumps                                  partitions lumped (int-7);
                                                  1.39% VDD, 1.49% VSS with
                                                  their currents along their
                                                  pins (int-7, own analysis)
=========  =====================  ======  ======  ================================

The bank's and the root's worst drops lie at a tag macro. Sign-off's
analysis at the top joins each partition to the grid at one terminal and
draws its whole current at the middle of each pin strip, which on a small
case doubles the drop against the same current drawn along the pins
(``make ir-case``, run ir-1). Its worst points are those terminals (u_bank1
on VDD and u_bank3 on VSS), with 100.8 mW a bank and 85.2 mW the root from
their own runs. The project's own analysis (``make ir-spread``) draws the
currents along the pins and reads 1.39% on VDD and 1.49% on VSS, at a
feedthrough repeater in the channel between the root and u_bank2 and a
filler beside it. With one feed point at each bump's centre instead of a
pad it reads 2.51% and 2.40%, so the pad size is part of the figure. The
2.5% limit is therefore met on the project's analysis and not on
sign-off's, which stays open as a fault of the tool (section 12).

The drops are computed with 3 mW for each 64x256 macro and 1 mW for each tag
macro, 155 mW for the 65 macros. Sign-off gave 100.8 mW at TT for one bank
on the workload run and 85.2 mW for the root (runs int-7 and so-r4), and
514.7 mW for the whole block (run int-7). The macros' power rests on their typical-only model, so these
figures are estimates.

5 Clocks
========

clk enters at the middle of the north edge on M7, and cfg_clk at the west
edge. clk runs at 1.2 GHz in mode func and cfg_clk at 250 MHz, asynchronous
to it. Both run at 100 MHz in mode shift. The block is timed with 25 ps of
setup and 8 ps of hold uncertainty, and with 5% early and late derates.

The top's tree drives its own registers and the clk pins of the five
partitions, whose own trees then add their insertion delay. The arrivals
from the block's clk and cfg_clk pins are listed in the following table in
ps. They were read from the final databases of run int-4 with their
extracted parasitics, the top on the partitions' Liberty views (run
integ-2). A pair gives the early and late arrival with the derates, and a
mean is that of the late arrivals at the flip-flops.

========================================  ==============  ==============
Point                                     SS              FF
========================================  ==============  ==============
Top registers on clk, mean                627.9           389.2
Top registers on cfg_clk, mean            75.6            45.2
u_bank0 clk pin                           136.2, 155.9    87.1, 99.6
u_bank1 clk pin                           135.9, 155.6    86.8, 99.3
u_root clk pin                            185.6, 210.9    115.5, 131.1
u_bank2 clk pin                           136.4, 156.0    87.1, 99.6
u_bank3 clk pin                           136.1, 155.7    86.8, 99.3
Bank registers, mean, from its clk pin    421.2           267.6
Root registers, mean, from its clk pin    404.6           247.8
========================================  ==============  ==============

The port budgets of section 6 count from the mean arrival at the block's own
port registers. The chip's tree must therefore deliver clk to the block's pin
earlier than to the front end's and the scheduler's registers by the top's
insertion delay. The hand-off Liberty views carry that delay in their arcs.
cfg_clk needs no relation to clk, because every crossing inside the block
passes a synchronizer.

6 Top port budgets
==================

The input and output delays of the top ports are listed in the following
table, in ps from the mean arrival of the port's clock at the block's port
registers. They are limits of the specification, read from the committed
constraints as the timer reads them (the top's budget set of run int-2,
section 11).

============================  =========  =========  =========  ==========
Ports                         Clock      func max   func min   shift max
============================  =========  =========  =========  ==========
fe_req\_, fe_rsp\_, fe_ack\_   clk        330        0          2,000
dram_req\_, dram_rsp\_        clk        375        0          2,000
rrb_in\_, rrb_out\_           clk        420        0          2,000
csr\_                         cfg_clk    2,000      0          2,000
scan_en, chains 0 to 21       clk        330        0          2,000
chain 22                      cfg_clk    330        0          2,000
rst_n                         clk        0          0          0
cfg_rst_n                     cfg_clk    0          0          0
============================  =========  =========  =========  ==========

Inputs are driven by BUFx4_ASAP7_75t_R and outputs loaded with 5 fF in the
constraints. The resets are asynchronous and are bounded to one core period
(833.3 ps) from the pin to their synchronizers, with no hold check. In mode
func the scan inputs and outputs keep their budget and hold check, and their
setup is not checked.

The fe\_, dram\_ and rrb\_ ports are registered inside the block, so the
chip's wires to these pins must fit in the budget alone. The front end sees
the timing of its channels as given in the Kintamani-TTC Interface,
section 2.

7 Partition budgets
===================

Every partition port is driven or captured by a register at the partition
edge. One budget set serves all four bank copies and a second one the root.
The first sets are derived in the Kintamani-TTC Specification, section 10,
and gave every input and output of both partitions an external delay of
540 ps in mode func, with a minimum of 20 ps on inputs and 0 ps on outputs,
and 2,000 ps in mode shift.

The budgets were then set once more from the flat slack at each port group
of each instance in the first flat timing of the routed hierarchy (run
flat-f1, the Kintamani-TTC Specification, section 10.1). The second sets
give each port group its own external delay, from 355 to 515 ps in the bank
and from 290 to 580 ps in the root, keep 540 ps on the scan ports and keep
the minimum figures. The old budget, the new budget and the slack of each
instance are recorded in the Kintamani-TTC Rebudget Record, which is part of
the hand-off. The layouts of run int-2 were built and timed at sign-off on
the second sets, and the budget sets of section 11 list them port by port.

Flat timing applies the SRAM derates of the partitions' constraints as
well as the top's, since the macros have a typical view only. On the int-10
layouts every port group of every copy meets setup and hold in both modes
at SS and FF but two, u_root's fw outputs and u_bank0's lk inputs, each
1.5 ps short at SS, and hold meets at +10.1 ps at worst. The worst path
lies inside the banks: -144.2 ps at SS, from s3_op into rs_tags. At FF
setup meets (+4.9 ps; run int-10, section 12).

8 Feedthrough
=============

The memory controller's read-return bus (544 data bits and valid) enters at
rrb_in on the south edge under u_bank2 and leaves at rrb_out on the north
edge over u_bank2, exactly 2 clk cycles later. It is registered once in the
south band and once in the north band, and both stages are placed under
their pins. The pins take free M7 tracks over u_bank2, at least 3 tracks
apart, and every input pin has its output pin at the same x.

No row lies over u_bank2, so each bit is led from its south stage into the
channel on the nearer side of u_bank2, through three BUFx6f repeaters there,
and back to its north stage. The repeaters are buffers, so the two register
stages are unchanged. The 1,635 repeaters, 822 west and 813 east of u_bank2,
stand in three windows of rows 16 um high, centred about 85, 206 and 326 um
above the die's south edge, and the crossing nets are closed to repair (run
int-2). On the global routes of run int-2 the worst slew at the crossing's
loads was 233.1 ps against the 320 ps limit, and sign-off's electrical check
of the top passed on that layout. The repeaters put the top's worst static
drop into the channel between u_root and u_bank2 (section 4).

The bus has no back-pressure, and rrb_out_data is undefined while
rrb_out_valid is 0. During a core reset the valid is cleared and transfers
are dropped (the Kintamani-TTC Interface, section 6). The data is not reset.

9 Resets, enable and flush
==========================

Both resets are asynchronous, active-low inputs at the west edge and are
synchronized inside the block. Their minimum lengths are derived in the
Kintamani-TTC Specification, section 7.2, and are listed in the following
table for the chip's reset controller.

=============  ========================================  =================
Reset          Minimum length                            In mode func
=============  ========================================  =================
rst_n          8 clk cycles and 3 cfg_clk cycles,        12 ns
               whichever is longer
cfg_rst_n      4 cfg_clk cycles                          16 ns
=============  ========================================  =================

The DRAM scheduler must be reset with rst_n. A core reset alone loses every
request in flight without a response or acknowledge, so the front end must
be reset with it or discard its outstanding tag requests. A core reset also
clears CONTROL.enable and the table bases. A reset of cfg_rst_n alone affects
only the register port. The two resets may be released in any order.

After every core reset, software brings the block up in the following steps
(registers in the Kintamani-TTC Interface, section 3):

1. Wait until STATUS reads 3 (all caches initialized, nothing in flight).
2. Clear both tables in DRAM. The root table holds 2^14 lines (1 MB) and the
   leaf table 2^23 lines (512 MB) of 64 bytes.
3. Write LEAF_BASE and ROOT_BASE. The tables must not overlap, so
   ROOT_BASE[29:23] must differ from LEAF_BASE[29:23].
4. Set CONTROL.enable. The block accepts requests from then on.

To move the tables, software clears CONTROL.enable and waits until STATUS
reads 3. Requests can still be accepted for up to 4 clk cycles after the
write that clears enable, and they complete before the flush. Every cache is
then flushed, with its dirty lines written back and all lines invalidated.
The front end must keep taking responses and acknowledges during this wait,
because a held response keeps the block from becoming idle. Software then
clears the new tables, writes the bases and sets CONTROL.enable again, after
which all tags read 0.

The ECC counters (ECC_COUNT0 to ECC_COUNT4) are read at any time and cleared
by any write. A test can arm ECC_INJECT to put a single or double error into
the next line that a chosen cache takes in. For a bank this is its next
install, which can be a zero line, and for the root its next fill from DRAM
(the Kintamani-TTC Interface, section 3). In a bank the error can go into
the line's tag word instead, and in the root into the tag word of its next
root bit write.

An uncorrectable tag word in a bank may hide a dirty line whose writes are
then lost. The bank answers every read of that set with error 1 until the
next flush starts, and the flush clears the flag. The tags in DRAM of the
lines of that set (every leaf line L of the bank with the same L[7:2]) can
then be older than the last writes to them, and after the next enable they
read back with error 0. The root does the same for a lost root line, whose
set bits fall back to the older copy in DRAM. Every read of that root set
(every leaf line L with the same L[14:9]) has error 1 until the next flush
starts, and after the next enable a leaf line whose bit fell back to 0
reads 0000 with error 0. Writes to that root set meanwhile can also leave
wrong tags in the leaf table. Software must therefore leave the counters
unwritten from the enable until it has read them after the next flush, wait
until STATUS reads 3 before it reads them or sets CONTROL.enable again, and
rebuild both tables from its own record of the tags when the uncorrectable
count of any bank or of the root is not 0 (the Kintamani-TTC Interface,
section 3).

10 Scan
=======

The block has 23 scan chains, each inside one level and one clock domain,
with scan_en, scan_in[22:0] and scan_out[22:0] at the west edge. Scan shift
runs with scan_en at 1 and both clocks at 100 MHz, and scan_en must be 0 in
mode func. The chains are listed in the following table, with the
flip-flops that they hold in the final databases of run int-4 (run integ-2).

==========  ==========================  =========  ===========================
Chains      Level                       Clock      Flip-flops
==========  ==========================  =========  ===========================
0 to 19     chain j of u_bank p (p = 0  clk        bank 13,644 in 4 chains of
            to 3) or of u_root (p =                3,402 to 3,420, root 12,038
            4) is chain 4p + j                     in 4 chains of 2,982 to
                                                   3,024
20, 21      top                         clk        5,195 and 5,194
22          top                         cfg_clk    113
==========  ==========================  =========  ===========================

11 Hand-off views
=================

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/``
from the routed layouts as they stand, and never reruns a layout stage. The
views of the layouts of run int-7, as ``make handoff-views`` wrote them
with the committed text views, are listed in the following table, with the
sizes of the top's files.

=================  ========================================  ============
File               Content                                   Top (bytes)
=================  ========================================  ============
LEVEL.gds          final layout, the top's with the          430,089,534
                   partitions' layouts merged in (the SRAM
                   cells stay empty)
LEVEL.v            final gate netlist with scan chains,      6,288,637
                   without fill and tap cells
LEVEL.spef         parasitics of the one extraction that     146,884,680
                   the flow makes, used at every corner
LEVEL.lef          outline, pins, obstructions on every      406,734
                   layer, supply pins
LEVEL_CORNER.lib   timing model at SS (slow), TT (typical)   6,269,211
                   and FF (fast), each written in a session  at SS
                   of its own from constraints without
                   input drivers
LEVEL.MODE.sdc     committed constraints of mode func and    7,774 for
                   of mode shift                             func
LEVEL.budgets.csv  port budget set of both modes, read from  2,204
                   the constraints by the timer
ttc_bumps.txt      bump sites of the top (net, layer, x, y)  5,258
rebudget.rst       the Kintamani-TTC Rebudget Record         4,410
manifest.csv       every file with its size, checksum,       n/a
                   commit, layout commit and run
=================  ========================================  ============

The partitions' Liberty views are the ones that the top reads, with their
clock trees built. The top's views are written the same way from its final
database, with the partitions' slow and fast views as the top reads them and
their typical views. The sessions that write the top's views read a worst
setup slack of +3.5 ps at SS and a worst hold slack of +8.9 ps at FF (run
int-4). The constraints take the mean clock arrival from a procedure of the
sign-off command (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which
gives the port delays a reference pin at the port registers once the tree is
built. A chip flow without that command must supply its own reference
register in its place. The top's GDS check in ``make handoff`` fails unless the top's
cell holds four placements of ``ttc_bank`` and one of ``ttc_root``, each
with its own layout.

The text views (LEF, Liberty, constraints, budget sets and manifest) are
committed under ``views/``, each headed by a line that names the script that
wrote it. ``make handoff-views`` regenerates them in one command, and
sign-off confirms at every level that the committed views equal those just
built. Without the rebudget record both targets fail after the views are
written.

Two fresh-clone builds, of commits bccf83f and 6e2ee77, gave the same final
netlist, parasitics and DEF at every level, and the views written a second
time from the same databases gave the same checksum for every file (run
handoff-h2). The GDS carries the date of its library and of every cell,
which change from run to run, so the manifest gives a second checksum over
each GDS with those dates zeroed. Two builds of the release commit 7947414
gave the same checksum for all 32 files, the GDS files with their dates
zeroed (run rel-1). From that commit the partitions' via cells carry their
level's name as a prefix in the GDS, since the top's merge had joined the
bank's and the root's vias of one name. A fresh-clone build of commit 6636a2c
gave the same final DEF at every level as run int-4, and one of commit
92d8e12 the same as run int-7, and one of commit 5e69b58 the same as run
int-8.

12 Open
=======

The block is not signed off, and every miss stands in ``signoff/pending``
with its figure. The ones that an integrator sees are these.

- A cache whose reads miss one after another moves a line only every 2.96
  to 5.65 cycles, against the line rate of one line every 2 cycles
  (finding R53, open): a bank fills its free ways every 2.96 cycles, moves
  a fill and a dirty write-back every 5.64 cycles and fills over clean
  lines every 5.65, and the root fills every 3.00 and 5.00 cycles. Fills
  whose reads were sent while DRAM held its returns arrive every 2.00
  cycles, and one cache's flush, four banks' together on the DRAM port and
  the root's each write back a line every 2.00 cycles.
- Setup inside the partitions. The bank misses by 137.7 ps at SS at
  sign-off on 3,312 of 32,041 endpoints, from the injection registers into
  the data macros and on a broad front besides (run int-10). The root
  misses by 76.8 ps at SS on 1,719 of 29,089 endpoints, from the decision
  station into ra_valid, and by 7.9 ps at TT on one, from data macro 4's
  output into decide_column. Both were nearer before the write-back path
  (84.7 and 39.7 ps, int-8). The partitions' views give their worst
  internal paths as the minimum period of their clk pins, so the top's
  minimum period check reads -144.2 ps at the banks' clk pins and -86.9 ps
  at u_root's at SS, and -23.1 ps at u_root's at TT.
- Setup at the top: -10.3 ps at SS on the partitions' views, from u_root's
  fw_line[14] into u_bank0's lk_line[14]; flat timing reads that port group
  1.5 ps short (run int-10).
- One pin of the bank over the slew limit: the A input of rebuffer29131,
  0.403 ns at SS against 0.32 ns (run int-10).
- Static drop at the top. Sign-off reads 2.61% on VDD and 2.43% on VSS
  against the top's 1.5% share, at the terminals where its analysis joins
  each partition to the grid. The project's own analysis, with the
  partitions' currents drawn along their pins, reads 1.46% and 1.43%
  (run int-10). The bank (0.98% and 0.87%) and the root (0.77% and 0.63%)
  are within their 1.0% shares.
- Whole sign-off on the int-10 layouts. The bank's and the root's runs
  ended SIGNOFF OPEN, and so did the top's. The top's DRC found 382 markers
  of rule M4.W.3 at the tag grid's V4 pads, every one inside an M4 supply
  pin of a tag macro nested in a bank. With the macros' pins drawn, as the
  partitions' own runs draw them, the platform's deck finds none there
  (run int-7), so the item is listed as a fault of the tool. No level is
  signed off.
