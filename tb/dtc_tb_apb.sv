// ============================================================================
// dtc_tb_apb.sv  APB requester on pclk
// ============================================================================
module dtc_tb_apb
  import dtc_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int PREADY_WAIT_MAX = 16;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // One access per request, in order; done stays 0 when presetn cuts it off
  initial begin
    apb_req_t request;
    apb_rsp_t response;
    int       waits;
    forever begin
      wait (apb_req_q.size() != 0);
      request = apb_req_q[0];
      response.rdata  = '0;
      response.slverr = 1'b0;
      response.done   = 1'b0;

      // Setup phase
      @(posedge pclk);
      if (presetn) begin
        apb_setup_cycle = cycle;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= request.write;
        apb_paddr   <= request.addr;
        apb_pwdata  <= request.wdata;

        // Access phase
        @(posedge pclk);
        if (presetn) begin
          apb_penable <= 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (!presetn) break;
            if (apb_pready) begin
              response.rdata  = apb_prdata;
              response.slverr = apb_pslverr;
              response.done   = 1'b1;
              break;
            end
            waits++;
            if (waits > PREADY_WAIT_MAX) begin
              fail($sformatf("APB access of %03h: pready low for more than %0d pclk cycles",
                             request.addr, PREADY_WAIT_MAX));
              break;
            end
          end
          if (waits > apb_longest_wait) apb_longest_wait = waits;
        end
      end

      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_accesses++;
      apb_rsp[request.ticket] = response;
      void'(apb_req_q.pop_front());
      apb_served++;
    end
  end

endmodule
