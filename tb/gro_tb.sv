`timescale 1ns/1ps

module gro_tb;

  // register map
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_STATUS = 12'h008;
  localparam logic [11:0] R_ERRCLR = 12'h00C;
  localparam logic [11:0] R_AGE_TICK = 12'h010;
  localparam logic [11:0] R_AGE_LIMIT = 12'h014;
  localparam logic [11:0] R_BUF_BASE_LO = 12'h020;
  localparam logic [11:0] R_BUF_BASE_HI = 12'h024;
  localparam logic [11:0] R_FREE_BASE_LO = 12'h030;
  localparam logic [11:0] R_FREE_BASE_HI = 12'h034;
  localparam logic [11:0] R_FREE_SIZE = 12'h038;
  localparam logic [11:0] R_FREE_PROD = 12'h03C;
  localparam logic [11:0] R_FREE_CONS = 12'h040;
  localparam logic [11:0] R_CQ = 12'h080;
  localparam logic [11:0] R_LADDR = 12'h100;
  localparam logic [11:0] R_BIST_CTRL = 12'h300;
  localparam logic [11:0] R_BIST_STATUS = 12'h304;
  localparam logic [11:0] R_WIN_SEL = 12'h340;
  localparam logic [11:0] R_WIN_ADDR = 12'h344;
  localparam logic [11:0] R_WIN_CMD = 12'h348;
  localparam logic [11:0] R_WIN_DATA = 12'h360;
  localparam logic [11:0] R_SLICE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4752_4F31;

  // case parameter words
  localparam int P_BEATS = 0;
  localparam int P_MSDUS = 1;
  localparam int P_ENTRIES = 2;
  localparam int P_EXACT = 3;
  localparam int P_STREAMS = 4;
  localparam int P_AGE_TICK = 5;
  localparam int P_AGE_LIMIT = 6;
  localparam int P_IDS = 7;
  localparam int P_FIRST_ID = 8;
  localparam int P_FREE_SIZE = 9;
  localparam int P_CQ_SIZE = 10;
  localparam int P_BUF_BASE_LO = 14;
  localparam int P_BUF_BASE_HI = 15;
  localparam int P_LADDR = 16;
  localparam int P_PHASES = 56;
  localparam int P_SEED = 59;
  localparam int P_FREE_BASE_LO = 60;
  localparam int P_FREE_BASE_HI = 61;
  localparam int P_BIST_FLOW = 64;
  localparam int P_AGE_TICK_RUN = 80;
  localparam int P_SPLIT_BASE_LO = 81;
  localparam int P_SPLIT_BASE_HI = 82;
  localparam int P_ALIGNED_BASE_LO = 83;
  localparam int P_ALIGNED_BASE_HI = 84;
  localparam int P_LAST_BEAT_BASE_LO = 85;
  localparam int P_LAST_BEAT_BASE_HI = 86;
  localparam int P_LAST_TWO_BASE_LO = 87;
  localparam int P_LAST_TWO_BASE_HI = 88;
  localparam int P_EPOCH_POOL = 96;

  // march c- at one operation a cycle, over the words of the top's and of one slice's macros
  localparam int MARCH_OPS = 10;
  localparam int TOP_WORDS = 4 * 256 + 256;
  localparam int SLICE_WORDS = 64 + 64 + 128;
  // the start write and the polling for done add about 90 cycles
  localparam int BIST_SLACK = 128;

  // an access that finds the core in reset waits this many pclk cycles before its error
  localparam int CORE_DOWN_WAIT = 4;
  localparam int RELEASE_PHASES = 32;

  // bursts that the writer has taken and whose AW has not yet left
  localparam int AW_PIPELINE = 4;

  // a slice waiting for an id flushes every open aggregate within two sweeps of 768 cycles
  localparam int HOLD_LIMIT = 2 * 768;

  // a stop has 4000 cycles to drain, as at the end of every run, and one inside an MSDU adds the
  // rest of that MSDU, at most 143 beats
  localparam int STOP_LIMIT = 4000 + 143;

  // no beat taken for this long counts as a stop, well inside the watchdog's 20,000 quiet cycles
  localparam int STALL_LIMIT = 8000;

  // host memory map
  longint unsigned free_base = 0;
  localparam longint unsigned CQ_BASE = 40'h00_5000_0000;

  real period_ns = 0.888;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  int errors = 0;
  string test = "";
  string case_name = "";
  string case_dir = "";
  string case_path = "";
  int seed = 1;
  logic [31:0] params [128];

  // host state
  int free_prod = 0;
  bit host_pause = 1;
  bit host_serving = 0;
  bit cq_hold [4];
  longint last_in = 0;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  gro_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'h0),
    .scan_out(scan_out)
  );

  gro_tb_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast)
  );

  gro_tb_axi u_axi (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awsize(m_axi_awsize),
    .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  gro_tb_apb u_apb (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  gro_tb_score u_score (
    .clk(clk),
    .cycle(cycle)
  );

  // clocks, with pclk started at an offset that is no multiple of the clk period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #1.337;
    forever #2.5 pclk = !pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[%0.3f ns, cycle %0d] ERROR %s: %s", $realtime, cycle, test, message);
  endfunction

  task automatic finish();
    if (u_apb.longest > 0)
      $display("apb: longest transfer %0d pclk cycles, %s 0x%03x", u_apb.longest,
               u_apb.longest_write ? "write" : "read", u_apb.longest_addr);
    $display("FIGURE apb_longest_pclk_cycles %0d", u_apb.longest);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void report_state();
    int held;
    int open_per_queue [5];
    held = 0;
    open_per_queue = '{0, 0, 0, 0, 0};
    for (int i = 0; i < 65536; i++)
      if (u_score.owned[i]) begin
        held++;
        open_per_queue[u_axi.buffer_queue(i) < 0 ? 4 : u_axi.buffer_queue(i)]++;
      end
    if (u_mac.current >= 0)
      $display("state: MSDU %0d waits for queue %0d", u_mac.current, u_score.queue(u_mac.current));
    $display("state: held ids written by queue 0 to 3: %0d %0d %0d %0d, not yet written: %0d",
             open_per_queue[0], open_per_queue[1], open_per_queue[2], open_per_queue[3], open_per_queue[4]);
    $display("state: MAC at MSDU %0d beat %0d, %0d beats accepted, %0d completions, %0d ids held by the design, %0d ids to return, %0d AW waiting for data, %0d B waiting, %0d reads open, last port transfer in cycle %0d",
             u_mac.current, u_mac.current_beat, u_mac.beats_accepted, u_score.entries_seen, held,
             u_score.returned.size(), u_axi.aws.size(), u_axi.bs.size(), u_axi.ars.size(),
             u_axi.last_activity > last_in ? u_axi.last_activity : last_in);
  endfunction

  task automatic report_registers();
    logic [31:0] value;
    logic [31:0] status;
    u_apb.read(R_FREE_CONS, value);
    u_apb.read(R_STATUS, status);
    $display("state: FREE_PROD %0d, FREE_CONS %0d, STATUS 0x%08x", free_prod, value, status);
  endtask

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      report_state();
      finish();
    end
    if (quiet_for() > 20000 && u_mac.current >= 0) begin
      fail("watchdog: an MSDU has waited 20000 cycles with no transfer at any port");
      report_state();
      report_registers();
      finish();
    end
    if (errors > 40) begin
      $display("too many errors, run stopped");
      finish();
    end
  end

  // port rules in reset, judged where every bench process has driven its inputs for the next edge
  always @(negedge clk) begin
    #0.2;
    if (!rst_n && s_axis_tvalid && s_axis_tready)
      fail("s_axis beat accepted while rst_n is low");
    if (!rst_n && (s_axis_tready || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready))
      fail($sformatf("ready or valid high while rst_n is low (tready %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d)",
                     s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
    if (s_axis_tvalid && s_axis_tready)
      last_in = cycle + 1;
    if (rst_n && cycle > 64 && (m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01 || m_axi_arsize != 3'b100
                                || m_axi_arburst != 2'b01))
      fail($sformatf("awsize %0d awburst %0d arsize %0d arburst %0d, not 16-byte INCR", m_axi_awsize,
                     m_axi_awburst, m_axi_arsize, m_axi_arburst));
  end

  // +trace prints every transfer at the ports
  bit trace = 0;
  initial
    trace = $test$plusargs("trace");

  always @(negedge clk)
    if (trace) begin
      #0.2;
      if (s_axis_tvalid && s_axis_tready)
        $display("trace %0d s_axis keep %04x last %0d data %032x", cycle + 1, s_axis_tkeep, s_axis_tlast, s_axis_tdata);
      if (m_axi_awvalid && m_axi_awready)
        $display("trace %0d aw id %0d addr %010x len %0d", cycle + 1, m_axi_awid, m_axi_awaddr, m_axi_awlen);
      if (m_axi_wvalid && m_axi_wready)
        $display("trace %0d w strb %04x last %0d data %032x", cycle + 1, m_axi_wstrb, m_axi_wlast, m_axi_wdata);
      if (m_axi_bvalid && m_axi_bready)
        $display("trace %0d b id %0d resp %0d", cycle + 1, m_axi_bid, m_axi_bresp);
      if (m_axi_arvalid && m_axi_arready)
        $display("trace %0d ar id %0d addr %010x len %0d", cycle + 1, m_axi_arid, m_axi_araddr, m_axi_arlen);
      if (m_axi_rvalid && m_axi_rready)
        $display("trace %0d r resp %0d last %0d data %032x", cycle + 1, m_axi_rresp, m_axi_rlast, m_axi_rdata);
    end

  always @(negedge pclk) begin
    #0.5;
    if (!presetn && apb_pready)
      fail("apb_pready high while presetn is low");
  end

  // bready follows the core reset, which leaves the two synchronizer flops at the second clk edge
  int release_edges = -1;

  always @(posedge rst_n)
    release_edges = 0;

  always @(posedge clk)
    if (rst_n && release_edges >= 0) begin
      release_edges++;
      #0.1;
      if (release_edges == 1 && m_axi_bready)
        fail("bready high at the first clk edge after rst_n rose");
      if (release_edges == 2) begin
        if (!m_axi_bready)
          fail("bready still low at the second clk edge after rst_n rose");
        release_edges = -1;
      end
    end

  // host

  function automatic longint unsigned cq_base(int q);
    return CQ_BASE + 64'(q) * 40'h0010_0000;
  endfunction

  task automatic post_id(input int id);
    longint unsigned slot;
    slot = free_base + 64'(free_prod) * 2;
    u_axi.write8(slot, id[7:0]);
    u_axi.write8(slot + 1, id[15:8]);
    u_score.post(id);
    free_prod = (free_prod + 1) % int'(params[P_FREE_SIZE]);
  endtask

  task automatic setup();
    logic [31:0] value;
    longint unsigned buf_base;
    buf_base = {params[P_BUF_BASE_HI][7:0], params[P_BUF_BASE_LO]};
    free_base = {params[P_FREE_BASE_HI][7:0], params[P_FREE_BASE_LO]};
    u_axi.buf_base = buf_base;
    u_score.buf_base = buf_base;
    u_axi.free_base = free_base;
    u_axi.free_size = int'(params[P_FREE_SIZE]);
    for (int q = 0; q < 4; q++) begin
      u_axi.cq_base[q] = cq_base(q);
      u_axi.cq_size[q] = int'(params[P_CQ_SIZE + q]);
      u_score.ring_size[q] = int'(params[P_CQ_SIZE + q]);
      cq_hold[q] = 0;
    end
    u_apb.read(R_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08x", value));
    u_apb.write(R_AGE_TICK, params[P_AGE_TICK]);
    u_apb.write(R_AGE_LIMIT, params[P_AGE_LIMIT]);
    u_apb.write(R_BUF_BASE_LO, params[P_BUF_BASE_LO]);
    u_apb.write(R_BUF_BASE_HI, params[P_BUF_BASE_HI]);
    u_apb.write(R_FREE_BASE_LO, params[P_FREE_BASE_LO]);
    u_apb.write(R_FREE_BASE_HI, params[P_FREE_BASE_HI]);
    u_apb.write(R_FREE_SIZE, params[P_FREE_SIZE]);
    for (int q = 0; q < 4; q++) begin
      u_apb.write(R_CQ + 12'(32 * q) + 12'h0, cq_base(q) & 64'hFFFF_FFFF);
      u_apb.write(R_CQ + 12'(32 * q) + 12'h4, cq_base(q) >> 32);
      u_apb.write(R_CQ + 12'(32 * q) + 12'h8, params[P_CQ_SIZE + q]);
      u_apb.write(R_CQ + 12'(32 * q) + 12'hC, 32'h0);
    end
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 5; w++)
        u_apb.write(R_LADDR + 12'(32 * i + 4 * w), params[P_LADDR + 5 * i + w]);
    free_prod = 0;
    for (int i = 0; i < int'(params[P_IDS]); i++)
      post_id(int'(params[P_FIRST_ID]) + i);
    u_apb.write(R_FREE_PROD, free_prod);
    u_apb.write(R_CTRL, 32'h0000_00F1);
    host_pause = 0;
  endtask

  // returns consumed buffers and advances the consumer indices
  task automatic host_service();
    int id;
    int posted;
    int index;
    posted = 0;
    while (u_score.returned.size() != 0 && posted < 256) begin
      id = u_score.returned.pop_front();
      u_axi.clear_buffer(id);
      post_id(id);
      posted++;
    end
    if (posted != 0)
      u_apb.write(R_FREE_PROD, free_prod);
    for (int q = 0; q < 4; q++) begin
      index = u_score.ring_index[q];
      if (!cq_hold[q] && index != u_score.cons_written[q]) begin
        u_score.cons_written[q] = index;
        u_apb.write(R_CQ + 12'(32 * q) + 12'hC, index);
      end
    end
  endtask

  initial begin
    for (int q = 0; q < 4; q++)
      cq_hold[q] = 0;
    forever begin
      repeat (24)
        @(posedge clk);
      if (!host_pause && rst_n && presetn) begin
        host_serving = 1;
        host_service();
        host_serving = 0;
      end
    end
  end

  // egress bank picks that ended a tie at skid level 0, 1 or 2 after a known last winner, counted by
  // the monitor that tb/gro_tb_inside.sv binds into the writer (make bench only)
  longint pick_ordered [3] = '{0, 0, 0};
  bit egress_unit_done = 0;
  int egress_unit_beats = 0;

  // +buf_base_in_traffic breaks the interface rule on purpose, for tests/cases/bench/run.sh: once
  // traffic runs, BUF_BASE_LO is written again with its own value, so that nothing else changes and
  // only the APB monitor's idle rule can fail the run
  initial
    if ($test$plusargs("buf_base_in_traffic")) begin
      wait (!host_pause && u_mac.beats_accepted >= 64);
      u_apb.write(R_BUF_BASE_LO, params[P_BUF_BASE_LO]);
      $display("bad input: BUF_BASE_LO written again in cycle %0d, %0d beats into the run", cycle,
               u_mac.beats_accepted);
    end

  // helpers

  // In exact runs a barrier waits until the MSDUs ahead of it are decided, because a drain that
  // starts earlier may legally split their aggregates or flush one as DRAIN instead of EVICT.
  task automatic send_phase(input int p);
    bit ok;
    u_mac.reset_seen = 0;
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) == p) begin
        if (u_score.exact && u_score.barrier(m))
          wait_quiet(48, 40000);
        u_mac.send(m, -1, ok);
        if (!ok)
          return;
      end
  endtask

  function automatic longint quiet_for();
    longint last;
    last = u_axi.last_activity > last_in ? u_axi.last_activity : last_in;
    return cycle - last;
  endfunction

  task automatic wait_quiet(input int idle, input int limit);
    longint start;
    start = cycle;
    while (quiet_for() < idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no quiet period of %0d cycles within %0d cycles", idle, limit));
        return;
      end
    end
  endtask

  task automatic wait_phase(input int p, input int limit);
    longint start;
    start = cycle;
    while (!u_score.phase_delivered(p)) begin
      repeat (8)
        @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("phase %0d not delivered within %0d cycles", p, limit));
        return;
      end
    end
  endtask

  task automatic pause_host();
    host_pause = 1;
    u_apb.lock();
    u_apb.unlock();
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    u_apb.read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr,
                     value, expected, mask));
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                      input int limit, input string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      u_apb.read(addr, value);
      if ((value & mask) == (expected & mask))
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: register 0x%03x stays 0x%08x", what, addr, value));
        return;
      end
      repeat (16)
        @(posedge clk);
    end
  endtask

  task automatic core_reset_pulse(input int length, input bit with_apb);
    pause_host();
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    if (with_apb)
      presetn = 1'b0;
    u_mac.aborted = 1;
    repeat (length)
      @(posedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    if (with_apb)
      presetn = 1'b1;
    u_mac.aborted = 0;
  endtask

  // After rst_n every BIST status field reads its reset value of 0, whatever the macros' read
  // ports still hold from the traffic before the reset.
  task automatic bist_status_after_reset(input string when);
    read_expect(R_BIST_STATUS, 32'h1FFF_F007, 32'h0, {"BIST_STATUS after rst_n ", when});
    for (int k = 0; k < 4; k++)
      read_expect(R_SLICE + 12'(256 * k) + 12'h4, 32'h3F, 32'h0,
                  $sformatf("slice %0d SSTATUS BIST fields after rst_n %s", k, when));
  endtask

  // A fresh host after rst_n, because the design forgot every register, ring and buffer.
  task automatic host_restart(input int next_epoch);
    u_axi.clear_all();
    u_score.reset_host();
    u_score.epoch = next_epoch;
    repeat (8)
      @(posedge clk);
    setup();
  endtask

  task automatic end_checks(input int last_phase);
    logic [31:0] value;
    wait_quiet(64, 40000);
    pause_host();
    host_service();
    u_score.check_complete(last_phase);
    read_expect(R_STATUS, 32'h0000_F1F0, 32'h0, "no error or full ring left");
    for (int q = 0; q < 4; q++)
      read_expect(R_CQ + 12'(32 * q) + 12'h10, 32'h0000_FFFF, u_score.ring_index[q], $sformatf("CQ_PROD of queue %0d", q));
    for (int k = 0; k < 4; k++)
      for (int c = 0; c <= 10; c++)
        read_expect(R_SLICE + 12'(256 * k) + 12'h40 + 12'(4 * c), 32'hFFFF_FFFF, u_score.cause_count[k][c],
                    $sformatf("slice %0d flush counter of cause %0d", k, c));
    // ids handed out and not used: eight in each slice's FIFO, one on each channel, one in each
    // slice's spare register and one held by the fetcher
    u_apb.read(R_FREE_CONS, value);
    if ((int'(value) - u_score.ids_used % int'(params[P_FREE_SIZE]) + int'(params[P_FREE_SIZE]))
        % int'(params[P_FREE_SIZE]) > 41)
      fail($sformatf("FREE_CONS %0d is not within the slices' id FIFOs of the %0d ids used", value, u_score.ids_used));
    u_apb.write(R_CTRL, 32'h0000_00F0);
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle after run is cleared");
    if (s_axis_tready)
      fail("s_axis_tready high while CTRL.run is clear");
    $display("%s: %0d completions, %0d merged, %0d MSDUs, %0d cycles, %0d APB transfers, %0d of them writes of registers written only while idle",
             test, u_score.entries_seen, u_score.merged_entries, u_score.msdus, cycle, u_apb.transfers,
             u_apb.idle_writes);
  endtask

  // BUF_BASE moves only while the block is stopped and idle, after every buffer has come back
  task automatic move_buf_base(input logic [31:0] low, input logic [31:0] high);
    longint unsigned base;
    wait_quiet(64, 40000);
    pause_host();
    while (u_score.returned.size() != 0)
      host_service();
    u_apb.write(R_CTRL, 32'h0000_00F0);
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle before BUF_BASE moves");
    u_apb.write(R_BUF_BASE_LO, low);
    u_apb.write(R_BUF_BASE_HI, high);
    base = {high[7:0], low[31:4], 4'h0};
    u_axi.buf_base = base;
    u_score.buf_base = base;
    u_apb.write(R_CTRL, 32'h0000_00F1);
    host_pause = 0;
  endtask

  // Sustained acceptance of back-to-back MSDUs of n beats must reach n in n + 1. The first half
  // of the phase fills the egress ring, and from then on the input runs in bursts as the ring's
  // credit returns, with one or more stalls between bursts. The window therefore runs between the
  // last beats of two MSDUs from the middle on that end a burst, each followed by a stall and
  // preceded by none, where the ring stands at the same point of its credit, and must take at
  // most n + 1 cycles a MSDU. Without two such MSDUs it runs from the middle MSDU to the last.
  task automatic measure_accept(input int p, input int n, input string figure);
    int first;
    int last;
    int count;
    int middle;
    int start;
    int stop;
    int beats;
    longint cycles;
    first = -1;
    last = -1;
    count = 0;
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) == p) begin
        first = first < 0 ? m : first;
        last = m;
        count++;
      end
    send_phase(p);
    middle = first + count / 2;
    start = -1;
    stop = -1;
    for (int m = middle; m < last; m++)
      if (u_mac.last_cycle[m + 1] - u_mac.last_cycle[m] > u_mac.beat_count(m + 1)
          && u_mac.last_cycle[m] - u_mac.last_cycle[m - 1] <= u_mac.beat_count(m)) begin
        start = start < 0 ? m : start;
        stop = m;
      end
    if (stop <= start) begin
      start = middle;
      stop = last;
    end
    beats = 0;
    for (int m = start + 1; m <= stop; m++)
      beats += u_mac.beat_count(m);
    cycles = u_mac.last_cycle[stop] - u_mac.last_cycle[start];
    $display("FIGURE %s %0.1f", figure, 100.0 * beats / cycles);
    if (beats * (n + 1) < n * cycles) begin
      string miss;
      miss = $sformatf("%s: %0d beats of %0d-beat MSDUs accepted in %0d cycles, under %0d in %0d",
                       figure, beats, n, cycles, n, n + 1);
      fail(miss);
    end
    wait_phase(p, 60000);
  endtask

  // Streams of mixed lengths are measured with wready held low until the input has stalled for
  // 300 cycles, so that the egress ring starts full and the input then follows W alone. From 200
  // cycles after wready rises, the window runs between two accepted beats that each end a burst of
  // input (the next beat offered waits) at the same place in the phase's turn of lengths, so that
  // it holds whole turns. It must reach a turn's beats over its beats plus MSDUs, since each
  // lone MSDU costs one W beat for its completion.
  task automatic measure_mix(input int p, input string figure);
    int first;
    int msdus;
    int turn;
    int turn_beats;
    bit sent;
    int stalled;
    longint settled;
    bit taken;
    int accepted;
    int place;
    int start_place;
    longint start;
    longint stop;
    int start_count;
    int stop_count;
    int window_beats;
    longint cycles;
    first = -1;
    msdus = 0;
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) == p) begin
        first = first < 0 ? m : first;
        msdus++;
      end

    // the shortest turn that repeats the lengths over the phase
    turn = 0;
    for (int k = 1; k <= 8 && turn == 0; k++) begin
      turn = k;
      for (int m = first; m + k < first + msdus; m++)
        if (u_mac.beat_count(m) != u_mac.beat_count(m + k))
          turn = 0;
    end
    if (turn == 0)
      fail($sformatf("%s: phase %0d repeats no turn of up to eight lengths", figure, p));
    turn_beats = 0;
    for (int m = first; m < first + turn; m++)
      turn_beats += u_mac.beat_count(m);

    sent = 0;
    stalled = 0;
    taken = 0;
    accepted = 0;
    start_place = -1;
    start = -1;
    stop = -1;
    start_count = 0;
    stop_count = 0;
    u_axi.w_hold = 1;
    fork
      begin
        send_phase(p);
        sent = 1;
      end
      begin
        while (!sent && stalled < 300) begin
          @(negedge clk);
          #0.2;
          stalled = s_axis_tready ? 0 : stalled + 1;
        end
        u_axi.w_hold = 0;
        settled = cycle + 200;
        while (!sent) begin
          @(negedge clk);
          #0.2;
          if (cycle >= settled && taken && s_axis_tvalid && !s_axis_tready && turn != 0) begin
            place = ((u_mac.current - first) % turn) * 256 + u_mac.current_beat;
            if (start < 0) begin
              start = cycle;
              start_count = accepted;
              start_place = place;
            end else if (place == start_place) begin
              stop = cycle;
              stop_count = accepted;
            end
          end
          taken = s_axis_tvalid && s_axis_tready;
          accepted += int'(taken);
        end
      end
    join
    if (stalled < 300)
      fail($sformatf("%s: the input never stalled for 300 cycles with wready held low", figure));
    window_beats = stop_count - start_count;
    cycles = stop - start;
    if (stop < 0 || window_beats < 10 * turn_beats) begin
      fail($sformatf("%s: no window of ten turns between input bursts after wready rose", figure));
      cycles = 1;
    end
    $display("FIGURE %s %0.1f", figure, 100.0 * window_beats / cycles);
    if (longint'(window_beats) * (turn_beats + turn) < longint'(turn_beats) * cycles)
      fail($sformatf("%s: %0d beats accepted in %0d cycles, under %0d in %0d", figure, window_beats,
                     cycles, turn_beats, turn_beats + turn));
    wait_phase(p, 60000);
  endtask

  // runs

  task automatic run_workload();
    int beats;
    int first;
    int last;
    real offered;
    real peak_start;
    setup();
    repeat (200)
      @(posedge clk);
    for (int p = 1; p <= 5; p += 2) begin
      beats = 0;
      first = -1;
      last = -1;
      for (int m = 0; m < u_score.msdus; m++)
        if (u_score.phase(m) == p) begin
          beats += u_mac.beat_count(m);
          first = first < 0 ? m : first;
          last = m;
        end
      peak_start = $realtime;
      send_phase(p);
      offered = real'(u_mac.last_cycle[last] - u_mac.offer_cycle[first] + 1);
      if (p == 1)
        $display("FIGURE stream_accept_pct %0.1f", 100.0 * beats / offered);
      else if (p == 3)
        $display("FIGURE psh_accept_pct %0.1f", 100.0 * beats / offered);
      else begin
        $display("FIGURE peak_accept_pct %0.1f", 100.0 * beats / offered);
        $display("FIGURE peak_start_ns %0.1f", peak_start);
        $display("FIGURE peak_end_ns %0.1f", $realtime);
        wait_quiet(64, 40000);
        for (int q = 0; q < 4; q++)
          if (u_score.cause_count[q][6] == 0)
            fail($sformatf("slice %0d did not evict in the peak window", q));
      end
      send_phase(p + 1);
      wait_phase(p + 1, 60000);
    end
    // lone frames of one to four beats, then PSH segments with BUF_BASE on a 256-byte block, 0xD0
    // into one and 0xF0 into one, lone four-beat and two-beat frames at 0xF0, and lone three-beat
    // frames at 0xE0
    for (int n = 1; n <= 4; n++)
      measure_accept(6 + n, n, $sformatf("lone%0d_accept_pct", n));
    move_buf_base(params[P_ALIGNED_BASE_LO], params[P_ALIGNED_BASE_HI]);
    measure_accept(11, 4, "psh8_accept_pct");
    move_buf_base(params[P_SPLIT_BASE_LO], params[P_SPLIT_BASE_HI]);
    measure_accept(12, 4, "psh8_split_accept_pct");
    move_buf_base(params[P_LAST_BEAT_BASE_LO], params[P_LAST_BEAT_BASE_HI]);
    measure_accept(13, 4, "psh8_last_beat_accept_pct");
    measure_accept(14, 4, "lone4_last_beat_accept_pct");
    measure_accept(15, 2, "lone2_last_beat_accept_pct");
    move_buf_base(params[P_LAST_TWO_BASE_LO], params[P_LAST_TWO_BASE_HI]);
    measure_accept(16, 3, "lone3_last_two_accept_pct");
    // one-beat frames between split copies: one and two beats at 0xF0, one and three at 0xE0, and
    // one, one and two at 0xF0; then one, one, one and two with BUF_BASE on a 256-byte block
    move_buf_base(params[P_LAST_BEAT_BASE_LO], params[P_LAST_BEAT_BASE_HI]);
    measure_mix(17, "mix12_last_beat_accept_pct");
    move_buf_base(params[P_LAST_TWO_BASE_LO], params[P_LAST_TWO_BASE_HI]);
    measure_mix(18, "mix13_last_two_accept_pct");
    move_buf_base(params[P_LAST_BEAT_BASE_LO], params[P_LAST_BEAT_BASE_HI]);
    measure_mix(19, "mix112_last_beat_accept_pct");
    move_buf_base(params[P_ALIGNED_BASE_LO], params[P_ALIGNED_BASE_HI]);
    measure_mix(20, "mix1112_aligned_accept_pct");
    end_checks(20);
  endtask

  task automatic run_latency();
    int probe_number;
    int worst;
    int stream_worst;
    int parity;
    int kind_parities [32];
    bit ok;
    setup();
    repeat (200)
      @(posedge clk);
    probe_number = 0;
    worst = 0;
    foreach (kind_parities[i])
      kind_parities[i] = 0;
    for (int m = 0; m < u_score.msdus; m++) begin
      if (u_score.phase(m) != 1)
        continue;
      wait_quiet(40, 4000);
      if (u_score.probe(m)) begin
        parity = probe_number % 2;
        u_mac.send(m, parity, ok);
        wait_quiet(40, 4000);
        if (!u_score.probe_seen[m])
          fail($sformatf("no W beat seen for probed MSDU %0d", m));
        else begin
          kind_parities[probe_number / 2] |= 1 << (u_mac.last_cycle[m] & 1);
          $display("latency: MSDU %0d (kind %0d) last beat in cycle %0d, first W beat %0d cycles later",
                   m, probe_number / 2, u_mac.last_cycle[m], u_score.probe_latency[m]);
          if (u_score.probe_latency[m] > worst)
            worst = u_score.probe_latency[m];
        end
        probe_number++;
      end else
        u_mac.send(m, -1, ok);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 16)
      fail($sformatf("latency %0d cycles exceeds 16", worst));
    for (int k = 0; k < probe_number / 2; k++)
      if (kind_parities[k] != 3)
        fail($sformatf("segment kind %0d was measured at one slot parity only", k));
    send_phase(2);
    wait_quiet(40, 4000);
    stream_worst = 0;
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) == 2) begin
        if (!u_score.probe_seen[m])
          fail($sformatf("no W beat seen for streamed MSDU %0d", m));
        else if (u_score.probe_latency[m] > stream_worst)
          stream_worst = u_score.probe_latency[m];
      end
    $display("FIGURE stream_latency_cycles %0d", stream_worst);
    if (stream_worst > 16)
      fail($sformatf("a W beat of a merging stream came %0d cycles after its last beat", stream_worst));
    send_phase(3);
    wait_phase(3, 20000);
    end_checks(3);
  endtask

  task automatic run_merge();
    int first;
    setup();
    send_phase(1);
    send_phase(2);
    wait_phase(2, 60000);
    wait_quiet(64, 20000);
    u_apb.write(R_AGE_TICK, params[P_AGE_TICK_RUN]);
    u_apb.write(R_AGE_LIMIT, 2);
    first = -1;
    for (int m = 0; m < u_score.msdus && first < 0; m++)
      if (u_score.phase(m) == 3)
        first = m;
    send_phase(3);
    wait_phase(3, 8 * int'(params[P_AGE_TICK_RUN]) + 2000);
    if (u_score.delivered_cycle[first] - u_mac.last_cycle[first] < longint'(params[P_AGE_TICK_RUN]))
      fail($sformatf("age flush %0d cycles after the open, before a whole tick of %0d",
                     u_score.delivered_cycle[first] - u_mac.last_cycle[first], params[P_AGE_TICK_RUN]));
    u_apb.write(R_AGE_LIMIT, 0);
    send_phase(4);
    wait_phase(4, 20000);
    end_checks(4);
  endtask

  task automatic run_evict();
    setup();
    send_phase(1);
    wait_quiet(64, 20000);
    u_axi.aw_hold = 1;
    u_axi.w_hold = 1;
    u_mac.stall_cycles = 0;
    fork
      send_phase(2);
      begin
        repeat (500)
          @(posedge clk);
        $display("evict: s_axis waited %0d cycles while AW and W were held", u_mac.stall_cycles);
        if (u_mac.stall_cycles == 0)
          fail("the eviction burst never backed up to s_axis, so the command queue never filled");
        u_axi.aw_hold = 0;
        u_axi.w_hold = 0;
      end
    join
    send_phase(3);
    wait_phase(3, 40000);
    end_checks(3);
  endtask

  task automatic run_malformed();
    setup();
    send_phase(1);
    send_phase(2);
    wait_phase(2, 60000);
    end_checks(2);
  endtask

  task automatic run_buffers();
    int low;
    longint start;
    setup();
    send_phase(1);
    send_phase(2);
    wait_phase(2, 100000);
    low = 0;
    for (int q = 0; q < 4; q++)
      low += u_score.cause_count[q][9];
    $display("buffers: %0d LOW_BUFFERS flushes", low);
    if (low == 0)
      fail("no aggregate was flushed for lack of buffers");

    // slice 0 spends its last ids with every context open while the host posts none
    wait_quiet(64, 20000);
    pause_host();
    host_service();
    u_apb.write(R_AGE_LIMIT, 0);
    repeat (400)
      @(posedge clk);
    send_phase(3);
    fork
      send_phase(4);
      begin
        start = cycle;
        while (!u_score.phase_delivered(3) && cycle - start < HOLD_LIMIT)
          @(posedge clk);
        if (!u_score.phase_delivered(3))
          fail($sformatf("slice 0 still holds open aggregates %0d cycles after its lone MSDUs began to spend its last ids",
                         HOLD_LIMIT));
        else
          $display("buffers: every open aggregate flushed %0d cycles after the lone MSDUs began", cycle - start);
        host_pause = 0;
      end
    join
    send_phase(5);
    wait_phase(5, 40000);
    end_checks(5);

    run_pool(1, 6);
    run_pool(2, 9);
  endtask

  // Sends a phase. When no beat is taken for STALL_LIMIT cycles the MAC gives up, so that the run
  // can go on after a core reset.
  task automatic send_watched(input int p, output bit stalled);
    bit done;
    done = 0;
    stalled = 0;
    fork
      begin
        send_phase(p);
        done = 1;
      end
      while (!done) begin
        @(posedge clk);
        if (!stalled && u_mac.current >= 0 && cycle - last_in > STALL_LIMIT) begin
          fail($sformatf("phase %0d: no beat taken for %0d cycles, MSDU %0d waits", p, STALL_LIMIT,
                         u_mac.current));
          report_state();
          stalled = 1;
          u_mac.aborted = 1;
        end
      end
    join
  endtask

  // An epoch of few ids after a core reset: traffic in phase first, then with the host posting
  // none the lone MSDUs of phase first + 1 spend every id the block holds, and a barrier ends it.
  task automatic run_pool(input int epoch, input int first);
    bit stalled;
    int held;
    int entries;
    int low;
    longint start;
    logic [31:0] value;
    bit slverr;
    bit done;
    core_reset_pulse(32, 0);

    u_apb.try_read(R_ID, 1'b0, value, slverr, done);
    if (!done || slverr || value != ID_VALUE)
      fail($sformatf("first access after rst_n: done %0d pslverr %0d data 0x%08x", done, slverr, value));

    params[P_IDS] = params[P_EPOCH_POOL + 4 * (epoch - 1)];
    params[P_FREE_SIZE] = params[P_EPOCH_POOL + 4 * (epoch - 1) + 1];
    params[P_AGE_TICK] = params[P_EPOCH_POOL + 4 * (epoch - 1) + 2];
    params[P_AGE_LIMIT] = params[P_EPOCH_POOL + 4 * (epoch - 1) + 3];
    host_restart(epoch);
    $display("buffers: epoch %0d, %0d ids posted in a ring of %0d, AGE_TICK %0d, AGE_LIMIT %0d", epoch,
             params[P_IDS], params[P_FREE_SIZE], params[P_AGE_TICK], params[P_AGE_LIMIT]);
    start = cycle;
    send_watched(first, stalled);
    if (stalled)
      return;
    wait_phase(first, 100000);
    entries = 0;
    low = 0;
    for (int q = 0; q < 4; q++) begin
      for (int c = 0; c < 16; c++)
        entries += u_score.cause_count[q][c];
      low += u_score.cause_count[q][9];
    end
    $display("buffers: phase %0d delivered in %0d cycles, %0d completions, %0d of them LOW_BUFFERS", first,
             cycle - start, entries, low);

    // every id the block holds comes back once, the ones in other slices by being given back
    wait_quiet(64, 20000);
    pause_host();
    host_service();
    held = u_score.ids_held;
    start = cycle;
    fork
      send_phase(first + 1);
      begin
        while (u_score.ids_held != 0 && cycle - start < 2 * HOLD_LIMIT)
          @(posedge clk);
        if (u_score.ids_held != 0)
          fail($sformatf("%0d of the %0d ids the block held did not come back within %0d cycles while the host posted none",
                         u_score.ids_held, held, 2 * HOLD_LIMIT));
        else
          $display("buffers: all %0d ids the block held came back within %0d cycles", held, cycle - start);
        u_apb.read(R_FREE_CONS, value);
        if (value != 32'(free_prod))
          fail($sformatf("FREE_CONS %0d, FREE_PROD %0d with every posted id spent", value, free_prod));
        host_pause = 0;
      end
    join
    wait_phase(first + 1, 20000);
    send_phase(first + 2);
    wait_phase(first + 2, 20000);
    end_checks(first + 2);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] prod_before;
    longint start;
    setup();
    // backpressure on every channel, B late and writes applied at their B
    u_axi.aw_pct = 70;
    u_axi.w_pct = 60;
    u_axi.ar_pct = 50;
    u_axi.r_pct = 70;
    u_axi.b_pct = 60;
    u_axi.b_delay_max = 40;
    u_axi.r_delay = 12;
    u_axi.delayed_apply = 1;
    // queue 3 writes no completion while its enable is clear
    u_apb.write(R_CTRL, 32'h0000_0071);
    prod_before = u_score.ring_index[3];
    // R slows once traffic starts, until the last two phases. The fetcher then often waits for
    // the next beat of a burst, and the egress reads shift against the slices' writes so that
    // bank 1's write buffer fills both of its slots.
    u_axi.r_pct = 30;
    fork
      send_phase(1);
      begin
        repeat (1500)
          @(posedge clk);
        if (u_score.ring_index[3] != prod_before)
          fail("queue 3 wrote completions while its enable was clear");
        read_expect(R_CQ + 12'h60 + 12'h10, 32'hFFFF, prod_before, "CQ_PROD of a disabled queue");
        u_apb.write(R_CTRL, 32'h0000_00F1);
      end
    join
    wait_quiet(64, 40000);
    if (u_score.ring_index[3] == prod_before)
      fail("queue 3 had no completion to hold back while disabled");
    // a B error stops queue 1 until ERRCLR
    u_axi.berr_queue = 1;
    fork
      send_phase(2);
      begin
        start = cycle;
        while (!u_axi.berr_fired && cycle - start < 20000)
          @(posedge clk);
        if (!u_axi.berr_fired)
          fail("no write of queue 1 to answer with an error");
        else begin
          repeat (100)
            @(posedge clk);
          read_expect(R_STATUS, 32'h20, 32'h20, "B error of queue 1");
          u_apb.read(R_CQ + 12'h20 + 12'h10, prod_before);
          repeat (300)
            @(posedge clk);
          read_expect(R_CQ + 12'h20 + 12'h10, 32'hFFFF, prod_before, "queue 1 stopped by its B error");
          $display("axi: %0d writes of queue 1 started after its B error, the last %0d cycles after it",
                   u_axi.berr_later, u_axi.berr_last < 0 ? 0 : u_axi.berr_last - u_axi.berr_cycle);
          // only bursts that the writer took up to the response's cycle may follow it
          if (u_axi.berr_later > AW_PIPELINE)
            fail($sformatf("%0d writes of queue 1 started after its B error, more than the %0d that the AW pipeline holds",
                           u_axi.berr_later, AW_PIPELINE));
          u_apb.write(R_ERRCLR, 32'h20);
          u_axi.berr_cycle = -1;
          read_expect(R_STATUS, 32'h20, 32'h0, "B error cleared");
        end
      end
    join
    wait_quiet(64, 40000);
    // an R error stops the free-buffer fetcher until ERRCLR
    u_axi.rerr_armed = 1;
    fork
      send_phase(3);
      begin
        start = cycle;
        while (!u_axi.rerr_fired && cycle - start < 20000)
          @(posedge clk);
        if (!u_axi.rerr_fired)
          fail("no free-ring read to answer with an error");
        else begin
          repeat (100)
            @(posedge clk);
          read_expect(R_STATUS, 32'h100, 32'h100, "R error");
          u_apb.write(R_ERRCLR, 32'h100);
          read_expect(R_STATUS, 32'h100, 32'h0, "R error cleared");
        end
      end
    join
    wait_quiet(64, 40000);
    // queue 2 fills its 8-entry ring while the host does not consume
    u_axi.delayed_apply = 0;
    u_axi.b_delay_max = 0;
    cq_hold[2] = 1;
    fork
      send_phase(4);
      begin
        poll(R_STATUS, 32'h4000, 32'h4000, 8000, "completion ring 2 full");
        repeat (200)
          @(posedge clk);
        if (u_score.ring_index[2] != (u_score.cons_written[2] + 7) % 8)
          fail($sformatf("ring 2 holds %0d entries while full",
                         (u_score.ring_index[2] - u_score.cons_written[2] + 8) % 8));
        cq_hold[2] = 0;
      end
    join
    wait_quiet(64, 40000);
    // every slice merges while wready is held low
    u_axi.aw_pct = 100;
    u_axi.w_pct = 100;
    u_axi.b_pct = 100;
    u_axi.ar_pct = 100;
    u_axi.r_pct = 100;
    u_axi.w_hold = 1;
    fork
      send_phase(5);
      begin
        repeat (100)
          @(posedge clk);
        u_axi.w_hold = 0;
      end
    join
    send_phase(6);
    wait_phase(6, 40000);
    end_checks(6);
  endtask

  task automatic window_write(input int macro, input int address, input logic [255:0] data);
    u_apb.write(R_WIN_SEL, macro);
    u_apb.write(R_WIN_ADDR, address);
    for (int w = 0; w < 8; w++)
      u_apb.write(R_WIN_DATA + 12'(4 * w), data[32 * w +: 32]);
    u_apb.write(R_WIN_CMD, 32'h2);
    repeat (64)
      @(posedge clk);
  endtask

  task automatic window_read(input int macro, input int address, output logic [255:0] data);
    u_apb.write(R_WIN_SEL, macro);
    u_apb.write(R_WIN_ADDR, address);
    u_apb.write(R_WIN_CMD, 32'h1);
    repeat (64)
      @(posedge clk);
    for (int w = 0; w < 8; w++)
      u_apb.read(R_WIN_DATA + 12'(4 * w), data[32 * w +: 32]);
  endtask

  // WIN_CMD with both bits set writes the row and reads it straight back, so every word returns the
  // data written within the macro's width and 0 above it.
  task automatic window_write_read(input int macro, input int address, input logic [255:0] data,
                                   input logic [255:0] mask);
    logic [255:0] seen;
    u_apb.write(R_WIN_SEL, macro);
    u_apb.write(R_WIN_ADDR, address);
    for (int w = 0; w < 8; w++)
      u_apb.write(R_WIN_DATA + 12'(4 * w), data[32 * w +: 32]);
    u_apb.write(R_WIN_CMD, 32'h3);
    $display("bist: WIN_CMD write and read on macro %0d took %0d pclk cycles", macro, u_apb.last_cycles);
    for (int w = 0; w < 8; w++)
      u_apb.read(R_WIN_DATA + 12'(4 * w), seen[32 * w +: 32]);
    if (seen != (data & mask))
      fail($sformatf("window write and read of macro %0d word %0d reads %h, wrote %h", macro, address, seen,
                     data & mask));
  endtask

  // Beat n of slice q's ring sits in bank n mod 4 at row 64q + (n mod 256) / 4. The last eight beats
  // of each ring are read back, because the last write into a bank's write buffer is the one most
  // likely to be left behind there.
  task automatic check_egress(input int last_phase);
    logic [127:0] ring [4][256];
    int count [4];
    int n;
    int checked;
    logic [127:0] seen;
    count = '{0, 0, 0, 0};
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) <= last_phase)
        for (int b = 0; b < u_mac.beat_count(m); b++) begin
          ring[u_score.queue(m)][count[u_score.queue(m)] % 256] = u_mac.beats[u_mac.beat_start(m) + b][127:0];
          count[u_score.queue(m)]++;
        end
    u_apb.write(R_BIST_CTRL, 32'h2);
    checked = 0;
    for (int bank = 0; bank < 4; bank++) begin
      u_apb.write(R_WIN_SEL, bank);
      for (int q = 0; q < 4; q++)
        for (int back = 1; back <= 8; back++) begin
          n = count[q] - back;
          if (n < 0 || n % 4 != bank)
            continue;
          u_apb.write(R_WIN_ADDR, 64 * q + (n % 256) / 4);
          u_apb.write(R_WIN_CMD, 32'h1);
          for (int w = 0; w < 4; w++)
            u_apb.read(R_WIN_DATA + 12'(4 * w), seen[32 * w +: 32]);
          if (seen != ring[q][n % 256])
            fail($sformatf("egress bank %0d row %0d reads %h, beat %0d of ring %0d is %h", bank,
                           64 * q + (n % 256) / 4, seen, n, q, ring[q][n % 256]));
          checked++;
        end
    end
    u_apb.write(R_BIST_CTRL, 32'h0);
    $display("bist: %0d egress rows read back, ring lengths %0d %0d %0d %0d", checked, count[0], count[1],
             count[2], count[3]);
    if (checked < 16)
      fail($sformatf("only %0d egress rows to read back", checked));
  endtask

  // CTRL.run cleared 20 beats into the phase's long MSDU. The MSDU must still be taken whole and
  // drained before STATUS.idle, tready must then be low, and the MSDU behind it must wait. Run is
  // then set for the rest of the phase, which ends with a stop between MSDUs.
  task automatic stop_inside(input int p);
    int target;
    int behind;
    int stop_beat;
    longint start;
    longint idle_cycle;
    logic [31:0] status;
    target = -1;
    for (int m = 0; m < u_score.msdus; m++)
      if (u_score.phase(m) == p && u_mac.beat_count(m) > 100)
        target = m;
    behind = target + 1;
    if (target < 0 || behind >= u_score.msdus || u_score.phase(behind) != p) begin
      fail($sformatf("phase %0d has no long MSDU with another behind it to stop inside", p));
      return;
    end
    while (!(u_mac.current == target && u_mac.current_beat >= 20) && !u_mac.sent[target])
      @(posedge clk);
    u_apb.write(R_CTRL, 32'h0000_00F0);
    stop_beat = u_mac.current_beat;
    if (u_mac.sent[target]) begin
      fail($sformatf("MSDU %0d was whole before CTRL.run was cleared, so the stop was not inside it", target));
      return;
    end
    start = cycle;
    idle_cycle = -1;
    while (idle_cycle < 0 && cycle - start <= STOP_LIMIT) begin
      u_apb.read(R_STATUS, status);
      if (status[0])
        idle_cycle = cycle;
      else
        repeat (16)
          @(posedge clk);
    end
    $display("bist: CTRL.run cleared, the write complete at beat %0d of MSDU %0d (%0d beats), MSDU %s, STATUS.idle %s",
             stop_beat, target, u_mac.beat_count(target),
             u_mac.sent[target] ? $sformatf("whole %0d cycles later", u_mac.last_cycle[target] - start) : "not whole",
             idle_cycle < 0 ? "not reached" : $sformatf("%0d cycles later", idle_cycle - start));
    if (idle_cycle < 0) begin
      fail($sformatf("STATUS.idle not reached %0d cycles after CTRL.run was cleared at beat %0d of MSDU %0d",
                     STOP_LIMIT, stop_beat, target));
      report_state();
    end else if (!u_mac.sent[target])
      fail($sformatf("STATUS.idle with MSDU %0d at beat %0d of %0d", target, u_mac.current_beat,
                     u_mac.beat_count(target)));
    else if (!u_score.delivered[target])
      fail($sformatf("STATUS.idle before MSDU %0d was delivered", target));
    else if (s_axis_tready)
      fail("s_axis_tready high after the stop while CTRL.run is clear");
    if (u_mac.first_cycle[behind] != 0)
      fail($sformatf("MSDU %0d, behind the stopped one, was taken while CTRL.run was clear", behind));
    u_apb.write(R_CTRL, 32'h0000_00F1);
    while (!u_mac.sent[behind])
      @(posedge clk);
    u_apb.write(R_CTRL, 32'h0000_00F0);
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle after the rest of the phase");
  endtask

  task automatic run_bist();
    logic [31:0] value;
    longint start;
    logic [255:0] data;
    logic [255:0] seen;
    logic [255:0] mask;
    logic [255:0] key;
    logic [63:0] state;
    bit slverr;
    bit done;
    int macros [5];
    int widths [5];
    int addresses [5];
    setup();
    // refused while traffic runs
    fork
      send_phase(1);
      begin
        repeat (300)
          @(posedge clk);
        u_apb.try_write(R_BIST_CTRL, 32'h1, 4'hF, 1'b0, slverr, done);
        if (!done || !slverr)
          fail("BIST start during traffic was not refused with pslverr");
        u_apb.try_write(R_BIST_CTRL, 32'h2, 4'hF, 1'b0, slverr, done);
        if (!done || !slverr)
          fail("window enable during traffic was not refused with pslverr");
        read_expect(R_BIST_STATUS, 32'h1, 32'h0, "BIST must not run after a refused start");
      end
    join
    send_phase(2);
    wait_phase(2, 40000);
    // stop inside an MSDU, read the egress rings back, test every macro, then use the window. The
    // host stays out of the way so that the CTRL write finds the APB free and lands inside the MSDU.
    host_pause = 1;
    wait (!host_serving);
    fork
      send_phase(3);
      stop_inside(3);
    join
    host_pause = 0;
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle before BIST");
    check_egress(3);
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle after the egress read-back");
    start = cycle;
    u_apb.write(R_BIST_CTRL, 32'h1);
    poll(R_BIST_STATUS, 32'h2, 32'h2, 60000, "BIST done");
    $display("bist: top and slices done %0d cycles after the start", cycle - start);
    if (cycle - start > MARCH_OPS * TOP_WORDS + BIST_SLACK)
      fail($sformatf("BIST took %0d cycles for %0d words", cycle - start, TOP_WORDS));
    read_expect(R_BIST_STATUS, 32'h1FFF_F005, 32'h0, "BIST passes with an empty fail mask");
    read_expect(R_STATUS, 32'h0007_0000, 32'h0002_0000, "STATUS shows BIST done without fail");
    for (int k = 0; k < 4; k++)
      read_expect(R_SLICE + 12'(256 * k) + 12'h4, 32'h3F, 32'h02, $sformatf("slice %0d BIST status", k));
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle after BIST");

    // slice 0 alone, timed against its own words
    start = cycle;
    u_apb.write(R_SLICE + 12'h0, 32'h1);
    poll(R_SLICE + 12'h4, 32'h2, 32'h2, 20000, "slice 0 BIST done");
    $display("bist: slice 0 done %0d cycles after the start", cycle - start);
    if (cycle - start > MARCH_OPS * SLICE_WORDS + BIST_SLACK)
      fail($sformatf("slice 0 BIST took %0d cycles for %0d words", cycle - start, SLICE_WORDS));
    read_expect(R_SLICE + 12'h4, 32'h3F, 32'h02, "slice 0 BIST status after its own run");
    poll(R_STATUS, 32'h1, 32'h1, 4000, "STATUS.idle after the slice BIST");
    u_apb.write(R_BIST_CTRL, 32'h2);
    macros = '{0, 3, 4, 5 + 3 * 2 + 1, 5 + 3 * 3 + 2};
    widths = '{128, 128, 64, 256, 64};
    addresses = '{17, 255, 200, 63, 127};
    for (int i = 0; i < 5; i++) begin
      for (int w = 0; w < 8; w++)
        data[32 * w +: 32] = 32'h5A00_0000 + 32'(i * 256 + w * 17) ^ 32'h00C3_3C96;
      mask = widths[i] == 256 ? '1 : (256'(1) << widths[i]) - 1;
      window_write(macros[i], addresses[i], data);
      window_write(macros[i], (addresses[i] + 1) % 64, ~data);
      window_read(macros[i], addresses[i], seen);
      if ((seen & mask) != (data & mask))
        fail($sformatf("window macro %0d word %0d reads %h, wrote %h", macros[i], addresses[i], seen & mask, data & mask));
      window_write_read(macros[i], (addresses[i] + 2) % 64, {data[127:0], data[255:128]} ^ 256'h3C, mask);
    end
    // The window writes a live-looking context for the flow left open before the test, so a valid
    // bit that leaving the window fails to clear shows up as a merge into buffer 7.
    key = '0;
    key[31:0] = params[P_BIST_FLOW + 1];
    key[130:128] = params[P_BIST_FLOW + 4][2:0];
    key[147:132] = params[P_BIST_FLOW + 2][15:0];
    key[163:148] = params[P_BIST_FLOW + 3][15:0];
    key[195:164] = params[P_BIST_FLOW + 5];
    key[227:196] = params[P_BIST_FLOW + 6];
    key[243:228] = params[P_BIST_FLOW + 7][15:0];
    state = '0;
    state[31:16] = 16'd100;
    state[47:32] = 16'd7;
    state[63:52] = 12'd100;
    window_write(5 + 3 + 0, (params[P_BIST_FLOW] >> 2) & 63, key);
    window_write(5 + 3 + 1, (params[P_BIST_FLOW] >> 2) & 63, key);
    window_write(5 + 3 + 2, ((params[P_BIST_FLOW] >> 2) & 63) * 2, {192'h0, state});
    window_write(5 + 3 + 2, ((params[P_BIST_FLOW] >> 2) & 63) * 2 + 1, {192'h0, state});
    u_apb.write(R_BIST_CTRL, 32'h0);
    u_apb.write(R_CTRL, 32'h0000_00F1);
    send_phase(4);
    send_phase(5);
    wait_phase(5, 40000);
    end_checks(5);
  endtask

  // every programmed register reads back, with byte enables, reserved space and read-only fields
  task automatic check_registers(input int age_tick);
    logic [31:0] value;
    logic [11:0] address;
    bit slverr;
    bit done;
    read_expect(R_CTRL, 32'hF1, 32'hF1, "CTRL");
    read_expect(R_BUF_BASE_LO, 32'hFFFF_FFF0, params[P_BUF_BASE_LO], "BUF_BASE_LO");
    read_expect(R_BUF_BASE_HI, 32'hFF, params[P_BUF_BASE_HI], "BUF_BASE_HI");
    read_expect(R_FREE_BASE_LO, 32'hFFFF_FFF0, params[P_FREE_BASE_LO], "FREE_BASE_LO");
    read_expect(R_FREE_BASE_HI, 32'hFF, params[P_FREE_BASE_HI], "FREE_BASE_HI");
    read_expect(R_FREE_SIZE, 32'hFFFF, params[P_FREE_SIZE], "FREE_SIZE");
    read_expect(R_AGE_LIMIT, 32'hF, params[P_AGE_LIMIT], "AGE_LIMIT");
    for (int q = 0; q < 4; q++) begin
      read_expect(R_CQ + 12'(32 * q), 32'hFFFF_FFF0, cq_base(q) & 64'hFFFF_FFFF, $sformatf("CQ_BASE_LO %0d", q));
      read_expect(R_CQ + 12'(32 * q) + 12'h4, 32'hFF, cq_base(q) >> 32, $sformatf("CQ_BASE_HI %0d", q));
      read_expect(R_CQ + 12'(32 * q) + 12'h8, 32'hFFFF, params[P_CQ_SIZE + q], $sformatf("CQ_SIZE %0d", q));
    end
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 5; w++)
        read_expect(R_LADDR + 12'(32 * i + 4 * w), w == 4 ? 32'h3 : 32'hFFFF_FFFF, params[P_LADDR + 5 * i + w],
                    $sformatf("LADDR %0d word %0d", i, w));
    for (int k = 0; k < 4; k++) begin
      read_expect(R_SLICE + 12'(256 * k) + 12'h8, 32'hFF_FFFF, age_tick, $sformatf("slice %0d AGE_TICK", k));
      read_expect(R_SLICE + 12'(256 * k) + 12'hC, 32'hF, params[P_AGE_LIMIT], $sformatf("slice %0d AGE_LIMIT", k));
    end
    u_apb.try_write(R_AGE_TICK, 32'h00AB_CDEF, 4'b0001, 1'b0, slverr, done);
    if (!done || slverr)
      fail("AGE_TICK write with one byte enabled failed");
    read_expect(R_AGE_TICK, 32'hFF_FFFF, (age_tick & 32'hFF_FF00) | 32'hEF, "AGE_TICK after a write of byte 0 alone");
    // byte enables on whole 32-bit words, at the top and forwarded to each slice
    for (int k = 0; k <= 4; k++) begin
      address = k == 4 ? R_WIN_DATA + 12'h4 : R_SLICE + 12'(256 * k) + 12'h20 + 12'(4 * k);
      value = 32'hC3A5_5A3C ^ 32'(k * 32'h0101_0101);
      u_apb.write(address, value);
      read_expect(address, 32'hFFFF_FFFF, value, $sformatf("word 0x%03x after a whole write", address));
      for (int strb = 1; strb < 16; strb++) begin
        u_apb.try_write(address, ~value, 4'(strb), 1'b0, slverr, done);
        if (!done || slverr)
          fail($sformatf("write of 0x%03x with strobes %04b failed", address, strb));
        for (int b = 0; b < 4; b++)
          if (strb[b])
            value[8 * b +: 8] = ~value[8 * b +: 8];
        read_expect(address, 32'hFFFF_FFFF, value, $sformatf("word 0x%03x after a write with strobes %04b",
                                                              address, 4'(strb)));
      end
    end
    u_apb.try_read(12'h050, 1'b0, value, slverr, done);
    if (!done || slverr || value != 0)
      fail($sformatf("reserved address 0x050: done %0d pslverr %0d data 0x%08x", done, slverr, value));
    u_apb.try_write(12'h050, 32'hFFFF_FFFF, 4'hF, 1'b0, slverr, done);
    if (!done || slverr)
      fail("write to a reserved address answered with an error");
    u_apb.try_write(R_ID, 32'h0, 4'hF, 1'b0, slverr, done);
    read_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit slverr;
    bit done;
    setup();
    fork
      for (int p = 1; p <= 5; p++)
        send_phase(p);
      for (int k = 0; k < 4; k++) begin
        repeat (400)
          @(posedge clk);
        pause_host();
        @(posedge pclk);
        #1.0;
        presetn = 1'b0;
        repeat (4)
          @(posedge pclk);
        @(posedge clk);
        #(period_ns * k / 4.0);
        presetn = 1'b1;
        for (int access = 0; access < 2; access++)
          if ((access + k) % 2 == 0) begin
            u_apb.try_read(R_ID, access == 0, value, slverr, done);
            if (!done || slverr || value != ID_VALUE)
              fail($sformatf("read %0d after presetn (phase %0d/4): done %0d pslverr %0d data 0x%08x",
                             access, k, done, slverr, value));
          end else begin
            u_apb.try_write(R_AGE_TICK, 300 + k, 4'hF, access == 0, slverr, done);
            if (!done || slverr)
              fail($sformatf("write %0d after presetn (phase %0d/4): done %0d pslverr %0d", access, k, done, slverr));
          end
        read_expect(R_AGE_TICK, 32'hFF_FFFF, 300 + k, "write in the first cycle after presetn");
        read_expect(R_CQ + 12'h8, 32'hFFFF, params[P_CQ_SIZE], "CQ_SIZE kept through presetn");
        read_expect(R_LADDR + 12'h10, 32'h3, params[P_LADDR + 4], "LADDR kept through presetn");
        host_pause = 0;
      end
    join
    check_registers(300 + 3);
    send_phase(6);
    wait_phase(6, 40000);
    end_checks(6);
    // an access while the core is in reset completes with pslverr and has no effect
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk);
    u_apb.try_read(R_ID, 1'b0, value, slverr, done);
    if (!done || !slverr || value != 0)
      fail($sformatf("read during rst_n: done %0d pslverr %0d data 0x%08x", done, slverr, value));
    u_apb.try_write(R_AGE_TICK, 32'h55, 4'hF, 1'b0, slverr, done);
    if (!done || !slverr)
      fail($sformatf("write during rst_n: done %0d pslverr %0d", done, slverr));
    repeat (32)
      @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (16)
      @(posedge clk);
    read_expect(R_AGE_TICK, 32'hFF_FFFF, 1024, "AGE_TICK after a write during rst_n");
  endtask

  // first access in the first pclk cycle after each release, at RELEASE_PHASES phases of pclk
  task automatic first_access_sweep();
    logic [31:0] value;
    bit slverr;
    bit done;
    bit both;
    string released;
    real phase;
    int cycles;
    int shortest;
    int longest;
    int clean;
    int straddle_outcomes [2];
    clean = 0;
    shortest = 1000;
    longest = 0;
    straddle_outcomes = '{0, 0};
    for (int step = 0; step < 2 * RELEASE_PHASES; step++) begin
      both = step % 2 == 1;
      released = both ? "rst_n and presetn" : "rst_n alone";
      phase = 0.1 + 4.8 * (step / 2) / (RELEASE_PHASES - 1);
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
      if (both)
        presetn = 1'b0;
      else begin
        repeat (3)
          @(posedge pclk);
        u_apb.try_write(R_AGE_TICK, 800 + step, 4'hF, 1'b0, slverr, done);
        if (!done || !slverr || u_apb.last_cycles != CORE_DOWN_WAIT + 2)
          fail($sformatf("write during rst_n (step %0d): done %0d pslverr %0d in %0d pclk cycles, expected %0d",
                         step, done, slverr, u_apb.last_cycles, CORE_DOWN_WAIT + 2));
      end
      repeat (32 + step % 7)
        @(posedge clk);
      @(posedge pclk);
      #(phase);
      rst_n = 1'b1;
      presetn = 1'b1;
      // a setup phase driven before the falling edge would meet penable before any rising edge
      if (phase < 2.5) begin
        @(negedge pclk);
        #0.1;
      end
      u_apb.try_read(R_ID, 1'b1, value, slverr, done);
      cycles = u_apb.last_cycles;
      shortest = cycles < shortest ? cycles : shortest;
      longest = cycles > longest ? cycles : longest;
      if (!done || slverr || value != ID_VALUE)
        fail($sformatf("first access after %s released %0.3f ns after a pclk edge: done %0d pslverr %0d data 0x%08x in %0d pclk cycles",
                       released, phase, done, slverr, value, cycles));
      else
        clean++;
      read_expect(R_AGE_TICK, 32'hFF_FFFF, 1024, "AGE_TICK after a write during rst_n");
    end

    // writes that start up to eight pclk cycles before the release either wait and fail with no
    // effect or complete and take effect
    for (int lead = 1; lead <= 8; lead++) begin
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
      repeat (40)
        @(posedge clk);
      @(negedge pclk);
      #0.1;
      fork
        u_apb.try_write(R_AGE_TICK, 900 + lead, 4'hF, 1'b1, slverr, done);
        begin
          repeat (lead)
            @(posedge pclk);
          #(0.6 * lead);
          rst_n = 1'b1;
        end
      join
      cycles = u_apb.last_cycles;
      u_apb.read(R_AGE_TICK, value);
      if (!done || (slverr && (cycles != CORE_DOWN_WAIT + 2 || value != 1024)) || (!slverr && value != 900 + lead))
        fail($sformatf("write started %0d pclk cycles before the release of rst_n: done %0d pslverr %0d in %0d pclk cycles, AGE_TICK %0d after",
                       lead, done, slverr, cycles, value));
      else
        straddle_outcomes[slverr]++;
    end
    $display("core_reset: %0d of %0d first accesses after a release read ID, in %0d to %0d pclk cycles; writes across the release: %0d completed, %0d ended with pslverr",
             clean, 2 * RELEASE_PHASES, shortest, longest, straddle_outcomes[0], straddle_outcomes[1]);
    if (straddle_outcomes[0] == 0 || straddle_outcomes[1] == 0)
      fail("writes across the release of rst_n did not show both outcomes");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit slverr;
    bit done;
    int long_msdu;
    setup();
    long_msdu = -1;
    for (int m = 0; m < u_score.msdus && long_msdu < 0; m++)
      if (u_score.phase(m) == 1 && u_mac.beat_count(m) > 80)
        long_msdu = m;
    // rst_n alone in the middle of an MSDU, with the MAC reset too
    fork
      send_phase(1);
      begin
        while (!(u_mac.current == long_msdu && u_mac.current_beat >= 40))
          @(posedge clk);
        core_reset_pulse(40, 0);
      end
    join
    u_axi.clear_all();
    u_score.reset_host();
    u_score.epoch = 1;
    u_apb.try_read(R_ID, 1'b1, value, slverr, done);
    if (!done || slverr || value != ID_VALUE)
      fail($sformatf("first access right after rst_n: done %0d pslverr %0d data 0x%08x", done, slverr, value));
    bist_status_after_reset("in the middle of an MSDU");
    setup();
    send_phase(2);
    wait_phase(2, 40000);
    wait_quiet(64, 20000);
    // rst_n in each clk cycle of an APB write
    pause_host();
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          u_apb.try_write(R_AGE_TICK, 500 + offset, 4'hF, 1'b0, slverr, done);
          if (!done)
            fail($sformatf("APB write abandoned by rst_n at offset %0d", offset));
        end
        begin
          while (!apb_psel)
            @(posedge clk);
          repeat (offset)
            @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          repeat (32)
            @(posedge clk);
          #0.2;
          rst_n = 1'b1;
        end
      join
      repeat (8)
        @(posedge clk);
      u_apb.try_read(R_ID, 1'b0, value, slverr, done);
      if (!done || slverr || value != ID_VALUE)
        fail($sformatf("first access after rst_n at APB offset %0d: done %0d pslverr %0d data 0x%08x", offset,
                       done, slverr, value));
      u_apb.read(R_AGE_TICK, value);
      if (value != 1024 && value != 500 + offset)
        fail($sformatf("AGE_TICK 0x%08x after rst_n at APB offset %0d", value, offset));
    end
    // presetn in each clk cycle of an APB write
    for (int offset = 0; offset < 8; offset++) begin
      u_apb.write(R_AGE_TICK, 700);
      fork
        u_apb.try_write(R_AGE_TICK, 600 + offset, 4'hF, 1'b0, slverr, done);
        begin
          while (!apb_psel)
            @(posedge clk);
          repeat (offset)
            @(posedge clk);
          #0.2;
          presetn = 1'b0;
          repeat (4)
            @(posedge pclk);
          #0.3;
          presetn = 1'b1;
        end
      join
      u_apb.try_read(R_ID, 1'b1, value, slverr, done);
      if (!done || slverr || value != ID_VALUE)
        fail($sformatf("no clean access after presetn at APB offset %0d", offset));
      u_apb.read(R_AGE_TICK, value);
      if (value != 700 && value != 600 + offset)
        fail($sformatf("AGE_TICK 0x%08x after presetn at APB offset %0d", value, offset));
    end
    first_access_sweep();
    host_restart(2);
    // both resets at minimum length in mid-traffic
    fork
      send_phase(3);
      begin
        repeat (300)
          @(posedge clk);
        core_reset_pulse(32, 1);
      end
    join
    bist_status_after_reset("and presetn in mid-traffic");
    host_restart(3);
    send_phase(4);
    wait_phase(4, 40000);
    end_checks(4);
  endtask

  task automatic run_random();
    setup();
    if (seed == 1) begin
      u_axi.aw_pct = 80;
      u_axi.w_pct = 75;
      u_axi.b_delay_max = 20;
      u_axi.ar_pct = 60;
      u_axi.r_pct = 80;
    end else begin
      u_axi.aw_pct = 60;
      u_axi.w_pct = 50;
      u_axi.b_pct = 70;
      u_axi.b_delay_max = 40;
      u_axi.r_delay = 10;
      u_axi.delayed_apply = 1;
    end
    send_phase(1);
    send_phase(2);
    wait_phase(2, 80000);
    end_checks(2);
  endtask

  // test=egress: the four slices' rings fill while W is held and then slow, while the egress block
  // alone takes beats from up to four slices at once (tb/gro_tb_inside.sv, compiled by make bench
  // only). The egress pick monitor must see ties at every skid level decided after a known last
  // winner, or the round robin went unchecked.
  task automatic run_egress();
    setup();
    u_axi.w_hold = 1;
    fork
      send_phase(1);
      begin
        repeat (1500)
          @(posedge clk);
        u_axi.w_hold = 0;
        u_axi.w_pct = 40;
      end
    join
    u_axi.w_pct = 100;
    send_phase(2);
    wait_phase(2, 60000);
    end_checks(2);
    while (!egress_unit_done && cycle < 100000)
      @(posedge clk);
    if (!egress_unit_done)
      fail("the egress block alone did not run; tb/gro_tb_inside.sv binds it, and make bench compiles that file");
    $display("egress: %0d beats through the egress block alone; ties decided after a known last winner at skid levels 0, 1, 2: %0d %0d %0d",
             egress_unit_beats, pick_ordered[0], pick_ordered[1], pick_ordered[2]);
    for (int level = 0; level < 3; level++)
      if (pick_ordered[level] == 0)
        fail($sformatf("no tie at skid level %0d was decided after a known last winner", level));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_name = test == "random" ? $sformatf("random%0d", seed) : test;
    case_path = {case_dir, "/", case_name};
    $readmemh({case_path, ".param.hex"}, params);
    u_mac.load(case_path, int'(params[P_MSDUS]), 32'(seed) * 32'h9E37_79B9);
    u_score.load(case_path, int'(params[P_MSDUS]), int'(params[P_STREAMS]), int'(params[P_ENTRIES]),
                 params[P_EXACT][0]);
    if (params[P_BEATS] == 0 || params[P_MSDUS] == 0) begin
      fail($sformatf("case %s has no stimulus", case_path));
      finish();
    end
    if (params[P_BEATS] > u_mac.MAX_BEATS || params[P_MSDUS] > u_mac.MAX_MSDUS) begin
      fail($sformatf("case %s has %0d beats and %0d MSDUs, more than the bench holds", case_path,
                     params[P_BEATS], params[P_MSDUS]));
      finish();
    end
    u_axi.random_state = 32'(seed) * 32'h85EB_CA6B + 32'h1;
    $display("run %s: case %s, %0d MSDUs, %0d beats, %s scoring", test, case_name, params[P_MSDUS],
             params[P_BEATS], params[P_EXACT][0] ? "exact and invariant" : "invariant");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (40)
      @(posedge clk);
    #0.2;
    presetn = 1'b1;
    repeat (3)
      @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);
    u_mac.reset_seen = 0;
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "merge": run_merge();
      "evict": run_evict();
      "malformed": run_malformed();
      "buffers": run_buffers();
      "axi": run_axi();
      "bist": run_bist();
      "apb_reset": run_apb_reset();
      "core_reset": run_core_reset();
      "random": run_random();
      "egress": run_egress();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
