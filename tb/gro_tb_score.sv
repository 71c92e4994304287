`timescale 1ns/1ps

module gro_tb_score (
  input logic   clk,
  input longint cycle
);

  localparam int MAX_BEATS = 65536;
  localparam int MAX_MSDUS = 16384;
  localparam int MAX_ENTRIES = 4096;
  localparam int MAX_STREAMS = 4096;
  localparam int MAX_GROUPS = 4096;
  localparam int END = 16'hFFFF;

  // completion causes
  localparam int ALONE = 0;
  localparam int PSH = 1;
  localparam int SHORT = 2;
  localparam int LIMIT = 5;
  localparam int EVICT = 6;
  localparam int AGE = 7;
  localparam int LOW_BUFFERS = 9;
  localparam int DRAIN = 10;
  localparam int TIMED = (1 << EVICT) | (1 << AGE) | (1 << LOW_BUFFERS) | (1 << DRAIN);

  // completion flags
  localparam logic [3:0] CSUM_OK = 4'b0001;
  localparam logic [3:0] MERGED = 4'b1000;

  logic [151:0] beats [MAX_BEATS];
  logic [255:0] rows [MAX_MSDUS];
  logic [31:0] streams [MAX_STREAMS];
  logic [255:0] expects [MAX_ENTRIES];
  int msdus = 0;
  int stream_count = 0;
  int entry_count = 0;
  bit exact = 0;
  int epoch = 0;
  longint unsigned buf_base = 0;

  int next_msdu [MAX_STREAMS];
  int stream_by_key [longint];
  bit sent [MAX_MSDUS];
  longint sent_cycle [MAX_MSDUS];
  bit delivered [MAX_MSDUS];
  longint delivered_cycle [MAX_MSDUS];

  int queue_list [4][MAX_ENTRIES];
  int queue_len [4];
  int queue_ptr [4];
  bit matched [MAX_ENTRIES];
  int group_size [MAX_GROUPS];
  int group_done [MAX_GROUPS];

  int ring_index [4];
  bit ring_phase [4];
  int ring_size [4];
  int cons_written [4];
  bit owned [65536];
  int returned [$];
  int entries_seen = 0;
  int ids_used = 0;
  int ids_held = 0;
  int cause_count [4][16];
  int merged_entries = 0;

  int probes [$];
  int probe_latency [MAX_MSDUS];
  bit probe_seen [MAX_MSDUS];

  initial begin
    for (int m = 0; m < MAX_MSDUS; m++) begin
      sent[m] = 0;
      sent_cycle[m] = 0;
      delivered[m] = 0;
      delivered_cycle[m] = 0;
      probe_latency[m] = -1;
      probe_seen[m] = 0;
    end
    for (int e = 0; e < MAX_ENTRIES; e++)
      matched[e] = 0;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_size[g] = 0;
      group_done[g] = 0;
    end
    for (int i = 0; i < 65536; i++)
      owned[i] = 0;
    reset_host();
  end

  // case tables

  function automatic int beat_start(int m);
    return int'(rows[m][19:0]);
  endfunction
  function automatic int phase(int m);
    return int'(rows[m][55:48]);
  endfunction
  function automatic int stream(int m);
    return int'(rows[m][71:56]);
  endfunction
  function automatic int queue(int m);
    return int'(rows[m][73:72]);
  endfunction
  function automatic int hash(int m);
    return int'(rows[m][89:74]);
  endfunction
  function automatic int count(int m);
    return int'(rows[m][101:90]);
  endfunction
  function automatic int count_hi(int m);
    return int'(rows[m][113:102]);
  endfunction
  function automatic int hdr_len(int m);
    return int'(rows[m][121:114]);
  endfunction
  function automatic int pay_len(int m);
    return int'(rows[m][133:122]);
  endfunction
  function automatic bit v6(int m);
    return rows[m][134];
  endfunction
  function automatic bit alone(int m);
    return rows[m][135];
  endfunction
  function automatic logic [3:0] exp_flags(int m);
    return rows[m][139:136];
  endfunction
  function automatic logic [3:0] flag_mask(int m);
    return rows[m][143:140];
  endfunction
  function automatic int causes(int m);
    return int'(rows[m][159:144]);
  endfunction
  function automatic bit joinable(int m);
    return rows[m][160];
  endfunction
  function automatic bit psh(int m);
    return rows[m][161];
  endfunction
  function automatic bit scored(int m);
    return rows[m][162];
  endfunction
  function automatic bit optional(int m);
    return rows[m][163];
  endfunction
  function automatic bit barrier(int m);
    return rows[m][164];
  endfunction
  function automatic bit probe(int m);
    return rows[m][165];
  endfunction
  function automatic int dst_off(int m);
    return int'(rows[m][181:166]);
  endfunction
  function automatic int msdu_epoch(int m);
    return int'(rows[m][189:182]);
  endfunction
  function automatic int link(int m);
    return int'(rows[m][206:191]);
  endfunction

  function automatic int e_queue(int e);
    return int'(expects[e][1:0]);
  endfunction
  function automatic int e_first(int e);
    return int'(expects[e][17:2]);
  endfunction
  function automatic int e_segments(int e);
    return int'(expects[e][29:18]);
  endfunction
  function automatic int e_length(int e);
    return int'(expects[e][45:30]);
  endfunction
  function automatic int e_length_hi(int e);
    return int'(expects[e][61:46]);
  endfunction
  function automatic int e_gso(int e);
    return int'(expects[e][73:62]);
  endfunction
  function automatic int e_causes(int e);
    return int'(expects[e][89:74]);
  endfunction
  function automatic logic [3:0] e_flags(int e);
    return expects[e][93:90];
  endfunction
  function automatic logic [3:0] e_mask(int e);
    return expects[e][97:94];
  endfunction
  function automatic int e_hash(int e);
    return int'(expects[e][113:98]);
  endfunction
  function automatic bit e_rewrite(int e);
    return expects[e][114];
  endfunction
  function automatic int e_ip_len(int e);
    return int'(expects[e][130:115]);
  endfunction
  function automatic int e_ip_csum(int e);
    return int'(expects[e][146:131]);
  endfunction
  function automatic int e_tcp_csum(int e);
    return int'(expects[e][162:147]);
  endfunction
  function automatic logic [31:0] e_digest(int e);
    return expects[e][194:163];
  endfunction
  function automatic int e_group(int e);
    return int'(expects[e][206:195]);
  endfunction
  function automatic int e_barrier_wait(int e);
    return int'(expects[e][218:207]);
  endfunction
  function automatic int e_compare(int e);
    return int'(expects[e][234:219]);
  endfunction

  function automatic logic [7:0] msdu_byte(int m, int i);
    return beats[beat_start(m) + i / 16][8 * (i % 16) +: 8];
  endfunction

  task automatic load(input string name, input int msdu_total, input int stream_total,
                      input int entry_total, input bit exact_mode);
    int key_stream;
    longint key;
    $readmemh({name, ".beats.hex"}, beats);
    $readmemh({name, ".msdu.hex"}, rows);
    $readmemh({name, ".stream.hex"}, streams);
    if (entry_total > 0)
      $readmemh({name, ".expect.hex"}, expects);
    msdus = msdu_total;
    stream_count = stream_total;
    entry_count = entry_total;
    exact = exact_mode;
    for (int s = 0; s < stream_count; s++)
      next_msdu[s] = int'(streams[s][15:0]);
    for (int m = 0; m < msdus; m++) begin
      key = {24'h0, 8'(msdu_epoch(m)), 14'h0, 2'(queue(m)), 16'(hash(m))};
      if (stream_by_key.exists(key) && stream_by_key[key] != stream(m))
        gro_tb.fail($sformatf("case tables give queue %0d hash 0x%04x to two streams", queue(m), hash(m)));
      stream_by_key[key] = stream(m);
    end
    for (int q = 0; q < 4; q++) begin
      queue_len[q] = 0;
      queue_ptr[q] = 0;
    end
    for (int e = 0; e < entry_count; e++) begin
      queue_list[e_queue(e)][queue_len[e_queue(e)]++] = e;
      if (e_group(e) != 0)
        group_size[e_group(e)]++;
    end
  endtask

  // host bookkeeping

  function automatic void reset_host();
    for (int q = 0; q < 4; q++) begin
      ring_index[q] = 0;
      ring_phase[q] = 1'b1;
      cons_written[q] = 0;
      for (int c = 0; c < 16; c++)
        cause_count[q][c] = 0;
    end
    for (int i = 0; i < 65536; i++)
      owned[i] = 0;
    returned.delete();
    probes.delete();
    ids_used = 0;
    ids_held = 0;
  endfunction

  function automatic bit buffer_owned(int id);
    return owned[id];
  endfunction

  function automatic void post(int id);
    if (owned[id])
      gro_tb.fail($sformatf("bench posted buffer %0d twice", id));
    owned[id] = 1;
    ids_held++;
  endfunction

  function automatic void msdu_sent(int m, longint at);
    sent[m] = 1;
    sent_cycle[m] = at;
    if (probe(m))
      probes.push_back(m);
  endfunction

  // first W beat of each probed MSDU, found by the buffer offset its command writes first
  function automatic void w_beat(int buffer, int offset, logic [15:0] strb, longint at);
    int m;
    int d;
    for (int i = 0; i < probes.size(); i++) begin
      m = probes[i];
      d = dst_off(m);
      if (d >= offset && d < offset + 16 && strb[d - offset]) begin
        probe_latency[m] = int'(at - sent_cycle[m]);
        probe_seen[m] = 1;
        probes.delete(i);
        return;
      end
    end
  endfunction

  // checksum helpers over the host buffer

  function automatic logic [7:0] host_byte(longint unsigned base, int offset);
    return gro_tb.u_axi.read8(base + 64'(offset));
  endfunction

  function automatic logic [31:0] host_sum(longint unsigned base, int from, int to);
    logic [31:0] sum;
    sum = 0;
    for (int i = from; i < to; i += 2) begin
      sum += {host_byte(base, i), (i + 1 < to) ? host_byte(base, i + 1) : 8'h00};
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    while (sum >> 16)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return sum[15:0];
  endfunction

  function automatic bit rewritten(bit is_v6, int offset);
    if (is_v6)
      return offset == 12 || offset == 13 || offset == 64 || offset == 65;
    return offset == 10 || offset == 11 || offset == 18 || offset == 19 || offset == 44 || offset == 45;
  endfunction

  // one completion entry, as the host reads it

  function automatic void completion(int q, int index, logic [127:0] entry, longint issued);
    int id;
    int length;
    int gso;
    int cause;
    logic [3:0] flags;
    int entry_hash;
    longint key;
    int s;
    int m;
    string tag;
    id = int'(entry[15:0]);
    length = int'(entry[31:16]);
    gso = int'(entry[47:32]);
    cause = int'(entry[51:48]);
    flags = entry[59:56];
    entry_hash = int'(entry[79:64]);
    tag = $sformatf("queue %0d entry %0d (buffer %0d, length %0d, gso %0d, cause %0d, flags 0x%0x, hash 0x%04x)",
                    q, index, id, length, gso, cause, flags, entry_hash);
    if (index != ring_index[q])
      gro_tb.fail($sformatf("%s written at ring index %0d, expected %0d", tag, index, ring_index[q]));
    if (entry[63] != ring_phase[q])
      gro_tb.fail($sformatf("%s has phase %0d, expected %0d", tag, entry[63], ring_phase[q]));
    if ((index + 1) % ring_size[q] == cons_written[q])
      gro_tb.fail($sformatf("%s written into a full ring (consumer index %0d)", tag, cons_written[q]));
    if (entry[127:80] != '0)
      gro_tb.fail($sformatf("%s has nonzero bytes 10 to 15", tag));
    ring_index[q] = (index + 1) % ring_size[q];
    if (ring_index[q] == 0)
      ring_phase[q] = !ring_phase[q];
    entries_seen++;
    cause_count[q][cause]++;
    if (!owned[id]) begin
      gro_tb.fail($sformatf("%s names a buffer the design does not hold", tag));
      return;
    end
    owned[id] = 0;
    ids_held--;
    ids_used++;
    returned.push_back(id);
    gro_tb.u_axi.check_complete(id, issued);
    key = {24'h0, 8'(epoch), 14'h0, 2'(q), 16'(entry_hash)};
    if (!stream_by_key.exists(key)) begin
      gro_tb.fail($sformatf("%s: no stream of this epoch has this queue and hash", tag));
      return;
    end
    s = stream_by_key[key];
    m = next_msdu[s];
    while (m != END && optional(m) && !(cause == DRAIN && length == hdr_len(m) + pay_len(m)))
      m = link(m);
    if (m == END) begin
      gro_tb.fail($sformatf("%s: stream %0d has no MSDU left to deliver", tag, s));
      return;
    end
    if (!sent[m])
      gro_tb.fail($sformatf("%s: completion for MSDU %0d before its last beat was sent", tag, m));
    check_entry(q, s, m, id, length, gso, cause, flags, tag);
  endfunction

  function automatic void check_entry(int q, int s, int m, int id, int length, int gso, int cause,
                                      logic [3:0] flags, string tag);
    longint unsigned base;
    int segments;
    int last;
    int next;
    int total;
    int forced;
    int allowed;
    int offset;
    int seg;
    int bad;
    logic [15:0] got;
    base = buf_base + 64'(id) * 65536;
    bad = 0;
    if (gro_tb.u_axi.buffer_max(id) != length - 1)
      gro_tb.fail($sformatf("%s: buffer written up to offset %0d", tag, gro_tb.u_axi.buffer_max(id)));
    if (alone(m)) begin
      segments = 1;
      last = m;
      if (length < count(m) || length > count_hi(m))
        gro_tb.fail($sformatf("%s: MSDU %0d is delivered alone with %0d bytes", tag, m, count(m)));
      if (gso != 0)
        gro_tb.fail($sformatf("%s: gso of MSDU %0d delivered alone is not 0", tag, m));
      if (cause != ALONE)
        gro_tb.fail($sformatf("%s: MSDU %0d is delivered alone, cause must be 0", tag, m));
      if (((flags ^ exp_flags(m)) & flag_mask(m)) != 0)
        gro_tb.fail($sformatf("%s: MSDU %0d flags expected 0x%0x under mask 0x%0x", tag, m,
                              exp_flags(m), flag_mask(m)));
      for (int i = 0; i < count(m) && bad == 0; i++)
        if (!gro_tb.u_axi.written(base + 64'(i)) || host_byte(base, i) != msdu_byte(m, i)) begin
          gro_tb.fail($sformatf("%s: MSDU %0d byte %0d expected 0x%02x, seen 0x%02x%s", tag, m, i,
                                msdu_byte(m, i), host_byte(base, i),
                                gro_tb.u_axi.written(base + 64'(i)) ? "" : " (never written)"));
          bad = 1;
        end
    end else begin
      segments = 1;
      last = m;
      total = pay_len(m);
      while (hdr_len(m) + total < length) begin
        next = link(last);
        if (next == END || !joinable(next) || optional(next)) begin
          gro_tb.fail($sformatf("%s: aggregate from MSDU %0d cannot take %0d more bytes after MSDU %0d",
                                tag, m, length - hdr_len(m) - total, last));
          bad = 1;
          break;
        end
        if (psh(last) || (last != m && pay_len(last) < pay_len(m))) begin
          gro_tb.fail($sformatf("%s: aggregate from MSDU %0d runs past PSH or short MSDU %0d", tag, m, last));
          bad = 1;
          break;
        end
        if (hdr_len(m) + total + pay_len(next) > 65535) begin
          gro_tb.fail($sformatf("%s: aggregate from MSDU %0d runs past 64 KB at MSDU %0d", tag, m, next));
          bad = 1;
          break;
        end
        total += pay_len(next);
        last = next;
        segments++;
      end
      if (bad == 0 && hdr_len(m) + total != length) begin
        gro_tb.fail($sformatf("%s: length is not a segment boundary of the aggregate from MSDU %0d (%0d bytes at MSDU %0d)",
                              tag, m, hdr_len(m) + total, last));
        bad = 1;
      end
      forced = 0;
      if (psh(last))
        forced |= 1 << PSH;
      if (last != m && pay_len(last) < pay_len(m))
        forced |= 1 << SHORT;
      if (forced != 0)
        allowed = forced;
      else begin
        allowed = TIMED;
        next = link(last);
        if (next != END) begin
          allowed |= causes(next);
          if (joinable(next) && hdr_len(m) + total + pay_len(next) > 65535)
            allowed |= 1 << LIMIT;
        end
      end
      if (bad == 0 && ((allowed >> cause) & 1) == 0)
        gro_tb.fail($sformatf("%s: cause %0d is not legal after MSDU %0d (legal mask 0x%04x)", tag, cause, last, allowed));
      if (gso != pay_len(m))
        gro_tb.fail($sformatf("%s: gso expected %0d, the first payload", tag, pay_len(m)));
      if (flags != (CSUM_OK | (segments > 1 ? MERGED : 4'b0000)))
        gro_tb.fail($sformatf("%s: flags expected 0x%0x for %0d segments", tag,
                              CSUM_OK | (segments > 1 ? MERGED : 4'b0000), segments));
      offset = 0;
      for (int i = 0; i < hdr_len(m) + pay_len(m) && bad == 0; i++)
        if (!(segments > 1 && rewritten(v6(m), i)))
          if (!gro_tb.u_axi.written(base + 64'(i)) || host_byte(base, i) != msdu_byte(m, i)) begin
            gro_tb.fail($sformatf("%s: aggregate byte %0d (MSDU %0d byte %0d) expected 0x%02x, seen 0x%02x%s",
                                  tag, i, m, i, msdu_byte(m, i), host_byte(base, i),
                                  gro_tb.u_axi.written(base + 64'(i)) ? "" : " (never written)"));
            bad = 1;
          end
      offset = hdr_len(m) + pay_len(m);
      seg = m;
      for (int k = 1; k < segments && bad == 0; k++) begin
        seg = link(seg);
        for (int i = 0; i < pay_len(seg) && bad == 0; i++)
          if (!gro_tb.u_axi.written(base + 64'(offset + i))
              || host_byte(base, offset + i) != msdu_byte(seg, hdr_len(seg) + i)) begin
            gro_tb.fail($sformatf("%s: aggregate byte %0d (MSDU %0d payload byte %0d) expected 0x%02x, seen 0x%02x%s",
                                  tag, offset + i, seg, i, msdu_byte(seg, hdr_len(seg) + i),
                                  host_byte(base, offset + i),
                                  gro_tb.u_axi.written(base + 64'(offset + i)) ? "" : " (never written)"));
            bad = 1;
          end
        offset += pay_len(seg);
      end
      if (segments > 1 && bad == 0)
        check_headers(base, length, v6(m), tag);
      if (segments > 1)
        merged_entries++;
    end
    // strobes mark each byte once, and the rewritten fields a second time
    for (int i = 0; i < length; i++)
      if (gro_tb.u_axi.writes_to(base + 64'(i)) != ((segments > 1 && !alone(m) && rewritten(v6(m), i)) ? 2 : 1)) begin
        gro_tb.fail($sformatf("%s: byte %0d of the buffer was written %0d times", tag, i,
                              gro_tb.u_axi.writes_to(base + 64'(i))));
        break;
      end
    seg = m;
    for (int k = 0; k < segments; k++) begin
      delivered[seg] = 1;
      delivered_cycle[seg] = cycle + 1;
      if (k < segments - 1)
        seg = link(seg);
    end
    next_msdu[s] = link(last);
    if (barrier(m))
      check_barrier(m, tag);
    if (exact)
      check_exact(q, m, segments, id, length, gso, cause, flags, base, tag);
  endfunction

  function automatic void check_headers(longint unsigned base, int length, bit is_v6, string tag);
    int tcp_offset;
    int tcp_length;
    logic [31:0] sum;
    logic [15:0] field;
    if (is_v6) begin
      tcp_offset = 48;
      field = {host_byte(base, 12), host_byte(base, 13)};
      if (field != 16'(length - 48))
        gro_tb.fail($sformatf("%s: IPv6 payload length 0x%04x, expected 0x%04x", tag, field, length - 48));
      sum = host_sum(base, 16, 48);
    end else begin
      tcp_offset = 28;
      field = {host_byte(base, 10), host_byte(base, 11)};
      if (field != 16'(length - 8))
        gro_tb.fail($sformatf("%s: IPv4 total length 0x%04x, expected 0x%04x", tag, field, length - 8));
      if (fold(host_sum(base, 8, 28)) != 16'hFFFF)
        gro_tb.fail($sformatf("%s: IPv4 header checksum 0x%02x%02x does not verify", tag,
                              host_byte(base, 18), host_byte(base, 19)));
      sum = host_sum(base, 20, 28);
    end
    tcp_length = length - tcp_offset;
    sum += 6 + tcp_length;
    sum += host_sum(base, tcp_offset, length);
    if (fold(sum) != 16'hFFFF)
      gro_tb.fail($sformatf("%s: TCP checksum 0x%02x%02x does not verify", tag,
                            host_byte(base, tcp_offset + 16), host_byte(base, tcp_offset + 17)));
  endfunction

  // a barrier reaches the host after every MSDU sent before it
  function automatic void check_barrier(int m, string tag);
    for (int i = 0; i < m; i++)
      if (msdu_epoch(i) == msdu_epoch(m) && scored(i) && !optional(i) && !delivered[i]) begin
        gro_tb.fail($sformatf("%s: barrier MSDU %0d delivered before MSDU %0d", tag, m, i));
        return;
      end
  endfunction

  function automatic void check_exact(int q, int m, int segments, int id, int length, int gso,
                                      int cause, logic [3:0] flags, longint unsigned base, string tag);
    int j;
    int e;
    logic [31:0] digest;
    logic [15:0] field;
    j = queue_ptr[q];
    while (j < queue_len[q] && matched[queue_list[q][j]])
      j++;
    queue_ptr[q] = j;
    if (j >= queue_len[q]) begin
      gro_tb.fail($sformatf("%s: the model expects no further entry on this queue", tag));
      return;
    end
    e = queue_list[q][j];
    if (e_group(e) != 0) begin
      for (int i = j; i < queue_len[q] && e_group(queue_list[q][i]) == e_group(e); i++)
        if (!matched[queue_list[q][i]] && e_first(queue_list[q][i]) == m) begin
          e = queue_list[q][i];
          break;
        end
    end
    if (e_first(e) != m) begin
      gro_tb.fail($sformatf("%s: model expects the entry starting at MSDU %0d, seen MSDU %0d", tag, e_first(e), m));
      return;
    end
    matched[e] = 1;
    if (e_group(e) != 0)
      group_done[e_group(e)]++;
    if (e_segments(e) != segments)
      gro_tb.fail($sformatf("%s: model expects %0d segments, seen %0d", tag, e_segments(e), segments));
    if (length < e_length(e) || length > e_length_hi(e))
      gro_tb.fail($sformatf("%s: model expects length %0d", tag, e_length(e)));
    if (gso != e_gso(e))
      gro_tb.fail($sformatf("%s: model expects gso %0d", tag, e_gso(e)));
    if (((e_causes(e) >> cause) & 1) == 0)
      gro_tb.fail($sformatf("%s: model expects cause mask 0x%04x", tag, e_causes(e)));
    if (((flags ^ e_flags(e)) & e_mask(e)) != 0)
      gro_tb.fail($sformatf("%s: model expects flags 0x%0x under mask 0x%0x", tag, e_flags(e), e_mask(e)));
    if (e_hash(e) != hash(m))
      gro_tb.fail($sformatf("%s: model expects hash 0x%04x", tag, e_hash(e)));
    if (e_rewrite(e)) begin
      if (v6(m)) begin
        field = {host_byte(base, 12), host_byte(base, 13)};
        if (field != 16'(e_ip_len(e)))
          gro_tb.fail($sformatf("%s: IPv6 payload length 0x%04x, model 0x%04x", tag, field, e_ip_len(e)));
        field = {host_byte(base, 64), host_byte(base, 65)};
        if (field != 16'(e_tcp_csum(e)))
          gro_tb.fail($sformatf("%s: TCP checksum 0x%04x, model 0x%04x", tag, field, e_tcp_csum(e)));
      end else begin
        field = {host_byte(base, 10), host_byte(base, 11)};
        if (field != 16'(e_ip_len(e)))
          gro_tb.fail($sformatf("%s: IPv4 total length 0x%04x, model 0x%04x", tag, field, e_ip_len(e)));
        field = {host_byte(base, 18), host_byte(base, 19)};
        if (field != 16'(e_ip_csum(e)))
          gro_tb.fail($sformatf("%s: IPv4 header checksum 0x%04x, model 0x%04x", tag, field, e_ip_csum(e)));
        field = {host_byte(base, 44), host_byte(base, 45)};
        if (field != 16'(e_tcp_csum(e)))
          gro_tb.fail($sformatf("%s: TCP checksum 0x%04x, model 0x%04x", tag, field, e_tcp_csum(e)));
      end
    end
    digest = 32'h811C9DC5;
    for (int i = 0; i < e_compare(e); i++)
      digest = (digest ^ 32'(host_byte(base, i))) * 32'h0100_0193;
    if (digest != e_digest(e))
      gro_tb.fail($sformatf("%s: buffer digest 0x%08x, model 0x%08x", tag, digest, e_digest(e)));
    if (e_barrier_wait(e) != 0 && group_done[e_barrier_wait(e)] != group_size[e_barrier_wait(e)])
      gro_tb.fail($sformatf("%s: barrier delivered with %0d of %0d drain flushes written", tag,
                            group_done[e_barrier_wait(e)], group_size[e_barrier_wait(e)]));
  endfunction

  // end of run: every scored MSDU and every expected entry reached the host
  function automatic void check_complete(int last_phase);
    int missing;
    missing = 0;
    for (int m = 0; m < msdus; m++)
      if (phase(m) <= last_phase && scored(m) && !optional(m) && !delivered[m]) begin
        if (missing < 5)
          gro_tb.fail($sformatf("MSDU %0d (phase %0d, stream %0d, queue %0d, hash 0x%04x) never reached the host",
                                m, phase(m), stream(m), queue(m), hash(m)));
        missing++;
      end
    if (missing > 0)
      $display("%0d MSDUs never reached the host", missing);
    if (exact)
      for (int e = 0; e < entry_count; e++)
        if (!matched[e] && phase(e_first(e)) <= last_phase) begin
          gro_tb.fail($sformatf("model entry %0d (queue %0d, MSDU %0d, %0d segments) never written",
                                e, e_queue(e), e_first(e), e_segments(e)));
          break;
        end
  endfunction

  function automatic bit phase_delivered(int p);
    for (int m = 0; m < msdus; m++)
      if (phase(m) == p && scored(m) && !optional(m) && !delivered[m])
        return 0;
    return 1;
  endfunction

endmodule
