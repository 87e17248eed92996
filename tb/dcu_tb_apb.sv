`timescale 1ns/1ps

module dcu_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
  } access_t;

  access_t requests [$];
  int posted;
  int done;
  int errors;
  bit [31:0] result_rdata;
  bit result_slverr;
  int result_waits;
  bit result_aborted;  // presetn fell before the access completed

  initial begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'd0;
    apb_wdata = 32'd0;
    posted = 0;
    done = 0;
    errors = 0;
  end

  function int post(bit write, bit [11:0] addr, bit [31:0] wdata);
    access_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    requests.push_back(request);
    posted++;
    return posted;
  endfunction

  // ACCESS SERVER
  // Signals change between edges, so no drive races the edge that samples it
  initial begin
    forever begin
      @(negedge pclk);
      if (requests.size() > 0) begin
        access_t request;
        int waited;
        request = requests.pop_front();
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = request.write;
        apb_addr = request.addr;
        apb_wdata = request.wdata;
        @(negedge pclk);
        apb_enable = 1'b1;
        waited = 0;
        result_aborted = 1'b0;
        // Sampled just before the rising edge, so a reset between edges is seen
        forever begin
          #4.8;
          if (!presetn) begin
            result_aborted = 1'b1;
            break;
          end
          if (apb_ready)
            break;
          waited++;
          if (waited > 200) begin
            $display("BENCH ERROR apb access to 0x%03h got no ready", request.addr);
            errors++;
            break;
          end
          @(negedge pclk);
        end
        result_rdata = result_aborted ? 32'd0 : apb_rdata;
        result_slverr = result_aborted ? 1'b0 : apb_slverr;
        result_waits = waited;
        if (!result_aborted)
          @(posedge pclk);
        #0.1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        done++;
      end
    end
  end

endmodule
