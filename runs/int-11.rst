.. =============================================================================
.. int-11.rst  Layouts with the victim read-out by the lookup
.. =============================================================================

======================================================
int-11  Layouts with the victim read-out by the lookup
======================================================

1 Cause
=======

A cache whose reads miss one after another moved a line only every 2.96 to
5.65 cycles (fills run, commit c7d8e6d), against one line every 2 cycles.
Every macro of a cache takes one set address a cycle. A fill into a free way
took 3 macro cycles: the lookup, the install's read of the set's check word
at its pick and its write at edge 9. A fill over a line took 2 more, an
eviction pass of its own and the cycle in which the victim's invalid tag
word drained from the write buffer, so a bank over dirty victims moved a
fill and a write-back every 5.64 cycles and the root over clean victims a
fill every 5.00.

2 Changes
=========

The RTL was changed in three commits and reviewed from the requirements,
the specification and the interface alone (findings R54 to R59 of the
Kintamani-TTC Design Review).

- Commit 94c8900: a bank lookup reads all eight data macros, keeps their
  words, chooses its victim way at edge 7 and reads the victim out itself
  at the allocate station where that station picks the same way, no
  operation of the set is ahead and the victim buffer has room. Otherwise
  the entry issues an eviction pass as before. No read-out writes the
  victim's tag invalid: the miss table marks the way vacated from the
  read-out until the install writes it, and lookups and the replays of
  other entries never hit a vacated way.
- Commit 2e05bf3: a clean root victim takes no eviction pass unless a
  write of its set stands in the write buffer or its insert register at
  the decision.
- Commit 4a151a8 held a bank read-out back while five ECC events wait
  (finding R55). Commit faf39bd took it out again (section 3).

The fills run's line-rate cases, simulator at seed 1, before and after:

================================  ==========  ==========  =========
Figure                            c7d8e6d     2e05bf3     Bound
================================  ==========  ==========  =========
stream_fill_interval_cycles       2.96        2.96        2.0
dirty_evict_fill_interval_cycles  5.64        3.51        4.0
evict_fill_interval_cycles        5.65        3.61        2.0
root_stream_fill_interval_cycles  3.00        3.00        2.0
root_evict_fill_interval_cycles   5.00        3.00        2.0
================================  ==========  ==========  =========

Every fill still takes three cycles of the set's check macro, which has one
port and no write mask: the lookup's read and the install's read and write.
The bank's 3.51 and 3.61 lie above 3 because a lookup can take its victim
only 2 cycles after the victim buffer's last load, so in a burst of misses
every other entry still issues an eviction pass. A first form of the change
masked a vacated way until the entry's release, so that a lookup of a
line just installed neither hit nor joined once the entry was released,
and allocated a second entry for it. The clears and conflict runs failed on
it with stale tags (16 and 2 errors), and the mask now ends at the install's
write. Every other bench test passes at commit 2e05bf3, as do random seeds 2
to 18 and further seeds of dram_image, conflict, clears and ecc.

3 Partition layouts
===================

Each partition was laid out from synthesis with the committed flow. The
first bank, of commit 4a151a8, placed with a congestion hotspot in its
central column at x 40 to 80 um and y 140 to 180 um. Global route left far
more overflow there than on the int-10 bank, and the detailed route did not
converge, so the run was stopped after 9 iterations.

==============================  ==============  ==============  ==============
Bank, global route              int-10          4a151a8         94c8900
==============================  ==============  ==============  ==============
Congestion, gcell edge tracks   64,069          107,371         45,877
Edges short of tracks           152             1,465           241
Wire length                     1,843,699 um    1,701,166 um    1,696,560 um
Worst setup slack (SS)          -473.3 ps       -444.2 ps       -399.5 ps
Detailed route, violations      579 after       109,498 after   6,094 after
                                iteration 5     iteration 9     iteration 5
==============================  ==============  ==============  ==============

