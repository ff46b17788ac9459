.. =============================================================================
.. specification.rst  Kintamani-TTC design specification and plan
.. =============================================================================

==============================
Kintamani-TTC Specification
==============================

1 Design
========

Kintamani-TTC is the tag-table controller placed beside one memory controller
of the capability SoC. Every 16 bytes of DRAM carry one tag bit. The tags are
kept in DRAM in two tables: a leaf table of 512-bit lines, each covering 8 KB
of data, and a root bitmap with one bit for each leaf line. A root bit is set
while its leaf line may hold a set tag.

The block takes tag reads and tag writes from the memory controller's front
end, one a cycle, and answers them from its own caches of both tables. Read
tags return in request order. A tag write is acknowledged as soon as it is
ordered in its bank, and the front end releases the matching data write only
after that acknowledge. Lines missing from the caches are fetched from DRAM,
and modified lines are written back, through the DRAM scheduler's port. The
block also carries the memory controller's 544-bit read-return bus, with its
valid, from the scheduler at the south edge to the system cache at the north
edge in exactly two cycles.

The block is hierarchical. One bank partition (ttc_bank) is placed four times
and the root partition (ttc_root) once. The ingress unit, the crossbar, the
DRAM port unit, the register port and the feedthrough are top logic (ttc). The
block contains 65 SRAM macros, about 357,000 synthesized cells and about
415,000 placed cells in ASAP7 in the layouts of run int-2 (section 11.1).
Its ports and registers are specified in the Kintamani-TTC Interface, and its
placement in the chip in the Kintamani-TTC Integration Notes.

1.1 Targets
-----------

The block must meet the targets below. They are the limits of the sign-off
configurations, and the other documents name them as the specification's.

================================  ==============================================
Target                            Value
================================  ==============================================
Core clock clk                    1.2 GHz (833.3 ps) at SS, 0.63 V, 100 C, OCV
Hold                              at SS and FF
Clock uncertainty                 25 ps setup, 8 ps hold
Configuration clock cfg_clk       250 MHz, asynchronous to clk
Scan shift                        both clocks at 100 MHz
Throughput                        one request a cycle on hits spread over banks
Root-and-leaf hit latency         at most 12 cycles, ingress to response register
Feedthrough latency               exactly 2 cycles
Line rate of each cache           one line every 8/C cycles, fills and
                                  write-backs alike
Utilization of both partitions    62%
Channels between partitions       at most 12 um, no logic but the
                                  buffers of wires beside B2
Outline                           rectangle of about 1.6:1 (1.55 to 1.65), at
                                  most 275,000 um2
Partition outlines                at most 42,100 um2 (bank), 37,650 um2
                                  (root), the 62% outlines at the RTL freeze
Routing layers                    partitions M1 to M6, top to M7, grid M8 and M9
SLVT share                        at most 35% of the cells at each level
Static IR drop                    at most 2.5% of the supply on each rail
================================  ==============================================

The port delays of the top are given in the Kintamani-TTC Integration Notes,
section 6.

2 Address fields
================

A request names one 64-byte data line by its 30-bit line address A and carries
the 4 tags of that line. Tag k covers bytes 16k to 16k+15. All units split A
into the fields below.

==================  ===========  ==============================================
Field               Bits of A    Use
==================  ===========  ==============================================
Leaf line L         [29:7]       23 bits, one 512-bit leaf line (8 KB of data)
Bank                [8:7]        one of the four banks
Bank set            [14:9]       6 bits
Bank tag            [29:15]      15 bits
Nibble              [6:0]        4-bit group in the leaf line
Data macro (half)   [6]          columns 0 to 3 or 4 to 7
ECC column          [6:4]        one 64-bit column of the leaf line
Nibble in column    [3:0]        bits 4n+3 to 4n of the column
Root line R         [29:16]      14 bits, one 512-bit root line (4 MB of data)
Root set            [21:16]      6 bits
Root tag            [29:22]      8 bits
Root bit            [15:7]       bit of L in its root line
Root column         [15:13]      [15] selects the data macro
Bit in root column  [12:7]       6 bits
==================  ===========  ==============================================

Tag k of the request is leaf line bit 4 x A[6:0] + k. The root bit of L is
root line bit A[15:7]. A line in DRAM, on the DRAM port and in the partitions'
line ports holds column c in bits 64c+63 to 64c.

The leaf table starts at LEAF_BASE, aligned to 2^23 lines, and the root table
at ROOT_BASE, aligned to 2^14 lines. The DRAM line address of leaf line L is
{LEAF_BASE[29:23], L}, and that of root line R is {ROOT_BASE[29:14], R}, so the
DRAM port needs no adder. The two tables must not overlap.

3 Units
=======

The units and the level of each are listed in the following table.

==============  ==============  ===============================================
Unit            Level           Function
==============  ==============  ===============================================
Ingress         ttc             request channel, reorder buffer, acknowledge
                                slots, response and acknowledge channels
Root            ttc_root        root cache, 16 miss entries, zero regions,
                                root bit set and clear, forward history
Crossbar        ttc             forwards to banks, responses, clears
Bank            ttc_bank (x4)   leaf cache, 32 miss entries, merging,
                                eviction with the all-zero check
DRAM port       ttc             arbitration of five caches onto the scheduler
                                port, fill registers, write-back stations
Register port   ttc             handshake on cfg_clk, registers
Feedthrough     ttc             545 bits, two register stages
==============  ==============  ===============================================

3.1 Ingress
-----------

The ingress unit registers every request that the front end offers (edge 0 of
the hit pipeline), together with the fe_req_ready that was offered with it, so
that each fe_req port meets its register alone. After that edge it knows
whether the request was accepted, and it gives an accepted request a 7-bit
ticket. A read takes one of 128 reorder-buffer entries,
and its ticket is the entry number. A write takes one of 64 acknowledge slots,
and its ticket is {0, slot}. The 10-bit ID stays in the ingress unit. The
request then goes to the root with its address, tags, kind and ticket.

Read responses come back from the banks and the root by ticket, up to five in
a cycle, and are registered as they arrive (edge 10 of the hit pipeline). They
are written into the reorder buffer a cycle later and leave in request order.
A response for the head of the buffer goes from its arrival register straight
to the response register (edge 11), so a hit does not wait for the buffer
write.

Each reorder-buffer entry also holds an error mark, which is cleared when
the entry is allocated to a read. The root marks a forwarded read of a lost
root set with ra_valid beside fw_valid (section 4.1). The mark is
registered at the top at edge 5 and set in the entry that fw_ticket names
at edge 6. A bank hit's response is written into the entry, or passes to
the response register, at edge 11 at the earliest, so the mark leads it by
five cycles. The response's error is
the bank's error ORed with the mark, both where the response is written into
the buffer and on the bypass from the arrival register to the response
register. ra_valid is taken as the acknowledge of a dropped write, by its
ticket, only when rr_valid and fw_valid are both low. Beside rr_valid it
gives the zero-region answer error 1, and beside fw_valid it is a mark. A
mark's ticket can equal the slot of a write that is still waiting for its
acknowledge, so it must never reach the acknowledge slots.
The simulation assertion mark_before_response fails on a mark for an entry
that is not outstanding or that a response has written by then.

Write acknowledges leave in the order in which the writes were ordered, which
can differ from request order. They are registered as they arrive, take their
places in an order queue a cycle later and are written there in the cycle
after that. The slot at the head of the queue is read into a pick register,
and its ID is read in the next cycle into an acknowledge queue of four
entries ahead of fe_ack, which frees the slot. A reorder-buffer entry is
freed when its response is loaded into the response register.

fe_req_ready is a register computed one cycle ahead. It is high only while the
accept enable of the register port is set, the root has a request credit, and
both a reorder-buffer entry and an acknowledge slot are free. The accept
enable is CONTROL.enable with STATUS.init_done, and it reaches the ingress unit
through two link registers (section 3.5). Both ticket kinds are needed because
ready must not depend on fe_req_write in the same cycle.

3.2 Root
--------

The root caches root lines and decides each request at its decision station
(edge 4) from the root bit of the request's leaf line. The decisions are
listed below.

==================  ===========  ==============================================
Request             Root bit     Outcome at the root
==================  ===========  ==============================================
Read                0            answered with tags 0000, error 0 unless
                                 the root set is lost (section 4.1)
Write, tags 0000    0            dropped and acknowledged
Write, any tag set  0            bit set, forwarded with zero_fill
Any                 1            forwarded, and a read is marked for error 1
                                 when the root set is lost (section 4.1)
==================  ===========  ==============================================

A forward carries the bank's 8-bit sequence number, which counts the forwards
to that bank. It is the count after its increment, so the first forward to a
bank after reset carries 1. For each bank the root keeps the leaf line and a
set-write flag of the last 32 forwards. A set-write is a forwarded write with
any tag set. Clears from the banks are decided against this history
(section 5).

3.3 Bank
--------

A bank looks the forwarded request up in its leaf cache. A read hit returns
the nibble. A write hit merges the 4 tags into the nibble and rewrites the
words that it read. A request to a line whose miss is in flight joins that
line's miss entry and is replayed in order after the fill. A miss allocates
one of 32 entries, reserves a way and either reads the line from DRAM or, with
zero_fill, installs a zero line without a DRAM read. The allocating request
is kept in its entry. A read that allocated is answered by the install of its
line (section 4.3), and a write that allocated is replayed first. The requests
that join the entry take one of 16 places shared by all entries and are
replayed in order after the install. An entry whose allocating request is a
read and which has no joined request is freed as its install passes the
allocate station.

A valid victim is read out by an eviction pass through the read station,
which the miss entry issues after allocation and before its DRAM read. The
pass reads both halves of the victim way, takes buffered words through the
bypass, checks the line for all-zero data and writes the way's tag invalid.
A dirty victim is written back, zeros included. An all-zero victim sends
clear(L, s) to the root, where s is the sequence number of the last lookup
that reached the allocate station before the eviction pass. The sequence
number resets to 0. The bank's own clear queue holds two clears. A way
reserved by a busy miss entry is never chosen as a victim.

3.4 DRAM port
-------------

The DRAM port unit takes read and write-back headers from the five caches,
arbitrates them round robin onto the scheduler port and adds the table base. A
read carries the tag {cache, entry}, with caches 0 to 3 for the banks and 4
for the root. A write carries its 512-bit line and gets no response. Write-back
headers are granted ahead of their data into three line slots, so that one
cache alone, or several together, keep the port at one write-back every 2
cycles (section 4.4). A complete write-back takes the request register ahead
of reads. A read waits while a granted write-back of the same cache and
address holds a slot, so that a line's write-back reaches the scheduler
before its refill. A read of another line passes the cache's granted
write-backs. The write-backs of B0 and B1 pass a
registered 2:1 station at B1's south edge, and those of B2 and B3 one at B2's,
so each side of the south band carries one write-back bus. Read returns are captured in port registers at
the south edge, enter a holding buffer a cycle later and go to the cache that
their tag names as a fill when that cache has a fill credit. The port
registers come first because dram_rsp_valid leaves 433 ps of the cycle after
its 375 ps budget and the clock uncertainty, and the holding buffer's count
took 165 ps more (run so-t1).
From commit b4a323d each cache has its own copy of the fill register, placed
beside its pins and loaded only with its own beats, because one broadcast
register missed bank 3 by 141 ps on the global routes. The holding buffer has
two entries. A return for a cache without a credit waits at its head and holds
the returns behind it. A return whose tag names cache 5 to 7 is dropped.

The table bases are kept in the register port and carried to the DRAM port by
two registers, which the layout places in the south band under the root, next
to the DRAM request registers. A base reaches the DRAM port 2 cycles after its
write. Because a base is written only while the block is disabled and idle,
no request sees the old base after the new one has been written.

3.5 Register port and feedthrough
---------------------------------

The register port runs a four-phase handshake on cfg_clk and performs each
access once in the clk domain. The csr inputs load port registers in every
cfg_clk cycle, ahead of the handshake, which adds one cfg_clk cycle to an
access. It decodes the address into write strobes a
cycle before the access, so that every register write starts from
flip-flops. The registers live in the clk domain and are reset by rst_n.

The register port stands at the west end of the north band, about 600 um from
the far banks. Every control and status signal between the register port and
a cache therefore passes two link registers, which the layout spreads along
the route. The first control stage is shared by all caches. The accept enable
and the idle flags of the top units pass as many registers, so that every
idle flag keeps its timing relative to the others. The paths are listed in
the following table.

===================  ==========================  ==============  ===============
Signal               From, to                    Link registers  Port registers
===================  ==========================  ==============  ===============
ctl_flush            register port, each cache   2               0
ECC injection        register port, each cache   2               0
init_done            each cache, STATUS          2               3
idle                 each cache, STATUS.idle     2               1
idle of a top unit   unit, STATUS.idle           2               1
ECC events           each cache, ECC_COUNTk      2               1
Accept enable        register port, ingress      2               0
===================  ==========================  ==============  ===============

Port registers are those that the signal passes inside the register port
before it sets STATUS or a counter. An ECC_INJECT write reaches the chosen
cache's port 3 cycles after the write, and acceptance stops within 4 cycles of
the write that clears CONTROL.enable. The idle window and the flush wait of
section 7.4 cover these cycles.

The feedthrough registers the read-return bus in the south band and again in
the north band. The south stage loads in every cycle, with no reset and no
clock gate, so that each rrb_in port meets its register alone. A transfer
that it sampled during a core reset is dropped at the north stage, which
loads only with a transfer.

4 Caches
========

The root and the four banks have the same cache organization: 4 ways by 64
sets, pseudo-LRU replacement held in flip-flops, and 13 macros. The macros of
one cache are listed in the following table.

