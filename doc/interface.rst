.. =============================================================================
.. interface.rst  Ports, registers and ordering at the boundaries
.. =============================================================================

===========================
Kintamani-TTC Interface
===========================

1 Top ports
===========

The block connects to the memory controller's front end on the north edge, to
the DRAM scheduler on the south edge, and to the register bus and the test
logic on the west edge. The read-return bus of the memory controller passes
through it from south to north. The front-end, DRAM and feedthrough ports are
registered at the port, and each of their valid and data inputs meets
exactly one flip-flop there.
The register port's inputs load flip-flops of their own in every cfg_clk
cycle, and its outputs are driven from flip-flops in cfg_clk.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

=============  ===  ======  =====================================================
Port           Dir  Width   Description
=============  ===  ======  =====================================================
clk            in   1       core clock, 1.2 GHz
rst_n          in   1       core reset, asynchronous, active low
cfg_clk        in   1       register port clock, 250 MHz, asynchronous to clk
cfg_rst_n      in   1       register port reset, asynchronous, active low
scan_en        in   1       scan shift enable, 0 in mode func
scan_in        in   23      scan chain inputs
scan_out       out  23      scan chain outputs
=============  ===  ======  =====================================================

The minimum reset lengths are given in the Kintamani-TTC Specification,
section 7.2. Chain numbering is given in section 7.5 of the same document.

1.2 Front-end ports
-------------------

The front end sends requests and takes read responses and write acknowledges
on three valid/ready channels, listed in the following table.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
fe_req_valid        in   1       request valid
fe_req_ready        out  1       request accepted when valid is also high
fe_req_addr         in   30      line address A of a 64-byte data line
fe_req_id           in   10      request ID, returned with the response or
                                 acknowledge. The block never compares IDs, so
                                 requests in flight may share one.
fe_req_write        in   1       1 for a tag write, 0 for a tag read
fe_req_tags         in   4       tags to write, tag k for bytes 16k to 16k+15
fe_rsp_valid        out  1       read response valid
fe_rsp_ready        in   1       response taken when valid is also high
fe_rsp_id           out  10      ID of the read
fe_rsp_tags         out  4       tags of the line, as fe_req_tags
fe_rsp_error        out  1       the column holding the tags is uncorrectable,
                                 or the bank set or root set is lost
                                 (section 2.2)
fe_ack_valid        out  1       write acknowledge valid
fe_ack_ready        in   1       acknowledge taken when valid is also high
fe_ack_id           out  10      ID of the write
==================  ===  ======  ==================================================

1.3 DRAM port
-------------

The DRAM scheduler takes reads and writes of 512-bit table lines and returns
read data on the valid/ready channels listed in the following table.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
dram_req_valid      out  1       request valid
dram_req_ready      in   1       request accepted when valid is also high
dram_req_write      out  1       1 for a write-back, 0 for a read
dram_req_addr       out  30      DRAM line address of the table line
dram_req_tag        out  8       {cache[2:0], entry[4:0]} of a read
dram_req_data       out  512     line of a write, column c in bits 64c+63 to 64c
dram_rsp_valid      in   1       read data valid
dram_rsp_ready      out  1       read data accepted when valid is also high
dram_rsp_tag        in   8       tag of the read that this data answers
dram_rsp_data       in   512     line read, column c in bits 64c+63 to 64c
==================  ===  ======  ==================================================

The tag of a write has no meaning and must be ignored by the scheduler. A
write has no response. The scheduler may return reads in any order, but it
must perform the requests to one address in the order in which it accepted
them.

1.4 Feedthrough
---------------

The read-return bus passes through the ports listed in the following table.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
rrb_in_valid        in   1       valid from the scheduler (south edge)
rrb_in_data         in   544     data from the scheduler
rrb_out_valid       out  1       valid to the system cache (north edge)
rrb_out_data        out  544     data to the system cache
==================  ===  ======  ==================================================

rrb_out_valid and rrb_out_data in cycle t+2 equal rrb_in_valid and
rrb_in_data in cycle t. The bus has no back-pressure. rrb_out_data is
undefined when rrb_out_valid is 0.

1.5 Register port
-----------------

The register port runs on cfg_clk with the ports listed in the following
table.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
csr_req             in   1       request level
csr_ack             out  1       acknowledge level
csr_write           in   1       1 for a write, 0 for a read
csr_addr            in   6       word address of the register
csr_wdata           in   32      write data
csr_rdata           out  32      read data, valid while csr_ack is high
==================  ===  ======  ==================================================

2 Channel timing
================

