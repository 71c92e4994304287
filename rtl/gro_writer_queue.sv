module gro_writer_queue
  import gro_pkg::*;
#(
  parameter int CQ_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  gro_cmd_t    cmd_data,

  input  logic        queue_en,
  input  logic [15:0] cq_size,
  input  logic [15:0] cq_cons,
  input  logic        err_clear,
  input  logic [3:0]  buf_base_block,

  input  logic [8:0]  commit_count,
  input  logic [8:0]  free_count,

  input  logic        b_valid,
  input  logic        b_error,

  output logic        data_req,
  input  logic        data_grant,
  input  logic        grant_next,
  output logic        cq_req,
  input  logic        cq_grant,

  output logic        cq_urgent,
  output logic [4:0]  data_steps,
  output logic        data_rd_a,
  output logic        data_rd_b,
  output logic [7:0]  data_idx_a,
  output logic [7:0]  data_idx_b,
  output logic [15:0] data_strb,
  output logic [3:0]  data_shift,
  output logic        data_last,
  output logic        data_free,
  output logic [7:0]  data_nbeats,
  output logic [27:0] data_offset,
  output logic        cq_done,
  output logic [68:0] cq_gen,
  output logic [15:0] cq_strb,
  output logic [3:0]  cq_shift,
  output logic [27:0] cq_offset,
  output logic [7:0]  next_hi,
  output logic [4:0]  next_reads,
  output logic [8:0]  next_rem,
  output logic [3:0]  next_end,

  output logic        data_follow,
  output logic [4:0]  follow_steps,
  output logic        follow_rd_a,
  output logic        follow_rd_b,
  output logic [7:0]  follow_idx_a,
  output logic [7:0]  follow_idx_b,
  output logic [15:0] follow_strb,
  output logic        follow_last,
  output logic        follow_free,
  output logic [27:0] follow_offset,
  output logic [7:0]  follow_next_hi,
  output logic [4:0]  follow_next_reads,
  output logic [8:0]  follow_next_rem,
  output logic [3:0]  follow_shift,
  output logic [7:0]  follow_nbeats,
  output logic [3:0]  follow_next_end,

  output logic        b_err,
  output logic        cq_full,
  output logic [15:0] cq_prod,
  output logic        idle
);

  localparam int PW = (CQ_DEPTH > 1) ? $clog2(CQ_DEPTH) : 1;
  localparam int CW = $clog2(CQ_DEPTH + 1);

  logic accept;
  logic accept_write;
  logic accept_done;
  logic [4:0] data_len;
  logic [4:0] data_reads;

  // burst counters, b_count never passes aw_count. At most 32 bursts are in flight, so six bits
  // tell every tag apart.
  logic [5:0] aw_count;
  logic [5:0] b_count;
  logic       room_for_burst;


  // write in progress
  logic        slot_valid;
  logic [7:0]  slot_hi;
  logic        slot_lo;
  logic [8:0]  slot_src_rem;
  logic [8:0]  slot_rem;
  logic [11:0] slot_dst_beat;
  logic [15:0] slot_buf_id;
  logic        slot_first;
  logic [3:0]  slot_start;
  logic [3:0]  slot_end;
  logic [3:0]  slot_shift;
  logic [7:0]  slot_nbeats;
  logic [7:0]  slot_ring_end;
  logic [7:0]  ring_expect;
  logic        slot_final;
  logic        slot_done;
  logic        slot_open;
  logic        write_direct;
  logic        write_pending;
  logic        from_pending;

  // write taken while the slot is busy, decoded
  logic        pending_valid;
  logic        pending_ready;
  logic [7:0]  pending_hi;
  logic        pending_lo;
  logic [8:0]  pending_src_rem;
  logic [8:0]  pending_rem;
  logic [4:0]  pending_len;
  logic [4:0]  pending_reads;
  logic [11:0] pending_dst_beat;
  logic [15:0] pending_buf_id;
  logic [3:0]  pending_start;
  logic [3:0]  pending_end;
  logic [3:0]  pending_shift;
  logic [7:0]  pending_nbeats;
  logic [7:0]  pending_ring_end;

  // completion queue
  typedef struct packed {
    logic [15:0] buf_id;
    logic [15:0] agg_len;
    logic        rewrite;
    logic        v6;
    logic [15:0] ip_len;
    logic [15:0] ip_csum;
    logic [15:0] tcp_csum;
    logic [11:0] gso;
    logic [3:0]  cause;
    logic [3:0]  flags;
    logic [15:0] hash;
  } done_t;

  logic [CQ_DEPTH-1:0] cq_valid;
  logic [CQ_DEPTH-1:0] cq_bok;
  logic [CQ_DEPTH-1:0] cq_after;
  logic [5:0]          cq_btag [CQ_DEPTH];
  done_t [CQ_DEPTH-1:0] cq_entry;
  logic [PW-1:0]       cq_head;
  logic [PW-1:0]       cq_tail;
  logic [CW-1:0]       cq_count;
  logic                cq_pop;
  logic [PW-1:0]       head_now;
  logic [1:0]          rw_step;
  logic [1:0]          step_now;
  logic                rw_done;
  logic                rw_last;
  done_t               head_cmd;

  // completion ring
  logic [15:0] ring_slot;
  logic [15:0] ring_after;
  logic        ring_wrap;
  logic [15:0] ring_next;
  logic        ring_phase;
  logic        ring_full;
  logic        full_q;
  logic [2:0]  tag_valid;
  logic [5:0]  tag [3];
  logic [1:0]  tag_head;
  logic [1:0]  tag_tail;

  assign accept = cmd_valid && cmd_ready;
  assign accept_write = accept && cmd_data.op == OP_WRITE;
  assign accept_done = accept && cmd_data.op != OP_WRITE;

  // write decode
  logic [3:0]  src_low;
  logic [3:0]  dst_low;
  logic        skew;
  logic [7:0]  len_high;
  logic [4:0]  dst_sum;
  logic [4:0]  src_sum;
  logic [1:0]  dst_extra;
  logic [1:0]  src_extra;
  logic [1:0]  read_extra;
  logic [3:0]  dst_end;
  logic [8:0]  dst_beats;

  // A write covers len_high beats plus 0, 1 or 2 more, given by the low bits of the length and
  // of either offset alone, so no carry runs through the whole length. The source loses its first
  // beat to the skew, which needs a nonzero source offset and hence at least one extra beat.
  assign src_low = cmd_data.src_off[3:0];
  assign dst_low = cmd_data.dst_off[3:0];
  assign skew = src_low > dst_low;
  assign len_high = cmd_data.len[11:4];
  assign dst_sum = 5'(cmd_data.len[3:0]) + 5'(dst_low);
  assign src_sum = 5'(cmd_data.len[3:0]) + 5'(src_low);
  assign dst_extra = (dst_sum > 5'd16) ? 2'd2 : 2'(dst_sum != 5'd0);
  assign src_extra = ((src_sum > 5'd16) ? 2'd2 : 2'(src_sum != 5'd0)) - 2'(skew);
  assign read_extra = (src_extra < dst_extra) ? src_extra : dst_extra;
  assign dst_end = 4'(dst_sum) - 4'd1;

  // beat counts
  logic [2:0][8:0] len_plus;

  always_comb begin
    for (int k = 0; k < 3; k++)
      len_plus[k] = 9'(len_high) + 9'(k);
  end

  assign dst_beats = len_plus[dst_extra];

  // ring beat of the first read, as a carry select on nibbles. Keep holds the four sums apart
  // through synthesis, which sees no input arrival times and otherwise folds them into one
  // ripple adder behind the skew compare.
  (* keep *) logic [1:0][4:0] hi_low_sum;
  (* keep *) logic [1:0][3:0] hi_high_sum;
  logic [4:0] hi_low;
  logic [7:0] first_hi;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      hi_low_sum[c] = 5'(cmd_data.ring_start[3:0]) + 5'(cmd_data.src_off[7:4]) + 5'(c);
      hi_high_sum[c] = cmd_data.ring_start[7:4] + cmd_data.src_off[11:8] + 4'(c);
    end
  end

  assign hi_low = hi_low_sum[skew];
  assign first_hi = {hi_high_sum[hi_low[4]], hi_low[3:0]};

  // bursts are split at 256-byte address blocks, so none crosses 4 KB. Only a write's first burst
  // can start inside a block. The length and reads of the next burst are registers, loaded with
  // the slot from the command or from the burst just granted.
  logic [3:0] block_limit;
  logic [4:0] block_left;
  logic [8:0] cmd_src_rem;
  logic [4:0] cmd_len;
  logic [4:0] cmd_reads;
  logic [8:0] rem_after;
  logic [8:0] src_after;
  logic [4:0] len_after;
  logic [4:0] reads_after;

  // BUF_BASE is written only while idle, so the queue keeps its own copy, a cycle late
  logic [3:0] base_block;

  always_ff @(posedge clk)
    base_block <= buf_base_block;

  // first burst, the smaller of the beats and the block's room. The burst for len_high plus 0,
  // 1 or 2 beats needs only the length's high bits and the block, and the extra counts pick
  // among the three for both the length and the reads.
  logic [2:0][4:0] block_beats;
  logic [2:0]      block_fits;
  logic [2:0][4:0] block_burst;

  assign block_limit = ~(base_block + cmd_data.dst_off[7:4]);
  assign block_left = 5'(block_limit) + 5'd1;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      block_beats[k] = 5'(len_high[3:0]) + 5'(k);
      block_fits[k] = len_high[7:4] == 4'd0 && block_beats[k] <= 5'(block_limit);
      block_burst[k] = block_fits[k] ? block_beats[k] : block_left;
    end
  end

  assign cmd_src_rem = len_plus[src_extra];
  assign cmd_len = block_burst[dst_extra];
  assign cmd_reads = block_burst[read_extra];
  assign slot_final = slot_rem == 9'(data_len);
  assign slot_done = data_grant && slot_final;

  // While the slot shows its last burst, the rest after a burst is worked out for the write in
  // the pending register instead, so the follow registers hold it on the edge the slot takes
  // that write. follow_pending is a registered copy of slot_final, which keeps the select off
  // the last-burst compare.
  logic        follow_pending;
  logic        rest_pending;
  logic [7:0]  rest_hi;
  logic [8:0]  rest_rem;
  logic [8:0]  rest_src_rem;
  logic [4:0]  rest_len;
  logic [11:0] rest_dst_beat;
  logic [7:0]  hi_after;
  logic [11:0] dst_after;

  assign rest_pending = pending_valid && follow_pending;
  assign rest_hi = rest_pending ? pending_hi : slot_hi;
  assign rest_rem = rest_pending ? pending_rem : slot_rem;
  assign rest_src_rem = rest_pending ? pending_src_rem : slot_src_rem;
  assign rest_len = rest_pending ? pending_len : data_len;
  assign rest_dst_beat = rest_pending ? pending_dst_beat : slot_dst_beat;

  assign hi_after = rest_hi + 8'(rest_len);
  assign dst_after = rest_dst_beat + 12'(rest_len);
  assign rem_after = rest_rem - 9'(rest_len);
  assign src_after = (rest_src_rem > 9'(rest_len)) ? rest_src_rem - 9'(rest_len) : 9'd0;
  assign len_after = (rem_after < 9'd16) ? rem_after[4:0] : 5'd16;
  assign reads_after = (src_after < 9'(len_after)) ? src_after[4:0] : len_after;

  // every beat of the MSDU must be in the ring before the first burst, since the write frees them
  // all. The check is registered from ring counters a cycle old, which can only delay it.
  logic [7:0] slot_span;
  logic [8:0] held_beats;
  logic       data_ready;

  assign slot_span = slot_ring_end + ~free_count[7:0];
  assign held_beats = commit_count - free_count;

  // A new write's beats are all held when the ring beat past its end lies between free + 1 and
  // free + held, read around the ring. The bounds come from the counters alone, so the command
  // only meets two compares.
  logic [7:0] held_first;
  logic [7:0] held_last;
  logic       held_wraps;
  logic [7:0] cmd_ring_end;
  logic       past_first;
  logic       before_last;
  logic       cmd_held;

  assign held_first = free_count[7:0] + 8'd1;
  assign held_last = free_count[7:0] + held_beats[7:0];
  assign cmd_ring_end = cmd_data.ring_start + cmd_data.nbeats;
  assign held_wraps = held_last < held_first;
  assign past_first = cmd_ring_end >= held_first;
  assign before_last = cmd_ring_end <= held_last;
  assign cmd_held = held_beats[8] || (held_beats != 9'd0 && (held_wraps ? past_first || before_last
                                                                         : past_first && before_last));

  // A grant is counted a cycle after its burst is taken and the count here is a cycle older, so
  // up to two bursts are missing from it. Below 30 keeps 32 in flight at most.
  // the pending write keeps a ring check of its own, which it hands to the slot
  logic [7:0] pending_span;

  assign pending_span = pending_ring_end + ~free_count[7:0];

  logic pending_ready_next;

  assign pending_ready_next = write_pending ? cmd_held : {1'b0, pending_span} < held_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
      pending_ready <= 1'b0;
      room_for_burst <= 1'b0;
    end else begin
      if (write_direct)
        data_ready <= cmd_held;
      else if (from_pending)
        data_ready <= pending_ready;
      else
        data_ready <= {1'b0, slot_span} < held_beats;
      pending_ready <= pending_ready_next;
      room_for_burst <= 6'(aw_count - b_count) < 6'd30;
    end
  end

  assign data_req = slot_valid && data_ready && !b_err && room_for_burst;

  // The slot takes the next write in the cycle its last burst is granted, from the pending
  // register if one waits there, else from the command.
  assign slot_open = !slot_valid || slot_done;
  assign from_pending = pending_valid && slot_open;
  assign write_direct = accept_write && slot_open && !pending_valid;
  assign write_pending = accept_write && !(slot_open && !pending_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      pending_valid <= 1'b0;
      ring_expect <= '0;
    end else begin
      if (accept_write)
        ring_expect <= cmd_ring_end;
      if (write_direct || from_pending)
        slot_valid <= 1'b1;
      else if (slot_done)
        slot_valid <= 1'b0;
      if (write_pending)
        pending_valid <= 1'b1;
      else if (from_pending)
        pending_valid <= 1'b0;
    end
  end

  logic pending_clk;

  gro_slice_gate u_pending_gate (
    .clk       (clk),
    .enable    (write_pending),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_hi <= first_hi;
    pending_lo <= skew;
    pending_src_rem <= cmd_src_rem;
    pending_rem <= dst_beats;
    pending_len <= cmd_len;
    pending_reads <= cmd_reads;
    pending_dst_beat <= cmd_data.dst_off[15:4];
    pending_buf_id <= cmd_data.buf_id;
    pending_start <= dst_low;
    pending_end <= dst_end;
    pending_shift <= src_low - dst_low - 4'd1;
    pending_nbeats <= cmd_data.nbeats;
    pending_ring_end <= cmd_ring_end;
  end

  logic slot_clk;

  gro_slice_gate u_slot_gate (
    .clk       (clk),
    .enable    (write_direct || from_pending || data_grant),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // The inputs are picked by registers alone (the grant, the last-burst compare and the pending
  // valid), and the late command valid reaches only the gate.
  always_ff @(posedge slot_clk) begin
    if (data_grant && !slot_final) begin
      slot_hi <= hi_after;
      slot_lo <= slot_shift != 4'd15;
      slot_src_rem <= src_after;
      slot_rem <= rem_after;
      data_len <= len_after;
      data_reads <= reads_after;
      slot_dst_beat <= dst_after;
      slot_first <= 1'b0;
    end else if (pending_valid) begin
      slot_hi <= pending_hi;
      slot_lo <= pending_lo;
      slot_src_rem <= pending_src_rem;
      slot_rem <= pending_rem;
      data_len <= pending_len;
      data_reads <= pending_reads;
      slot_dst_beat <= pending_dst_beat;
      slot_buf_id <= pending_buf_id;
      slot_first <= 1'b1;
      slot_start <= pending_start;
      slot_end <= pending_end;
      slot_shift <= pending_shift;
      slot_nbeats <= pending_nbeats;
      slot_ring_end <= pending_ring_end;
    end else begin
      slot_hi <= first_hi;
      slot_lo <= skew;
      slot_src_rem <= cmd_src_rem;
      slot_rem <= dst_beats;
      data_len <= cmd_len;
      data_reads <= cmd_reads;
      slot_dst_beat <= cmd_data.dst_off[15:4];
      slot_buf_id <= cmd_data.buf_id;
      slot_first <= 1'b1;
      slot_start <= dst_low;
      slot_end <= dst_end;
      slot_shift <= src_low - dst_low - 4'd1;
      slot_nbeats <= cmd_data.nbeats;
      slot_ring_end <= cmd_ring_end;
    end
  end

  // The burst that the slot shows after the presented one's grant, ready in the grant cycle: the
  // rest of the write, registered on the edge after each slot load and on the edge the slot
  // takes the pending write, or the first burst of the write in the pending register. The issue
  // takes it in that cycle, so a one-beat burst leaves no gap in W before the next burst of its
  // queue. follow_ok and follow_pending are worked out for the slot and pending register as they
  // will stand after the edge, so follow_ok can be high in the cycle after a slot move and in the
  // first cycle a WRITE stands in the pending register.
  logic        follow_ok;
  logic        slot_moved;
  logic        slot_next;
  logic        final_next;
  logic        pending_next;
  logic        rest_next;
  logic [7:0]  follow_hi;
  logic [8:0]  follow_rem;
  logic [4:0]  follow_len;
  logic [4:0]  follow_reads;
  logic [11:0] follow_dst_beat;

  assign slot_next = write_direct || from_pending || (slot_valid && !slot_done);
  assign pending_next = write_pending || (pending_valid && !from_pending);
  assign rest_next = !write_direct && !(data_grant && !slot_final);

  always_comb begin
    if (data_grant && !slot_final)
      final_next = rem_after <= 9'd16;
    else if (from_pending)
      // the rest arithmetic holds the pending write in this cycle
      final_next = rem_after == 9'd0;
    else if (write_direct)
      final_next = dst_beats == 9'(cmd_len);
    else
      final_next = slot_final;
  end

  // Command ready, registered, so it cannot know the next command's kind. It is high while the
  // pending write register will be free and the completion queue has room, and a write that comes
  // while the slot is still issuing waits in that register. The register is also counted free in
  // the cycle the slot will take its write, which the issue's pick shows a cycle ahead, since the
  // slice's command queue refills only every other cycle and a lost command cycle costs it two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      logic [CW-1:0] count_next;
      count_next = cq_count + CW'(accept_done) - CW'(cq_pop);
      cmd_ready <= (!pending_next || (grant_next && final_next)) && count_next != CW'(CQ_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_moved <= 1'b0;
      follow_ok <= 1'b0;
      follow_pending <= 1'b0;
    end else begin
      slot_moved <= write_direct || from_pending || data_grant;
      follow_ok <= slot_next && (final_next ? pending_next && pending_ready_next : rest_next);
      follow_pending <= final_next;
    end
  end

  logic follow_clk;

  gro_slice_gate u_follow_gate (
    .clk       (clk),
    .enable    (slot_moved || rest_pending),
    .scan_en   (scan_en),
    .gated_clk (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    follow_hi <= hi_after;
    follow_rem <= rem_after;
    follow_len <= len_after;
    follow_reads <= reads_after;
    follow_dst_beat <= dst_after;
  end

  logic [7:0]  next_burst_hi;
  logic        next_burst_lo;
  logic [8:0]  next_burst_rem;
  logic [4:0]  next_burst_len;
  logic [4:0]  next_burst_reads;
  logic        next_burst_first;
  logic [3:0]  next_burst_start;
  logic [3:0]  next_burst_end;

  always_comb begin
    if (follow_pending) begin
      next_burst_hi = pending_hi;
      next_burst_lo = pending_lo;
      next_burst_rem = pending_rem;
      next_burst_len = pending_len;
      next_burst_reads = pending_reads;
      next_burst_first = 1'b1;
      next_burst_start = pending_start;
      next_burst_end = pending_end;
      follow_shift = pending_shift;
      follow_nbeats = pending_nbeats;
      follow_offset = {pending_buf_id, pending_dst_beat};
    end else begin
      next_burst_hi = follow_hi;
      next_burst_lo = slot_shift != 4'd15;
      next_burst_rem = follow_rem;
      next_burst_len = follow_len;
      next_burst_reads = follow_reads;
      next_burst_first = 1'b0;
      next_burst_start = slot_start;
      next_burst_end = slot_end;
      follow_shift = slot_shift;
      follow_nbeats = slot_nbeats;
      follow_offset = {slot_buf_id, follow_dst_beat};
    end
  end

  // completion queue. The head and step are read as they stand after this cycle's grant, so the
  // head fields are loaded with the next step or entry on the grant edge itself. Whether the
  // presented step is the last rewrite beat comes from cq_last, a register beside the fields.
  logic       cq_last;
  logic [1:0] step_granted;
  logic [5:0] b_count_next;
  logic [CQ_DEPTH-1:0] b_seen;

  assign cq_pop = cq_grant && cq_done;
  assign step_granted = cq_done ? 2'd0 : (cq_last ? 2'd3 : rw_step + 2'd1);
  assign step_now = cq_grant ? step_granted : rw_step;
  assign head_now = !cq_pop ? cq_head : (cq_head == PW'(CQ_DEPTH - 1)) ? '0 : cq_head + 1'b1;
  assign head_cmd = cq_entry[head_now];
  assign rw_last = head_cmd.v6 ? step_now == 2'd1 : step_now == 2'd2;
  assign rw_done = !head_cmd.rewrite || step_now == 2'd3;

  // An entry's writes are all answered once the count with this cycle's B reaches its tag, so a
  // B that arrives now is seen by the head in the next cycle.
  assign b_count_next = b_valid ? b_count + 6'd1 : b_count;

  always_comb begin
    for (int i = 0; i < CQ_DEPTH; i++)
      b_seen[i] = !cq_after[i] && b_count_next == cq_btag[i];
  end

  // A completion taken while its queue's slot still issues a write is marked, and takes its tag
  // when that write's last burst is granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= '0;
      cq_bok <= '0;
      cq_after <= '0;
      cq_head <= '0;
      cq_tail <= '0;
      cq_count <= '0;
      rw_step <= '0;
    end else begin
      for (int i = 0; i < CQ_DEPTH; i++) begin
        if (cq_valid[i] && b_seen[i])
          cq_bok[i] <= 1'b1;
        if (slot_done && cq_after[i]) begin
          cq_after[i] <= 1'b0;
          cq_btag[i] <= aw_count + 6'd1;
        end
      end

      // the completion waits for the B of the last rewrite beat
      if (cq_grant && !cq_done && cq_last) begin
        cq_bok[cq_head] <= 1'b0;
        cq_btag[cq_head] <= aw_count + 6'd1;
      end

      if (cq_pop)
        cq_valid[cq_head] <= 1'b0;

      if (accept_done) begin
        cq_valid[cq_tail] <= 1'b1;
        cq_bok[cq_tail] <= 1'b0;
        cq_after[cq_tail] <= (slot_valid && !slot_done) || from_pending;
        cq_btag[cq_tail] <= aw_count + 6'(data_grant);
        cq_tail <= (cq_tail == PW'(CQ_DEPTH - 1)) ? '0 : cq_tail + 1'b1;
      end

      cq_head <= head_now;
      rw_step <= step_now;
      cq_count <= cq_count + CW'(accept_done) - CW'(cq_pop);
    end
  end

  for (genvar i = 0; i < CQ_DEPTH; i++) begin : g_entry
    logic entry_clk;

    gro_slice_gate u_gate (
      .clk       (clk),
      .enable    (accept_done && cq_tail == PW'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    done_t entry;

    assign cq_entry[i] = entry;

    always_ff @(posedge entry_clk) begin
      entry.buf_id <= cmd_data.buf_id;
      entry.agg_len <= cmd_data.agg_len;
      entry.rewrite <= cmd_data.rewrite;
      entry.v6 <= cmd_data.v6;
      entry.ip_len <= cmd_data.ip_len;
      entry.ip_csum <= cmd_data.ip_csum;
      entry.tcp_csum <= cmd_data.tcp_csum;
      entry.gso <= cmd_data.gso;
      entry.cause <= cmd_data.cause;
      entry.flags <= cmd_data.flags;
      entry.hash <= cmd_data.hash;
    end
  end

  // completion ring. The slot after ring_slot has a register of its own, so the full check does
  // not wait on an increment, except on a pop, where it looks a slot further ahead.
  logic [15:0] ring_after_next;
  logic [15:0] ring_next_after;
  logic [15:0] slot_now;
  logic        phase_now;

  assign ring_wrap = ring_after == cq_size;
  assign ring_next = ring_wrap ? 16'd0 : ring_after;
  assign ring_full = ring_next == cq_cons;
  assign ring_after_next = ring_wrap ? 16'd1 : ring_after + 16'd1;
  assign ring_next_after = (ring_after_next == cq_size) ? 16'd0 : ring_after_next;
  assign slot_now = cq_pop ? ring_next : ring_slot;
  assign phase_now = ring_phase ^ (cq_pop && ring_wrap);

  // completion head, registered. The fields load on every edge rather than through a clock gate,
  // whose clock comes early in the tree, and change only on a grant or after a completion is
  // taken into an empty queue, as the check below asserts. The cycle after that take makes no
  // request, because the entry is written on the same edge as the fields.
  logic        head_load;
  logic        head_ok;
  logic [68:0] gen_next;
  logic [3:0]  pos_next;
  logic [27:0] offset_next;

  always_comb begin
    gen_next = '0;
    pos_next = 4'd0;
    offset_next = '0;
    if (rw_done) begin
      gen_next = {head_cmd.hash, phase_now, head_cmd.flags, head_cmd.cause, head_cmd.gso,
                  head_cmd.agg_len, head_cmd.buf_id};
      offset_next = {12'd0, slot_now};
    end else begin
      case (step_now)
        2'd0: begin
          gen_next[15:0] = head_cmd.ip_len;
          pos_next = head_cmd.v6 ? 4'd12 : 4'd10;
          offset_next = {head_cmd.buf_id, 12'd0};
        end
        2'd1: begin
          gen_next[15:0] = head_cmd.v6 ? head_cmd.tcp_csum : head_cmd.ip_csum;
          pos_next = head_cmd.v6 ? 4'd0 : 4'd2;
          offset_next = {head_cmd.buf_id, head_cmd.v6 ? 12'd4 : 12'd1};
        end
        default: begin
          gen_next[15:0] = head_cmd.tcp_csum;
          pos_next = 4'd12;
          offset_next = {head_cmd.buf_id, 12'd2};
        end
      endcase
    end
  end

  // head_near marks a head that waits for one more B response alone, and the head is requested
  // in the cycle that response is counted, a cycle ahead of head_ok. One-beat lone MSDUs need
  // this, since a completion must leave soon enough after its data burst for the queue's entries
  // to keep the stream at one MSDU in two cycles. An error response keeps the request low.
  logic head_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_load <= 1'b1;
      head_ok <= 1'b0;
      head_near <= 1'b0;
    end else begin
      head_load <= accept_done && cq_count == CW'(cq_pop);
      head_ok <= cq_valid[head_now] && (cq_bok[head_now] || b_seen[head_now])
                 && !(cq_grant && !cq_done && cq_last);
      head_near <= cq_valid[head_now] && !cq_after[head_now] && !cq_bok[head_now]
                   && cq_btag[head_now] == b_count_next + 6'd1 && !(cq_grant && !cq_done && cq_last);
    end
  end

  always_ff @(posedge clk) begin
    cq_done <= rw_done;
    cq_last <= rw_last;
    cq_gen <= gen_next;
    cq_strb <= rw_done ? 16'hffff : 16'h0003 << pos_next;
    cq_shift <= rw_done ? 4'd15 : 4'd15 - pos_next;
    cq_offset <= offset_next;
  end

  // the queue enable comes from the register block across the die and takes effect a cycle late
  logic enabled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enabled <= 1'b0;
    else
      enabled <= queue_en;
  end

  always_comb begin
    cq_req = 1'b0;
    if ((head_ok || (head_near && b_valid && !b_error)) && !head_load && !b_err && room_for_burst) begin
      if (cq_done)
        cq_req = enabled && !full_q && tag_valid != 3'b111;
      else
        cq_req = 1'b1;
    end
  end

  // the data burst as the issue logic takes it, beside the completion head
  function automatic logic [15:0] data_strobe(input logic first, input logic [3:0] lo,
                                              input logic final_beat, input logic [3:0] hi);
    logic [15:0] mask;
    mask = 16'hffff;
    if (first)
      mask = mask & (16'hffff << lo);
    if (final_beat)
      mask = mask & (16'hffff >> (4'd15 - hi));
    return mask;
  endfunction

  // Waiting completions give way to the later bursts of the write in the slot, so that the write
  // ends and the slot takes the pending write as early as it can, because the queue takes no
  // further command until then. In a grant cycle the burst on offer is the follow burst.
  assign cq_urgent = cq_count >= CW'(2) && (data_grant ? follow_pending : slot_first);
  assign data_steps = data_len - 5'd1;
  assign data_rd_a = data_reads != 5'd0;
  assign data_rd_b = slot_lo;
  assign data_idx_a = slot_hi;
  assign data_idx_b = slot_hi - 8'd1;
  assign data_strb = data_strobe(slot_first, slot_start, slot_rem == 9'd1, slot_end);
  assign data_shift = slot_shift;
  assign data_last = data_len == 5'd1;
  assign data_free = slot_rem == 9'd1;
  assign data_nbeats = slot_nbeats;
  assign data_offset = {slot_buf_id, slot_dst_beat};
  assign next_hi = slot_hi + 8'd1;
  assign next_reads = (data_reads != 5'd0) ? data_reads - 5'd1 : 5'd0;
  assign next_rem = slot_rem - 9'd1;
  assign next_end = slot_end;

  assign data_follow = follow_ok;
  assign follow_steps = next_burst_len - 5'd1;
  assign follow_rd_a = next_burst_reads != 5'd0;
  assign follow_rd_b = next_burst_lo;
  assign follow_idx_a = next_burst_hi;
  assign follow_idx_b = next_burst_hi - 8'd1;
  assign follow_strb = data_strobe(next_burst_first, next_burst_start, next_burst_rem == 9'd1, next_burst_end);
  assign follow_last = next_burst_len == 5'd1;
  assign follow_free = next_burst_rem == 9'd1;
  assign follow_next_hi = next_burst_hi + 8'd1;
  assign follow_next_reads = (next_burst_reads != 5'd0) ? next_burst_reads - 5'd1 : 5'd0;
  assign follow_next_rem = next_burst_rem - 9'd1;
  assign follow_next_end = next_burst_end;

  // the full check is registered, so on a pop it takes the slot after the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_slot <= '0;
      ring_after <= 16'd1;
      ring_phase <= 1'b1;
      cq_full <= 1'b0;
      full_q <= 1'b1;
    end else begin
      cq_full <= ring_full;
      full_q <= cq_pop ? ring_next_after == cq_cons : ring_full;
      ring_slot <= slot_now;
      ring_phase <= phase_now;
      if (cq_pop)
        ring_after <= ring_after_next;
    end
  end

  // burst and response counters, producer index follows the completion's B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count <= '0;
      b_count <= '0;
      b_err <= 1'b0;
      cq_prod <= '0;
      tag_valid <= '0;
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (data_grant || cq_grant)
        aw_count <= aw_count + 6'd1;

      if (b_valid) begin
        b_count <= b_count + 6'd1;
        if (tag_valid[tag_head] && tag[tag_head] == b_count) begin
          tag_valid[tag_head] <= 1'b0;
          tag_head <= (tag_head == 2'd2) ? 2'd0 : tag_head + 2'd1;
          cq_prod <= (cq_prod + 16'd1 == cq_size) ? 16'd0 : cq_prod + 16'd1;
        end
      end

      if (cq_pop) begin
        tag_valid[tag_tail] <= 1'b1;
        tag[tag_tail] <= aw_count;
        tag_tail <= (tag_tail == 2'd2) ? 2'd0 : tag_tail + 2'd1;
      end

      if (b_valid && b_error)
        b_err <= 1'b1;
      else if (err_clear)
        b_err <= 1'b0;
    end
  end

  assign idle = !slot_valid && !pending_valid && cq_count == '0 && aw_count == b_count && !cmd_valid;

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept_write && pending_valid && !from_pending))
        else $error("write command taken while another waits in the pending register");
      assert (!(cmd_ready && pending_valid && !from_pending))
        else $error("command ready while the pending register keeps its write");
      assert (ring_after == ring_slot + 16'd1)
        else $error("completion ring's next slot register differs from its slot");
      assert (!(accept_done && cq_count == CW'(CQ_DEPTH)))
        else $error("completion queue overflows");
      assert (!(accept_write && cmd_data.ring_start != ring_expect))
        else $error("write does not start at the oldest ring beat");
      assert (!(b_valid && aw_count == b_count))
        else $error("B response without a write in flight");
      assert (!slot_valid || follow_pending == slot_final)
        else $error("registered last-burst flag differs from the slot");
      assert (!(data_grant && data_len == 5'd1 && (!slot_final || (pending_valid && pending_ready)))
              || follow_ok)
        else $error("one-beat burst granted without the next burst of its queue presented");
      assert (!(accept_done && pending_valid && !from_pending))
        else $error("completion taken while a write of its queue waits in the pending register");
      assert ((cq_after & cq_bok) == '0)
        else $error("completion marked ready before its write's last burst was granted");
      assert (head_load || cq_grant || (cq_done == rw_done && cq_gen == gen_next && cq_offset == offset_next
                            && cq_strb == (rw_done ? 16'hffff : 16'h0003 << pos_next)
                            && cq_shift == (rw_done ? 4'd15 : 4'd15 - pos_next)))
        else $error("completion head fields change outside a reload cycle");
    end
  end

endmodule