================  =======  ==========================================  =======
Macro             Count    Contents                                    Area
================  =======  ==========================================  =======
fakeram7_64x256   8        data, two for each way (columns 0-3, 4-7)   1,517.4
fakeram7_64x256   1        check bytes of the four ways of a set       1,517.4
fakeram7_64x28    4        bank tag word of each way                   75.2
fakeram7_64x21    4        root tag word of each way                   56.4
================  =======  ==========================================  =======

Areas are the macros' Liberty areas in um². Column c of way w lies in bits
64(c mod 4)+63 to 64(c mod 4) of data macro (w, c div 4). The check byte of
column c of way w is byte 8w+c of the check word. A bank tag word is {5'b0,
check[5:0], dirty, valid, tag[14:0]}, and a root tag word {6'b0, check[4:0],
dirty, valid, tag[7:0]}.

4.1 ECC
-------

Each 64-bit column carries a (72,64) Hsiao SEC-DED code. Data bit j of a code
word takes the j-th odd-weight column of weight 3 or more, in ascending order
within each weight. The tag words carry the same kind of code over {dirty,
valid, tag}, with 6 check bits in a bank and 5 in the root. The root
compares a stored tag word with the code word of the wanted tag without
correcting it first, and takes a match when the two differ in at most one
bit. This gives the same result as the corrected compare for every word and
tag, which was checked exhaustively. The root bit of a request is corrected
from the column syndrome on its own, not through the correction of the whole
column.

A single error is corrected on each read. A column with a double error is
uncorrectable, and the rules for it are given in section 5 (rule 9). An
uncorrectable tag word invalidates its way. The accesses below are counted
once as corrected when they correct at least one column or tag word, and
once as uncorrectable when they find an uncorrectable column or tag word:

- a lookup or replay,
- the decision of a clear at the root, over the tag words of the set and,
  when the root line is present, the column of the bit,
- an eviction read-out, over the victim's tag word and data, or a flush
  read-out, over the tag word of every way and the data of the dirty lines
  that it writes back,
- an install that answers a read.

A bank read counts the column of its nibble. A bank write counts every
column of the half that it rewrites, whether the half comes from the macros
or from the write buffer. A root access counts the column of its root bit.
A flush does not check the data of a clean line, so that line's data errors
are not counted by the flush, although an eviction of the same line counts
them.

A stored error is not scrubbed and is counted again at each access that reads
it, until the word is rewritten. A corrected root column can therefore be
counted by a clear's decision as well as by the request that brought it in.

An uncorrectable tag word hides which line its way held and whether that
line was dirty. A dirty line is then dropped without its write-back, and a
later read of it would fetch the older copy from DRAM and answer with error
0 (the Kintamani-TTC Design Review, finding R20). A bank therefore keeps one
lost flag for each set in flip-flops. An access that counts an uncorrectable
tag word sets the flag of its set: a lookup or replay over the tag words of
the set, and an eviction or flush read-out over the victim's. Every read of
a flagged set that the bank answers from the next cycle on has error 1. A
flush clears all flags as it starts, and a loss that the flush read-out
finds flags its set again for the time after the flush. Core reset clears
them too. The flag does not change the tags returned or the handling of
writes. This is an RTL change after the freeze, made for finding R20.

The root has the same loss for a dirty root line. Its set bits fall back to
the older copy in DRAM, and a leaf line whose bit falls back to 0 would be
answered as a zero region with 0000 and error 0, although the line holds
set tags. The root therefore keeps a lost flag for each of its 64 sets in
flip-flops, set by the accesses that count an uncorrectable tag word of the
set: a lookup, a replay or a clear decision over the tag words of the set,
and an eviction or flush read-out over the victim's. Every read of a
flagged root set decided from the next cycle on has error 1, both a read
that the root answers as a zero region and one that it forwards to a bank.
The flags clear as a flush starts and at core reset, and a loss that the
flush read-out finds flags its set again for the time after the flush. The
tags returned and the handling of writes do not change. The partition ports
stay as they were. The root raises ra_valid beside rr_valid, or beside
fw_valid with a read, and the top turns this into error 1 on the zero
region answer or into a mark on the read's reorder-buffer entry, which the
bank's response then takes (Kintamani-TTC Interface, section 4.2). This is
an RTL change after the freeze, commit db0e3a2, made for finding R20 in the
root. The flag is applied to every read at the root's decision station,
whichever way the read is answered, so no read of the set that is decided
after the loss escapes it. Writes and clears are not flagged. They are
decided on the bits of the older copy, so a loss can also leave zero-filled
or stale leaf lines in the set (Kintamani-TTC Interface, section 3).

A read that misses on the lost line fetches its older copy, which is then
clean and can be all zero. A victim in a flagged set is therefore never taken
as all-zero, so the bank sends no clear from a lost set and the root bit of
the lost line stays 1 while the flag lasts, unless its root set is lost as
well. Every read of that line then reaches the bank and is answered with
error 1 (finding R29, an RTL change after the freeze). When a root loss has
taken the line's bit back to 0, the root answers the read as a zero region,
with error 1 from the root's flag. A flush still clears the flags while the
older copy stays in DRAM, so the tables are out of date after an
uncorrectable tag word. Software must rebuild them before it sets
CONTROL.enable again whenever the uncorrectable count of a bank or of the
root is not 0 (finding R32, Kintamani-TTC Interface, section 3).

ECC_INJECT can put its error into a bank's tag word instead of a data
column (Kintamani-TTC Interface, section 3). The install takes it only when
no request replays behind it, because a replay finds its way by the tag
compare and would write into the wrong way behind an uncorrectable tag.
The code covers bits 0 to 22 of the 28-bit tag word, so the second bit of a
double error is taken modulo 23, and a request for bits 23 to 63 is dropped
at the register port (finding R31, an RTL change after the freeze).

From commit db0e3a2 ECC_INJECT also reaches the root's tag words. The root
has no tag input, so the register port sends it a tag word error as two
ecc_inject pulses in a row. The root tells a single pulse from a pair a
cycle after the first pulse and arms the error in the next cycle, at the
edge given in the Kintamani-TTC Interface, section 4.5. It puts the error
into the tag word of its next root bit write, which leaves that line dirty,
because an install's tag word would be rewritten by the line's first
set-write. The bits are inverted where the write enters the write buffer.
Lookups compare the tag words read from the macros, and the buffer does not
bypass tag words, so the error is found by the first access of the set that
reads the tag words after the entry has drained. A second root bit write to
the same line that merges into the entry before then writes its own tag
word over the error. The code covers bits 0 to 14 of the 21-bit tag word,
so the second bit is taken modulo 15, and a request for bits 15 to 63 is
dropped at the register port.

4.2 Write path
--------------

The macros have no write mask. A write of a column therefore writes the
whole 256-bit data word and the whole check word, both read earlier in the
same pass. The root sets and clears root bits through its write buffer, and
a bank sends write hits and eviction passes through its own. An install takes
no buffer entry in either cache (section 4.3). A bank install writes the
macros directly from edge 9, and a root install from the insert register of
the write buffer. Each write buffer holds two entries (set, way, half, data
word, check word, tag word).

A younger lookup to the same set takes the newest words from the buffer, or
from an older write still in the pipeline, in place of the macro's. A write
to a word already buffered merges into that entry, and an entry that is being
written to the macros in the same cycle stays valid to keep the merge.
Because the check word is shared by all ways and columns of a set, every
buffered entry of a set takes the new check word when a write enters or
merges, and every entry of the same way the new tag word, so the entries of a
set can drain in any order. The buffer writes the macros in a cycle with no
lookup, and takes the next cycle when it is full.

A lookup captures the macro words at the read station but takes the buffered
words two stations later. An entry that drains in between is lost to it, and
the lookup returns the tags from before the buffered write (Kintamani-TTC
Protocol Models, section 4, variant BYPASS_AT_WAY_SELECT_ONLY). The bypass
must therefore cover every station from the macro read to the station that
selects the newest words. The models take the newest words twice, at the
compare station and at way select. The bank instead never drains an entry
while an operation of its set is at edge 7 or 8, and takes the newest words
once, at the allocate station (edge 9). Nor does it drain an entry while a
write of its set that was admitted as a merge is at edge 9, so that the
write still finds its merge target when it reaches the buffer at edge 10.
The root takes the buffered columns of its set at the read station, and an
entry of the set under read does not drain.

The bank merges a write into its word in a station of its own at edge 10 and
enters the buffer there. The new check byte is the old one plus the code of
the changed nibble. Because that write reaches the buffer only after the next
operation has looked there, no operation of the same set enters the read
station directly behind a write of that set. An operation of a set also
waits while an install of that set is in the stations, and while an eviction
pass of that set is in the stations or in the buffer.

A write hit keeps the full words that it read in registers behind clock
gates, so that reads do not load them. Every data macro has a 256-bit word
register of its own at edge 7, beside the check word, and the selected word
follows way select. The words of one half are selected among the ways first
and the two halves last, because the macros of the two halves stand apart
(section 8.1). An eviction takes both halves of its way from the same
registers. In the root the way-selected word is kept in the same order, with
the ways of each half joined before the halves.

4.3 Line datapath and fills
---------------------------

The line datapath is C columns wide (LINE_COLUMNS), and a line moves in 8/C
beats (LINE_BEATS), column 0 first. C is 4 (section 11), so a line moves in
two beats of 256 bits. Fill encoding, eviction correction and the
partitions' line ports use this width.

A fill from DRAM lands in one of FILL_CREDITS (4) fill buffers of the cache,
where it is encoded one beat behind the port register. The DRAM port holds
one fill credit for each buffer and sends a fill only with a credit.

A bank installs a complete line in one pass through the read station, which
reads the shared check word. The install can be picked once the first beat
is in the port register, and it reads the fill buffer at edges 8 and 9, when
both beats and their check bytes are in. From edge 9 it writes both data
words of its way, the check word with the way's new check bytes and the tag
word into the macros, in the cycle between two picks, and it takes no write
buffer entry. The check word that it writes is the one read at its pick, so
an install is admitted only while no write of its set is in the write buffer
or on its way there. The install answers the read that allocated its entry
from the fill buffer, with a pending ECC injection applied and counted. The
fill credit is returned when the install is issued, and it passes a register
at the top on its way back. The next line for the buffer reaches the port
register at the earliest 2 cycles after the install has read the buffer.

The root also installs a line in one pass, which can be picked once the
first beat is in the fill buffer, and its fill passes are at least 2 cycles
apart. At the decision station the install enters the insert register of the
write buffer. In the next cycle, between two picks, it writes both data
words, the check word and the tag word into the macros from that register
and takes no buffer entry, and no other pass or drain is issued in that
cycle. The install gives its check word to every buffered entry of its set,
and a pass that read the macros in the cycle before the install's write keeps
the install's check word in place of the one it read.

A root install decides the read that allocated its entry from the root bit
in the fill buffer, as a zero-region answer or a forward, when the read's
bank has a forward credit at the pick. Otherwise the read replays, as a
write that allocated does. An entry with nothing joined is released two
cycles after the install's macro write. The root returns the fill credit at
the pick, and it passes a register at the top as in a bank. The fill buffer
itself is freed at the decision station, two cycles later, because a fill
sent on a credit that the DRAM port already held could otherwise overwrite it
before it is read. A fill sent on the returned credit stores its first beat
no earlier than 5 cycles after the pick.

The specification requires one line every 2 cycles at C = 4. The fills run of
the testbench returns 24 lines to bank 3 back to back and measured 1.96
cycles between them (fill_interval_cycles, commit 73aa67b). It then returns
12 lines to the root back to back and measured 1.91 cycles between them from
commit 9557dfb, against 2.82 before, when each root fill took a write buffer
entry and three macro cycles. Both caches therefore meet the target (the
Kintamani-TTC Design Review, findings R3 and R19). Reruns at commits 51c13c7
and b45adeb gave the same two figures.

From commit d2fa229 every DRAM return is captured in port registers at the
south edge before the holding buffer (section 3.4), and dram_rsp_ready then
takes back-to-back returns exactly one every 2 cycles (Kintamani-TTC
Interface, section 2.3). The fills run measures 2.00 cycles between the bank
fills and 2.00 between the root fills where every read was sent while DRAM
held its returns. A cache whose reads miss one after another falls short of
the target (section 4.4).

Write-backs do not meet it. A flush of 64 dirty lines of one bank writes
them back 12.00 cycles apart, and 32 dirty lines in each of the four banks
reach the DRAM port 9.00 cycles apart, because the DRAM port grants one
write-back at a time and holds the next grant until the assembled write has
issued, and each cache holds one victim (finding R48 of the Kintamani-TTC
Design Review, open). The fills run fails on this.

4.4 Write-back
--------------

Every cache keeps its victims in a write-back buffer of three lines
(VICTIM_ENTRIES in a bank, WRITEBACK_ENTRIES at the root). Dirty lines are
announced, granted and sent in load order, and a clean victim leaves once it
is checked. The DRAM port keeps three line
slots in grant order. Three lines on each side are the fewest that carry a
line every 2 cycles, because a line is claimed for about 6 cycles from the
pass that reads it to the grant that frees it, and a slot for 6 cycles
from the grant to the issue of its write. With two victim entries a bank
flush measures 2.98 cycles between write-backs, and with two line slots the
port carries one every 3.00 cycles. The steps of one line of a bank
flush are listed in the following table, counted in cycles from the one in
which the read station picks the flush pass.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
0      flush pass picked
2      tag corrected (edge 8), header sent when no older header waits
3      mq_valid high, the header enters the DRAM port queue at the
       next edge
4      line in the load register, header granted
5      syndromes registered, mq_grant high, line corrected
6      line at the head of the send queue, grant in the bank's port
       register, first beat read, the line's claim ends
7      first beat on mq_data, second beat read
8      first beat in the station
9      second beat in the station, write issued with it
10     dram_req_valid high
=====  ==============================================================

