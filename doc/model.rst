.. =============================================================================
.. model.rst  Murphi models of the protocol and the bank pipeline
.. =============================================================================

==================================
Kintamani-TTC Protocol Models
==================================

1 Models
========

Two Murphi models check the ordering rules of the Kintamani-TTC
Specification (section 5), together with its write path (section 4.2) and
admission control (section 5.1), before the root and bank RTL is written.
Each model is kept at the smallest size at which requests collide. A
request's expected result is fixed when it is accepted, from the writes
accepted before it, so every read response checks data and request order
at once.

``make model`` builds and runs both models outside CI. The models are
translated by rumur (the Debian package), and the verifiers are compiled
with ``-O2 -mcx16`` and run with 4 threads. ``make -C model variants`` runs
the variants of section 4, each of which breaks one rule.

1.1 Message model
-----------------

The message model (model/ttc_protocol.m) contains the front end, the root
with one cached root line, one bank with one cached leaf line, the DRAM port
with a request queue for each cache, DRAM with both tables, and the queues
between them. Each station is one atomic step, so any interleaving of the
units is explored. All front-end requests go to one leaf line L, whose bit is
in root line R. An eviction of L or R stands for a miss of another line in
the same set, and a forward of another line stands for traffic to the rest of
the bank. A message that arrives in a state that does not expect it (a fill
without a waiting miss entry, a second answer to a ticket, a read answer to a
write) is an error.

The sizes of the message model are given in the following table.

=========================  =====  ===============================================
Parameter                  Value  Block
=========================  =====  ===============================================
Front-end requests         5      unbounded
Forwards of other lines    2      unbounded
Root input queue           2      REQUEST_CREDITS = 8
Bank input queue           2      LOOKUP_CREDITS = 8
Bank clear queue           1      CLEAR_CREDITS = 2
Root clear queue           1      ROOT_CLEARS = 2
DRAM queue of each cache   2      DRAM_CREDITS = 2
Forward history            2      32
Sequence numbers           8      256
Joined places, root        2      16
Joined places, bank        2      16
Tag values                 2      16 (only zero and nonzero matter)
=========================  =====  ===============================================

The leaf table starts with any contents and the root table with zeros,
because software clears the root table before the first enable.

1.2 Pipeline model
------------------

The pipeline model (model/ttc_bank_pipeline.m) follows one set of one bank
cycle by cycle, from the input register through the read, compare, way
select and allocate stations into the write buffer. It contains the tag,
data and check macros of the set, the miss entries with their joined
requests, the way reservations, the write buffer with its bypass, admission
control, replay, the fill buffer, eviction with write-back, and the DRAM
queue. The only stalls are those of the specification: a lookup waits ahead
of the read station, and a full write buffer takes the read station for a
drain. A check byte is modeled as a copy of the column that it protects.

In each cycle the model chooses its inputs freely: a new request or none,
whether DRAM performs its oldest request, the victim among the unreserved
ways, and the order of a waiting replay and an admitted lookup. A fill beat
and a forced drain take the read station first, and an idle read station
drains the buffer.

The sizes of the pipeline model are given in the following table.

=========================  =====  ===============================================
Parameter                  Value  Block
=========================  =====  ===============================================
Requests                   4      unbounded
Lines, all in one set      3      2^21 in each bank, in 64 sets of 4 ways
Ways                       2      4
Columns of a line          2      8 (one for each data word, in each half)
Miss entries               2      32
Joined-request places      2      16
Write buffer entries       2      2
Fill buffers               1      FILL_CREDITS = 4
DRAM queue                 4      DRAM_CREDITS = 2 and the DRAM port queues
Tag values                 2      16
=========================  =====  ===============================================

The three lines are a symmetric type, so the verifier explores one of each
set of states that differ only in the naming of the lines. The model starts
with two lines cached clean, or with one line cached and one way invalid.

2 Properties
============

Both models check the properties in the following table.

===============  ==============================================================
Property         Check
===============  ==============================================================
Data and order   Each read returns the tags of the last write to its nibble
                 accepted before it. Each request is answered exactly once.
Ownership        One busy miss entry for each line. A cached line is never
                 also waiting for its fill. In the pipeline model a way is
                 reserved exactly by a busy miss entry, and a line is valid in
                 one unreserved way.
Root bit         In the message model, a root bit of 0 in a line without a
                 busy miss entry means that the bank holds no set tag for L
                 and that no set-write to L is queued for the bank.
