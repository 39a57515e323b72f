// ============================================================================
// queue_miter.sv  Request queue against its mutated copy
// ============================================================================
module queue_miter (
  input logic          next_reset_n,
  input logic          next_in_valid,
  input logic [0:0]    next_in_data,
  input logic          next_take
);

  localparam int WIDTH   = 1;
  localparam int CREDITS = 8;

  // Clock of two solver steps; the inputs change only after its rising edge
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  logic              reset_n;
  logic              in_valid;
  logic [WIDTH-1:0]  in_data;
  logic              take;

  always_ff @(posedge clk) begin
    reset_n  <= next_reset_n;
    in_valid <= next_in_valid;
    in_data  <= next_in_data;
    take     <= next_take;
  end

  // Both copies
  logic              gold_stage_valid, mutant_stage_valid;
  logic              gold_stage_fresh, mutant_stage_fresh;
  logic [WIDTH-1:0]  gold_stage_data,  mutant_stage_data;
  logic              gold_backlog,     mutant_backlog;
  logic [3:0]        gold_pending,     mutant_pending;
  logic              gold_credit,      mutant_credit;
  logic [8:0]        gold_held,        mutant_held;
  logic [8:0]        gold_held_data,   mutant_held_data;
  logic [35:0]       gold_held_order,  mutant_held_order;
  logic [WIDTH-1:0]  gold_load_data,   mutant_load_data;

  queue_gold u_gold (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_data (in_data), .take (take),
    .stage_valid (gold_stage_valid), .stage_fresh (gold_stage_fresh), .stage_data (gold_stage_data),
    .backlog (gold_backlog), .pending (gold_pending), .credit (gold_credit),
    .held (gold_held), .held_data (gold_held_data), .held_order (gold_held_order), .load_data (gold_load_data)
  );

  queue_mutant u_mutant (
    .clk (clk), .reset_n (reset_n), .scan_en (1'b0),
    .in_valid (in_valid), .in_data (in_data), .take (take),
    .stage_valid (mutant_stage_valid), .stage_fresh (mutant_stage_fresh), .stage_data (mutant_stage_data),
    .backlog (mutant_backlog), .pending (mutant_pending), .credit (mutant_credit),
    .held (mutant_held), .held_data (mutant_held_data), .held_order (mutant_held_order), .load_data (mutant_load_data)
  );

  // Credit rule of the requester: eight credits from reset, one spent per request and one
  // back on each credit pulse, which may be spent in the cycle it arrives
  logic [3:0] held;

  always_ff @(posedge clk) begin
    if (!reset_n) held <= '0;
    else          held <= held + 4'(in_valid) - 4'(gold_credit);
  end

  always @* begin
    if (!reset_n) assume (!in_valid && !take);
    if (in_valid) assume (held - 4'(gold_credit) < 4'(CREDITS));
    if (take)     assume (gold_stage_valid);
  end

  // Every output in every cycle
  always @* begin
    assert (gold_stage_valid == mutant_stage_valid);
    assert (gold_stage_fresh == mutant_stage_fresh);
    assert (gold_stage_data  == mutant_stage_data);
    assert (gold_backlog     == mutant_backlog);
    assert (gold_pending     == mutant_pending);
    assert (gold_credit      == mutant_credit);
    assert (gold_held        == mutant_held);
    assert (gold_held_order  == mutant_held_order);
    assert (gold_load_data   == mutant_load_data);
    for (int place = 0; place < 9; place++) begin
      if (gold_held[place]) assert (gold_held_data[place] == mutant_held_data[place]);
    end
  end

endmodule
