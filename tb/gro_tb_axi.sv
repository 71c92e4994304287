`timescale 1ns/1ps

module gro_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // host memory map
  longint unsigned buf_base = 0;
  longint unsigned free_base = 0;
  int free_size = 0;
  longint unsigned cq_base [4];
  int cq_size [4];

  // channel behaviour
  int aw_pct = 100;
  int w_pct = 100;
  int ar_pct = 100;
  int r_pct = 100;
  int b_pct = 100;
  int b_delay_max = 0;
  int r_delay = 4;
  bit aw_hold = 0;
  bit w_hold = 0;
  bit delayed_apply = 0;
  int berr_queue = -1;
  bit berr_fired = 0;
  // writes of the failed queue that start after its error response, until ERRCLR
  longint berr_cycle = -1;
  int berr_id = -1;
  int berr_later = 0;
  longint berr_last = -1;
  bit rerr_armed = 0;
  bit rerr_fired = 0;
  int unsigned random_state = 32'h9E37_79B9;

  // statistics
  longint last_activity = 0;
  int writes = 0;
  int w_beats = 0;
  int reads = 0;

  logic [7:0] mem [longint unsigned];
  int write_count [longint unsigned];

  typedef struct {
    longint unsigned addr;
    int beats;
    int done;
    int id;
    int region;
    int buffer;
    longint issued;
    int number;
  } write_t;

  typedef struct {
    int number;
    int id;
    longint due;
    logic [1:0] resp;
  } bresp_t;

  typedef struct {
    int number;
    longint unsigned addr;
    logic [127:0] data;
    logic [15:0] strb;
    logic last;
  } beat_t;

  typedef struct {
    longint unsigned addr;
    int beats;
    int id;
    longint due;
  } read_t;

  write_t aws [$];
  beat_t wbeats [$];
  bresp_t bs [$];
  beat_t held [$];
  write_t done_writes [$];
  read_t ars [$];
  int write_number = 0;

  // per buffer tracking
  int pending [int];
  longint last_b [int];
  int max_offset [int];
  int owner_queue [int];

  // valid held while not ready
  bit aw_wait = 0;
  logic [56:0] aw_seen;
  longint aw_rise = 0;
  bit w_wait = 0;
  logic [144:0] w_seen;
  bit ar_wait = 0;
  logic [56:0] ar_seen;
  int r_beat = 0;
  bit r_offered = 0;

  localparam int REGION_NONE = -1;
  localparam int REGION_BUFFER = 4;
  localparam int REGION_FREE = 5;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int q = 0; q < 4; q++) begin
      cq_base[q] = 0;
      cq_size[q] = 0;
    end
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int pct);
    return (random_next() % 100) < pct;
  endfunction

  // host side

  function automatic logic [7:0] read8(longint unsigned addr);
    if (mem.exists(addr))
      return mem[addr];
    return 8'h00;
  endfunction

  function automatic bit written(longint unsigned addr);
    return mem.exists(addr);
  endfunction

  function automatic void write8(longint unsigned addr, logic [7:0] value);
    mem[addr] = value;
  endfunction

  function automatic void clear_buffer(int id);
    longint unsigned base;
    base = buf_base + 64'(id) * 65536;
    if (max_offset.exists(id)) begin
      for (int i = 0; i <= max_offset[id]; i++) begin
        if (mem.exists(base + 64'(i)))
          mem.delete(base + 64'(i));
        if (write_count.exists(base + 64'(i)))
          write_count.delete(base + 64'(i));
      end
      max_offset.delete(id);
    end
    if (owner_queue.exists(id))
      owner_queue.delete(id);
  endfunction

  function automatic void clear_all();
    mem.delete();
    write_count.delete();
    pending.delete();
    last_b.delete();
    max_offset.delete();
    owner_queue.delete();
  endfunction

  function automatic int writes_to(longint unsigned addr);
    return write_count.exists(addr) ? write_count[addr] : 0;
  endfunction

  function automatic int buffer_max(int id);
    return max_offset.exists(id) ? max_offset[id] : -1;
  endfunction

  function automatic int buffer_queue(int id);
    return owner_queue.exists(id) ? owner_queue[id] : -1;
  endfunction

  function automatic int region_of(longint unsigned addr, output int buffer, output int offset);
    buffer = -1;
    offset = 0;
    for (int q = 0; q < 4; q++)
      if (cq_size[q] != 0 && addr >= cq_base[q] && addr < cq_base[q] + 64'(cq_size[q]) * 16) begin
        offset = int'(addr - cq_base[q]);
        return q;
      end
    if (free_size != 0 && addr >= free_base && addr < free_base + 64'(free_size) * 2) begin
      offset = int'(addr - free_base);
      return REGION_FREE;
    end
    if (addr >= buf_base && addr < buf_base + 64'h1_0000_0000) begin
      buffer = int'((addr - buf_base) >> 16);
      offset = int'((addr - buf_base) & 64'hFFFF);
      return REGION_BUFFER;
    end
    return REGION_NONE;
  endfunction

  // design side

  function automatic void accept_aw();
    write_t w;
    longint unsigned first;
    longint unsigned last;
    int buffer;
    int offset;
    int last_buffer;
    int last_offset;
    int region;
    int last_region;
    w.addr = awaddr;
    w.beats = int'(awlen) + 1;
    w.done = 0;
    w.id = int'(awid);
    w.issued = aw_rise;
    w.number = write_number++;
    if (berr_cycle >= 0 && w.id == berr_id) begin
      berr_later++;
      berr_last = cycle;
    end
    if (awsize != 3'b100)
      gro_tb.fail($sformatf("AW addr 0x%010x awsize %0d, not 16 bytes", awaddr, awsize));
    if (awburst != 2'b01)
      gro_tb.fail($sformatf("AW addr 0x%010x awburst %0d, not INCR", awaddr, awburst));
    if (awid[3:2] != 2'b00)
      gro_tb.fail($sformatf("AW addr 0x%010x awid %0d outside the queue IDs", awaddr, awid));
    first = awaddr;
    last = {awaddr[39:4], 4'h0} + 64'(w.beats) * 16 - 1;
    if ((first >> 12) != (last >> 12))
      gro_tb.fail($sformatf("AW addr 0x%010x len %0d crosses a 4 KB boundary", awaddr, awlen));
    region = region_of(first, buffer, offset);
    last_region = region_of(last, last_buffer, last_offset);
    if (region == REGION_NONE || region == REGION_FREE)
      gro_tb.fail($sformatf("AW addr 0x%010x len %0d is outside every writable host region", awaddr, awlen));
    else if (last_region != region || last_buffer != buffer)
      gro_tb.fail($sformatf("AW addr 0x%010x len %0d runs past its host region", awaddr, awlen));
    if (region >= 0 && region < 4 && int'(awid) != region)
      gro_tb.fail($sformatf("AW to completion ring %0d carries awid %0d", region, awid));
    w.region = region;
    w.buffer = buffer;
    if (region == REGION_BUFFER) begin
      if (!gro_tb.u_score.buffer_owned(buffer))
        gro_tb.fail($sformatf("AW addr 0x%010x writes buffer %0d, which the design does not hold", awaddr, buffer));
      if (owner_queue.exists(buffer) && owner_queue[buffer] != int'(awid))
        gro_tb.fail($sformatf("buffer %0d written with awid %0d and %0d", buffer, owner_queue[buffer], awid));
      owner_queue[buffer] = int'(awid);
      pending[buffer] = (pending.exists(buffer) ? pending[buffer] : 0) + 1;
    end
    aws.push_back(w);
    writes++;
  endfunction

  function automatic void apply(beat_t beat, write_t w);
    int buffer;
    int offset;
    int region;
    logic [127:0] entry;
    for (int i = 0; i < 16; i++)
      if (beat.strb[i]) begin
        region = region_of(beat.addr + 64'(i), buffer, offset);
        mem[beat.addr + 64'(i)] = beat.data[8*i +: 8];
        if (region == REGION_BUFFER) begin
          if (!max_offset.exists(buffer) || offset > max_offset[buffer])
            max_offset[buffer] = offset;
          write_count[beat.addr + 64'(i)] = writes_to(beat.addr + 64'(i)) + 1;
        end
      end
    if (w.region >= 0 && w.region < 4) begin
      for (int i = 0; i < 16; i++)
        entry[8*i +: 8] = read8(beat.addr + 64'(i));
      gro_tb.u_score.completion(w.region, int'((beat.addr - cq_base[w.region]) >> 4), entry, w.issued);
    end
  endfunction

  function automatic void take_beats();
    beat_t beat;
    longint unsigned base;
    while (aws.size() != 0 && wbeats.size() != 0) begin
      beat = wbeats.pop_front();
      base = {aws[0].addr[39:4], 4'h0} + 64'(aws[0].done) * 16;
      beat.addr = base;
      beat.number = aws[0].number;
      if (aws[0].done == 0)
        for (int i = 0; i < 16; i++)
          if (beat.strb[i] && 64'(i) < (aws[0].addr & 64'hF))
            gro_tb.fail($sformatf("W strobe below the start address 0x%010x", aws[0].addr));
      if (aws[0].region >= 0 && aws[0].region < 4 && beat.strb != 16'hFFFF)
        gro_tb.fail($sformatf("completion entry write with wstrb 0x%04x", beat.strb));
      if (beat.strb == 16'h0000)
        gro_tb.fail($sformatf("W beat with no strobe at 0x%010x", base));
      if (beat.last != (aws[0].done == aws[0].beats - 1))
        gro_tb.fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst at 0x%010x", beat.last,
                              aws[0].done + 1, aws[0].beats, aws[0].addr));
      if (aws[0].region == REGION_BUFFER)
        gro_tb.u_score.w_beat(aws[0].buffer, int'((base - buf_base) & 64'hFFFF), beat.strb, cycle + 1);
      aws[0].done++;
      if (delayed_apply)
        held.push_back(beat);
      else
        apply(beat, aws[0]);
      if (aws[0].done == aws[0].beats) begin
        done_writes.push_back(aws[0]);
        bs.push_back('{number: aws[0].number, id: aws[0].id,
                       due: cycle + 2 + (b_delay_max > 0 ? longint'(random_next() % b_delay_max) : 0),
                       resp: 2'b00});
        if (berr_queue == aws[0].id) begin
          bs[$].resp = 2'b10;
          berr_queue = -1;
          berr_fired = 1;
        end
        void'(aws.pop_front());
      end
    end
  endfunction

  function automatic void finish_b();
    bresp_t b;
    write_t w;
    b = bs.pop_front();
    w = done_writes.pop_front();
    if (b.resp[1]) begin
      berr_cycle = cycle;
      berr_id = w.id;
      berr_later = 0;
      berr_last = -1;
    end
    if (w.number != b.number)
      gro_tb.fail("memory model lost the order of its own B responses");
    while (held.size() != 0 && held[0].number == b.number)
      apply(held.pop_front(), w);
    if (w.region == REGION_BUFFER) begin
      pending[w.buffer] = pending[w.buffer] - 1;
      last_b[w.buffer] = cycle + 1;
    end
  endfunction

  // the completion of a buffer may only be issued after every write to it has its B
  function automatic void check_complete(int buffer, longint issued);
    if (pending.exists(buffer) && pending[buffer] != 0)
      gro_tb.fail($sformatf("completion for buffer %0d issued with %0d writes to it still without B",
                            buffer, pending[buffer]));
    else if (last_b.exists(buffer) && last_b[buffer] >= issued)
      gro_tb.fail($sformatf("completion for buffer %0d issued in cycle %0d, not after the B of cycle %0d",
                            buffer, issued, last_b[buffer]));
  endfunction

  function automatic void accept_ar();
    read_t r;
    int buffer;
    int offset;
    longint unsigned last;
    r.addr = araddr;
    r.beats = int'(arlen) + 1;
    r.id = int'(arid);
    r.due = cycle + 1 + longint'(r_delay);
    last = {araddr[39:4], 4'h0} + 64'(r.beats) * 16 - 1;
    if (arid != 4'b0100)
      gro_tb.fail($sformatf("AR addr 0x%010x arid %0d, not 4", araddr, arid));
    if (arsize != 3'b100)
      gro_tb.fail($sformatf("AR addr 0x%010x arsize %0d, not 16 bytes", araddr, arsize));
    if (arburst != 2'b01)
      gro_tb.fail($sformatf("AR addr 0x%010x arburst %0d, not INCR", araddr, arburst));
    if ((araddr >> 12) != (last >> 12))
      gro_tb.fail($sformatf("AR addr 0x%010x len %0d crosses a 4 KB boundary", araddr, arlen));
    if (region_of(araddr, buffer, offset) != REGION_FREE
        || region_of(free_base + ((last - free_base) & ~64'h1), buffer, offset) != REGION_FREE)
      gro_tb.fail($sformatf("AR addr 0x%010x len %0d reads outside the free ring", araddr, arlen));
    ars.push_back(r);
    reads++;
  endfunction

  function automatic logic [127:0] read_beat(longint unsigned addr);
    logic [127:0] data;
    for (int i = 0; i < 16; i++)
      data[8*i +: 8] = read8(addr + 64'(i));
    return data;
  endfunction

  // Outputs change on the falling edge, where the design's outputs for the next rising edge are
  // settled, so each handshake is taken here and dated cycle + 1.
  bit b_shown = 0;
  bit r_shown = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      aws.delete();
      wbeats.delete();
      bs.delete();
      held.delete();
      done_writes.delete();
      ars.delete();
      pending.delete();
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
      r_beat = 0;
      r_offered = 0;
      b_shown = 0;
      r_shown = 0;
      awready = 1'b0;
      wready = 1'b0;
      bvalid = 1'b0;
      arready = 1'b0;
      rvalid = 1'b0;
      rlast = 1'b0;
    end else begin
      // valid and payload held until the handshake
      if (aw_wait && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_seen))
        gro_tb.fail("AW valid or payload changed before awready");
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_seen))
        gro_tb.fail("W valid or payload changed before wready");
      if (ar_wait && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_seen))
        gro_tb.fail("AR valid or payload changed before arready");
      if (awvalid && !aw_wait)
        aw_rise = cycle + 1;

      awready = !aw_hold && chance(aw_pct);
      wready = !w_hold && chance(w_pct);
      arready = chance(ar_pct);
      if (!b_shown) begin
        bvalid = 1'b0;
        if (bs.size() != 0 && bs[0].due <= cycle + 1 && chance(b_pct)) begin
          bvalid = 1'b1;
          bid = 4'(bs[0].id);
          bresp = bs[0].resp;
          b_shown = 1;
        end
      end
      if (!r_shown) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        if (ars.size() != 0 && ars[0].due <= cycle + 1 && chance(r_pct)) begin
          rvalid = 1'b1;
          rid = 4'(ars[0].id);
          rdata = read_beat({ars[0].addr[39:4], 4'h0} + 64'(r_beat) * 16);
          rlast = r_beat == ars[0].beats - 1;
          rresp = 2'b00;
          if (rerr_armed) begin
            rresp = 2'b10;
            rerr_armed = 0;
            rerr_fired = 1;
          end
          r_shown = 1;
        end
      end

      // a ready may follow its valid through logic, so the handshakes are judged once it settles
      #0.1;
      if (awvalid && awready) begin
        accept_aw();
        last_activity = cycle + 1;
      end
      if (wvalid && wready) begin
        wbeats.push_back('{number: 0, addr: 0, data: wdata, strb: wstrb, last: wlast});
        w_beats++;
        last_activity = cycle + 1;
      end
      take_beats();
      if (arvalid && arready) begin
        accept_ar();
        last_activity = cycle + 1;
      end

      aw_wait = awvalid && !awready;
      aw_seen = {awid, awaddr, awlen, awsize, awburst};
      w_wait = wvalid && !wready;
      w_seen = {wdata, wstrb, wlast};
      ar_wait = arvalid && !arready;
      ar_seen = {arid, araddr, arlen, arsize, arburst};

      // rready, once high in a read burst, stays high until a beat is taken
      if (r_offered && !rready)
        gro_tb.fail($sformatf("rready fell at beat %0d of the read at 0x%010x with no R beat taken", r_beat,
                              ars[0].addr));
      r_offered = rready && !rvalid && ars.size() != 0;

      // a response once shown stays until taken
      if (bvalid && bready) begin
        finish_b();
        b_shown = 0;
        last_activity = cycle + 1;
      end

      if (rvalid && rready) begin
        r_shown = 0;
        last_activity = cycle + 1;
        r_beat++;
        if (r_beat == ars[0].beats) begin
          void'(ars.pop_front());
          r_beat = 0;
        end
      end
    end
  end

endmodule
