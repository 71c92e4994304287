module gro_regs_slices (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             op_issue,
  input  logic [3:0]       op_slices,
  input  logic             op_write,
  input  logic [7:0]       op_addr,
  input  logic [31:0]      op_wdata,
  output logic [3:0]       op_ack,
  output logic             op_done,
  output logic [3:0][31:0] op_rdata,
  output logic [3:0]       reg_req,
  output logic [3:0]       reg_we,
  output logic [3:0][7:0]  reg_addr,
  output logic [3:0][31:0] reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata
);

  logic [3:0][1:0] outstanding;
  logic [3:0]      ack;
  logic [3:0]      empty_next;
  logic            write;
  logic [7:0]      addr;
  logic [31:0]     wdata;

  // counts decoded apart from the late acknowledge
  (* keep *) logic [3:0] open_none;
  (* keep *) logic [3:0] open_one;
  (* keep *) logic       open_any;

  // The slice pins are far from this block, so their answer is registered before any logic uses
  // it, with no reset gate in front of the acknowledge flops. An acknowledge is only taken while
  // its slice has a request open, and every count is cleared by the reset.
  always_ff @(posedge clk) begin
    ack <= reg_ack;
    op_rdata <= reg_rdata;
  end

  // A request pulse to each selected slice. A window sequence issues the next pulse before the
  // last one is acknowledged, so each slice counts its open requests (two at most).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
    end else begin
      reg_req <= op_issue ? op_slices : 4'd0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[k] <= '0;
      end else if (op_issue && op_slices[k] && !op_ack[k]) begin
        outstanding[k] <= outstanding[k] + 2'd1;
      end else if (op_ack[k] && !(op_issue && op_slices[k])) begin
        outstanding[k] <= outstanding[k] - 2'd1;
      end
    end

    assign open_none[k] = outstanding[k] == 2'd0;
    assign open_one[k] = outstanding[k] == 2'd1;
    assign op_ack[k] = ack[k] && !open_none[k];
    assign empty_next[k] = open_none[k] || (open_one[k] && ack[k]);
  end

  assign open_any = outstanding != '0;
  assign op_done = open_any && (empty_next == 4'hF);

  // one set of request flops drives all four ports
  always_ff @(posedge clk) begin
    if (op_issue) begin
      write <= op_write;
      addr <= op_addr;
      wdata <= op_wdata;
    end
  end

  assign reg_we = {4{write}};
  assign reg_addr = {4{addr}};
  assign reg_wdata = {4{wdata}};

endmodule
