// ---------------------------------------------------------------------------
// rwe_ref_model.sv    Reference model and checker of Rance-RWE
// ---------------------------------------------------------------------------

package rwe_ref_model;

  timeunit 1ns;
  timeprecision 1fs;

  import rwe_bench_pkg::*;

  typedef enum int {
    BOUNDARY_AUTO,
    BOUNDARY_MAY,
    BOUNDARY_MUST,
    BOUNDARY_MUST_NOT
  } boundary_t;

  // -------------------------------------------------------------------------
  // Store as sent at ingress
  // -------------------------------------------------------------------------

  class store_item;
    int            id;
    ingress_beat_t beats[$];
    int            pause_after = -1;
    int            beat_count  = -1;
    realtime       first_time;
    realtime       last_time;

    bit            is_config;
    int            fault;
    int            qp;
    bit            qp_known;
    int            page;
    logic [32:0]   local_start;
    int            length;
    logic [55:0]   raddr;
    logic [31:0]   rkey;
    bit            fence;
    bit            close;
    int            start_lane;
    int            end_lane;
    logic [27:0]   first_beat;
    logic [27:0]   last_beat;
    logic [7:0]    bytes[$];
    boundary_t     after = BOUNDARY_AUTO;
  endclass

  class read_item;
    logic [127:0] desc;
    realtime      accept_time;
  endclass

  class operation_item;
    int         kind;
    int         qp;
    int         tag;
    int         length;
    int         lane;
    bit         fence;
    realtime    release_time;
    bit         acked      = 0;
    int         ack_status = 0;
    realtime    ack_time   = 0.0;
    logic [7:0] expected[$];
    int         beats;
  endclass

  class readback_item;
    int          tag;
    logic [63:0] value;
    bit          exact;
  endclass

  class qp_state;
    store_item     stores[$];
    int            offset          = 0;
    bit            have_last       = 0;
    realtime       last_store_time = 0.0;
    read_item      reads[$];
    operation_item released[$];
    int            in_flight       = 0;
  endclass

  // -------------------------------------------------------------------------
  // Model
  // -------------------------------------------------------------------------

  // In directed runs a store that entered this long before a read has
  // passed the region check, so the read must queue behind it.
  localparam realtime READ_SETTLE_NS = 60.0;

  class rwe_model;
    logic [127:0]  table_entry [256];
    int            idle_timeout;
    int            stale_count;
    int            fault_count;

    qp_state       qps [NUM_QP];
    operation_item outstanding [int];
    store_item     faults_expected[$];
    readback_item  readbacks_expected[$];
    logic [127:0]  rejects_expected[$];

    bit            strict;
    bit            counters_exact;
    bit            trace;

    int            errors;
    int            reads_out;
    int            reads_out_max;
    int            tags_held;
    int            tags_held_max;
    int            in_flight_max [NUM_QP];

    int            stores_accepted;
    int            stores_faulted;
    int            writes_released;
    int            reads_released;
    int            records_seen;
    int            stale_seen;
    int            bytes_checked;
    int            writes_split;
    int            writes_merged;
    int            fenced_released;

    function new();
      errors          = 0;
      strict          = 0;
      counters_exact  = 0;
      trace           = 0;
      stores_accepted = 0;
      stores_faulted  = 0;
      writes_released = 0;
      reads_released  = 0;
      records_seen    = 0;
      stale_seen      = 0;
      bytes_checked   = 0;
      writes_split    = 0;
      writes_merged   = 0;
      fenced_released = 0;
      reset_state();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("%t ERROR %s", $realtime, text);
    endfunction

    function void reset_state();
      foreach (table_entry[i])
        table_entry[i] = '0;
      idle_timeout = IDLE_TIMEOUT_RESET;
      stale_count  = 0;
      fault_count  = 0;
      foreach (qps[i]) begin
        qps[i] = new();
        in_flight_max[i] = 0;
      end
      outstanding.delete();
      faults_expected.delete();
      readbacks_expected.delete();
      rejects_expected.delete();
      reads_out     = 0;
      reads_out_max = 0;
      tags_held     = 0;
      tags_held_max = 0;
    endfunction

    // -----------------------------------------------------------------------
    // Byte enable shapes
    // -----------------------------------------------------------------------

    static function int lowest_lane(logic [31:0] be);
      for (int i = 0; i < 32; i++)
        if (be[i])
          return i;
      return -1;
    endfunction

    static function int highest_lane(logic [31:0] be);
      for (int i = 31; i >= 0; i--)
        if (be[i])
          return i;
      return -1;
    endfunction

    static function bit contiguous(logic [31:0] be);
      int low;
      int high;
      low  = lowest_lane(be);
      high = highest_lane(be);
      if (low < 0)
        return 0;
      for (int i = low; i <= high; i++)
        if (!be[i])
          return 0;
      return 1;
    endfunction

    static function int count_lanes(logic [31:0] be);
      int n;
      n = 0;
      for (int i = 0; i < 32; i++)
        n += be[i];
      return n;
    endfunction

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    function logic [63:0] register_value(int number, output bit exact);
      exact = 1;
      case (number)
        REG_IDLE_TIMEOUT: return (idle_timeout == 0) ? 64'd1 : 64'(idle_timeout);
        REG_STALE_ACKS: begin
          exact = counters_exact;
          return 64'(stale_count);
        end
        REG_FAULTS: begin
          exact = counters_exact;
          return 64'(fault_count);
        end
        REG_NUM_QP: return 64'(NUM_QP);
        REG_OUTSTANDING: begin
          exact = counters_exact;
          return 64'(tags_held);
        end
        default: return 64'd0;
      endcase
    endfunction

    // -----------------------------------------------------------------------
    // Ingress: stores in ingress order
    // -----------------------------------------------------------------------

    function void store_done(store_item s);
      if (trace)
        $display("%t trace store %0d: %0d beats, header %h", $realtime, s.id, s.beats.size(), s.beats[0].hdr);
      if (s.beats[0].hdr[32])
        config_store(s);
      else
        data_store(s);
    endfunction

    function void fill_fault_fields(store_item s);
      int first_lane;
      s.length      = 0;
      s.local_start = {s.beats[0].hdr[32:5], 5'b0};
      first_lane    = -1;
      if (s.is_config) begin
        s.length = 32 * s.beats.size();
        return;
      end
      foreach (s.beats[k]) begin
        s.length += count_lanes(s.beats[k].be);
        if (first_lane < 0 && s.beats[k].be != 0) begin
          first_lane    = lowest_lane(s.beats[k].be);
          s.local_start = {s.beats[k].hdr[32:5], 5'b0} + 33'(first_lane);
        end
      end
    endfunction

    function void record_fault(store_item s);
      fill_fault_fields(s);
      faults_expected.push_back(s);
      stores_faulted++;
      if (fault_count < 16'hFFFF)
        fault_count++;
    endfunction

    function void config_store(store_item s);
      s.is_config = 1;
      s.fault     = 0;
      s.qp        = 0;
      s.qp_known  = 0;
      foreach (s.beats[k]) begin
        int           code;
        int           index;
        readback_item item;
        code  = int'(s.beats[k].hdr[15:13]);
        index = int'(s.beats[k].hdr[12:5]);

        // A later beat with bit 32 clear is no command
        if (!s.beats[k].hdr[32]) begin
          if (s.fault == 0)
            s.fault = FAULT_ADDRESS;
          continue;
        end

        case (code)
          FUNCTION_WRITE_ENTRY:
            table_entry[index] = s.beats[k].data[127:0];
          FUNCTION_READ_ENTRY: begin
            item       = new();
            item.tag   = index;
            item.value = s.beats[k].data[0] ? table_entry[index][127:64] : table_entry[index][63:0];
            item.exact = 1;
            readbacks_expected.push_back(item);
          end
          FUNCTION_WRITE_REG:
            if (index == REG_IDLE_TIMEOUT)
              idle_timeout = int'(s.beats[k].data[15:0]);
          FUNCTION_READ_REG: begin
            item       = new();
            item.tag   = index;
            item.value = register_value(index, item.exact);
            readbacks_expected.push_back(item);
          end
          default:
            if (s.fault == 0)
              s.fault = FAULT_FUNCTION;
        endcase
      end
      if (s.fault != 0)
        record_fault(s);
    endfunction

    function void data_store(store_item s);
      logic [127:0] entry;
      bit           valid;
      bit           write;
      int           region_length;
      int           region_qp;
      int           n;
      int           limit;

      s.is_config = 0;
      s.page      = int'(s.beats[0].hdr[31:24]);
      entry         = table_entry[s.page];
      valid         = entry[120];
      write         = entry[121];
      region_length = int'(entry[79:56]);
      region_qp     = int'(entry[119:112]);
      n             = s.beats.size();
      limit         = beat_limit(s.beats[0].hdr);

      // First failing check, lowest code first within a beat
      s.fault = 0;
      for (int k = 0; k < n && s.fault == 0; k++) begin
        logic [31:0] be;
        int          code;
        be   = s.beats[k].be;
        code = 0;
        if (!valid)
          code = FAULT_INVALID;
        else if (!write)
          code = FAULT_NO_WRITE;
        else if (beyond_region(s.beats[k], region_length))
          code = FAULT_BOUNDS;
        else if (region_qp >= NUM_QP)
          code = FAULT_QP;
        else if (!enables_fit(be, k, n))
          code = FAULT_ENABLES;
        else if (k > 0 && !address_follows(s, k))
          code = FAULT_ADDRESS;
        else if (k >= limit)
          code = FAULT_TOO_LONG;
        s.fault = code;
      end

      s.qp       = valid ? region_qp : 0;
      s.qp_known = valid && region_qp < NUM_QP;

      if (s.fault != 0) begin
        record_fault(s);
        if (s.qp_known)
          mark_open_end(s.qp);
        return;
      end

      s.fence      = s.beats[0].hdr[1];
      s.close      = s.beats[0].hdr[0];
      s.rkey       = entry[111:80];
      s.start_lane = lowest_lane(s.beats[0].be);
      s.end_lane   = highest_lane(s.beats[n-1].be);
      s.first_beat = beat_address(s.beats[0].hdr);
      s.last_beat  = beat_address(s.beats[n-1].hdr);
      s.raddr      = entry[55:0] + 56'({s.beats[0].hdr[23:5], 5'b0}) + 56'(s.start_lane);
      s.bytes.delete();
      foreach (s.beats[k])
        for (int i = 0; i < 32; i++)
          if (s.beats[k].be[i])
            s.bytes.push_back(s.beats[k].data[8*i +: 8]);
      s.length = s.bytes.size();
      stores_accepted++;
      begin
        qp_state state;
        state = qps[s.qp];
        state.stores.push_back(s);
      end
    endfunction

    // Header bits 40:33 of the first beat give the beat count, 0 for none
    static function int beat_limit(logic [63:0] hdr);
      int count;
      count = int'(hdr[40:33]);
      if (count == 0 || count > MAX_BEATS)
        return MAX_BEATS;
      return count;
    endfunction

    static function bit beyond_region(ingress_beat_t beat, int region_length);
      for (int i = 0; i < 32; i++)
        if (beat.be[i] && (int'({beat.hdr[23:5], 5'b0}) + i) >= region_length)
          return 1;
      return 0;
    endfunction

    static function bit enables_fit(logic [31:0] be, int k, int n);
      if (!contiguous(be))
        return 0;
      if (n == 1)
        return 1;
      if (k == 0)
        return be[31];
      if (k == n - 1)
        return be[0];
      return be == 32'hFFFF_FFFF;
    endfunction

    static function bit address_follows(store_item s, int k);
      logic [27:0] expected;
      expected = beat_address(s.beats[0].hdr) + 28'(k);
      return beat_address(s.beats[k].hdr) == expected &&
             s.beats[k].hdr[31:24] == s.beats[0].hdr[31:24];
    endfunction

    // A store that faults or is cut off leaves it open whether the block
    // closed the write ahead of it, so the boundary is free unless a test
    // states it.
    // Queue methods go through a handle, because Verilator applies them to a
    // copy when the array index is bounds-checked (NUM_QP not a power of two).
    function void mark_open_end(int qp);
      qp_state state;
      state = qps[qp];
      if (state.stores.size() > 0)
        if (state.stores[$].after == BOUNDARY_AUTO)
          state.stores[$].after = BOUNDARY_MAY;
    endfunction

    function void store_cut(store_item s);
      logic [127:0] entry;
      entry = table_entry[int'(s.beats[0].hdr[31:24])];
      if (!s.beats[0].hdr[32] && entry[120] && int'(entry[119:112]) < NUM_QP)
        mark_open_end(int'(entry[119:112]));
    endfunction

    // -----------------------------------------------------------------------
    // Read descriptors
    // -----------------------------------------------------------------------

    function void read_accepted(logic [127:0] desc, realtime t);
      read_item item;
      int       qp;
      qp = int'(desc[10:3]);
      if (trace)
        $display("%t trace read accepted: %s", $realtime, descriptor_text(desc));
      if (qp >= NUM_QP) begin
        rejects_expected.push_back(desc);
        return;
      end
      item             = new();
      item.desc        = desc;
      item.accept_time = t;
      begin
        qp_state state;
        state = qps[qp];
        state.reads.push_back(item);
      end
    endfunction

    // -----------------------------------------------------------------------
    // Egress
    // -----------------------------------------------------------------------

    static function bit mergeable(store_item s, store_item n, int write_beats, output string why);
      why = "";
      if (s.close)
        why = "the earlier store carries the close flag";
      else if (s.end_lane != 31)
        why = "the write does not end on lane 31";
      else if (n.start_lane != 0)
        why = "the next store does not begin on lane 0";
      else if (n.page != s.page)
        why = "the next store is in another page";
      else if (n.first_beat != s.last_beat + 28'd1)
        why = "the next store is not at the next beat address";
      else if (n.fence)
        why = "the next store carries the fence flag";
      else if (write_beats >= MAX_BEATS)
        why = "the write already holds 128 beats";
      return why == "";
    endfunction

    function bit close_allowed(qp_state q, store_item s, int write_beats);
      string why;
      if (s.after == BOUNDARY_MUST_NOT)
        return 0;
      if (s.after == BOUNDARY_MAY || s.after == BOUNDARY_MUST || s.close || write_beats >= MAX_BEATS)
        return 1;
      if (q.stores.size() > 0)
        if (!mergeable(s, q.stores[0], write_beats, why))
          return 1;
      if (q.reads.size() > 0)
        return 1;
      return 0;
    endfunction

    function operation_item egress_start(logic [127:0] desc, realtime t);
      operation_item op;
      qp_state       q;
      int            tag;

      op        = new();
      op.kind   = int'(desc[1:0]);
      op.qp     = int'(desc[10:3]);
      op.tag    = int'(desc[18:11]);
      op.length = int'(desc[31:19]);
      op.lane   = int'(desc[124:120]);
      op.fence  = desc[2];
      op.release_time = t;
      op.beats  = 1;
      tag       = op.tag;
      if (trace)
        $display("%t trace release: %s", $realtime, descriptor_text(desc));

      if ($isunknown(desc)) begin
        fail($sformatf("egress descriptor has unknown bits: %h", desc));
        return op;
      end
      if (desc[127:125] != 0)
        fail($sformatf("egress descriptor bits 127:125 not 0: %s", descriptor_text(desc)));
      if (op.qp >= NUM_QP) begin
        fail($sformatf("egress operation on QP %0d, not below NUM_QP: %s", op.qp, descriptor_text(desc)));
        return op;
      end
      q = qps[op.qp];

      if (outstanding.exists(tag))
        fail($sformatf("tag %0d released on QP %0d while still outstanding on QP %0d",
                       tag, op.qp, outstanding[tag].qp));

      if (op.fence) begin
        fenced_released++;
        foreach (q.released[i])
          if (!q.released[i].acked)
            fail($sformatf("fenced operation (tag %0d, QP %0d) released before earlier tag %0d of its QP retired",
                           tag, op.qp, q.released[i].tag));
      end

      if (op.kind == TYPE_READ)
        read_release(q, op, desc);
      else if (op.kind == TYPE_WRITE)
        write_release(q, op, desc);
      else
        fail($sformatf("egress operation of type %0d: %s", op.kind, descriptor_text(desc)));

      outstanding[tag] = op;
      q.released.push_back(op);
      q.in_flight++;
      if (q.in_flight > in_flight_max[op.qp])
        in_flight_max[op.qp] = q.in_flight;
      tags_held++;
      if (tags_held > tags_held_max)
        tags_held_max = tags_held;
      return op;
    endfunction

    function void read_release(qp_state q, operation_item op, logic [127:0] desc);
      read_item r;
      reads_released++;
      reads_out++;
      if (reads_out > reads_out_max)
        reads_out_max = reads_out;
      if (reads_out > READ_CREDITS)
        fail($sformatf("%0d reads released and not acked, above %0d credits (tag %0d, QP %0d)",
                       reads_out, READ_CREDITS, op.tag, op.qp));
      if (q.reads.size() == 0) begin
        fail($sformatf("read released on QP %0d with no read descriptor pending: %s", op.qp, descriptor_text(desc)));
        return;
      end
      r = q.reads.pop_front();
      if (desc[2] != r.desc[2] || desc[31:19] != r.desc[31:19] ||
          desc[87:32] != r.desc[87:32] || desc[119:88] != r.desc[119:88] || desc[124:120] != 0)
        fail($sformatf("read descriptor altered: sent %s, egress %s",
                       descriptor_text(r.desc), descriptor_text(desc)));
      if (q.offset != 0)
        fail($sformatf("read on QP %0d released between the parts of a store split at 128 beats", op.qp));
      if (q.have_last && q.last_store_time >= r.accept_time)
        fail($sformatf("read on QP %0d accepted at %t released after a store whose last beat entered at %t",
                       op.qp, r.accept_time, q.last_store_time));
      if (strict && q.stores.size() > 0)
        if (q.stores[0].last_time + READ_SETTLE_NS < r.accept_time)
          fail($sformatf("read on QP %0d accepted at %t released ahead of store %0d, whose last beat entered at %t",
                         op.qp, r.accept_time, q.stores[0].id, q.stores[0].last_time));
    endfunction

    function void write_release(qp_state q, operation_item op, logic [127:0] desc);
      store_item s;
      int        taken;
      int        write_beats;
      string     why;

      writes_released++;
      if (op.length < 1 || op.length > MAX_LENGTH)
        fail($sformatf("write length %0d outside 1..4096: %s", op.length, descriptor_text(desc)));
      op.beats = (op.lane + op.length + 31) / 32;
      if (op.beats > MAX_BEATS)
        fail($sformatf("write of %0d beats: %s", op.beats, descriptor_text(desc)));
      if (q.stores.size() == 0) begin
        fail($sformatf("write released on QP %0d with no accepted bytes left: %s", op.qp, descriptor_text(desc)));
        return;
      end

      s = q.stores[0];
      if (desc[87:32] != s.raddr + 56'(q.offset))
        fail($sformatf("write raddr %h, expected %h (store %0d byte %0d): %s",
                       desc[87:32], s.raddr + 56'(q.offset), s.id, q.offset, descriptor_text(desc)));
      if (op.lane != (s.start_lane + q.offset) % 32)
        fail($sformatf("write lane %0d, expected %0d (store %0d): %s",
                       op.lane, (s.start_lane + q.offset) % 32, s.id, descriptor_text(desc)));
      if (op.fence != ((q.offset == 0) ? s.fence : 1'b0))
        fail($sformatf("write fence %0d, expected %0d (store %0d): %s",
                       op.fence, (q.offset == 0) ? s.fence : 1'b0, s.id, descriptor_text(desc)));
      if (q.offset != 0)
        writes_split++;

      taken = 0;
      while (1) begin
        int available;
        int take;
        s = q.stores[0];
        if (q.reads.size() > 0)
          if (q.reads[0].accept_time < s.first_time)
            fail($sformatf("store %0d on QP %0d entered after a read accepted at %t but was released ahead of it",
                         s.id, op.qp, q.reads[0].accept_time));
        if (desc[119:88] != s.rkey)
          fail($sformatf("write rkey %h, expected %h (store %0d): %s",
                         desc[119:88], s.rkey, s.id, descriptor_text(desc)));
        if (desc[87:32] + 56'(taken) != s.raddr + 56'(q.offset))
          fail($sformatf("store %0d merged into a write whose remote range it does not continue: %s",
                         s.id, descriptor_text(desc)));
        available = s.length - q.offset;
        take      = (op.length - taken < available) ? op.length - taken : available;
        for (int j = 0; j < take; j++)
          op.expected.push_back(s.bytes[q.offset + j]);
        taken    += take;
        q.offset += take;

        if (taken == op.length) begin
          if (q.offset < s.length) begin
            if (op.beats != MAX_BEATS || (op.lane + op.length) % 32 != 0)
              fail($sformatf("write closed inside store %0d after %0d beats, not at 128 beats: %s",
                             s.id, op.beats, descriptor_text(desc)));
          end else begin
            void'(q.stores.pop_front());
            q.offset          = 0;
            q.have_last       = 1;
            q.last_store_time = s.last_time;
            if (strict && !close_allowed(q, s, op.beats))
              fail($sformatf("write on QP %0d closed after store %0d with no close reason: %s",
                             op.qp, s.id, descriptor_text(desc)));
          end
          break;
        end

        void'(q.stores.pop_front());
        q.offset          = 0;
        q.have_last       = 1;
        q.last_store_time = s.last_time;
        if (q.stores.size() == 0) begin
          fail($sformatf("write on QP %0d longer than the accepted bytes (%0d of %0d): %s",
                         op.qp, taken, op.length, descriptor_text(desc)));
          break;
        end
        write_beats = (op.lane + taken) / 32;
        if (s.after == BOUNDARY_MUST)
          fail($sformatf("write on QP %0d continues past store %0d, where it must close: %s",
                         op.qp, s.id, descriptor_text(desc)));
        if (!mergeable(s, q.stores[0], write_beats, why))
          fail($sformatf("store %0d merged behind store %0d on QP %0d although %s: %s",
                         q.stores[0].id, s.id, op.qp, why, descriptor_text(desc)));
        writes_merged++;
      end
    endfunction

    function void egress_beat(operation_item op, int k, logic [255:0] data);
      for (int i = 0; i < 32; i++) begin
        int j;
        j = 32 * k + i - op.lane;
        if (j >= 0 && j < op.expected.size()) begin
          bytes_checked++;
          if (data[8*i +: 8] !== op.expected[j]) begin
            fail($sformatf("write tag %0d QP %0d beat %0d lane %0d: data %h, expected %h",
                           op.tag, op.qp, k, i, data[8*i +: 8], op.expected[j]));
            return;
          end
        end
      end
    endfunction

    // -----------------------------------------------------------------------
    // Acks
    // -----------------------------------------------------------------------

    function bit is_outstanding(int tag, realtime t);
      if (!outstanding.exists(tag))
        return 0;
      return outstanding[tag].release_time < t;
    endfunction

    function void ack_taken(int tag, int status, realtime t);
      operation_item op;
      if (trace)
        $display("%t trace ack tag %0d status %0d%s", $realtime, tag, status, is_outstanding(tag, t) ? "" : " (stale)");
      if (!is_outstanding(tag, t)) begin
        stale_seen++;
        if (stale_count < 16'hFFFF)
          stale_count++;
        return;
      end
      op            = outstanding[tag];
      op.acked      = 1;
      op.ack_status = status;
      op.ack_time   = t;
      outstanding.delete(tag);
      qps[op.qp].in_flight--;
      if (op.kind == TYPE_READ)
        reads_out--;
    endfunction

    // -----------------------------------------------------------------------
    // Completions
    // -----------------------------------------------------------------------

    function void completion_taken(logic [127:0] record, realtime t);
      int kind;
      records_seen++;
      if (trace)
        $display("%t trace completion %s", $realtime, record_text(record));
      if ($isunknown(record)) begin
        fail($sformatf("completion record has unknown bits: %h", record));
        return;
      end
      kind = int'(record[3:0]);
      if (record[63:41] != 0)
        fail($sformatf("completion bits 63:41 not 0: %s", record_text(record)));
      case (kind)
        KIND_WRITE, KIND_READ: retirement(record, t);
        KIND_FAULT:            fault_record(record);
        KIND_READBACK:         readback_record(record);
        KIND_REJECT:           reject_record(record);
        default:               fail($sformatf("completion of unknown kind: %s", record_text(record)));
      endcase
    endfunction

    function void retirement(logic [127:0] record, realtime t);
      int            qp;
      operation_item op;
      logic [127:0]  expected;
      qp = int'(record[11:4]);
      if (qp >= NUM_QP) begin
        fail($sformatf("retirement on QP %0d: %s", qp, record_text(record)));
        return;
      end
      if (qps[qp].released.size() == 0) begin
        fail($sformatf("retirement with no released operation on QP %0d: %s", qp, record_text(record)));
        return;
      end
      op = qps[qp].released[0];
      if (!op.acked)
        fail($sformatf("retirement of QP %0d tag %0d before its ack (record %s)", qp, op.tag, record_text(record)));
      expected = completion_record(op.kind, qp, op.tag, (op.ack_status != 0) ? 1 : 0, op.length, 64'd0);
      if (record !== expected)
        fail($sformatf("retirement record %s, expected %s", record_text(record), record_text(expected)));
      begin
        qp_state state;
        state = qps[qp];
        void'(state.released.pop_front());
      end
      tags_held--;
    endfunction

    function void fault_record(logic [127:0] record);
      store_item    s;
      logic [127:0] expected;
      if (faults_expected.size() == 0) begin
        fail($sformatf("fault completion with no faulted store: %s", record_text(record)));
        return;
      end
      s        = faults_expected.pop_front();
      expected = completion_record(KIND_FAULT, s.qp, 0, s.fault, (s.length > 8191) ? 8191 : s.length,
                                   64'(s.local_start));
      if (record !== expected)
        fail($sformatf("fault record of store %0d: %s, expected %s", s.id, record_text(record), record_text(expected)));
    endfunction

    function void readback_record(logic [127:0] record);
      readback_item item;
      logic [127:0] expected;
      if (readbacks_expected.size() == 0) begin
        fail($sformatf("read-back completion with no read command: %s", record_text(record)));
        return;
      end
      item     = readbacks_expected.pop_front();
      expected = completion_record(KIND_READBACK, 0, item.tag, 0, 0, item.value);
      if (!item.exact)
        expected[127:64] = record[127:64];
      if (record !== expected)
        fail($sformatf("read-back record %s, expected %s", record_text(record), record_text(expected)));
    endfunction

    function void reject_record(logic [127:0] record);
      logic [127:0] desc;
      logic [127:0] expected;
      if (rejects_expected.size() == 0) begin
        fail($sformatf("read rejection with no rejected descriptor: %s", record_text(record)));
        return;
      end
      desc     = rejects_expected.pop_front();
      expected = completion_record(KIND_REJECT, int'(desc[10:3]), 0, FAULT_QP, 0, 64'd0);
      if (record !== expected)
        fail($sformatf("rejection record %s, expected %s", record_text(record), record_text(expected)));
    endfunction

    // -----------------------------------------------------------------------
    // State queries
    // -----------------------------------------------------------------------

    function int pending_bytes();
      int n;
      n = 0;
      foreach (qps[i])
        foreach (qps[i].stores[j])
          n += qps[i].stores[j].length;
      foreach (qps[i])
        if (qps[i].stores.size() > 0)
          n -= qps[i].offset;
      return n;
    endfunction

    function int pending_stores();
      int n;
      n = 0;
      foreach (qps[i])
        n += qps[i].stores.size();
      return n;
    endfunction

    function int pending_reads();
      int n;
      n = 0;
      foreach (qps[i])
        n += qps[i].reads.size();
      return n;
    endfunction

    function int unretired();
      int n;
      n = 0;
      foreach (qps[i])
        n += qps[i].released.size();
      return n;
    endfunction

    function bit drained();
      return pending_bytes() == 0 && pending_reads() == 0 && unretired() == 0 &&
             faults_expected.size() == 0 && readbacks_expected.size() == 0 &&
             rejects_expected.size() == 0;
    endfunction

    function void final_check();
      foreach (qps[i]) begin
        if (qps[i].stores.size() > 0)
          fail($sformatf("QP %0d: %0d accepted stores not fully released (first store %0d, %0d of %0d bytes out)",
                         i, qps[i].stores.size(), qps[i].stores[0].id, qps[i].offset, qps[i].stores[0].length));
        if (qps[i].reads.size() > 0)
          fail($sformatf("QP %0d: %0d read descriptors never released", i, qps[i].reads.size()));
        if (qps[i].released.size() > 0)
          fail($sformatf("QP %0d: %0d operations never retired (first tag %0d, acked %0d)",
                         i, qps[i].released.size(), qps[i].released[0].tag, qps[i].released[0].acked));
      end
      if (faults_expected.size() > 0)
        fail($sformatf("%0d fault completions missing (first store %0d, code %0d)",
                       faults_expected.size(), faults_expected[0].id, faults_expected[0].fault));
      if (readbacks_expected.size() > 0)
        fail($sformatf("%0d read-back completions missing (first tag %0d)",
                       readbacks_expected.size(), readbacks_expected[0].tag));
      if (rejects_expected.size() > 0)
        fail($sformatf("%0d read rejections missing", rejects_expected.size()));
    endfunction
  endclass

endpackage
