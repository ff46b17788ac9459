.. =============================================================================
.. int-10.rst  Layouts with the routed repeater ECO
.. =============================================================================

==============================================
int-10  Layouts with the routed repeater ECO
==============================================

1 Cause
=======

The layouts of run int-9 missed items that earlier layouts met. The root
missed setup at TT (-25.0 ps) and FF (-11.8 ps) on one path, from data
macro 6's rd_out[207] over 316 um of wire that the macro drove alone into
decide_column. A macro's output timing is the same in every corner, so the
path gains nothing at FF, and the wire took 548 ps there. The bank missed
output setup at mq_entry[2] (-9.3 ps, its register drawn to 100 um from the
pin), clock slew at TT on one leaf of the write-back buffer (73.2 ps against
60 ps) and port skew at u_writeback.data_valid (48.5 ps against 41.7 ps).
Sign-off also read 386 ps of slew at the D pin of u_request.mq_line[13],
224 um from its driver, where the flow's extraction gave 287 ps.

Setup at SS inside the partitions lies on a broad front (bank -149.1 ps on
2,860 endpoints). The router's report of failing paths on the routed int-9 bank
gives where the time goes. Wire and repeaters take more than half of the
worst paths, and their cells run far beyond the distance between their
registers.

========================================  =======  =====  ======  ====  ======  ======
Path (int-9 bank, SS)                     Slack    Logic  Buffer  Wire  Dist.   Length
========================================  =======  =====  ======  ====  ======  ======
u_write_buffer.entry_way to rs_tags       -149.1   304    210     341   31 um   680 um
s2_check to s3_word_syndrome              -142.7   361    324     187   149 um  194 um
inject_bit to data macro 0's wd_in        -142.0   204    326     264   116 um  625 um
s3_word_syndrome to s4_check              -141.4   294    233     293   16 um   442 um
u_write_buffer.entry_check to s4_check    -126.0   86     463     187   9 um    429 um
========================================  =======  =====  ======  ====  ======  ======

Times are in ps. The first path runs from the write buffer near the north
end down to the south band and back, because the write buffer's hit select
also chooses the words that the victim load register takes in the south
band (432 endpoints in its cone). At the clock tree the same path already ran
478 um, and the placement estimate gave it +43.5 ps.

2 Trials
========

Each trial ran from synthesis through global routing at four threads, or
three, and is compared with the int-9 partitions at global routing (bank
-346.2 ps, TNS -400,916 ps, 16,998 tracks over 115% of what detailed
routing fills; root -207.9 ps, -182,630 ps, 9,855 tracks).

==========  ===================================  ==========  ===========  ==========
Run         Change                               WNS, ps     TNS, ps      Tracks
==========  ===================================  ==========  ===========  ==========
x27-bA      bank, signal wires estimated at      -371.8      -534,942     41,601
            1.3 times the platform's values
x27-bB      bank, 1.5 times                      -363.6      -647,038     34,584
x27-rA      root, 1.4 times                      -287.9      -253,761     8,475
x27-bC      bank, placer net weights up to 10,   -373.8      -501,622     31,708
            30% of endpoints
x27-bD      bank, weights up to 20, 50%          -270.9      -276,837     36,503
x27-bF      x27-bD with another placer seed      -384.9      -525,980     44,540
x27-rB      root, weights up to 10, 30%          -260.7      -225,741     8,755
x27-rC      root, weights up to 20, 50%          -229.4      -143,266     52,782
==========  ===================================  ==========  ===========  ==========

The global routes ran 1.54 times the placed wire length in int-9, which
made the scaled estimate a fair guess, but the repairs that it drove grew
the crowding and lost more than they gained. Stronger net weights gave the
one better draw (x27-bD), whose detailed route still held 33,184
violations at its fifth iteration against 2,323 in int-9, so it was stopped.
Its seed draw (x27-bF) was worse than int-9. Neither setting was kept. The
routed repair of the int-9 bank at ten times the flow's area price per
unit of period (run x27-rrep) took back its rounds and ended at -148.9 ps.

The repeater ECO was tried on the routed int-9 root. One buffer a quarter
of the way along each long macro output (x27-reco) left 300 pins at about
800 ps of slew, since one BUFx4 cannot drive 250 um of ASAP7 wire. Chains of
repeaters at most 80 um apart (x27-reco2) added 260 buffers on 70 macro
outputs and 50 slew nets, routed with no violation, and took the macro path
from -86.1 to +144.8 ps at SS. The root's worst path then moved to
decide_pass into ra_valid at -89.6 ps.

3 Changes
=========

The changes of commits 5aad4dd to 703c197 were kept. The routed ECO chains
repeaters at most 80 um apart onto every macro output with a load beyond
250 um (230 um in the root), and it buffers every net over 270 ps of slew in
place of 320 ps, in up to three rounds (one in the bank). The bank's clock
leaves span at most 50 um and its output registers are drawn to 80 um, as
in the root.

