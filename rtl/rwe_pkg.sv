// ----------------------------------------------------------------------------
// rwe_pkg.sv    Common widths, codes and field positions
// ----------------------------------------------------------------------------

package rwe_pkg;

  // Widths
  localparam int DATA_W      = 256;
  localparam int BE_W        = 32;
  localparam int HDR_W       = 64;
  localparam int DESC_W      = 128;
  localparam int RECORD_W    = 128;
  localparam int ACK_W       = 64;
  localparam int QP_W        = 8;
  localparam int TAG_W       = 8;
  localparam int LANE_W      = 5;
  localparam int LEN_W       = 13;
  localparam int RADDR_W     = 56;
  localparam int RKEY_W      = 32;
  localparam int PAGE_W      = 8;
  localparam int OFFSET_W    = 19;
  localparam int ADDR_W      = 28;
  localparam int REGION_LEN_W = 24;

  // Beat buffer and write size
  localparam int BUFFER_BEATS    = 512;
  localparam int MAX_BEATS       = 128;
  localparam int CHUNK_SPARE     = 2;
  localparam int SHORTAGE_MARGIN = 10;

  // Ingress FIFO word: {last, hdr, be, data}
  localparam int FIFO_WORD_W = DATA_W + BE_W + HDR_W + 1;
  localparam int FIFO_PTR_W  = 7;

  // Operation types
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_READ  = 2'd2;

  // Completion kinds
  localparam logic [3:0] KIND_WRITE    = 4'd1;
  localparam logic [3:0] KIND_READ     = 4'd2;
  localparam logic [3:0] KIND_FAULT    = 4'd3;
  localparam logic [3:0] KIND_READBACK = 4'd4;
  localparam logic [3:0] KIND_REJECT   = 4'd5;

  // Fault codes
  localparam logic [3:0] FAULT_NONE     = 4'd0;
  localparam logic [3:0] FAULT_INVALID  = 4'd1;
  localparam logic [3:0] FAULT_NO_WRITE = 4'd2;
  localparam logic [3:0] FAULT_LENGTH   = 4'd3;
  localparam logic [3:0] FAULT_QP       = 4'd4;
  localparam logic [3:0] FAULT_ENABLES  = 4'd5;
  localparam logic [3:0] FAULT_ADDRESS  = 4'd6;
  localparam logic [3:0] FAULT_SIZE     = 4'd7;
  localparam logic [3:0] FAULT_CONFIG   = 4'd8;

  // Configuration functions, hdr[15:13]
  localparam logic [2:0] CFG_WRITE_ENTRY = 3'd0;
  localparam logic [2:0] CFG_READ_ENTRY  = 3'd1;
  localparam logic [2:0] CFG_WRITE_REG   = 3'd2;
  localparam logic [2:0] CFG_READ_REG    = 3'd3;

  // Registers
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'd0;
  localparam logic [7:0] REG_STALE_ACKS   = 8'd1;
  localparam logic [7:0] REG_FAULTS       = 8'd2;
  localparam logic [7:0] REG_NUM_QP       = 8'd3;
  localparam logic [7:0] REG_OUTSTANDING  = 8'd4;
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'd64;

  // Header fields
  localparam int HDR_CLOSE  = 0;
  localparam int HDR_FENCE  = 1;
  localparam int HDR_CONFIG = 32;
  localparam int HDR_COUNT  = 33;
  localparam int COUNT_W    = 8;

  // Protection table entry fields
  localparam int ENTRY_BASE_LSB   = 0;
  localparam int ENTRY_LEN_LSB    = 56;
  localparam int ENTRY_RKEY_LSB   = 80;
  localparam int ENTRY_QP_LSB     = 112;
  localparam int ENTRY_VALID      = 120;
  localparam int ENTRY_WRITE      = 121;

  // Descriptor fields
  localparam int DESC_TYPE_LSB  = 0;
  localparam int DESC_FENCE     = 2;
  localparam int DESC_QP_LSB    = 3;
  localparam int DESC_TAG_LSB   = 11;
  localparam int DESC_LEN_LSB   = 19;
  localparam int DESC_RADDR_LSB = 32;
  localparam int DESC_RKEY_LSB  = 88;
  localparam int DESC_LANE_LSB  = 120;

  // Completion record fields
  localparam int REC_KIND_LSB   = 0;
  localparam int REC_QP_LSB     = 4;
  localparam int REC_TAG_LSB    = 12;
  localparam int REC_STATUS_LSB = 20;
  localparam int REC_LEN_LSB    = 28;
  localparam int REC_VALUE_LSB  = 64;

endpackage