A bank loads an evicted or flushed victim at the allocate station (edge 9)
into a load register. The syndromes of all eight columns are registered in
the next cycle, and the whole line is corrected in the cycle after that, so
that neither XOR tree follows the other in a cycle. The all-zero check and
the ECC events of the line are decided with the correction, and the clear
and the counter pulses leave a cycle later. A clean line then leaves the
buffer. A dirty line moves, corrected, into a send queue of two entries when
an entry is free or frees in that cycle, and otherwise waits in the load
register. The load register is free again 2 cycles after a load, so
eviction and flush passes are picked at least 2 cycles apart. Each line
reaches the buffer's output through one 4:1 beat selection, which keeps the
buffer's wiring to that of its three line registers. A line sends its header
in load order, ahead of reads. A flush pass sends its header already from its tag
read at edge 8 when no older header waits, because the write buffer is empty
during a flush and the tag read is then the victim's tag. The bank sends the
first beat of the send queue's head in the cycle after its port register
samples mq_grant, and the second beat a cycle later. Grants come in header
order and at least 2 cycles apart, so a grant always finds its line
corrected at the head of the queue. Every eviction or flush
pass claims a line of the buffer from its pick until its grant arrives,
until its clean line leaves the buffer or, when it loads nothing, until
edge 9. The claims are counted in a register, and such a pass is picked only
while fewer than three stand or a grant arrives in that cycle. A line whose
grant has arrived counts as free, because its beats have left, and the load
register's line has moved up, before a pass picked in that cycle reaches
the buffer.

The root loads its victim in the read stage of an eviction or flush pass. A
dirty victim sends its header in that same cycle when no older header waits.
A flush or eviction pass claims an entry from its issue until its line starts
to send, or until its read stage when it captures nothing, and the claims
are counted in a register. Such a pass is issued only while fewer than three
claims stand. The root corrects a line on its way out, with the syndromes of
the next line's first beat found in the cycle of the last beat of the line
ahead, and it starts the next granted line in the cycle after that last
beat.

The DRAM port grants a write-back header at the head of its cache's queue
when a line slot is free and no grant was given in the previous cycle, round
robin among the caches. The header leaves its queue with the grant, which
returns its header credit, and takes the next slot. Every cache's first beat
reaches the port 4 cycles after mq_grant is set, so the beats of successive
grants arrive back to back and in grant order, and at most one of the two
stations and the root carries a beat in a cycle. The oldest slot issues once
its first beat is stored and its second is stored or arriving, and the
arriving beat then goes straight to the request register. Header credits
number 4 for each cache (DRAM_CREDITS), enough to cover the 5 cycles from a
header to the return of its credit at one header every 2 cycles.

A flush of the caches measures the interval between write-backs on the
scheduler port with dram_req_ready held high. The figures before and after
this write-back path are given in the following table (the project's own
measurement at commit 95dc06a, and the fills run's at commit 1c81469).

===============================================  ===========  ===========
Flush                                            Before       After
===============================================  ===========  ===========
One bank, 256 dirty lines                        11.96        2.00
Four banks, 64 dirty lines each, on the port     9.00         2.00
Root, 256 dirty lines                            9.00         2.00
===============================================  ===========  ===========

Synthesis of the bank at commit bc4df12 gives 72,993 cells, 14,759 of them
registers and 10,658 um2 of cell area, against 70,129, 13,644 and 10,095 um2
at commit 457ed31, and its estimate of the layout meets the clock with 3 ps
to spare (1 ps before). The bank's outline at 62% would then exceed its area
limit, so it is held at the limit and the bank is placed at 63.5%
(section 8). An earlier form with three full victim entries, each corrected
a beat at a time and read through three 6:1 beat selections, gave 76,316
cells and did not route in the outline (run wb-1).

The fills run of the testbench checks the target. It flushes 64 dirty lines
of bank 1 and then 32 of each bank, and times each flush from its first
write-back to its last (writeback_interval_cycles). It measures 12.00 and
9.00 cycles on the RTL of commit 457ed31, where it fails, and 2.00 and 2.00
at commit bc4df12. It then makes all 256 root lines dirty with the banks
clean, times the root's flush the same way and fails above 2 cycles
(2.00 at commit 1c81469).

The fills run then times a cache whose reads miss one after another, with
each read presented on consecutive cycles and DRAM answering 2 cycles after
taking it. Bank 0 first fills its free ways from 256 lines, and after a write
to each of them reads 256 other lines of the same sets, each pushing out a
dirty line, then the first 256 again over the clean lines. The root fills its
free ways from 256 root lines after a flush and then takes 256 more over the
clean lines. The run fails above 2 cycles between fills, and above 4 between
fills and between write-backs where every fill pushes out a dirty line.

The following table gives the figures of commit c7d8e6d, on which the run
fails.

================================  ==========  =========
Figure                            Measured    Bound
================================  ==========  =========
stream_fill_interval_cycles       2.96        2.0
dirty_evict_fill_interval_cycles  5.64        4.0
evict_fill_interval_cycles        5.65        2.0
root_stream_fill_interval_cycles  3.00        2.0
root_evict_fill_interval_cycles   5.00        2.0
================================  ==========  =========

The rate is set by the macro cycles of the read station, since every macro of
a cache takes one set address a cycle. A lookup takes one cycle, and an
install two, because it reads the set's check word at its pick and writes the
line from edge 9, in a cycle in which nothing is picked. A fill over a line
adds its eviction pass and the cycle in which the victim's invalid tag word
drains from the write buffer. A fill therefore takes 3 macro cycles into a
free way and 5 over a line (the Kintamani-TTC Design Review, finding R53,
open). A bank whose every fill evicts a dirty line, with reads of one bank's
sets, also measures a fill and a write-back every 5.65 cycles in the mixed
case of the run, which prints that figure and does not judge it.

The eviction's cycles can be saved, but the install's cannot. A bank lookup
that reads all eight data macros can read out its own victim at the
allocate station, and a way whose victim has been read out can be masked
from hits until the install overwrites its tag word, so that no invalid tag
word is written. A clean root victim needs no eviction pass where no write
of its set is buffered. With both, the fills run measured 3.51 cycles for a
bank's fill and dirty write-back, within its bound of 4, 3.61 over clean
lines and 3.00 in the root over clean lines (run int-11). Every fill still
takes three cycles of the set's check macro, which has one port and no
write mask: the lookup's read, and the install's read and write. A fill
every 2 cycles would need an install that does not read the check word,
which means keeping the check word of each miss in flight in registers,
256 bits for each of up to 16 misses in flight in that run, for which the
bank's limit of 100,000 cells leaves no room beside its 95,354 placed
cells. The change was taken out again, because its bank, with 2.3% more
cells in its held outline, did not close its layout (run int-11).

5 Ordering
==========

These rules make each read return the tags of all earlier writes to its line,
in request order. They were checked in the two protocol models (section 12)
before the root and bank RTL was written, and the decisions that the models
needed are given in section 5.2.

1. Requests to one leaf line are kept in acceptance order at every station:
   ingress, root, crossbar, bank, miss entries and replays.
2. A root bit of 0 means that the leaf line holds no set tag. A bit of 1 may
   be stale.
3. The root decides each request from its root bit as in section 3.2. The bit
   is set through the root's write path, and a younger lookup of the same
   root set sees it through the bypass.
4. A bank hit reads or merges. A request to a line with a busy miss entry
   joins it and is replayed in order after the fill. The entry stays busy
   until its last replay has passed the allocate station, and any request
   to that line reaching the allocate station before then joins it. An
   entry with nothing to replay stays busy until its install has passed the
   allocate station.
5. A valid victim is read out and checked for all-zero data when its miss
   entry is allocated. A dirty victim is always written back. An all-zero
   victim sends clear(L, s) to the root. A clear that finds the bank's clear
   queue full is dropped, which leaves a stale 1.
6. Clears have priority into the root pipeline and are decided at the root's
   decision station, in root order with the requests. With c the bank's
   current forward count, a clear is taken only when its root line is present
   without a busy miss entry, c - s is at most 32 (modulo 256), no set-write
   to L was forwarded in (s, c], the bit is 1 and its column is correctable.
   Otherwise it is dropped. A taken clear writes the bit through the root's
   write path.
7. The DRAM port keeps each cache's requests for one line in order, so a
   write-back always reaches the scheduler before a later refill of the same
   line. The scheduler must perform requests to one address in acceptance
   order.
8. A write is acknowledged once it is ordered: at the root when it is dropped,
   and at the bank when it hits, joins a miss entry or allocates one.
9. A read of an uncorrectable column is answered with error = 1 and counted.
   A write into it is merged into the raw bits and rewritten with check bits 0
   and 1 inverted, so the column stays uncorrectable. A victim with an
   uncorrectable column, or in a bank set flagged as lost (section 4.1), is
   never taken as all-zero. A root bit in an uncorrectable column is taken
   as 1, and an uncorrectable root column is written back as all ones, which
   rule 2 allows. A leaf write-back carries no poison, so the error flag of a
   leaf column is lost at that point and only the counter keeps it.

5.1 Admission control
---------------------

A cache never stalls a request after it has been admitted. A lookup enters the
macro read station only while each of the following outnumbers the lookups
between that station and the allocate station:

- the free miss entries,
- the unreserved ways of its set,
- the free places for joined requests.

Otherwise the lookup waits ahead of the read station, where fills, write
buffer drains and replays pass it. A bank and the root each have 16 places
for joined requests, shared by all their miss entries. Replays and fill
passes are not counted, because they never join or allocate.

The free counts are registered, so an allocation shows in them from the next
cycle. The bank counts the lookups at edges 7, 8 and 9 and requires each
free count to exceed that number. The root counts the lookups at its read
and decision stations and requires the free entries and places to exceed
that number plus one. A bank write that cannot merge into a buffered write,
an older replay in the stations or the write at edge 10 also needs a write
buffer entry that no operation in the stations has claimed. A write admitted
as a merge into a buffered entry finds that entry still there at edge 10,
because the entry does not drain while the write is in the stations
(section 4.2). A lookup write in
the stations is no merge target, because it may join a miss entry and write
nothing. Counted as one, it let a replayed write behind it go without an
entry, and the bank reached a third buffered write (finding R26, section
12). The bank's waits behind writes and tag changes of the
same set are given in section 4.2.

The read station picks its operation from registers and reads the macros
before the admission checks are known. An operation that fails them sits out
the next cycle, which goes to a write buffer drain when one is waiting.

5.2 Decisions from the models
-----------------------------

The protocol models settled the points below (Kintamani-TTC Protocol Models,
section 5). The RTL keeps them as stated.

1. The allocate station is the station after way select (edge 9).
2. Every miss uses a place for the allocating request as well as an entry
   and a way. The bank keeps the allocating request in its entry instead, so
   its places hold joined requests only.
3. The read station takes a waiting replay ahead of an admitted lookup, but
   the order is free. A lookup of a set is admitted again two cycles after
   an install has passed the allocate station, a cycle before the entry's
   first replay is ready, and a lookup also passes a replay that sits out a
   cycle. An entry is released only after its last replay has passed the
   allocate station. Only replays and buffered writes count as merge
   targets, and with that rule the pipeline model holds for either order
   (finding R26).
4. The sequence number s of a clear is that of the last lookup that the bank
   ordered, to any line. A joined lookup counts as ordered when it joins.
5. Sequence numbers are compared modulo 256. This is correct only while
   fewer than 256 forwards to a bank pass between the ordering of s and the
   clear's decision, so a clear must not wait longer than that, and the
   reach check comes before the history search.
6. A root replay decides from the current root bit, as a new request does.
7. A zero install is clean, and the zero_fill write that caused it merges
   into it at once and makes it dirty, so a zero-installed line is always
   written back.
8. No station after the read station stalls. A lookup that would reach the
   allocate station without the entry, way or place that it needs is ruled
   out by admission.

The root does not let a way reserved by a miss entry hit, since its line is
being evicted. The bank writes the victim's tag invalid in the eviction pass
instead. A reserved way keeps hitting until that pass, which reads every
write made to it before, and the set's other operations are held back until
the pass has drained (section 4.2).

6 Hit pipeline
==============

A root-and-leaf hit passes the stations below, 11 edges after the ingress
register against a limit of 12. The spare edge may be spent on a crossbar
repeater or a tag-correction stage. All banks use the same stations, so the
top wires to the farthest bank set the budget (section 10).

======  =====  ================================================================
Edge    Level  Station
======  =====  ================================================================
0       top    ingress register
1       root   root input register
2       root   root macros read
3       root   tag compare within one bit of the code word, newest columns of
               the set from the write buffer, way and column select, full
               words kept for a write
4       root   SEC-DED of the selected column, root bit corrected on its own,
               decision, root output register
5       bank   bank input register, across the north band
6       bank   bank macros read
7       bank   tag syndromes, column select and column syndromes for each way,
               full words kept for a write
8       bank   tag correction and compare, way select
9       bank   allocate station, newest words from the write buffer,
               correction, nibble select, bank output register
10      top    response arrival register, across the north band
11      top    response register, reorder buffer write in parallel
======  =====  ================================================================

A bank write hit leaves the read path after edge 9. Its nibble is merged into
the word and the check byte updated in a bank station at edge 10, from which
it enters the write buffer. Reads do not pass this station. A response that
is not for the head of the reorder buffer waits there after edge 11 until
the responses ahead of it have left.

There is no register between the root output register and the bank input
register. The root and bank input queues are bypassed when empty. A hit reads
the four tag macros, the four data macros of the addressed half and the check
macro. The other half is enabled only for fills and evictions.

Each bank can start one lookup a cycle, so hits spread over the banks sustain
one request a cycle. The root sees all requests. Its write path drains in
cycles without a lookup, so a stream of set-writes or clears into one root set
can take a cycle from the lookups when its buffer is full.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks and modes are listed in the following table, and all files use
these names.

========  ===========================  =========  =========
Name      Kind                         func       shift
========  ===========================  =========  =========
clk       core clock                   833.3 ps   10 ns
cfg_clk   register port clock          4 ns       10 ns
func      mode, scan_en = 0
shift     mode, scan_en = 1
========  ===========================  =========  =========

cfg_clk is asynchronous to clk. The only crossings are those of the register
port, each through a two-stage synchronizer (ttc_sync) on a level. The macros'
clock pins are taken from an earlier tap of the clock tree, about 40 ps ahead
of the registers that drive them, to cover most of the macros' 50 ps hold
requirement.

7.2 Resets
----------

Both resets are asynchronous inputs, active low, and synchronous inside,
because the ASAP7 scan flip-flop has no asynchronous reset. rst_n passes a
two-stage synchronizer (ttc_reset_sync) in clk and then a distribution
pipeline of registers to each unit and partition. cfg_rst_n passes a two-stage
synchronizer in cfg_clk. No flip-flop may see the core reset more than four
registers after its synchronizer.

Port registers carry no reset. Each loads from its port in every cycle, and
what it holds during a reset is ignored: its valid bit is combined with a
ready or a state that is reset, or its sender is a unit in reset. The reset
lengths below therefore need no term for them.

The minimum length of each reset is the time that the reset takes to reach
every flip-flop that it clears from an unknown start state, where the
synchronizer and distribution registers themselves hold unknown values, plus
one edge with every flip-flop in reset. The terms are given in the following
table.

==================================================  ========  ==========
Term                                                rst_n     cfg_rst_n
==================================================  ========  ==========
First synchronizer stage misses the falling edge    1         1
Two synchronizer stages                             2         2
Distribution registers                              4         0
One edge with every flip-flop in reset              1         1
Minimum length in its own clock                     8 clk     4 cfg_clk
==================================================  ========  ==========

The distribution registers are a trunk register, which carries the reset
from the west edge along the north band, two registers for each destination,
the second placed beside the logic that it resets, and the partition's edge
register. A top unit is therefore reset 3 registers after the synchronizer
and a partition 4, and every unit or partition of one level leaves reset in
the same cycle. The clk and cfg_clk edges at which the ports enter and leave
reset are given in the Kintamani-TTC Interface, section 6.

From a random start the synchronizer and distribution registers hold random
values too. While rst_n is low, they can give a unit a low pulse on its
reset before the units that send to it have been reset. Six registers stand
ahead of a partition's units and five ahead of a top unit's, so such a pulse
lasts at most five edges, while the shortest core reset holds every unit's
reset low for at least seven. The simulation assertions that wait for
their unit's reset, one_input in the write-back stations (at most one input
valid), no_third_entry in the bank's write buffer (no new entry meets a
full buffer that does not drain) and mark_before_response in the ingress
unit (section 3.1), therefore start only after that reset has been seen low
at six edges in a row (commits dc91a95 and 877544b). They are not
synthesized.