Commit 4a151a8 was therefore taken out (commit faf39bd), and the bank was
laid out from the RTL of commit 94c8900, which is the bank RTL of the
release's head. Its detailed route converged, and the routed repair left no
marker. The slew ECO then found 238 pins over the slew limit (59 on the
int-10 bank) and buffered them in one round, whose detailed route left 31
markers in one patch of the central column (x 34 to 66 um, y 182 to 218 um,
16 of them shorts). Extraction refuses a layout with shorts, so
the stage stopped. The ECO then mended each round's markers with the
router's own marker repair through a hook (commits adaf327 and 2c92c1d),
which left all 31, and routing the 38 nets that the report named again
left 1,215 markers (commit 279ec10), so that attempt was stopped too.
Dropping a round whose markers stay (commit 33b6ee2) let the stage end, but
left the 238 slew misses, among them the macro write-data nets behind the
ECC injection mask, whose last wire ran at 812 ps of slew into data macro
2: the bank's final setup at SS read -398.8 ps, against -144.2 ps on
int-10. In the last form a dropped round left the boxes of its markers,
and a second attempt kept every buffer 10 um clear of them (commits 6594d90
and 7559e2d). It left 30 nets alone and buffered 64, and its detailed route
left 642 markers spread over x 20 to 60 um and y 160 to 220 um, so that
round was dropped as well.

The bank of the last attempt therefore ended without the ECO's buffers. Its
final report reads -398.8 ps at SS, from inject_bit[2] into data macro 2's
wd_in[2], whose last net carries 361 ps of wire and 812 ps of slew, with
238 pins over the slew limit, against -144.2 ps and one pin on int-10. Hold
meets at +6.1 ps at FF. The routed repair before the ECO had already ended
at -398.7 ps, against -137.9 ps on int-10: it reported that the wires were
crowded and undid its sixth round.

The root of commit 2e05bf3 routed clean, with its ECO's three rounds and no
marker. Its final report reads -97.4 ps at SS, from the write buffer's
pending_data into fw_valid, against -86.9 ps on int-10, and +8.2 ps of hold
at FF. It synthesized 51,079 cells (51,920 on int-10) and placed at 69%.

====================================  ==============  ==============
Figure                                int-10          int-11
====================================  ==============  ==============
Bank cells, synthesized               72,993          74,645
Bank utilization, routed              67%             68%
Bank setup at SS, final report        -144.2 ps       -398.8 ps
Bank pins over the slew limit         1               238
Root setup at SS, final report        -86.9 ps        -97.4 ps
Top global route, edges short         28              2,385
====================================  ==============  ==============

4 Top layout
============

The top was placed on the int-11 partitions' views. Its global route
failed (GRT-0116): 1% of the die asked for more than detailed routing can
fill, up to 135% near (396.7, 31.9) um at B2's south edge, with 19,233
tracks of overflow on 17,620 gcell edges and 2,385 edges short of tracks
(4,006, 3,872 and 28 on int-10). The partitions' pins are placed after
their cells, so they had moved with the new placements: 686 of the bank's
689 pins and 718 of the root's 723, the bank's mq_data[0] from the east end
of its south edge (x 119.04 um) to the west end (x 1.15 um).

5 Decision
==========

The bank did not fit the change in its held outline. Its 1,652 more cells
took its utilization from 67% to 68%, and its central column
was then too crowded for the routed repair, which reported crowded wires,
and for the slew ECO's rounds. The RTL
and the flow were returned to those of commit 9f270ec (commits e78bb77,
0375465 and f6ecabe), so the committed design is again that of the int-10
layouts, whose views, pictures and sign-off records stand. No whole
sign-off run, flat timing or hand-off was made on int-11. A next form of the
change needs fewer cells and more room in the bank's central column, and
the top needs the partitions' line-port pins held in their order. The
victim choice at edge 7 is not where the cells went: the bank of commit
94c8900 with the lookup's own read-out switched off (s1_self_ok held at 0,
which removes that choice and the read-out's conditions) synthesized 74,801
cells, against 74,645 with them and 72,993 before the change.

.. image:: int-11_bank_routed.png
   :width: 200
   :alt: Routed int-11 bank, without the slew ECO's buffers
