// ----------------------------------------------------------------------------
// config_regs.sv    Configuration registers and read-back records
// ----------------------------------------------------------------------------

module config_regs
  import rwe_pkg::*;
#(
  parameter int NUM_QP = 64
) (
  input  logic                clk,
  input  logic                rst,

  // Commands from region_check
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic [2:0]          cfg_function,
  input  logic [7:0]          cfg_index,
  input  logic [63:0]         cfg_value,
  input  logic                fault_event,

  // Status from the ordering side
  input  logic [15:0]         stale_acks,
  input  logic [8:0]          outstanding,

  // Read-back records
  output logic                readback_valid,
  input  logic                readback_ready,
  output logic [RECORD_W-1:0] readback_record,

  output logic [15:0]         idle_timeout,
  output logic                active
);

  logic        take;
  logic [15:0] faults;
  logic [63:0] register_value;
  logic [7:0]  record_tag;
  logic [63:0] record_value;

  assign cfg_ready = ~readback_valid;
  assign take      = cfg_valid & cfg_ready;

  // Register file
  always_comb begin
    case (cfg_index)
      REG_IDLE_TIMEOUT: register_value = {48'b0, idle_timeout};
      REG_STALE_ACKS:   register_value = {48'b0, stale_acks};
      REG_FAULTS:       register_value = {48'b0, faults};
      REG_NUM_QP:       register_value = 64'(NUM_QP);
      REG_OUTSTANDING:  register_value = {55'b0, outstanding};
      default:          register_value = '0;
    endcase
  end

  // A timeout of 0 is kept as 1
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_timeout <= IDLE_TIMEOUT_RESET;
    end else if (take && cfg_function == CFG_WRITE_REG && cfg_index == REG_IDLE_TIMEOUT) begin
      idle_timeout <= (cfg_value[15:0] == '0) ? 16'd1 : cfg_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      faults <= '0;
    end else if (fault_event && faults != '1) begin
      faults <= faults + 16'd1;
    end
  end

  // Read-back record
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
    end else if (take && cfg_function != CFG_WRITE_REG) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && cfg_function != CFG_WRITE_REG) begin
      record_tag   <= cfg_index;
      record_value <= (cfg_function == CFG_READ_REG) ? register_value : cfg_value;
    end
  end

  always_comb begin
    readback_record = '0;
    readback_record[REC_KIND_LSB +: 4]   = KIND_READBACK;
    readback_record[REC_TAG_LSB +: 8]    = record_tag;
    readback_record[REC_VALUE_LSB +: 64] = record_value;
  end

  assign active = readback_valid;

endmodule
