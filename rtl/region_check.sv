// ----------------------------------------------------------------------------
// region_check.sv    Protection table lookup and store checks
// ----------------------------------------------------------------------------

module region_check
  import rwe_pkg::*;
#(
  parameter  int NUM_QP        = 64,
  parameter  int CHUNK_BEATS   = 8,
  localparam int BEAT_W        = $clog2(CHUNK_BEATS),
  localparam int STORE_CHUNK_W = $clog2(MAX_BEATS / CHUNK_BEATS + 1)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     clock_on,

  // From the ingress FIFO
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_cut,
  input  logic [DATA_W-1:0]        in_data,
  input  logic [BE_W-1:0]          in_be,
  input  logic [HDR_W-1:0]         in_hdr,
  input  logic                     in_last,

  // To the converter
  output logic                     chk_valid,
  input  logic                     chk_ready,
  output logic                     chk_cut,
  output logic                     chk_first,
  output logic                     chk_last,
  output logic [DATA_W-1:0]        chk_data,
  output logic [LANE_W-1:0]        chk_lane_start,
  output logic [LANE_W-1:0]        chk_lane_end,
  output logic [5:0]               chk_bytes,
  output logic [QP_W-1:0]          chk_qp,
  output logic [RADDR_W-1:0]       chk_raddr,
  output logic [RKEY_W-1:0]        chk_rkey,
  output logic [PAGE_W-1:0]        chk_page,
  output logic [OFFSET_W-1:0]      chk_offset,
  output logic                     chk_close,
  output logic                     chk_fence,
  output logic [3:0]               chk_fault,
  output logic [STORE_CHUNK_W-1:0] chk_chunks,
  output logic [2:0]               rc_stores,
  output logic                     rc_open,

  // To config_regs
  output logic                     cfg_valid,
  input  logic                     cfg_ready,
  output logic [2:0]               cfg_function,
  output logic [7:0]               cfg_index,
  output logic [63:0]              cfg_value,

  // Fault completions
  output logic                     fault_valid,
  input  logic                     fault_ready,
  output logic [RECORD_W-1:0]      fault_record,
  output logic                     fault_event,

  output logic                     active
);

  // ---------------------------------------------------------------------------
  // S1: beat from the FIFO, table access issued
  // ---------------------------------------------------------------------------

  logic              s1_valid;
  logic              s1_cut;
  logic              s1_last;
  logic [ADDR_W-1:0] s1_addr;
  logic              s1_close;
  logic              s1_fence;
  logic [7:0]        s1_count;
  logic [DATA_W-1:0] s1_data;
  logic [BE_W-1:0]   s1_be;
  logic              s1_load;
  logic              s1_advance;
  logic              s1_clk;
  logic              s1_config;
  logic [2:0]        s1_function;
  logic [7:0]        s1_table_addr;
  logic              s1_reads_table;
  logic              s2_free;

  logic              in_store;
  logic              store_config;
  logic              in_config;
  logic              in_command;
  logic [2:0]        in_function;
  logic              table_write;
  logic              table_read;
  logic              table_replay;
  logic              table_enable;
  logic [7:0]        table_addr;
  logic [127:0]      table_data;
  logic [255:0]      mark;

  // A store goes to the configuration page or not by its first beat. Header
  // bit 32 of a later beat is an address bit, so a beat that differs from
  // the first in it faults at S2 and does no table access.
  assign in_config   = in_store ? store_config : in_hdr[HDR_CONFIG];
  assign in_command  = in_config & in_hdr[HDR_CONFIG];
  assign in_function = in_hdr[15:13];

  assign s1_load    = in_valid & in_ready;
  assign s1_advance = s1_valid & s2_free;
  assign in_ready   = clock_on & (~s1_valid | s2_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_cut    <= in_cut;
      s1_last   <= in_last;
      s1_addr   <= in_hdr[32:5];
      s1_config <= in_config;
      s1_close  <= in_hdr[HDR_CLOSE];
      s1_fence  <= in_hdr[HDR_FENCE];
      s1_count  <= in_hdr[HDR_COUNT +: COUNT_W];
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= in_data;
    s1_be   <= in_be;
  end

  assign s1_function    = s1_addr[10:8];
  assign s1_table_addr  = s1_config ? s1_addr[7:0] : s1_addr[26:19];
  assign s1_reads_table = ~s1_cut & (~s1_config | (s1_addr[27] & s1_function == CFG_READ_ENTRY));

  // A configuration write takes the port at the edge its command enters S1,
  // after every earlier beat has read the table and before any later one.
  // A beat held in S1 reads again, since the macro output lasts one cycle.
  assign table_write  = s1_load & ~in_cut & in_command & in_function == CFG_WRITE_ENTRY;
  assign table_read   = s1_load & ~in_cut & (~in_config | (in_command & in_function == CFG_READ_ENTRY));
  assign table_replay = s1_valid & s1_reads_table & ~s1_advance & ~s1_load;
  assign table_enable = table_write | table_read | table_replay;

  always_comb begin
    if (s1_load) begin
      table_addr = in_config ? in_hdr[12:5] : in_hdr[31:24];
    end else begin
      table_addr = s1_table_addr;
    end
  end

  sram_256x128 u_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write),
    .addr         (table_addr),
    .write_data   (in_data[127:0]),
    .read_data    (table_data)
  );

  // Entries read as 0 until their first configuration write
  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= '0;
    end else if (table_write) begin
      mark[in_hdr[12:5]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte enable decode
  // ---------------------------------------------------------------------------

  logic [LANE_W-1:0] lane_start;
  logic [LANE_W-1:0] lane_end;
  logic [5:0]        byte_count;
  logic [BE_W-1:0]   rising;
  logic              be_none;
  logic              be_split;

  always_comb begin
    lane_start = '0;
    for (int i = BE_W - 1; i >= 0; i--) begin
      if (s1_be[i]) begin
        lane_start = LANE_W'(i);
      end
    end
  end

  always_comb begin
    lane_end = '0;
    for (int i = 0; i < BE_W; i++) begin
      if (s1_be[i]) begin
        lane_end = LANE_W'(i);
      end
    end
  end

  always_comb begin
    byte_count = '0;
    for (int i = 0; i < BE_W; i++) begin
      byte_count = byte_count + {5'b0, s1_be[i]};
    end
  end

  assign rising  = s1_be & ~{s1_be[BE_W-2:0], 1'b0};
  assign be_none = s1_be == '0;

  // More than one run of enabled bytes, by a tree over the run starts
  always_comb begin
    logic [BE_W-1:0] seen;
    logic [BE_W-1:0] twice;
    seen  = rising;
    twice = '0;
    for (int width = 1; width < BE_W; width = width * 2) begin
      for (int i = 0; i < BE_W; i = i + 2 * width) begin
        twice[i] = twice[i] | twice[i+width] | (seen[i] & seen[i+width]);
        seen[i]  = seen[i] | seen[i+width];
      end
    end
    be_split = twice[0];
  end

  // ---------------------------------------------------------------------------
  // S2: table data registered
  // ---------------------------------------------------------------------------

  logic              s2_valid;
  logic              s2_cut;
  logic              s2_last;
  logic              s2_config;
  logic [ADDR_W-1:0] s2_addr;
  logic [OFFSET_W:0] s2_next_offset;
  logic              s2_close;
  logic              s2_fence;
  logic [7:0]        s2_limit;
  logic [LANE_W-1:0] s2_lane_start;
  logic [LANE_W-1:0] s2_lane_end;
  logic [5:0]        s2_bytes;
  logic              s2_none;
  logic              s2_split;
  logic              s2_mark;
  logic [127:0]      s2_entry;
  logic [DATA_W-1:0] s2_data;
  logic              s2_clk;
  logic              s2_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (s2_advance) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_cut         <= s1_cut;
      s2_last        <= s1_last;
      s2_config      <= s1_config;
      s2_addr        <= s1_addr;
      s2_next_offset <= {1'b0, s1_addr[18:0]} + 20'd1;
      s2_close       <= s1_close;
      s2_fence       <= s1_fence;
      s2_limit       <= (s1_count == '0 || s1_count > COUNT_W'(MAX_BEATS)) ? 8'(MAX_BEATS) : s1_count;
      s2_lane_start  <= lane_start;
      s2_lane_end    <= lane_end;
      s2_bytes       <= byte_count;
      s2_none        <= be_none;
      s2_split       <= be_split;
      s2_mark        <= mark[s1_table_addr];
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data  <= s1_data;
    s2_entry <= table_data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic                     st_in_store;
  logic [3:0]               st_fault;
  logic [7:0]               st_beats;
  logic [7:0]               st_limit;
  logic [LEN_W-1:0]         st_bytes;
  logic [PAGE_W-1:0]        st_next_page;
  logic [OFFSET_W:0]        st_next_offset;
  logic                     st_region_valid;
  logic [QP_W-1:0]          st_qp;
  logic [RKEY_W-1:0]        st_rkey;
  logic                     st_close;
  logic                     st_fence;
  logic [32:0]              st_start;

  logic                     s2_command;
  logic [2:0]               s2_function;
  logic [PAGE_W-1:0]        s2_page;
  logic [OFFSET_W-1:0]      s2_offset;
  logic                     first;
  logic [RADDR_W-1:0]       entry_base;
  logic [REGION_LEN_W-1:0]  entry_length;
  logic [RKEY_W-1:0]        entry_rkey;
  logic [QP_W-1:0]          entry_qp;
  logic                     entry_valid;
  logic                     entry_write;
  logic [3:0]               beat_code;
  logic [3:0]               store_code;
  logic [5:0]               len_bytes;
  logic [LEN_W:0]           bytes_sum;
  logic [LEN_W-1:0]         store_bytes;
  logic [RADDR_W-1:0]       raddr;
  logic                     region_valid;
  logic [QP_W-1:0]          record_qp;
  logic [32:0]              start_addr;
  logic [STORE_CHUNK_W-1:0] store_chunks;

  assign s2_command  = s2_config & s2_addr[27];
  assign s2_function = s2_addr[10:8];
  assign s2_page     = s2_addr[26:19];
  assign s2_offset   = s2_addr[18:0];
  assign first       = ~st_in_store;

  assign entry_base   = s2_entry[ENTRY_BASE_LSB +: RADDR_W];
  assign entry_length = s2_entry[ENTRY_LEN_LSB +: REGION_LEN_W];
  assign entry_rkey   = s2_entry[ENTRY_RKEY_LSB +: RKEY_W];
  assign entry_qp     = s2_entry[ENTRY_QP_LSB +: QP_W];
  assign entry_valid  = s2_mark & s2_entry[ENTRY_VALID];
  assign entry_write  = s2_entry[ENTRY_WRITE];

  // Lowest code of the beat; the store keeps its first
  always_comb begin
    beat_code = FAULT_NONE;
    if (s2_config) begin
      if (!s2_command) begin
        beat_code = FAULT_ADDRESS;
      end else if (s2_function[2]) begin
        beat_code = FAULT_CONFIG;
      end
    end else if (!entry_valid) begin
      beat_code = FAULT_INVALID;
    end else if (!entry_write) begin
      beat_code = FAULT_NO_WRITE;
    end else if ({s2_offset, s2_lane_end} >= entry_length) begin
      beat_code = FAULT_LENGTH;
    end else if (entry_qp >= QP_W'(NUM_QP)) begin
      beat_code = FAULT_QP;
    end else if (s2_none || s2_split || (!s2_last && s2_lane_end != 5'd31) || (!first && s2_lane_start != 5'd0)) begin
      beat_code = FAULT_ENABLES;
    end else if (!first && ({s2_addr[27], 1'b0, s2_page, s2_offset} != {1'b0, st_next_offset[OFFSET_W], st_next_page, st_next_offset[OFFSET_W-1:0]})) begin
      beat_code = FAULT_ADDRESS;
    end else if (!first && st_beats >= st_limit) begin
      beat_code = FAULT_SIZE;
    end
  end

  assign store_code = (!first && st_fault != FAULT_NONE) ? st_fault : beat_code;

  // Configuration beats ignore their byte enables and count 32 bytes each
  assign len_bytes   = s2_config ? 6'd32 : s2_bytes;
  assign bytes_sum   = {1'b0, first ? '0 : st_bytes} + {{(LEN_W-5){1'b0}}, len_bytes};
  assign store_bytes = bytes_sum[LEN_W] ? {LEN_W{1'b1}} : bytes_sum[LEN_W-1:0];

  assign raddr = entry_base + {{(RADDR_W-REGION_LEN_W){1'b0}}, s2_offset, s2_lane_start};

  assign region_valid = first ? (entry_valid & ~s2_config) : st_region_valid;
  assign record_qp    = !region_valid ? '0 : (first ? entry_qp : st_qp);
  assign start_addr   = first ? {s2_addr, s2_config ? 5'd0 : s2_lane_start} : st_start;

  // Chunks that the store's declared beats can take, ceil(limit / CHUNK_BEATS)
  assign store_chunks = STORE_CHUNK_W'((9'(s2_limit) + 9'(CHUNK_BEATS - 1)) >> BEAT_W);

  // ---------------------------------------------------------------------------
  // S2 to S3 transfer
  // ---------------------------------------------------------------------------

  logic skid_valid;
  logic to_chk;
  logic to_cfg;
  logic may_fault;
  logic chk_free;
  logic chk_load;
  logic chk_clk;
  logic cfg_load;
  logic fault_load;

  assign to_chk    = s2_cut | ~s2_config;
  assign to_cfg    = ~s2_cut & s2_command & (s2_function == CFG_READ_ENTRY || s2_function == CFG_WRITE_REG || s2_function == CFG_READ_REG);
  assign may_fault = ~s2_cut & s2_last;
  assign chk_free  = ~skid_valid;

  // A last beat waits for the fault record register without looking at its
  // own result, which keeps the check logic off the ready path.
  assign s2_advance = s2_valid & (~to_chk | chk_free) & (~to_cfg | ~cfg_valid | cfg_ready) & (~may_fault | ~fault_valid);
  assign s2_free    = ~s2_valid | s2_advance;

  assign chk_load   = s2_advance & to_chk;
  assign cfg_load   = s2_advance & to_cfg;
  assign fault_load = s2_advance & may_fault & store_code != FAULT_NONE;

  // Store state
  always_ff @(posedge clk) begin
    if (rst) begin
      st_in_store <= 1'b0;
      st_fault    <= FAULT_NONE;
    end else if (s2_advance) begin
      st_in_store <= ~s2_cut & ~s2_last;
      st_fault    <= (s2_cut | s2_last) ? FAULT_NONE : store_code;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      st_beats       <= first ? 8'd1 : (st_beats[7] ? st_beats : st_beats + 8'd1);
      st_bytes       <= store_bytes;
      st_next_page   <= s2_page;
      st_next_offset <= s2_next_offset;
      if (first) begin
        st_region_valid <= region_valid;
        st_qp           <= entry_qp;
        st_rkey         <= entry_rkey;
        st_close        <= s2_close;
        st_fence        <= s2_fence;
        st_limit        <= s2_limit;
        st_start        <= start_addr;
      end
    end
  end

  // Beat to the converter, with a skid register so that the converter's
  // ready does not reach back into S2, S1 and the FIFO in the same cycle.
  logic                     skid_cut;
  logic                     skid_first;
  logic                     skid_last;
  logic [LANE_W-1:0]        skid_lane_start;
  logic [LANE_W-1:0]        skid_lane_end;
  logic [5:0]               skid_bytes;
  logic [QP_W-1:0]          skid_qp;
  logic [RADDR_W-1:0]       skid_raddr;
  logic [RKEY_W-1:0]        skid_rkey;
  logic [PAGE_W-1:0]        skid_page;
  logic [OFFSET_W-1:0]      skid_offset;
  logic                     skid_close;
  logic                     skid_fence;
  logic [3:0]               skid_fault;
  logic [STORE_CHUNK_W-1:0] skid_chunks;
  logic [DATA_W-1:0]        skid_data;
  logic                     skid_clk;
  logic                     main_free;
  logic                     main_load;
  logic                     skid_load;

  assign main_free = ~chk_valid | chk_ready;
  assign main_load = main_free & (skid_valid | chk_load);
  assign skid_load = chk_load & (skid_valid | ~main_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        chk_valid <= skid_valid | chk_load;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (main_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_cut        <= s2_cut;
      skid_first      <= first;
      skid_last       <= s2_last;
      skid_lane_start <= s2_lane_start;
      skid_lane_end   <= s2_lane_end;
      skid_bytes      <= s2_bytes;
      skid_qp         <= first ? entry_qp : st_qp;
      skid_raddr      <= raddr;
      skid_rkey       <= first ? entry_rkey : st_rkey;
      skid_page       <= s2_page;
      skid_offset     <= s2_offset;
      skid_close      <= first ? s2_close : st_close;
      skid_fence      <= first ? s2_fence : st_fence;
      skid_fault      <= store_code;
      skid_chunks     <= store_chunks;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid) begin
        chk_cut        <= skid_cut;
        chk_first      <= skid_first;
        chk_last       <= skid_last;
        chk_lane_start <= skid_lane_start;
        chk_lane_end   <= skid_lane_end;
        chk_bytes      <= skid_bytes;
        chk_qp         <= skid_qp;
        chk_raddr      <= skid_raddr;
        chk_rkey       <= skid_rkey;
        chk_page       <= skid_page;
        chk_offset     <= skid_offset;
        chk_close      <= skid_close;
        chk_fence      <= skid_fence;
        chk_fault      <= skid_fault;
        chk_chunks     <= skid_chunks;
      end else begin
        chk_cut        <= s2_cut;
        chk_first      <= first;
        chk_last       <= s2_last;
        chk_lane_start <= s2_lane_start;
        chk_lane_end   <= s2_lane_end;
        chk_bytes      <= s2_bytes;
        chk_qp         <= first ? entry_qp : st_qp;
        chk_raddr      <= raddr;
        chk_rkey       <= first ? entry_rkey : st_rkey;
        chk_page       <= s2_page;
        chk_offset     <= s2_offset;
        chk_close      <= first ? s2_close : st_close;
        chk_fence      <= first ? s2_fence : st_fence;
        chk_fault      <= store_code;
        chk_chunks     <= store_chunks;
      end
    end
  end

  clock_gate u_chk_gate (
    .clk         (clk),
    .enable      (main_load | rst),
    .test_enable (scan_en),
    .gated_clk   (chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    chk_data <= skid_valid ? skid_data : s2_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s2_data;
  end

  // Data stores whose first beat has entered S1 and has not yet been taken
  // by the converter. The first-beat flag at S1 entry follows the same rule
  // as the store state at S2, one stage earlier, so the converter sees
  // chk_first on exactly the beats counted here. rc_open marks a data store
  // whose later beats are still to enter S1.
  logic store_entered;
  logic store_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_store <= 1'b0;
      rc_open  <= 1'b0;
    end else if (s1_load) begin
      in_store <= ~in_cut & ~in_last;
      rc_open  <= ~in_cut & ~in_config & ~in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load && !in_store) begin
      store_config <= in_hdr[HDR_CONFIG];
    end
  end

  assign store_entered = s1_load & ~in_store & ~in_cut & ~in_config;
  assign store_taken   = chk_valid & chk_ready & chk_first & ~chk_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      rc_stores <= '0;
    end else begin
      rc_stores <= rc_stores + 3'(store_entered) - 3'(store_taken);
    end
  end

  // Configuration commands
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (cfg_load) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ready) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_function <= s2_function;
      cfg_index    <= s2_addr[7:0];
      if (s2_function == CFG_READ_ENTRY) begin
        cfg_value <= (s2_data[0] ? s2_entry[127:64] : s2_entry[63:0]) & {64{s2_mark}};
      end else begin
        cfg_value <= s2_data[63:0];
      end
    end
  end

  // Fault records
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_valid <= 1'b0;
      fault_event <= 1'b0;
    end else begin
      fault_event <= fault_load;
      if (fault_load) begin
        fault_valid <= 1'b1;
      end else if (fault_ready) begin
        fault_valid <= 1'b0;
      end
    end
  end

  logic [QP_W-1:0]  fault_qp;
  logic [3:0]       fault_code;
  logic [LEN_W-1:0] fault_length;
  logic [32:0]      fault_start;

  always_ff @(posedge clk) begin
    if (fault_load) begin
      fault_qp     <= record_qp;
      fault_code   <= store_code;
      fault_length <= store_bytes;
      fault_start  <= start_addr;
    end
  end

  always_comb begin
    fault_record = '0;
    fault_record[REC_KIND_LSB +: 4]    = KIND_FAULT;
    fault_record[REC_QP_LSB +: QP_W]   = fault_qp;
    fault_record[REC_STATUS_LSB +: 4]  = fault_code;
    fault_record[REC_LEN_LSB +: LEN_W] = fault_length;
    fault_record[REC_VALUE_LSB +: 33]  = fault_start;
  end

  assign active = s1_valid | s2_valid | chk_valid | skid_valid | cfg_valid | fault_valid | fault_event;

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (rc_stores <= 3'd4)
        else $error("region_check: %0d stores counted in four stages", rc_stores);
    end
  end

endmodule
