// ============================================================================
// dtc_held_reads.sv  Held-read slots and replay order of one slice
// ============================================================================
module dtc_held_reads
  import dtc_pkg::*;
#(
  parameter int ENTRIES = MSHR_ENTRIES,
  parameter int SLOTS   = HELD_SLOTS
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // Reservation by a new read at issue
  output logic                      slot_available,
  output logic [$clog2(SLOTS)-1:0]  slot_index,
  input  logic                      reserve,

  // Outcome of the read in the macro stage
  input  logic                      outcome_valid,
  input  logic [$clog2(SLOTS)-1:0]  outcome_slot,
  input  logic                      outcome_replay,
  input  logic                      outcome_held,
  input  logic [$clog2(ENTRIES)-1:0] outcome_entry,
  input  logic                      outcome_victim,
  input  logic [KEY_W-1:0]          outcome_key,
  input  logic [TAG_W-1:0]          outcome_tag,
  input  logic [RSEQ_W-1:0]         outcome_rseq,
  input  logic                      outcome_park,
  input  logic [PARK_W-1:0]         outcome_park_count,

  // Begin allocations for parked reads, a cycle late
  input  logic                      begin_bind,
  input  logic [$clog2(ENTRIES)-1:0] begin_entry,

  // Entry releases
  input  logic [ENTRIES-1:0]        release_primary,
  input  logic [ENTRIES-1:0]        release_all,

  // Replay register
  output logic                      replay_valid,
  output logic [$clog2(SLOTS)-1:0]  replay_slot,
  output logic [KEY_W-1:0]          replay_key,
  output logic [TAG_W-1:0]          replay_tag,
  output logic [RSEQ_W-1:0]         replay_rseq,
  input  logic                      replay_take,

  // Released reads of the restarting remap's line
  input  logic                      restart_valid,
  input  logic [KEY_W-1:0]          restart_key,
  output logic                      replay_line_clear
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int IDX_W  = $clog2(ENTRIES);

  typedef enum logic [2:0] {
    SLOT_FREE     = 3'd0,
    SLOT_RESERVED = 3'd1,
    SLOT_HELD     = 3'd2,
    SLOT_READY    = 3'd3,
    SLOT_REPLAY   = 3'd4,
    SLOT_BEGIN    = 3'd5
  } slot_state_t;

  slot_state_t          slot_state   [SLOTS];
  logic [IDX_W-1:0]     slot_entry   [SLOTS];
  logic [SLOTS-1:0]     slot_victim;
  logic [SLOTS-1:0]     older_than   [SLOTS];
  logic [KEY_W-1:0]     slot_key     [SLOTS];
  logic [TAG_W-1:0]     slot_tag     [SLOTS];
  logic [RSEQ_W-1:0]    slot_rseq    [SLOTS];
  logic [PARK_W-1:0]    slot_count   [SLOTS];

  logic [SLOTS-1:0]     free_vector;
  logic [SLOTS-1:0]     ready_vector;
  logic [SLOTS-1:0]     busy_vector;
  logic [SLOTS-1:0]     oldest_ready;
  logic [SLOTS-1:0]     wake;
  logic [SLOTS-1:0]     newly_held;
  logic [SLOTS-1:0]     newly_parked;
  logic [SLOTS-1:0]     begin_reached;
  logic [SLOTS-1:0]     payload_load;
  logic [SLOTS-1:0]     pending;
  logic [SLOTS-1:0]     pending_q;
  logic [SLOTS-1:0]     line_busy;
  logic                 line_busy_q;
  logic [SLOTS-1:0]     gated_clock;
  logic                 replay_load;
  logic [SLOT_W-1:0]    replay_pick;

  // ==========================================================================
  // Slot status
  // ==========================================================================
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_vector[slot]  = (slot_state[slot] == SLOT_FREE);
      ready_vector[slot] = (slot_state[slot] == SLOT_READY);
      busy_vector[slot]  = (slot_state[slot] == SLOT_HELD) || (slot_state[slot] == SLOT_READY)
                         || (slot_state[slot] == SLOT_REPLAY) || (slot_state[slot] == SLOT_BEGIN);
      wake[slot]         = (slot_state[slot] == SLOT_HELD)
                         && (release_all[slot_entry[slot]]
                             || (release_primary[slot_entry[slot]] && !slot_victim[slot]));
      newly_held[slot]   = outcome_valid && !outcome_replay && outcome_held
                         && (outcome_slot == SLOT_W'(slot));
      newly_parked[slot] = newly_held[slot] && outcome_park;
      // A parked read waits on the entry of the begin that its count reaches
      begin_reached[slot] = begin_bind
                          && ((newly_parked[slot] && (outcome_park_count == PARK_W'(1)))
                              || ((slot_state[slot] == SLOT_BEGIN) && (slot_count[slot] == PARK_W'(1))));
    end
  end

  always_comb begin
    slot_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_vector[slot]) begin
        slot_index = SLOT_W'(slot);
      end
    end
  end

  assign slot_available = |free_vector;

  // Oldest ready slot by the age matrix
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest_ready[slot] = ready_vector[slot] && !(|(ready_vector & older_than[slot]));
    end
  end

  always_comb begin
    replay_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (oldest_ready[slot]) begin
        replay_pick = SLOT_W'(slot);
      end
    end
  end

  assign replay_load = (!replay_valid || replay_take) && (|ready_vector);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (reserve && (slot_index == SLOT_W'(slot))) begin
          slot_state[slot] <= SLOT_RESERVED;
        end else if (outcome_valid && (outcome_slot == SLOT_W'(slot))) begin
          if (!outcome_held) begin
            slot_state[slot] <= SLOT_FREE;
          end else if (outcome_park) begin
            slot_state[slot] <= begin_reached[slot] ? SLOT_HELD : SLOT_BEGIN;
          end else if (release_all[outcome_entry]
                       || (release_primary[outcome_entry] && !outcome_victim)) begin
            slot_state[slot] <= SLOT_READY;
          end else begin
            slot_state[slot] <= SLOT_HELD;
          end
        end else if (replay_load && (replay_pick == SLOT_W'(slot))) begin
          slot_state[slot] <= SLOT_REPLAY;
        end else if (wake[slot]) begin
          slot_state[slot] <= SLOT_READY;
        end else if (begin_reached[slot]) begin
          slot_state[slot] <= SLOT_HELD;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (begin_reached[slot]) begin
        slot_entry[slot]  <= begin_entry;
        slot_victim[slot] <= 1'b0;
      end else if (outcome_valid && outcome_held && (outcome_slot == SLOT_W'(slot))) begin
        slot_entry[slot]  <= outcome_entry;
        slot_victim[slot] <= outcome_victim;
      end
    end
  end

  // Begin takes left before a parked read's begin
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (newly_parked[slot]) begin
        slot_count[slot] <= outcome_park_count - PARK_W'(begin_bind);
      end else if (begin_bind && (slot_state[slot] == SLOT_BEGIN)) begin
        slot_count[slot] <= slot_count[slot] - 1'b1;
      end
    end
  end

  // Age matrix: a slot that becomes held is younger than every occupied slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        older_than[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (newly_held[slot]) begin
            older_than[slot][other] <= busy_vector[other] && !newly_held[other];
          end else if (newly_held[other]) begin
            older_than[slot][other] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slot payload, one clock gate per slot
  // ==========================================================================
  assign payload_load = newly_held;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [KEY_W-1:0]   key;
    logic [TAG_W-1:0]   tag;
    logic [RSEQ_W-1:0]  rseq;

    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load[slot]),
      .test_enable (scan_en),
      .gclk        (gated_clock[slot])
    );

    always_ff @(posedge gated_clock[slot]) begin
      key  <= outcome_key;
      tag  <= outcome_tag;
      rseq <= outcome_rseq;
    end

    assign slot_key[slot]  = key;
    assign slot_tag[slot]  = tag;
    assign slot_rseq[slot] = rseq;
  end

  // ==========================================================================
  // Replay register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid <= 1'b0;
    end else begin
      if (replay_load) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_slot <= replay_pick;
      replay_key  <= slot_key[replay_pick];
      replay_tag  <= slot_tag[replay_pick];
      replay_rseq <= slot_rseq[replay_pick];
    end
  end


  // ==========================================================================
  // Released reads of the restarting remap's line
  // ==========================================================================
  // A released read that has not passed its replay compare is older than every
  // waiting remap of its line. The key compare is registered, so a slot that
  // was released in the last cycle also holds the restart for a cycle.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending[slot]   = (slot_state[slot] == SLOT_READY) || (slot_state[slot] == SLOT_REPLAY);
      line_busy[slot] = pending[slot] && (slot_key[slot] == restart_key);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q   <= '0;
      line_busy_q <= 1'b0;
    end else begin
      pending_q   <= pending;
      line_busy_q <= restart_valid && (|line_busy);
    end
  end

  assign replay_line_clear = !line_busy_q && !(|(pending & ~pending_q));

  // Checks start with the first reset. From a random start state the
  // registered reset reads high until the first edge. Only the checks
  // read this flag, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_on <= 1'b1;
  end

  // Slot checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(reserve && !slot_available))
        else $error("held-read slot reserved while none is free");
      assert (!(outcome_valid && !outcome_replay && (slot_state[outcome_slot] != SLOT_RESERVED)))
        else $error("new read outcome on an unreserved slot");
      assert (!(outcome_valid && outcome_replay && (slot_state[outcome_slot] != SLOT_REPLAY)))
        else $error("replay outcome on a slot not in replay");
      assert (!(outcome_valid && outcome_park && (outcome_replay || !outcome_held)))
        else $error("parked read outcome not held");
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (!((slot_state[slot] == SLOT_BEGIN) && (slot_count[slot] == '0)))
          else $error("held-read slot %0d parked past its begin", slot);
      end
    end
  end

endmodule
