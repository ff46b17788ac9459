.. =============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. =============================================================================

=============================
Kintamani-TTC Design Review
=============================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Findings R1 to R10 come from that
review and R11 to R16 from a second review of the plan. R17 to R21 were found
while the specification was written, R22 by the pipeline model, R23 when
the floorplan was derived from the synthesized areas, R24 when the
installs were taken out of the write buffers, R25 from the placed top,
R26 by the pipeline model once it followed the built bank, and R27 when the
partitions were first routed. R28 comes from the whole sign-off runs of the
first routed partitions. R29 to R32 and R33 to R38 come from a review of the
changes made after the RTL freeze (the lost-set flag of R20, the merge rule
of R26, the port registers, the root's floorplan and the second budget set),
by a reviewer who had no part in them and read only the requirements, the
specification and the interface. R39 to R47 come from an independent review
of the root's lost-set flags of R20 (commit db0e3a2), again from the
requirements, the specification and the interface alone. R48 was found by
timing a flush against the line-rate target. R49 to R53 come from an
independent review of R48's fix, from the requirements, the specification
and the interface alone, and from the testbench cases that it asked for.
R54 to R59 come from an independent review of a change for R53, the read-out
of a victim by its lookup, from the requirements, the specification and the
interface alone. The change was taken out again (run int-11), so they stand
for its next form.
Each finding has a failing case, and the plan was fixed where a fix is
given. Two findings stay open: R28, the write paths into the macros, and
R53, the line rate of a cache whose reads miss one after another. R47 is closed with two of
its cases left out, which the ports cannot bring about. Every other finding has its fix in the design or, for R32 and R40, a
rule for software.

The cover named below is a run of the top-level testbench (by its test name),
a protocol model with the counterexample case that its variant gave
(Kintamani-TTC Protocol Models, section 4, with the case in tests/cases/),
the floorplan check of a placed level, or a run record in runs/. The
testbench replays every model case as a directed case. Bench results are
those of C = 4.

Each cover is given as it stands at commit a8a31ce, whose RTL is that of the
release and holds every RTL change after the freeze but the root's lost-set
flag of R20, which came with commit db0e3a2 (Kintamani-TTC Specification,
section 12.1). At that commit all twelve runs of the
testbench pass in sign-off's bench check of all three levels. CI of commit
6e2ee77, whose RTL differs only in the reset gating of two simulation
assertions, passed all 48 of its checks, among them the bench at every
level, the floorplan check of every placed level and the write-back station
check. The layouts are those of run int-2, built from commit bccf83f, whose
RTL is also that of a8a31ce but for the same two assertions. Sign-off's
gate-level runs of the bank from a random start stopped at the write-back
station's assertion in run so-b2, before that gating, and pass from every
start with it (run gs-1). The covers of R39 to R47 are those of commit
9776dcf, whose RTL is that of commit db0e3a2. A run that failed on a
finding before its fix is named in the finding's row.

Sections named in the table are those of the Kintamani-TTC Specification.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Set-write W to leaf line L1 reads the root set at edge 2 and writes its
       bit after edge 4. Set-write X to L2 in the same root line reads the set
       one cycle later, before W has written, and then writes back its own
       stale copy, so L1's bit returns to 0 after W was acknowledged. Stalling
       every set-write instead halves the throughput.
     - serious
     - A write buffer with bypass in each cache. Younger lookups of the set
       take the buffered words, writes merge, and the macros are written in
       free cycles (section 4.2).
     - bank pipeline model (the root has the same write path) and bench
       run clears (set-writes and reads in one root line back to back)
   * - R2
     - A write hit to way 0 of set S reads the shared check word at edge 6. A
       fill into way 3 of S reads and writes the check word in between, and the
       write hit then writes way 3's old check bytes back, or the reverse. A
       later read miscorrects or flags an error with none injected.
     - serious
     - One write path for all macro writes, merged in the write buffer. Fills
       land in fill buffers paced by fill credits (sections 4.2
       and 4.3). The bank's installs have since left the write buffer under
       a guard of their own (R24).
     - bank pipeline model, case model_check_word_merge, and bench run
       conflict (fills and write hits in one set)
   * - R3
     - At C = 8 each fill reads and writes the check macro, so two
       back-to-back fills to one bank need four check macro cycles in two.
     - serious
     - The DRAM port paces fills by credit, and C = 4 is chosen (section 11),
       at which a line may move every 2 cycles. The banks and the root meet
       the rate (R19).
     - bench run fills, which measures 2.00 cycles between bank fills and
       2.00 between root fills against 2 at commit a8a31ce (1.96 and 1.91 at
       commit 51c13c7, before the DRAM port's return registers)
   * - R4
     - Set-write W to L waits in a root miss entry. clear(L, s) is approved on
       arrival, W replays and sets the bit, then the clear writes 0 and later
       reads of L return zero tags. After 2^8 forwards the sequence comparison
       also aliases.
     - serious
     - Clears have priority into the root pipeline and are decided at the
       decision station in root order. A clear is dropped when its root line
       is absent or has a busy miss entry, or when the 32-entry history does
       not reach back to s (section 5, rule 6).
     - message model, cases model_clear_after_set_write and
       model_clear_history_reach, and bench run clears (all-zero evictions
       racing set-writes and root misses, taken clears in every bank, and
       set-writes swept over the clear's decision in bank 2)
   * - R5
     - Five leaf lines of one bank set miss. Four fills reserve all ways, the
       fifth miss holds its station and blocks the replays that would free a
       way, and the bank deadlocks. The 33rd bank miss and the 17th root miss
       do the same.
     - serious
     - Admission control ahead of the read station, where fills, drains and
       replays pass (section 5.1).
     - bank pipeline model, case model_five_lines_one_set, and bench runs
       conflict (five lines in one set, 40 misses in one bank) and
       dram_image (16 root misses in a burst with joined requests)
   * - R6
     - A double error in column 5 of L. A write to nibble 81 re-encodes a
       valid check byte, or an eviction finds the column zero and clears the
       root bit, and later reads return 0000 with no error.
     - serious
     - Poisoned rewrite of an uncorrectable column, never taken as all-zero,
       an uncorrectable root bit taken as 1, and the loss of the flag at a
       leaf write-back stated (section 5, rule 9).
     - bench run ecc (single errors in banks 1 and 3, double errors in
       banks 2 and 0, and both in the root, each followed by a write and an
       eviction, and writes across every column of a half after a double
       error)
   * - R7
     - With point-to-point write-back buses, the cut between B1 and the root
       carries two write-back buses and the fill broadcast, about 1,600 wires
       at C = 8, which need about 60 um more of south band.
     - serious
     - Write-backs chained through a registered 2:1 station at B1 and at B2
       (section 8.2).
     - floorplan check of the placed top, and the top's detailed route in
       run int-2, with no router violation left. The global route of an
       earlier top in run ttc-views had left 988 gcell edges over capacity
       on M7 over B2.
   * - R8
     - A write to way 2, half 0, column 1 must rewrite all 256 data bits and
       all 32 check bytes, but edge 7 kept only 4 x 72 bits.
     - serious
     - A write hit keeps the full words that it read, behind a clock gate
       (section 4.2).
     - bench run conflict, which reads every nibble of the written line and
       of the lines that share its set
   * - R9
     - The bank outline first planned, 106 um by 310 um, gives (9 x 1,517 +
       4 x 87.8 + 50,000 x 0.11) / (106 x 310) = 59.4%, not 62%.
     - minor
     - Outlines sized from the synthesized area for 62% (section 8.1).
     - floorplan check (utilization) of the placed partitions, 63.4% in the
       bank and 63.8% in the root as placed in run int-2
   * - R10
     - 128 consecutive data lines share one leaf line, bank and set, and each
       write waits for the previous one's macro write, so sequential writes
       run at one every 4 to 5 cycles.
     - minor
     - Merged by the write buffer and its bypass.
     - bench run conflict, which prints sequential_write_pct 53 at commit
       a8a31ce, as at commit 73aa67b, one write every second cycle, because
       no operation of a set enters the read station directly behind a write
       of that set (section 4.2)
   * - R11
     - Line L has been filled and its miss entry holds one last joined write W,
       already acknowledged. A later read R of the same nibble enters the read
       station, W's replay issues one cycle behind it and the entry is freed.
       R then finds no busy entry, hits the line and returns the tags from
       before W.
     - serious
     - The entry stays busy until its last replay has passed the allocate
       station, and requests reaching that station before then join it
       (section 5, rule 4).
     - bank pipeline model, case model_release_after_last_replay, and bench
       run conflict (a write and a read joined to each of 40 misses)
   * - R12
     - Write hits W1, W2 and W3 to nibbles 0, 64 and 1 of one line. W3 merges
       into W1's buffer entry with a new check word, but W2's entry still holds
       the older one. The entries drain in order, so the check macro ends with
       column 0's byte from before W3, and the next read corrects W3's tag
       back to 0 and counts a corrected error.
     - serious
     - The write buffer keeps all buffered check words of a set equal to the
       newest, and an entry written to the macros in the cycle of a merge stays
       valid (section 4.2).
     - bank pipeline model, case model_check_word_merge, and bench run
       conflict
   * - R13
     - L misses and DRAM takes 120 cycles while the front end writes the same
       8 KB. Each write joins L's entry and is acknowledged, so acknowledge
       slots do not limit them. Once the joined-request places are full, the
       next admitted write can neither be dropped without losing tags nor held
       at the allocate station without blocking the replays.
     - serious
     - A third admission condition: the free joined-request places must
       outnumber the lookups between the read and allocate stations
       (section 5.1).
     - bank pipeline model, case model_join_places, and bench run conflict
       (40 misses with DRAM latency of 150 to 250 cycles, and two joined
       requests on each of 24 misses in bank 2)
   * - R14
     - Software disables the block, moves the bases, clears the new root table
       and enables again. The caches still hold old lines, which hit and are
       written back into the new tables. After a core reset alone, enable kept
       its value and requests were accepted before software could clear the
       tables.
     - serious
     - rst_n clears CONTROL.enable. Clearing enable flushes all caches, and
       the bases can be written only while enable is 0 and STATUS reads 3
       (section 7.4).
     - bench runs enable and reset_core (also a core reset with misses in
       every cache, the tables loaded again before enable)
   * - R15
     - Leaf line L was never written and its DRAM contents are random. A double
       error in the cached root column makes L's bit read as 1, so a read of L
       fetches the random line with good ECC and returns its tags with error 0,
       which can forge capabilities. An uncorrectable root column written back
       raw can also turn a 1 into a 0.
     - serious
     - Software clears the leaf table as well before enabling, which replaces
       the plan's statement that the leaf table needs no clearing, and an
       uncorrectable root column is written back as all ones (section 5, rule 9, and section 7.4).
     - bench run ecc, with a double error in a root column followed by an
       eviction of that root line. It failed up to commit f9a1e15, because a
       set-write left the root line clean and the column was not written
       back as all ones. From that commit the set-write dirties the line,
       and the run passes. Run dram_image writes back four root columns
       with double errors, and its DRAM image check requires them to be all
       ones.
   * - R16
     - At C = 4 a line must move every 2 cycles, but with a single fill buffer
       the next fill waits for the credit to return, about 5 cycles or more. At
       C = 8 the check macro already limits fills to one every 2 cycles.
     - serious
     - C = 4, and fill buffers with one credit each (section 4.3). See R19
       for their number.
     - bench run fills, which measures 2.00 cycles between bank fills and
       2.00 between root fills at commit a8a31ce
   * - R17
     - The macros' LEF footprints (33.25 um by 46.8 um for 64x256, 87.8 um² for
       64x28 and 61.7 um² for 64x21) exceed their Liberty areas by 2.6%. An
       outline sized to 62% from the Liberty areas reads 63.3% in the placed
       layout, where utilization is measured from footprints. R9 mixes the two
       areas.
     - minor
     - The outline is sized from the synthesized area and the footprints
       (section 8.1).
     - floorplan check (utilization) of the placed partitions, on the
       footprints (run int-2)
   * - R18
     - At C = 8 the plan's partition height of 297 um with a 60 um south band
       and a 20 um north band gives a die of 565 um by 377 um, an aspect ratio
       of 1.50, not about 1.6.
     - minor
     - The die is widened at both ends of the row to 1.6:1 (section 8.2).
       At the synthesized sizes the partitions also had to grow taller, and
       they are built 340.2 um high (R23).
     - floorplan check (aspect ratio) of the placed top, 1.63:1 for the die
       of 665.3 um by 409.3 um in run int-2
   * - R19
     - At C = 4 the DRAM port launches a fill at edge 0, the beats land at
       edges 1 and 2, the line enters the write path at edge 4 at the earliest,
       and the credit passes the partition edge register, a top register and
       the DRAM port's counter to allow the next launch at edge 8. Three fill
       buffers then give one line every 2.7 cycles at best, not every 2.
     - serious
     - FILL_CREDITS is 4. Each cache returns the credit when it picks the
       install, which can be as soon as the first beat has arrived, and the
       install takes no write buffer entry (section 4.3, R24). The root frees
       the fill buffer itself two cycles after the pick, before a fill sent
       on the returned credit can reach it.
     - bench run fills, which measures 2.00 cycles between 24 bank fills
       and 2.00 between 12 root fills against 2 at commit a8a31ce. Before
       the DRAM port's return registers they were 1.96 (from commit
       73aa67b) and 1.91 (from commit 9557dfb, 2.82 before).
   * - R20
     - Way 2 of set S holds dirty line L, and its tag word gets a double error.
       The way is invalidated and counted, so L's writes are lost without a
       write-back, and a later read of L fetches the older DRAM copy and
       returns its tags with error 0.
     - serious
     - The line's tag is unknown, so it can be neither found nor written
       back. A bank instead flags the set of an uncorrectable tag word, and
       every later read of that set answers with error 1 until a flush
       starts. A loss that the flush read-out finds is flagged for the time
       after it (section 4.1). The flag was added after the RTL freeze for
       this finding (commit 5ab0de8), and it clears on the registered flush
       request from commit 81ae6d7. A dirty root line lost the same way
       takes its set bits back to the older DRAM copy, and the leaf lines
       behind them read 0000 with error 0. From commit db0e3a2 the root
       flags its sets in the same way, and every read of a flagged root
       set, answered as a zero region or forwarded to a bank, has error 1
       until a flush starts. The partition ports are unchanged, since
       ra_valid beside rr_valid or a forwarded read carries the error
       (section 4.1 and the Kintamani-TTC Interface, section 4.2). Closed in the banks
       and the root.
     - bench run ecc, with ECC_INJECT's tag field: double errors in the tag
       words of lines in banks 1 and 2 found by reads, then reads and writes
       of the set and of another set, and reads after a flush, and one in
       bank 3 that only the flush finds. For the root, from commit db0e3a2,
       double errors at bits 3 and 14 of two dirty root lines' tag words,
       then zero region and forwarded reads of the lost set, a write and
       reads of another set, and reads after a flush, one that only the
       flush finds, and a corrected single error. These cases failed on the
       RTL of commit 958f9fe and on that commit's RTL with the injection
       added but no flag, where the lost bit read 0000 with error 0. In a
       bank the injection reaches installs only, so the lines are clean when
       their tag words fail. A copy of the bank without the flag, and one
       whose flush keeps it, each failed the run. From commit 877544b each
       lost root set case also sends a forwarded read of the set that hits
       alone in its bank, whose response reaches the reorder buffer five
       cycles after the root's mark, and the ingress unit's assertion
       mark_before_response checks that every mark comes first. A copy of
       the RTL with the mark delayed by 5 cycles failed both, and one
       delayed by 4 passed. From commit ac89da2 a zero-region read of the
       lost set is decided in the cycle after the finding, which a copy
       without the finding's pass to that decision fails. Findings R39 to
       R47 add cases for the root.
   * - R21
     - Software clears enable. The requests in flight finish and STATUS reads
       3 for a cycle before the flush starts. A base write in that cycle is
       taken, and the flush then writes dirty lines into the new table.
     - minor
     - STATUS.init_done reads 0 from the write that clears enable until the
       flush has ended (section 7.4).
     - bench runs enable, csr and dram_image (a flush behind a stalled
       scheduler, during which STATUS.init_done stays 0)
   * - R22
     - A write to line L is in the write buffer when a read of L captures the
       macros at the read station. The entry drains while the read is at the
       compare station, and when the read takes the buffered words at way
       select the entry is gone, so it returns the tags from before the write.
     - serious
     - The bypass covers every station from the macro read on. The bank
       drains no entry while an operation of its set is between the macro
       read and the allocate station (section 4.2).
     - bank pipeline model, case model_drain_during_compare, and bench run
       conflict, which replays the case
   * - R23
     - At the synthesized sizes of C = 4 a bank outline is 133.3 um wide and
       the root 126.1 um, so the row of five partitions and four channels is
       699.4 um. With 297 um partitions and a 32.4 um south band the die is
       725.8 um by 356.1 um, 2.04:1 and not about 1.6:1.
     - serious
     - The partition core height is raised to 340.2 um and the north band to
       30 um. With the outlines of layout run part-r6 (119.56 um and
       107.62 um by 342.36 um) the die is 654.9 um by 409.3 um, 1.60:1
       (sections 8.1 and 8.2).
     - top placement trials, runs 15 and 16, placed on this die, and the
       floorplan check (aspect ratio) of the placed top. The die of run
       int-2, from the outlines of the RTL after the freeze, is 665.3 um by
       409.3 um, 1.63:1.
   * - R24
     - An install of a fill into way 3 of set S takes the check word read at
       its pick and writes it, with way 3's new check bytes, from edge 9
       without passing the write buffer. A write hit to way 0 of S that is
       buffered, or still between the read station and the buffer, holds the
       check word with its own new byte. Whichever reaches the macros last
       puts back the other's old check bytes, which is the failing case of R2
       again.
     - serious
     - In a bank, an install is admitted only while no write of its set is
       in the write buffer or on its way there, and every operation of the
       set waits while the install is in the stations, so the check word
       read at the pick is still the newest when the install writes it. The
       root's install, out of its write buffer from commit 9557dfb, gives its
       check word to every buffered entry of the set, and a pass that read
       the macros in the cycle before the install's write keeps the
       install's check word (sections 4.2 and 4.3).
     - bench runs fills (24 back-to-back fills into bank 3 and 12 into the
       root, then writes and reads of those leaf lines), conflict (fills and
       write hits in one set, case model_check_word_merge), clears and
       random, which pass at commit a8a31ce. The bank pipeline model follows
       the bank's install path from commit 7be553e, and its variant
       NO_INSTALL_ADMISSION (case model_install_stale_check_word) shows the
       stale check word without the admission rule. The root's install path
       is not modelled (Kintamani-TTC Protocol Models, section 7).
   * - R25
     - The DRAM port drove one fill data and entry register into all five
       caches. Placed under the root, that register reached bank 3's fill
       pins 141 ps late and bank 0's 57 ps late on the global routes of the
       placed top, since the end banks lie about 300 um east and west of it.
     - serious
     - The DRAM port keeps a copy of the fill data and entry registers for
       each cache, each loaded only with that cache's beats behind its own
       clock gate, from commit b4a323d (section 3.4). Latency, order and
       rate of the fills are unchanged. The copies add about 1,300
       registers to the top.
     - run ttc-p1 (no fill pin among the failing endpoints on the global
       routes), run int-2, whose routed top meets setup (+3.6 ps in the
       flow) and whose flat timing meets every port group of every copy,
       and bench runs fills, random and ecc, which pass with the copies.
   * - R26
     - Write W1 to line L allocates a miss entry and W2 to the other half of
       L joins it. After the install, write W3 to W1's half takes the read
       station ahead of W1's replay and claims a buffer entry. W1's replay
       is then picked without an entry of its own, because W3 is a write of
       the same line and half in the stations, and W2's replay claims the
       second entry. W3 joins the miss entry at the allocate station, so its
       claim lapses, and a write hit to another line of the set is picked on
       the lower count. W1, W2 and that hit then need three entries of a
       two-entry buffer.
     - serious
     - A lookup write in the stations was counted as a merge target even
       when it would join a miss entry. The RTL reaches the case, because a
       lookup of the set is admitted two cycles after the install has passed
       the allocate station and the first replay is ready a cycle later.
       Without the joined write, three writes met a full buffer, one write
       hit was lost and the check words of the set were mixed. From commit
       74b4a11 only replays and buffered writes count as merge targets, and
       the pipeline model follows the bank with either order of replays and
       lookups (sections 5.1 and 5.2).
     - bank pipeline model (holds for either order, and variant
       MERGE_INTO_LOOKUPS gives case model_replay_behind_joined_write), the
       write buffer's assertion no_third_entry, and bench run conflict,
       which replays the case over 144 rounds. It failed at commit df1a542
       with 16 assertion failures and 8 lost writes in the simulator, and at
       the assertion in sign-off's bench check, and passes from commit
       74b4a11 (section 12). The assertion starts after a reset seen low at
       six edges in a row from commit dc91a95 (section 7.2), and the run
       passes at commit a8a31ce.

   * - R27
     - Every data macro of a bank sent its 256 read bits into one band of
       word registers in the middle of the central column, and the write
       data of each half reached four macros spread over both columns. At
       the 62% outline 3,205 nets crossed one horizontal cut of the bank,
       against 2,726 free tracks, and global routing of both partitions
       stopped (GRT-0116).
     - serious
     - From commit 2f06202 every data macro has a word register of its own,
       the words are selected among the ways within each half before the
       halves meet, and each way's two halves stand in the north and south
       parts of the macro columns (sections 4.2 and 8.1). The bank's
       busiest cut carries 2,725 nets, and both partitions route at 62%
       without a router violation. Setup still misses on the routed
       partitions of run int-2, by 252.4 ps in the bank and 174.9 ps in
       the root at sign-off, on paths of R28 and of the root's read station.
     - runs part-b2 (before) and part-b5 (after), run int-2 (every level
       routed with no router violation left), and every bench run, which
       passes with the new read station.
   * - R28
     - The macros' write data come from the write buffer's entries, and in a
       bank from the install's fill words, through a multiplexer and up to
       240 um of wire within the cycle of the write. In the whole sign-off
       runs so-b1 and so-r1 these paths missed setup, by up to 168.8 ps at
       TT in the root.
     - serious
     - Open. Write registers beside the macros (a data word for each macro
       column and half, the check word and the tag word) shortened the
       write paths by 33 ps (bank) and 83 ps (root) after the tree, but
       neither partition completed global routing at 62% with them, and
       both outlines grew past their area targets (run part-w1). They were
       not taken, and the write path keeps the RTL of the freeze. In run
       int-2 the bank's worst setup path at sign-off, -252.4 ps at SS, runs
       from the ECC injection register into a data macro's write data,
       and the miss stands in the sign-off pending list.
     - run part-w1 (placement and global route trials of both partitions),
       and the partial sign-off runs of int-2, whose misses are listed.
   * - R29
     - Write 1111 to line L with its root bit 0, so L is installed as zeros,
       merged and dirty, with its root bit 1 and zeros in DRAM. The tag word
       of L's way takes a double error. A read of L flags the set, misses,
       fetches the zeros and answers with error 1, and L is then clean and
       all zero. A later miss in the set evicts L, the all-zero check passes
       and the root takes clear(L, s). The next read of L is answered by the
       root with 0000 and error 0, and the acknowledged 1111 is gone.
     - serious
     - A victim in a flagged set is never taken as all-zero, as rule 9 does
       for an uncorrectable column, so no clear leaves a lost set and the
       lost line's root bit stays 1 (section 4.1). RTL change after the
       freeze, from commit 5733e9e.
     - bench run ecc: an all-zero line with a stale root bit of 1 takes the
       tag word error, is fetched again as all zero, evicted and read. The
       injection reaches installs only, so the case starts from a stale bit
       where the review starts from a dirty line. At commit cabb647 both
       reads after the eviction got error 0.
   * - R30
     - The interface gave error 1 for every read of a lost set, where the
       specification limits it to reads that the bank answers, and a zero
       region read of another line of the set gets error 0. It also gave
       error 0 to a read that finds the error and hits another way, and
       error 1 to every read answered after the flagging cycle, so the
       second of two such reads had both.
     - minor
     - The interface now states what the bank does. Only reads answered up
       to the cycle of the access that finds the loss are exempt, and every
       later read that the bank answers has error 1, whichever way it hits
       (Kintamani-TTC Interface, sections 2.2 and 5).
     - no RTL change. Bench run ecc checks every read of a lost set against
       the reference model, which follows the rule, but drives no directed
       case of two back-to-back reads that find the same error.
   * - R31
     - ECC_INJECT with tag, bit 22 and double inverted bits 22 and 23, and
       bit 23 is padding outside the tag word's code, so the next lookup
       found a single error and corrected it. Bits 23 to 63 had no stated
       effect, and bit 37 gave a double error at bits 5 and 6.
     - minor
     - The second bit is ([13:8]+1) mod 23, and bit values 23 to 63 are
       reserved with tag set, so the register port drops the request and
       clears armed (section 4.1). RTL change after the freeze, from commit
       5733e9e.
     - bench run ecc: a tag word error at bit 22 with double in bank 2, and
       arming at bits 23 and 37, after which nothing is counted. At commit
       cabb647 bit 22 was counted as corrected and bit 37 as uncorrectable.
   * - R32
     - A flush clears the lost flags, but the lost line's older copy stays
       in DRAM. After a plain disable and enable, a read of the lost line
       returns that copy with error 0.
     - minor
     - The flags still end at the flush. Software must read the banks'
       uncorrectable counts after every flush and rebuild both tables
       before the next enable when any is not 0 (section 7.4, and the
       Kintamani-TTC Interface, section 3).
     - none in the testbench, since the rule binds software. Bench run ecc
       shows that a flush clears the flag.
   * - R33
     - The second budget set splits each port group's flat slack in half
       between the partition and the top. On the root's forwards into the
       banks' lookup registers, whose paths join two partitions, each side's
       measured share holds the other partition's own delay, so both
       partitions took half of the same slack and the top kept none: with
       230 ps in the root, 200 ps in the bank and 330 ps of top wire, the
       flat slack of 48.3 ps left the top 1.7 ps.
     - serious
     - On those two groups (root fw outputs, bank lk inputs) the new budget
       adds two thirds of the flat slack, so each partition and the top keep
       one third (section 10.1, commit af14333).
     - the Kintamani-TTC Rebudget Record, written by scripts/rebudget.py,
       and the flat timing of run int-2, in which every port group of every
       copy meets setup (least 4.2 ps) and hold.
   * - R34
     - The second set was measured on the layouts of commit a927b7d, whose
       root still had two macro columns, and the root has since taken the
       corner-group floorplan.
     - minor
     - None to the set: the requirements allow one rebudget, from the first
       flat run. The new root is closed against the second set, alone and
       in flat timing, and the runs that time it name their layouts.
     - flat timing of the routed hierarchy with the corner-group root in run
       int-2, in which every port group of every copy meets setup and
       hold.
   * - R35
     - The specification rejected a shorter, wider root outline by a die
       area limit of 275,000 um2 that the requirements do not state.
     - minor
     - The limit is the specification's outline target, set at the RTL
       freeze from the 62% outlines (272,300 um2 with 1% for the grid), with
       the aspect of 1.55 to 1.65 (section 1.1). Both bind the top.
     - sign-off goals of the top (die_area_um2, die_aspect), passed in
       the top's whole run of release 1.0 (run rel-1) on the die of run
       int-2, 273,020 um2 at 1.63:1.
   * - R36
     - The root's edge-4 output registers (fw, rr, ra) must stand within
       100 um of their north pins, but the logic band begins 102.24 um below
       the north edge, so they sit up the north columns and add wire to the
       edge 3 to 4 path.
     - minor
     - None in the floorplan. The floorplan check holds every port register
       within 150 um of its pin, and the flow draws the root's output
       registers to 80 um, because at 100 um legalization left fw_valid
       151 um from its pin (section 10). The wire stays inside the root's
       own budget, which the second set gives 363 ps for the fw outputs.
     - floorplan check of the placed root (port rule), which passes on the
       layouts of run int-2 in CI.
   * - R37
     - The rule for dram_rsp_ready after the DRAM port's capture registers
       does not say what it counts. Not counting the return that may
       transfer in the same cycle, a third return overflows the two-entry
       buffer. Counting it but not the entry that leaves at that edge,
       returns come 2.5 cycles apart on average, below the line rate.
     - minor
     - The interface now states the rule that the DRAM port follows: ready
       is set for the next cycle while the buffer's entries after the edge,
       the capture register's return included, plus one for a return that
       may transfer in the cycle, number fewer than two. Returns then come
       exactly one every 2 cycles with no overflow (Kintamani-TTC
       Interface, section 2.3).
     - bench run fills: 2.00 cycles between bank fills and 2.00 between
       root fills at commit a8a31ce, and every run checks the DRAM image and
       the returned tags against the reference model, which would fail on
       an overflow.
   * - R38
     - The first set's derivation used the plan's partition widths. At the
       current outlines the root-to-far-bank wire is about 313 um, which
       gives 267 ps against the top's 272 ps, a margin of 5 ps, not 22 ps.
     - minor
     - None to the first set, which the second replaced. The second set
       takes the top's share from the routed top's measured wires.
     - the Kintamani-TTC Rebudget Record.
   * - R39
     - A dirty root line's tag word fails, and only ECC_COUNT4[31:16]
       counts it. Software that follows section 7.4, which named only the
       banks' counts, reads them as 0 after the flush and enables without a
       rebuild. A read of a leaf line whose root bit fell back to 0 then
       returns 0000 with error 0.
     - serious
     - Section 7.4 names the uncorrectable counts of the banks and of the
       root, asks for both tables, and refers to the Kintamani-TTC
       Interface, section 3, for the order of the steps. Documents only.
     - none in the testbench, since the rule binds software. Bench run ecc
       checks the root's count after every root loss.
   * - R40
     - After a root loss, an error logger writes ECC_COUNT4 while the block
       is enabled, which clears the count. After the flush every count
       reads 0, the tables are not rebuilt and the lost leaf line reads
       0000 with error 0. Software that sets enable again during the flush
       has no window to read the counts. A harmless uncorrectable root
       column also raises ECC_COUNT4[31:16] and forces a rebuild.
     - serious
     - Rules for software in the Kintamani-TTC Interface, section 3. No
       counter is written from the enable until the counts have been read
       after the next flush, or else every value read is added up. The
       counts are read, and enable is set again, only once STATUS reads 3.
       Both tables are rebuilt whenever an uncorrectable half is not 0,
       root columns included. The RTL cure, a status bit that keeps any loss until
       software clears it, or a root count of tag word losses apart from
       columns, was not taken. It would change the RTL after the release
       and the RTL freeze for a case that the rules cover, and there was no
       time to review and test it.
     - none in the testbench, since the rules bind software.
   * - R41
     - An ingress built from the plan routes ra_valid by its ticket. A
       marked read in entry 5 beside fw_valid then acknowledges write slot
       5 while its write still waits in a bank, and the bank's acknowledge
       comes later as a second one. A mark left in an entry gives a later
       read there error 1.
     - minor
     - The RTL takes ra_valid as an acknowledge only when rr_valid and
       fw_valid are both low, and clears the mark when the entry is
       allocated. Section 3.1 now specifies the mark and both places where
       it is ORed into the error, the decision table marks forwarded reads
       (section 3.2), and the Kintamani-TTC Interface, section 4.2, gives
       the top's decode and ra_ticket as the ticket of the write or of the
       marked read. No RTL change.
     - bench run ecc: marked reads in all 128 entries while 24 writes hold
       their slots, then reads of a clean root set in the same entries. It
       fails on copies of the RTL that take either pairing as an
       acknowledge or keep a mark across allocation (section 12).
   * - R42
     - The arming time of the root's injection was a cycle after the first
       pulse in section 4.1, three cycles after the port in the Interface's
       sections 4 and 5, and two cycles after the first pulse in its
       section 4.5. A fill whose first beat arrives at the boundary takes
       the error by one text and not by another.
     - minor
     - One count, read from the RTL, in the Kintamani-TTC Interface,
       section 4.5: with the first pulse sampled at edge 1, the root arms
       at edge 3. A data error goes into the first fill whose first beat is
       sampled at edge 3 or later, and a tag word error into the first root
       bit write decided after edge 3. Section 4.1 and the Interface's
       sections 4 and 5 refer to it. No RTL change.
     - none directed at the edge. Bench run ecc arms both kinds with no
       fill or root bit write near it.
   * - R43
     - After a root loss, a set-write to a leaf line whose bit fell back to
       0 is forwarded with zero_fill, and a bank that no longer holds the
       line installs a zero line over its older tags. A clearing write is
       dropped at the root while the bank keeps the old tag and writes it
       back. Software that rebuilds the root table from the leaf table
       keeps wrong tags. The statements of R29 (a lost bank line is always
       answered by its bank) do not hold when the root set is lost too.
     - minor
     - The Kintamani-TTC Interface, section 3, states both effects and
       that both tables are rebuilt from software's own record. The R29
       statements of section 4.1 and the Interface, section 2.2, now hold
       unless the root set is lost as well, where the root answers with
       error 1. Section 4.1 no longer reads as if writes were flagged.
     - bench run ecc: a loss found by a write, after which DRAM holds the
       zero-filled leaf line and the dropped clear's old tag. The check
       fails when the line is left in its bank.
   * - R44
     - The exemption from error 1 was defined by when the root decides a
       read, which no port shows, and a loss can be found by a clear or an
       eviction read-out that no request marks. A read accepted before the
       finding read but missing the root is decided later and has error 1.
       "Until a flush starts" was also read as the write that clears
       enable.
     - minor
     - The Kintamani-TTC Interface, section 5, gives the rule at the
       ports. A read accepted after the request whose lookup finds the
       loss, or after the answer to a request whose replay finds it, has
       error 1. The finding read is exempt when it hits another root line,
       and the order is free for the other reads in flight. Exempt reads
       take the bank's error. Section 3 places the flush start at edge 2 after
       ctl_flush, once every read accepted before acceptance stopped has
       been answered. No RTL change.
     - bench run ecc: a finding read that hits another way (error 0) with
       the read behind it (error 1), and reads streaming while enable is
       cleared (error 1 until acceptance stops). The first fails on copies
       that mark the finding read or drop the next cycle's flag.
   * - R45
     - A pending root injection was under-specified: whether a new request
       replaces it, that a tag word error waits through a flush and cannot
       be read or cancelled, and where the bits are inverted. A second
       root bit write to the same line, merging in the write buffer before
       the entry drains, writes its clean tag word over the error.
     - minor
     - The Kintamani-TTC Interface, sections 3 and 5: data and tag word
       errors are held apart, a new request replaces a pending one of its
       kind, a pending tag word error stays until its root bit write or a
       core reset, and a test follows each arming with a set-write before
       it disables the block. Section 4.1 places the inversion where the
       bit write enters the write buffer, which does not bypass tag words.
       No way to read or cancel a pending injection was added, because that
       is an RTL change after the release.
     - bench run ecc lets the block go idle after every write that takes an
       error. No case checks a replaced or merged injection.
   * - R46
     - Commit db0e3a2 came after release 1.0 with only the simulator's and
       the bench checks reported, and neither an ECO nor a new release was
       named. Its new top paths (ra_valid and fw_valid into the ingress
       unit's mark register, the mark on the edge 10 to 11 bypass) have no
       timing record.
     - minor
     - Section 12.1: db0e3a2 is not an ECO of release 1.0, whose RTL and
       layouts stay as they are, and goes out with the next release. The
       testbench runs, the reset check and the write-back station check
       have run on it. Synthesis, layout, flat timing, equivalence,
       coverage and mutants have run on it since (run int-5 and CI), and
       the top's new paths meet setup and hold at sign-off. Gate-level
       simulation passed 24 of 24 items on the int-5 root (run so-r3), the
       int-6 root (run so-r4) and the int-6 top (run int-6). Fixed.
     - sign-off's bench check of the root and the top on the RTL of commit
       db0e3a2; run int-5 (layouts, flat timing, the top's partial
       sign-off); CI of commit 8764757 (equivalence, coverage, mutants);
       gate-level simulation of runs so-r3, so-r4 and int-6.
   * - R47
     - The ecc run covered only a loss found by a read or by the flush. A
       copy of the root that sets no flag at a clear decision passed it.
     - minor
     - Seven cases added (R41, R43 and R44, losses found by a clear
       decision, a write's lookup and a replay, and an injection taken by a
       clear). Two were left out. Every lookup reads all tag words of its
       set, so an eviction read-out finds a loss first only when the error
       drains between the allocation and the read-out, which the ports
       cannot arrange. The root tells a pulse pair from a single pulse at
       the edge after the first, but two ECC_INJECT writes reach it a
       register transfer apart (43 to 48 core cycles in runs reset_core
       and reset_cfg).
       The register port decodes a request only after its synchronized
       request level has been low, and its decode, access and done steps
       alone keep two write strobes three cycles apart, so the pulses of two
       writes never form a pair, and no copy of the RTL short of a new
       register port can fail such a case. The root's draws have run
       since commit db0e3a2 (runs mut-root3 and mut-root5, section 12).
       Closed.
     - bench run ecc: the clear, replay and clear-injection cases each fail
       on a copy of the RTL without that source of the flag or of the
       injection (section 12).
   * - R48
     - The 256 lines of one bank are written with a set tag (four ways of
       all 64 sets, each a dirty zero install), dram_req_ready is held high
       and CONTROL.enable is cleared. The flush writes the lines back 12.00
       cycles apart, and with 64 dirty lines in each of the four banks the
       DRAM port carries one write-back every 9.00 cycles, against one line
       every 2 cycles of the line-rate target (Kintamani-TTC Specification,
       section 1.1). The DRAM port grants one write-back at a time and holds
       every further grant until the assembled write has issued, and each
       cache holds one victim and takes the next read-out only after its
       beats have left.
     - serious
     - Grants ahead of the data into three line slots of the DRAM port,
       two cycles apart, with every cache's first beat at the port a fixed
       4 cycles after mq_grant, and 4 header credits a cache. Every cache
       keeps three victim lines, a load register in which the line is
       corrected whole and a send queue of two, and issues its eviction and
       flush passes at least 2 cycles apart. A bank flush sends its header
       from the tag read at edge 8 and the root from the capture cycle, and
       the flush ends only once the DRAM port is idle (Specification,
       section 4.4). A read waits at the DRAM port only for a granted
       write-back of its own line (section 3.4). One bank's flush and four
       banks' together measure 2.00 cycles at commit bc4df12. An earlier
       form with three full victim entries, each read through three 6:1
       beat selections, did not route in the bank's outline (run wb-1).
       Closed.
     - bench run fills: its write-back timing check, a flush of the dirty
       lines of one bank and then of all four banks, each timed on the
       scheduler port (12.00 and 9.00 cycles at commit 457ed31, where it
       fails, and 2.00 and 2.00 at commit bc4df12); runs part-b18 and
       part-r15 for the layouts
   * - R49
     - The bank with the write-back path of R48 does not fit its outline.
       Its synthesized cells need a core about 124.7 um wide at 62%, an
       outline of 43,440 um² against the bank's limit of 42,100 um², and
       four such banks take the die past its 275,000 um² limit.
     - serious
     - The flow holds each partition's outline at the widest that its area
       limit allows (Specification, section 8.1). The bank of commit bc4df12
       (10,658 um² of cells) is then placed at 63.5% and the root at 63.9%,
       over the 62% target, and both route clean. Setup at SS in the flow's
       final report falls from -91.8 to -149.1 ps in the bank and from -43.0
       to -86.1 ps in the root (runs part-b18 and part-r15, against part-b17
       and part-r14). Closed with the utilization over its target and the
       setup misses listed.
     - floorplan check of the placed partitions; goal die_area_um2 at every
       level; runs wb-2, part-b18 and part-r15
   * - R50
     - A bank decides a victim's ECC events 5 cycles after the pick of its
       pass, so they can meet a lookup's events in one cycle, and
       ecc_corrected carries one pulse a cycle.
     - minor
     - The bank keeps the second event in a count of up to 7 and pulses it
       later (Kintamani-TTC Interface, section 4). Both events are counted
       while fewer than 8 wait. Eight waiting events, which need an error
       in almost every access over some 16 cycles, would lose counts. No
       run fills the count. Closed.
     - none: no run brings the two events into one cycle on purpose
   * - R51
     - A refill that follows its own line's write-back reaches the head of
       its cache's queue only after that write-back has issued, unless the
       DRAM port is held up, so no run exercises the same-line wait of R48.
     - minor
     - A case holds the scheduler until the line slots and the request
       register are full, then evicts a dirty line and reads it again, so
       that its refill waits behind its granted write-back. It fails in all
       four banks on a copy of the DRAM port without the same-line wait
       (refill 1 to 3 cycles ahead of its write-back, and old tags
       returned), and so do its two root cases, in which a fifth line of a
       root set pushes out the dirty pseudo-LRU line. Closed.
     - bench run fills: refill_behind_held_write_back and refill_sweep
   * - R52
     - The root's claim rule has no exception for a grant in the cycle of
       the issue, and no run times the root's write-backs, which might come
       2.33 cycles apart.
     - minor
     - The fills run makes all 256 root lines dirty with the banks clean
       and times the root's flush on the scheduler port. It measures 2.00
       cycles at commit 1c81469 and fails above 2, as it does (3.00 cycles)
       with the root's claims held to two lines. Closed.
     - bench run fills: root_flush_write_backs
   * - R53
     - A cache whose reads miss one after another moves a line far less
       often than every 2 cycles. An independent review computed 3.5
       cycles for a port that holds a cache's reads behind all its granted
       write-backs, and a bank that evicts a dirty line for each fill
       measured a fill and a write-back every 5.65 cycles.
     - serious
     - Open. A read now waits at the DRAM port only for a write-back of
       its own line (R48), and the port does not set the rate. The limit
       is the macro cycles of the read station. Every macro of a cache
       takes one set address a cycle. A lookup reads the tags, half of each
       way's data and the check word in one cycle. An install reads the
       set's check word at its pick and writes data, tag and check word at
       edge 9, in a cycle in which nothing is picked, because the four ways
       share the check word and the macros have no write mask. An eviction
       pass reads the victim in a cycle of its own, and its invalid tag
       word drains from the write buffer in a cycle with no pick. A fill
       into a free way thus takes 3 macro cycles and a fill over a line 5.
       The fills run's line-rate cases measure 2.96 cycles (bank, free
       ways), 5.64 (bank, dirty victims, a fill and a write-back each),
       5.65 (bank, clean victims), 3.00 and 5.00 (root) at commit c7d8e6d,
       against 2.0 and 4.0. A fill every 2 cycles needs an install that
       does not read the check macro and an eviction with no cycle of its
       own. A fill over a dirty line every 4 cycles needs at least the
       eviction's tag write folded into another pass, which must then keep
       writes to the victim line out until the install. A change that did
       so was made and taken out again (run int-11): a bank lookup read
       out its own victim and a vacated way was masked from hits until the
       install, and a clean root victim took no eviction pass. The fills
       run then measured 2.96, 3.51 (within 4.0), 3.61, 3.00 and 3.00
       cycles, but the bank's layout did not close. Every fill also takes
       three cycles of the check macro, which has one port and no write
       mask, so 2 cycles would need the check word of every miss in flight
       kept in registers, which the bank's cell limit does not allow
       (Specification, section 4.3). Listed in signoff/pending.
     - bench run fills: bank_line_rate, root_line_rate (fail),
       mixed_line_rate (printed)
   * - R54
     - The operation directly behind a root lookup that takes a clean
       victim without an eviction pass may hit the victim's way, because
       the way is reserved at the decision in the same cycle as its own
       compare.
     - serious
     - Not applicable while the change of run int-11 is out. The root's
       decision station masks the way that the allocation of the previous
       cycle reserved, for every pass but a replay, which the change
       relied on.
     - none aimed at it
   * - R55
     - A bank lookup that reads out its victim adds the victim's ECC events
       to the lookups' events two cycles later, so a burst of read-outs over
       victims with errors can overflow the count of seven waiting events.
     - minor
     - Not applicable while the change of run int-11 is out. Its fix, a
       read-out only while fewer than five events wait, was written
       (commit 4a151a8) and taken out with the change.
     - none
   * - R56
     - The plan gave no corrected dirty bit for a root victim before the
       decision, so a single error in the dirty bit could make a dirty
       victim look clean and drop it without a write-back.
     - serious
     - Not applicable while the change of run int-11 is out. The root's
       read station corrects every way's tag word, which the change took
       its valid and dirty bits from.
     - none aimed at it
   * - R57
     - The root tested for buffered writes of the victim's set only at the
       decision, so a write that drained between the lookup's read and its
       decision would have left a stale clean tag word.
     - serious
     - Not applicable while the change of run int-11 is out. No root entry
       drains in a cycle with a pick or while its set is at the read
       station, so the decision sees every entry that the read missed.
     - none aimed at it
   * - R58
     - The plan did not say when a masked bank way ends its mask. Ending
       at the install's pick would let a read just ahead of the install
       match a refilled victim line in two ways.
     - minor
     - Not applicable while the change of run int-11 is out. Its RTL ended
       the mask when the install writes the way, after a form that ended
       it at the entry's release failed the clears and conflict runs.
     - bench runs conflict and clears, on the change
   * - R59
     - The ECC counting rules named only an eviction read-out, and a clean
       root victim's tag word count would have depended on whether a write
       of its set was buffered at its decision.
     - minor
     - Not applicable while the change of run int-11 is out.
     - none

2 Found sound
=============

The first review found the following parts of the plan sound: the address
fields and tag-word widths (23 of 28 and 15 of 21 bits used), the 7-bit
ticket, the 8-bit DRAM tag, the eleven hit stations, order through zero_fill,
joins and replays with the write-back issued before a refill, the register
handshake under a reset of one side, the macro fit in two columns, the edge pin
counts of the partitions and the top, the feedthrough over B2 (545 of about
1,650 M7 tracks, about 470 ps at SS), the north-band hop to the farthest bank
(about 440 ps), and the flip-flop counts against the cell estimates.
