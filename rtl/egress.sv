// ----------------------------------------------------------------------------
// egress.sv    Descriptor and data beat formation for transport
// ----------------------------------------------------------------------------

module egress
  import rwe_pkg::*;
#(
  parameter  int READ_LATENCY  = 2,
  parameter  int OP_SLOTS      = 7,
  parameter  int CHUNK_BEATS   = 8,
  parameter  bit CHAIN_AT_TAKE = 1'b0,
  localparam int CHUNK_W       = $clog2(BUFFER_BEATS / CHUNK_BEATS),
  localparam int BEAT_W        = $clog2(CHUNK_BEATS)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Released operations
  input  logic               issue_valid,
  input  logic [7:0]         issue_tag,
  input  logic [127:0]       issue_desc,
  output logic               op_done,
  output logic               active,

  // Beat buffer
  output logic               rd_next_valid,
  output logic [CHUNK_W-1:0] rd_next_chunk,
  output logic [BEAT_W-1:0]  rd_next_beat,
  input  logic               rd_stall,
  input  logic               rd_data_valid,
  input  logic [255:0]       rd_data,
  output logic [CHUNK_W-1:0] chain_query_chunk,
  input  logic [CHUNK_W-1:0] chain_next_chunk,
  output logic               eg_free_valid,
  output logic [CHUNK_W-1:0] eg_free_chunk,

  // First beat taken, for the scoreboard
  output logic               sent_valid,
  output logic [7:0]         sent_tag,

  // Transport port
  output logic               egress_valid,
  input  logic               egress_ready,
  output logic               egress_first,
  output logic               egress_last,
  output logic [127:0]       egress_desc,
  output logic [255:0]       egress_data
);

  localparam int SLOT_BITS    = $clog2(OP_SLOTS);
  localparam int BEAT_ENTRIES = READ_LATENCY + 3;

  // --------------------------------------------------------------------------
  // Operation queue
  // --------------------------------------------------------------------------

  logic [124:0]         op_desc       [OP_SLOTS];
  logic [CHUNK_W-1:0]   op_chunk      [OP_SLOTS];
  logic                 op_single     [OP_SLOTS];
  logic                 op_read       [OP_SLOTS];
  logic [OP_SLOTS-1:0]  write_slot;
  logic [OP_SLOTS-1:0]  sequence_slot;
  logic [OP_SLOTS-1:0]  output_slot;
  logic [SLOT_BITS:0]   waiting;
  logic [SLOT_BITS:0]   occupied;
  logic                 start_op;

  logic         issue_read;
  logic [6:0]   issue_first_end;
  logic         issue_single;
  logic [124:0] issue_port_desc;
  logic [124:0] output_desc;

  assign issue_read      = issue_desc[DESC_TYPE_LSB +: 2] == TYPE_READ;
  assign issue_port_desc = {issue_desc[124:19], issue_tag, issue_desc[10:0]};

  // Only a one-beat test is made on the issued descriptor, which comes
  // straight from a memory read. The full beat count is taken a cycle after
  // the operation starts.
  assign issue_first_end = 7'(issue_desc[DESC_LEN_LSB +: 6]) + 7'(issue_desc[DESC_LANE_LSB +: LANE_W]);
  assign issue_single    = issue_read | issue_desc[31:25] == '0 & issue_first_end <= 7'd32;

  for (genvar slot = 0; slot < OP_SLOTS; slot++) begin : g_op
    logic               slot_clk;
    logic [124:0]       slot_desc;
    logic [CHUNK_W-1:0] slot_chunk;
    logic               slot_single;
    logic               slot_read;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid & write_slot[slot] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_desc   <= issue_port_desc;
      slot_chunk  <= issue_desc[DESC_TAG_LSB +: CHUNK_W];
      slot_single <= issue_single;
      slot_read   <= issue_read;
    end

    assign op_desc[slot]   = slot_desc;
    assign op_chunk[slot]  = slot_chunk;
    assign op_single[slot] = slot_single;
    assign op_read[slot]   = slot_read;
  end

  logic op_leaves;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot    <= OP_SLOTS'(1);
      sequence_slot <= OP_SLOTS'(1);
      output_slot   <= OP_SLOTS'(1);
      waiting       <= '0;
      occupied      <= '0;
    end else begin
      if (issue_valid) begin
        write_slot <= {write_slot[OP_SLOTS-2:0], write_slot[OP_SLOTS-1]};
      end
      if (start_op) begin
        sequence_slot <= {sequence_slot[OP_SLOTS-2:0], sequence_slot[OP_SLOTS-1]};
      end
      if (op_leaves) begin
        output_slot <= {output_slot[OP_SLOTS-2:0], output_slot[OP_SLOTS-1]};
      end
      waiting  <= waiting + (SLOT_BITS+1)'(issue_valid) - (SLOT_BITS+1)'(start_op);
      occupied <= occupied + (SLOT_BITS+1)'(issue_valid) - (SLOT_BITS+1)'(op_leaves);
    end
  end

  // --------------------------------------------------------------------------
  // Beat request register
  // --------------------------------------------------------------------------

  logic               request_valid;
  logic               request_read;
  logic               request_first;
  logic               request_single;
  logic               request_last;
  logic [CHUNK_W-1:0] request_chunk;
  logic [BEAT_W-1:0]  request_beat;
  logic [6:0]         request_index;
  logic [4:0]         request_lane;
  logic [12:0]        request_length;
  logic [12:0]        request_end;
  logic [6:0]         request_last_index;
  logic               request_taken;
  logic               continue_op;
  logic               queued_op;
  logic               load_request;
  logic [3:0]         held;
  logic               room;
  logic               port_pop;
  logic               queued_read;
  logic               queued_single;
  logic [CHUNK_W-1:0] queued_chunk;
  logic [4:0]         queued_lane;
  logic [12:0]        queued_length;
  logic               start_read;
  logic               start_single;
  logic [CHUNK_W-1:0] start_chunk;
  logic [4:0]         start_lane;
  logic [12:0]        start_length;

  always_comb begin
    queued_read   = 1'b0;
    queued_single = 1'b0;
    queued_chunk  = '0;
    queued_lane   = '0;
    queued_length = '0;
    output_desc   = '0;
    for (int slot = 0; slot < OP_SLOTS; slot++) begin
      queued_read   = queued_read | sequence_slot[slot] & op_read[slot];
      queued_single = queued_single | sequence_slot[slot] & op_single[slot];
      queued_chunk  = queued_chunk | {CHUNK_W{sequence_slot[slot]}} & op_chunk[slot];
      queued_lane   = queued_lane | {5{sequence_slot[slot]}} & op_desc[slot][DESC_LANE_LSB +: LANE_W];
      queued_length = queued_length | {13{sequence_slot[slot]}} & op_desc[slot][DESC_LEN_LSB +: LEN_W];
      output_desc   = output_desc | {125{output_slot[slot]}} & op_desc[slot];
    end
  end

  // With the queue empty, an operation issued this cycle starts at once.
  assign queued_op    = waiting != '0;
  assign start_read   = queued_op ? queued_read : issue_read;
  assign start_single = queued_op ? queued_single : issue_single;
  assign start_chunk  = queued_op ? queued_chunk : issue_desc[DESC_TAG_LSB +: CHUNK_W];
  assign start_lane   = queued_op ? queued_lane : issue_desc[DESC_LANE_LSB +: LANE_W];
  assign start_length = queued_op ? queued_length : issue_desc[DESC_LEN_LSB +: LEN_W];

  // The last beat index is ready from the operation's second beat on.
  assign request_end   = request_length + 13'(request_lane) - 13'd1;
  assign request_last  = request_first ? request_single : request_index == request_last_index;
  assign request_taken = request_valid & (request_read | ~rd_stall);
  assign continue_op   = ~request_last;
  assign room          = held < 4'(BEAT_ENTRIES);
  assign load_request  = (~request_valid | request_taken) & room & (continue_op | queued_op | issue_valid);
  assign start_op      = load_request & ~continue_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      held          <= '0;
    end else begin
      request_valid <= load_request | request_valid & ~request_taken;
      held          <= held + 4'(load_request) - 4'(port_pop);
    end
  end

  always_ff @(posedge clk) begin
    request_last_index <= request_end[11:5];
  end

  // The request fields stay after the beat is taken, so the next beat of an
  // operation is built from them even after a gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_first  <= 1'b1;
      request_single <= 1'b1;
    end else if (load_request) begin
      request_first  <= ~continue_op;
      request_single <= continue_op ? request_single : start_single;
    end
  end

  // With CHAIN_AT_TAKE the next chunk is read from the chain as the last
  // beat of a chunk is taken, ahead of that chunk's free two edges later.
  // Read at the next load instead, it can come after a long egress stall in
  // which the freed chunk went to another write and its entry was rewritten.
  always_ff @(posedge clk) begin
    if (CHAIN_AT_TAKE && request_taken && request_beat == BEAT_W'(CHUNK_BEATS - 1)) begin
      request_chunk <= chain_next_chunk;
    end
    if (load_request) begin
      if (continue_op) begin
        request_beat  <= request_beat + BEAT_W'(1);
        request_index <= request_index + 7'd1;
        if (!CHAIN_AT_TAKE && request_beat == BEAT_W'(CHUNK_BEATS - 1)) begin
          request_chunk <= chain_next_chunk;
        end
      end else begin
        request_read   <= start_read;
        request_chunk  <= start_chunk;
        request_lane   <= start_lane;
        request_length <= start_length;
        request_beat   <= '0;
        request_index  <= 7'd0;
      end
    end
  end

  assign rd_next_valid     = request_valid & ~request_read;
  assign rd_next_chunk     = request_chunk;
  assign rd_next_beat      = request_beat;
  assign chain_query_chunk = request_chunk;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  logic               stage_valid     [READ_LATENCY];
  logic               stage_first     [READ_LATENCY];
  logic               stage_last      [READ_LATENCY];
  logic               stage_chunk_end [READ_LATENCY];
  logic               stage_read      [READ_LATENCY];
  logic [CHUNK_W-1:0] stage_chunk     [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= request_taken;
      for (int i = 1; i < READ_LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0]     <= request_first;
    stage_last[0]      <= request_last;
    stage_read[0]      <= request_read;
    stage_chunk_end[0] <= ~request_read & (request_beat == BEAT_W'(CHUNK_BEATS - 1) | request_last);
    stage_chunk[0]     <= request_chunk;
    for (int i = 1; i < READ_LATENCY; i++) begin
      stage_first[i]     <= stage_first[i-1];
      stage_last[i]      <= stage_last[i-1];
      stage_read[i]      <= stage_read[i-1];
      stage_chunk_end[i] <= stage_chunk_end[i-1];
      stage_chunk[i]     <= stage_chunk[i-1];
    end
  end

  logic arrive;
  logic arrive_first;
  logic arrive_last;

  assign arrive       = stage_valid[READ_LATENCY-1];
  assign arrive_first = stage_first[READ_LATENCY-1];
  assign arrive_last  = stage_last[READ_LATENCY-1];

  // A chunk is returned once the read of its last beat has been served.
  assign eg_free_valid = arrive & stage_chunk_end[READ_LATENCY-1];
  assign eg_free_chunk = stage_chunk[READ_LATENCY-1];

  // --------------------------------------------------------------------------
  // Beat buffer entries and port
  // --------------------------------------------------------------------------

  // Beats land straight in an entry register, with no logic after the macro
  // read, and the port is driven from the oldest entry.
  logic [255:0]            beat_data  [BEAT_ENTRIES];
  logic                    beat_first [BEAT_ENTRIES];
  logic                    beat_last  [BEAT_ENTRIES];
  logic [BEAT_ENTRIES-1:0] beat_head;
  logic [BEAT_ENTRIES-1:0] beat_tail;
  logic [3:0]              beat_count;
  logic                    port_valid;
  logic                    port_first;
  logic                    port_last;
  logic [255:0]            port_data;

  for (genvar entry = 0; entry < BEAT_ENTRIES; entry++) begin : g_beat
    logic         entry_clk;
    logic [255:0] entry_data;
    logic         entry_first;
    logic         entry_last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive & beat_tail[entry] | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= rd_data;
      entry_first <= arrive_first;
      entry_last  <= arrive_last;
    end

    assign beat_data[entry]  = entry_data;
    assign beat_first[entry] = entry_first;
    assign beat_last[entry]  = entry_last;
  end

  always_comb begin
    port_first = 1'b0;
    port_last  = 1'b0;
    port_data  = '0;
    for (int entry = 0; entry < BEAT_ENTRIES; entry++) begin
      port_first = port_first | beat_head[entry] & beat_first[entry];
      port_last  = port_last | beat_head[entry] & beat_last[entry];
      port_data  = port_data | {256{beat_head[entry]}} & beat_data[entry];
    end
  end

  assign port_pop = egress_valid & egress_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_head  <= BEAT_ENTRIES'(1);
      beat_tail  <= BEAT_ENTRIES'(1);
      beat_count <= '0;
      port_valid <= 1'b0;
    end else begin
      if (arrive) begin
        beat_tail <= {beat_tail[BEAT_ENTRIES-2:0], beat_tail[BEAT_ENTRIES-1]};
      end
      if (port_pop) begin
        beat_head <= {beat_head[BEAT_ENTRIES-2:0], beat_head[BEAT_ENTRIES-1]};
      end
      beat_count <= beat_count + 4'(arrive) - 4'(port_pop);
      port_valid <= beat_count + 4'(arrive) - 4'(port_pop) != 4'd0;
    end
  end

  assign op_leaves = port_pop & port_last;
  assign op_done   = op_leaves;

  // The port drops at once when the core reset is asserted.
  assign egress_valid = port_valid & ~rst;
  assign egress_first = egress_valid & port_first;
  assign egress_last  = egress_valid & port_last;
  assign egress_desc  = {3'b000, output_desc};
  assign egress_data  = port_data;

  assign sent_valid = port_pop & port_first;
  assign sent_tag   = output_desc[DESC_TAG_LSB +: TAG_W];

  assign active = occupied != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_valid && occupied == (SLOT_BITS+1)'(OP_SLOTS)))
        else $error("egress: operation queue overflow");
      assert (rd_data_valid == (arrive && !stage_read[READ_LATENCY-1]))
        else $error("egress: beat buffer data out of step with requests");
      assert (!(request_valid && !request_read && request_end > 13'd4095))
        else $error("egress: write longer than 128 beats");
    end
  end

endmodule
