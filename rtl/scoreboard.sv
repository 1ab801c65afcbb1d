// ----------------------------------------------------------------------------
// scoreboard.sv    Tag state, acks and in-order retirement
// ----------------------------------------------------------------------------

module scoreboard
  import rwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         clock_on,

  // Transport acks
  input  logic                         ack_valid,
  output logic                         ack_ready,
  input  logic [ACK_W-1:0]             ack_data,

  // First beat taken at egress
  input  logic                         sent_valid,
  input  logic [TAG_W-1:0]             sent_tag,

  // Released descriptors
  input  logic                         issue_valid,
  input  logic [TAG_W-1:0]             issue_tag,
  input  logic [DESC_W-1:0]            issue_desc,

  // List heads of the pending queue
  input  logic [NUM_QP-1:0]            head_valid,
  input  logic [NUM_QP-1:0][TAG_W-1:0] head_tag,
  input  logic [TAG_W-1:0]             retire_tag,
  input  logic                         head_moved,
  input  logic [TAG_W-1:0]             head_moved_tag,
  output logic                         retire_grant_valid,
  output logic [NUM_QP-1:0]            retire_grant,

  output logic                         credit_return,

  // Completion records
  output logic                         retire_valid,
  input  logic                         retire_ready,
  output logic [RECORD_W-1:0]          retire_record,

  output logic [15:0]                  stale_acks,
  output logic                         active
);

  localparam int TAGS         = 256;
  localparam int RECORD_SLOTS = 5;

  // --------------------------------------------------------------------------
  // Acks and first beats
  // --------------------------------------------------------------------------

  // Both are registered before use. A first beat marks its tag outstanding
  // one edge later than an ack taken in the same cycle is judged, so that ack
  // finds the tag not yet outstanding.
  logic             ack_taken;
  logic [TAG_W-1:0] ack_tag;
  logic             ack_error;
  logic             sent_taken;
  logic [TAG_W-1:0] sent_tag_held;

  assign ack_ready = clock_on & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_taken  <= 1'b0;
      sent_taken <= 1'b0;
    end else begin
      ack_taken  <= ack_valid & ack_ready;
      sent_taken <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag       <= ack_data[7:0];
    ack_error     <= |ack_data[15:8];
    sent_tag_held <= sent_tag;
  end

  // --------------------------------------------------------------------------
  // Tag state
  // --------------------------------------------------------------------------

  logic [TAGS-1:0]  tag_outstanding;
  logic [TAGS-1:0]  tag_done;
  logic [TAGS-1:0]  tag_error;
  logic [TAGS-1:0]  tag_bank;
  logic [TAGS-1:0]  tag_read;
  logic             accept;
  logic [TAGS-1:0]  ack_mask;
  logic [TAGS-1:0]  accept_mask;
  logic [TAGS-1:0]  sent_mask;
  logic [TAGS-1:0]  issue_mask;
  logic [TAGS-1:0]  clear_mask;
  logic             issue_read;
  logic             write_bank;
  logic             clear_valid;
  logic [TAG_W-1:0] clear_tag;

  // Each tag judges the ack against its own outstanding bit; the selected
  // bit is needed only for the head-done bits and the counts.
  assign accept        = ack_taken & tag_outstanding[ack_tag];
  assign ack_mask      = ack_taken ? TAGS'(1) << ack_tag : '0;
  assign accept_mask   = ack_mask & tag_outstanding;
  assign sent_mask     = sent_taken ? TAGS'(1) << sent_tag_held : '0;
  assign issue_mask    = issue_valid ? TAGS'(1) << issue_tag : '0;
  assign clear_mask    = clear_valid ? TAGS'(1) << clear_tag : '0;
  assign issue_read    = issue_desc[DESC_TYPE_LSB +: 2] == TYPE_READ;

  // The done bit is cleared as the tag retires, so a reused tag starts clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_outstanding <= '0;
      tag_done        <= '0;
    end else begin
      tag_outstanding <= tag_outstanding & ~accept_mask | sent_mask;
      tag_done        <= tag_done & ~clear_mask | accept_mask;
    end
  end

  always_ff @(posedge clk) begin
    tag_error <= tag_error & ~accept_mask | accept_mask & {TAGS{ack_error}};
    tag_bank  <= tag_bank & ~issue_mask | issue_mask & {TAGS{write_bank}};
    tag_read  <= tag_read & ~issue_mask | issue_mask & {TAGS{issue_read}};
  end

  // The credit and the stale count follow the ack by a cycle.
  logic stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      stale         <= 1'b0;
      stale_acks    <= '0;
    end else begin
      credit_return <= accept & tag_read[ack_tag];
      stale         <= ack_taken & ~accept;
      if (stale && stale_acks != '1) begin
        stale_acks <= stale_acks + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head-done bits
  // --------------------------------------------------------------------------

  // An accepted ack sets the bit of the QP whose head it matches. A retiring
  // QP's bit is cleared, and one cycle later reloaded from the done bit of
  // the new head, with an ack of that cycle bypassed.
  logic [NUM_QP-1:0] head_done;
  logic [NUM_QP-1:0] head_match;
  logic [NUM_QP-1:0] reload_qp;
  logic              reload_done;

  always_comb begin
    for (int q = 0; q < NUM_QP; q++) begin
      head_match[q] = head_valid[q] & head_tag[q] == ack_tag;
    end
  end

  assign reload_done = head_moved & tag_done[head_moved_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_done <= '0;
    end else begin
      for (int q = 0; q < NUM_QP; q++) begin
        head_done[q] <= ~retire_grant[q] & ((reload_qp[q] ? reload_done : head_done[q]) | accept & head_match[q]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retirement pick
  // --------------------------------------------------------------------------

  logic [NUM_QP-1:0] request;
  logic [NUM_QP-1:0] request_above;
  logic [NUM_QP-1:0] lower_all;
  logic [NUM_QP-1:0] lower_above;
  logic [NUM_QP-1:0] pick;
  logic              pick_valid;
  logic [NUM_QP-1:0] priority_above;
  logic [NUM_QP-1:0] above_grant;
  logic              room;

  // A retiring QP sits out the next pick, and its head-done bit is clear in
  // the one after, so a QP retires at most every third cycle.
  assign request       = head_done & ~retire_grant & {NUM_QP{room}};
  assign request_above = request & priority_above;

  always_comb begin
    lower_all   = request << 1;
    lower_above = request_above << 1;
    above_grant = retire_grant << 1;
    for (int span = 1; span < NUM_QP; span = span * 2) begin
      lower_all   = lower_all | lower_all << span;
      lower_above = lower_above | lower_above << span;
      above_grant = above_grant | above_grant << span;
    end
  end

  assign pick       = |request_above ? request_above & ~lower_above : request & ~lower_all;
  assign pick_valid = |request;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_grant_valid <= 1'b0;
      retire_grant       <= '0;
      priority_above     <= '1;
    end else begin
      retire_grant_valid <= pick_valid;
      retire_grant       <= pick;
      if (retire_grant_valid) begin
        priority_above <= above_grant;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record read
  // --------------------------------------------------------------------------

  logic             read_bank;
  logic             record_valid;
  logic [TAG_W-1:0] record_tag;
  logic             record_error;
  logic             record_bank;
  logic [31:0]      record_word [2];
  logic [31:0]      issue_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid  <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      clear_valid  <= retire_grant_valid;
      record_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_tag    <= retire_tag;
    reload_qp    <= retire_grant;
    record_tag   <= clear_tag;
    record_error <= tag_error[clear_tag];
    record_bank  <= read_bank;
  end

  // A record is written at release into the bank that this cycle's
  // retirement read leaves free.
  assign read_bank  = tag_bank[clear_tag];
  assign write_bank = clear_valid & ~read_bank;
  assign issue_word = {10'b0, issue_desc[DESC_LEN_LSB +: LEN_W], issue_read, issue_desc[DESC_QP_LSB +: QP_W]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here  = clear_valid & read_bank == 1'(bank);
    assign write_here = issue_valid & write_bank == 1'(bank);

    sram_256x32 u_sram (
      .clk          (clk),
      .enable       (read_here | write_here),
      .write_enable (write_here),
      .addr         (write_here ? issue_tag : clear_tag),
      .write_data   (issue_word),
      .read_data    (record_word[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Record slots
  // --------------------------------------------------------------------------

  // The macro's read data goes into a slot with no logic but the bank select.
  logic [TAG_W-1:0]        slot_tag   [RECORD_SLOTS];
  logic                    slot_error [RECORD_SLOTS];
  logic [21:0]             slot_word  [RECORD_SLOTS];
  logic [RECORD_SLOTS-1:0] slot_head;
  logic [RECORD_SLOTS-1:0] slot_tail;
  logic [2:0]              slot_count;
  logic [2:0]              slots_used;
  logic [2:0]              slots_next;
  logic                    retire_pop;
  logic [21:0]             new_word;
  logic [TAG_W-1:0]        out_tag;
  logic                    out_error;
  logic [21:0]             out_word;

  assign new_word = record_bank ? record_word[1][21:0] : record_word[0][21:0];

  for (genvar i = 0; i < RECORD_SLOTS; i++) begin : g_slot
    logic             own_clk;
    logic [TAG_W-1:0] own_tag;
    logic             own_error;
    logic [21:0]      own_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid & slot_tail[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_tag   <= record_tag;
      own_error <= record_error;
      own_word  <= new_word;
    end

    assign slot_tag[i]   = own_tag;
    assign slot_error[i] = own_error;
    assign slot_word[i]  = own_word;
  end

  always_comb begin
    out_tag   = '0;
    out_error = 1'b0;
    out_word  = '0;
    for (int i = 0; i < RECORD_SLOTS; i++) begin
      out_tag   = out_tag | {TAG_W{slot_head[i]}} & slot_tag[i];
      out_error = out_error | slot_head[i] & slot_error[i];
      out_word  = out_word | {22{slot_head[i]}} & slot_word[i];
    end
  end

  assign retire_valid = slot_count != '0;
  assign retire_pop   = retire_valid & retire_ready;

  always_comb begin
    retire_record                       = '0;
    retire_record[REC_KIND_LSB +: 4]    = out_word[8] ? KIND_READ : KIND_WRITE;
    retire_record[REC_QP_LSB +: QP_W]   = out_word[7:0];
    retire_record[REC_TAG_LSB +: TAG_W] = out_tag;
    retire_record[REC_STATUS_LSB]       = out_error;
    retire_record[REC_LEN_LSB +: LEN_W] = out_word[21:9];
  end

  // Slots are counted from the grant, as release counts egress slots.
  assign slots_next = slots_used + 3'(retire_grant_valid) - 3'(retire_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_head  <= RECORD_SLOTS'(1);
      slot_tail  <= RECORD_SLOTS'(1);
      slot_count <= '0;
      slots_used <= '0;
      room       <= 1'b1;
    end else begin
      if (record_valid) begin
        slot_tail <= {slot_tail[RECORD_SLOTS-2:0], slot_tail[RECORD_SLOTS-1]};
      end
      if (retire_pop) begin
        slot_head <= {slot_head[RECORD_SLOTS-2:0], slot_head[RECORD_SLOTS-1]};
      end
      slot_count <= slot_count + 3'(record_valid) - 3'(retire_pop);
      slots_used <= slots_next;
      room       <= ~(slots_next == 3'(RECORD_SLOTS) | slots_next == 3'(RECORD_SLOTS - 1) & pick_valid);
    end
  end

  assign active = ack_taken | sent_taken | credit_return | stale | retire_grant_valid | clear_valid | record_valid | slots_used != '0 | |head_done;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(clear_valid && !tag_done[clear_tag]))
        else $error("scoreboard: tag %0d retired before its ack", clear_tag);
      assert (!(sent_taken && tag_outstanding[sent_tag_held]))
        else $error("scoreboard: tag %0d sent twice", sent_tag_held);
      assert (!(issue_valid && (tag_outstanding[issue_tag] || tag_done[issue_tag])))
        else $error("scoreboard: tag %0d released while in use", issue_tag);
      assert (slots_used <= 3'(RECORD_SLOTS))
        else $error("scoreboard: record slots overrun");
      assert ($onehot0(retire_grant) && retire_grant_valid == |retire_grant)
        else $error("scoreboard: retirement grant not one-hot");
    end
  end

endmodule
