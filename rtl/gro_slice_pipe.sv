module gro_slice_pipe
  import gro_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     slice_index,

  // descriptor fifo head
  input  logic           head_valid,
  input  gro_hdr_t       head,
  output logic           head_pop,

  // beat side results, one per owned msdu
  input  logic           verdict_valid,
  input  logic [7:0]     verdict_nbeats,
  input  logic [11:0]    verdict_bytes,
  input  logic           verdict_err,
  input  logic [16:0]    verdict_tcp_sum,
  input  logic [16:0]    verdict_pay_sum,
  output logic           verdict_pop,

  // buffer ids
  input  logic           id_valid,
  input  logic [15:0]    id_head,
  input  logic [3:0]     id_count,
  output logic           id_pop,
  output logic           id_wait,
  output logic           id_spare,
  input  logic           pool_low,

  // command queue
  input  logic [4:0]     queue_free,
  output logic [2:0]     cmd_push,
  output gro_cmd_t [2:0] cmd_new,

  // macros
  output logic           key0_ce,
  output logic           key0_we,
  output logic [5:0]     key0_addr,
  output logic [255:0]   key0_wdata,
  input  logic [255:0]   key0_rdata,
  output logic           key1_ce,
  output logic           key1_we,
  output logic [5:0]     key1_addr,
  output logic [255:0]   key1_wdata,
  input  logic [255:0]   key1_rdata,
  output logic           state_ce,
  output logic           state_we,
  output logic [6:0]     state_addr,
  output logic [63:0]    state_wdata,
  input  logic [63:0]    state_rdata,

  // control
  input  logic           halt,
  input  logic           clear_valid,
  input  logic           drain,
  input  logic [23:0]    age_tick,
  input  logic [3:0]     age_limit,
  output logic           idle,
  output logic           any_valid
);

  // what a key word tells one segment, so later stages need not keep 256 bits a way
  typedef struct packed {
    logic        match;
    logic        seq_eq;
    logic        same_attr;
    logic        v6;
    logic        ts;
    logic [15:0] ip_run;
    logic [7:0]  hash_hi;
  } way_view_t;

  typedef struct packed {
    logic [11:0] first_len;
    logic [3:0]  stamp;
    logic [15:0] buf_id;
    logic [15:0] bytes;
    logic [15:0] csum_run;
  } state_word_t;

  function automatic way_view_t view(input gro_hdr_t h, input logic [255:0] k);
    way_view_t v;
    v.match = (k[131] == h.v6)
            & (k[130:128] == h.lidx)
            & (k[147:132] == h.sport)
            & (k[163:148] == h.dport)
            & (k[31:0] == h.src[31:0])
            & (~h.v6 | (k[127:32] == h.src[127:32]));
    v.seq_eq = k[195:164] == h.seq;
    v.same_attr = (k[227:196] == h.ack) & (k[243:228] == h.window) & (k[244] == h.ts);
    v.v6 = k[131];
    v.ts = k[244];
    v.ip_run = k[127:112];
    v.hash_hi = k[252:245];
    return v;
  endfunction

  // payload length plus the tcp header length, the ip length base and the header length
  function automatic logic [38:0] segment_adds(input gro_hdr_t h);
    logic [12:0] tcp_hdr_len;
    logic [12:0] ip_base;
    logic [12:0] header_len;
    tcp_hdr_len = h.ts ? 13'd32 : 13'd20;
    ip_base = h.v6 ? tcp_hdr_len : tcp_hdr_len + 13'd20;
    header_len = tcp_hdr_len + (h.v6 ? 13'd48 : 13'd28);
    return {13'(h.pay_len) + tcp_hdr_len, 13'(h.pay_len) + ip_base, 13'(h.pay_len) + header_len};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic logic [15:0] fold(input logic [17:0] value);
    logic [16:0] partial;
    partial = {1'b0, value[15:0]} + 17'(value[17:16]);
    return partial[15:0] + 16'(partial[16]);
  endfunction

  // slot phase, l0 and l2 read in even cycles and w writes in odd ones
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  // context valid and older-way flops
  logic [127:0] valid;
  logic [63:0]  older;

  assign any_valid = |valid;

  // age clock
  logic [23:0] tick_count;
  logic [3:0]  now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      now <= '0;
    end else if (tick_count + 24'd1 >= age_tick) begin
      tick_count <= '0;
      now <= now + 4'd1;
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  // pipeline registers
  logic        l0_valid;
  logic        l0_sweep;
  logic [5:0]  l0_set;
  logic        l0_way;
  logic        adv_q;

  logic        p1_valid;
  logic        p1_sweep;
  logic [5:0]  p1_set;
  logic        p1_way;
  gro_hdr_t    p1_hdr;
  way_view_t   p1_view0;
  way_view_t   p1_view1;
  logic        r_q;
  logic [16:0] p1_room_len;
  logic [38:0] p1_add;

  logic        p2_valid;
  logic [1:0]  p2_pair;
  logic        p2_older;
  logic        p2_sweep;
  logic [5:0]  p2_set;
  logic        p2_way;
  gro_hdr_t    p2_hdr;
  way_view_t   p2_view0;
  way_view_t   p2_view1;
  state_word_t p2_state;
  logic        p2_state_way;
  logic        p2_room;
  logic        p2_short;
  logic [31:0] p2_next_seq;
  logic [16:0] p2_room_len;
  logic [38:0] p2_add;
  logic        p2_done;
  logic        p2_alone;
  logic        p2_csum_ok;
  logic [15:0] p2_pay_sum;
  logic [7:0]  p2_nbeats;
  logic [11:0] p2_bytes;
  logic        p2_err;

  logic        reread_q;
  logic        reread_way_q;

  logic        side_read_q;
  logic [6:0]  side_ctx_q;
  logic        side_valid;
  logic [6:0]  side_ctx;
  way_view_t   side_view;
  state_word_t side_state;

  // write-back register; the rest of the write-back is read from p2, which holds until the end of w
  logic        w_valid;
  logic        w_side;
  logic        w_write;
  logic [5:0]  w_set;
  logic        w_way;
  logic        w_merge;
  state_word_t w_state;
  logic        w_set_valid;
  logic        w_clear_valid;
  logic        w_older;
  logic        w_id_pop;
  logic        w_old;
  logic [3:0]  w_old_cause;
  logic        w_alone;
  logic        w_flush_new;
  logic        w_bypass;
  logic [15:0] w_buf_id;
  logic [255:0] w_key;

  // sweeper pointer over {set, way}
  logic [6:0] sweep_ptr;
  logic       sweep_live;

  assign sweep_live = valid[sweep_ptr] & ~halt;

  // decision on the p2 segment
  logic [1:0]  d_valid_pair;
  logic        d_older;
  logic        d_lookup;
  logic        d_bypass;
  logic        d_hit0;
  logic        d_hit1;
  logic        d_hit;
  logic        d_both;
  logic        d_way;
  way_view_t   d_view;
  logic        d_evict;
  logic        d_need_state;
  logic        d_state_ok;
  logic        d_room;
  logic        d_ready;
  logic        d_alone;
  logic        d_merge_path;
  logic        d_reopen;
  logic        d_merge;
  logic        d_open;
  logic        d_flush_new;
  logic        d_hit_alone;
  logic        d_sweep_flush;
  logic        d_aged;
  logic        d_low;
  logic        d_old;
  logic [3:0]  d_old_cause;
  logic        d_write;
  logic        advance;
  state_word_t d_state;
  logic [15:0] d_pay_sum;

  assign d_valid_pair = p2_pair;
  assign d_older = p2_older;
  assign d_lookup = ~p2_sweep & ~p2_hdr.kind[1];
  assign d_bypass = ~p2_sweep & p2_hdr.kind[1];
  assign d_hit0 = d_lookup & p2_view0.match & d_valid_pair[0];
  assign d_hit1 = d_lookup & p2_view1.match & d_valid_pair[1];
  assign d_hit = d_hit0 | d_hit1;
  assign d_both = &d_valid_pair;

  // victim: a free way, way 0 first, else the older way
  always_comb begin
    if (p2_sweep) begin
      d_way = p2_way;
    end else if (d_hit) begin
      d_way = d_hit1;
    end else if (!d_valid_pair[0]) begin
      d_way = 1'b0;
    end else if (!d_valid_pair[1]) begin
      d_way = 1'b1;
    end else begin
      d_way = d_older;
    end
  end

  assign d_view = d_way ? p2_view1 : p2_view0;
  assign d_evict = d_lookup & ~d_hit & d_both;

  // the state word read at l2 may name another way than the one chosen now; it is read again
  assign d_need_state = p2_sweep | d_hit | d_evict;
  assign d_state_ok = ~d_need_state | (p2_state_way == d_way);
  // queue room: a sweeper flush takes one entry, a bypass segment two (WRITE and ALONE), any other
  // segment up to three; a segment that merges needs no buffer id
  assign d_room = p2_sweep ? (queue_free != 5'd0) : (queue_free >= (p2_hdr.kind[1] ? 5'd2 : 5'd3));
  assign d_ready = p2_valid & d_room & d_state_ok & (p2_sweep | (p2_done & (id_valid | d_merge)));
  assign advance = ~odd & ~halt & (~p2_valid | d_ready);

  assign d_alone = d_bypass | p2_alone;
  assign d_merge_path = d_lookup & ~d_alone;
  assign d_reopen = d_merge_path & d_hit & ~(d_view.seq_eq & d_view.same_attr & p2_room);
  assign d_merge = d_merge_path & d_hit & ~d_reopen;
  assign d_open = d_merge_path & ~d_merge;
  assign d_flush_new = (d_merge & p2_short) | ((d_merge | d_open) & p2_hdr.flags[3]);
  assign d_hit_alone = d_lookup & d_alone & d_hit;
  assign d_aged = (age_limit != 4'd0) & ((now - p2_state.stamp) >= age_limit);
  assign d_low = (id_count < 4'd4) | pool_low;
  assign d_sweep_flush = p2_sweep & d_valid_pair[d_way] & (drain | d_aged | d_low);
  assign d_old = d_hit_alone | d_sweep_flush | (d_merge_path & (d_reopen | d_evict));
  assign d_write = (d_open | d_merge) & ~d_flush_new;

  always_comb begin
    if (p2_sweep) begin
      d_old_cause = drain ? CAUSE_DRAIN : (d_aged ? CAUSE_AGE : CAUSE_LOW_BUFFERS);
    end else if (d_hit_alone) begin
      d_old_cause = CAUSE_NEXT_ALONE;
    end else if (!d_hit) begin
      d_old_cause = CAUSE_EVICT;
    end else if (!d_view.seq_eq) begin
      d_old_cause = CAUSE_GAP;
    end else if (!d_view.same_attr) begin
      d_old_cause = CAUSE_CHANGE;
    end else begin
      d_old_cause = CAUSE_LIMIT;
    end
  end

  // new context words
  assign d_pay_sum = p2_state.bytes[0] ? {p2_pay_sum[7:0], p2_pay_sum[15:8]} : p2_pay_sum;

  always_comb begin
    if (d_merge) begin
      d_state = p2_state;
      d_state.bytes = p2_state.bytes + 16'(p2_hdr.pay_len);
      d_state.csum_run = ones_add(p2_state.csum_run, d_pay_sum);
    end else begin
      d_state.first_len = p2_hdr.pay_len;
      d_state.stamp = now;
      d_state.buf_id = id_head;
      d_state.bytes = 16'(p2_hdr.pay_len);
      d_state.csum_run = p2_hdr.tcp_run;
    end
  end

  // state read way for the p1 segment, betting on what the p2 decision writes
  logic [1:0] l2_valid_pair;
  logic       l2_hit0;
  logic       l2_hit1;
  logic       l2_way;
  logic       l2_read;

  assign l2_valid_pair = valid[{p1_set, 1'b0} +: 2];
  assign l2_hit0 = p1_view0.match & l2_valid_pair[0];
  assign l2_hit1 = p1_view1.match & l2_valid_pair[1];

  always_comb begin
    if (p1_sweep) begin
      l2_way = p1_way;
    end else if (p2_valid && d_write && p2_set == p1_set) begin
      l2_way = ~d_way;
    end else if (l2_hit0) begin
      l2_way = 1'b0;
    end else if (l2_hit1) begin
      l2_way = 1'b1;
    end else if (!l2_valid_pair[0]) begin
      l2_way = 1'b0;
    end else if (!l2_valid_pair[1]) begin
      l2_way = 1'b1;
    end else begin
      l2_way = older[p1_set];
    end
  end

  assign l2_read = advance & p1_valid & (p1_sweep | ~p1_hdr.kind[1]);

  // l0 issue: a descriptor first, else the sweeper in the free slot
  logic       l0_seg;
  logic       l0_sweep_now;
  logic       l0_read;
  logic [5:0] l0_set_now;

  assign l0_seg = advance & head_valid;
  assign l0_sweep_now = advance & ~head_valid & sweep_live;
  assign l0_set_now = l0_seg ? head.set : sweep_ptr[6:1];
  assign l0_read = l0_sweep_now | (l0_seg & ~head.kind[1]);

  // state re-read and side sweep, only while the decision waits
  logic reread;
  logic side_read;
  logic side_decide;
  logic side_flush;
  logic side_aged;

  assign reread = ~odd & ~halt & p2_valid & ~d_state_ok;
  assign side_read = ~odd & ~halt & ~advance & ~reread & sweep_live;
  assign side_aged = (age_limit != 4'd0) & ((now - side_state.stamp) >= age_limit);
  assign side_decide = ~odd & ~halt & ~advance & side_valid;
  assign side_flush = side_decide & valid[side_ctx] & (queue_free != 5'd0) & (drain | side_aged | d_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_ptr <= '0;
    end else if (l0_sweep_now || side_read || !valid[sweep_ptr]) begin
      sweep_ptr <= sweep_ptr + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_q <= 1'b0;
      l0_valid <= 1'b0;
      reread_q <= 1'b0;
      side_read_q <= 1'b0;
    end else begin
      adv_q <= advance;
      l0_valid <= l0_seg | l0_sweep_now;
      reread_q <= reread;
      side_read_q <= side_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l0_sweep <= ~l0_seg;
      l0_set <= l0_set_now;
      l0_way <= sweep_ptr[0];
      r_q <= l2_way;
    end
    if (reread) begin
      reread_way_q <= d_way;
    end
    if (side_read) begin
      side_ctx_q <= sweep_ptr;
    end
  end

  // l1: forward the write of the segment two ahead, then compare
  logic [255:0] l1_key0;
  logic [255:0] l1_key1;
  logic         l1_forward;

  assign l1_forward = w_valid & w_write & (w_set == l0_set);
  assign l1_key0 = (l1_forward && !w_way) ? w_key : key0_rdata;
  assign l1_key1 = (l1_forward && w_way) ? w_key : key1_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (adv_q) begin
      p1_valid <= l0_valid;
    end
  end

  // the stage registers load through clock gates, since advance reaches a thousand flops
  logic p1_clk;

  gro_slice_gate u_p1_gate (
    .clk      (clk),
    .enable   (adv_q),
    .scan_en  (scan_en),
    .gated_clk(p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_sweep <= l0_sweep;
    p1_set <= l0_set;
    p1_way <= l0_way;
    p1_hdr <= head;
    p1_view0 <= view(head, l1_key0);
    p1_view1 <= view(head, l1_key1);
    p1_room_len <= 17'(head.pay_len) + 17'(head.hdr_len);
    p1_add <= segment_adds(head);
  end

  // at l2 the p2 segment decides; note whether it is this segment's flow, for l3
  logic same_flow_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      same_flow_q <= ~p1_sweep & ~p2_sweep & (p1_hdr.v6 == p2_hdr.v6) & (p1_hdr.lidx == p2_hdr.lidx)
                   & (p1_hdr.sport == p2_hdr.sport) & (p1_hdr.dport == p2_hdr.dport)
                   & (p1_hdr.src == p2_hdr.src);
    end
  end

  assign head_pop = adv_q & l0_valid & ~l0_sweep;

  // l3: forward the write of the segment one ahead into the views and the state word
  logic        l3_forward;
  way_view_t   l3_view_w;
  way_view_t   l3_view0;
  way_view_t   l3_view1;
  logic        l3_take;
  state_word_t l3_state;
  logic        l3_state_way;

  assign l3_forward = w_valid & w_write & (w_set == p1_set);
  assign l3_view_w = view(p1_hdr, w_key);
  assign l3_view0 = (l3_forward && !w_way) ? l3_view_w : p1_view0;
  assign l3_view1 = (l3_forward && w_way) ? l3_view_w : p1_view1;
  assign l3_take = l3_forward & ((w_way == r_q) | same_flow_q);
  assign l3_state = l3_take ? w_state : state_word_t'(state_rdata);
  assign l3_state_way = l3_take ? w_way : r_q;

  // state checks against whichever segment takes a state word this cycle
  gro_hdr_t    check_hdr;
  state_word_t check_state;
  logic [16:0] check_len;
  logic [17:0] check_total;
  logic        check_room;
  logic        check_short;

  assign check_hdr = adv_q ? p1_hdr : p2_hdr;
  assign check_len = adv_q ? p1_room_len : p2_room_len;
  assign check_state = adv_q ? l3_state : state_word_t'(state_rdata);
  assign check_total = {2'b00, check_state.bytes} + {1'b0, check_len};
  assign check_room = check_total[17:16] == 2'b00;
  assign check_short = check_hdr.pay_len < check_state.first_len;

  // verdict of the oldest segment without one
  logic     join_valid;
  logic     join_now;
  logic     join_csum_ok;
  logic     join_padded;
  logic     join_flags_bad;
  logic     join_alone;

  assign join_valid = adv_q ? (p1_valid & ~p1_sweep) : (p2_valid & ~p2_sweep & ~p2_done);
  assign join_now = join_valid & verdict_valid;
  assign join_csum_ok = fold(18'(verdict_tcp_sum) + 18'(check_hdr.pseudo)) == 16'hFFFF;
  assign join_padded = verdict_bytes != check_hdr.msdu_len;
  assign join_flags_bad = (check_hdr.flags & 8'hE7) != 8'h00;
  assign join_alone = (check_hdr.kind != KIND_MERGE) | verdict_err | join_flags_bad
                    | (check_hdr.pay_len == 12'd0) | ~join_csum_ok | join_padded;
  assign verdict_pop = join_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_done <= 1'b0;
    end else begin
      if (adv_q) begin
        p2_valid <= p1_valid;
        p2_done <= join_now;
      end else if (join_now) begin
        p2_done <= 1'b1;
      end
    end
  end

  logic p2_clk;
  logic p2_state_clk;
  logic p2_join_clk;

  gro_slice_gate u_p2_gate (
    .clk      (clk),
    .enable   (adv_q),
    .scan_en  (scan_en),
    .gated_clk(p2_clk)
  );

  gro_slice_gate u_p2_state_gate (
    .clk      (clk),
    .enable   (adv_q | reread_q),
    .scan_en  (scan_en),
    .gated_clk(p2_state_clk)
  );

  gro_slice_gate u_p2_join_gate (
    .clk      (clk),
    .enable   (join_now),
    .scan_en  (scan_en),
    .gated_clk(p2_join_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_sweep <= p1_sweep;
    p2_set <= p1_set;
    p2_way <= p1_way;
    p2_hdr <= p1_hdr;
    p2_view0 <= l3_view0;
    p2_view1 <= l3_view1;
    p2_room_len <= p1_room_len;
    p2_add <= p1_add;
    p2_next_seq <= p1_hdr.seq + 32'(p1_hdr.pay_len);
  end

  always_ff @(posedge p2_state_clk) begin
    p2_state <= check_state;
    p2_state_way <= adv_q ? l3_state_way : reread_way_q;
    p2_room <= check_room;
    p2_short <= check_short;
  end

  always_ff @(posedge p2_join_clk) begin
    p2_alone <= join_alone;
    p2_csum_ok <= join_csum_ok & (check_hdr.kind != KIND_BYPASS);
    p2_pay_sum <= fold(18'(verdict_pay_sum));
    p2_nbeats <= verdict_nbeats;
    p2_bytes <= verdict_bytes;
    p2_err <= verdict_err;
  end

  // side sweep capture
  logic [255:0] side_key;

  assign side_key = side_ctx_q[0] ? key1_rdata : key0_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (side_read_q) begin
      side_valid <= 1'b1;
    end else if (!odd) begin
      side_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (side_read_q) begin
      side_ctx <= side_ctx_q;
      side_view <= view(p2_hdr, side_key);
      side_state <= state_word_t'(state_rdata);
    end
  end

  // write-back register, loaded by a decision or a side flush
  logic decided;

  assign decided = advance & p2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= decided | side_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (decided) begin
      w_side <= 1'b0;
      w_write <= d_write;
      w_set <= p2_set;
      w_way <= d_way;
      w_merge <= d_merge;
      w_state <= d_state;
      w_set_valid <= d_write;
      w_clear_valid <= d_hit_alone | d_sweep_flush | d_flush_new;
      w_older <= d_open | d_merge;
      w_id_pop <= ~p2_sweep & ~d_merge;
      w_old <= d_old;
      w_old_cause <= d_old_cause;
      w_alone <= ~p2_sweep & d_alone;
      w_flush_new <= d_flush_new;
      w_bypass <= d_bypass;
      w_buf_id <= d_merge ? p2_state.buf_id : id_head;
    end else if (side_flush) begin
      w_side <= 1'b1;
      w_write <= 1'b0;
      w_set <= side_ctx[6:1];
      w_way <= side_ctx[0];
      w_merge <= 1'b0;
      w_set_valid <= 1'b0;
      w_clear_valid <= 1'b1;
      w_older <= 1'b0;
      w_id_pop <= 1'b0;
      w_old <= 1'b1;
      w_old_cause <= drain ? CAUSE_DRAIN : (side_aged ? CAUSE_AGE : CAUSE_LOW_BUFFERS);
      w_alone <= 1'b0;
      w_flush_new <= 1'b0;
      w_bypass <= 1'b0;
    end
  end

  // key word of an open or a merge, built from p2 during w
  way_view_t w_view;

  assign w_view = w_side ? side_view : (w_way ? p2_view1 : p2_view0);

  always_comb begin
    w_key = '0;
    w_key[127:0] = p2_hdr.src;
    if (!p2_hdr.v6) begin
      w_key[127:112] = w_merge ? w_view.ip_run : p2_hdr.ip_run;
    end
    w_key[130:128] = p2_hdr.lidx;
    w_key[131] = p2_hdr.v6;
    w_key[147:132] = p2_hdr.sport;
    w_key[163:148] = p2_hdr.dport;
    w_key[195:164] = p2_next_seq;
    w_key[227:196] = p2_hdr.ack;
    w_key[243:228] = p2_hdr.window;
    w_key[244] = p2_hdr.ts;
    w_key[252:245] = p2_hdr.hash[15:8];
  end

  // context flops, with a copy of the decision's set taken a cycle early
  logic [127:0] valid_next;
  logic [63:0]  older_next;
  logic [5:0]   p2_set_next;

  always_comb begin
    valid_next = valid;
    older_next = older;
    if (w_valid && (w_set_valid || w_clear_valid)) begin
      valid_next[{w_set, w_way}] = w_set_valid;
    end
    if (w_valid && w_older) begin
      older_next[w_set] = ~w_way;
    end
    if (clear_valid) begin
      valid_next = '0;
    end
  end

  assign p2_set_next = adv_q ? p1_set : p2_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      older <= '0;
      p2_pair <= '0;
      p2_older <= 1'b0;
    end else begin
      valid <= valid_next;
      older <= older_next;
      p2_pair <= valid_next[{p2_set_next, 1'b0} +: 2];
      p2_older <= older_next[p2_set_next];
    end
  end

  // ring index of the next write, the sum of the beats of every msdu before it
  logic [7:0] ring_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_base <= '0;
    end else if (w_valid && !w_side && !p2_sweep) begin
      ring_base <= ring_base + p2_nbeats;
    end
  end

  // commands: flush of the old context, the segment's write, then its lone completion or the flush
  gro_cmd_t write_cmd;
  gro_cmd_t alone_cmd;

  // flush sums at the decision, from the decided context or the side sweeper's, folded at w
  way_view_t   sum_view;
  logic [18:0] d_old_tcp;
  logic [17:0] d_old_ip;
  logic [15:0] d_old_ip_len;
  logic [15:0] d_old_agg_len;
  logic        d_old_merged;
  logic [18:0] d_new_tcp;
  logic [17:0] d_new_ip;
  logic [15:0] d_new_ip_len;
  logic [15:0] d_new_agg_len;
  logic [18:0] s_old_tcp;
  logic [17:0] s_old_ip;
  logic [15:0] s_old_ip_len;
  logic [15:0] s_old_agg_len;
  logic        s_old_merged;

  assign sum_view = p2_state_way ? p2_view1 : p2_view0;

  gro_slice_sums u_sums (
    .state      (p2_state),
    .v6         (sum_view.v6),
    .ts         (sum_view.ts),
    .ip_run     (sum_view.ip_run),
    .add_tcp    (p2_add[38:26]),
    .add_ip     (p2_add[25:13]),
    .add_agg    (p2_add[12:0]),
    .pay_sum    (d_pay_sum),
    .old_tcp    (d_old_tcp),
    .old_ip     (d_old_ip),
    .old_ip_len (d_old_ip_len),
    .old_agg_len(d_old_agg_len),
    .old_merged (d_old_merged),
    .new_tcp    (d_new_tcp),
    .new_ip     (d_new_ip),
    .new_ip_len (d_new_ip_len),
    .new_agg_len(d_new_agg_len)
  );

  gro_slice_sums u_side_sums (
    .state      (side_state),
    .v6         (side_view.v6),
    .ts         (side_view.ts),
    .ip_run     (side_view.ip_run),
    .add_tcp    (13'd0),
    .add_ip     (13'd0),
    .add_agg    (13'd0),
    .pay_sum    (16'd0),
    .old_tcp    (s_old_tcp),
    .old_ip     (s_old_ip),
    .old_ip_len (s_old_ip_len),
    .old_agg_len(s_old_agg_len),
    .old_merged (s_old_merged),
    .new_tcp    (),
    .new_ip     (),
    .new_ip_len (),
    .new_agg_len()
  );

  logic [18:0] w_old_tcp;
  logic [17:0] w_old_ip;
  logic [15:0] w_old_ip_len;
  logic [15:0] w_old_agg_len;
  logic        w_old_merged;
  logic [18:0] w_new_tcp;
  logic [17:0] w_new_ip;
  logic [15:0] w_new_ip_len;
  logic [15:0] w_new_agg_len;
  logic        w_sum_clk;

  gro_slice_gate u_w_sum_gate (
    .clk      (clk),
    .enable   (decided | side_flush),
    .scan_en  (scan_en),
    .gated_clk(w_sum_clk)
  );

  always_ff @(posedge w_sum_clk) begin
    w_old_tcp <= decided ? d_old_tcp : s_old_tcp;
    w_old_ip <= decided ? d_old_ip : s_old_ip;
    w_old_ip_len <= decided ? d_old_ip_len : s_old_ip_len;
    w_old_agg_len <= decided ? d_old_agg_len : s_old_agg_len;
    w_old_merged <= decided ? d_old_merged : s_old_merged;
    w_new_tcp <= d_new_tcp;
    w_new_ip <= d_new_ip;
    w_new_ip_len <= d_new_ip_len;
    w_new_agg_len <= d_new_agg_len;
  end

  // flush commands: the sums are folded here, at the write-back
  gro_cmd_t    old_cmd;
  gro_cmd_t    new_cmd;
  state_word_t old_state;
  logic [3:0]  new_cause;

  assign new_cause = p2_hdr.flags[3] ? CAUSE_PSH : CAUSE_SHORT;

  assign old_state = w_side ? side_state : p2_state;

  gro_slice_flush u_flush_old (
    .v6       (w_view.v6),
    .tcp_sum  (w_old_tcp),
    .ip_sum   (w_old_ip),
    .ip_len   (w_old_ip_len),
    .agg_len  (w_old_agg_len),
    .merged   (w_old_merged),
    .hash     ({w_view.hash_hi, w_set, slice_index}),
    .buf_id   (old_state.buf_id),
    .first_len(old_state.first_len),
    .cause    (w_old_cause),
    .cmd      (old_cmd)
  );

  gro_slice_flush u_flush_new (
    .v6       (p2_hdr.v6),
    .tcp_sum  (w_new_tcp),
    .ip_sum   (w_new_ip),
    .ip_len   (w_new_ip_len),
    .agg_len  (w_merge ? w_new_agg_len : 16'(p2_bytes)),
    .merged   (w_merge),
    .hash     (p2_hdr.hash),
    .buf_id   (w_buf_id),
    .first_len(w_merge ? p2_state.first_len : p2_hdr.pay_len),
    .cause    (new_cause),
    .cmd      (new_cmd)
  );

  always_comb begin
    write_cmd = '0;
    write_cmd.op = OP_WRITE;
    write_cmd.ring_start = ring_base;
    write_cmd.nbeats = p2_nbeats;
    write_cmd.src_off = w_merge ? 12'(p2_hdr.hdr_len) : 12'd0;
    write_cmd.len = w_merge ? p2_hdr.pay_len : p2_bytes;
    write_cmd.dst_off = w_merge ? 16'(p2_hdr.hdr_len) + p2_state.bytes : 16'd0;
    write_cmd.buf_id = w_buf_id;
    write_cmd.hash = p2_hdr.hash;

    alone_cmd = '0;
    alone_cmd.op = OP_ALONE;
    alone_cmd.buf_id = w_buf_id;
    alone_cmd.agg_len = 16'(p2_bytes);
    alone_cmd.cause = CAUSE_ALONE;
    alone_cmd.flags = {1'b0, w_bypass, p2_err, p2_csum_ok};
    alone_cmd.hash = p2_hdr.hash;
  end

  assign cmd_push = w_valid ? {w_alone | w_flush_new, ~w_side & ~p2_sweep, w_old} : 3'b000;
  assign cmd_new[0] = old_cmd;
  assign cmd_new[1] = write_cmd;
  assign cmd_new[2] = w_alone ? alone_cmd : new_cmd;
  assign id_pop = w_valid & w_id_pop;

  // A spare id may leave only in an odd cycle without a pop at w and with no segment on its way
  // to d, because d reads the head in the even cycle before that pop.
  assign id_wait = p2_valid & ~p2_sweep & ~id_valid;
  assign id_spare = odd & ~halt & ~id_pop & ~head_valid & ~(l0_valid & ~l0_sweep)
                  & ~(p1_valid & ~p1_sweep) & ~(p2_valid & ~p2_sweep);

  // macro ports: reads in even cycles, writes in odd ones
  logic key0_write;
  logic key1_write;
  logic side_key0;
  logic side_key1;

  assign key0_write = w_valid & w_write & ~w_way;
  assign key1_write = w_valid & w_write & w_way;
  assign side_key0 = side_read & ~sweep_ptr[0];
  assign side_key1 = side_read & sweep_ptr[0];

  assign key0_ce = key0_write | l0_read | side_key0;
  assign key0_we = key0_write;
  assign key0_addr = key0_write ? w_set : (l0_read ? l0_set_now : sweep_ptr[6:1]);
  assign key0_wdata = w_key;

  assign key1_ce = key1_write | l0_read | side_key1;
  assign key1_we = key1_write;
  assign key1_addr = key1_write ? w_set : (l0_read ? l0_set_now : sweep_ptr[6:1]);
  assign key1_wdata = w_key;

  always_comb begin
    state_we = w_valid & w_write;
    state_ce = state_we | l2_read | reread | side_read;
    if (state_we) begin
      state_addr = {w_set, w_way};
    end else if (l2_read) begin
      state_addr = {p1_set, l2_way};
    end else if (reread) begin
      state_addr = {p2_set, d_way};
    end else begin
      state_addr = sweep_ptr;
    end
  end

  assign state_wdata = w_state;

  assign idle = ~(l0_valid | p1_valid | p2_valid | w_valid);

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // one access a macro a cycle, reads even and writes odd, and no context used without its state
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($countones({key0_write, l0_read, side_key0}) <= 1);
      assert ($countones({key1_write, l0_read, side_key1}) <= 1);
      assert ($countones({state_we, l2_read, reread, side_read}) <= 1);
      assert (!(odd && (l0_read || l2_read || reread || side_read)));
      assert (!(!odd && w_valid));
      assert (!(decided && d_need_state && p2_state_way != d_way));
      assert (!(decided && !p2_sweep && !p2_done));
    end
  end

endmodule
