module gro_writer_egress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tst_en,
  input  logic                scan_en,

  input  logic [3:0]          out_valid,
  input  logic [3:0][127:0]   out_data,
  output logic [3:0]          out_ready,

  input  logic [3:0]          free_valid,
  input  logic [3:0][7:0]     free_beats,
  output logic [3:0][8:0]     commit_count,
  output logic [3:0][8:0]     free_count,

  input  logic                rd_a_valid,
  input  logic [9:0]          rd_a_beat,
  input  logic                rd_b_valid,
  input  logic [9:0]          rd_b_beat,
  output logic [3:0]          read_free,
  output logic [127:0]        rd_a_data,
  output logic [127:0]        rd_b_data,

  output logic [3:0]          bank_ce,
  output logic [3:0]          bank_we,
  output logic [3:0][7:0]     bank_addr,
  output logic [3:0][127:0]   bank_wdata,
  input  logic [3:0][127:0]   bank_rdata
);

  // input registers, since the slices sit across the die from the banks
  logic [3:0]        beat_valid;
  logic [3:0][127:0] beat_data;

  // skid heads, a registered beat can go straight to its bank
  logic [3:0][127:0] head_data;
  logic [3:0][1:0]   head_bank;
  logic [3:0][3:0]   head_hot;
  logic [3:0][7:0]   head_row;
  logic [3:0][1:0]   skid_count;
  logic [3:0]        skid_pop;
  logic [3:0][1:0]   skid_count_next;
  logic [3:0][3:0]   head_hot_next;

  // bank side
  logic [3:0]        read_a_bank;
  logic [3:0]        read_b_bank;
  logic [3:0]        read_here;
  logic [3:0]        wb_full;
  logic [3:0][3:0]   win;
  logic [3:0][127:0] bank_out;

  // the pick in its plain form, a single picker over the fullest level, for the check below
  function automatic logic [3:0] reference_pick(input logic [3:0][1:0] count, input logic [3:0] valid,
                                                input logic [3:0] here, input logic [1:0] first);
    logic [3:0] full;
    logic [3:0] half;
    logic [3:0] fresh;
    logic [3:0] want;
    logic [3:0] rotated;
    logic [3:0] lowest;
    for (int q = 0; q < 4; q++) begin
      full[q] = count[q] == 2'd2 && here[q];
      half[q] = count[q] == 2'd1 && here[q];
      fresh[q] = count[q] == 2'd0 && valid[q] && here[q];
    end
    want = (full != 4'd0) ? full : ((half != 4'd0) ? half : fresh);
    rotated = 4'({want, want} >> first);
    lowest = rotated & ~(rotated - 4'd1);
    return 4'({lowest, lowest} << first >> 4);
  endfunction

  // checks wait until the core reset has acted, because before the first edge even the
  // synchronized reset is unknown
  logic reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  for (genvar q = 0; q < 4; q++) begin : g_slice
    logic [8:0]        arrived;
    logic [8:0]        committed;
    logic [8:0]        freed;
    logic [1:0][127:0] entry;
    logic              head;
    logic              tail;
    logic              bypass;
    logic              push;
    logic              free_q;
    logic [7:0]        free_beats_q;

    assign bypass = skid_count[q] == 2'd0;
    assign head_bank[q] = committed[1:0];
    assign head_row[q] = {2'(q), committed[7:2]};
    assign skid_pop[q] = win[0][q] || win[1][q] || win[2][q] || win[3][q];
    assign push = beat_valid[q] && !(bypass && skid_pop[q]);
    assign skid_count_next[q] = skid_count[q] + 2'(push) - 2'(skid_pop[q] && !bypass);
    assign head_hot_next[q] = skid_pop[q] ? {head_hot[q][2:0], head_hot[q][3]} : head_hot[q];
    assign commit_count[q] = committed;
    assign free_count[q] = freed;

    // wide selects are one-hot and-or terms, which map onto single AO cells
    assign head_data[q] = ({128{bypass}} & beat_data[q]) | ({128{!bypass && !head}} & entry[0])
                        | ({128{!bypass && head}} & entry[1]);

    // input register
    logic beat_clk;

    gro_slice_gate u_beat_gate (
      .clk       (clk),
      .enable    (out_valid[q]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk)
      beat_data[q] <= out_data[q];

    // ring counters and skid pointers. A beat counts as arrived at the port, so the input register
    // is inside the credit. Beats count as freed a cycle after the last read.
    always_ff @(posedge clk) begin
      free_beats_q <= free_beats[q];
      if (!rst_n) begin
        beat_valid[q] <= 1'b0;
        free_q <= 1'b0;
        arrived <= '0;
        committed <= '0;
        freed <= '0;
        out_ready[q] <= 1'b0;
        head_hot[q] <= 4'b0001;
        head <= 1'b0;
        tail <= 1'b0;
        skid_count[q] <= '0;
      end else begin
        logic [8:0] freed_next;
        logic [8:0] held_next;
        logic       room_idle;
        logic       room_beat;
        beat_valid[q] <= out_valid[q];
        free_q <= free_valid[q];
        freed_next = free_q ? freed + 9'(free_beats_q) : freed;
        arrived <= arrived + 9'(out_valid[q]);
        freed <= freed_next;

        // Ring credit with and without a beat this cycle, picked by the late out_valid. Beats are
        // freed only after they arrive, so the count never wraps and one difference serves both.
        held_next = arrived - freed_next;
        room_idle = held_next <= 9'd240;
        room_beat = held_next <= 9'd239;
        out_ready[q] <= out_valid[q] ? room_beat : room_idle;
        if (push)
          tail <= !tail;
        if (skid_pop[q]) begin
          committed <= committed + 9'd1;
          if (!bypass)
            head <= !head;
        end
        head_hot[q] <= head_hot_next[q];
        skid_count[q] <= skid_count_next[q];
      end
    end

    // skid words load through clock gates
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic entry_clk;

      gro_slice_gate u_gate (
        .clk       (clk),
        .enable    (push && tail == 1'(k)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [127:0] stored;

      always_ff @(posedge entry_clk)
        stored <= beat_data[q];

      assign entry[k] = stored;
    end

    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(push && skid_count[q] == 2'd2 && !skid_pop[q]))
          else $error("egress skid buffer of slice %0d overflows", q);
        assert (!(out_valid[q] && 9'(arrived - freed) == 9'd256))
          else $error("egress ring of slice %0d overflows", q);
        assert (9'(arrived - freed) <= 9'd256)
          else $error("egress ring of slice %0d frees beats that have not arrived", q);
        assert (head_hot[q] == 4'b0001 << head_bank[q])
          else $error("bank copy of slice %0d differs from its ring position", q);
      end
    end
  end

  // The read gate takes a copy of tst_en beside the banks, a cycle late, because tst_en comes
  // from the register block across the die and ends in the issue logic's step select. The test
  // port is taken and given back only while the writer is idle, so the copy never meets a read.
  logic test_owned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      test_owned <= 1'b0;
    else
      test_owned <= tst_en;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!((tst_en || test_owned) && (rd_a_valid || rd_b_valid)))
        else $error("bank read requested while the test port owns the banks");
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]        valid;
    logic [1:0][7:0]   row;
    logic [1:0][127:0] word;
    logic              old;
    logic [1:0]        write_rr;
    logic              bank_read;
    logic              wb_pop;
    logic              wb_push;
    logic              direct;
    logic              head_slot;
    logic              push_slot;
    logic              cand_any;
    logic [1:0]        cand_slice;
    logic [127:0]      cand_data;
    logic [7:0]        cand_row;
    logic [7:0]        read_row;
    logic [2:0]        out_sel;

    assign read_a_bank[b] = rd_a_valid && rd_a_beat[1:0] == 2'(b);
    assign read_b_bank[b] = rd_b_valid && rd_b_beat[1:0] == 2'(b);
    assign read_here[b] = read_a_bank[b] || read_b_bank[b];
    assign wb_full[b] = valid[0] && valid[1];

    // A full write buffer takes its bank and the step waits a cycle. A read of the same step from
    // another bank still goes ahead and is made again, so that no bank waits for another's buffer.
    assign read_free[b] = !wb_full[b] && !test_owned;
    assign bank_read = read_here[b] && read_free[b];
    assign read_row = read_a_bank[b] ? {rd_a_beat[9:8], rd_a_beat[7:2]} : {rd_b_beat[9:8], rd_b_beat[7:2]};
    assign head_slot = wb_full[b] ? old : valid[1];

    // The fullest skid buffer wins its bank, ties go round robin. The pick depends on registers
    // alone, so it is made a cycle ahead from their next values and held in a register of its own,
    // which keeps the pickers off the wide data selects. Each slice keeps its head bank one-hot
    // beside the ring counter, which also drives the far queues.
    logic [3:0] want_full;
    logic [3:0] want_half;
    logic [3:0] want_new;
    logic [3:0] pick_full;
    logic [3:0] pick_half;
    logic [3:0] pick_new;
    logic [3:0] pick_next;
    logic [3:0] pick;
    logic [1:0] write_rr_next;
    logic [3:0] here_next;

    for (genvar q = 0; q < 4; q++) begin : g_head
      assign here_next[q] = head_hot_next[q][b];
    end

    always_comb begin
      for (int q = 0; q < 4; q++) begin
        want_full[q] = skid_count_next[q] == 2'd2 && here_next[q];
        want_half[q] = skid_count_next[q] == 2'd1 && here_next[q];
        want_new[q] = skid_count_next[q] == 2'd0 && out_valid[q] && here_next[q];
      end
    end

    gro_writer_pick u_pick_full (.want(want_full), .first(write_rr_next), .pick(pick_full));
    gro_writer_pick u_pick_half (.want(want_half), .first(write_rr_next), .pick(pick_half));
    gro_writer_pick u_pick_new (.want(want_new), .first(write_rr_next), .pick(pick_new));

    assign pick_next = (want_full != 4'd0) ? pick_full : ((want_half != 4'd0) ? pick_half : pick_new);
    assign write_rr_next = (cand_any && !tst_en) ? 2'(cand_slice + 2'd1) : write_rr;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pick <= '0;
      else
        pick <= pick_next;
    end

    assign cand_any = pick != 4'd0;
    assign cand_slice = {pick[3] || pick[2], pick[3] || pick[1]};
    assign win[b] = tst_en ? 4'd0 : pick;
    assign wb_pop = valid != 2'b00 && !bank_read && !tst_en;
    assign direct = cand_any && !bank_read && valid == 2'b00 && !tst_en;
    assign wb_push = cand_any && !direct && !tst_en;
    assign push_slot = !valid[0] ? 1'b0 : (!valid[1] ? 1'b1 : head_slot);

    // crossbar from the skid heads
    always_comb begin
      cand_data = '0;
      cand_row = '0;
      for (int q = 0; q < 4; q++) begin
        cand_data = cand_data | ({128{pick[q]}} & head_data[q]);
        cand_row = cand_row | ({8{pick[q]}} & head_row[q]);
      end
    end

    // bank port. The write side selects on the buffer's own registers and leaves out the read,
    // which comes late from the issue logic, because a read cycle writes nothing. The test port
    // takes the bank pins beyond this unit, so test mode needs no term here either.
    logic buffered;

    assign buffered = valid != 2'b00;
    assign bank_ce[b] = bank_read || wb_pop || direct;
    assign bank_we[b] = wb_pop || direct;
    assign bank_addr[b] = bank_read ? read_row : (buffered ? row[head_slot] : cand_row);
    assign bank_wdata[b] = ({128{buffered && !head_slot}} & word[0]) | ({128{buffered && head_slot}} & word[1])
                         | ({128{!buffered}} & cand_data);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        old <= 1'b0;
        write_rr <= '0;
      end else begin
        logic [1:0] next_valid;
        next_valid = valid;
        if (wb_pop)
          next_valid[head_slot] = 1'b0;
        if (wb_push) begin
          next_valid[push_slot] = 1'b1;
          old <= !push_slot;
        end
        valid <= next_valid;
        write_rr <= write_rr_next;
      end
    end

    // buffer words load through clock gates
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic slot_clk;

      gro_slice_gate u_gate (
        .clk       (clk),
        .enable    (wb_push && push_slot == 1'(k)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      logic [7:0]   stored_row;
      logic [127:0] stored_word;

      always_ff @(posedge slot_clk) begin
        stored_row <= cand_row;
        stored_word <= cand_data;
      end

      assign row[k] = stored_row;
      assign word[k] = stored_word;
    end

    // forwarding lookup at the read, the bank output picks its source in the next cycle
    always_ff @(posedge clk) begin
      logic [1:0] hit;
      hit[0] = valid[0] && row[0] == read_row;
      hit[1] = valid[1] && row[1] == read_row;
      if (hit == 2'b11)
        hit = old ? 2'b01 : 2'b10;
      out_sel <= {hit, hit == 2'b00};
    end

    assign bank_out[b] = ({128{out_sel[0]}} & bank_rdata[b]) | ({128{out_sel[1]}} & word[0])
                       | ({128{out_sel[2]}} & word[1]);

    // the registered pick must be the one the present registers give
    logic [3:0] here;

    for (genvar q = 0; q < 4; q++) begin : g_here
      assign here[q] = head_hot[q][b];
    end

    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(wb_push && wb_full[b] && !wb_pop))
          else $error("write buffer of bank %0d overflows", b);
        assert (pick == reference_pick(skid_count, beat_valid, here, write_rr))
          else $error("registered pick of bank %0d differs from its registers", b);
      end
    end
  end

  // read ports
  logic [3:0] pick_a;
  logic [3:0] pick_b;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      pick_a[b] <= rd_a_beat[1:0] == 2'(b);
      pick_b[b] <= rd_b_beat[1:0] == 2'(b);
    end
  end

  always_comb begin
    rd_a_data = '0;
    rd_b_data = '0;
    for (int b = 0; b < 4; b++) begin
      rd_a_data = rd_a_data | ({128{pick_a[b]}} & bank_out[b]);
      rd_b_data = rd_b_data | ({128{pick_b[b]}} & bank_out[b]);
    end
  end

endmodule
