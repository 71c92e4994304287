`timescale 1ns/1ps

module gro_tb_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic [15:0]  s_axis_tkeep,
  output logic         s_axis_tlast
);

  localparam int MAX_BEATS = 65536;
  localparam int MAX_MSDUS = 16384;

  logic [151:0] beats [MAX_BEATS];
  logic [255:0] rows [MAX_MSDUS];
  int msdus = 0;

  longint offer_cycle [MAX_MSDUS];
  longint first_cycle [MAX_MSDUS];
  longint last_cycle [MAX_MSDUS];
  bit sent [MAX_MSDUS];
  int current = -1;
  int current_beat = 0;
  int beats_accepted = 0;
  int stall_cycles = 0;
  int bubble_pct = 0;
  bit aborted = 0;
  bit reset_seen = 0;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    for (int i = 0; i < MAX_MSDUS; i++) begin
      offer_cycle[i] = 0;
      first_cycle[i] = 0;
      last_cycle[i] = 0;
      sent[i] = 0;
    end
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load(input string name, input int count, input int unsigned seed);
    $readmemh({name, ".beats.hex"}, beats);
    $readmemh({name, ".msdu.hex"}, rows);
    msdus = count;
    random_state = seed | 32'h1;
  endtask

  function automatic int beat_start(int m);
    return int'(rows[m][19:0]);
  endfunction

  function automatic int beat_count(int m);
    return int'(rows[m][31:20]);
  endfunction

  function automatic int gap(int m);
    return int'(rows[m][47:32]);
  endfunction

  function automatic int phase(int m);
    return int'(rows[m][55:48]);
  endfunction

  function automatic bit bubbles(int m);
    return rows[m][190];
  endfunction

  function automatic bit steady(int m);
    return rows[m][207];
  endfunction

  // a busy stream counts the cycles in which a beat waited for tready
  always @(negedge clk) begin
    if (s_axis_tvalid && !s_axis_tready)
      stall_cycles++;
    if (!rst_n)
      reset_seen = 1'b1;
  end

  // judged once the beat for the next rising edge is driven
  always @(negedge clk) begin
    #0.2;
    if (s_axis_tvalid && !s_axis_tready && rst_n && current >= 0 && steady(current))
      gro_tb.fail($sformatf("MSDU %0d beat %0d waited for tready in a stream that must not be held back",
                            current, current_beat));
  end

  // Beats change on the falling edge, where tready for the next rising edge is already settled.
  // An event dated cycle + 1 happens on that rising edge.
  realtime edge_time = -1.0;

  task automatic next_edge();
    @(negedge clk);
    edge_time = $realtime;
  endtask

  // One MSDU. A parity of 0 or 1 places its last beat on a cycle of that parity when tready stays high.
  task automatic send(input int m, input int parity, output bit ok);
    int start;
    int count;
    ok = 1'b0;
    start = beat_start(m);
    count = beat_count(m);
    if ($realtime != edge_time)
      next_edge();
    repeat (gap(m))
      next_edge();
    if (parity >= 0)
      while (((cycle + count) & 1) != parity)
        next_edge();
    if (reset_seen || aborted)
      return;
    current = m;
    offer_cycle[m] = cycle + 1;
    if (gro_tb.trace)
      $display("trace %0d msdu %0d of %0d beats offered", cycle + 1, m, count);
    for (int b = 0; b < count; b++) begin
      if (bubbles(m) && b > 0 && (random_next() % 100) < 30) begin
        s_axis_tvalid = 1'b0;
        next_edge();
      end
      current_beat = b;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[start + b][127:0];
      s_axis_tkeep = beats[start + b][143:128];
      s_axis_tlast = beats[start + b][144];
      #0.1;
      while (!s_axis_tready || !rst_n || aborted || reset_seen) begin
        if (!rst_n || aborted || reset_seen) begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          current = -1;
          return;
        end
        next_edge();
        #0.1;
      end
      if (b == 0)
        first_cycle[m] = cycle + 1;
      beats_accepted++;
      if (b == count - 1) begin
        last_cycle[m] = cycle + 1;
        sent[m] = 1;
        gro_tb.u_score.msdu_sent(m, cycle + 1);
      end
      next_edge();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    current = -1;
    ok = 1'b1;
  endtask

endmodule