2.1 Valid/ready channels
------------------------

A transfer takes place at a rising clk edge at which valid and ready are both
high. Once valid is high, it stays high and the payload stays unchanged until
the transfer. The block keeps this rule on its outputs and relies on it at its
inputs. Ready may rise and fall at any time, and the block's ready outputs
(fe_req_ready, dram_rsp_ready) come from flip-flops and do not depend on valid
in the same cycle.

fe_req_ready is high only while CONTROL.enable and STATUS.init_done are set,
the root has a request credit, and both a reorder-buffer entry and an
acknowledge slot are free. A read takes one of 128 reorder-buffer entries and
a write one of 64 acknowledge slots. An entry is freed when its response is
loaded into the fe_rsp output register. A slot is freed when its ID enters
the four-entry acknowledge queue ahead of the fe_ack output register. The IDs
held there no longer occupy a ticket, so the front end can have up to 129
reads accepted without a response (128 entries and the output register) and
up to 69 writes accepted without an acknowledge (64 slots, 4 queue entries
and the output register). These counts are reached while the front end
keeps fe_rsp_ready or fe_ack_ready low. Because fe_req_ready cannot depend
on fe_req_write, acceptance of both kinds stops while either kind has no
free ticket. CONTROL.enable reaches the ingress unit through registers, so
fe_req_ready can stay high for up to 4 cycles after the write that clears
enable. The requests accepted in that time complete before the flush.

2.2 Responses and acknowledges
------------------------------

Read responses leave fe_rsp in the order in which the reads were accepted.
Every accepted read gets exactly one response and every accepted write exactly
one acknowledge. A write is acknowledged once it is ordered: at the root when
it writes zero tags into a zero region, otherwise at its bank when it hits,
joins a miss entry or allocates one. Acknowledges leave fe_ack in the order in
which they reach the ingress unit, which can differ from the order of
acceptance. Acknowledges that arrive in the same cycle leave in the order
bank 0 to 3, then the root.
The order between a response on fe_rsp and an acknowledge on fe_ack is free.

The front end may release the data write that matches a tag write only after
its acknowledge. A read accepted after that acknowledge returns the new
tags. A read accepted after a write to the same line, but before its
acknowledge, also returns the new tags, because both are kept in acceptance
order inside the block.

fe_rsp_error is 1 when the 64-bit column holding the tags is uncorrectable in
the bank. The tags are then the raw stored bits. It is also 1 for every read
of a lost bank set that the bank answers after the cycle in which the loss
is found, and for every read of a lost root set that the root decides after
that cycle, whether the root answers it or forwards it to a bank (sections
3 and 5, where the rule is given in terms of the ports). The bank sends no
clear from a lost set, so a read of the lost line reaches the bank while the
set is lost, unless its root set is lost as well and its root bit has
fallen back to 0. The root then answers it as a zero region, with error 1
from the root set. An uncorrectable root column is
counted only and gives no error on a response. A read of a zero region
returns 0000. Its error is 1 when its root set is lost and 0 otherwise, also
in a lost bank set.

The block holds responses and acknowledges while the front end keeps their
ready low, and stops accepting requests when no ticket is free. STATUS.idle
stays 0 while a response or acknowledge waits, so the front end must take them
for a disable and flush to complete.

2.3 DRAM channel
----------------

dram_req_addr is {LEAF_BASE[29:23], L} for a leaf line and {ROOT_BASE[29:14],
R} for a root line. The requests of one cache for one line reach the
scheduler in the order in which that cache made them, so a write-back of a
line reaches it before a later read of the same line. A read of another line
can reach it ahead of a write-back that the cache made earlier. Requests of
different caches address different tables and their order is free. Every return is captured in port registers
at the south edge and enters the two-entry holding buffer in the next cycle.
dram_rsp_ready comes from a register and never depends on dram_rsp_valid in
the same cycle. It is set for the next cycle while the buffer's entries after
the current edge (the return that the port registers hand over included),
plus one for a return that may transfer in the current cycle, number fewer
than two, so it falls one return before the buffer is full. Back-to-back returns are then taken one every 2 cycles,
the rate at which fills leave the buffer. A return for a cache that has no fill
credit waits at the head of the buffer and holds the returns behind it, so
the scheduler sees ready low until that cache returns a credit. A return
whose tag names cache 5 to 7 is dropped.

2.4 Register port handshake
---------------------------

The register port uses a four-phase handshake on cfg_clk:

1. The master raises csr_req with csr_write, csr_addr and csr_wdata stable.
2. The block performs the access once in the clk domain and raises csr_ack.
   csr_rdata is valid while csr_ack is high.
