// ============================================================================
// dtc_lfsr.sv  Pseudo-random source for victim choice
// ============================================================================
module dtc_lfsr (
  input  logic        clk,
  input  logic        reset_n,
  output logic [2:0]  random
);

  logic [15:0] value;
  logic        feedback;

  // Taps 16, 14, 13 and 11 give the maximal sequence
  assign feedback = value[15] ^ value[13] ^ value[12] ^ value[10];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      value <= 16'h0001;
    end else begin
      value <= {value[14:0], feedback};
    end
  end

  assign random = value[2:0];

endmodule