A core reset must also be seen by the register port's cfg_clk side. That side
learns of it only when the done level of the handshake falls, which reaches it
through a two-stage synchronizer. The done level stays low at least as long as
the core reset, and it is seen within 3 cfg_clk cycles, counting a missed
first sample. rst_n must therefore last at least 8 clk cycles and at least 3
cfg_clk cycles, whichever is longer (12 ns in mode func, which the testbench
applies as 15 clk cycles). cfg_rst_n must last
at least 4 cfg_clk cycles (16 ns in mode func), which also covers the 4 clk
cycles that the clk side needs to see the request level fall and drop its
done level.

7.3 Reset of one domain
-----------------------

A core reset alone (rst_n) clears the registers, caches and queues of the clk
domain:

- the cached lines and the requests in flight are lost, and no response or
  acknowledge is given for a request accepted before the reset,
- CONTROL.enable is cleared, LEAF_BASE, ROOT_BASE, ECC_INJECT and the ECC
  counters are cleared,
- the feedthrough drops the transfers that it holds and those that arrive
  while the reset lasts,
- after the reset each cache writes all 64 tag sets invalid and then raises
  init_done.

Because dirty lines are lost, the tables in DRAM no longer match the tags of
the data, and software must clear both tables before it enables the block
again. The DRAM scheduler is reset with the core. At the register port, an
access whose master holds csr_req high through the reset is performed once
more after it and acknowledged (the Kintamani-TTC Interface, section 5).

A register port reset alone (cfg_rst_n) returns the cfg_clk side to idle with
csr_ack low. An access whose request had already reached the clk domain has
taken effect. One whose request had not is performed once or not at all. If
csr_req is still high when the reset ends, the access is performed once more
and acknowledged, so a register port reset alone completes the access once
more or leaves the port idle. The registers, the caches and the traffic are
not affected.

Both resets together leave the block as after a core reset. Their order of
release is free.

7.4 Initialization, enable and flush
------------------------------------

After rst_n each cache writes all tag sets invalid and raises init_done.
Requests are accepted once STATUS.init_done and CONTROL.enable are both set.

When CONTROL.enable goes from 1 to 0, acceptance stops within 4 cycles, the
requests in flight finish, and all caches are then flushed. Dirty lines are
written back and all lines are invalidated. STATUS.init_done reads 0 from the
write that clears enable until the flush has ended. A flush follows each
change of enable from 1 to 0, even when enable is set again before the flush
starts, and requests are accepted again only after it.

The top takes the block as idle once every unit and partition has reported
idle for 12 consecutive cycles at the register port, and the count restarts at
the write that clears enable. The window covers a clear or a write-back beat
in transit between two units, the requests accepted after enable was cleared
and the link registers of section 3.5. The top then pulses ctl_flush. The
flush lasts at least 13 cycles and ends when every init_done is high and the
DRAM port reports idle through as many link registers, so every write-back of
the flush has been taken by the scheduler by then. A
cache must drop init_done within 7 cycles of the pulse reaching its port. A
cache drains its write buffer, waits until its miss entries are idle, reads
every set and way, writes back the dirty lines and invalidates every line.

The bases can be written only while CONTROL.enable is 0 and STATUS reads 3,
so the caches never hold lines of a table that has moved. Software clears both
tables before the first enable and after moving a base. The root table must be
cleared so that its bits mean what rule 2 says. The leaf table must be cleared
as well, because a root bit taken as 1 through an uncorrectable root column
makes a bank read a leaf line that was never written. A flush after which
the uncorrectable count of a bank or of the root is not 0 also needs both
tables rebuilt before the next enable, because a line lost to a tag word
error keeps its older copy in DRAM (section 4.1). The order in which
software disables, reads the counts and enables again, and the rule that
keeps the counts intact until then, are given in the Kintamani-TTC
Interface, section 3.

7.5 Scan
--------

Scan chains stay inside one level and one clock domain. Each partition has 4
chains on clk. The top has two chains on clk and one on cfg_clk, and joins
each partition chain to its own top ports. Top chain k for k = 4p + j is chain
j of bank p (p = 0 to 3) or of the root (p = 4), chains 20 and 21 are the
top's clk chains and chain 22 its cfg_clk chain. Chains are stitched by the
layout flow after global placement. Clock gates use the ICG cell behind a
wrapper with its test enable on scan_en.

8 Floorplan
===========

8.1 Partitions
--------------

Each partition is sized for 62% utilization, counting cells and macros over
the core. The layout flow takes the synthesized cell area, adds the area that
the scan flip-flops gain when they are swapped in (0.073 um² each), and uses
the macros' LEF footprints, which are 2.6% larger than their Liberty areas.
All partitions share a core height of 340.2 um (1,260 rows), which brings
the top to about 1.6:1 (section 8.2) and holds the macro columns below with
room for the logic at their ends. Every core has a margin of 1.08 um. The
derivation at C = 4 is given in the following table, from the synthesis of
layout run part-r6 (commit b64b91c, with the bank RTL of commit 73aa67b and
the root RTL of commit fe1a8cb).

====================================  ===========  ===========
Quantity                              ttc_bank     ttc_root
====================================  ===========  ===========
Synthesized cells                     67,704       44,270
Flip-flops                            12,550       11,926
Cell area (um²)                       9,487.1      7,115.4
Scan flip-flop growth (um²)           914.9        869.4
Macro footprints (um²)                14,356.0     14,251.7
Core at 62% (um²)                     39,932       35,865
Core width at 340.2 um (um)           117.40       105.46
Outline (um)                          119.56 x     107.62 x
                                      342.36       342.36
====================================  ===========  ===========

The placed partitions of runs part-r6 and part-r7 have these outlines and
reach 63% (bank) and 64% (root) utilization. The cells average 0.140 um² in
a bank and 0.161 um² in the root, not the 0.11 um² of the plan, so a bank
outline has about a quarter more area than the plan's 106 um by 310 um.

The read station of commit 2f06202 adds 1,024 flip-flops to a bank
(section 4.2). At commit a927b7d the synthesized cell areas are 9,992.7 um²
(bank) and 7,483.4 um² (root), which give cores of 120.15 um and 107.24 um
at 62%, and a top die of 665.3 um by 409.3 um (1.63:1). Rows stop 4.32 um
from the macro sides in a bank, to leave the wires from the pin edges room,
and 2.16 um in the root, whose central column is 12 um narrower.

The write-back path of section 4.4 (commits bc4df12 and 853e46a) brings the
synthesized cell areas to 10,657.8 um² (bank) and 8,029.4 um² (root). At
62% these would give outlines 125.87 um and 112.43 um wide, over the area
limits of 42,100 um² and 37,650 um². The flow therefore holds each outline at
the widest that its limit allows, 122.958 um by 342.36 um (42,096 um²) for a
bank and 109.944 um by 342.36 um (37,640 um²) for the root, and the
partitions are placed at 63.5% and 63.4%.

In a bank the wide macros (33.25 um by 46.8 um) stand in two columns along
the west and east edges, with the west column mirrored so that the macros'
pin edges face the central logic column. Ways 0 and 1 lie in the west column
and ways 2 and 3 in the east. The first half of every way stands in the north
part of its column and the second half in the south part, so that the words
of one half, which the read station selects among the ways, meet on one side
of the check macro. The check macro stands in the middle of the west column
and the tag macros at the north end of the east column. The west column is
5 x 46.8 um tall with four gaps of 1.08 um, 238.3 um in all, and leaves 51 um
above and below it. The east column holds 4 x 46.8 um plus the tag macros
(24 um), so it fits with more room. The central column is about 51 um wide.
The read datapath lies in the central column near the middle of the macro
stack, and the fill and eviction datapath near the south edge.

The root has the bank's height and pin edges, but its macros stand around a
full-width logic band in the middle of the height. With the bank's two
columns, the root's central column was 40.7 um wide between the macros, and
the write buffer's paths to the decision station and to the data macros'
write data took detours there that left the routed root 410 ps short at 62%
(run part-b5). The eight data macros form four corner groups of two, in the
bank's orientations, so that each group's pin edges face the column between
it and its partner group:

- north-west: first halves of ways 0 and 1 (data macros 0 and 2)
- north-east: first halves of ways 2 and 3 (data macros 4 and 6)
- south-west: second halves of ways 0 and 1 (data macros 1 and 3)
- south-east: second halves of ways 2 and 3 (data macros 5 and 7)

The way 0 and way 2 macros stand next to the band. The check macro stands at
the middle of the band's west edge and the four tag macros, stacked, at the
middle of its east edge, since both are read on every lookup. The band is
room for the logic that reads or writes every macro (the read station, the
decision station and the write buffer), and every data macro lies within
96 um of it. The four macros that one read selects among stand on one side
of the band, so the way select of each half can be formed in the column
between them. A strip along the south edge holds the line port's
pins, the fill buffer and the write-back buffer, and a narrow strip along
the north edge holds the north pins. The heights of the root's core are
given in the following table.

========================================  ==========
Quantity                                  Height (um)
========================================  ==========
South strip (line port)                   48.60
South corner groups (2 x 46.8 + 1.08)     94.68
Band, between the groups' halos           94.68
North corner groups (2 x 46.8 + 1.08)     94.68
North strip (north pins)                  5.40
Halos above and below the band            2.16
Core height                               340.20
========================================  ==========

The south strip is about the bank's 51 um end region, which holds the same
buffers. With a 21.6 um strip, global routing overflowed at the south groups
(run part-rf3), and so did a north strip of 16.2 um (run part-rf7). A band
at either end of the height overflowed the column between the macro stacks
(runs part-rf1 and part-rf2). On this floorplan
the routed root reached a worst setup slack of -181.4 ps at SS, against
-408.1 ps with the two columns (runs part-rf4 and part-b5).

A shorter and wider root outline was not taken. The die's height follows
from the tallest partition and the bands, so a root lower than the banks
does not lower the die, and a wider root widens it. At the die height of
409.32 um, the specification's die area limit of 275,000 um² allows a die
at most 671.8 um wide, 6.5 um more than the 665.3 um of the outlines at the
RTL freeze. A root widened by that much would be less than 20 um lower.

Each partition has its lookup, response, clear and control pins on its north
edge, and its line port (mq\_, mf\_) on its south edge, with the clock at the
middle of the north edge. A bank's line port has 552 pins at C = 4.

8.2 Top
-------

The top is a rectangle with its long edges facing the front end (north) and
the scheduler (south). The five partitions stand in one row, B0, B1, root, B2,
B3 from west to east, with plain channels of 10 um between them, which leaves
2 um of the 12 um limit for snapping the outlines to the placement grid. B0
and B1 are mirrored, so that both pairs present the same pin order toward the
root and one bank constraint set holds in all four places. Requests flow down
from the north band and line data up from the south band.

The north band holds the ingress unit over the root, the crossbar, the second
feedthrough stage and, at its west end, the register port. Its busiest cut,
between B1 and the root, carries the lookup broadcast and the returns of two
banks, 212 wires. The south band holds the DRAM port unit under the root, the
line buses to each partition's south edge, the two write-back stations and the
first feedthrough stage. Its busiest cut carries one write-back bus, the fill
data bus and the headers and control wires of two banks, 1,102 wires at C = 8
and 590 at C = 4.

