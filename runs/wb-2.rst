.. =============================================================================
.. wb-2.rst  Partitions with the write-back path at the line rate
.. =============================================================================

==========================================================
wb-2  Partitions with the write-back path at the line rate
==========================================================

1 Cause
=======

The write-back path of run wb-1 (three victim entries a cache, each
corrected a beat at a time and read through three 6:1 beat selections) did
not route in the bank's outline. The buffers were therefore rebuilt as a
load register, in which a victim is corrected whole, and a send queue of
two lines, of which only the head is read out (commits bc4df12 for the
bank and 794f061 for the root). Both keep three lines a cache, as the rate
needs, and every bench run passes with one bank's flush and four banks'
together at 2.00 cycles between write-backs.

Synthesis gives the bank 10,657.8 um² of cells and 14,759 flip-flops
(72,993 cells), against 11,002 um² and 14,924 for the wb-1 form and
10,095 um² and 13,644 before the write-back path. The root has 8,210.2 um²
and 13,214 flip-flops, against 8,029.4 um² for its three-entry form and
7,517 um² before. At 62% both outlines would exceed their area limits, so
the flow now holds each outline at the widest that its limit allows
(commit 6ccbbe2): 122.958 um by 342.36 um for a bank (63.5%) and 109.944 um
by 342.36 um for the root (63.9%).

2 Runs
======

Each run went from synthesis to the routed database at four threads, side
by side with one other. Slack is the flow's final report at SS (setup) and
FF (hold).

==========  =============================  ===========  ===============  ==============  =========
Run         Level, change                  Global       Router           Setup, hold     Outcome
                                           route over   violations,
                                           115%         5th pass, last
==========  =============================  ===========  ===============  ==============  =========
wb-2b       bank, density 0.55             27,973       4,895, 0         -149.1, +10.3   taken as
                                                                                         part-b18
wb-2c       bank, density 0.50             59,973       not routed       not routed      stopped
wb-2r       root, three-entry buffer,      10,294       1,409, 0         -189.0, +10.0   replaced
            density 0.50
wb-2r3      root, load register and        5,654        1, 0             -91.7, +10.1    not taken
            queue, density 0.50
wb-2r4      root, load register and        9,855        160, 0           -86.1, +10.1    taken as
            queue, density 0.55                                                          part-r15
wb-2r5      wb-2r4 with wires buffered     11,126       1,192, 0         -108.9 after    stopped
            beyond 150 um after                                          the routed
            placement                                                    repair
==========  =============================  ===========  ===============  ==============  =========

The bank's global route left 2.6 times the overflow of part-b17 (10,656
tracks), with the same hot spot in the central column (near 87.8, 122.0 um
against 86.6, 127.7 um). Placement put about 2,100 cells into each 20 um
band of the central column against about 3,000 in part-b17, and 10,000 to
12,300 into the bands at its ends against 7,400 to 9,100; the victim
buffer's cells lie in the south band. At 0.50 the overflow doubled again.
At 0.55 detailed routing converged (744 violations after the fifth pass,
1,025 in part-b17) and ended clean, and the routed repair stopped at
-148.9 ps with 3,236 endpoints failing on a broad front (rs_tags,
s3_word_syndrome, the fill encoder, the injection registers into the data
macros), all within 8 ps of the worst::

  final |  0 | 363 |  1 |  0 | 103 | +0.0% | -156.439 | -201329.5 | 3236 | rs_tags\[1\]$_DFF_P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The root with the three-entry buffer routed clean but ended at -189.0 ps,
from a data macro's output into decide_column::

  u_macros.g_data[6].u_data.u_macro/rd_out[13] (fakeram7_64x256)   587.2
  _076491_/Y (AO222x2_ASAP7_75t_SL)                 690.4           1277.5
  decide_column[13]$_DFFE_PP_/D                                     1350.5
  slack (VIOLATED)                                                  -189.0

The way-selected victim line fed three entries there, so the macro outputs
carried the decision path and a victim load spread over the buffer. With
the load register the macro outputs keep one victim load, as with the
single entry before, and the root ended at -91.7 ps (0.50) and -86.1 ps
(0.55), both clean.

The routed root's worst paths still start at the data macros' outputs,
which drive wires of up to 356 um unbuffered to the decision logic in the
south of the logic band (rd_out[207] of data macro 6, 316 um, 548 ps at FF
into decide_column). Run wb-2r5 buffered every wire beyond 150 um after
placement (``repair_design -max_wire_length 150``, 1,239 buffers in 1,049
nets): the routed repair then stopped at -108.9 ps, 24.8 ps worse than
wb-2r4, so the run was stopped and the hook change was not kept.

3 Outcome
=========

Run wb-2b is the bank of the next layouts (part-b18) and wb-2r4 the root
(part-r15, commit 0b68fe8 sets its density of 0.55). Both partitions route
clean in their outlines, but setup at SS is worse than before the
write-back path: -149.1 against -91.8 ps in the bank and -86.1 against
-43.0 ps in the root. The bank's loss comes with 1.6 points more
utilization and the congestion it brings. Nothing was tried against it in
this run.
