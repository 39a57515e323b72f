// ============================================================================
// dtc_apb.sv  APB slave and four-phase bridge to the core clock
// ============================================================================
module dtc_apb (
  // APB side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [1:0]  status_settle;
  logic        status_known;
  logic [31:0] core_rdata;
  logic        core_error;

  dtc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  dtc_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  dtc_sync u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // The APB reset also clears the status synchronizer. Its output means
  // nothing until two pclk edges after the release, and an access that
  // starts earlier waits with pready low.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      status_settle <= '0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
    end
  end

  assign status_known = status_settle[1];

  // ==========================================================================
  // APB side
  // ==========================================================================
  // The request fields are held from the rise of the request until the
  // acknowledge is seen, so the core side reads them as stable values.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DRAIN
  } state_t;

  state_t      state;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        access_start;

  assign access_start = apb_psel & apb_penable & !apb_pready & (state == IDLE) & !acknowledge_sync
                      & status_known;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            if (core_ready_sync) begin
              request <= 1'b1;
              state   <= WAIT;
            end else begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end
          end
        end
        WAIT: begin
          // A core reset while waiting ends the access with an error
          if (acknowledge_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata  <= core_rdata;
            state       <= DRAIN;
          end else if (!core_ready_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= DRAIN;
          end
        end
        DRAIN: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Accesses are word aligned
  logic unused_paddr;

  assign unused_paddr = ^apb_paddr[1:0];

  always_ff @(posedge pclk) begin
    if (access_start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================
  assign access_valid = request_sync & !acknowledge;
  assign access_write = held_write;
  assign access_addr  = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      core_rdata <= access_rdata;
      core_error <= access_error;
    end
  end

endmodule