The band heights follow from the lateral wire counts. The M4 and M6 tracks
give 36.46 horizontal tracks per um, of which half is taken for the long
buses, 18.23 wires per um. The north band's 212 wires need 11.6 um, but the
band is 30 um high, because the ingress unit (about 2,300 um² at the
placement density) must stand over the root, and a 20 um band over the root
and its channels holds less (the top placement trials, run 10). Band heights
are rounded up to whole rows (0.27 um), and the die has a margin of 2.16 um
on every side. The die is widened at both ends of the row until it reaches
1.6:1, or by one channel width where the row alone is wide enough, and its
width is rounded up to the 1.728 um grid. The band heights and the die are
derived at C = 4 in the following table from the partition outlines of
section 8.1.

============================================  ===========
Quantity                                      C = 4
============================================  ===========
South band, busiest cut (wires)               590
South band height (um)                        32.40
North band height (um)                        30.24
Partition outline height (um)                 342.36
Bank outline width (um)                       119.56
Root outline width (um)                       107.62
Row width, 4 banks, root, 4 channels (um)     625.85
Die height (um)                               409.32
Space at each end of the row (um)             12.10
Die width (um)                                654.91
Aspect ratio                                  1.60
============================================  ===========

The partition height was raised from 297 um to 340.2 um for this ratio. At
297 um the row of the synthesized partitions alone was wider than 1.6 times
the die height, and the die came to 725.8 um by 356.1 um (2.04:1, the
Kintamani-TTC Design Review, finding R23). Runs 15 and 16 of the top
placement trials used this die with partition views from an earlier
synthesis, 116.9 um and 111.6 um wide, which the widened row ends absorb.
A placement of the top netlist of commit 294be7f on this die, with the
partition views of run 16, reached a worst setup slack of -6.7 ps at the slow
corner, against -481 ps in run 16. Run ttc-views placed the same top RTL
(commit 1d9addd) on the views written from the placed partitions and
reached -270.8 ps on the placement estimate and -68.8 ps on the global
routes. Both are estimates without a clock tree.

The feedthrough pins lie over B2 on both long edges, and each bit's two
stages stand under its pins. A bit that crossed the row unbuffered on M7
over B2 reached 918 ps of slew at sign-off (run so-t1), against the limit of
320 ps, and no row lies over B2. Each bit is therefore led from its south
stage to the channel on the nearer side of B2, up that channel through three
repeaters, and back to its north stage. The repeaters are buffers, so the
feedthrough keeps its two register stages. They stand in windows of rows
16 um high, at steps of about 121 um along the farthest bit (run ttc-p3).
The two channels beside B2 keep their rows at every height for them.
Between the windows, soft placement blockages keep the band logic out of
those rows and leave them to the clock and repair buffers of wires that
pass through the channel. The other channels and the ends of the row have
no rows. The line buses run
east and west in the south band on M4 and M6, and near B2 the feedthrough's
bits join them for at most 63 um, from their stages to the channels. The
clock clk enters at the middle of the north edge, and cfg_clk, rst_n,
cfg_rst_n, the register port and the scan ports at the west edge.

9 Power
=======

The grid of each level is listed in the following table.

===========  ==========================================  =========  ==========
Level        Grid                                        Pins       IR share
===========  ==========================================  =========  ==========
ttc_bank     M1 and M2 rails, M5 straps (also over the   M6 straps  1.0%
             macros, whose supply pins are M4, and
             four times as dense over the tag macros),
             M6 straps
ttc_root     same as ttc_bank                            M6 straps  1.0%
ttc          M8 and M9, M7 only for vias onto the        bumps      1.5%
             partitions' M6 pins
===========  ==========================================  =========  ==========

The static drops of the two levels add, so the 2.5% limit on each rail is
shared out as 1.0% inside each partition and 1.5% at the top, that is 7.0 mV
and 10.5 mV of the 0.7 V typical supply. The top is fed at the sites of a bump
grid with 50 um between bumps of one rail. Each bump is taken as a pad 16 um
across, which joins the M9 strap under it along those 16 um. Drop is computed
with 3 mW for each 64x256 macro and 1 mW for each tag macro, 31 mW of macros
in each partition.

The M9 straps run north and south, 1.6 um wide at a pitch of 10 um, with
the two nets alternating, and every bump sits on the centre line of a strap
of its own net. The M8 straps run east and west across the whole die. Over
the partition row they lie on the partitions' pin rows. The partitions' M6
pins come in pairs, VSS 0.384 um under VDD, one pair every 5.4 um, so a VDD
strap rests on the lower edge of a VDD pin and a VSS strap on the upper
edge of the VSS pin one pair higher, and each covers the stacks of its own
pin row only. Each M8 strap is joined to every M9 strap of its net that it
crosses, beside the partition stack where one stands at the crossing. Each
stack from M9 onto a partition's M6 pin has 12 V6 cuts of 32 nm under an M7
pad of 0.374 x 0.282 um, within the 0.64 um that M7 allows across its
direction. The top's own cells, in the bands and in the two channels beside
B2, are fed through M1 and M2 rails and M5 straps, joined to M8 by stacks of
two V6 cuts at a pitch of 0.078 um. Where the feedthrough repeaters cluster
in the channels, that stack is repeated at the 0.27 um rail pitch, five in
each M8 track, at every M5 strap of the net in the channel.

A tag macro draws 4.4 mW in the drop analysis, two thirds of a data macro's
6.5 mW, on an outline of 14.6 by 6.0 um in the bank and 5.5 by 11.2 um in the
root, under one or two M6 pairs. Its M4 pins are 96 nm wide and carry the
current sideways to the nearest M5 strap, so the tag macros get M5 straps of
0.216 um (four cuts in each V5 via), against 0.12 um at 5.4 um over the
other macros. Their pitch is 1.35 um in the root and 2.7 um in the bank,
whose central column did not route with the root's pitch (runs part-ir1 and
part-b10). The straps take 39% of the M5 tracks over the root's tag macros
and 20% over the bank's. The drop at the tag macros is then 0.81% in the
bank (run part-b14) and 0.36% in the root (run so-r4).

The routed partitions draw far more than the macro figures above, about
101 mW a bank and 85 mW the root in their own sign-off runs, 0.49 W in all
under the top's grid. Sign-off's drop analysis at the top joins each
partition to the grid at one terminal and draws its current at the middle
of each of its pin strips. On a small case that doubles the drop against
the same current drawn along the pins (``make ir-case``, run ir-1). The
project's own analysis (``make ir-spread``) draws each partition's current
along its pins instead, and stands in for sign-off's figure at the top.
Before the M8 straps crossed the partition row, the M9 straps between two
bumped straps, and the partition edges beyond them, were fed sideways
through the partitions' own 0.288 um M6 pins, and the top read 4.23% on VDD
and 6.63% on VSS (run ir-1). With the straps, and a pad at each bump, it
reads 1.38% and 1.46% (run ttc-g3), at the feedthrough repeaters in the
channel beside B2.

10 Budgets
==========

The top port budgets are limits of the specification (the Kintamani-TTC
Integration Notes, section 6). The partition port budgets are derived here.

Every partition port is driven or captured by a register at the partition
edge, and no combinational path crosses a partition boundary. The longest top
wire runs between the root and the farthest bank, B0 or B3. In the north band
the hop from the root output register (edge 4) to the bank input register
(edge 5) passes only the crossbar's decode of fw_valid. From the middle of the
root to the middle of B0 is 51 + 10 + 106 + 10 + 53 = 230 um, and the spread
of the pins along both edges and the drop into the band add about 60 um, so
the wire is about 290 um. Repeated with BUFx4 every 100 to 150 um on M6 at SS,
it is taken at 0.75 ps per um, 218 ps. The crossbar's decode gate adds 20 ps
and the 5% OCV derate 12 ps, so the top needs 250 ps. The fill data bus and
the write-back chain in the south band span the same distance and take the
same figure.

One split of the cycle therefore serves all partition ports, and the bank
budgets hold in all four placements. The split is given in the following
table.

=============================================  ==========
Share of the 833 ps cycle                      ps
=============================================  ==========
Clock uncertainty                              25
Source partition, register to pin              268
Top, pin to pin (250 ps needed)                272
Destination partition, pin to register         268
=============================================  ==========

In the partitions' constraints this gives an external delay of 540 ps on all
inputs and outputs, from the mean clock arrival, for the bank and for the root
alike. The top keeps 22 ps over its need. The minimum input delay is 20 ps,
the fast-corner clock-to-output of the launching register rounded down. In
mode shift it is 0 ps, and the layout flow, which repairs the hold paths of
both modes in one pass, takes 0 ps.

A partition's own 268 ps covers the port register's clock-to-output or setup,
the port buffer and about 150 um of wire repeated at 0.75 ps per um. Every
port of every level must therefore meet exactly one register through buffers
and inverters only, with that register no more than 150 um from its pin. The
floorplan check holds each placed level to this rule, and the exceptions are
listed in the following table with their reasons.

======================  ==========  ============================================
Port                    Level       Reason
======================  ==========  ============================================
clk, cfg_clk            all         clock inputs, driving the clock trees
scan_en                 all         static mode select, distributed as a tree
scan_in, scan_out       all         chain ends, shifted at 100 MHz and traced by
                                    the check's scan chain item
ecc_inject and its      ttc_bank    loaded into the injection registers beside
fields                              the pins through their enables, because a
                                    port register ahead of them left the bank's
                                    global route 1,815 gcell edges short (run
                                    port-p1)
mf_entry[4]             ttc_root    unread, the root has 16 miss entries
csr_wdata[31:30]        ttc         unread, no register holds these bits
fe_rsp_ready,           ttc         ready of an output channel, which must
fe_ack_ready,                       decide in its own cycle whether the output
dram_req_ready                      register holds or loads
======================  ==========  ============================================

The layout draws output port registers to 100 um of their pins and input
port registers next to them, because legalization among the line port's
registers moved some of them up to 37 um further (run port-p1). The root
draws its output port registers to 80 um, because at 100 um legalization
left fw_valid 151 um from its pin (run int-2).

After the first flat run with extracted parasitics across both levels, the
budgets are set once more from the flat slack at each port group of each
instance. The old budget, the new budget and the slack of each instance are
recorded, and the design is then closed flat on the new set.

10.1 Second budget set
----------------------

The budgets were set once more from the first flat timing of the routed
hierarchy (run flat-f1, layouts of commit a927b7d for the partitions and
ab95a6b for the top). Each partition was also timed alone on its own routed
layout against the first set, at SS in mode func, so that the flat slack of a
port group can be split between the partition and the top. A group is the
ports of one prefix and one direction.

For each copy, the top's share of a group is the old external delay plus the
group's slack alone minus its flat slack in that copy, and the worst copy
rules, so that one bank set holds in all four placements. The new external
delay is that share plus half of the group's worst flat slack where the slack
is positive, rounded up to 5 ps, so that the partition and the top keep equal
margins. The root's forwards (fw) reach the banks' lookup registers (lk)
directly, through the crossbar's decode, so on those two groups each side's
share holds the other partition's own delay. There the new delay adds two
thirds of the slack, so that each partition and the top keep one third.
Where the flat slack is negative, the top keeps its measured share
and the partition must recover the whole miss at its cause. The early
figures (20 ps on inputs, 0 on outputs) are unchanged, since every port group
held hold at FF by at least 19.2 ps in flat timing.

The record of every group, with its slack alone, its flat slack in each
copy, the top's share and both budgets, is the Kintamani-TTC Rebudget
Record. The first set above stays as the record of the old budgets, and the
partitions' constraints carry the second set. Timed alone
against the second set (make port-groups on the same layouts), every group
meets its budget except the line port's outputs, which miss by 100.8 ps in
the bank and 93.3 ps in the root, the same as their flat misses. Their port
registers stand far from the south edge (section 8.1), and that is the cause
to fix. There is no further rebudget: a path that misses the second set is
fixed at its cause.

11 Sizes and line width
=======================

C is fixed after the first synthesis to bring the cell counts nearest the
planned sizes. The first synthesis ran on one RTL snapshot (commit 31f10f6)
at the SS corner, at C = 8 and at C = 4. The top was synthesized alone, with
the partitions as black boxes, at C = 8 only. The cell counts, with the
registers among them, are given in the following table.

================================  ==================  ==================
Level                             C = 8               C = 4
================================  ==================  ==================
ttc_bank (plan 50,000)            61,567 (12,342)     58,961 (11,830)
ttc_root (plan 45,000)            54,688 (12,287)     53,424 (11,775)
ttc top alone (plan 30,000)       26,429 (9,139)      not synthesized
================================  ==================  ==================

C = 4 is chosen (commit 2c3342f). It comes nearer the planned sizes, and it
is the only width at which a fill can move every 2 cycles as 8/C requires
(section 4.3). It takes 4% off a bank and 2% off the root, far less than
the third that was expected.

The counts have moved since, through the fill paths and the timing work on
the root and the top. The counts of the RTL placed in the layout runs (the
first four rows) and of the RTL at commit 9557dfb (the last two) are given in
the following table, each with the commit synthesized and the slack that
synthesis estimates for the layout at 833 ps.

================================  ==========  ==================  ==========
Level                             Commit      Cells (registers)   Slack (ps)
================================  ==========  ==================  ==========
ttc_bank, C = 4                   73aa67b     67,704 (12,550)     +5
ttc_root, C = 4                   fe1a8cb     44,270 (11,926)     +6
ttc_root, C = 8                   fe1a8cb     48,160 (12,468)     +4
ttc top alone, C = 4              1d9addd     25,679 (8,897)      +1
ttc_bank, C = 4                   d8c02dc     66,315 (12,550)     +4
ttc_root, C = 4                   9557dfb     46,728 (12,038)     0
================================  ==========  ==================  ==========

