module gro_writer
  import gro_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][127:0] out_data,
  input  logic [3:0][15:0]  out_keep,
  input  logic [3:0]        out_last,

  input  logic [3:0]        cmd_valid,
  output logic [3:0]        cmd_ready,
  input  gro_cmd_t [3:0]    cmd_data,

  output logic [3:0]        buf_valid,
  input  logic [3:0]        buf_ready,
  output logic [3:0][15:0]  buf_id,
  output logic              buf_low,
  input  logic [3:0]        buf_wait,
  input  logic [3:0]        buf_spare_valid,
  output logic [3:0]        buf_spare_ready,
  input  logic [3:0][15:0]  buf_spare_id,

  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [3:0]        m_axi_awid,
  output logic [39:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [127:0]      m_axi_wdata,
  output logic [15:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [3:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [3:0]        m_axi_arid,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [3:0]        m_axi_rid,
  input  logic [127:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  input  logic              run,
  input  logic [3:0]        queue_en,
  input  logic [39:0]       buf_base,
  input  logic [39:0]       free_base,
  input  logic [15:0]       free_size,
  input  logic [15:0]       free_prod,
  input  logic [3:0][39:0]  cq_base,
  input  logic [3:0][15:0]  cq_size,
  input  logic [3:0][15:0]  cq_cons,
  input  logic [4:0]        err_clear,
  input  logic              cache_clear,

  output logic [15:0]       free_cons,
  output logic [3:0][15:0]  cq_prod,
  output logic [3:0]        b_err,
  output logic              r_err,
  output logic [3:0]        cq_full,
  output logic              quiet,

  input  logic              tst_en,
  input  logic [4:0]        tst_ce,
  input  logic              tst_we,
  input  logic [7:0]        tst_addr,
  input  logic [127:0]      tst_wdata,
  output logic [4:0][127:0] tst_rdata
);

  // beat length and run do not matter here, commands carry the byte counts
  logic unused;
  assign unused = ^{out_keep, out_last, run, m_axi_rid, m_axi_bresp[0], buf_base[3:0]};

  // egress buffer
  logic [3:0]        free_valid;
  logic [3:0][7:0]   free_beats;
  logic [3:0][8:0]   commit_count;
  logic [3:0][8:0]   free_count;
  logic              rd_a_valid;
  logic [9:0]        rd_a_beat;
  logic              rd_b_valid;
  logic [9:0]        rd_b_beat;
  logic [3:0]        read_free;
  logic [127:0]      rd_a_data;
  logic [127:0]      rd_b_data;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  gro_writer_egress u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .tst_en       (tst_en),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .free_valid   (free_valid),
    .free_beats   (free_beats),
    .commit_count (commit_count),
    .free_count   (free_count),
    .rd_a_valid   (rd_a_valid),
    .rd_a_beat    (rd_a_beat),
    .rd_b_valid   (rd_b_valid),
    .rd_b_beat    (rd_b_beat),
    .read_free    (read_free),
    .rd_a_data    (rd_a_data),
    .rd_b_data    (rd_b_data),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  // egress banks, owned by the test port while tst_en
  logic [3:0]        egress_ce;
  logic [3:0]        egress_we;
  logic [3:0][7:0]   egress_addr;
  logic [3:0][127:0] egress_wdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      egress_ce[b] = tst_en ? tst_ce[b] : bank_ce[b];
      egress_we[b] = tst_en ? tst_we : bank_we[b];
      egress_addr[b] = tst_en ? tst_addr : bank_addr[b];
      egress_wdata[b] = tst_en ? tst_wdata : bank_wdata[b];
    end
  end

  gro_sram_egress u_egress0 (
    .clk   (clk),
    .ce    (egress_ce[0]),
    .we    (egress_we[0]),
    .addr  (egress_addr[0]),
    .wdata (egress_wdata[0]),
    .rdata (bank_rdata[0])
  );

  gro_sram_egress u_egress1 (
    .clk   (clk),
    .ce    (egress_ce[1]),
    .we    (egress_we[1]),
    .addr  (egress_addr[1]),
    .wdata (egress_wdata[1]),
    .rdata (bank_rdata[1])
  );

  gro_sram_egress u_egress2 (
    .clk   (clk),
    .ce    (egress_ce[2]),
    .we    (egress_we[2]),
    .addr  (egress_addr[2]),
    .wdata (egress_wdata[2]),
    .rdata (bank_rdata[2])
  );

  gro_sram_egress u_egress3 (
    .clk   (clk),
    .ce    (egress_ce[3]),
    .we    (egress_we[3]),
    .addr  (egress_addr[3]),
    .wdata (egress_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // B responses, registered before they are counted. The ID is decoded ahead of the register,
  // so each queue's valid can be placed beside its queue.
  logic       b_valid_q;
  logic       b_error_q;
  logic [3:0] b_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_valid <= '0;
    end else begin
      b_valid_q <= m_axi_bvalid;
      for (int q = 0; q < 4; q++)
        b_valid[q] <= m_axi_bvalid && m_axi_bid == {2'b00, 2'(q)};
    end
  end

  always_ff @(posedge clk) begin
    b_error_q <= m_axi_bresp[1];
  end

  // command queues
  logic [3:0]        data_req;
  logic [3:0]        data_grant;
  logic [3:0]        grant_next;
  logic [3:0]        cq_req;
  logic [3:0]        cq_grant;
  logic [3:0]        cq_urgent;
  logic [3:0][4:0]   data_steps;
  logic [3:0]        data_rd_a;
  logic [3:0]        data_rd_b;
  logic [3:0][7:0]   data_idx_a;
  logic [3:0][7:0]   data_idx_b;
  logic [3:0][15:0]  data_strb;
  logic [3:0][3:0]   data_shift;
  logic [3:0]        data_last;
  logic [3:0]        data_free;
  logic [3:0][7:0]   data_nbeats;
  logic [3:0][27:0]  data_offset;
  logic [3:0]        cq_done;
  logic [3:0][68:0]  cq_gen;
  logic [3:0][15:0]  cq_strb;
  logic [3:0][3:0]   cq_shift;
  logic [3:0][27:0]  cq_offset;
  logic [3:0][7:0]   next_hi;
  logic [3:0][4:0]   next_reads;
  logic [3:0][8:0]   next_rem;
  logic [3:0][3:0]   next_end;
  logic [3:0]        data_follow;
  logic [3:0][4:0]   follow_steps;
  logic [3:0]        follow_rd_a;
  logic [3:0]        follow_rd_b;
  logic [3:0][7:0]   follow_idx_a;
  logic [3:0][7:0]   follow_idx_b;
  logic [3:0][15:0]  follow_strb;
  logic [3:0]        follow_last;
  logic [3:0]        follow_free;
  logic [3:0][27:0]  follow_offset;
  logic [3:0][7:0]   follow_next_hi;
  logic [3:0][4:0]   follow_next_reads;
  logic [3:0][8:0]   follow_next_rem;
  logic [3:0][3:0]   follow_shift;
  logic [3:0][7:0]   follow_nbeats;
  logic [3:0][3:0]   follow_next_end;
  logic [3:0]        queue_idle;

  for (genvar q = 0; q < 4; q++) begin : g_queue
    gro_writer_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .cmd_valid      (cmd_valid[q]),
      .cmd_ready      (cmd_ready[q]),
      .cmd_data       (cmd_data[q]),
      .queue_en       (queue_en[q]),
      .cq_size        (cq_size[q]),
      .cq_cons        (cq_cons[q]),
      .err_clear      (err_clear[q]),
      .buf_base_block (buf_base[7:4]),
      .commit_count   (commit_count[q]),
      .free_count     (free_count[q]),
      .b_valid        (b_valid[q]),
      .b_error        (b_error_q),
      .data_req       (data_req[q]),
      .data_grant     (data_grant[q]),
      .grant_next     (grant_next[q]),
      .cq_req         (cq_req[q]),
      .cq_grant       (cq_grant[q]),
      .cq_urgent      (cq_urgent[q]),
      .data_steps     (data_steps[q]),
      .data_rd_a      (data_rd_a[q]),
      .data_rd_b      (data_rd_b[q]),
      .data_idx_a     (data_idx_a[q]),
      .data_idx_b     (data_idx_b[q]),
      .data_strb      (data_strb[q]),
      .data_shift     (data_shift[q]),
      .data_last      (data_last[q]),
      .data_free      (data_free[q]),
      .data_nbeats    (data_nbeats[q]),
      .data_offset    (data_offset[q]),
      .cq_done        (cq_done[q]),
      .cq_gen         (cq_gen[q]),
      .cq_strb        (cq_strb[q]),
      .cq_shift       (cq_shift[q]),
      .cq_offset      (cq_offset[q]),
      .next_hi        (next_hi[q]),
      .next_reads     (next_reads[q]),
      .next_rem       (next_rem[q]),
      .next_end       (next_end[q]),
      .data_follow    (data_follow[q]),
      .follow_steps   (follow_steps[q]),
      .follow_rd_a    (follow_rd_a[q]),
      .follow_rd_b    (follow_rd_b[q]),
      .follow_idx_a   (follow_idx_a[q]),
      .follow_idx_b   (follow_idx_b[q]),
      .follow_strb    (follow_strb[q]),
      .follow_last    (follow_last[q]),
      .follow_free    (follow_free[q]),
      .follow_offset  (follow_offset[q]),
      .follow_next_hi (follow_next_hi[q]),
      .follow_next_reads(follow_next_reads[q]),
      .follow_next_rem(follow_next_rem[q]),
      .follow_shift   (follow_shift[q]),
      .follow_nbeats  (follow_nbeats[q]),
      .follow_next_end(follow_next_end[q]),
      .b_err          (b_err[q]),
      .cq_full        (cq_full[q]),
      .cq_prod        (cq_prod[q]),
      .idle           (queue_idle[q])
    );
  end

  // burst issue
  logic        aw_valid;
  logic [1:0]  aw_queue;
  logic        step_room;
  logic        step_valid;
  logic        step_rd_a;
  logic        step_rd_b;
  logic        step_gen;
  logic        step_comp;
  logic [68:0] step_gen_data;
  logic [15:0] step_strb;
  logic [3:0]  step_shift;
  logic        step_last;
  logic        issue_idle;

  gro_writer_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .buf_base      (buf_base[39:4]),
    .cq_base       (cq_base),
    .data_req      (data_req),
    .data_grant    (data_grant),
    .grant_next    (grant_next),
    .cq_req        (cq_req),
    .cq_grant      (cq_grant),
    .cq_urgent     (cq_urgent),
    .data_steps    (data_steps),
    .data_rd_a     (data_rd_a),
    .data_rd_b     (data_rd_b),
    .data_idx_a    (data_idx_a),
    .data_idx_b    (data_idx_b),
    .data_strb     (data_strb),
    .data_shift    (data_shift),
    .data_last     (data_last),
    .data_free     (data_free),
    .data_nbeats   (data_nbeats),
    .data_offset   (data_offset),
    .cq_done       (cq_done),
    .cq_gen        (cq_gen),
    .cq_strb       (cq_strb),
    .cq_shift      (cq_shift),
    .cq_offset     (cq_offset),
    .next_hi       (next_hi),
    .next_reads    (next_reads),
    .next_rem      (next_rem),
    .next_end      (next_end),
    .data_follow   (data_follow),
    .follow_steps  (follow_steps),
    .follow_rd_a   (follow_rd_a),
    .follow_rd_b   (follow_rd_b),
    .follow_idx_a  (follow_idx_a),
    .follow_idx_b  (follow_idx_b),
    .follow_strb   (follow_strb),
    .follow_last   (follow_last),
    .follow_free   (follow_free),
    .follow_offset (follow_offset),
    .follow_next_hi(follow_next_hi),
    .follow_next_reads(follow_next_reads),
    .follow_next_rem(follow_next_rem),
    .follow_shift  (follow_shift),
    .follow_nbeats (follow_nbeats),
    .follow_next_end(follow_next_end),
    .aw_valid      (aw_valid),
    .aw_ready      (m_axi_awready),
    .aw_queue      (aw_queue),
    .aw_addr       (m_axi_awaddr),
    .aw_len        (m_axi_awlen),
    .rd_a_valid    (rd_a_valid),
    .rd_a_beat     (rd_a_beat),
    .rd_b_valid    (rd_b_valid),
    .rd_b_beat     (rd_b_beat),
    .read_free     (read_free),
    .free_valid    (free_valid),
    .free_beats    (free_beats),
    .step_room     (step_room),
    .step_valid    (step_valid),
    .step_rd_a     (step_rd_a),
    .step_rd_b     (step_rd_b),
    .step_gen      (step_gen),
    .step_comp     (step_comp),
    .step_gen_data (step_gen_data),
    .step_strb     (step_strb),
    .step_shift    (step_shift),
    .step_last     (step_last),
    .idle          (issue_idle)
  );

  // realigner and W queue
  logic w_valid;
  logic realign_idle;

  gro_writer_realign u_realign (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .step_valid    (step_valid),
    .step_rd_a     (step_rd_a),
    .step_rd_b     (step_rd_b),
    .step_gen      (step_gen),
    .step_comp     (step_comp),
    .step_gen_data (step_gen_data),
    .step_strb     (step_strb),
    .step_shift    (step_shift),
    .step_last     (step_last),
    .step_room     (step_room),
    .rd_a_data     (rd_a_data),
    .rd_b_data     (rd_b_data),
    .w_valid       (w_valid),
    .w_ready       (m_axi_wready),
    .w_data        (m_axi_wdata),
    .w_strb        (m_axi_wstrb),
    .w_last        (m_axi_wlast),
    .idle          (realign_idle)
  );

  // free-buffer fetcher and cache
  logic        ar_valid;
  logic        r_ready;
  logic        fetch_idle;
  logic        freebuf_ce;
  logic        freebuf_we;
  logic [7:0]  freebuf_addr;
  logic [63:0] freebuf_wdata;
  logic [63:0] freebuf_rdata;

  gro_writer_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .tst_en      (tst_en),
    .scan_en     (scan_en),
    .cache_clear (cache_clear),
    .err_clear   (err_clear[4]),
    .free_base   (free_base),
    .free_size   (free_size),
    .free_prod   (free_prod),
    .ar_valid    (ar_valid),
    .ar_ready    (m_axi_arready),
    .ar_addr     (m_axi_araddr),
    .ar_len      (m_axi_arlen),
    .r_valid     (m_axi_rvalid),
    .r_ready     (r_ready),
    .r_data      (m_axi_rdata),
    .r_resp      (m_axi_rresp),
    .r_last      (m_axi_rlast),
    .ram_ce      (freebuf_ce),
    .ram_we      (freebuf_we),
    .ram_addr    (freebuf_addr),
    .ram_wdata   (freebuf_wdata),
    .ram_rdata   (freebuf_rdata),
    .buf_valid   (buf_valid),
    .buf_ready   (buf_ready),
    .buf_id      (buf_id),
    .buf_low     (buf_low),
    .buf_wait    (buf_wait),
    .spare_valid (buf_spare_valid),
    .spare_ready (buf_spare_ready),
    .spare_id    (buf_spare_id),
    .free_cons   (free_cons),
    .r_err       (r_err),
    .idle        (fetch_idle)
  );

  gro_sram_freebuf u_freebuf (
    .clk   (clk),
    .ce    (tst_en ? tst_ce[4] : freebuf_ce),
    .we    (tst_en ? tst_we : freebuf_we),
    .addr  (tst_en ? tst_addr : freebuf_addr),
    .wdata (tst_en ? tst_wdata[63:0] : freebuf_wdata),
    .rdata (freebuf_rdata)
  );

  always_comb begin
    for (int b = 0; b < 4; b++)
      tst_rdata[b] = bank_rdata[b];
    tst_rdata[4] = {64'd0, freebuf_rdata};
  end

  // AXI ports. The top gates every valid and ready with the core reset, so the reset is left out
  // here to keep it off the ports' paths.
  assign m_axi_awvalid = aw_valid;
  assign m_axi_awid = {2'b00, aw_queue};
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wvalid = w_valid;
  assign m_axi_bready = 1'b1;
  assign m_axi_arvalid = ar_valid;
  assign m_axi_arid = 4'b0100;
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_rready = r_ready;

  // nothing queued or in flight
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= 1'b0;
    else
      quiet <= (&queue_idle) && issue_idle && realign_idle && fetch_idle && !b_valid_q;
  end

endmodule
