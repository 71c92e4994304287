module gro_writer_realign #(
  parameter int W_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         step_valid,
  input  logic         step_rd_a,
  input  logic         step_rd_b,
  input  logic         step_gen,
  input  logic         step_comp,
  input  logic [68:0]  step_gen_data,
  input  logic [15:0]  step_strb,
  input  logic [3:0]   step_shift,
  input  logic         step_last,
  output logic         step_room,

  input  logic [127:0] rd_a_data,
  input  logic [127:0] rd_b_data,

  output logic         w_valid,
  input  logic         w_ready,
  output logic [127:0] w_data,
  output logic [15:0]  w_strb,
  output logic         w_last,

  output logic         idle
);

  localparam int CW = $clog2(W_DEPTH + 1);

  // data capture stage, bank data arrives in this cycle
  logic        r2_valid;
  logic        r2_rd_a;
  logic        r2_rd_b;
  logic        r2_gen;
  logic        r2_comp;
  logic [68:0] r2_gen_data;
  logic [15:0] r2_strb;
  logic [3:0]  r2_shift;
  logic        r2_last;

  // previous high beat, the low half of the next shift, whose byte 0 is never selected
  logic [127:8] prev_high;

  // W queue, entry 0 drives the W pins
  logic [CW-1:0] wq_count;
  logic [W_DEPTH-1:0][127:0] wq_data;
  logic [W_DEPTH-1:0][15:0]  wq_strb;
  logic [W_DEPTH-1:0]        wq_last;
  logic          wq_pop;

  // room for a step, registered from the queue count and the step of the next cycle
  logic [CW-1:0] wq_count_next;

  assign wq_count_next = wq_count + CW'(r2_valid) - CW'(wq_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      step_room <= 1'b1;
    end else begin
      r2_valid <= step_valid;
      step_room <= 32'(wq_count_next) + 32'(step_valid) < W_DEPTH;
    end
  end

  logic step_clk;

  gro_slice_gate u_step_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    r2_rd_a <= step_rd_a;
    r2_rd_b <= step_rd_b;
    r2_gen <= step_gen;
    r2_comp <= step_comp;
    r2_gen_data <= step_gen_data;
    r2_strb <= step_strb;
    r2_shift <= step_shift;
    r2_last <= step_last;
  end

  // generated beats: a completion entry, or one header field in bytes 0 and 1 that the shift
  // then moves to its place
  logic [127:0] gen_beat;

  always_comb begin
    if (r2_comp) begin
      gen_beat = {48'd0,
                  r2_gen_data[68:53],
                  r2_gen_data[52], 3'd0, r2_gen_data[51:48],
                  4'd0, r2_gen_data[47:44],
                  4'd0, r2_gen_data[43:32],
                  r2_gen_data[31:16],
                  r2_gen_data[15:0]};
    end else begin
      gen_beat = {112'd0, r2_gen_data[7:0], r2_gen_data[15:8]};
    end
  end

  // the low beat is the previous high beat unless the burst starts with a second read
  logic [127:0] high;
  logic [127:8] low;
  logic [255:8] joined;
  logic [127:0] shifted;
  logic [127:0] byte_mask;

  always_comb begin
    high = ({128{r2_rd_a}} & rd_a_data) | ({128{r2_gen}} & gen_beat);
    low = ({120{r2_rd_b}} & rd_b_data[127:8]) | ({120{!r2_rd_b}} & prev_high);
  end

  logic prev_clk;

  gro_slice_gate u_prev_gate (
    .clk       (clk),
    .enable    (r2_valid),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge prev_clk)
    prev_high <= high[127:8];

  // output byte i is joined byte i + shift + 1, in four stages of 8, 4, 2 and 1 bytes
  logic [183:0] by8;
  logic [151:0] by4;
  logic [135:0] by2;

  assign joined = {high, low};

  logic unused;
  assign unused = ^rd_b_data[7:0];
  assign by8 = ({184{r2_shift[3]}} & joined[255:72]) | ({184{!r2_shift[3]}} & joined[191:8]);
  assign by4 = ({152{r2_shift[2]}} & by8[183:32]) | ({152{!r2_shift[2]}} & by8[151:0]);
  assign by2 = ({136{r2_shift[1]}} & by4[151:16]) | ({136{!r2_shift[1]}} & by4[135:0]);
  assign shifted = ({128{r2_shift[0]}} & by2[135:8]) | ({128{!r2_shift[0]}} & by2[127:0]);

  always_comb begin
    for (int i = 0; i < 16; i++)
      byte_mask[8*i +: 8] = {8{r2_strb[i]}};
  end

  // W queue, entries move down on a pop and a new beat goes to the first free one
  logic [127:0] new_data;

  assign new_data = shifted & byte_mask;
  assign wq_pop = wq_count != '0 && w_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wq_count <= '0;
    else
      wq_count <= wq_count_next;
  end

  for (genvar i = 0; i < W_DEPTH; i++) begin : g_entry
    logic above;
    logic move;
    logic fill;
    logic entry_clk;

    // A move needs the entry above to be full and a fill then goes higher, so the count alone
    // picks the input and the late W ready reaches only the gate.
    assign above = 32'(wq_count) > i + 1;
    assign move = wq_pop && above;
    assign fill = r2_valid && 32'(wq_count) - 32'(wq_pop) == i;

    gro_slice_gate u_gate (
      .clk       (clk),
      .enable    (move || fill),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;

    if (i < W_DEPTH - 1) begin : g_move
      always_ff @(posedge entry_clk) begin
        data <= above ? wq_data[i + 1] : new_data;
        strb <= above ? wq_strb[i + 1] : r2_strb;
        last <= above ? wq_last[i + 1] : r2_last;
      end
    end else begin : g_fill
      always_ff @(posedge entry_clk) begin
        data <= new_data;
        strb <= r2_strb;
        last <= r2_last;
      end
    end

    assign wq_data[i] = data;
    assign wq_strb[i] = strb;
    assign wq_last[i] = last;
  end

  assign w_valid = wq_count != '0;
  assign w_data = wq_data[0];
  assign w_strb = wq_strb[0];
  // the queue entries have no reset, so LAST is held low while there is no beat to give
  assign w_last = wq_last[0] && w_valid;

  assign idle = !r2_valid && wq_count == '0;

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(r2_valid && !wq_pop && wq_count == CW'(W_DEPTH)))
        else $error("W queue overflows");
    end
  end

  for (genvar i = 0; i < W_DEPTH; i++) begin : g_entry_check
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(g_entry[i].fill && g_entry[i].above))
          else $error("W queue entry %0d filled below a full entry", i);
      end
    end
  end

endmodule
