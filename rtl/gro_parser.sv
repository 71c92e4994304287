module gro_parser
  import gro_pkg::*;
#(
  parameter int SETTLE = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [127:0]      s_axis_tdata,
  input  logic [15:0]       s_axis_tkeep,
  input  logic              s_axis_tlast,

  input  logic              credit,
  input  logic              run,

  input  logic [7:0]        laddr_valid,
  input  logic [7:0]        laddr_v6,
  input  logic [7:0][127:0] laddr,

  output logic              bus_valid,
  output logic [127:0]      bus_data_n,
  output logic [15:0]       bus_keep_n,
  output logic              bus_last,
  output logic [15:0]       bus_tcp_mask_n,
  output logic [15:0]       bus_pay_mask_n,
  output logic              bus_err,
  output logic              bus_own_valid,
  output logic [1:0]        bus_own,

  output logic [3:0]        hdr_valid,
  output gro_hdr_t [3:0]    hdr_data_n,

  output logic              drain,
  input  logic [3:0]        drained,
  input  logic              quiet,

  output logic              idle
);

  localparam logic [31:0] TS_OPTIONS = 32'h0101_080A;

  // ones-complement add, both sums formed at once and picked by the carry
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] bumped;
    plain = {1'b0, a} + {1'b0, b};
    bumped = a + b + 16'd1;
    return plain[16] ? bumped : plain[15:0];
  endfunction

  // 3:2 compressor modulo 2^16-1: the carry out of bit 15 wraps to bit 0
  function automatic logic [1:0][15:0] compress(input logic [15:0] a, input logic [15:0] b,
                                                input logic [15:0] c);
    logic [15:0] major;
    major = (a & b) | (a & c) | (b & c);
    compress[0] = a ^ b ^ c;
    compress[1] = {major[14:0], major[15]};
  endfunction

  // input register

  logic hold;
  logic resume;
  logic released;
  logic stall;
  logic in_valid;
  logic [127:0] in_data;
  logic [15:0] in_keep;
  logic [15:0] keep_run;
  logic in_full;
  logic in_gap;
  logic in_last;
  logic [6:0] wire_type;
  logic [6:0] in_type;
  logic wire_barrier;
  logic in_barrier;
  logic in_v4;
  logic in_v6;
  logic in_framed;
  logic within_msdu;
  logic input_open;
  logic accept;
  logic take;
  logic free;
  logic dropping;
  logic first;

  // keep runs from nibble ands, which keep holds as a tree instead of a chain of 16
  (* keep *) logic [3:0] keep_nibble;

  for (genvar n = 0; n < 4; n++) begin : g_keep_nibble
    assign keep_nibble[n] = &s_axis_tkeep[4*n +: 4];
  end

  for (genvar i = 0; i < 16; i++) begin : g_keep_run
    if (i < 4) begin : g_first
      assign keep_run[i] = &s_axis_tkeep[i:0];
    end else begin : g_later
      assign keep_run[i] = (&keep_nibble[i/4-1:0]) & (&s_axis_tkeep[i:4*(i/4)]);
    end
  end

  // header compares run ahead of the register on every beat, as if it opened an msdu,
  // so the first-beat parse starts from flags
  always_comb begin
    wire_type[0] = (s_axis_tdata[47:0] == 48'h0000_0003_AAAA) & keep_run[7];
    wire_type[1] = s_axis_tdata[63:48] == 16'h0008;
    wire_type[2] = s_axis_tdata[63:48] == 16'hDD86;
    wire_type[3] = (s_axis_tdata[71:68] == 4'd4) & (s_axis_tdata[67:64] >= 4'd5) & keep_run[8];
    wire_type[4] = (s_axis_tdata[71:68] == 4'd6) & keep_run[8];
    wire_type[5] = s_axis_tdata[117] | (s_axis_tdata[116:112] != 5'd0) | (s_axis_tdata[127:120] != 8'd0);
    wire_type[6] = (s_axis_tdata[119:112] == 8'd0) | (s_axis_tdata[119:112] == 8'd43)
                 | (s_axis_tdata[119:112] == 8'd44) | (s_axis_tdata[119:112] == 8'd60);
  end

  // only a full beat that is not the last can open a barrier wait. the ip terms are decoded ahead
  // of the register to keep them off the stall, which reaches every enable behind take, and the
  // llc/snap compare, the longest input path, is left to in_type[0]. the full keep and the last
  // flag are left to in_full and in_last, which the stall takes straight from their registers.
  assign wire_barrier = (wire_type[1] & (s_axis_tdata[71:68] == 4'd4) & (s_axis_tdata[67:64] >= 4'd5)
                         & wire_type[5])
                      | (wire_type[2] & (s_axis_tdata[71:68] == 4'd6) & wire_type[6]);

  // loaded whenever free, so s_axis_tvalid does not fan out to the data flops
  always_ff @(posedge clk) begin
    if (free) begin
      in_data <= s_axis_tdata;
      in_last <= s_axis_tlast;
      in_full <= &s_axis_tkeep;
      in_gap <= |(s_axis_tkeep[15:1] & ~s_axis_tkeep[14:0]);
      in_keep <= keep_run;
      in_type <= wire_type;
      in_barrier <= wire_barrier;
    end
  end

  // llc/snap, ethertype 0x0800 and 0x86dd, ip version, fragment, extension header
  assign in_framed = in_type[0] & (in_type[1] | in_type[2]);
  assign in_v4 = in_type[0] & in_type[1] & in_type[3];
  assign in_v6 = in_type[0] & in_type[2] & in_type[4];

  // a barrier msdu waits here with tready low until the slices have drained. The top gates the
  // port with the core reset, so the reset is left out here to keep it off the port's path.
  assign stall = in_valid & first & ~dropping & in_type[0] & in_barrier & ~in_last & in_full & ~released;
  assign s_axis_tready = credit & input_open & ~hold & ~stall;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign take = in_valid & ~hold & ~stall;
  assign free = ~in_valid | take;

  always_ff @(posedge clk) begin
    if (!rst_n) in_valid <= 1'b0;
    else in_valid <= accept | ~free;
  end

  // a cleared run closes the input only after the tlast of the msdu in progress, because idle
  // needs the parser at an msdu start and the mac cannot be told where to stop. run is taken
  // through a register, which keeps the register block off the tready port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      within_msdu <= 1'b0;
      input_open <= 1'b0;
    end else begin
      if (accept) within_msdu <= ~s_axis_tlast;
      input_open <= run | (accept ? ~s_axis_tlast : within_msdu);
    end
  end

  // beat views

  logic [15:0][7:0] octet;
  logic [3:0][31:0] word;
  logic [7:0][15:0] half;
  logic [127:0] wire_order;

  assign octet = in_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      word[p] = {octet[4*p], octet[4*p+1], octet[4*p+2], octet[4*p+3]};
    end
    for (int h = 0; h < 8; h++) begin
      half[h] = {octet[2*h], octet[2*h+1]};
    end
    for (int b = 0; b < 16; b++) begin
      wire_order[127-8*b -: 8] = octet[b];
    end
  end

  // msdu framing

  logic [7:0] beat;
  logic [7:0] early;
  logic at_limit;
  logic active;
  logic active_later;
  logic keep_bad;
  logic closing;
  logic [15:0] keep_sent;

  assign active = take & ~dropping;

  // a barrier stall holds only a first beat, so the terms of later beats can leave it out
  assign active_later = in_valid & ~hold & ~dropping & ~first;

  // a partial beat before tlast would shift every later offset, so it counts as malformed,
  // as does an empty last beat. a malformed beat goes out whole as the last beat.
  assign keep_bad = in_last ? (in_gap | ~in_keep[0]) : ~in_full;
  assign closing = in_last | keep_bad | at_limit;
  assign keep_sent = keep_bad ? 16'hFFFF : in_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      first <= 1'b1;
      early <= 8'd1;
      at_limit <= 1'b0;
      dropping <= 1'b0;
    end else if (take) begin
      if (dropping) begin
        if (in_last) dropping <= 1'b0;
      end else if (closing) begin
        beat <= '0;
        first <= 1'b1;
        early <= 8'd1;
        at_limit <= 1'b0;
        dropping <= ~in_last;
      end else begin
        beat <= beat + 8'd1;
        first <= 1'b0;
        early <= {early[6:0], 1'b0};
        at_limit <= beat == 8'(MAX_BEATS - 2);
      end
    end
  end

  // first beat: ip header

  logic [3:0] ihl;
  logic layout6;
  logic head_ip;
  logic [15:0] head_length;
  logic [5:0] head_ip_bytes;
  logic [5:0] head_ip_skip;
  logic head_length_low;
  logic head_tcp_ok;
  logic [15:0] head_tcp_len;
  logic [16:0] head_msdu;
  logic [16:0] head_msdu_last;
  logic [11:0] head_msdu_len;
  logic [11:0] head_need_last;
  logic [4:0] head_tcp_word;

  assign ihl = octet[8][3:0];
  assign head_ip = in_v4 | in_v6;

  // field positions follow the top ethertype bit (0x08 or 0x86) and not the type check,
  // which keeps the length adders off the llc compare. other types drop the results.
  assign layout6 = octet[6][7];
  assign head_length = layout6 ? {octet[12], octet[13]} : {octet[10], octet[11]};
  assign head_ip_bytes = layout6 ? 6'd40 : {ihl, 2'b00};

  // header bytes inside the ip length (none for ipv6)
  assign head_ip_skip = layout6 ? 6'd0 : {ihl, 2'b00};
  assign head_length_low = (head_length[15:6] == 10'd0) & (head_length[5:0] < head_ip_skip);
  assign head_tcp_ok = (head_length[15:7] != 9'd0) | (head_length[6:0] >= {1'b0, head_ip_skip} + 7'd20);
  assign head_tcp_len = head_length - {10'd0, head_ip_skip};

  assign head_msdu = {1'b0, head_length} + (layout6 ? 17'd48 : 17'd8);
  assign head_msdu_last = {1'b0, head_length} + (layout6 ? 17'd47 : 17'd7);
  assign head_msdu_len = ~head_ip ? 12'd0 : (head_msdu[16:12] != 5'd0) ? 12'd4095 : head_msdu[11:0];
  assign head_need_last = head_length_low ? {6'd0, head_ip_bytes} + 12'd7
                        : (head_msdu_last[16:12] != 5'd0) ? 12'd4095 : head_msdu_last[11:0];

  assign head_tcp_word = layout6 ? 5'd12 : 5'd2 + {1'b0, ihl};

  // msdu facts

  logic is_v4;
  logic is_v6;
  logic is_ip;
  logic options;
  logic congested;
  logic barrier;
  logic tcp_q;
  logic tcp_now;
  logic tcp_len_ok;
  logic [15:0] tcp_len;
  logic [15:0] ip_len;
  logic [11:0] msdu_len;
  logic [11:0] need_last;
  logic [4:0] tcp_word;
  logic [5:0][2:0] word_beat;
  logic [5:0][1:0] word_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_v4 <= 1'b0;
      is_v6 <= 1'b0;
      is_ip <= 1'b0;
      options <= 1'b0;
      congested <= 1'b0;
      barrier <= 1'b0;
      tcp_q <= 1'b0;
      tcp_len_ok <= 1'b0;
      tcp_len <= '0;
      ip_len <= '0;
      msdu_len <= '0;
      need_last <= '0;
      tcp_word <= '0;
      word_beat <= '0;
      word_pos <= '0;
    end else if (active & first) begin
      is_v4 <= in_v4;
      is_v6 <= in_v6;
      is_ip <= head_ip;
      options <= in_v4 & (ihl != 4'd5);
      congested <= (in_v4 & (octet[9][1:0] == 2'b11)) | (in_v6 & (octet[9][5:4] == 2'b11));
      barrier <= in_type[0] & in_barrier & ~closing;
      tcp_q <= in_v6 & (octet[14] == 8'd6);
      tcp_len_ok <= head_tcp_ok;
      tcp_len <= head_tcp_len;
      ip_len <= head_length;
      msdu_len <= head_msdu_len;
      need_last <= head_need_last;
      tcp_word <= head_tcp_word;
      for (int w = 0; w < 6; w++) begin
        {word_beat[w], word_pos[w]} <= head_tcp_word + 5'(w);
      end
    end else if (active & is_v4 & early[1]) begin
      tcp_q <= octet[1] == 8'd6;
    end
  end

  assign tcp_now = (is_v4 & early[1]) ? (octet[1] == 8'd6) : tcp_q;

  // errors seen at the closing beat

  logic short_msdu;
  logic error_now;

  always_comb begin
    if (first) short_msdu = in_framed;
    else short_msdu = is_ip & ((beat < need_last[11:4]) | ((beat == need_last[11:4]) & ~in_keep[need_last[3:0]]));
  end

  // a 144th beat with tlast ends a whole msdu, so only a cut one is in error
  assign error_now = closing & (keep_bad | (at_limit & ~in_last) | short_msdu);

  // local address lookup

  logic [7:0] look_match;
  logic [7:0] match;
  logic look_now;
  logic look_done;
  logic hit;
  logic [2:0] lidx;

  gro_parser_match u_match (
    .v6(is_v6),
    .addr({wire_order[127:32], is_v6 ? word[3] : word[2]}),
    .laddr_valid(laddr_valid),
    .laddr_v6(laddr_v6),
    .laddr(laddr),
    .match(look_match)
  );

  assign look_now = active & ((is_v4 & early[1]) | (is_v6 & early[2]));
  assign hit = |match;

  // lowest entry wins
  always_comb begin
    lidx = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (match[i]) lidx = 3'(i);
    end
  end

  // flow hash and address hash

  logic [15:0] crc_src;
  logic [15:0] crc_v4_src;
  logic [15:0] crc_v4_addr;
  logic [15:0] crc_v6;
  logic [15:0] crc_flow;
  logic [31:0] ports_now;
  logic addr_done;
  logic [15:0] addr_hash;
  logic addr_now_ok;
  logic [15:0] addr_now;

  gro_parser_crc #(.BYTES(4)) u_crc_v4_src (
    .seed(16'hFFFF),
    .data(word[1]),
    .crc(crc_v4_src)
  );

  gro_parser_crc #(.BYTES(8)) u_crc_v4_addr (
    .seed(16'hFFFF),
    .data({word[1], word[2]}),
    .crc(crc_v4_addr)
  );

  // ipv6 source in beat 1, destination in beat 2
  gro_parser_crc #(.BYTES(16)) u_crc_v6 (
    .seed(early[1] ? 16'hFFFF : crc_src),
    .data(wire_order),
    .crc(crc_v6)
  );

  gro_parser_crc #(.BYTES(5)) u_crc_flow (
    .seed(crc_src),
    .data({ports_now, 5'd0, lidx}),
    .crc(crc_flow)
  );

  assign addr_now_ok = (is_v4 & early[1] & in_keep[11]) | (is_v6 & early[2] & in_keep[15]);
  assign addr_now = is_v6 ? crc_v6 : crc_v4_addr;

  // pseudo-header sum in carry-save form

  logic [15:0] acc_sum;
  logic [15:0] acc_carry;
  logic [15:0] part_sum;
  logic [15:0] part_carry;
  logic [3:0][1:0][15:0] v4_tree;
  logic [5:0][1:0][15:0] v6_tree;
  logic [1:0][1:0][15:0] acc_tree;
  logic [15:0] pseudo_now;
  logic part_due;

  assign v4_tree[0] = compress(acc_sum, acc_carry, half[2]);
  assign v4_tree[1] = compress(half[3], half[4], half[5]);
  assign v4_tree[2] = compress(v4_tree[0][0], v4_tree[0][1], v4_tree[1][0]);
  assign v4_tree[3] = compress(v4_tree[2][0], v4_tree[2][1], v4_tree[1][1]);

  assign v6_tree[0] = compress(half[0], half[1], half[2]);
  assign v6_tree[1] = compress(half[3], half[4], half[5]);
  assign v6_tree[2] = compress(v6_tree[0][0], v6_tree[0][1], v6_tree[1][0]);
  assign v6_tree[3] = compress(v6_tree[1][1], half[6], half[7]);
  assign v6_tree[4] = compress(v6_tree[2][0], v6_tree[2][1], v6_tree[3][0]);
  assign v6_tree[5] = compress(v6_tree[4][0], v6_tree[4][1], v6_tree[3][1]);

  // each ipv6 address is reduced alone and added a beat later, so the sum is whole from
  // beat 4. an ipv6 segment that ends in beat 3 goes out without its destination in the sum.
  assign part_due = is_v6 & (early[2] | early[3]);
  assign acc_tree[0] = compress(acc_sum, acc_carry, part_sum);
  assign acc_tree[1] = compress(acc_tree[0][0], acc_tree[0][1], part_carry);
  assign pseudo_now = ones_add(acc_sum, acc_carry);

  // tcp header words

  gro_hdr_t desc;
  logic [5:0] word_here;
  logic [5:0] word_got;
  logic [5:0] word_seen;
  logic [5:0][31:0] word_now;
  logic [3:0] doff;
  logic [3:0] doff_now;
  logic pay_neg;
  logic pay_neg_now;
  logic [15:0] pay_diff;
  logic [11:0] pay_len_new;
  logic pay_diff_neg;
  logic [7:0] header_bytes;
  logic ts_now;
  logic header_done;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      word_here[w] = active_later & is_ip & (tcp_q | (is_v4 & early[1])) & early[word_beat[w]];
      word_got[w] = word_here[w] & in_keep[{word_pos[w], 2'b11}];
      word_now[w] = word[word_pos[w]];
    end
  end

  assign doff_now = word_got[3] ? word_now[3][31:28] : doff;
  assign pay_neg_now = word_got[3] ? pay_diff_neg : pay_neg;
  assign pay_diff = tcp_len - {10'd0, word_now[3][31:28], 2'b00};
  assign pay_len_new = pay_diff_neg ? 12'd0 : (pay_diff[15:12] != 4'd0) ? 12'd4095 : pay_diff[11:0];
  assign pay_diff_neg = (tcp_len[15:6] == 10'd0) & (tcp_len[5:0] < {word_now[3][31:28], 2'b00});
  assign header_bytes = {({1'b0, tcp_word} + {2'd0, word_now[3][31:28]}), 2'b00};
  assign header_done = (word_seen[4] | word_got[4]) & ((doff_now != 4'd8) | word_seen[5] | word_got[5]);

  // owning slice

  logic candidate;
  logic decided;
  logic routed_flow;
  logic [15:0] route_hash;
  logic flow_go;
  logic bypass_go;
  logic plain_go;
  logic fallback_go;
  logic flow_ok;
  logic bypass_ok;
  logic plain_ok;
  logic fallback_ok;
  logic own_ok;
  logic own_known;
  logic route_flow_ok;
  logic [15:0] route_hash_ok;
  logic [15:0] route_hash_now;
  logic [1:0] owner_now;

  // the route conditions leave out active, which fire applies last, so the stall stays off the
  // descriptor enables
  assign ports_now = word_seen[0] ? {desc.sport, desc.dport} : word_now[0];
  assign candidate = is_ip & ~barrier & tcp_len_ok & tcp_q;
  assign flow_ok = ~decided & candidate & look_done & hit & (word_seen[0] | word_got[0]);
  assign bypass_ok = ~decided & addr_done & (~candidate | (look_done & ~hit));
  assign plain_ok = ~decided & first & ~head_ip;
  assign fallback_ok = ~decided & closing & ~flow_ok & ~bypass_ok & ~plain_ok;
  assign own_ok = decided | flow_ok | bypass_ok | plain_ok | closing;
  assign route_flow_ok = decided ? routed_flow : flow_ok;

  assign flow_go = active & flow_ok;
  assign bypass_go = active & bypass_ok;
  assign plain_go = active & plain_ok;
  assign fallback_go = active & fallback_ok;
  assign own_known = decided | flow_go | bypass_go | plain_go | fallback_go;

  always_comb begin
    if (decided) route_hash_ok = route_hash;
    else if (flow_ok) route_hash_ok = crc_flow;
    else if (bypass_ok | (fallback_ok & addr_done)) route_hash_ok = addr_hash;
    else if (fallback_ok & addr_now_ok) route_hash_ok = addr_now;
    else route_hash_ok = 16'd0;
  end

  // the bus owner is registered on every cycle, so it keeps its active term
  assign route_hash_now = (decided | active) ? route_hash_ok : 16'd0;
  assign owner_now = route_hash_now[1:0];

  // descriptor

  logic sent;
  logic fire;
  logic alone;

  assign fire = active & ~sent & own_ok & (closing | ~route_flow_ok | header_done);
  assign ts_now = word_got[5] ? ((doff_now == 4'd8) & (word_now[5] == TS_OPTIONS)) : desc.ts;
  assign alone = options | congested | ~((doff_now == 4'd5) | ts_now) | pay_neg_now | ~header_done | error_now;

  // msdu state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_done <= 1'b0;
      match <= '0;
      crc_src <= '0;
      addr_done <= 1'b0;
      addr_hash <= '0;
      acc_sum <= '0;
      acc_carry <= '0;
      part_sum <= '0;
      part_carry <= '0;
      word_seen <= '0;
      doff <= '0;
      pay_neg <= 1'b0;
      decided <= 1'b0;
      routed_flow <= 1'b0;
      route_hash <= '0;
      sent <= 1'b0;
    end else if (active) begin
      if (look_now) begin
        look_done <= 1'b1;
        match <= look_match;
      end

      if (early[1]) crc_src <= is_v6 ? crc_v6 : crc_v4_src;

      if ((is_v4 & early[1]) | (is_v6 & early[2])) begin
        addr_done <= 1'b1;
        addr_hash <= addr_now;
      end

      if (first) begin
        acc_sum <= head_tcp_len;
        acc_carry <= 16'd6;
      end else if (is_v4 & early[1]) begin
        {acc_carry, acc_sum} <= v4_tree[3];
      end else if (part_due) begin
        {acc_carry, acc_sum} <= acc_tree[1];
      end
      if (is_v6 & (early[1] | early[2])) begin
        {part_carry, part_sum} <= v6_tree[5];
      end

      word_seen <= word_seen | word_got;
      if (word_got[3]) begin
        doff <= word_now[3][31:28];
        pay_neg <= pay_diff_neg;
      end

      if (own_known & ~decided) begin
        decided <= 1'b1;
        routed_flow <= flow_go;
        route_hash <= route_hash_now;
      end

      if (fire) sent <= 1'b1;

      if (closing) begin
        look_done <= 1'b0;
        match <= '0;
        addr_done <= 1'b0;
        word_seen <= '0;
        decided <= 1'b0;
        sent <= 1'b0;
      end
    end
  end

  // descriptor fields, loaded as their bytes pass

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc <= '0;
    end else begin
      if (active & first) begin
        desc <= '0;
        desc.v6 <= in_v6;
        desc.msdu_len <= head_msdu_len;
      end

      if (active_later & is_ip & early[1]) begin
        desc.src <= is_v6 ? wire_order : {96'd0, word[1]};
        if (is_v4) desc.ip_run <= ones_add(~{octet[2], octet[3]}, ~ip_len);
      end

      if (word_got[0]) begin
        desc.sport <= word_now[0][31:16];
        desc.dport <= word_now[0][15:0];
      end
      if (word_got[1]) desc.seq <= word_now[1];
      if (word_got[2]) desc.ack <= word_now[2];
      if (word_got[3]) begin
        desc.flags <= word_now[3][23:16];
        desc.window <= word_now[3][15:0];
        desc.hdr_len <= header_bytes;
        desc.pay_len <= pay_len_new;
        desc.ts <= 1'b0;
      end
      if (word_got[4]) desc.tcp_run <= ones_add(~word_now[4][31:16], ~tcp_len);
      if (word_got[5]) desc.ts <= ts_now;

      if (fire) begin
        desc.kind <= route_flow_ok ? (alone ? KIND_ALONE : KIND_MERGE) : KIND_BYPASS;
        desc.set <= route_hash_ok[7:2];
        desc.hash <= route_hash_ok;
        desc.lidx <= route_flow_ok ? lidx : 3'd0;
        desc.pseudo <= pseudo_now;
      end
    end
  end

  // The descriptor and the beat bus leave inverted, straight from the flops' inverted outputs,
  // and the spine registers them as they come. The kit's only flop has an inverted output, so a
  // true bus would need an inverter on every bit at both ends.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hdr_data_n[k] = ~desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) hdr_valid <= '0;
    else hdr_valid <= {4{fire}} & (4'b0001 << owner_now);
  end

  // lane masks

  logic [7:0] pay_start;
  logic [15:0] tcp_lanes;
  logic [15:0] pay_lanes;
  logic [15:0] pay_here;
  logic [5:0] pay_word;
  logic [15:0] tcp_mask;
  logic [15:0] pay_mask;

  gro_parser_range u_tcp_range (
    .beat(beat),
    .first({5'd0, tcp_word, 2'b00}),
    .limit(msdu_len),
    .keep(keep_sent),
    .mask(tcp_lanes)
  );

  gro_parser_range u_pay_range (
    .beat(beat),
    .first({4'd0, pay_start}),
    .limit(msdu_len),
    .keep(keep_sent),
    .mask(pay_lanes)
  );

  // in the data offset's own beat the payload start is taken relative to that word, to keep
  // a full offset compare off the data offset mux
  assign pay_word = {4'd0, word_pos[3]} + {2'd0, word_now[3][31:28]} - 6'd3;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pay_here[i] = pay_word[5] | ((pay_word[4:2] == 3'd0) & ({pay_word[1:0], 2'b00} <= 4'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) pay_start <= '0;
    else if (word_got[3]) pay_start <= header_bytes;
  end

  assign tcp_mask = (~first & is_ip & tcp_now) ? tcp_lanes : 16'd0;
  assign pay_mask = word_got[3] ? (tcp_mask & pay_here) : word_seen[3] ? (pay_lanes & tcp_mask) : 16'd0;

  // barrier

  gro_parser_barrier #(.SETTLE(SETTLE)) u_barrier (
    .clk(clk),
    .rst_n(rst_n),
    .start(stall & ~hold),
    .drained(drained),
    .quiet(quiet),
    .hold(hold),
    .drain(drain),
    .resume(resume)
  );

  // the held first beat passes once
  always_ff @(posedge clk) begin
    if (!rst_n) released <= 1'b0;
    else if (resume) released <= 1'b1;
    else if (take) released <= 1'b0;
  end

  // beat bus register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_last <= 1'b0;
      bus_err <= 1'b0;
      bus_own_valid <= 1'b0;
    end else begin
      bus_valid <= active;
      bus_last <= active & closing;
      bus_err <= active & error_now;
      bus_own_valid <= active & own_known;
    end
  end

  logic [127:0] bus_data;
  logic [15:0]  bus_keep;
  logic [15:0]  bus_tcp_mask;
  logic [15:0]  bus_pay_mask;

  always_ff @(posedge clk) begin
    bus_data <= in_data;
    bus_keep <= keep_sent;
    bus_tcp_mask <= tcp_mask;
    bus_pay_mask <= pay_mask;
    bus_own <= owner_now;
  end

  assign bus_data_n = ~bus_data;
  assign bus_keep_n = ~bus_keep;
  assign bus_tcp_mask_n = ~bus_tcp_mask;
  assign bus_pay_mask_n = ~bus_pay_mask;

  assign idle = ~in_valid & first & ~dropping & ~bus_valid & ~(|hdr_valid) & ~hold & ~released;

endmodule
