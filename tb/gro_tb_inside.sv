`timescale 1ns/1ps

// sign-off's bench leaves this file out, since it may not reach inside the design

// Beat n of a slice's ring goes to bank n mod 4. The monitor keeps its own skid counts and last
// winners from the ports and reads no state of the picker.
module gro_tb_egress_pick (
  input logic            clk,
  input logic            rst_n,
  input logic            tst_en,
  input logic [3:0]      out_valid,
  input logic [3:0][8:0] commit_count
);

  logic [3:0]       fresh;
  int               held [4];
  logic [3:0][8:0]  count_was;
  logic [3:0]       valid_was;
  logic             test_was;
  logic             reset_was = 1'b0;
  bit               started = 0;
  int               last_winner [4];
  longint           picks = 0;
  longint           tied [3];
  longint           ordered [3];
  longint           waiting [5];

  initial begin
    for (int b = 0; b < 4; b++)
      last_winner[b] = -1;
    for (int l = 0; l < 3; l++) begin
      tied[l] = 0;
      ordered[l] = 0;
    end
    for (int n = 0; n < 5; n++)
      waiting[n] = 0;
  end

  // sampled between edges, where the design's registers have settled
  always @(negedge clk) begin
    logic [3:0] step;
    int level [4];
    int top;
    int winner;
    int winners;
    int ties;
    // The core reset is asserted asynchronously, so it can fall after one sample and clear the
    // counts at the next edge. A cycle that ends with rst_n low is therefore not judged either.
    if (!started || !reset_was || !rst_n) begin
      // the registers leave reset at the edge after a cycle with rst_n low
      for (int q = 0; q < 4; q++)
        held[q] = 0;
      fresh = '0;
      for (int b = 0; b < 4; b++)
        last_winner[b] = -1;
      if (started && !reset_was && commit_count != '0)
        gro_tb.fail($sformatf("egress pick: commit counts %h after reset", commit_count));
    end else begin
      for (int q = 0; q < 4; q++) begin
        logic [8:0] diff;
        diff = commit_count[q] - count_was[q];
        if (diff > 9'd1)
          gro_tb.fail($sformatf("egress pick: slice %0d committed %0d beats in one cycle", q, diff));
        step[q] = diff == 9'd1;
        level[q] = held[q] > 0 ? held[q] : (fresh[q] ? 0 : -1);
      end
      waiting[int'(level[0] >= 0) + int'(level[1] >= 0) + int'(level[2] >= 0) + int'(level[3] >= 0)]++;
      for (int b = 0; b < 4; b++) begin
        top = -1;
        for (int q = 0; q < 4; q++)
          if (count_was[q][1:0] == 2'(b) && level[q] > top)
            top = level[q];
        winners = 0;
        winner = -1;
        for (int q = 0; q < 4; q++)
          if (count_was[q][1:0] == 2'(b) && step[q]) begin
            winners++;
            winner = q;
          end
        if (test_was) begin
          if (winners != 0)
            gro_tb.fail($sformatf("egress pick: bank %0d wrote a beat of slice %0d while the test port owns the banks",
                                  b, winner));
          continue;
        end
        if (top < 0) begin
          if (winners != 0)
            gro_tb.fail($sformatf("egress pick: bank %0d took a beat from slice %0d, which has none waiting", b, winner));
          continue;
        end
        if (winners != 1) begin
          gro_tb.fail($sformatf("egress pick: bank %0d wrote %0d beats with beats waiting (skid levels of slices 0 to 3 for this bank: %s)",
                                b, winners, levels_at(b, level)));
          continue;
        end
        picks++;
        if (level[winner] != top) begin
          gro_tb.fail($sformatf("egress pick: bank %0d took slice %0d at skid level %0d over a fuller one (skid levels of slices 0 to 3 for this bank: %s)",
                                b, winner, level[winner], levels_at(b, level)));
        end else begin
          ties = 0;
          for (int q = 0; q < 4; q++)
            if (count_was[q][1:0] == 2'(b) && level[q] == top)
              ties++;
          if (ties > 1) begin
            tied[top]++;
            if (last_winner[b] >= 0) begin
              int expected;
              expected = -1;
              for (int k = 1; k <= 4 && expected < 0; k++)
                if (count_was[(last_winner[b] + k) % 4][1:0] == 2'(b) && level[(last_winner[b] + k) % 4] == top)
                  expected = (last_winner[b] + k) % 4;
              ordered[top]++;
              gro_tb.pick_ordered[top]++;
              if (winner != expected)
                gro_tb.fail($sformatf("egress pick: bank %0d took slice %0d from a tie at skid level %0d (skid levels of slices 0 to 3 for this bank: %s), but its last winner was slice %0d, so round robin gives slice %0d",
                                      b, winner, top, levels_at(b, level), last_winner[b], expected));
            end
          end
        end
        last_winner[b] = winner;
      end
      for (int q = 0; q < 4; q++) begin
        held[q] = held[q] + int'(fresh[q]) - int'(step[q]);
        if (held[q] > 2)
          gro_tb.fail($sformatf("egress pick: skid buffer of slice %0d would hold %0d beats", q, held[q]));
        if (held[q] < 0)
          held[q] = 0;
      end
      fresh = valid_was;
    end
    started = 1;
    reset_was = rst_n;
    count_was = commit_count;
    valid_was = out_valid;
    test_was = tst_en;
  end

  // the skid levels of the slices whose next beat is for bank b, '-' for the others
  function automatic string levels_at(input int b, input int level [4]);
    string text;
    text = "";
    for (int q = 0; q < 4; q++) begin
      if (q != 0)
        text = {text, " "};
      if (count_was[q][1:0] == 2'(b) && level[q] >= 0)
        text = {text, $sformatf("%0d", level[q])};
      else
        text = {text, "-"};
    end
    return text;
  endfunction

  function automatic string summary();
    return $sformatf("%0d bank writes checked; ties at skid levels 0, 1, 2: %0d %0d %0d, of them after a known last winner: %0d %0d %0d; cycles with 1 to 4 slices waiting: %0d %0d %0d %0d",
                     picks, tied[0], tied[1], tied[2], ordered[0], ordered[1], ordered[2], waiting[1], waiting[2],
                     waiting[3], waiting[4]);
  endfunction

  final
    if (picks != 0)
      $display("- egress pick in %m: %s", summary());

endmodule

bind gro_writer_egress gro_tb_egress_pick u_tb_pick (
  .clk          (clk),
  .rst_n        (rst_n),
  .tst_en       (tst_en),
  .out_valid    (out_valid),
  .commit_count (commit_count)
);

// STATUS.idle for the APB monitor's idle rule (tb/gro_tb_apb.sv): bit 0 of the STATUS word that an
// APB read of 0x008 returns
module gro_tb_status_idle (
  input logic idle
);

  initial
    gro_tb.u_apb.status_bound = 1;

  always @(*)
    gro_tb.u_apb.status_idle = idle;

endmodule

bind gro_regs_bank gro_tb_status_idle u_tb_idle (
  .idle (status_word[0])
);

// The top's constraints give the window select two cycles to the window data registers, so
// none of their loads may follow a change of the select by one cycle.
module gro_tb_window_select (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] window_sel,
  input logic       host_load,
  input logic       access_capture,
  input logic       slice_capture
);

  logic [4:0] select_was;
  bit         started = 0;
  longint     loads = 0;

  // sampled between edges, where the design's registers have settled
  always @(negedge clk) begin
    if (started && rst_n && (host_load || access_capture || slice_capture)) begin
      loads++;
      if (window_sel != select_was)
        gro_tb.fail($sformatf("window select: data registers load one cycle after the select changed to %0d", window_sel));
    end
    select_was <= window_sel;
    started <= rst_n;
  end

  final
    $display("- window select: %0d window data loads checked", loads);

endmodule

bind gro_regs_bank gro_tb_window_select u_tb_window (
  .clk            (clk),
  .rst_n          (rst_n),
  .window_sel     (window_sel),
  .host_load      (local_write && window_region),
  .access_capture (access_capture),
  .slice_capture  (slice_capture)
);

// The egress block alone, under more pressure than the top puts on it. In the top every slice takes
// the same broadcast ingress beats in step and only the owner of a beat sends it, so the writer's
// input carries one slice's beat at a time and the bank picker never meets a tie (the monitor above
// counts none in any run). For test=egress this second gro_writer_egress, bound into the bench
// beside dut, takes beats from up to four slices at once. The driver keeps its own copy of the pick
// rule only to hold back a beat that would overflow a full skid buffer, which the design's credit
// does not guard against; every other beat goes as soon as its slice wants to send. The monitor
// above is bound to this instance too and checks every pick. Reads at random take the banks, so the
// write buffers fill and drain in every order. Every bank write is also checked against the ring
// layout: beat n of slice q in bank n mod 4 at row 64q + (n mod 256) / 4, each bank taking a
// slice's beats in order and each beat once.
module gro_tb_egress_unit (
  input logic clk
);

  localparam int CYCLES = 12000;

  logic              rst_n = 1'b0;
  logic [3:0]        out_valid = '0;
  logic [3:0][127:0] out_data = '0;
  logic [3:0]        out_ready;
  logic [3:0]        free_valid = '0;
  logic [3:0][7:0]   free_beats = '0;
  logic [3:0][8:0]   commit_count;
  logic [3:0][8:0]   free_count;
  logic              rd_a_valid = 1'b0;
  logic [9:0]        rd_a_beat = '0;
  logic              rd_b_valid = 1'b0;
  logic [9:0]        rd_b_beat = '0;
  logic [3:0]        read_free;
  logic [127:0]      rd_a_data;
  logic [127:0]      rd_b_data;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][127:0] bank_wdata;

  gro_writer_egress u_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .tst_en       (1'b0),
    .scan_en      (1'b0),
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
    .bank_rdata   ('0)
  );

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // the pick rule: for each bank, among the slices whose next beat is for it, the fullest skid
  // buffer (a beat only in the input register counts as level 0), ties to the first after last[b]
  function automatic logic [3:0] rule_pops(input int held [4], input logic [3:0] fresh, input int count [4],
                                           inout int last [4]);
    logic [3:0] pops;
    int level [4];
    int top;
    int winner;
    pops = '0;
    for (int q = 0; q < 4; q++)
      level[q] = held[q] > 0 ? held[q] : (fresh[q] ? 0 : -1);
    for (int b = 0; b < 4; b++) begin
      top = -1;
      for (int q = 0; q < 4; q++)
        if (count[q] % 4 == b && level[q] > top)
          top = level[q];
      if (top < 0)
        continue;
      winner = -1;
      for (int k = 1; k <= 4 && winner < 0; k++)
        if (count[(last[b] + k) % 4] % 4 == b && level[(last[b] + k) % 4] == top)
          winner = (last[b] + k) % 4;
      pops[winner] = 1'b1;
      last[b] = winner;
    end
    return pops;
  endfunction

  int  sent [4];
  int  written [4];
  int  bank_next [4][4];
  longint slot1_alone = 0;
  int  freed [4];
  int  held [4];
  int  count [4];
  int  last [4];
  logic [3:0] fresh;
  logic [8:0] count_was [4];
  int  want_pct [4];
  bit  sending = 0;
  bit  active = 0;

  initial begin
    #1;
    if (gro_tb.test == "egress")
      stress();
  end

  // beats and frees are driven just after the clk edge, as the slices' registers would
  task automatic stress();
    active = 1;
    random_state = random_state ^ (32'(gro_tb.seed) * 32'h9E37_79B9);
    for (int q = 0; q < 4; q++) begin
      sent[q] = 0;
      written[q] = 0;
      freed[q] = 0;
      held[q] = 0;
      count[q] = 0;
      last[q] = 3;
      count_was[q] = '0;
      want_pct[q] = 0;
      for (int b = 0; b < 4; b++)
        bank_next[q][b] = b;
    end
    fresh = '0;
    repeat (8)
      @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    sending = 1;
    for (int t = 0; t < CYCLES + 200; t++) begin
      logic [3:0] pops_seen;
      logic [3:0] pops;
      logic [3:0] pops_next;
      int held_next [4];
      int count_next [4];
      int last_next [4];
      #0.1;
      if (t == CYCLES)
        sending = 0;
      // what the last cycle did, from the ports
      for (int q = 0; q < 4; q++) begin
        pops_seen[q] = commit_count[q] != count_was[q];
        if (pops_seen[q])
          last[count[q] % 4] = q;
        held[q] = held[q] + int'(fresh[q]) - int'(pops_seen[q]);
        if (held[q] < 0)
          held[q] = 0;
        count[q] = int'(commit_count[q]);
        count_was[q] = commit_count[q];
        fresh[q] = out_valid[q];
      end
      // this cycle's picks by the rule, then the next cycle's for the skid buffers that are full
      last_next = last;
      pops = rule_pops(held, fresh, count, last_next);
      for (int q = 0; q < 4; q++) begin
        held_next[q] = held[q] + int'(fresh[q]) - int'(pops[q]);
        count_next[q] = count[q] + int'(pops[q]);
      end
      pops_next = rule_pops(held_next, 4'b0000, count_next, last_next);
      // each slice wants to send for a while at a rate of its own: idle, half, most or every cycle
      if (t % 48 == 0)
        for (int q = 0; q < 4; q++)
          want_pct[q] = (random_next() % 4 == 0) ? 0 : 50 + 25 * int'(random_next() % 3);
      for (int q = 0; q < 4; q++) begin
        bit go;
        go = sending && int'(random_next() % 100) < want_pct[q] && out_ready[q]
             && !(held_next[q] == 2 && !pops_next[q]);
        out_valid[q] = go;
        out_data[q] = {96'(q), 32'(sent[q])};
        if (go)
          sent[q]++;
        // beats are freed as soon as they are written
        free_valid[q] = int'(commit_count[q] - 9'(freed[q])) != 0;
        free_beats[q] = 8'(commit_count[q] - 9'(freed[q]));
        freed[q] += int'(free_beats[q]);
      end
      rd_a_valid = sending && random_next() % 100 < 40;
      rd_a_beat = 10'(random_next());
      rd_b_valid = sending && random_next() % 100 < 40;
      rd_b_beat = 10'(random_next());
      @(posedge clk);
    end
    out_valid = '0;
    free_valid = '0;
    for (int q = 0; q < 4; q++)
      if (written[q] != sent[q])
        gro_tb.fail($sformatf("egress unit: slice %0d sent %0d beats, %0d written", q, sent[q], written[q]));
    $display("egress: unit write buffers held slot 1 alone in %0d bank cycles", slot1_alone);
    if (slot1_alone == 0)
      gro_tb.fail("egress unit: no write buffer held slot 1 alone");
    gro_tb.egress_unit_beats = sent[0] + sent[1] + sent[2] + sent[3];
    gro_tb.egress_unit_done = 1;
  endtask

  always @(negedge clk)
    if (active && rst_n)
      for (int b = 0; b < 4; b++)
        if (bank_we[b]) begin
          int q;
          int n;
          q = int'(bank_wdata[b][127:32]);
          n = int'(bank_wdata[b][31:0]);
          if (q > 3 || n != bank_next[q][b] || bank_addr[b] != 8'(64 * q + (n % 256) / 4))
            gro_tb.fail($sformatf("egress unit: bank %0d row %0d takes beat %0d of slice %0d, expected beat %0d of that slice in row %0d",
                                  b, bank_addr[b], n, q, q > 3 ? 0 : bank_next[q][b], 64 * (q % 4) + (n % 256) / 4));
          else begin
            bank_next[q][b] += 4;
            written[q]++;
          end
        end

  always @(posedge clk)
    if (active && rst_n)
      slot1_alone += (u_unit.g_bank[0].valid == 2'b10) + (u_unit.g_bank[1].valid == 2'b10)
                   + (u_unit.g_bank[2].valid == 2'b10) + (u_unit.g_bank[3].valid == 2'b10);

endmodule

bind gro_tb gro_tb_egress_unit u_egress_unit (
  .clk (clk)
);
