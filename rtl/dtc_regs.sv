// ============================================================================
// dtc_regs.sv  Control and status registers and command sequencer
// ============================================================================
module dtc_regs
  import dtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Register access from the bridge, answered in the same cycle
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [9:0]          access_addr,
  input  logic [31:0]         access_wdata,
  output logic [31:0]         access_rdata,
  output logic                access_error,

  // Slices
  input  logic [SLICES-1:0]   slice_ready,
  input  logic [SLICES-1:0]   slice_done,
  output logic                command_send,
  output logic [1:0]          command_op,

  // Allocator
  input  logic [PTR_W-1:0]    alloc_limit,
  input  logic [PTR_W-1:0]    alloc_next,
  input  logic                alloc_low,
  output logic                region_load,
  output logic [PTR_W-1:0]    region_base,
  output logic [PTR_W-1:0]    region_limit,

  // Walks of LP_FLUSH still in the walker
  output logic                walk_drain_start,
  input  logic                walk_drain_done,

  // Progress of writes, for the end of FP_INVALIDATE
  input  logic [SEQ_W-1:0]    write_seq,
  input  logic [SEQ_W-1:0]    retire_seq,
  input  logic                pointer_wait,
  input  logic                compare_wait,
  output logic                candidate_drop,

  input  logic                table_error,
  output logic [PTR_W-1:0]    table_base,
  output logic                init_done,
  output logic                traffic_enable,
  output logic                responses_open
);

  // ==========================================================================
  // Map
  // ==========================================================================
  localparam logic [9:0]  CTRL        = 10'h000;
  localparam logic [9:0]  CMD         = 10'h001;
  localparam logic [9:0]  STATUS      = 10'h002;
  localparam logic [9:0]  TABLE_BASE  = 10'h003;
  localparam logic [9:0]  ALLOC_BASE  = 10'h004;
  localparam logic [9:0]  ALLOC_LIMIT = 10'h005;
  localparam logic [9:0]  ALLOC_NEXT  = 10'h006;
  localparam logic [9:0]  ID          = 10'h007;
  localparam logic [31:0] ID_VALUE    = 32'h4454_4301;

  logic             enable;
  logic [PTR_W-1:0] shadow_base;
  logic             table_error_flag;
  logic             flush_busy;
  logic             invalidate_busy;

  logic             write_ctrl;
  logic             write_cmd;
  logic             write_status;
  logic             write_table;
  logic             write_base;
  logic             write_limit;
  logic             cmd_error;
  logic             table_refused;
  logic             base_refused;
  logic             limit_refused;

  // ==========================================================================
  // Decode
  // ==========================================================================
  assign write_ctrl   = access_valid & access_write & init_done & (access_addr == CTRL);
  assign write_cmd    = access_valid & access_write & init_done & (access_addr == CMD);
  assign write_status = access_valid & access_write & init_done & (access_addr == STATUS);
  assign write_table  = access_valid & access_write & init_done & (access_addr == TABLE_BASE);
  assign write_base   = access_valid & access_write & init_done & (access_addr == ALLOC_BASE);
  assign write_limit  = access_valid & access_write & init_done & (access_addr == ALLOC_LIMIT);

  assign cmd_error     = (access_wdata[0] & flush_busy) | (access_wdata[1] & invalidate_busy);
  assign table_refused = enable;
  assign base_refused  = invalidate_busy;
  assign limit_refused = invalidate_busy | (shadow_base == '0) | (shadow_base > access_wdata);

  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    if (!init_done) begin
      access_error = 1'b1;
    end else begin
      case (access_addr)
        CTRL: begin
          access_rdata = {31'b0, enable};
        end
        CMD: begin
          access_error = access_write & cmd_error;
        end
        STATUS: begin
          access_rdata = {27'b0, table_error_flag, alloc_low, invalidate_busy, flush_busy, init_done};
        end
        TABLE_BASE: begin
          access_rdata = table_base;
          access_error = access_write & table_refused;
        end
        ALLOC_BASE: begin
          access_rdata = shadow_base;
          access_error = access_write & base_refused;
        end
        ALLOC_LIMIT: begin
          access_rdata = alloc_limit;
          access_error = access_write & limit_refused;
        end
        ALLOC_NEXT: begin
          access_rdata = alloc_next;
        end
        ID: begin
          access_rdata = ID_VALUE;
        end
        default: begin
          access_error = 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable           <= 1'b0;
      table_base       <= '0;
      shadow_base      <= '0;
      table_error_flag <= 1'b0;
      region_load      <= 1'b0;
      init_done        <= 1'b0;
      traffic_enable   <= 1'b0;
      responses_open   <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_table & !table_refused) begin
        table_base <= access_wdata;
      end
      if (write_base & !base_refused) begin
        shadow_base <= access_wdata;
      end
      if (table_error) begin
        table_error_flag <= 1'b1;
      end else if (write_status & access_wdata[4]) begin
        table_error_flag <= 1'b0;
      end
      region_load    <= write_limit & !limit_refused;
      init_done      <= &slice_ready;
      traffic_enable <= init_done & enable;
      // Walk responses and compare results stay open once traffic has started,
      // so work accepted before ENABLE is cleared can still finish
      if (init_done & enable) begin
        responses_open <= 1'b1;
      end
    end
  end

  // Base, limit and next are loaded together in the allocator
  always_ff @(posedge clk) begin
    if (write_limit) begin
      region_base  <= shadow_base;
      region_limit <= access_wdata;
    end
  end

  // ==========================================================================
  // Command sequencer
  // ==========================================================================
  // The slices take one command at a time. LP_FLUSH stays busy after the
  // slices are done until the walker has sent every walk it then held, which
  // includes every write-back of the flush.
  //
  // FP_INVALIDATE stays busy after the slices are done until every write
  // accepted before then has left the reorder buffer, so no FP result read
  // before the clear is still unused. A write of those that waits for a
  // pointer while the allocator has none ends the wait early, because no
  // region can be loaded while the command is busy. The dup writes of those
  // that retire later drop their candidate and take a fresh pointer. At most
  // ROB_ENTRIES writes and the 8 of the FP queue are accepted and not
  // retired, so the distance to the mark stays far from the wrap of the
  // order numbers.
  //
  // The same wait, or a failed compare that waits for a pointer, also ends
  // the busy bit while the command still waits behind an LP_FLUSH in the
  // slices. The flush can wait on a dirty way that the entry of such a write
  // has pinned, so it ends only after the next region. Every candidate is
  // then dropped until the clear is done and its drain has passed the mark.
  // A CMD write can start FP_INVALIDATE again meanwhile, so the drain ends
  // the busy bit only with no clear still to run.
  logic              flush_pending;
  logic              invalidate_pending;
  logic              active;
  logic [1:0]        active_op;
  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] done_seen_next;
  logic              all_done;
  logic              draining;
  logic              dropping;
  logic              drain_reached;
  logic              drain_end;
  logic              walk_draining;
  logic [SEQ_W-1:0]  drain_mark;
  logic [SEQ_W-1:0]  drain_distance;
  logic [SEQ_W-1:0]  drain_left;
  logic              start_flush;
  logic              start_invalidate;
  logic              send_next;
  logic              clear_ahead;
  logic              clear_owed;
  logic              invalidate_early;
  logic              invalidate_done;

  assign start_flush      = write_cmd & !cmd_error & access_wdata[0];
  assign start_invalidate = write_cmd & !cmd_error & access_wdata[1];
  assign done_seen_next   = done_seen | slice_done;
  assign all_done         = active & (done_seen_next == '1);
  assign send_next        = !active & !command_send & !walk_draining & (flush_pending | invalidate_pending);
  assign drain_distance   = retire_seq - drain_mark;
  assign drain_left       = drain_mark - retire_seq;
  assign drain_reached    = !drain_distance[SEQ_W-1];
  assign drain_end        = draining & (drain_reached | pointer_wait);
  assign clear_ahead      = invalidate_pending | (active & (active_op == CMD_FP_INVALIDATE));
  assign invalidate_early = invalidate_pending & active & (active_op == CMD_LP_FLUSH) & (pointer_wait | compare_wait);
  assign invalidate_done  = all_done & (active_op == CMD_FP_INVALIDATE);
  assign candidate_drop   = clear_owed | (dropping & !drain_reached);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy         <= 1'b0;
      invalidate_busy    <= 1'b0;
      flush_pending      <= 1'b0;
      invalidate_pending <= 1'b0;
      active             <= 1'b0;
      active_op          <= '0;
      done_seen          <= '0;
      draining           <= 1'b0;
      dropping           <= 1'b0;
      clear_owed         <= 1'b0;
      drain_mark         <= '0;
      walk_draining      <= 1'b0;
      walk_drain_start   <= 1'b0;
      command_send       <= 1'b0;
      command_op         <= '0;
    end else begin
      command_send <= send_next;

      if (send_next) begin
        command_op <= flush_pending ? CMD_LP_FLUSH : CMD_FP_INVALIDATE;
        active_op  <= flush_pending ? CMD_LP_FLUSH : CMD_FP_INVALIDATE;
        active     <= 1'b1;
        done_seen  <= '0;
        if (flush_pending) begin
          flush_pending <= 1'b0;
        end else begin
          invalidate_pending <= 1'b0;
        end
      end else if (all_done) begin
        active    <= 1'b0;
        done_seen <= '0;
      end else if (active) begin
        done_seen <= done_seen_next;
      end

      walk_drain_start <= all_done & (active_op == CMD_LP_FLUSH);
      if (all_done & (active_op == CMD_LP_FLUSH)) begin
        walk_draining <= 1'b1;
      end else if (walk_drain_done) begin
        walk_draining <= 1'b0;
      end

      if (start_flush) begin
        flush_busy    <= 1'b1;
        flush_pending <= 1'b1;
      end else if (walk_drain_done) begin
        flush_busy <= 1'b0;
      end

      if (invalidate_done) begin
        draining   <= 1'b1;
        drain_mark <= write_seq;
      end else if (drain_end) begin
        draining <= 1'b0;
      end

      // Candidates of the writes before the mark
      if ((drain_end & !drain_reached) | (invalidate_done & clear_owed)) begin
        dropping <= 1'b1;
      end else if (drain_reached) begin
        dropping <= 1'b0;
      end

      // Busy fell before the clear
      if (invalidate_early) begin
        clear_owed <= 1'b1;
      end else if (invalidate_done & !invalidate_pending) begin
        clear_owed <= 1'b0;
      end

      if (start_invalidate) begin
        invalidate_busy    <= 1'b1;
        invalidate_pending <= 1'b1;
      end else if (invalidate_early | (drain_end & !clear_ahead)) begin
        invalidate_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(active & ((slice_done & done_seen) != '0))) else $error("slice reported a command done twice");
      assert (!(!active & (slice_done != '0))) else $error("command done with no command in flight");
      assert (!(draining | dropping) | (drain_left <= SEQ_W'(ROB_ENTRIES + 8))) else $error("reorder buffer drain %0d writes from its mark", drain_left);
      assert (!(walk_drain_done & !walk_draining)) else $error("walk drain done with no flush in flight");
    end
  end

endmodule
