// ============================================================================
// dtc_walker.sv  Table walk requests, word index and responses
// ============================================================================
module dtc_walker
  import dtc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 traffic_enable,
  input  logic [PTR_W-1:0]     table_base,

  // End of LP_FLUSH: every walk held at the start has left on walk_req
  input  logic                 drain_start,
  output logic                 drain_done,

  // Walk requests of the slices
  input  logic                 rs_walk_valid  [SLICES],
  input  logic [ENTRY_W-1:0]   rs_walk_entry  [SLICES],
  input  logic                 rs_walk_level2 [SLICES],
  input  logic                 rs_walk_write  [SLICES],
  input  logic [KEY_W-1:0]     rs_walk_key    [SLICES],
  input  logic [PTR_W-1:0]     rs_walk_base   [SLICES],
  input  logic [PTR_W-1:0]     rs_walk_wdata  [SLICES],
  output logic                 rq_walk_credit [SLICES],

  // Walk port
  output logic                 walk_req_valid,
  input  logic                 walk_req_ready,
  output logic [ADDR_W-1:0]    walk_req_addr,
  output logic                 walk_req_write,
  output logic [3:0]           walk_req_word,
  output logic [PTR_W-1:0]     walk_req_wdata,
  output logic [WALK_ID_W-1:0] walk_req_id,
  input  logic                 walk_rsp_valid,
  output logic                 walk_rsp_ready,
  input  logic [WALK_ID_W-1:0] walk_rsp_id,
  input  logic [LINE_W-1:0]    walk_rsp_data,

  // Selected word back to the slice, registered here
  output logic                 walkword_valid,
  output logic [SLICE_W-1:0]   walkword_slice,
  output logic [ENTRY_W-1:0]   walkword_entry,
  output logic [PTR_W-1:0]     walkword_word,

  output logic                 table_error
);

  localparam int COLUMNS = SLICES / 2;
  localparam int IDS     = SLICES * MSHR_ENTRIES;
  localparam int ID_W    = $clog2(IDS);
  localparam int HELD_W  = $clog2(WALK_CREDITS + 1);

  // ==========================================================================
  // Walk chain
  // ==========================================================================
  // A level-1 walk needs the key, and a level-2 walk its base, the lowest
  // key bit and the data, so both fit one payload.
  typedef struct packed {
    logic               level2;
    logic               write;
    logic [ENTRY_W-1:0] entry;
    logic [KEY_W-1:0]   address;
    logic [PTR_W-1:0]   wdata;
  } walk_t;

  localparam int WALK_W = $bits(walk_t);

  logic               chain_in_valid [SLICES];
  logic [WALK_W-1:0]  chain_in_data  [SLICES];
  logic               chain_credit   [SLICES];
  logic [HELD_W-1:0]  chain_held     [SLICES];
  logic               chain_valid;
  logic [WALK_W-1:0]  chain_data;
  logic [SLICE_W-1:0] chain_source;
  logic               walk_stop;
  walk_t              chain_walk;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_source
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int S = c + COLUMNS * r;
      localparam int J = 2 * c + r;
      walk_t packed_walk;

      assign packed_walk.level2  = rs_walk_level2[S];
      assign packed_walk.write   = rs_walk_write[S];
      assign packed_walk.entry   = rs_walk_entry[S];
      assign packed_walk.address = rs_walk_level2[S] ? {4'b0, rs_walk_base[S], rs_walk_key[S][0]} : rs_walk_key[S];
      assign packed_walk.wdata   = rs_walk_wdata[S];

      assign chain_in_valid[J]  = rs_walk_valid[S];
      assign chain_in_data[J]   = packed_walk;
      assign rq_walk_credit[S]  = chain_credit[J];
    end
  end

  dtc_chain #(
    .WIDTH    (WALK_W),
    .DEPTH    (WALK_CREDITS),
    .COLUMNS  (COLUMNS),
    .USE_STOP (1'b1)
  ) u_walk_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (chain_in_valid),
    .in_data    (chain_in_data),
    .credit     (chain_credit),
    .held       (chain_held),
    .stop       (walk_stop),
    .out_valid  (chain_valid),
    .out_data   (chain_data),
    .out_source (chain_source)
  );

  assign chain_walk = chain_data;

  // ==========================================================================
  // Address forming
  // ==========================================================================
  logic [PTR_W-1:0]     base_copy;
  logic [SLICE_W-1:0]   chain_slice;
  logic [KEY_W-2:0]     chain_key;
  logic [PTR_W-1:0]     chain_base;
  logic [ADDR_W-1:0]    level1_addr;
  logic [3:0]           level1_word;
  logic [3:0]           level2_word;
  logic [3:0]           chain_word;
  logic                 drop_write;
  logic                 form_valid;
  logic [ADDR_W-1:0]    form_addr;
  logic                 form_write;
  logic [3:0]           form_word;
  logic [PTR_W-1:0]     form_wdata;
  logic [WALK_ID_W-1:0] form_id;

  // The table base changes only while traffic is disabled
  always_ff @(posedge clk) begin
    base_copy <= table_base;
  end

  assign chain_slice = {chain_source[0], chain_source[SLICE_W-1:1]};
  assign chain_key   = chain_walk.address[KEY_W-1:1];
  assign chain_base  = chain_walk.address[PTR_W:1];

  assign level1_addr = {base_copy + {8'b0, chain_key[KEY_W-2:12]}, chain_key[11:4]};
  assign level1_word = chain_key[3:0];
  assign level2_word = {chain_walk.address[0], chain_slice};
  assign chain_word  = chain_walk.level2 ? level2_word : level1_word;

  // A level-2 write under an absent level-1 word has nowhere to go
  assign drop_write  = chain_walk.level2 & chain_walk.write & (chain_base == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid  <= 1'b0;
      table_error <= 1'b0;
    end else begin
      form_valid  <= chain_valid & !drop_write;
      table_error <= chain_valid & drop_write;
    end
  end

  always_ff @(posedge clk) begin
    form_addr  <= chain_walk.level2 ? {8'b0, chain_base} : level1_addr;
    form_write <= chain_walk.write;
    form_word  <= chain_word;
    form_wdata <= chain_walk.wdata;
    form_id    <= {chain_slice, chain_walk.entry};
  end

  // ==========================================================================
  // Walk port
  // ==========================================================================
  // Six places: the column stages and the forming register may deliver
  // five more walks after the stop is raised.
  localparam int REQ_W = ADDR_W + 1 + 4 + PTR_W + WALK_ID_W;

  logic [REQ_W-1:0] request_data;

  dtc_out_stage #(
    .WIDTH  (REQ_W),
    .DEPTH  (6),
    .MARGIN (6)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (form_valid),
    .in_data   ({form_addr, form_write, form_word, form_wdata, form_id}),
    .out_valid (walk_req_valid),
    .out_data  (request_data),
    .out_ready (walk_req_ready),
    .hold      (1'b0),
    .flow      (walk_stop)
  );

  assign {walk_req_addr, walk_req_write, walk_req_word, walk_req_wdata, walk_req_id} = request_data;

  // ==========================================================================
  // Flush drain
  // ==========================================================================
  // The walks held in the source buffers at the start leave them first, and
  // each is in the port stage COLUMNS + 2 cycles after its pop at the latest.
  // The port stage then holds them in order, so the drain counts the items
  // in it at that point down to zero. Walks behind them may be waited for too.
  // The chain's counts are a cycle late, so the credit of that cycle's pop is
  // taken off at the start.
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_BUFFERS,
    DRAIN_STAGES,
    DRAIN_PORT
  } drain_state_t;

  localparam int PORT_PLACES = 7;
  localparam int PORT_W      = $clog2(PORT_PLACES + 1);
  localparam int SETTLE_W    = $clog2(COLUMNS);

  drain_state_t         drain_state;
  logic [HELD_W-1:0]    source_left [SLICES];
  logic [SLICES-1:0]    source_busy;
  logic [SETTLE_W-1:0]  settle;
  logic [PORT_W-1:0]    port_count;
  logic [PORT_W-1:0]    port_left;
  logic                 port_take;

  assign port_take = walk_req_valid & walk_req_ready;

  for (genvar j = 0; j < SLICES; j++) begin : g_drain_source
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_left[j] <= '0;
      end else if (drain_start) begin
        source_left[j] <= chain_held[j] - HELD_W'(chain_credit[j]);
      end else if (chain_credit[j] & (source_left[j] != '0)) begin
        source_left[j] <= source_left[j] - 1'b1;
      end
    end

    assign source_busy[j] = (source_left[j] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
    end else begin
      port_count <= port_count + PORT_W'(form_valid) - PORT_W'(port_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_done  <= 1'b0;
      settle      <= '0;
      port_left   <= '0;
    end else begin
      drain_done <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_BUFFERS;
          end
        end
        DRAIN_BUFFERS: begin
          if (source_busy == '0) begin
            drain_state <= DRAIN_STAGES;
            settle      <= SETTLE_W'(COLUMNS - 1);
          end
        end
        DRAIN_STAGES: begin
          if (settle == '0) begin
            drain_state <= DRAIN_PORT;
            port_left   <= port_count - PORT_W'(port_take);
          end else begin
            settle <= settle - 1'b1;
          end
        end
        default: begin
          if (port_left == '0) begin
            drain_state <= DRAIN_IDLE;
            drain_done  <= 1'b1;
          end else if (port_take) begin
            port_left <= port_left - 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Word index and outstanding walks
  // ==========================================================================
  logic [IDS-1:0]   outstanding;
  logic [3:0]       word_index [IDS];
  logic             record;
  logic [ID_W-1:0]  record_id;
  logic             record_ok;

  assign record_ok = chain_walk.entry < ENTRY_W'(MSHR_ENTRIES);
  assign record    = chain_valid & !chain_walk.write & record_ok;
  assign record_id = ID_W'(chain_slice) * ID_W'(MSHR_ENTRIES) + ID_W'(chain_walk.entry);

  // Response register. The id and the line are registered at the port, and
  // the word is selected from the register, because the index look-up and
  // the word select behind the port did not fit the port budget.
  logic                 response_valid;
  logic [WALK_ID_W-1:0] response_id;
  logic [LINE_W-1:0]    response_data;
  logic                 response_load;
  logic                 response_clk;

  assign response_load = walk_rsp_valid & walk_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load;
    end
  end

  dtc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id   <= walk_rsp_id;
    response_data <= walk_rsp_data;
  end

  // Response side, decoded from the response register
  logic [SLICE_W-1:0]   port_slice;
  logic [ENTRY_W-1:0]   port_entry;
  logic [ID_W-1:0]      port_index;
  logic                 port_live;

  assign port_slice = response_id[WALK_ID_W-1 -: SLICE_W];
  assign port_entry = response_id[ENTRY_W-1:0];
  assign port_index = ID_W'(port_slice) * ID_W'(MSHR_ENTRIES) + ID_W'(port_entry);
  assign port_live  = response_valid & (port_entry < ENTRY_W'(MSHR_ENTRIES)) & outstanding[port_index];

  for (genvar i = 0; i < IDS; i++) begin : g_index
    logic       index_clk;
    logic [3:0] index_value;

    dtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record & (record_id == ID_W'(i))),
      .test_enable (scan_en),
      .gclk        (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_value <= chain_word;
    end

    assign word_index[i] = index_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[i] <= 1'b0;
      end else if (record & (record_id == ID_W'(i))) begin
        outstanding[i] <= 1'b1;
      end else if (port_live & (port_index == ID_W'(i))) begin
        outstanding[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  // Responses for an id with no walk outstanding are taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_rsp_ready <= 1'b0;
      walkword_valid <= 1'b0;
    end else begin
      walk_rsp_ready <= traffic_enable;
      walkword_valid <= port_live;
    end
  end

  always_ff @(posedge clk) begin
    walkword_slice <= port_slice;
    walkword_entry <= port_entry;
    walkword_word  <= response_data[PTR_W*word_index[port_index] +: PTR_W];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(record & outstanding[record_id])) else $error("second read walk for walk id %0d", record_id);
      assert (!(chain_valid & !chain_walk.write & !record_ok)) else $error("walk id beyond the miss-status file");
      assert (port_count <= PORT_W'(PORT_PLACES)) else $error("walk port stage count out of range");
      assert (!(drain_start & (drain_state != DRAIN_IDLE))) else $error("flush drain started twice");
    end
  end

endmodule