3. The master lowers csr_req, and may change the other inputs after that.
4. The block lowers csr_ack. The master may raise csr_req again only after
   csr_ack is low.

The handshake has no fixed latency. csr_req crosses into clk, and the done
level back into cfg_clk, each through a two-stage synchronizer, while address,
write data and read data are held stable. csr_rdata is 0 while csr_ack is
low.

3 Registers
===========

The registers are listed in the following table. csr_addr is a word index.
Reads of other addresses return 0, and writes to them are ignored. The
registers live in the clk domain and are reset by rst_n.

=======  ============  ======  ====================================================
Addr     Name          Access  Fields
=======  ============  ======  ====================================================
0x00     ID            RO      [31:0] 0x54544301
0x01     CONTROL       RW      [0] enable
0x02     STATUS        RO      [0] init_done, [1] idle
0x03     LEAF_BASE     RW      [29:23] leaf table base, other bits read 0
0x04     ROOT_BASE     RW      [29:14] root table base, other bits read 0
0x05     ECC_INJECT    RW      [0] armed, [3:1] cache, [4] double, [7:5] column,
                               [13:8] bit, [14] tag
0x08     ECC_COUNT0    RO      bank 0 counters
0x09     ECC_COUNT1    RO      bank 1 counters
0x0A     ECC_COUNT2    RO      bank 2 counters
0x0B     ECC_COUNT3    RO      bank 3 counters
0x0C     ECC_COUNT4    RO      root counters
=======  ============  ======  ====================================================

All registers reset to 0, except ID. The fields behave as follows.

- CONTROL.enable set allows requests once STATUS.init_done is 1. Clearing it
  stops acceptance, lets the requests in flight finish and then flushes all
  caches (Kintamani-TTC Specification, section 7.4).
- STATUS.init_done is 1 when all caches have finished their initialization or
  flush and no flush is pending. It is 0 from the write that clears enable
  until the flush has ended, and a flush ends only once the scheduler has
  taken every write-back of it. STATUS.idle is 1 when no request, response,
  acknowledge, DRAM request or fill has been in flight anywhere in the block
  for 12 consecutive cycles. The count restarts at the write that clears
  enable.
- LEAF_BASE and ROOT_BASE take a write only while CONTROL.enable is 0 and
  STATUS reads 3. A write at any other time is ignored and the old value
  remains.
- ECC_INJECT armed is set by a write with bit 0 set, and clears itself in
  the cycle after the write, when the request leaves the register port. The
  request reaches the chosen cache 3 cycles after the write. Cache 0 to 3 is
  a bank and 4 the root. Values 5 to 7 are reserved. Arming them clears
  armed and has no other effect. The chosen cache inverts data bit [13:8] of
  column [7:5] after encoding, and bit ([13:8]+1) mod 64 of the same column
  as well when double is set, in the next line that it takes, and then
  disarms. A bank takes the error into the next line that it installs in its
  macros, which can be a fill already waiting in a fill buffer or a zero
  install, so a zero-installed line can carry the error. The root takes it
  into the next fill whose first beat reaches its fill buffer. In a bank, the
  read that allocated the line is answered from the injected line. When it
  reads the injected column, a single error is corrected and counted, and a
  double error gives error 1 and is counted.
- ECC_INJECT tag set sends the error to a tag word instead of a data column.
  The code covers W bits of the tag word, bits 0 to 22 of a bank's 28-bit
  word (W = 23) and bits 0 to 14 of the root's 21-bit word (W = 15). The
  cache inverts bit [13:8] of the tag word, and bit ([13:8]+1) mod W as well
  when double is set, and then disarms. A bank does so in the next line that
  it installs with no request to replay behind the install. An install with
  requests to replay leaves the injection armed, because a replay finds its
  way by the tag compare. The install's own read is answered from the fill
  and counts nothing. The root does so in the tag word of its next root bit
  write (a set-write that sets a bit or writes an uncorrectable column, or a
  clear that clears a bit), which leaves that root line dirty. Bit values W
  to 63 are reserved with tag set. Arming them clears armed and has no other
  effect.
- The root keeps a pending data error and a pending tag word error apart
  (section 5). A pending root tag word error waits for a root bit write
  however long that takes, and neither a flush nor a write of ECC_INJECT
  with armed 0 removes it. Only a core reset does. It cannot be read back,
  because armed clears as the request leaves the register port. A test
  that arms one must therefore follow it with a set-write into a zero
  region before it clears CONTROL.enable, or the first set-write after the
  next enable takes the error into a real root line.
