`timescale 1ns/1ps

module gro_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  bit busy = 0;
  int transfers = 0;
  int timeout_cycles = 400;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
  end

  task automatic lock();
    while (busy)
      @(negedge pclk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // One transfer, driven on falling pclk edges and judged once pready has settled; done is 0
  // when presetn abandoned it. With now set the setup phase starts at once instead of at the next
  // falling edge.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, input bit now, output logic [31:0] rdata,
                          output bit slverr, output bit done);
    int waited;
    rdata = '0;
    slverr = 1'b0;
    done = 1'b0;
    if (!now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'h0;
    pstrb = write ? strb : 4'h0;
    @(negedge pclk);
    if (!presetn) begin
      psel = 1'b0;
      return;
    end
    penable = 1'b1;
    waited = 0;
    forever begin
      #0.5;
      if (!presetn) begin
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        gro_tb.fail($sformatf("APB transfer to 0x%03x got no pready in %0d pclk cycles", addr, waited));
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      @(negedge pclk);
    end
    rdata = prdata;
    slverr = pslverr;
    done = 1'b1;
    transfers++;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // BUF_BASE, FREE_BASE, FREE_SIZE, CQ_BASE and CQ_SIZE may be written only while idle. CTRL.run is
  // followed from the port, and status_idle is bound to STATUS.idle by make bench only, so it
  // stays 1 in sign-off's bench. A write that ends in pslverr has no effect and is not judged.
  logic status_idle = 1'b1;
  bit   status_bound = 0;
  bit   run_set = 0;
  bit   busy_seen = 0;
  int   idle_writes = 0;

  function automatic string idle_only(input logic [11:0] addr);
    if (addr[11:7] == 5'b00001)
      case (addr[4:2])
        3'd0: return $sformatf("CQ_BASE_LO %0d", addr[6:5]);
        3'd1: return $sformatf("CQ_BASE_HI %0d", addr[6:5]);
        3'd2: return $sformatf("CQ_SIZE %0d", addr[6:5]);
        default: return "";
      endcase
    case (addr[11:2])
      10'h008: return "BUF_BASE_LO";
      10'h009: return "BUF_BASE_HI";
      10'h00C: return "FREE_BASE_LO";
      10'h00D: return "FREE_BASE_HI";
      10'h00E: return "FREE_SIZE";
      default: return "";
    endcase
  endfunction

  always @(negedge clk) begin
    if (!rst_n)
      run_set = 0;
    if (!psel)
      busy_seen = 0;
    else if (pwrite && pstrb != 4'h0 && idle_only(paddr) != "" && !status_idle)
      busy_seen = 1;
  end

  // a transfer completes at the rising pclk edge after the sample that finds pready high
  always @(negedge pclk) begin
    #0.6;
    if (psel && penable && pready && pwrite && !pslverr && presetn) begin
      if (pstrb != 4'h0 && idle_only(paddr) != "") begin
        idle_writes++;
        if (run_set || busy_seen || !status_idle) begin
          string idle_seen;
          if (!status_bound)
            idle_seen = "not watched";
          else if (busy_seen || !status_idle)
            idle_seen = "low";
          else
            idle_seen = "high";
          gro_tb.fail($sformatf("%s (0x%03x) written while not idle: CTRL.run %0d, STATUS.idle %s during the write",
                                idle_only(paddr), paddr, run_set, idle_seen));
        end
      end
      if (paddr[11:2] == 10'h001 && pstrb[0])
        run_set = pwdata[0];
    end
  end

  // Transfer length, counted in rising pclk edges from the first that samples psel high to the one
  // that completes the transfer, both included. pready is taken from the falling-edge sample, since
  // it changes just after the rising edge that the count runs on.
  localparam int TRANSFER_LIMIT = 16;
  int          transfer_cycles = 0;
  int          last_cycles = 0;
  int          longest = 0;
  logic [11:0] longest_addr = '0;
  bit          longest_write = 0;
  logic        pready_seen = 1'b0;

  always @(negedge pclk) begin
    #0.6;
    pready_seen = pready;
  end

  always @(posedge pclk) begin
    if (!presetn || !psel) begin
      transfer_cycles = 0;
    end else begin
      transfer_cycles++;
      if (transfer_cycles == TRANSFER_LIMIT + 1)
        gro_tb.fail($sformatf("APB %s 0x%03x not complete within %0d pclk cycles", pwrite ? "write" : "read",
                              paddr, TRANSFER_LIMIT));
      if (penable && pready_seen) begin
        last_cycles = transfer_cycles;
        if (transfer_cycles > longest) begin
          longest = transfer_cycles;
          longest_addr = paddr;
          longest_write = pwrite;
        end
        transfer_cycles = 0;
      end
    end
  end

  // transfers that must complete without an error
  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    lock();
    transfer(1'b1, addr, data, 4'hF, 1'b0, rdata, slverr, done);
    unlock();
    if (!done || slverr)
      gro_tb.fail($sformatf("APB write 0x%03x = 0x%08x: done %0d pslverr %0d", addr, data, done, slverr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    lock();
    transfer(1'b0, addr, 32'h0, 4'h0, 1'b0, data, slverr, done);
    unlock();
    if (!done || slverr)
      gro_tb.fail($sformatf("APB read 0x%03x: done %0d pslverr %0d", addr, done, slverr));
  endtask

  // transfers whose outcome the caller judges
  task automatic try_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit now, output bit slverr, output bit done);
    logic [31:0] rdata;
    lock();
    transfer(1'b1, addr, data, strb, now, rdata, slverr, done);
    unlock();
  endtask

  task automatic try_read(input logic [11:0] addr, input bit now, output logic [31:0] data,
                          output bit slverr, output bit done);
    lock();
    transfer(1'b0, addr, 32'h0, 4'h0, now, data, slverr, done);
    unlock();
  endtask

endmodule