The bank grew by 4,980 cells with the install path of section 4.3, which meets
the fill rate, and lost 1,389 again when its writes into a variable field
became loops over fixed positions (commit d8c02dc). The root shrank from
53,424 cells, mostly through clock gates on its history, fill, write-back and
write buffer registers. At C = 8 the root would still be 3,890 cells larger,
so C = 4 stays. The root fix of commit f9a1e15 (section 12) brought the root
to 44,670 cells with an estimated slack of +1.2 ps, and its install path of
commit 9557dfb (section 4.3), which meets the fill rate, to 46,728 cells,
1,728 over the plan. The top was synthesized with the partitions as black
boxes, and the row of commit 1d9addd is the netlist that run ttc-views
placed (section 8.2). After the freeze the RTL of every level changed for
the port rule and the review findings (section 12.1), and the sizes of that
RTL in layout are given in section 11.1.

11.1 Size in layout
-------------------

The planned sizes of the requirements (50,000 cells a bank, 45,000 in the
root, 30,000 at the top, about 275,000 in all) counted logic cells only. The
layout adds cells that synthesis does not make: buffers that timing and slew
repair insert, hold buffers, port buffers and the clock tree. The corrected
size of each level, counted by ``scripts/cell_count.py`` on the placed and
routed DEFs of run int-5 (taps and fill left out), is given in the following
table. The root and the top hold the lost-set flags of finding R20.

==============================  ==========  ==========  ==========
Cells                           ttc_bank    ttc_root    ttc top
==============================  ==========  ==========  ==========
Synthesized                     70,330      46,635      29,886
Registers                       13,644      12,120      10,639
Placed                          79,774      55,001      39,868
Routed                          88,913      69,844      60,155
of which timing and slew        14,824      12,513      5,954
repair
of which hold repair            5,421       11,095      19,588
of which port buffers           662         708         2,356
of which clock tree and gates   792         1,569       1,052
==============================  ==========  ==========  ==========

With four bank copies the block places 413,965 cells and routes 485,651.
The synthesized logic alone is 357,841 cells, against the planned 275,000.
The registers of each level go to the units listed in the following table.
ECC encoders, syndromes and correctors are flattened into the logic by
synthesis and are not counted apart.

===========================  =====================================================
Level                        Registers by unit
===========================  =====================================================
ttc_bank                     read, compare and way-select stations 4,885, miss
                             table 2,959, fill buffers 2,581, write buffer 1,659,
                             write-back 927, input queue 465, clear queue 99,
                             DRAM request 57, ECC counters 12
ttc_root                     forward history 2,851, fill buffers 2,605, write
                             buffer 2,410, miss entries 1,498, stations and
                             lost-set flags 1,456,
                             write-back 888, request queue 344, clear queue 68
ttc top                      DRAM port 4,281, ingress 3,657, feedthrough 1,091,
                             register port 502, crossbar 440, write-back stations
                             514, resets and links 92
===========================  =====================================================

Neither partition is padded nor cut to reach its plan. The registers follow
from the plan's stations, buffers and tables at C = 4, and the hold buffers
from the macros' hold requirement and the port budgets.

12 Verification plan
====================

The specification and a transaction-level reference model come before the
RTL. The reference model keeps the tags of each 16-byte granule as written in
request order, returns for each read the tags of all earlier writes, and
expects responses in request order and each write acknowledged exactly once.

Two Murphi models check the ordering rules of section 5 (Kintamani-TTC
Protocol Models). The message model covers the front end, the root, one
bank, DRAM and the queues between them, at the smallest size at which
requests collide, and treats a message that a state does not expect as an
error. The pipeline model follows one bank set cycle by cycle with its miss
entries, joined requests, write buffer and bypass, admission control, replay,
fill buffer and eviction. Both check ownership, data, order and deadlock,
and both found no error in their last run. Each variant that breaks a rule
gives a counterexample, and each counterexample is a directed testbench case
in tests/cases/, listed in the following table.

=================================  ==========================================
Case                               Rule that the variant broke
=================================  ==========================================
model_clear_after_set_write        clear against a later set-write (rule 6)
model_clear_history_reach          reach of the forward history (rule 6)
model_refill_after_write_back      DRAM order of one cache (rule 7)
model_release_after_last_replay    entry release after the last replay
                                   (rule 4)
model_check_word_merge             one check word for a set (section 4.2)
model_join_places                  admission by joined-request places
                                   (section 5.1)
model_five_lines_one_set           admission by unreserved ways (section 5.1)
model_drain_during_compare         bypass from the macro read on (section 4.2)
model_replay_behind_joined_write   merge targets of a replayed write
                                   (section 5.1)
=================================  ==========================================

The testbench replays every case as a directed case: the two clear cases in
run clears, model_refill_after_write_back in run fills and the others in run
conflict.

The self-checking top-level testbench is written from this specification. The
partitions are tested where they stand, in all four bank copies. Its runs are
listed in the following table.

=============  ================================================================
Run            Content
=============  ================================================================
workload       a marker beat alone on the feedthrough, timed from rrb_in to
               rrb_out, then hits spread over the banks, reads and writes,
               consecutive requests in different banks, printing the
               feedthrough latency, the throughput and the largest hit
               latency, and giving the activity for power, then 128
               set-writes over 16 cached root sets, printing their
               interval, of which more than 2 cycles fails
dram_image     run with seed 2, random root bits in 80 root lines (16 root
               sets of 5), many of them stale, random leaf lines behind some
               set bits and requests to 24 bit positions shared by all those
               lines, single errors at bit positions 0 to 59 over all eight
               root columns and double errors at positions 60 to 63, each
               with exact counts and its write-back checked, 16 root misses
               in a burst with joined requests, 1,500 random requests with
               back-pressure and DRAM latency spread, and a flush while the
               scheduler takes nothing, during which STATUS.init_done must
               stay 0
random         run with seed 1, random traffic, DRAM latency spread,
               back-pressure on all readies, 80 writes sent while no
               acknowledge is taken, of which at least 64 must be accepted,
               and in each bank 160 write hits at one a cycle over eight
               lines of two sets, every written nibble read back afterwards,
               and at the end eight writes to both halves of two lines of
               bank 1 in an order that runs its write buffer full, then in
               every bank eight requests on consecutive cycles in which a
               write is admitted as a merge into an entry that may drain
               first, with 60 random groups of such writes and reads over
               five lines of two sets, and 96 set-writes and reads at one a
               cycle over four root lines of one root set, every written
               nibble and bit read back
clears         zero regions, set-writes and reads in one root line back to
               back, all-zero evictions racing set-writes and root misses, a
               taken clear in every bank after which the line is not read
               from DRAM, 40 rounds in bank 2 with the set-write 30 to 69
               cycles behind the evictions and 0 to 31 hits ahead of it, 64
               set-writes to the four cached root lines of one root set in
               turn, after which all ECC counters must read 0, and at the
               end 16 all-zero evictions over the four banks with 16
               set-writes behind them, after which no evicted line may be
               read from DRAM
conflict       five lines in one bank set, more than 32 misses in one bank,
               two joined requests on each of 24 misses in bank 2, write-hit
               acknowledge latency in banks 2 and 0 beside a set whose ways
               are all reserved (no longer than alone), in bank 0 a fifth
               write to a set whose four misses hold entries 17 to 20
               (acknowledged no sooner than the DRAM latency of 600 cycles)
               and reads at one a cycle that hit other sets beside a write
               waiting 900 cycles in entry 28 (at most 12 cycles each),
               fills and write hits in one set,
               joined writes and reads after a miss, sequential writes to one
               leaf line with the rate printed, and 144 rounds in which a
               write to a line that waits for its replays is sent 36 to 44
               cycles behind the line's miss, with and without a joined
               write to the other half, followed 0 to 3 cycles later by
               write hits to another line of the set and to another set, and
               at the end 34 misses at once in each of banks 0, 2 and 3
fills          back-to-back DRAM returns to bank 3 and to the root, with the
               rates printed, of which more than 2 cycles fails, a flush of
               64 dirty lines of bank 1 and then of 32 in each bank with
               dram_req_ready high, timed on the DRAM port, of which more
               than 2 cycles between bank 1's write-backs fails, a refill
               behind its own write-back, 30 fills
               into bank 0 staggered over sets, so that installs queue and
               the late miss entries use the upper fill buffers, and at the
               end a root line that its set used last, through the fill that
               answered its read, which the next miss of the set must not
               evict
ecc            single and double errors injected into bank and root fills,
               then a read, a write and an eviction after each, an ECC_INJECT
               write with armed 0 while an injection is pending (which must
               leave it armed), an allocating read of a clean column (not
               counted), writes back to back across every column of each
               half after a double error, in every bank a write beside an
               uncorrectable column and then two writes on consecutive
               cycles, each counted once, and reads from the buffer of the
               poisoned column (counted) and of another (not counted),
               double errors in the tag words of
               lines in banks 1 and 2, found by a read and followed by reads
               and writes of the set, of another set and, after a flush, of
               the set again, a tag word error in bank 3 that the flush
               finds, a double error at bank 2's last coded tag bit 22,
               requests for the reserved tag bits 23 and 37 in bank 1 and for
               the reserved root tag bits 15 and 20 (each followed by a
               set-write), which must have no effect, an
               all-zero line of bank 0 fetched again into its lost set,
               evicted and read (no clear, error 1), a single tag word error
               in every way of two sets of each bank, corrected and counted
               with error 0, double errors at bits 3 and 14 of the tag words
               of two dirty root lines, found by a read and followed by zero
               region and forwarded reads of the root set (the first decided
               in the cycle after the finding), a write, reads of
               another root set, a forwarded read of the root set that hits
               alone in its bank and, after a flush, reads that return the
               older root copy with error 0, a root tag word error that the
               flush finds, a corrected single root tag word error whose
               line the flush writes back, marked reads in every
               reorder-buffer entry while 24 writes hold their acknowledge
               slots, then reads of a clean root set in the same entries, a
               loss found by a read that hits another way (exempt) with the
               read behind it (error 1), a loss found by a clear decision, a
               loss found by a write, with the zero fill and the dropped
               clear that it leaves in the leaf table checked in DRAM after
               the flush, reads of a lost root set streaming while
               CONTROL.enable is cleared, a root tag word error taken by a
               clear that clears a bit, a loss found by the replay of a
               read that waited for a root fill, with that read and the one
               that the fill answered exempt, and a double error at every
               pair of neighbouring bits of a root tag word in every way of
               15 root sets, each followed by a read of its line, which must
               miss and return the older copy
csr            all registers, reserved addresses, base writes refused while
               enabled, counter clear by write
enable         disable, flush, move the bases, clear the new tables and
               enable again, after which all tags read 0
reset_core     rst_n alone in mid-traffic, in each cycle of a register
               transfer, at its minimum length, from a random start state,
               then an access in the first cycle after it ends, and a core
               reset while every cache has misses in flight, after which the
               tables are loaded again before enable and the same lines read
reset_cfg      the same for cfg_rst_n
reset_both     both resets together at their minimum lengths
=============  ================================================================

Every run ends with the same checks. In a run that injects no error, all
five ECC counters must read 0. The block is then disabled and flushed, and
once STATUS reads 3 the whole DRAM image is compared with the image that was
loaded and with the reference model by the rules below.

- The root bit of a leaf line that no request touched keeps its loaded value.
- Every leaf line that holds a set tag has its root bit set.
- Wherever a root bit is 1, the leaf line in DRAM equals the model, unless
  the line holds an uncorrectable column.
- No leaf line is written back unless a request touched it.
- A root column that held a double error is all ones after its write-back,
  for the lines that no request touched.

At C = 4, from commit 31f10f6 up to the top changes of commit 294be7f, every
run passed in the simulator except ecc. There a set-write under an
uncorrectable root column took the bit as 1 but left the root line clean, so
the eviction wrote nothing back, and a later read of the leaf line returned
0 where 3 had been written. From commit f9a1e15 such a set-write passes the
root's write path and dirties the line, which is then written back as all
ones, and all twelve runs pass (commit 911995a). They pass as well at commit
9557dfb, with the root's install path of section 4.3, and at commit 51c13c7.
From commit 2a62c4c the feedthrough latency is measured at the start of the
workload run, and run dram_image takes the place of the former run
feedthrough. All twelve runs of the table pass at commit 1a311ac, and again
at commit b45adeb, whose RTL and testbench are the same. The figures that the
runs printed at commit b45adeb, which are those of commit 51c13c7, and at
commit a8a31ce, the RTL of the release, are given in the following table.

=========================  ========  =======  =======  ====================
Figure                     Run       b45adeb  a8a31ce  Target
=========================  ========  =======  =======  ====================
throughput_pct             workload  100      100      100 on hits over the
                                                       banks
hit_latency_cycles         workload  11       11       at most 12
feedthrough_cycles         workload  2        2        exactly 2
set_write_interval_cycles  workload           1.90     at most 2 (run)
fill_interval_cycles       fills     1.96     2.00     2 (8/C), met
Root fill interval         fills     1.91     2.00     2 (8/C), met
sequential_write_pct       conflict  53       53
=========================  ========  =======  =======  ====================

The fill intervals of 2.00 follow from the ready rule of the DRAM port's
return registers (commit d2fa229), which takes back-to-back returns exactly
one every 2 cycles (section 4.3). The set-write interval is printed from
commit e2619d8, and its bound of 2 cycles is the run's own.