- A bank that finds an uncorrectable tag word, at a lookup, a replay, an
  eviction or a flush read-out, marks the set of that word as lost, since
  the way's line and its dirty bit are unknown and its writes may be gone.
  Every read of a lost set that the bank answers from the next cycle on has
  error 1, with the tags that the bank holds or fetches for it, until a
  flush starts or the core is reset. A flush starts at the ctl_flush pulse
  that follows the clearing of CONTROL.enable, and the marks clear at edge
  2, counting as section 4.5 does. The top sends that pulse only once every
  request accepted before acceptance stopped has been answered, so each of
  those reads, including those accepted in the up to 4 cycles after the
  write that clears enable, has error 1 in a lost set. A loss that the flush
  itself finds marks its set again, and the mark lasts until the next flush.
  Writes to a lost set are taken as usual. The bank takes no victim of a
  lost set as all-zero, so it sends the root no clear from that set and the
  lost line's root bit stays 1 while the mark lasts, unless a root loss
  takes it back to the older copy (below).
- The root marks a root set as lost in the same way, when a lookup, a
  replay or a clear decision finds an uncorrectable tag word in the set, or
  an eviction or flush read-out finds one in its victim. The root line of
  that way is dropped without its write-back, so the set's root bits can
  fall back to the older copy in DRAM, and a leaf line whose bit falls back
  to 0 is then answered as a zero region. Every read of a lost root set that
  the root decides from the next cycle on has error 1, with the tags that
  it returns as usual (0000 for a zero region, the bank's tags for a
  forwarded read), until a flush starts or the core is reset, as for a
  bank. A loss that the flush itself finds marks its set again, and the
  mark lasts until the next flush.
- Writes to a lost root set are taken as usual, on the root bits of the
  older copy, and are not flagged. A set-write to a leaf line whose bit fell
  back to 0 sets the bit and is forwarded with zero_fill, so a bank that no
  longer holds the line installs a zero line in place of its older tags and
  later writes it back. A write of 0000 to such a line is dropped and
  acknowledged at the root, so a bank that still holds the line keeps the
  old tags and writes them back. A loss of a root line can therefore leave
  wrong tags in the leaf table as well as wrong bits in the root table.
- The lost line's copy in DRAM stays older than its acknowledged writes
  after the flush, and a read after the next enable returns that copy with
  error 0. For a lost root line, the leaf lines whose bits fell back to 0
  read 0000, and the leaf lines of that root set can hold the wrong tags
  described above. After the flush the uncorrectable counts are the only
  record of a loss, so software must keep to the following rules.

  1. Software does not write ECC_COUNT0 to ECC_COUNT4 from the write that
     sets CONTROL.enable until it has read them after the next flush.
     Software that must restart a count in between adds up the
     uncorrectable halves of every value that it read since the enable,
     and uses that sum in place of the count below.
  2. After clearing CONTROL.enable, software waits until STATUS reads 3
     before it reads the counts and before it sets CONTROL.enable again.
  3. When the uncorrectable half of any count is not 0, software rebuilds
     both tables from its own record of the tags before it sets
     CONTROL.enable again. A table cannot be rebuilt from the other, since
     both can be wrong.

  ECC_COUNT4[31:16] also counts uncorrectable root columns, which lose no
  tags (rule 9 of the Kintamani-TTC Specification, section 5), so a rebuild
  follows them as well. A mark set by the flush read-out outlasts the
  rebuild and gives error 1 on the reads of its set until one more disable
  and enable.
- ECC_COUNTk holds [15:0] corrected and [31:16] uncorrectable. Each half
  counts the accesses of its cache that corrected at least one column or tag
  word, or that found an uncorrectable one, and saturates at 0xFFFF. Any write
  clears both halves. An event in the same clk cycle as the clearing write is
  counted, so its half reads 1 after the write.

4 Partition ports
=================

Every partition port is driven or captured by a flip-flop at the partition
edge. An input meets its flip-flop with no gate ahead of it, so the partition
acts on ctl_flush, a credit or mq_grant one cycle after the pulse reaches its
port. The root arms an ECC injection a cycle later than that, because it
waits a cycle to tell a single pulse from a pair (section 4.5). The bank's
ecc_inject fields load its injection registers through their enables in the
cycle of the pulse. Flow control across the top uses credits, so no
combinational path crosses a partition boundary. A valid signal marks a transfer in the cycle in
which it is high, and a credit signal returns one credit in each cycle in
which it is high. The credit counts are in the shared package ttc_pkg.

