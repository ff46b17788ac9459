// =============================================================================
// ttc_ref_pkg.sv  Transaction-level reference model of the tag tables
// =============================================================================

package ttc_ref_pkg;

  // ---------------------------------------------------------------------------
  // Expected read response
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [9:0]  id;
    logic [29:0] addr;
    logic [3:0]  tags;
    bit          error;
    longint      accept_cycle;
  } ttc_ref_read_t;

  // ===========================================================================
  // Reference model
  // ===========================================================================
  class ttc_ref_model;

    // tags of every 16-byte granule, four to a line address
    protected bit [3:0] tag_memory [bit [29:0]];

    // Bank columns with an uncorrectable error hold raw bits, kept here as
    // the bits that differ from the tags, by {leaf line, column}.
    protected bit [63:0] raw_flips [bit [25:0]];

    // Bank sets that lost a line to an uncorrectable tag word, by {bank, set}
    protected bit lost_sets [bit [7:0]];

    // Root sets that lost a line to an uncorrectable tag word, by root set
    protected bit lost_root_sets [bit [5:0]];

    // requests in flight
    ttc_ref_read_t read_queue [$];
    longint        write_accept [bit [9:0]];
    bit [29:0]     write_addr [bit [9:0]];

    // statistics
    longint reads_accepted;
    longint writes_accepted;
    longint reads_answered;
    longint writes_acked;
    longint errors_seen;

    function new();
      clear_tables();
    endfunction

    // -------------------------------------------------------------------------
    // Table state
    // -------------------------------------------------------------------------
    function void clear_tables();
      tag_memory.delete();
      raw_flips.delete();
      lost_sets.delete();
      lost_root_sets.delete();
    endfunction

    function bit [3:0] tags_of(bit [29:0] addr);
      if (tag_memory.exists(addr)) begin
        return tag_memory[addr];
      end
      return 4'h0;
    endfunction

    function void set_tags(bit [29:0] addr, bit [3:0] tags);
      if (tags == 4'h0) begin
        if (tag_memory.exists(addr)) begin
          tag_memory.delete(addr);
        end
      end else begin
        tag_memory[addr] = tags;
      end
    endfunction

    // Nibble n of a leaf line sits at line bits 4n+3:4n, tag bit g for granule g.
    function bit [511:0] leaf_line(bit [22:0] line);
      bit [511:0] data;
      data = '0;
      for (int nibble = 0; nibble < 128; nibble++) begin
        data[4*nibble +: 4] = tags_of({line, 7'(nibble)});
      end
      return data;
    endfunction

    function void load_leaf_line(bit [22:0] line, bit [511:0] data);
      for (int nibble = 0; nibble < 128; nibble++) begin
        set_tags({line, 7'(nibble)}, data[4*nibble +: 4]);
      end
    endfunction

    function bit line_has_tags(bit [22:0] line);
      return leaf_line(line) != '0;
    endfunction

    // -------------------------------------------------------------------------
    // Uncorrectable bank columns
    // -------------------------------------------------------------------------
    function void poison_column(bit [22:0] line, int column, bit [63:0] flips);
      raw_flips[{line, 3'(column)}] = flips;
    endfunction

    function bit column_poisoned(bit [29:0] addr);
      return raw_flips.exists(addr[29:4]);
    endfunction

    function bit [3:0] raw_tags(bit [29:0] addr);
      bit [63:0] flips;
      if (!raw_flips.exists(addr[29:4])) begin
        return tags_of(addr);
      end
      flips = raw_flips[addr[29:4]];
      return tags_of(addr) ^ flips[4*addr[3:0] +: 4];
    endfunction

    function bit line_poisoned(bit [22:0] line);
      for (int column = 0; column < 8; column++) begin
        if (raw_flips.exists({line, 3'(column)})) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A clean line is dropped on eviction, so DRAM keeps the tags.
    function void drop_raw(bit [22:0] line);
      for (int column = 0; column < 8; column++) begin
        if (raw_flips.exists({line, 3'(column)})) begin
          raw_flips.delete({line, 3'(column)});
        end
      end
    endfunction

    // A dirty line is written back raw, and the error flag is lost.
    function void write_back_raw(bit [22:0] line);
      bit [29:0] addr;
      for (int column = 0; column < 8; column++) begin
        if (raw_flips.exists({line, 3'(column)})) begin
          for (int nibble = 0; nibble < 16; nibble++) begin
            addr = {line, 3'(column), 4'(nibble)};
            set_tags(addr, raw_tags(addr));
          end
          raw_flips.delete({line, 3'(column)});
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Bank sets with a lost line
    // -------------------------------------------------------------------------
    // Every read of such a set answers with error 1 until a flush starts. A
    // read answered by the root as a zero region is not affected, so a test
    // reads only lines whose root bit is 1 there. The bank sends no clear
    // from a lost set, so such a bit stays 1.
    function void lose_set(bit [22:0] line);
      lost_sets[{line[1:0], line[7:2]}] = 1'b1;
    endfunction

    function void clear_lost_sets();
      lost_sets.delete();
      lost_root_sets.delete();
    endfunction

    function bit set_lost(bit [29:0] addr);
      return lost_sets.exists({addr[8:7], addr[14:9]});
    endfunction

    // -------------------------------------------------------------------------
    // Root sets with a lost line
    // -------------------------------------------------------------------------
    // Every read of such a set answers with error 1 until a flush starts,
    // whether the root answers it as a zero region or a bank answers it.
    function void lose_root_set(bit [13:0] root_line);
      lost_root_sets[root_line[5:0]] = 1'b1;
    endfunction

    function bit root_set_lost(bit [29:0] addr);
      return lost_root_sets.exists(addr[21:16]);
    endfunction

    // A lost root line comes back as its older copy in DRAM. A leaf line
    // whose bit is 0 there is answered as a zero region, and its tags are
    // gone for the block's reads.
    function void lose_root_bit(bit [22:0] line);
      load_leaf_line(line, '0);
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------
    function bit id_busy(bit [9:0] id);
      if (write_accept.exists(id)) begin
        return 1'b1;
      end
      foreach (read_queue[index]) begin
        if (read_queue[index].id == id) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A request takes effect in acceptance order.
    function void accept(bit [9:0] id, bit [29:0] addr, bit write, bit [3:0] tags, longint cycle);
      ttc_ref_read_t entry;
      bit [63:0]     flips;
      if (write) begin
        // A write into an uncorrectable column replaces its raw nibble.
        if (column_poisoned(addr)) begin
          flips = raw_flips[addr[29:4]];
          flips[4*addr[3:0] +: 4] = 4'h0;
          raw_flips[addr[29:4]] = flips;
        end
        set_tags(addr, tags);
        write_accept[id] = cycle;
        write_addr[id]   = addr;
        writes_accepted++;
      end else begin
        entry.id           = id;
        entry.addr         = addr;
        entry.tags         = raw_tags(addr);
        entry.error        = column_poisoned(addr) || set_lost(addr) || root_set_lost(addr);
        entry.accept_cycle = cycle;
        read_queue.push_back(entry);
        reads_accepted++;
      end
    endfunction

    // Returns an empty string when the response is the expected one.
    function string check_response(bit [9:0] id, logic [3:0] tags, logic error,
                                   output longint accept_cycle, output bit [29:0] addr);
      ttc_ref_read_t entry;
      accept_cycle = 0;
      addr         = '0;
      if (read_queue.size() == 0) begin
        return $sformatf("read response id %0d with no read outstanding", id);
      end
      entry        = read_queue.pop_front();
      accept_cycle = entry.accept_cycle;
      addr         = entry.addr;
      reads_answered++;
      if (error) begin
        errors_seen++;
      end
      if (id !== entry.id) begin
        return $sformatf("read response id %0d, expected id %0d (addr %h), out of order",
                         id, entry.id, entry.addr);
      end
      if (error !== entry.error) begin
        return $sformatf("read id %0d addr %h: error %b, expected %b", id, entry.addr, error, entry.error);
      end
      if (tags !== entry.tags) begin
        return $sformatf("read id %0d addr %h: tags %h, expected %h", id, entry.addr, tags, entry.tags);
      end
      return "";
    endfunction

    function longint write_accept_cycle(bit [9:0] id);
      return write_accept.exists(id) ? write_accept[id] : 0;
    endfunction

    function string check_ack(bit [9:0] id);
      if (!write_accept.exists(id)) begin
        return $sformatf("write acknowledge id %0d with no such write outstanding", id);
      end
      write_accept.delete(id);
      write_addr.delete(id);
      writes_acked++;
      return "";
    endfunction

    function int outstanding();
      return read_queue.size() + write_accept.size();
    endfunction

    function int outstanding_reads();
      return read_queue.size();
    endfunction

    function int outstanding_writes();
      return write_accept.size();
    endfunction

    // A core reset loses every request in flight.
    function void drop_in_flight();
      read_queue.delete();
      write_accept.delete();
      write_addr.delete();
    endfunction

  endclass

endpackage
