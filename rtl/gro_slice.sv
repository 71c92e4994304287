module gro_slice
  import gro_pkg::*;
#(
  parameter int FLUSH_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_index,

  // beat bus
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,
  input  logic [15:0]  in_tcp_mask,
  input  logic [15:0]  in_pay_mask,
  input  logic         in_err,
  input  logic         in_own_valid,
  input  logic [1:0]   in_own,
  output logic         in_ready,

  // header channel
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  gro_hdr_t     hdr_data,

  // slice registers
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // barrier
  input  logic         drain,
  output logic         drained,

  // scan, stitched by the flow
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // egress beats
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,

  // commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output gro_cmd_t     cmd_data,

  // free buffer ids
  input  logic         buf_valid,
  output logic         buf_ready,
  input  logic [15:0]  buf_id,
  input  logic         buf_low,
  output logic         buf_wait,
  output logic         buf_spare_valid,
  input  logic         buf_spare_ready,
  output logic [15:0]  buf_spare_id
);

  localparam int HOLD_DEPTH = 16;
  localparam int HDR_DEPTH = 22;
  localparam int KEY_DEPTH = 12;
  localparam int WIDE_DEPTH = 8;
  localparam int VERDICT_DEPTH = 24;
  localparam int ID_DEPTH = 8;
  localparam int VERDICT_W = 55;
  localparam int KEY_W = 243;

  // Descriptor credit covers the round trip of the specification plus this slice's own register.
  // A looked-up msdu has two beats at least and an ipv6 one four, so the round trip brings at
  // most ten lookups and five of them ipv6.
  localparam int ROUND_TRIP = 16;
  localparam int HDR_LIMIT = HDR_DEPTH - ROUND_TRIP - 2;
  localparam int KEY_LIMIT = KEY_DEPTH - 10;
  localparam int WIDE_LIMIT = WIDE_DEPTH - 6;

  // Beat credit follows the writer's credit. Below this count the beats that arrive after it
  // falls are covered by the beats still sent on the writer's allowance.
  localparam int HOLD_LIMIT = 8;

  assign scan_out = '0;

  // west input registers
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [15:0]  beat_tcp_mask;
  logic [15:0]  beat_pay_mask;
  logic         beat_err;
  logic         beat_own_valid;
  logic [1:0]   beat_own;
  logic         drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      drain_q <= drain;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_keep <= in_keep;
    beat_last <= in_last;
    beat_tcp_mask <= in_tcp_mask;
    beat_pay_mask <= in_pay_mask;
    beat_err <= in_err;
    beat_own_valid <= in_own_valid;
    beat_own <= in_own;
  end

  // east input registers
  logic        out_credit;
  logic        id_arrived;
  logic [15:0] id_in;
  logic        pool_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
      id_arrived <= 1'b0;
      pool_low <= 1'b0;
    end else begin
      out_credit <= out_ready;
      id_arrived <= buf_valid & buf_ready;
      pool_low <= buf_low;
    end
  end

  always_ff @(posedge clk) begin
    id_in <= buf_id;
  end

  // beat hold and egress
  logic [4:0] hold_count;

  gro_slice_beats #(
    .DEPTH(HOLD_DEPTH)
  ) u_beats (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slice_index   (slice_index),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_own_valid(beat_own_valid),
    .beat_own      (beat_own),
    .out_credit    (out_credit),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .count         (hold_count)
  );

  // checksum and per-msdu counts
  logic                 verdict_push;
  logic [VERDICT_W-1:0] verdict_in;
  logic                 verdict_valid;
  logic [VERDICT_W-1:0] verdict;
  logic                 verdict_pop;


  gro_slice_csum u_csum (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_index       (slice_index),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_tcp_mask     (beat_tcp_mask),
    .beat_pay_mask     (beat_pay_mask),
    .beat_err          (beat_err),
    .beat_own          (beat_own),
    .verdict_push      (verdict_push),
    .verdict_nbeats    (verdict_in[54:47]),
    .verdict_bytes     (verdict_in[46:35]),
    .verdict_err       (verdict_in[34]),
    .verdict_tcp_sum   (verdict_in[33:17]),
    .verdict_pay_sum   (verdict_in[16:0])
  );

  gro_slice_fifo #(
    .WIDTH(VERDICT_W),
    .DEPTH(VERDICT_DEPTH)
  ) u_verdicts (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (verdict_push),
    .push_data (verdict_in),
    .pop       (verdict_pop),
    .head_valid(verdict_valid),
    .head      (verdict),
    .count     ()
  );

  // Descriptors are written from the port straight into three fifos: kind and hash of every
  // one in order, the flow fields of lookups, and the upper source bits of ipv6 lookups.
  function automatic logic [KEY_W-1:0] key_fields(input gro_hdr_t h);
    return {h.v6, h.set, h.lidx, h.src[31:0], h.sport, h.dport, h.seq, h.ack, h.flags,
            h.window, h.ts, h.hdr_len, h.pay_len, h.pseudo, h.tcp_run, h.ip_run, h.msdu_len};
  endfunction

  logic             head_valid;
  gro_hdr_t         head;
  logic             head_pop;
  logic [4:0]       order_count;
  logic [17:0]      order_head;
  logic             keys_valid;
  logic [KEY_W-1:0] keys_head;
  logic [3:0]       keys_count;
  logic             wide_valid;
  logic [95:0]      wide_head;
  logic [3:0]       wide_count;
  logic             hdr_lookup;
  logic             hdr_wide;
  logic             pop_lookup;

  assign hdr_lookup = hdr_valid & ~hdr_data.kind[1];
  assign hdr_wide = hdr_lookup & hdr_data.v6;
  assign pop_lookup = head_pop & ~head.kind[1];

  gro_slice_fifo #(
    .WIDTH(18),
    .DEPTH(HDR_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hdr_valid),
    .push_data ({hdr_data.kind, hdr_data.hash}),
    .pop       (head_pop),
    .head_valid(head_valid),
    .head      (order_head),
    .count     (order_count)
  );

  gro_slice_fifo #(
    .WIDTH(KEY_W),
    .DEPTH(KEY_DEPTH)
  ) u_keys (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hdr_lookup),
    .push_data (key_fields(hdr_data)),
    .pop       (pop_lookup),
    .head_valid(keys_valid),
    .head      (keys_head),
    .count     (keys_count)
  );

  gro_slice_fifo #(
    .WIDTH(96),
    .DEPTH(WIDE_DEPTH)
  ) u_wide (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hdr_wide),
    .push_data (hdr_data.src[127:32]),
    .pop       (pop_lookup & head.v6),
    .head_valid(wide_valid),
    .head      (wide_head),
    .count     (wide_count)
  );

  always_comb begin
    head.kind = order_head[17:16];
    head.hash = order_head[15:0];
    {head.v6, head.set, head.lidx, head.src[31:0], head.sport, head.dport, head.seq, head.ack,
     head.flags, head.window, head.ts, head.hdr_len, head.pay_len, head.pseudo, head.tcp_run,
     head.ip_run, head.msdu_len} = keys_head;
    head.src[127:32] = head.v6 ? wide_head : 96'd0;
  end

  // buffer ids
  logic        id_valid;
  logic [15:0] id_head;
  logic        id_pop;
  logic [3:0]  id_count;
  logic        id_wait;
  logic        id_spare;
  logic        spare_take;

  gro_slice_fifo #(
    .WIDTH(16),
    .DEPTH(ID_DEPTH)
  ) u_ids (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (id_arrived),
    .push_data (id_in),
    .pop       (id_pop | spare_take),
    .head_valid(id_valid),
    .head      (id_head),
    .count     (id_count)
  );

  // credits and handshakes back to the west and east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      hdr_ready <= 1'b0;
      buf_ready <= 1'b0;
    end else begin
      in_ready <= out_credit & ((int'(hold_count) + int'(beat_valid)) <= HOLD_LIMIT);
      hdr_ready <= (int'(order_count) <= HDR_LIMIT) & (int'(keys_count) <= KEY_LIMIT)
                 & (int'(wide_count) <= WIDE_LIMIT);
      buf_ready <= (int'(id_count) + int'(id_arrived) + int'(buf_ready)) < ID_DEPTH;
    end
  end

  // ids given back while the writer's pool is low, one at a time
  assign spare_take = pool_low & id_spare & id_valid & ~buf_spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wait <= 1'b0;
      buf_spare_valid <= 1'b0;
    end else begin
      buf_wait <= id_wait;
      buf_spare_valid <= (buf_spare_valid & ~buf_spare_ready) | spare_take;
    end
  end

  logic spare_clk;

  gro_slice_gate u_spare_gate (
    .clk      (clk),
    .enable   (spare_take),
    .scan_en  (scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    buf_spare_id <= id_head;
  end

  // lookup, decision and write-back
  logic           key0_ce;
  logic           key0_we;
  logic [5:0]     key0_addr;
  logic [255:0]   key0_wdata;
  logic [255:0]   key0_rdata;
  logic           key1_ce;
  logic           key1_we;
  logic [5:0]     key1_addr;
  logic [255:0]   key1_wdata;
  logic [255:0]   key1_rdata;
  logic           state_ce;
  logic           state_we;
  logic [6:0]     state_addr;
  logic [63:0]    state_wdata;
  logic [63:0]    state_rdata;
  logic [4:0]     queue_free;
  logic           queue_empty;
  logic [2:0]     cmd_push;
  gro_cmd_t [2:0] cmd_new;
  logic           halt;
  logic           clear_valid;
  logic [23:0]    age_tick;
  logic [3:0]     age_limit;
  logic           pipe_idle;
  logic           any_valid;

  gro_slice_pipe u_pipe (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slice_index       (slice_index),
    .head_valid        (head_valid),
    .head              (head),
    .head_pop          (head_pop),
    .verdict_valid     (verdict_valid),
    .verdict_nbeats    (verdict[54:47]),
    .verdict_bytes     (verdict[46:35]),
    .verdict_err       (verdict[34]),
    .verdict_tcp_sum   (verdict[33:17]),
    .verdict_pay_sum   (verdict[16:0]),
    .verdict_pop       (verdict_pop),
    .id_valid          (id_valid),
    .id_head           (id_head),
    .id_count          (id_count),
    .id_pop            (id_pop),
    .id_wait           (id_wait),
    .id_spare          (id_spare),
    .pool_low          (pool_low),
    .queue_free        (queue_free),
    .cmd_push          (cmd_push),
    .cmd_new           (cmd_new),
    .key0_ce           (key0_ce),
    .key0_we           (key0_we),
    .key0_addr         (key0_addr),
    .key0_wdata        (key0_wdata),
    .key0_rdata        (key0_rdata),
    .key1_ce           (key1_ce),
    .key1_we           (key1_we),
    .key1_addr         (key1_addr),
    .key1_wdata        (key1_wdata),
    .key1_rdata        (key1_rdata),
    .state_ce          (state_ce),
    .state_we          (state_we),
    .state_addr        (state_addr),
    .state_wdata       (state_wdata),
    .state_rdata       (state_rdata),
    .halt              (halt),
    .clear_valid       (clear_valid),
    .drain             (drain_q),
    .age_tick          (age_tick),
    .age_limit         (age_limit),
    .idle              (pipe_idle),
    .any_valid         (any_valid)
  );

  // ordered command queue
  gro_slice_queue #(
    .DEPTH(FLUSH_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (cmd_push),
    .push_cmd (cmd_new),
    .free     (queue_free),
    .empty    (queue_empty),
    .cmd_valid(cmd_valid),
    .cmd_data (cmd_data),
    .cmd_ready(cmd_ready)
  );

  // drained: nothing open and nothing in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= ~any_valid & queue_empty & pipe_idle & ~head_valid;
    end
  end

  // registers, bist and test window
  logic           bist_start;
  logic           bist_busy;
  logic           bist_done;
  logic           bist_fail;
  logic [2:0]     bist_fail_mask;
  logic [2:0]     bist_ce;
  logic           bist_we;
  logic [6:0]     bist_addr;
  logic [255:0]   bist_wdata;
  logic           window;
  logic [2:0]     win_ce;
  logic           win_we;
  logic [6:0]     win_addr;
  logic [255:0]   win_wdata;

  gro_slice_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_mask(bist_fail_mask),
    .window        (window),
    .win_ce        (win_ce),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .key0_rdata    (key0_rdata),
    .key1_rdata    (key1_rdata),
    .state_rdata   (state_rdata),
    .halt          (halt),
    .clear_valid   (clear_valid),
    .age_tick      (age_tick),
    .age_limit     (age_limit),
    .drained       (drained),
    .cmd_push      (cmd_push),
    .cmd_new       (cmd_new)
  );

  gro_mbist #(
    .MEMS (3),
    .AW   (7),
    .DW   (256),
    .ABITS({4'd7, 4'd6, 4'd6}),
    .DBITS({9'd64, 9'd256, 9'd256})
  ) u_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .fail_mask(bist_fail_mask),
    .t_ce     (bist_ce),
    .t_we     (bist_we),
    .t_addr   (bist_addr),
    .t_wdata  (bist_wdata),
    .t_rdata  ({{192'd0, state_rdata}, key1_rdata, key0_rdata})
  );

  // macro ports: bist, then the window, then the pipeline
  logic         mem_key0_ce;
  logic         mem_key0_we;
  logic [5:0]   mem_key0_addr;
  logic [255:0] mem_key0_wdata;
  logic         mem_key1_ce;
  logic         mem_key1_we;
  logic [5:0]   mem_key1_addr;
  logic [255:0] mem_key1_wdata;
  logic         mem_state_ce;
  logic         mem_state_we;
  logic [6:0]   mem_state_addr;
  logic [63:0]  mem_state_wdata;

  always_comb begin
    if (bist_busy) begin
      mem_key0_ce = bist_ce[0];
      mem_key1_ce = bist_ce[1];
      mem_state_ce = bist_ce[2];
      mem_key0_we = bist_we;
      mem_key1_we = bist_we;
      mem_state_we = bist_we;
      mem_key0_addr = bist_addr[5:0];
      mem_key1_addr = bist_addr[5:0];
      mem_state_addr = bist_addr;
      mem_key0_wdata = bist_wdata;
      mem_key1_wdata = bist_wdata;
      mem_state_wdata = bist_wdata[63:0];
    end else if (window) begin
      mem_key0_ce = win_ce[0];
      mem_key1_ce = win_ce[1];
      mem_state_ce = win_ce[2];
      mem_key0_we = win_we;
      mem_key1_we = win_we;
      mem_state_we = win_we;
      mem_key0_addr = win_addr[5:0];
      mem_key1_addr = win_addr[5:0];
      mem_state_addr = win_addr;
      mem_key0_wdata = win_wdata;
      mem_key1_wdata = win_wdata;
      mem_state_wdata = win_wdata[63:0];
    end else begin
      mem_key0_ce = key0_ce;
      mem_key1_ce = key1_ce;
      mem_state_ce = state_ce;
      mem_key0_we = key0_we;
      mem_key1_we = key1_we;
      mem_state_we = state_we;
      mem_key0_addr = key0_addr;
      mem_key1_addr = key1_addr;
      mem_state_addr = state_addr;
      mem_key0_wdata = key0_wdata;
      mem_key1_wdata = key1_wdata;
      mem_state_wdata = state_wdata;
    end
  end

  gro_sram_key u_key0 (
    .clk  (clk),
    .ce   (mem_key0_ce),
    .we   (mem_key0_we),
    .addr (mem_key0_addr),
    .wdata(mem_key0_wdata),
    .rdata(key0_rdata)
  );

  gro_sram_key u_key1 (
    .clk  (clk),
    .ce   (mem_key1_ce),
    .we   (mem_key1_we),
    .addr (mem_key1_addr),
    .wdata(mem_key1_wdata),
    .rdata(key1_rdata)
  );

  gro_sram_state u_state (
    .clk  (clk),
    .ce   (mem_state_ce),
    .we   (mem_state_we),
    .addr (mem_state_addr),
    .wdata(mem_state_wdata),
    .rdata(state_rdata)
  );

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // the pipeline stays off the macros during test
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(halt && (key0_ce || key1_ce || state_ce) && (bist_busy || window)));
      assert (!(head_valid && !head.kind[1] && !keys_valid));
      assert (!(head_valid && !head.kind[1] && head.v6 && !wide_valid));
    end
  end

endmodule