4.1 Credits
-----------

The credited channels are listed in the following table. A credit counter
resets to its full count, and a receiving queue resets empty.

============  ====================  =======  ===========  ==========================
Channel       From, to              Credits  Held by      Returned when
============  ====================  =======  ===========  ==========================
rq\_          ingress, root         8        ingress      the request leaves the
                                                          root input queue
fw\_, lk\_    root, bank b          8 each   root         the request leaves the
                                                          bank input queue
cl\_          bank, crossbar        2        bank         the crossbar passes the
                                                          clear on
cl\_          crossbar, root        2        crossbar     the clear leaves the
                                                          root clear queue
mq\_          cache, DRAM port      4        cache        the header leaves its
                                                          DRAM port queue, a
                                                          write-back header with
                                                          its grant
mf\_          DRAM port, cache      4        DRAM port    the cache picks the
                                                          install that reads the
                                                          buffer
============  ====================  =======  ===========  ==========================

The credit returns rq_credit, lk_credit (as fw_credit), the root's cl_credit
and mf_credit each pass one register at the top. A credit that enters a
partition (fw_credit at the root, cl_credit at a bank, mq_credit at both) also
passes the partition's port register before it is counted. The responses rs\_
and rr\_ and the acknowledges ak\_ and ra\_ have no flow control, because
their ticket was allocated at ingress. A bank's own clear queue drops a new
clear when it is full.

4.2 Root partition
------------------

The ports of ttc_root are listed in the following table.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
clk                 in   1       core clock
rst_n               in   1       synchronized core reset
rq_valid            in   1       request from ingress
rq_write            in   1       write
rq_addr             in   30      line address A
rq_tags             in   4       tags to write
rq_ticket           in   7       ticket
rq_credit           out  1       returns a request credit
fw_valid            out  1       forward to the bank fw_line[1:0]
fw_line             out  23      leaf line L
fw_nibble           out  7       nibble A[6:0]
fw_write            out  1       write
fw_tags             out  4       tags to write
fw_ticket           out  7       ticket
fw_zero_fill        out  1       install a zero line on a miss, without a DRAM read
fw_seq              out  8       forward count of that bank after this forward
fw_credit           in   4       returns a lookup credit of bank b on bit b
rr_valid            out  1       zero-region read response, tags 0000
rr_ticket           out  7       ticket of the read
ra_valid            out  1       acknowledge of a dropped write, or the error
                                 mark of a read
ra_ticket           out  7       ticket of the write or of the marked read
cl_valid            in   1       clear from a bank
cl_bank             in   2       bank of the clear
cl_line             in   23      leaf line L
cl_seq              in   8       sequence s of the clear
cl_credit           out  1       returns a root clear credit
mq_valid            out  1       DRAM request header
mq_write            out  1       write-back
mq_line             out  14      root line R
mq_entry            out  5       miss entry of a read
mq_credit           in   1       returns a header credit
mq_grant            in   1       write-back may send its beats
mq_data_valid       out  1       write-back beat
mq_data             out  64C     write-back beat data
mf_valid            in   1       fill beat for this partition
mf_entry            in   5       miss entry of the fill
mf_data             in   64C     fill beat data
mf_credit           out  1       returns a fill credit
ctl_flush           in   1       flush request
init_done           out  1       initialization or flush finished
idle                out  1       nothing in flight in the partition
ecc_inject          in   1       arm ECC injection, two pulses for a tag word
ecc_inject_double   in   1       double error
ecc_inject_column   in   3       column
ecc_inject_bit      in   6       bit in the column
ecc_corrected       out  1       an access corrected an error
ecc_uncorrectable   out  1       an access found an uncorrectable error
scan_en             in   1       scan shift enable
scan_in             in   4       scan chain inputs
scan_out            out  4       scan chain outputs
==================  ===  ======  ==================================================

The crossbar decodes fw_valid into lk_valid of bank fw_line[1:0] with no
register between the root output register and the bank input register. The
other forward fields go to all banks unchanged, as lk\_ fields of the same
names. The forward count of each bank resets to 0, so the first forward to a
bank after reset carries fw_seq 1. A bank's last ordered sequence number
also resets to 0, and cl_seq carries it.