The first bank layout of this run stopped in the ECO, whose list held a
driver pin (commit 614d270 passes such pins by). Its first root layout
chained macro outputs beyond 250 um in one round and left data macro 4's
rd_out[224] 1.4 ps short at TT, so the root was routed again from its
global route with the reach at 230 um and three rounds. A second ECO round
in the bank left 19 router violations and 16 open nets, so the bank takes
one round. Every stage that was run again started from the saved database
of the stage before it.

4 Partition layouts
===================

Both partitions routed with no violation after the routed repair and after
the ECO. The root is that of int-9 up to the routed repair, since its flow
and netlist did not change there. The bank's placement changed with the port
register draw, and its global route read worse (-473.3 ps, TNS -819,948 ps,
24,439 tracks over 115%), but the routed repair ended better than in int-9.

=========================  ==============  ==============  ==============  ==============
Figure (flow, SS)          Bank, int-9     Bank, int-10    Root, int-9     Root, int-10
=========================  ==============  ==============  ==============  ==============
After the routed repair    -148.9 ps       -137.9 ps       -86.1 ps        -86.1 ps
Final                      -149.1 ps       -144.2 ps       -86.1 ps        -86.9 ps
TNS, final                 -196,900 ps     -239,891 ps     -72,256 ps      -75,938 ps
Hold, final                +10.3 ps        +10.1 ps        +10.1 ps        +10.1 ps
ECO buffers on             none (0 pins    38 nets, one    none (0 pins    155 macro
                           over 320 ps)    round           over 320 ps)    outputs, three
                                                                           rounds
Pins over 270 ps after     none over 320   10              none over 320   1
=========================  ==============  ==============  ==============  ==============

The ECO cost the bank 6.3 ps of its repaired slack. The root's worst path
is now decide_pass into ra_valid, 2.1 times the distance between its
registers. The bank's final DEF equals that of its first layout in this
run, which stopped only in the ECO.

5 Partition checks
==================

sign-off's slack, electrical and clocks checks ran on the final partitions
(``signoff run --only``) before the whole runs, to set their pending rows.

====================================  ======================  ======================
Item                                  Bank                    Root
====================================  ======================  ======================
Setup at SS                           -137.7 ps, 3,312        -76.8 ps, 1,719
                                      endpoints (-149.1)      endpoints (-72.2)
Setup at TT                           met                     -7.9 ps, 1 endpoint
                                                              (-25.0)
Setup at FF                           met                     met (-11.8)
Output setup at SS                    met (-9.3)              met
Slew                                  1 pin, 0.403 ns at SS   met
                                      (0.386 ns)
Clock slew at TT                      met (73.2 ps)           met
Port skew                             met (48.5 ps)           met
====================================  ======================  ======================

The int-9 whole runs' figures are in parentheses. The bank's slew pin is
the A input of rebuffer29131, 90 um from the repair buffer that drives it,
at 410 ps in the flow after the ECO's round; it was under the target before
that round rerouted its neighbours. The root's TT miss is data macro 4's
rd_out[224], a net of six loads and 72 fF whose loads lie within 230 um, so
the ECO does not chain it.

6 Top layout
============

The top was placed and routed on the int-10 partitions' routed views. Its
first routed repair ended at -2.7 ps at SS in the flow, its third round
undone for too little gain, and the final report read -7.8 ps at the
feedthrough's south_data[538], an input behind eight hold buffers.
Sign-off's slack check on that top read -10.7 ps on 2 endpoints, from
u_root's fw_line[14] into lk_line[14] of u_bank0 and u_bank3, and met the
feedthrough. The top's routed repair now routes every round that gains
and aims 15 ps over the target (commit 250ec7f); the top was built again
from its clock tree, since its settings are an input of that stage.

===================================  ==================  ==================
Figure (SS)                          First top           Kept top
===================================  ==================  ==================
Flow, after the routed repair        -2.7 ps             -2.3 ps
Flow, final report                   -7.8 ps             -2.3 ps
Sign-off's slack check, setup        -10.7 ps, 2         -10.3 ps, 1
                                     endpoints           endpoint
Sign-off's slack check, hold (FF)    +10.1 ps            +8.1 ps
===================================  ==================  ==================

