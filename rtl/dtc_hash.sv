// ============================================================================
// dtc_hash.sv  Pipelined CRC-64 fingerprint of the write line
// ============================================================================
module dtc_hash
  import dtc_pkg::*;
#(
  parameter int SIDE_W = 12
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [LINE_W-1:0] in_data,
  input  logic [SIDE_W-1:0] in_side,

  output logic              out_valid,
  output logic [FP_W-1:0]   out_fp,
  output logic [SIDE_W-1:0] out_side
);

  // ==========================================================================
  // CRC-64/ECMA-182 as a linear map
  // ==========================================================================
  // Message bit 0 is shifted in last, so its column is x^64 mod P (the
  // polynomial itself), and every higher bit multiplies the column by x once
  // more.
  localparam logic [FP_W-1:0] POLY   = 64'h42F0_E1EB_A9EA_3693;
  localparam int              PARTS  = 4;
  localparam int              PART_W = LINE_W / PARTS;

  function automatic logic [FP_W-1:0] part_crc(input logic [PART_W-1:0] bits, input int offset);
    logic [FP_W-1:0] column;
    logic [FP_W-1:0] sum;
    column = POLY;
    sum    = '0;
    for (int i = 0; i < offset; i++) begin
      column = {column[FP_W-2:0], 1'b0} ^ (column[FP_W-1] ? POLY : '0);
    end
    for (int i = 0; i < PART_W; i++) begin
      sum    = sum ^ (bits[i] ? column : '0);
      column = {column[FP_W-2:0], 1'b0} ^ (column[FP_W-1] ? POLY : '0);
    end
    return sum;
  endfunction

  // ==========================================================================
  // Stage 1: four partial sums of 128 message bits each
  // ==========================================================================
  // The first XOR levels sit between the data port and this register, so
  // the line is never held in a register of its own.
  logic                   stage1_valid;
  logic [SIDE_W-1:0]      stage1_side;
  logic [FP_W-1:0]        stage1_sum [PARTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_side <= in_side;
    for (int p = 0; p < PARTS; p++) begin
      stage1_sum[p] <= part_crc(in_data[p*PART_W +: PART_W], p * PART_W);
    end
  end

  // ==========================================================================
  // Stage 2: pairs
  // ==========================================================================
  logic                   stage2_valid;
  logic [SIDE_W-1:0]      stage2_side;
  logic [FP_W-1:0]        stage2_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_side   <= stage1_side;
    stage2_sum[0] <= stage1_sum[0] ^ stage1_sum[1];
    stage2_sum[1] <= stage1_sum[2] ^ stage1_sum[3];
  end

  // ==========================================================================
  // Stage 3: fingerprint
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_side <= stage2_side;
    out_fp   <= stage2_sum[0] ^ stage2_sum[1];
  end

endmodule