The root raises ra_valid in the same cycle as rr_valid, or as fw_valid with
a read, to give that read error 1 (a read of a lost root set, section 3).
ra_valid is then no acknowledge, and ra_ticket equals the read's ticket. The
root decides one operation a cycle, and a write is either dropped or
forwarded, so ra_valid beside fw_valid with fw_write high never occurs, and
ra_valid alone is the acknowledge of a dropped write. The top takes
ra_valid as an acknowledge only when rr_valid and fw_valid are both low.
Beside rr_valid it returns error 1 with the zero-region answer, and beside
fw_valid it sets the error mark of the reorder-buffer entry that fw_ticket
names, so the bank's response leaves with error 1 (Kintamani-TTC
Specification, section 3.1). The ticket of a marked read can equal the slot
of a write that is still waiting for its acknowledge, and the mark leaves
that write's acknowledge unchanged.

4.3 Bank partition
------------------

The ports of ttc_bank are listed in the following table. Ports that it shares
with ttc_root by name and meaning (clk, rst_n, the mq\_, mf\_, ctl\_, ecc\_
and scan ports) are not repeated, except where they differ.

==================  ===  ======  ==================================================
Port                Dir  Width   Description
==================  ===  ======  ==================================================
lk_valid            in   1       forwarded request
lk_line             in   23      leaf line L
lk_nibble           in   7       nibble A[6:0]
lk_write            in   1       write
lk_tags             in   4       tags to write
lk_ticket           in   7       ticket
lk_zero_fill        in   1       install a zero line on a miss
lk_seq              in   8       forward count of this bank
lk_credit           out  1       returns a lookup credit
rs_valid            out  1       read response
rs_ticket           out  7       ticket of the read
rs_tags             out  4       tags
rs_error            out  1       the column is uncorrectable, or the set is lost
ak_valid            out  1       write acknowledge
ak_ticket           out  7       ticket of the write
cl_valid            out  1       clear toward the root
cl_line             out  23      leaf line L of an all-zero victim
cl_seq              out  8       sequence s of the last request ordered before it
cl_credit           in   1       returns a clear credit
mq_line             out  23      leaf line L
ecc_inject_tag      in   1       the error goes into a tag word
==================  ===  ======  ==================================================

4.4 Line ports
--------------

A cache sends a read header (mq_valid with mq_write 0) only with a header
credit. The DRAM port makes it a DRAM read tagged {cache, mq_entry}, and later
sends the fill as LINE_BEATS (8/C) beats on consecutive cycles, column 0
first, with mf_valid of that partition and the same mf_entry on every beat.
Each partition has its own copy of mf_entry and mf_data, loaded only with its
own beats. The DRAM port sends a fill only with a fill credit of that cache.

A cache sends a write-back header (mq_write 1) with a header credit, and keeps
the line in its write-back buffer, which holds three lines. The DRAM port
pulses mq_grant once for each write-back header, in the order of the cache's
headers, and the header's credit returns with the grant. Two grants, to any
caches, are at least 2 cycles apart. The cache sends exactly LINE_BEATS beats
of its oldest granted line on consecutive cycles with mq_data_valid, a bank
from the cycle after its port register samples mq_grant and the root from 2
cycles after, so that every first beat reaches the DRAM port 4 cycles after
mq_grant, a bank's through its station. A grant may reach a cache in the
cycle of the last beat of the line before. The beats of the two caches of a
pair (B0 and B1, B2 and B3), whose write-backs share a station, therefore
never meet there. The DRAM port takes the beats into three line slots, in
grant order, and grants only while a slot is free.

4.5 Control and ECC ports
-------------------------

ctl_flush is a pulse of one cycle, given only while the partition's idle is
high. Counting the edge at which the port register samples the pulse as edge
1, the root drops init_done at edge 2 and a bank, which starts its flush at
edge 2, drops it at edge 3. The partition then holds init_done low until its
dirty lines are written back and all lines invalidated. After rst_n,
init_done is low until all tag sets have been written invalid.

ecc_inject is a pulse of one cycle, with ecc_inject_double, ecc_inject_column
and ecc_inject_bit (and ecc_inject_tag at a bank) valid in that cycle. The
root has no ecc_inject_tag and takes a tag word error as a pulse in two
cycles in a row, with ecc_inject_double and ecc_inject_bit valid in the
first. Counting the edge at which the port register samples the first pulse
as edge 1, the root tells a single pulse from a pair at edge 2 and arms the
error at edge 3. A data error goes into the first fill whose first beat the
mf_valid port register samples at edge 3 or later. A tag word error goes
into the first root bit write that the root decides after edge 3.
ecc_corrected and ecc_uncorrectable pulse for one cycle, at most once each for
one access. A bank decides a victim's events in its write-back buffer, 5
cycles after the victim's pass is picked, so they can meet a lookup's events
in one cycle. The bank then keeps the second event in a count of up to 7
and pulses it in a later cycle, so every event is counted while fewer than
8 wait.