The kept top's repair routed one round, then routed 61 late nets that went
round again and added 89 repeaters where their wires ran, and undid its
moves of 62 late registers' clocks for too little gain. Its worst path is
the one that sign-off reads: the root's view gives 702.6 ps from its clock
pin to fw_line[14], and the five BUFx12f repeaters with their wires on the
way to u_bank0 take 147.8 ps in sign-off's extraction and 139.9 ps in the
flow's, so the repair, which judges by the flow's, did not reach the 8 ps
that sign-off asks more. The root's clock pin is reached 82 ps after
u_bank0's, which the views' insertion delays set. The partitions' minimum
periods through their views stand as in the partitions' final reports
(-144.2 ps at SS at the banks' clock pins, -86.9 ps at the root's and
-23.1 ps at TT at the root's).

7 Flat timing
=============

Flat timing (``make flat-timing``) on the kept top with the partitions'
netlists and wires, in four sessions:

==============  ==========  =========  =================================
Session         Setup       Hold       Worst setup
==============  ==========  =========  =================================
func, SS        -144.2 ps   +11.0 ps   u_bank2's s3_op into rs_tags
func, FF        +4.9 ps     +10.1 ps   root data macro 4's output
shift, SS       +101.6 ps   +11.0 ps
shift, FF       +380.9 ps   +10.1 ps
==============  ==========  =========  =================================

Every port group of every copy meets but two at SS, u_root's fw outputs and
u_bank0's lk inputs, each 1.5 ps short. In run int-9 FF read -35.1 ps, from
the root's data macro 6 into decide_column, which the repeater ECO closed.

8 Whole sign-off runs
=====================

Each level ran ``signoff run signoff/LEVEL.toml --record -j 4`` on the
int-10 layouts, the partitions side by side and the top after them, with
the pending rows of commits 250ec7f and 024a270 in place.

=========  ==================  =======  ===========================================
Level      Verdict             Passed   Open checks
=========  ==================  =======  ===========================================
ttc_bank   SIGNOFF OPEN        23       bench, coverage, mutants, gate-level
           (68 min)                     simulation, slack, electrical
ttc_root   SIGNOFF OPEN        24       bench, coverage, mutants, gate-level
           (48 min)                     simulation, slack
ttc        SIGNOFF OPEN        21       bench, coverage, mutants, gate-level
           (193 min)                    simulation, drop, DRC, slack, levels,
                                        goals
=========  ==================  =======  ===========================================

==============================  ==================  ==================
Figure (sign-off)               Bank                Root
==============================  ==================  ==================
Setup at SS                     -137.7 ps, 3,312    -76.8 ps, 1,719
                                endpoints           endpoints
Setup at TT                     met                 -7.9 ps, 1 endpoint
Hold                            +2.4 ps             +6.5 ps
Slew                            1 pin, 0.403 ns     met
Clocks, port skew, output       met                 met
setup
Static drop, VDD and VSS        0.98%, 0.87%        0.77%, 0.63%
Utilization                     67.5%               69.2%
Placed cells                    95,354              75,158
Power                           106.1 mW            88.6 mW
==============================  ==================  ==================

The bench, coverage, mutants and gate-level items are open on the fills
run alone, whose line-rate cases fail on the RTL and on both netlists
(3.00 cycles for the root's fills into free ways is the first error that
the root's run prints). The bank's hold slack fell from +9.3 ps on int-9
to +2.4 ps at FF, on a scan link from u_writeback.queue_data into an SI pin
of s3_word, in both modes; flat timing reads +10.1 ps at FF over the whole
hierarchy.

The top's run passed LVS, routing, clocks, electrical rules, equivalence
and the rest of its 21 checks. Its slack check read -10.3 ps at SS on one
endpoint (section 6), hold +8.1 ps, and the partitions' minimum periods
through their views. Its drop reads 2.61% and 2.43% with each partition
lumped at one terminal; ``make ir-spread IR_PAD=16`` on this top, with the
currents drawn along the partitions' pins, reads 1.46% and 1.43%. Its DRC
found 382 markers of M4.W.3 in its 550 windows, as on int-9, all at the
tag grid's V4 pads inside the banks' tag macros. Placed cells 65,250,
utilization 80.4%, power 515.9 mW.

Excerpts of the verdicts and the top's open items, as sign-off printed
them (long pending reasons cut)::

  ttc_bank: SIGNOFF OPEN ttc_bank (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, electrical; not applicable: frozen, antenna, levels, faults, record (68 min)
  ttc_root: SIGNOFF OPEN ttc_root (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack; not applicable: frozen, antenna, levels, faults, record (48 min)
  ttc: SIGNOFF OPEN ttc (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, ir, drc, slack, levels, goals; not applicable: frozen, antenna, faults, record (193 min)
  OPEN  slack        33 of 36 items passed, 1574 s
          fail setup/func/SS: -0.010345 ns (at least 0), u_root/fw_line[14] to u_bank0/lk_line[14]; 1 of 26057 endpoints miss, by 0.01035 ns in all
          fail min_period/func/SS: -0.14419 ns (at least 0), u_bank0/clk; 5 of 5 endpoints miss, by 0.6636 ns in all
          fail min_period/func/TT: -0.023053 ns (at least 0), u_root/clk; 1 of 1 endpoints miss, by 0.02305 ns in all
  OPEN  ir           0 of 2 items passed, 2504 s
          fail drop/VDD: 2.6149 % (at most 1.5), 18.3 mV at u_bank2 (458.919, 203.937)
          fail drop/VSS: 2.426 % (at most 1.5), 17 mV at u_bank0 (73.575, 203.553)
  OPEN  drc          3 of 4 items passed, 11590 s
          fail rule/M4.W.3: 382 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (518.90, 324.62) in ttc, (518.69, 324.62) in ttc, (518.38, 319.63) in ttc and 379 more; stock blocks have none
  OPEN  goals        7 of 15 items passed, 0 s
          error bench_fill_interval_cycles: this run measured no figure bench_fill_interval_cycles
