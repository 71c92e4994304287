module gro_writer_issue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [39:4]       buf_base,
  input  logic [3:0][39:0]  cq_base,

  input  logic [3:0]        data_req,
  output logic [3:0]        data_grant,
  output logic [3:0]        grant_next,
  input  logic [3:0]        cq_req,
  output logic [3:0]        cq_grant,

  input  logic [3:0]        cq_urgent,
  input  logic [3:0][4:0]   data_steps,
  input  logic [3:0]        data_rd_a,
  input  logic [3:0]        data_rd_b,
  input  logic [3:0][7:0]   data_idx_a,
  input  logic [3:0][7:0]   data_idx_b,
  input  logic [3:0][15:0]  data_strb,
  input  logic [3:0][3:0]   data_shift,
  input  logic [3:0]        data_last,
  input  logic [3:0]        data_free,
  input  logic [3:0][7:0]   data_nbeats,
  input  logic [3:0][27:0]  data_offset,
  input  logic [3:0]        cq_done,
  input  logic [3:0][68:0]  cq_gen,
  input  logic [3:0][15:0]  cq_strb,
  input  logic [3:0][3:0]   cq_shift,
  input  logic [3:0][27:0]  cq_offset,
  input  logic [3:0][7:0]   next_hi,
  input  logic [3:0][4:0]   next_reads,
  input  logic [3:0][8:0]   next_rem,
  input  logic [3:0][3:0]   next_end,
  input  logic [3:0]        data_follow,
  input  logic [3:0][4:0]   follow_steps,
  input  logic [3:0]        follow_rd_a,
  input  logic [3:0]        follow_rd_b,
  input  logic [3:0][7:0]   follow_idx_a,
  input  logic [3:0][7:0]   follow_idx_b,
  input  logic [3:0][15:0]  follow_strb,
  input  logic [3:0]        follow_last,
  input  logic [3:0]        follow_free,
  input  logic [3:0][27:0]  follow_offset,
  input  logic [3:0][7:0]   follow_next_hi,
  input  logic [3:0][4:0]   follow_next_reads,
  input  logic [3:0][8:0]   follow_next_rem,
  input  logic [3:0][3:0]   follow_shift,
  input  logic [3:0][7:0]   follow_nbeats,
  input  logic [3:0][3:0]   follow_next_end,

  output logic              aw_valid,
  input  logic              aw_ready,
  output logic [1:0]        aw_queue,
  output logic [39:0]       aw_addr,
  output logic [7:0]        aw_len,

  output logic              rd_a_valid,
  output logic [9:0]        rd_a_beat,
  output logic              rd_b_valid,
  output logic [9:0]        rd_b_beat,
  input  logic [3:0]        read_free,

  output logic [3:0]        free_valid,
  output logic [3:0][7:0]   free_beats,

  input  logic              step_room,
  output logic              step_valid,
  output logic              step_rd_a,
  output logic              step_rd_b,
  output logic              step_gen,
  output logic              step_comp,
  output logic [68:0]       step_gen_data,
  output logic [15:0]       step_strb,
  output logic [3:0]        step_shift,
  output logic              step_last,

  output logic              idle
);

  // step register, the bank read happens while it holds the step
  logic        r1_valid;
  logic [1:0]  r1_queue;
  logic        r1_rd_a;
  logic [7:0]  r1_idx_a;
  logic        r1_rd_b;
  logic [7:0]  r1_idx_b;
  logic        r1_gen;
  logic        r1_comp;
  logic [68:0] r1_gen_data;
  logic [15:0] r1_strb;
  logic [3:0]  r1_shift;
  logic        r1_last;
  logic        r1_free;
  logic [7:0]  r1_free_beats;
  logic        r1_adv;
  logic        r1_open;
  logic        rd_ok;

  // rest of the burst
  logic [4:0]  steps_left;
  logic [1:0]  burst_queue;
  logic [7:0]  burst_hi;
  logic [4:0]  burst_reads;
  logic [8:0]  burst_rem;
  logic [3:0]  burst_shift;
  logic [3:0]  burst_end;
  logic [7:0]  burst_nbeats;

  // address stage and AW queue
  logic        aws_valid;
  logic [1:0]  aws_queue;
  logic        aws_ring;
  logic [27:0] aws_offset;
  logic [7:0]  aws_len;
  logic [1:0]  awq_count;
  logic [1:0]  awq_queue_head;
  logic [39:0] awq_addr_head;
  logic [7:0]  awq_len_head;
  logic [1:0]  awq_queue_next;
  logic [39:0] awq_addr_next;
  logic [7:0]  awq_len_next;
  logic        aw_room;
  logic        aws_move;
  logic        awq_pop;

  // arbitration
  logic [1:0]  rr;
  logic [3:0]  data_want;
  logic [3:0]  cq_want;
  logic [3:0]  take_cq;
  logic [3:0]  req;
  logic [3:0]  pick;
  logic [3:0]  pick_data;
  logic [3:0]  pick_cq;
  logic        found;
  logic [1:0]  win;
  logic        start;
  logic        cont;

  // A grant reaches its queue a cycle after the burst is taken, and until then that side of the
  // queue still shows the burst just taken, so it is left out for that cycle. The data side is
  // kept when the queue also holds the burst after the one taken, which is then used instead.
  logic [3:0] follow_now;

  assign follow_now = data_grant & data_follow;
  assign data_want = data_req & ~(data_grant & ~data_follow);
  assign cq_want = cq_req & ~cq_grant;

  // each queue's data fields, its next burst's in the cycle of its grant
  logic [3:0][4:0]  q_steps;
  logic [3:0]       q_rd_a;
  logic [3:0]       q_rd_b;
  logic [3:0][7:0]  q_idx_a;
  logic [3:0][7:0]  q_idx_b;
  logic [3:0][15:0] q_strb;
  logic [3:0]       q_last;
  logic [3:0]       q_free;
  logic [3:0][27:0] q_offset;
  logic [3:0][7:0]  q_next_hi;
  logic [3:0][4:0]  q_next_reads;
  logic [3:0][8:0]  q_next_rem;
  logic [3:0][3:0]  q_shift;
  logic [3:0][7:0]  q_nbeats;
  logic [3:0][3:0]  q_next_end;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      q_steps[q] = follow_now[q] ? follow_steps[q] : data_steps[q];
      q_rd_a[q] = follow_now[q] ? follow_rd_a[q] : data_rd_a[q];
      q_rd_b[q] = follow_now[q] ? follow_rd_b[q] : data_rd_b[q];
      q_idx_a[q] = follow_now[q] ? follow_idx_a[q] : data_idx_a[q];
      q_idx_b[q] = follow_now[q] ? follow_idx_b[q] : data_idx_b[q];
      q_strb[q] = follow_now[q] ? follow_strb[q] : data_strb[q];
      q_last[q] = follow_now[q] ? follow_last[q] : data_last[q];
      q_free[q] = follow_now[q] ? follow_free[q] : data_free[q];
      q_offset[q] = follow_now[q] ? follow_offset[q] : data_offset[q];
      q_next_hi[q] = follow_now[q] ? follow_next_hi[q] : next_hi[q];
      q_next_reads[q] = follow_now[q] ? follow_next_reads[q] : next_reads[q];
      q_next_rem[q] = follow_now[q] ? follow_next_rem[q] : next_rem[q];
      q_shift[q] = follow_now[q] ? follow_shift[q] : data_shift[q];
      q_nbeats[q] = follow_now[q] ? follow_nbeats[q] : data_nbeats[q];
      q_next_end[q] = follow_now[q] ? follow_next_end[q] : next_end[q];
    end
  end

  // A queue's data burst goes ahead of its own rewrite or completion, so a segment's first beat
  // does not wait behind its flow's flush. Once two or more completions wait they go first,
  // because a stream of writes would otherwise hold them until the queue fills, but not ahead of
  // the later bursts of a write (cq_urgent is low then).
  assign take_cq = cq_want & (~data_want | cq_urgent);
  assign req = data_want | cq_want;

  gro_writer_pick u_pick (.want(req), .first(rr), .pick(pick));

  assign found = pick != 4'd0;
  assign win = {pick[3] || pick[2], pick[3] || pick[1]};
  assign pick_cq = pick & take_cq;
  assign pick_data = pick & ~take_cq;

  // the winner's fields, one-hot selects
  logic        sel_cq;
  logic        sel_comp;
  logic [4:0]  sel_steps;
  logic        sel_rd_a;
  logic        sel_rd_b;
  logic [7:0]  sel_idx_a;
  logic [7:0]  sel_idx_b;
  logic [68:0] sel_gen;
  logic [15:0] sel_strb;
  logic [3:0]  sel_shift;
  logic        sel_last;
  logic        sel_free;
  logic [7:0]  sel_nbeats;
  logic [27:0] sel_offset;
  logic [7:0]  sel_next_hi;
  logic [4:0]  sel_next_reads;
  logic [8:0]  sel_next_rem;
  logic [3:0]  sel_next_end;

  always_comb begin
    sel_cq = pick_cq != 4'd0;
    sel_comp = 1'b0;
    sel_steps = '0;
    sel_rd_a = 1'b0;
    sel_rd_b = 1'b0;
    sel_idx_a = '0;
    sel_idx_b = '0;
    sel_gen = '0;
    sel_strb = '0;
    sel_shift = '0;
    sel_last = sel_cq;
    sel_free = 1'b0;
    sel_nbeats = '0;
    sel_offset = '0;
    sel_next_hi = '0;
    sel_next_reads = '0;
    sel_next_rem = '0;
    sel_next_end = '0;
    for (int q = 0; q < 4; q++) begin
      sel_comp = sel_comp | (pick_cq[q] & cq_done[q]);
      sel_steps = sel_steps | ({5{pick_data[q]}} & q_steps[q]);
      sel_rd_a = sel_rd_a | (pick_data[q] & q_rd_a[q]);
      sel_rd_b = sel_rd_b | (pick_data[q] & q_rd_b[q]);
      sel_idx_a = sel_idx_a | ({8{pick[q]}} & q_idx_a[q]);
      sel_idx_b = sel_idx_b | ({8{pick[q]}} & q_idx_b[q]);
      sel_gen = sel_gen | ({69{pick[q]}} & cq_gen[q]);
      sel_strb = sel_strb | ({16{pick_data[q]}} & q_strb[q]) | ({16{pick_cq[q]}} & cq_strb[q]);
      sel_shift = sel_shift | ({4{pick_data[q]}} & q_shift[q]) | ({4{pick_cq[q]}} & cq_shift[q]);
      sel_last = sel_last | (pick_data[q] & q_last[q]);
      sel_free = sel_free | (pick_data[q] & q_free[q]);
      sel_nbeats = sel_nbeats | ({8{pick[q]}} & q_nbeats[q]);
      sel_offset = sel_offset | ({28{pick_data[q]}} & q_offset[q]) | ({28{pick_cq[q]}} & cq_offset[q]);
      sel_next_hi = sel_next_hi | ({8{pick[q]}} & q_next_hi[q]);
      sel_next_reads = sel_next_reads | ({5{pick[q]}} & q_next_reads[q]);
      sel_next_rem = sel_next_rem | ({9{pick[q]}} & q_next_rem[q]);
      sel_next_end = sel_next_end | ({4{pick[q]}} & q_next_end[q]);
    end
  end

  assign rd_a_valid = r1_valid && r1_rd_a && step_room;
  assign rd_b_valid = r1_valid && r1_rd_b && step_room;
  assign rd_a_beat = {r1_queue, r1_idx_a};
  assign rd_b_beat = {r1_queue, r1_idx_b};
  assign rd_ok = (!r1_rd_a || read_free[r1_idx_a[1:0]]) && (!r1_rd_b || read_free[r1_idx_b[1:0]]);
  assign r1_adv = r1_valid && step_room && rd_ok;
  assign r1_open = !r1_valid || r1_adv;

  assign cont = steps_left != 5'd0 && r1_open;
  assign start = steps_left == 5'd0 && r1_open && aw_room && found;

  assign grant_next = start ? pick_data : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_grant <= '0;
      data_grant <= '0;
    end else begin
      cq_grant <= start ? pick_cq : 4'd0;
      data_grant <= grant_next;
    end
  end

  // strobes of a data beat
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      rr <= '0;
    end else begin
      if (start) begin
        r1_valid <= 1'b1;
        rr <= win + 2'd1;
      end else if (cont) begin
        r1_valid <= 1'b1;
      end else if (r1_adv) begin
        r1_valid <= 1'b0;
      end
    end
  end

  logic step_clk;

  gro_slice_gate u_step_gate (
    .clk       (clk),
    .enable    (start || cont || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // the gate opens only for start, cont or the reset, and of the first two start is the one with
  // no steps left, so the data inputs select on steps_left and the late start drives the gate alone
  logic step_first;

  assign step_first = steps_left == 5'd0;

  always_ff @(posedge step_clk) begin
    if (!rst_n)
      steps_left <= '0;
    else if (step_first)
      steps_left <= sel_steps;
    else
      steps_left <= steps_left - 5'd1;
  end

  always_ff @(posedge step_clk) begin
    if (step_first) begin
      r1_queue <= win;
      r1_rd_a <= sel_rd_a;
      r1_idx_a <= sel_idx_a;
      r1_rd_b <= sel_rd_b;
      r1_idx_b <= sel_idx_b;
      r1_gen <= sel_cq;
      r1_comp <= sel_comp;
      r1_gen_data <= sel_gen;
      r1_strb <= sel_strb;
      r1_shift <= sel_shift;
      r1_last <= sel_last;
      r1_free <= sel_free;
      r1_free_beats <= sel_nbeats;
      burst_queue <= win;
      burst_hi <= sel_next_hi;
      burst_reads <= sel_next_reads;
      burst_rem <= sel_next_rem;
      burst_shift <= sel_shift;
      burst_end <= sel_next_end;
      burst_nbeats <= sel_nbeats;
    end else begin
      r1_queue <= burst_queue;
      r1_rd_a <= burst_reads != 5'd0;
      r1_idx_a <= burst_hi;
      r1_rd_b <= 1'b0;
      r1_gen <= 1'b0;
      r1_comp <= 1'b0;
      r1_strb <= data_strobe(1'b0, 4'd0, burst_rem == 9'd1, burst_end);
      r1_shift <= burst_shift;
      r1_last <= steps_left == 5'd1;
      r1_free <= burst_rem == 9'd1;
      r1_free_beats <= burst_nbeats;
      burst_hi <= burst_hi + 8'd1;
      burst_reads <= (burst_reads != 5'd0) ? burst_reads - 5'd1 : 5'd0;
      burst_rem <= burst_rem - 9'd1;
    end
  end

  // ring beats are released once the last read of the write is made
  always_comb begin
    free_valid = '0;
    free_beats = '0;
    if (r1_adv && r1_free) begin
      free_valid[r1_queue] = 1'b1;
      free_beats[r1_queue] = r1_free_beats;
    end
  end

  assign step_valid = r1_adv;
  assign step_rd_a = r1_rd_a;
  assign step_rd_b = r1_rd_b;
  assign step_gen = r1_gen;
  assign step_comp = r1_comp;
  assign step_gen_data = r1_gen_data;
  assign step_strb = r1_strb;
  assign step_shift = r1_shift;
  assign step_last = r1_last;

  // the address takes three steps (operands, low sum with its carry, AW queue), with one adder
  // for data, rewrite and completion bursts split in two halves for timing. The grant only needs
  // a registered count of the entries on the way, four at most.
  logic        awt_valid;
  logic [1:0]  awt_queue;
  logic [39:20] awt_high;
  logic [11:0]  awt_offset;
  logic [19:4]  awt_low;
  logic        awt_carry;
  logic [7:0]  awt_len;
  logic        awt_move;
  logic [2:0]  aw_held;
  logic [2:0]  held_base;
  logic        pop_q;
  logic        room_base;
  logic        room_popped;
  logic [2:0]  base_next;

  assign awq_pop = awq_count != 2'd0 && aw_ready;
  assign awt_move = awt_valid && awq_count != 2'd2;
  assign aws_move = aws_valid && (!awt_valid || awt_move);

  // AWREADY comes late, so the pop is registered as it is and taken off the count behind the
  // register. The room is kept for either value of the registered pop, which picks between them.
  assign aw_held = held_base - 3'(pop_q);
  assign aw_room = pop_q ? room_popped : room_base;
  assign base_next = start ? aw_held + 3'd1 : aw_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aws_valid <= 1'b0;
      awt_valid <= 1'b0;
      held_base <= '0;
      pop_q <= 1'b0;
      room_base <= 1'b0;
      room_popped <= 1'b0;
    end else begin
      held_base <= base_next;
      pop_q <= awq_pop;
      room_base <= base_next <= 3'd3;
      room_popped <= base_next - 3'd1 <= 3'd3;
      if (start)
        aws_valid <= 1'b1;
      else if (aws_move)
        aws_valid <= 1'b0;
      if (aws_move)
        awt_valid <= 1'b1;
      else if (awt_move)
        awt_valid <= 1'b0;
    end
  end

  logic aws_clk;

  gro_slice_gate u_aws_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (aws_clk)
  );

  always_ff @(posedge aws_clk) begin
    aws_queue <= win;
    aws_ring <= sel_comp;
    aws_offset <= sel_offset;
    aws_len <= 8'(sel_steps);
  end

  logic [39:0] ring_base;
  logic [39:4] aws_base;
  logic [39:0] aw_sum;

  assign ring_base = cq_base[aws_queue];
  assign aws_base = aws_ring ? ring_base[39:4] : buf_base;

  logic awt_clk;

  gro_slice_gate u_awt_gate (
    .clk       (clk),
    .enable    (aws_move),
    .scan_en   (scan_en),
    .gated_clk (awt_clk)
  );

  always_ff @(posedge awt_clk) begin
    awt_queue <= aws_queue;
    awt_high <= aws_base[39:20];
    awt_offset <= aws_offset[27:16];
    {awt_carry, awt_low} <= 17'(aws_base[19:4]) + 17'(aws_offset[15:0]);
    awt_len <= aws_len;
  end

  assign aw_sum = {awt_high + 20'(awt_offset) + 20'(awt_carry), awt_low, 4'd0};

  logic unused;
  assign unused = ^ring_base[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awq_count <= '0;
    end else begin
      awq_count <= awq_count + 2'(awt_move) - 2'(awq_pop);
    end
  end

  // the head entry takes the second on a pop, or the new address
  logic       awq_slot;
  logic [1:0] awq_load;
  logic [1:0] awq_clk;

  assign awq_slot = (awq_count == 2'd2) || (awq_count == 2'd1 && !awq_pop);
  assign awq_load[0] = awq_pop || (awt_move && !awq_slot);
  assign awq_load[1] = awt_move && awq_slot;

  for (genvar k = 0; k < 2; k++) begin : g_awq
    gro_slice_gate u_gate (
      .clk       (clk),
      .enable    (awq_load[k]),
      .scan_en   (scan_en),
      .gated_clk (awq_clk[k])
    );
  end

  always_ff @(posedge awq_clk[0]) begin
    if (awt_move && !awq_slot) begin
      awq_queue_head <= awt_queue;
      awq_addr_head <= aw_sum;
      awq_len_head <= awt_len;
    end else begin
      awq_queue_head <= awq_queue_next;
      awq_addr_head <= awq_addr_next;
      awq_len_head <= awq_len_next;
    end
  end

  always_ff @(posedge awq_clk[1]) begin
    awq_queue_next <= awt_queue;
    awq_addr_next <= aw_sum;
    awq_len_next <= awt_len;
  end

  assign aw_valid = awq_count != 2'd0;
  assign aw_queue = awq_queue_head;
  assign aw_addr = awq_addr_head;
  assign aw_len = awq_len_head;

  assign idle = !r1_valid && steps_left == 5'd0 && aw_held == 3'd0;

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(awt_move && awq_count == 2'd2))
        else $error("AW queue overflows");
      assert (!(start && aws_valid && !aws_move))
        else $error("AW address stage overwritten");
      assert (!(aws_move && awt_valid && !awt_move))
        else $error("AW sum stage overwritten");
    end
  end

endmodule