5 Where requests meet
=====================

The outcome wherever requests can meet on one address or resource is given in
the following table. Where the table says that the order is free, both
outcomes are correct and a testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Reads and writes to one leaf line
     - Kept in acceptance order at every station. A read returns the tags of
       all earlier writes to its nibble, and none of a later one. Of two writes
       to one nibble, the later one's tags remain.
   * - Requests to one line with a miss in flight
     - Each joins the miss entry and is replayed in acceptance order after the
       fill. A write is acknowledged when it joins. The entry stays busy until
       its last replay has passed the allocate station, and a request to the
       line reaching that station before then joins it.
   * - Lines of one bank set
     - Responses stay in request order. A younger lookup takes the newest data
       and check words of the set from the write buffer or the pipeline. The
       order in which buffered words reach the macros is free, and the stored
       data and check bytes of all ways end consistent.
   * - More lines of one set than free ways, more misses than entries, more
       joined requests than places
     - The lookup waits ahead of the read station until its condition holds.
       Fills, drains and replays pass it, so no request is lost and the cache
       does not hang.
   * - Fill against write hits in the same set
     - Both pass the one write path. Each write hit keeps its tags and the
       fill's line lands whole, with the check word of the set correct.
   * - Fill against writes to the same line
     - The writes are joined to the line's miss entry, so they are merged after
       the fill has landed.
   * - Write-back and refill of one line
     - The write-back reaches the scheduler first, and the refill returns the
       written data.
   * - Write-back of one line and a later read of another line, in one cache
     - The order in which they reach the scheduler is free.
   * - Two write-backs of one line
     - They reach the scheduler in the order in which the cache evicted the
       line, so DRAM ends with the later line.
   * - Set-writes and reads in one root line
     - A younger lookup sees the bit that an older set-write has set, through
       the bypass. A read is answered as a zero region only when no earlier
       write to its leaf line set the bit.
   * - Clear(L, s) against a set-write to L forwarded after s
     - The clear is dropped and the bit stays 1.
   * - Clear(L, s) against a set-write to L decided after the clear
     - The clear is applied first. The set-write then finds the bit 0, sets it
       and is forwarded with zero_fill, and the bank installs a zero line.
   * - Clear(L, s) against a root miss on L's root line
     - The clear is dropped when the root line is absent or its miss entry is
       busy, which leaves a stale 1.
   * - Clear(L, s) older than the forward history
     - The clear is dropped when more than 32 forwards to that bank have passed
       since s, which leaves a stale 1. A stale 1 costs a DRAM read of a zero
       line, and the tags returned are the same as with the bit cleared.
   * - Clear with the bank's clear queue full
     - The new clear is dropped, which leaves a stale 1.
   * - Read responses from several banks and the root in one cycle
     - All are written into the reorder buffer, and they leave fe_rsp in
       request order.
   * - DRAM reads of different caches
     - Served in the scheduler's order. Returns go to the cache that their tag
       names, and their order is free.
   * - CONTROL.enable cleared during traffic
     - fe_req_ready falls within 4 cycles of the write. A request accepted at
       or before the edge at which it falls completes with its response or
       acknowledge. No later request is accepted until enable is set again
       and the flush has ended.
   * - CONTROL.enable set during a flush
     - Acceptance starts after the flush has ended.
   * - Base write while enabled, or while STATUS is not 3
     - Ignored. The base keeps its old value.
   * - ECC_INJECT written during traffic
     - The request reaches the chosen cache 3 cycles after the write. A bank
       puts the error into the next line that it installs after that, a fill
       already waiting in its fill buffer or a zero install included. The
       root arms either error at the edge given in section 4.5 and puts a
       data error into the next fill whose first beat arrives from then on,
       not into a fill already in a fill buffer, and a tag word error into
       the next root bit write decided from then on.
   * - ECC_INJECT requests for the root while one is pending
     - A data error and a tag word error are held apart, so both can be
       pending. A new request of the same kind replaces the pending one's
       fields, and one error of that kind is injected.
   * - Root bit writes to one root line while an injected tag word error
       waits in the write buffer
     - The error is found by the first access of the set that reads the tag
       words after its entry has drained. Lookups of the set before then
       compare the old word. A second root bit write to the line that
       merges into the entry before it drains writes its own tag word, and
       the error is then lost. Whether it merges is free, so a test waits
       for the block to be idle after the write that takes the error.
   * - ECC_INJECT tag error against a bank install with joined requests
     - The install takes no error, and the injection stays armed for the
       next install of the bank with nothing to replay.
   * - Reads of a lost bank set around the access that finds the loss
     - Only reads answered before that access or in its own cycle are exempt.
       They have error 0 unless their column is uncorrectable, and this
       includes the access itself when it is a read that hits another way.
       Every read answered later has error 1, even one that finds the same
       error again and hits another way. A read that misses is answered with
       error 1 when its line has been fetched.
   * - Reads of a lost root set around the access that finds the loss
     - The loss is found by the first access of the set that reads the
       stored error: the lookup or replay of a request, a clear decision,
       or an eviction or flush read-out. Every read decided later has error
       1, whether the root answers it as a zero region or forwards it.
       Reads decided before or in the cycle of that access are exempt and
       take the bank's error for a forwarded read (0 unless its column is
       uncorrectable or its bank set is lost) and 0 for a zero region.
       At the ports this gives the following. Every read of the set accepted
       after the request whose lookup finds the loss has error 1, and so
       does every read accepted after the response or acknowledge of a
       request whose replay finds it. That request itself is exempt when it
       is a read that hits another root line of the set. A read that misses
       the root is decided when its root line has been fetched, and a read
       that joins a root miss entry at its replay, so either has error 1
       when that comes after the finding. For the other reads of the set in
       flight when the loss is found, and for every read in flight when a
       clear decision or an eviction read-out finds it, which no port
       shows, the order is free.
   * - ECC_COUNTk written while its cache counts an event
     - Both halves are cleared, and the event of that cycle is counted.
   * - Register access during rst_n
     - A master that holds csr_req high through the reset has the access
       performed once more after it, under the register rules at that time,
       and sees csr_ack rise. Where the master has already lowered csr_req,
       the port ends idle. A base write performed once more while
       STATUS.init_done is still 0 is ignored.
   * - Register access during cfg_rst_n
     - An access whose request had reached the clk domain has taken effect. One
       whose request had not is performed once or not at all. csr_ack is low
       during the reset. A master that holds csr_req high through the reset
       has the access performed once more after it, and then sees csr_ack
       rise.

