// ---------------------------------------------------------------------------
// rwe_bench_pkg.sv    Formats and random source of the testbench
// ---------------------------------------------------------------------------

package rwe_bench_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------

`ifdef RWE_QP96
  localparam int NUM_QP       = 96;
`else
  localparam int NUM_QP       = 48;
`endif
  localparam int NUM_TAGS     = 256;
  localparam int READ_CREDITS = 16;
  localparam int MAX_BEATS    = 128;
  localparam int MAX_LENGTH   = 4096;

  localparam int TYPE_WRITE = 1;
  localparam int TYPE_READ  = 2;

  localparam int KIND_WRITE    = 1;
  localparam int KIND_READ     = 2;
  localparam int KIND_FAULT    = 3;
  localparam int KIND_READBACK = 4;
  localparam int KIND_REJECT   = 5;

  localparam int FAULT_INVALID  = 1;
  localparam int FAULT_NO_WRITE = 2;
  localparam int FAULT_BOUNDS   = 3;
  localparam int FAULT_QP       = 4;
  localparam int FAULT_ENABLES  = 5;
  localparam int FAULT_ADDRESS  = 6;
  localparam int FAULT_TOO_LONG = 7;
  localparam int FAULT_FUNCTION = 8;

  localparam int FUNCTION_WRITE_ENTRY = 0;
  localparam int FUNCTION_READ_ENTRY  = 1;
  localparam int FUNCTION_WRITE_REG   = 2;
  localparam int FUNCTION_READ_REG    = 3;

  localparam int REG_IDLE_TIMEOUT = 0;
  localparam int REG_STALE_ACKS   = 1;
  localparam int REG_FAULTS       = 2;
  localparam int REG_NUM_QP       = 3;
  localparam int REG_OUTSTANDING  = 4;

  localparam int IDLE_TIMEOUT_RESET = 64;

  // Beats of a beat buffer chunk
`ifdef RWE_QP96
  localparam int CHUNK_BEATS = 4;
`else
  localparam int CHUNK_BEATS = 8;
`endif

  // -------------------------------------------------------------------------
  // Page map
  // -------------------------------------------------------------------------

  // Page p holds the region of QP p below NUM_QP. The special pages start at
  // page 64, or at NUM_QP above 64, and the wrong-QP region names a QP at or
  // above NUM_QP (QP 70 at NUM_QP 48).
  localparam int PAGE_SPECIAL   = (NUM_QP > 64) ? NUM_QP : 64;
  localparam int PAGE_WRONG_QP  = PAGE_SPECIAL;
  localparam int PAGE_INVALID   = PAGE_SPECIAL + 1;
  localparam int PAGE_READ_ONLY = PAGE_SPECIAL + 2;
  localparam int PAGE_SHORT     = PAGE_SPECIAL + 3;
  localparam int PAGE_SECOND    = PAGE_SPECIAL + 4;
  localparam int PAGE_REWRITE   = PAGE_SPECIAL + 8;
  localparam int PAGE_LATE      = PAGE_SPECIAL + 9;
  localparam int PAGE_READBACK  = PAGE_SPECIAL + 16;
  localparam int PAGE_SCRATCH   = PAGE_SPECIAL + 36;
  localparam int PAGE_LAST_SET  = PAGE_REWRITE;
  localparam int FOREIGN_QP     = NUM_QP + 22;

  // -------------------------------------------------------------------------
  // Ingress beat
  // -------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [31:0]  be;
    logic [63:0]  hdr;
    bit           last;
  } ingress_beat_t;

  function automatic logic [63:0] store_header(bit config_page, int page, int offset,
                                               bit fence, bit close);
    logic [63:0] hdr;
    hdr        = '0;
    hdr[32]    = config_page;
    hdr[31:24] = page[7:0];
    hdr[23:5]  = offset[18:0];
    hdr[1]     = fence;
    hdr[0]     = close;
    return hdr;
  endfunction

  function automatic logic [63:0] config_header(int function_code, int index);
    logic [63:0] hdr;
    hdr        = '0;
    hdr[32]    = 1'b1;
    hdr[15:13] = function_code[2:0];
    hdr[12:5]  = index[7:0];
    return hdr;
  endfunction

  function automatic logic [27:0] beat_address(logic [63:0] hdr);
    return hdr[32:5];
  endfunction

  // -------------------------------------------------------------------------
  // Protection table entry
  // -------------------------------------------------------------------------

  function automatic logic [127:0] region_entry(logic [55:0] base, int length,
                                                logic [31:0] rkey, int qp,
                                                bit valid, bit write);
    logic [127:0] entry;
    entry          = '0;
    entry[55:0]    = base;
    entry[79:56]   = length[23:0];
    entry[111:80]  = rkey;
    entry[119:112] = qp[7:0];
    entry[120]     = valid;
    entry[121]     = write;
    return entry;
  endfunction

  // -------------------------------------------------------------------------
  // Operation descriptor
  // -------------------------------------------------------------------------

  function automatic logic [127:0] operation_descriptor(int op_type, bit fence, int qp,
                                                        int tag, int length,
                                                        logic [55:0] raddr,
                                                        logic [31:0] rkey, int lane);
    logic [127:0] desc;
    desc          = '0;
    desc[1:0]     = op_type[1:0];
    desc[2]       = fence;
    desc[10:3]    = qp[7:0];
    desc[18:11]   = tag[7:0];
    desc[31:19]   = length[12:0];
    desc[87:32]   = raddr;
    desc[119:88]  = rkey;
    desc[124:120] = lane[4:0];
    return desc;
  endfunction

  function automatic logic [63:0] ack_word(int tag, int status, logic [47:0] upper);
    logic [63:0] word;
    word        = '0;
    word[7:0]   = tag[7:0];
    word[15:8]  = status[7:0];
    word[63:16] = upper;
    return word;
  endfunction

  function automatic logic [127:0] completion_record(int kind, int qp, int tag, int status,
                                                     int length, logic [63:0] value);
    logic [127:0] record;
    record         = '0;
    record[3:0]    = kind[3:0];
    record[11:4]   = qp[7:0];
    record[19:12]  = tag[7:0];
    record[27:20]  = status[7:0];
    record[40:28]  = length[12:0];
    record[127:64] = value;
    return record;
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("kind %0d qp %0d tag %0d status %0d length %0d value %h upper %h",
                     record[3:0], record[11:4], record[19:12], record[27:20], record[40:28],
                     record[127:64], record[63:41]);
  endfunction

  function automatic string descriptor_text(logic [127:0] desc);
    return $sformatf("type %0d fence %0d qp %0d tag %0d length %0d raddr %h rkey %h lane %0d top %0d",
                     desc[1:0], desc[2], desc[10:3], desc[18:11], desc[31:19], desc[87:32],
                     desc[119:88], desc[124:120], desc[127:125]);
  endfunction

  // -------------------------------------------------------------------------
  // Random source
  // -------------------------------------------------------------------------

  // Own generator, so that a seed gives the same traffic in every simulator
  // and a reseeded $urandom in gate-level runs changes nothing.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [63:0] wide();
      logic [63:0] value;
      value[63:32] = next();
      value[31:0]  = next();
      return value;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

endpackage