ECC words        In the pipeline model, every check byte of the newest words
                 of the set (macros, then buffer entries) matches its column,
                 and every read finds its check byte matching.
End state        In the pipeline model, when the bank is idle, each line holds
                 its last written tags in the cache or in DRAM.
Progress         In the message model, from every reachable state a state is
                 reachable in which every request has been answered. In the
                 pipeline model, no state other than the idle end of the
                 workload has only cycles that leave it unchanged.
===============  ==============================================================

Progress in the pipeline model is weaker than a liveness proof, which took
too long at this size. It still finds every wait that cannot end, and a cycle
that changes the state moves a finite amount of work forward, so the model
cannot cycle without end.

3 Results
=========

The last run of ``make model`` gave the results in the following table, on
the shared 15-core machine with 4 threads for each verifier. The times rise
with the load of the machine.

==================  ============  ============  ========  ===============
Model               States        Rules fired   Time      Result
==================  ============  ============  ========  ===============
Message model       1,472,322     5,759,026     18 s      no error found
Pipeline model      5,348,710     12,438,792    107 s     no error found
==================  ============  ============  ========  ===============

4 Counterexamples
=================

Each variant restores a rule from before the fix, or drops one, and must give
a counterexample. Each counterexample is a directed case in tests/cases/ for
the testbench. The variants are listed in the following table.

==============================  ========================================  ===============================
Variant                         Failure found                             Case
==============================  ========================================  ===============================
CLEAR_IGNORES_HISTORY           A clear overtakes a set-write to L that   model_clear_after_set_write
                                was forwarded after s. The root bit
                                reads 0 while the set-write is queued
                                for the bank.
CLEAR_IGNORES_REACH             Two forwards of other lines push the      model_clear_history_reach
                                set-write out of the history, and the
                                clear is taken. The bit reads 0 while L
                                has set tags, and the root answers the
                                next read of L with 0.
DRAM_UNORDERED                  The refill of L overtakes L's             model_refill_after_write_back
                                write-back and returns the older tags.
RELEASE_AT_ISSUE                The entry is freed as its last replay     model_release_after_last_replay
                                issues. A read admitted one cycle ahead
                                of that replay hits the filled line and
                                returns the tags from before the
                                replayed write (finding R11).
CHECK_WORD_PER_ENTRY            A replayed write merges into the entry    model_check_word_merge
                                of the fill's first beat, and the entry
                                of the second beat drains later with the
                                older check word (finding R12).
NO_PLACE_ADMISSION              A lookup that must join finds no free     model_join_places
                                place at the allocate station. It holds
                                the station, and the fill behind it can
                                never enter (finding R13).
NO_WAY_ADMISSION                The third miss in a two-way set finds     model_five_lines_one_set
                                every way reserved and blocks the fill
                                that would free one (finding R5). This
                                variant has 3 places, because with 2 the
                                place condition stops the third miss.
BYPASS_AT_WAY_SELECT_ONLY       A read captures the macros while its      model_drain_during_compare
                                line's write is buffered. The entry
                                drains while the read is at the compare
                                station, so the way-select bypass no
                                longer sees it, and the read returns the
                                older tags.
==============================  ========================================  ===============================

One further variant holds. With CLEAR_IGNORES_ROOT_MISS the root takes a
clear while its line's miss entry is busy, and the message model still finds
no error (1,490,404 states), because a replay there decides from the bit as
it is when the replay reaches the decision station. The rule of finding R4 is
therefore needed only where a replay carries a bit read before an older clear
was written, which the root pipeline must rule out through its bypass. The
rule stays in the specification, since it costs one comparison.

5 Decisions
===========

The models had to settle the points below, which the specification must
state for the RTL.

1. The allocate station is the station after way select (specification,
   section 6, edge 9). Admission counts the new lookups at the compare, way
   select and allocate stations, because the registered counts of free
   entries, ways and places show an allocation only from the next cycle.
   Replays and fill beats are not counted, since they never join or allocate.
2. The allocating request takes a place of its own, so every miss uses a
   place as well as an entry and a way.
3. A way reserved by a miss entry never hits. Its tag word is rewritten only
   by the fill, invalid with the first beat and valid with the last, and the
   reservation in flip-flops hides the victim's stale tag until then.
