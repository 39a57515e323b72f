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

  int  accesses;
  int  longest_wait;
  bit  busy;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // One access; done is 0 when presetn cut it off
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit done);
    int waits;
    string kind;
    kind   = write ? "write" : "read";
    rdata  = '0;
    slverr = 1'b0;
    done   = 1'b0;
    while (busy) @(posedge pclk);
    busy = 1'b1;

    @(posedge pclk);
    if (presetn) begin
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= addr;
      apb_pwdata  <= wdata;

      // Access phase
      @(posedge pclk);
      if (presetn) begin
        apb_penable <= 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) break;
          if (apb_pready) begin
            rdata  = apb_prdata;
            slverr = apb_pslverr;
            done   = 1'b1;
            break;
          end
          waits++;
          if (waits > PREADY_WAIT_MAX) begin
            fail($sformatf("APB %s of %03h: pready low for more than %0d pclk cycles",
                           kind, addr, PREADY_WAIT_MAX));
            break;
          end
        end
        if (waits > longest_wait) longest_wait = waits;
      end
    end

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
    busy = 1'b0;
  endtask

  // The APB reset returns the requester to idle at once
  always @(negedge presetn) begin
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  end

endmodule
