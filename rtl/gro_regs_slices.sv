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

  logic [3:0]  pending;
  logic [3:0]  ack;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] wdata;

  // The slice pins are far from this block, so their answer is registered before any logic uses
  // it. This costs a cycle on every slice operation, and op_rdata stays aligned with op_ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= '0;
    end else begin
      ack <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    op_rdata <= reg_rdata;
  end

  // one request pulse to each selected slice, then wait for every acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      reg_req <= '0;
    end else if (op_issue) begin
      pending <= op_slices;
      reg_req <= op_slices;
    end else begin
      pending <= pending & ~ack;
      reg_req <= '0;
    end
  end

  assign op_ack = pending & ack;
  assign op_done = (pending != '0) && ((pending & ~ack) == '0);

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
