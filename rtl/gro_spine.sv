module gro_spine
  import gro_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bus_valid,
  input  logic [127:0]         bus_data_n,
  input  logic [15:0]          bus_keep_n,
  input  logic                 bus_last,
  input  logic [15:0]          bus_tcp_mask_n,
  input  logic [15:0]          bus_pay_mask_n,
  input  logic                 bus_err,
  input  logic                 bus_own_valid,
  input  logic [1:0]           bus_own,
  input  logic [3:0]           bus_hdr_valid,
  input  gro_hdr_t [3:0]       bus_hdr_data_n,

  output logic [3:0]           in_valid,
  output logic [3:0][127:0]    in_data,
  output logic [3:0][15:0]     in_keep,
  output logic [3:0]           in_last,
  output logic [3:0][15:0]     in_tcp_mask,
  output logic [3:0][15:0]     in_pay_mask,
  output logic [3:0]           in_err,
  output logic [3:0]           in_own_valid,
  output logic [3:0][1:0]      in_own,
  input  logic [3:0]           in_ready,

  output logic [3:0]           hdr_valid,
  output gro_hdr_t [3:0]       hdr_data,
  input  logic [3:0]           hdr_ready,

  output logic                 credit,
  output logic                 idle
);

  // One register per slice pair: north (slices 0, 1) and south (slices 2, 3). The beat and
  // descriptor words arrive inverted and are held so, and their flops' inverted outputs drive
  // the slices.
  logic [1:0]         pair_valid;
  logic [1:0][127:0]  pair_data_n;
  logic [1:0][15:0]   pair_keep_n;
  logic [1:0]         pair_last;
  logic [1:0][15:0]   pair_tcp_mask_n;
  logic [1:0][15:0]   pair_pay_mask_n;
  logic [1:0]         pair_err;
  logic [1:0]         pair_own_valid;
  logic [1:0][1:0]    pair_own;
  logic [3:0]         pair_hdr_valid;
  gro_hdr_t [1:0]     pair_hdr_data_n;

  // keep holds the two pairs' copies apart through synthesis, so each can sit by its slices
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_last <= '0;
      pair_err <= '0;
      pair_own_valid <= '0;
      pair_hdr_valid <= '0;
    end else begin
      pair_valid <= {2{bus_valid}};
      pair_last <= {2{bus_last}};
      pair_err <= {2{bus_err}};
      pair_own_valid <= {2{bus_own_valid}};
      pair_hdr_valid <= bus_hdr_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pair_data_n <= {2{bus_data_n}};
    pair_keep_n <= {2{bus_keep_n}};
    pair_tcp_mask_n <= {2{bus_tcp_mask_n}};
    pair_pay_mask_n <= {2{bus_pay_mask_n}};
    pair_own <= {2{bus_own}};
    pair_hdr_data_n[0] <= bus_hdr_data_n[0];
    pair_hdr_data_n[1] <= bus_hdr_data_n[2];
  end

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // The parser drives one descriptor word on all four channels and names the slice by
  // hdr_valid alone, so each pair takes its even channel's copy.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((bus_hdr_data_n[1] == bus_hdr_data_n[0]) && (bus_hdr_data_n[3] == bus_hdr_data_n[2]));
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    assign in_valid[k] = pair_valid[k/2];
    assign in_data[k] = ~pair_data_n[k/2];
    assign in_keep[k] = ~pair_keep_n[k/2];
    assign in_last[k] = pair_last[k/2];
    assign in_tcp_mask[k] = ~pair_tcp_mask_n[k/2];
    assign in_pay_mask[k] = ~pair_pay_mask_n[k/2];
    assign in_err[k] = pair_err[k/2];
    assign in_own_valid[k] = pair_own_valid[k/2];
    assign in_own[k] = pair_own[k/2];
    assign hdr_valid[k] = pair_hdr_valid[k];
    assign hdr_data[k] = ~pair_hdr_data_n[k/2];
  end

  // credit
  always_ff @(posedge clk) begin
    if (!rst_n) credit <= 1'b0;
    else credit <= (&in_ready) & (&hdr_ready);
  end

  assign idle = ~(|pair_valid) & ~(|pair_hdr_valid);

endmodule