4. A fill takes the read station once for each beat, to read the check word,
   and enters the write buffer as one entry for each half. The fill buffer is
   freed and its entry starts replaying when the last beat issues.
5. A waiting replay and an admitted lookup may take the read station in
   either order. The rules hold for any arbiter between the two, and the
   release of a miss entry after its last replay has passed the allocate
   station is what makes that true.
6. A lookup takes the newest words twice: at the compare station and again
   at way select, each time from the write buffer and from the write at the
   allocate station. The specification names way select only, and then an
   entry that drains while the lookup sits at the compare station is lost to
   it. Keeping each drained entry visible to the bypass for one more cycle
   is an equivalent fix.
7. When a write enters or merges into the write buffer, every entry of the
   set takes the new check word and every entry of the same way the new tag
   word. A write that merges into the entry being drained in that cycle keeps
   the entry valid.
8. The victim's words of both halves are taken at the allocate station, so
   they include the write just ahead of the allocation. The RTL reads the
   other half in a later macro cycle, and that read must go through the same
   bypass.
9. The sequence number s of a clear is that of the last lookup the bank
   ordered, to any line. A joined lookup counts as ordered when it joins.
10. Sequence numbers are compared modulo 256. That is correct only while fewer
    than 256 forwards to a bank can pass between the ordering of s and the
    clear's decision. The bank input queue (8), the bank stations and the
    clear's transit allow far fewer, but the RTL must not let a clear wait
    longer, and the reach check (no more than 32 forwards after s) must come
    before the history search.
11. A root replay decides from the current root bit, as a new request does.
12. A zero install is clean, and the zero_fill write that caused it merges
    into it at once and makes it dirty. A zero-installed line is therefore
    always written back, and with no ECC error the message model never
    returns the leaf table's initial contents, whatever they are. Clearing
    the leaf table is needed only because of ECC errors in the root
    (finding R15), which the model leaves out.
13. The pipeline does not stall after the read station. A lookup that reaches
    the allocate station without the resource it needs is an error in the
    model, and the variants show the hang that holding it would cause.

6 Left out
==========

The message model leaves out ECC errors and their rules (section 5, rule 9),
the pipelines of the root and the bank, the reorder buffer, the
acknowledge slots, the register port, flush and reset. The pipeline model
leaves out ECC errors, zero installs, the clear sent for an all-zero victim,
the extra macro cycle for the victim's other half, the root's pipeline
(which has the same write path) and more than one set. Neither model checks
sequence-number wraparound, which needs at least 256 forwards, or the fill
rate. Both models finish in well under five minutes, so neither had to be
cut down further.

7 Departures of the built design
================================

The bank and root RTL depart from the models in the points below. The
models were not rerun on any of them, and the bench runs named in the
Kintamani-TTC Design Review cover them instead.

===============================  ==============================================
Model                            Built design
===============================  ==============================================
The allocating request takes a   The bank keeps the allocating request in its
place of its own (decision 2).   entry, and its places hold joined requests
                                 only.
A reserved way never hits        A bank's reserved way keeps hitting until the
(decision 3).                    eviction pass writes its tag invalid, and the
                                 set's other operations wait until that pass
                                 has drained.
A fill takes the read station    A bank installs a line in one pass and writes
once for each beat and enters    the macros from edge 9 without a write buffer
the write buffer as one entry    entry. It is admitted only while no write of
for each half (decision 4).      its set is buffered or on its way to the
                                 buffer (finding R24). The root installs a
                                 line in one pass as well, and writes the
                                 macros from the insert register of its write
                                 buffer without an entry. It gives its check
                                 word to the buffered entries of its set.
The fill buffer is freed when    Both caches return the fill credit when the
the last beat issues.            install is picked, which can be once the
                                 first beat has arrived. The root frees the
                                 buffer itself two cycles after the pick.
The allocating request replays   A read that allocated is answered by the
first, and the entry is freed    install, and an entry with nothing joined is
after its last replay.           freed as the install passes the allocate
                                 station, in the root two cycles after the
                                 install's macro write. The root answers the
                                 read so only when its bank has a forward
                                 credit, and otherwise replays it. A write
                                 that allocated still replays first.
A lookup takes the newest words  The bank takes them once, at the allocate
at the compare station and at    station, and drains no entry while an
way select (decision 6).         operation of its set is between the macro
                                 read and that station. The root takes the
                                 buffered columns at its read station.
===============================  ==============================================