6 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. The input
port registers have no reset and load in every cycle, also during a reset.
What fe_req and dram_rsp present then is not taken, because the ready that was
offered with it is 0, and what rrb_in presents is dropped at the feedthrough's
north stage. The core reset passes two synchronizer stages and three
distribution registers to each top unit, and one more register into each
partition. Counting the first clk edge that samples a change of rst_n as edge
1, the reset of every top unit changes at edge 5 and that of every partition
at edge 6. The core's port outputs are registers of top units, so they take
their reset values at edge 6 after rst_n falls and leave them from edge 6
after it rises. The register port reset passes a two-stage synchronizer in
cfg_clk and reaches the cfg_clk side at cfg_clk edge 2 after cfg_rst_n
changes, so csr_ack is low from edge 3. A first synchronizer stage that misses
the change adds one edge to each of these counts. The ports behave as listed
in the following table while the logic behind them is in reset.

==================  ===========================================================
Port                During a core reset
==================  ===========================================================
fe_req_ready        0, and 0 after the reset until init_done and enable are set
fe_rsp_valid        0
fe_ack_valid        0
dram_req_valid      0
dram_rsp_ready      0
rrb_out_valid       0, and transfers on rrb_in in that time are dropped
csr_ack             0 once the cfg_clk side has seen the done level fall,
                    at most 4 cfg_clk edges after the done level falls at
                    clk edge 6
==================  ===========================================================

Because the reset arrives late, the feedthrough still passes the transfers
that it samples at edges 1 to 4 after rst_n falls, and drops those that it
samples at edges 1 to 5 after rst_n rises.

The testbench checks every core output of the table at 0 from the 9th clk
edge of a core reset, which covers a missed first sample, and csr_ack at 0
from the 4th cfg_clk edge of a register port reset. It lets csr_ack rise up
to 5 cfg_clk cycles into a core reset, for a done level that was raised
before the reset reached the register port.

A request accepted before the reset gets no response or acknowledge. The
scheduler is reset with the core, so a read sent to it before the reset
returns no data.
Because CONTROL.enable is cleared, an access on fe_req in the first cycle
after the reset is not accepted. A transfer on rrb_in in the first cycle after
the core reset has ended inside the block leaves rrb_out 2 cycles later.

During a register port reset alone csr_ack is 0, the other ports are not
affected, and a request raised in the first cfg_clk cycle after the reset has
ended is performed once.