The conflict run replays case model_replay_behind_joined_write from commit
df1a542, which also adds the assertion no_third_entry to the bank's write
buffer. A new entry that meets a full buffer not draining in the same cycle
fails it. Each round sends a write W1 that allocates a miss entry for line
L, optionally a joined write to L's other half, and a second write W3 to
W1's nibble of L, then write hits to another line of the set and to another
set. At that commit the run failed in the simulator. In 8 of the 72 rounds
without the joined write, all with W3 sent 40 cycles behind, W3 reached the
read station two cycles after L's install had passed the allocate station,
a cycle before W1's replay was ready, and that replay was then counted as
merging into W3. W3 joined the miss entry instead of writing, and the write
hits took the entries that W1 needed. The assertion failed 16 times, the
write hit to the other line of the set was lost 8 times (tags 4 read where 5
was written), and the mixed check words gave 8 corrected errors in
ECC_COUNT0 with none injected. Sign-off's bench check of the bank failed at
the same commit, where the conflict run stopped at the assertion's first
failure. In the 72 rounds with the joined write, W1's replay was also
counted as merging into W3 (at 39 cycles), but the replay of the joined
write took the cycle that the write hits needed. From commit 74b4a11 only
replays and buffered writes count as merge targets, and all twelve runs pass
in the simulator and in sign-off's bench check of the bank, with the figures
of the b45adeb column unchanged. The lost set flags of section 4.1 and
the tag word injection come with commit 5ab0de8, at which the ecc run's new
steps pass and all twelve runs pass again in the simulator and in sign-off's
bench check of all three levels, with the same figures. The ecc run's cases
of findings R29 and R31 failed on the RTL of commit a2be1a4 and pass from
commit 5733e9e, where all twelve runs pass in the simulator and in
sign-off's bench check of the bank and the top. The root's bench check was
not run again for these changes.

The root's lost-set flags come with commit db0e3a2. The ecc run's four
cases for them (two lost dirty root lines found by reads, one found by the
flush, one corrected root tag word) failed on the RTL of commit 958f9fe,
where the root tag word injection was dropped, and on that RTL with the
injection added but no flag, where the lost leaf line read 0000 with error
0. From commit db0e3a2 they pass, and all twelve runs pass in the simulator
and in sign-off's bench check of the root and the top, with the figures of
the a8a31ce column. The bank's bench check was not run again, because the
bank's RTL did not change.

Seven more ecc cases for the root's flags follow from findings R39 to R47
(commits 0b981dc and 9776dcf). They were run against copies of the RTL
with one fault planted, listed in the following table with the first
failure that the run gave. The ecc run without these cases passed on the
last six copies. The first two copies fail it as well, and the ticket case
alone fails on them. With the cases, all twelve runs pass in the simulator
and in sign-off's bench check of the root and the top.

========================================  =================================
RTL copy                                  First failure of run ecc
========================================  =================================
ra_valid beside fw_valid taken as an      write acknowledged with no write
acknowledge by its ticket                 outstanding
ra_valid beside rr_valid taken as an      write acknowledged with no write
acknowledge by its ticket                 outstanding
mark not cleared when its entry is        read of a clean root set in a
allocated                                 reused entry with error 1
no flag set by a clear decision           read that hits another way after
                                          the clear, error 0
the finding read marked as well           finding read, error 1
no flag for the read decided in the       read behind the finding read,
cycle after the finding                   error 0
no flag set by a replay                   read accepted after the
                                          replayed read's response, error 0
no tag word injection into a clear's      read of a leaf line whose bit
bit write                                 should have fallen back, error 0
========================================  =================================

The leaf-table check of the zero fill fails when the lost line is left in
its bank, and the disable case fails with 18 errors when the reference model
clears its lost sets at the write that clears enable, which shows that reads
accepted after that write were checked.

Until commit 877544b no marked read of the ecc run was a bank hit at the
earliest edge, and the closest response was written 17 cycles after its
mark. From that commit each of the two lost dirty root line cases also sends a forwarded
read of the lost set that hits alone in its bank, whose response is written
five cycles after its mark, and the ingress unit checks the order with the
assertion mark_before_response (section 3.1). On a copy of the RTL with
the mark delayed by extra registers, the ecc run passes with a delay of 4
cycles and fails with 5, at the assertion twice and at the testbench's own
check twice (a read of the lost set with error 0 where 1 is expected),
both in the simulator and in a build like that of sign-off's bench check.
With the earlier testbench the assertion first failed at a delay of 17
cycles.

The root passes a finding of a lost set to the decision of the next cycle,
before its flag is set. No run read the set in that cycle until commit
ac89da2, and a copy of the RTL without that pass passed the ecc run. From
that commit a zero-region read of a cached root line of the lost set goes
directly behind the read that finds the error, and the copy fails with two
reads of error 0. At commit ac89da2 all twelve runs pass in the simulator
and in sign-off's bench check of all three levels, with the figures of the
a8a31ce column.

At commit a8a31ce all twelve runs pass in sign-off's bench check of all
three levels, the root's included, with the figures of the a8a31ce column.
That commit holds every RTL change after the freeze (section 12.1). CI of
commit 6e2ee77, whose RTL differs from it only in the reset gating of the two
simulation assertions of section 7.2, passed all 48 of its checks, among
them the bench at every level and the write-back station check. Sign-off's gate-level
runs of the bank from a random start (seed 2) stopped at the write-back
station's assertion one_input in run so-b2, on the netlist of run int-2 and
before that gating, while the runs from a zero start passed. With the new
gating all 24 gate-level items of the bank pass from every start on the same
netlists (run gs-1).

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the testbench must catch 26 and 14 of them. The catches of
the CI run of commit 183626c, on the frozen RTL of commit fb521eb, are
given in the following table. The whole sign-off runs of the partitions
(so-b1 and so-r1) gave the same catches.

=========  ===========  ============  ==================================
Level      All modules  Control       Result
=========  ===========  ============  ==================================
ttc_bank   26 of 30     19 of 20      both bars met
ttc_root   26 of 30     15 of 20      both bars met
ttc        26 of 30     16 of 20      both bars met
=========  ===========  ============  ==================================

Most survivors change check bits or tag words, which ECC_INJECT could not
reach because it flipped data bits only, or drop a reset with no visible
effect from a start of zeros, or change only the replacement order or the
timing of a drain. ECC_INJECT reaches bank tag words from commit 5ab0de8.
The draws of CI at commits bccf83f and 6e2ee77, on the RTL after the
freeze, catch 27 of 30 over all modules and 17 of 20 in control logic in the
bank, 26 and 17 in the root, and 28 of 30 over all modules at the top (the
README, section 1).

The root's lost-set flags changed the RTL of the root and the top, so both
levels were drawn again by sign-off's mutants check at commits 877544b and
ac89da2, with the same catches at both, which are given in the following
table. The bank's RTL has not changed since commit 6e2ee77, and its draw
was not repeated.

=========  ===========  ============  ==================================
Level      All modules  Control       Result
=========  ===========  ============  ==================================
ttc_root   26 of 30     17 of 20      both bars met
ttc        28 of 30     14 of 20      both bars met
=========  ===========  ============  ==================================

The catches equal those of the CI draws after the freeze. The survivors of
the root's draw change a check bit's error in the write-back's correction,
a tag compare within one bit, the way that a zero-region answer touches in
the replacement order, the write buffer's crowded signal, the clear credit
(held at 1) and two resets, of the miss entries' busy bits and of a held
ECC event. Those of the top's draw change the first tag term of the
reorder-buffer write, a bank's held write-back, its victim-in-flight and
merge-source terms, a miss entry's eviction mark, a fill buffer's done
signal and the root's replacement order at reset.

The root's draw equals that of commit 958f9fe, before the flags, mutant by
mutant, so none of its mutants lies in the logic that commit db0e3a2 added
(the lost flags, the tag word injection and the error marks), and no
survivor of the top's draw lies there either. Twelve mutants were
therefore planted by hand in copies of that logic: the finding held at 0,
the flags' clear at a flush, the pass of a finding to the next decision,
the zero-region and forward terms of a marked read, the exclusion of writes
from the marks, the clear of a reorder-buffer mark at allocation, the
mark's path to the response register, the acknowledge filter of a marked
forward, the register port's second pulse, the wrap of a root tag word
pair and the root's first-pulse register. At commit ac89da2 the ecc run
fails on all twelve in the simulator, on eleven at the testbench's own
checks and on the one that marks forwarded writes at the assertion
mark_before_response alone.

The coverage that sign-off's coverage check measured at the root and the
top at commits 877544b and ac89da2, the same at both, is given in the
following table.

=========  =====================  =====================
Level      Lines                  Branches
=========  =====================  =====================
ttc_root   100% (951 of 951)      99.7% (357 of 358)
ttc        99.9% (2,740 of        99.8% (1,020 of
           2,743)                 1,022)
=========  =====================  =====================

The figures equal those before commit db0e3a2. The branch that no run takes
is the root's wait in its flush drain state, because no run starts a flush
while the root still holds a lookup, a buffered write or a miss. At the top
the low byte of an ECC counter never carries into the high byte, which
takes 256 events.

On the RTL of commit f31de08 the bank's draw caught 25 of 30 mutants over all
modules, one short of the bar. Two survivors changed admission control in a
single deep miss entry. One let the head of the input queue overlook the way
reserved by entry 17, and the other made a new arrival count the way of entry
28 in every set. No case of the conflict run checked admission while those
entries were busy. From commit fc66f1c it has two more cases in bank 0. In
the first, 17 misses hold entries 0 to 16 while writes to four lines of one
set take entries 17 to 20, and a write to a fifth line of the set must not be
acknowledged within the DRAM latency of 600 cycles. In the second, a write
waits 900 cycles in entry 28 while reads that hit other sets go at one a
cycle, and each must be answered within 12 cycles. Each case fails with its
mutant planted in a copy of the RTL and passes on the real RTL. With them the
draw catches 27 of 30 over all modules and 17 of 20 in control logic (sign-
off's mutants check of commit fc66f1c), and the bench checks of the bank and
the top pass.

The three remaining survivors cannot be told apart at the ports, so they stay
listed. The clear queue's sequence register takes a wrong bit 5 only in the
cycles after a clear has left, and the crossbar reads it only with cl_valid.
The header register of the miss table, without its reset, is cleared by the
second cycle of a core reset, which lasts at least 8 cycles (section 7.2).
The check bit repair of a write hit differs only for a stored error in a
check bit. ECC_INJECT inverts data bits alone, and every data bit has a
syndrome of weight 3 or more, which the changed count never takes for 1.

The draws of the root and the top at commit f6975b2, on the RTL of commit
ac89da2, gave the catches of the second table above again (sign-off's
mutants check, runs mut-root and mut-top). Each of their 15 survivors was
then worked through against the ports. Five change an outcome at the ports
that this specification or the Kintamani-TTC Interface fixes, and commits
19d7ee2 and e9964c0 add the first five cases in the following table for
them. Two more, bank 1's merge term in the second station alone and the
clear credit, were left without a case at first, and commits ebfda57 and
749fe7b add the last two cases for them. Each case fails on a copy of the
RTL with its survivor planted by hand, built without the simulation
assertions as sign-off's mutants check builds it, and passes on the real
RTL.

========  ===========================  ======================  ======================
Level     Survivor                     Case (run)              First failure with the
                                                               survivor planted
========  ===========================  ======================  ======================
ttc_root  tag compare of way 2 takes   double error at every   read of the lost line
          a word that differs from     pair of neighbouring    answered with the
          the dirty code word in bits  root tag word bits, in  bank's tags 4, not the
          6 and 7 alone as a match     every way (ecc)         older copy's 0000
ttc_root  write buffer's crowded       64 set-writes to the    ECC_COUNT4 reads 1
          signal takes a new word for  four cached root lines  after the writes
          a merge and a merge for a    of one root set in
          new word                     turn (clears)
ttc_root  a fill that answers a read   last use of a root set  root line 38FC, the
          touches way 0 or 1 in the    kept through the next   set's last use, is
          replacement order in place   miss (fills)            fetched again
          of way 2 or 3
ttc       bank 3 never sends the DRAM  34 misses at once in    25 reads never
          read of miss entry 25        each of banks 0, 2 and  answered
                                       3 (conflict)
ttc       bank 1 takes an idle         160 write hits at one   reads of written
          station or a lookup write,   a cycle over two sets   nibbles with old tags
          and no replayed write, as a  of each bank (random)   or error 1, with the
          merge target                                         term planted in all
                                                               three stations
ttc       bank 1 takes an idle second  eight writes to two     read of a written
          station or a lookup write    lines of bank 1 in an   nibble of line 0C4155
          there, and no replayed       order that runs the     with error 1, and
          write, as a merge target     write buffer full       ECC_COUNT1 counts an
          for the head of its input    (random)                uncorrectable error
          queue
ttc_root  clear credit held at 1       16 all-zero evictions   leaf line 631EE3 read
                                       over the four banks     from DRAM again after
                                       with 16 set-writes      its clear was lost
                                       behind them (clears)
ttc_root  write-back correction of     single error at bit 39  ECC_COUNT4 reads 0
          column 7 takes a single      of column 7 of root     corrected and 1
          error at bit 39 for a        line 1F12, read and     uncorrectable after
          double error                 set-written only in     the write-back, and
                                       other columns, then     column 7 is written
                                       pushed out (ecc)        back as all ones
========  ===========================  ======================  ======================

The first case follows the claim of section 4.1 that the compare without
correction gives the result of the corrected compare for every word. With
the planted compare a set-write leaves its line in a way whose tag word is
uncorrectable, and the next read hits that way instead of fetching the
older copy. In the second, a set-write to a third way of the set enters a
full buffer whose two entries cannot drain while that set is read, so one
of them is overwritten, and a later read counts a corrected error although
none was injected. The third case rests on the pseudo-LRU replacement of
section 4, under which the line that a set used last is never the next
victim. A read that misses the root is decided when its root line has been
fetched (Kintamani-TTC Interface, section 5), so the fill that answers it
is that line's last use. The fourth needs 26 misses outstanding in bank 3,
which no run had sent. The fifth was planted in the
merge term of all three stations after the read station, for both the
queue head and a new arrival. It then admits a write hit without a free
write buffer slot, so that the write overwrites a buffered word, and with
the simulation assertions built in the run stops at the assertion
no_third_entry. The drawn mutant changes the term of the second station
alone, for the head of the input queue, which the write hit stream does
not catch.

The second station keeps the fields of the last operation that passed it,
so while it is idle the drawn term still matches a write whose buffer entry
has drained. The sixth case (commit ebfda57) sends eight writes to lines B
and A of bank 1, in sets 21 and 20, back to back, in the order B0 A1 B1 A1
B0 A1 B0 B0 by line and half. The input queue holds them, the second A1
merges into the first, and that entry drains while B1 stays buffered. With
the survivor planted the third A1 is then admitted through the idle second
station and the third B0 through the second B0 in that station, neither
with a free slot, and a third entry meets the full buffer while a write of
B's set holds back its drain. The case was found by random write streams
over two lines of bank 1 with the simulation assertions built in, where
no_third_entry fired, and then cut down to these eight writes.

The seventh case (commit 749fe7b) answers the clear credit held at 1. The
crossbar's credit count then grows by one in every cycle without a clear
and wraps, so it sends its clears back to back. Set 56 of every bank holds
four clean all-zero lines whose root bits are stale 1s, each in a root line
of its own, and four writes to each of these bank sets push them all out,
while 16 set-writes into other cached root lines follow at once. These keep
the root's write buffer crowded, so a drain is needed and the decision station
takes no clear for up to three cycles in a row. The credits then hold the
crossbar back on the real RTL, and all 16 clears are taken. With the
credit held at 1 a third clear reaches the full two-entry clear queue and
is lost, and the next read of its line fetches it from DRAM. The root tags
of these lines (C6 and C7) lie apart from the zero regions that the run
reads earlier, because a cached copy of such a root line would answer the
reads of the zero lines, and no line would reach its bank.

At commit 19d7ee2 the cases stood inside their runs. The root's draw then
lost its catch of a replay way term of the root's miss table (mutant 98),
which the conflict run had caught before, because the preloading of the
new case drew values from the random sequence of the traffic after it, and
its misses changed the state that this traffic met. Commit e9964c0
therefore puts every case at the end of its run, after the traffic that the
earlier draws saw.

With the cases the twelve runs simulate 256 us in all, 17 us more than
before, of which the sweep of root tag word pairs takes 11 us. In
sign-off's bench checks at commit e9964c0 they took 39.2 s together at the
root (run root.bench2) and 36.1 s at the top (run top.bench2), while other
jobs kept the machine loaded, close to the 40 s that sign-off allows.

The sixth and seventh cases add about 1 us of simulated time, 350 cycles
to run random and 920 to run clears. In sign-off's bench checks at commit
749fe7b all twelve runs pass at every level, with the figures of the
a8a31ce column, and take 36.6 s together at the root (run ttc_root.bench),
35.8 s at the top (run ttc.bench) and 30.5 s at the bank (run
ttc_bank.bench), again beside other jobs.

The draws at commit e9964c0, on the same RTL, give the catches in the
following table, beside those before the cases.

=========  ==============  ==============  ======================================
Level      Before          After           Runs
=========  ==============  ==============  ======================================
ttc_root   26 of 30,       29 of 30,       mut-root at f6975b2, mut-root3 at
           17 of 20        17 of 20        e9964c0
ttc        28 of 30,       28 of 30,       mut-top at f6975b2, mut-top2 at
           14 of 20        15 of 20        e9964c0
=========  ==============  ==============  ======================================

The bank's RTL is unchanged, but its bench check and draw run the same
testbench. At commit e9964c0 the bank's bench check passes (run bank.bench)
and its draw catches 27 of 30 over all modules and 17 of 20 in control
logic (run mut-bank), as before the cases, with the three survivors over
all modules given above.

The draws of the root and the top at commit 749fe7b, on the same RTL,
catch the clear credit (by run clears) and bank 1's merge term (by run
random) as well. The bank's draw at that commit (run mut-bank2) equals
that of run mut-bank mutant by mutant. The catches of the root and the top
are given in the following table.

