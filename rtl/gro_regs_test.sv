module gro_regs_test (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_start,
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [4:0]        bist_fail_mask,
  input  logic              window_enable,
  input  logic              access_start,
  input  logic [2:0]        access_macro,
  input  logic              access_write,
  input  logic              access_read,
  input  logic [7:0]        access_addr,
  input  logic [127:0]      access_wdata,
  output logic              access_done,
  output logic [127:0]      access_rdata,
  output logic              tst_en,
  output logic [4:0]        tst_ce,
  output logic              tst_we,
  output logic [7:0]        tst_addr,
  output logic [127:0]      tst_wdata,
  input  logic [4:0][127:0] tst_rdata
);

  // egress banks 0 to 3, then the free-buffer cache
  localparam logic [19:0] ABITS = {4'd8, 4'd8, 4'd8, 4'd8, 4'd8};
  localparam logic [44:0] DBITS = {9'd64, 9'd128, 9'd128, 9'd128, 9'd128};

  logic [4:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [2:0]   read_macro;
  logic [127:0] selected;

  gro_mbist #(
    .MEMS  (5),
    .AW    (8),
    .DW    (128),
    .ABITS (ABITS),
    .DBITS (DBITS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_mask (bist_fail_mask),
    .t_ce      (bist_ce),
    .t_we      (bist_we),
    .t_addr    (bist_addr),
    .t_wdata   (bist_wdata),
    .t_rdata   ({5{selected}})
  );

  // One read select serves the bist check and the window, which never run together. It is a
  // register, loaded with the macro that bist reads and otherwise with the window's select,
  // which the bank holds through an access.
  always_ff @(posedge clk) begin
    read_macro <= access_macro;
    for (int m = 0; m < 5; m++)
      if (bist_ce[m])
        read_macro <= 3'(m);
  end

  assign selected = tst_rdata[read_macro];

  // window access, an optional write and then an optional read, with the select, address and
  // data held by the bank until access_done
  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    READ,
    CAPTURE
  } state_t;

  state_t       state;
  logic [4:0]   window_ce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (access_start && access_write) begin
            state <= WRITE;
          end else if (access_start && access_read) begin
            state <= READ;
          end
        end
        WRITE: begin
          if (access_read) begin
            state <= READ;
          end else begin
            state <= IDLE;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_comb begin
    window_ce = '0;
    if (state == WRITE || state == READ) begin
      window_ce[access_macro] = 1'b1;
    end
  end

  assign access_done = (state == CAPTURE) || (state == WRITE && !access_read);

  // read data is valid in the capture cycle only, and the free-buffer cache is 64 bits wide
  assign access_rdata[63:0] = selected[63:0];
  assign access_rdata[127:64] = (access_macro == 3'd4) ? 64'd0 : selected[127:64];

  // test port, shared by bist and the window
  assign tst_en = bist_busy || window_enable;
  assign tst_ce = bist_busy ? bist_ce : window_ce;
  assign tst_we = bist_busy ? bist_we : (state == WRITE);
  assign tst_addr = bist_busy ? bist_addr : access_addr;
  assign tst_wdata = bist_busy ? bist_wdata : access_wdata;

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(bist_busy && state != IDLE))
        else $error("window access to a top macro while bist runs");
      assert (!(state == CAPTURE && read_macro != access_macro))
        else $error("window read taken from another macro");
    end
  end

endmodule