=========  ==============  ==============  ======================================
Level      e9964c0         749fe7b         Runs
=========  ==============  ==============  ======================================
ttc_root   29 of 30,       29 of 30,       mut-root3 at e9964c0, mut-root5 at
           17 of 20        18 of 20        749fe7b
ttc        28 of 30,       28 of 30,       mut-top2 at e9964c0, mut-top3 at
           15 of 20        16 of 20        749fe7b
=========  ==============  ==============  ======================================

The survivors that remain are listed in the following table with the
reason why no case catches them. None of them changes an outcome that this
specification or the Kintamani-TTC Interface fixes at the ports.

========  ===========================  ==============================================
Level     Survivor                     Reason
========  ===========================  ==============================================
ttc_root  write-back correction of     Only a stored error in a check bit reaches
          lane 2 takes a check bit     it. ECC_INJECT inverts data bits alone, as
          error as a double error      for the bank's check bit repair above.
ttc_root  reset of a miss entry's      The allocation that sets the bit needs the
          busy bit                     decision station, which the reset clears at
                                       its first edge, so the bit is cleared from the
                                       second edge of a core reset.
ttc_bank  a miss entry's installed     The release of an entry clears the bit, and so
          bit not cleared at           does a core reset, so it is already 0 whenever
          allocation                   the entry is allocated again.
ttc_root  the end of a flush does not  A held line has already sent its header, which
          wait for lines held in the   the DRAM port keeps in its queue or line slots
          write-back buffer            until the write issues, and STATUS.init_done
                                       also waits for the port's idle flag.
ttc_root  reset of the held ECC event  The event is held only beside an access event,
                                       whose registers the reset clears at its first
                                       edge, so it is cleared from the second edge.
ttc       bank 3's term in the         Only a second unit answering the same ticket
          reorder-buffer write of      in the same cycle reaches it, and every read
          entry 72 drops bit 0 of the  ticket is answered by exactly one unit.
          tags of the units before it
ttc       bit 0 of bank 1's held       Bits 1 and 0 of every line that bank 1 holds
          write-back line held at 1    are its bank number 01.
ttc       bank 0's eviction pass       The pass then waits until no operation at all
          waits for any operation in   is in those stations. This delays the miss and
          the stations after the read  its fill, but loses nothing, and no port rule
                                       bounds the latency of a miss.
ttc       bank 1's fill done signal    The second beat carries the entry and buffer
          given on both beats          of the first, so it sets the same marks again.
ttc       the root's replacement bits  Every way of a set is allocated, and so
          reset to ones                touched, before the set first needs its
                                       replacement bits, and those touches write all
                                       three bits.
ttc       bank 0 takes no replayed     A write behind a replayed write of the same
          write in the stations as a   line then waits for a free write buffer slot,
          merge target                 which only delays it.
========  ===========================  ==============================================

The fills run prints the root's interval as a plain line, not as a figure.
The root's interval was 2.82 cycles before commit 9557dfb (section 4.3).
Sequential writes to one leaf line are accepted every second cycle, because
no operation of a set enters the read station directly behind a write of
that set (section 4.2).

The project's own scripts cover what sign-off does not measure: partition
utilization, channel widths, the SLVT share at each level, the hit latency and
feedthrough cycles from the testbench figures, a scan shift simulation through
every chain, a short four-state simulation in which no control output is
unknown after reset, the write-back station check, and flat timing across
the hierarchy. The write-back station check (case wb_station_tb in
tests/cases/) runs the station from an all-ones start through a low reset
pulse of five edges and a reset of seven, where its assertion one_input
must stay quiet, and with both inputs valid after the reset, where it must
fire.

The RTL is frozen at commit fb521eb. Every later RTL change needs a reason
from a report, a review finding or a failing test, which its commit message
and the design review or a run record give. Coverage of lines and branches
is measured on every landing from the freeze on, with a bar of 90% at each
level.

12.1 Changes after the freeze
-----------------------------

The RTL changes after the freeze are listed in the following table, with the
sections that specify each one and the testbench runs that cover it. Sections
marked I are those of the Kintamani-TTC Interface. Every change but the
last two is in the RTL of commit a8a31ce, at which all twelve runs
pass (section 12).

The last two, commits db0e3a2 and 877544b, came after release 1.0, and the
second only adds a simulation assertion. They are not an ECO of that
release, whose RTL and layouts stay as they are, and are to be delivered
with the next release. On their RTL the twelve testbench runs, the reset
check and the write-back station check have been run, and the layouts of
run int-5 were built from it. Equivalence with the RTL, coverage and the
mutant draw passed at every level in CI, and flat timing meets setup and
hold at every port group of every copy (run int-5). The paths that it adds
at the top (ra_valid and fw_valid into the ingress unit's mark register,
and the mark on the bypass into the response register) meet setup and hold
at sign-off in the top's partial run of run int-5. Gate-level simulation
passed on this RTL at the root and the top (runs so-r4 and int-6).

=======  ====================================  ===============  =================
Commit   Change                                Sections         Runs
=======  ====================================  ===============  =================
df1a542  Assertion no_third_entry in the       12               conflict, and
         bank's write buffer                                    every run
44f0275  Every bank and root input meets one   7.2, 10, I 4     every run, with
         port register with no reset and no                     enable, fills,
         enable (valid bits, credits,                           reset_core and
         mq_grant, ctl_flush, the root's                        reset_both
         ecc_inject)
d2fa229  DRAM return captured in port          3.4, 4.3, I 2.3  fills, dram_image
         registers at the south edge, with                      and random
         dram_rsp_ready set one return ahead
8a52a80  fe_req, rrb_in and csr inputs meet    3.1, 3.5, I 6    workload, random,
         one port register, the acceptance                      csr, reset_core,
         and ticket are decided after it, and                   reset_cfg and
         the feedthrough drops at its north                     reset_both
         stage what its south stage sampled
         in a reset
74b4a11  Only replays and buffered writes are  5.1, 5.2         conflict
         merge targets (finding R26)
5ab0de8  Lost-set flags in the banks (finding  4.1, I 3         ecc
         R20) and the tag field of ECC_INJECT
1c63393  The bank's ECC injection inputs load  10, I 4          ecc
         the injection registers through
         their enables, an exception of the
         port rule
5733e9e  No victim of a lost set is taken as   4.1, 5, I 3      ecc
         all-zero (finding R29), and a tag
         word pair wraps at bit 22 and
         reserved tag bits are dropped
         (finding R31)
81ae6d7  Lost-set flags clear on the           4.1              ecc
         registered flush request, as the
         flush starts
dc91a95  one_input and no_third_entry start    7.2              every run, and
         after a reset seen low at six edges                    the write-back
         in a row                                               station check
db0e3a2  Lost-set flags in the root (finding   4.1, I 2.2,      ecc
         R20), error marks on ra_valid, and    I 3, I 4, I 5
         root tag word injection by two
         ecc_inject pulses
877544b  Assertion mark_before_response in     3.1, 7.2, 12     ecc, and every run
         the ingress unit
ccdffa4  A bank drain waits while a write of   4.2              random
         the entry's set admitted as a merge
         is at edge 9
87f47dd  A bank write through the write        4.1              ecc
         buffer counts every poisoned column
         of its half
d551a90  Write-back grants ahead into three    3.4, 4.4, 7.4,   fills, dram_image
         line slots, three bank victim         I 3, I 4
         entries, 4 header credits, and the
         flush end waits for the DRAM port
         (finding R48)
95dc06a  Three root write-back entries         4.4, I 4         fills, dram_image
         (finding R48)
42102fa  The bank's victim claims counted in   4.4              fills, every run
         a register
853e46a  The root's write-back claims counted  4.4              fills, every run
         in a register
9240fde  A read waits at the DRAM port only    3.4, 5, I 2.3,   fills, dram_image
         for a granted write-back of its own   I 5
         line
bc4df12  The bank's victim buffer as a load    4.4              fills, ecc, every
         register, corrected whole, and a                       run
         two-entry send queue, with victim
         passes picked 2 cycles apart
794f061  The root's write-back buffer as a     4.4              fills, ecc, every
         load register, corrected whole, and                    run
         a two-entry send queue, with its
         passes issued 2 cycles apart
=======  ====================================  ===============  =================

Commits d551a90 to 794f061 in the table came after commit 877544b. On the
RTL of commit 0b68fe8 the twelve testbench runs pass in sign-off's bench
check of all three levels, and coverage reaches 100% of lines and branches
at the bank, 99.80% and 99.49% at the root and 99.82% and 99.72% at the top
(bar 90%). The draws catch 27 of 30 over all modules and 18 of 20 in control
logic at the bank, 27 of 30 and 18 of 20 at the root and 29 of 30 and 17 of
20 at the top (bars 26 and 14). The root's survivor in the new write-back
buffer, a correction of column 7 that takes a single error at bit 39 for a
double error, has the case of run ecc given above from commit e88d60c: the
sweep of run dram_image places bit 39 in column 3 only and counts its lines
at their reads, while the new case counts the error at the write-back alone.
The other survivors are given in the table of survivors below, but for two:
the bank's miss table that takes an entry with its eviction pending as an
install target, whose drawn entry is not named and which a plant in every
entry fails in run conflict, and the root's front replay register that
reloads its way while held, whose effect at the ports was not worked out.
A third, the root's fill buffer 3 never marked loaded, needs four root fills
held in the fill buffers at once, which no run brings about, and has no case
yet. The layouts, equivalence and gate-level simulation of this RTL are
those of run int-10.

The reasons are given in the Kintamani-TTC Design Review for the findings,
in runs so-b1 and so-t1 for the port registers, in run port-p1 for the
exception of the ECC injection inputs and in run int-2 for the flush request
of the lost-set flags. Commits ccdffa4 and 87f47dd mend faults that the
testbench cases of their rows showed on the RTL before them: an
acknowledged write lost when its merge target drained first, and a write
through the write buffer that counted only its own column. Write registers beside the macros were also tried for
finding R28 (run part-w1), but they were not taken, and the write path keeps
the RTL of the freeze.
