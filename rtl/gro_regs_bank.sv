module gro_regs_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              write,
  input  logic [11:2]       addr,
  input  logic [31:0]       wdata,
  input  logic [3:0]        strb,
  output logic              done,
  output logic [31:0]       rdata,
  output logic              error,
  output logic              run,
  output logic              stopped,
  output logic [3:0]        queue_en,
  output logic [39:0]       buf_base,
  output logic [39:0]       free_base,
  output logic [15:0]       free_size,
  output logic [15:0]       free_prod,
  output logic [3:0][39:0]  cq_base,
  output logic [3:0][15:0]  cq_size,
  output logic [3:0][15:0]  cq_cons,
  output logic [4:0]        err_clear,
  output logic              cache_clear,
  output logic [7:0]        laddr_valid,
  output logic [7:0]        laddr_v6,
  output logic [7:0][127:0] laddr,
  input  logic [15:0]       free_cons,
  input  logic [3:0][15:0]  cq_prod,
  input  logic [3:0]        b_err,
  input  logic              r_err,
  input  logic [3:0]        cq_full,
  input  logic              quiet,
  input  logic              parser_idle,
  input  logic [3:0]        drained,
  output logic              op_issue,
  output logic [3:0]        op_slices,
  output logic              op_write,
  output logic [7:0]        op_addr,
  output logic [31:0]       op_wdata,
  input  logic [3:0]        op_ack,
  input  logic              op_done,
  input  logic [3:0][31:0]  op_rdata,
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [4:0]        bist_fail_mask,
  output logic              window_enable,
  output logic              access_start,
  output logic [2:0]        access_macro,
  output logic              access_write,
  output logic              access_read,
  output logic [7:0]        access_addr,
  output logic [127:0]      access_wdata,
  input  logic              access_done,
  input  logic [127:0]      access_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4752_4F31;

  // word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_ERRCLR = 10'h003;
  localparam logic [9:0] A_AGE_TICK = 10'h004;
  localparam logic [9:0] A_AGE_LIMIT = 10'h005;
  localparam logic [9:0] A_BUF_BASE_LO = 10'h008;
  localparam logic [9:0] A_BUF_BASE_HI = 10'h009;
  localparam logic [9:0] A_FREE_BASE_LO = 10'h00C;
  localparam logic [9:0] A_FREE_BASE_HI = 10'h00D;
  localparam logic [9:0] A_FREE_SIZE = 10'h00E;
  localparam logic [9:0] A_FREE_PROD = 10'h00F;
  localparam logic [9:0] A_FREE_CONS = 10'h010;
  localparam logic [9:0] A_BIST_CTRL = 10'h0C0;
  localparam logic [9:0] A_BIST_STATUS = 10'h0C1;
  localparam logic [9:0] A_WIN_SEL = 10'h0D0;
  localparam logic [9:0] A_WIN_ADDR = 10'h0D1;
  localparam logic [9:0] A_WIN_CMD = 10'h0D2;

  // slice register offsets
  localparam logic [7:0] S_SCTRL = 8'h00;
  localparam logic [7:0] S_SSTATUS = 8'h04;
  localparam logic [7:0] S_AGE_TICK = 8'h08;
  localparam logic [7:0] S_AGE_LIMIT = 8'h0C;
  localparam logic [7:0] S_WIN_ADDR = 8'h10;
  localparam logic [7:0] S_WIN_CMD = 8'h14;
  localparam logic [7:0] S_WIN_SEL = 8'h18;
  localparam logic [7:0] S_WIN_DATA = 8'h20;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    ISSUE,
    WAIT,
    CHECK,
    ACCESS,
    FINISH,
    STREAM
  } state_t;

  typedef enum logic [2:0] {
    SEQ_NONE,
    SEQ_FORWARD,
    SEQ_MERGE,
    SEQ_AGE,
    SEQ_STATUS,
    SEQ_TEST,
    SEQ_WINDOW
  } sequence_t;

  // steps of a window access to a slice macro
  localparam logic [4:0] W_SEL = 5'd0;
  localparam logic [4:0] W_ADDR = 5'd1;
  localparam logic [4:0] W_DATA_OUT = 5'd2;
  localparam logic [4:0] W_WRITE = 5'd10;
  localparam logic [4:0] W_READ = 5'd11;
  localparam logic [4:0] W_DATA_IN = 5'd12;
  localparam logic [4:0] W_LAST = 5'd19;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] value,
                                        input logic [3:0] enable);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = enable[b] ? value[8*b +: 8] : old[8*b +: 8];
    end
    return result;
  endfunction

  state_t      state;
  sequence_t   seq;
  logic [4:0]  step;
  logic        inflight_last;
  logic        last_step;
  logic [4:0]  next_step;
  logic [1:0]  test_command;
  logic [1:0]  window_slice;
  logic [1:0]  window_macro;
  logic [3:0]  slice_busy;
  logic [3:0]  slice_done;
  logic [3:0]  slice_fail;
  logic [11:0] slice_fail_mask;

  logic [23:0] age_tick;
  logic [3:0]  age_limit;
  logic [4:0]  window_sel;
  logic [7:0]  window_addr;
  logic [7:0][31:0] window_data;

  // request decode
  logic [9:0]  word;
  logic [1:0]  slice;
  logic [7:0]  offset;
  logic        forwarded;
  logic        cq_region;
  logic        laddr_region;
  logic        window_region;
  logic [1:0]  queue;
  logic [2:0]  entry;
  logic [2:0]  field;

  // The request's address is registered twice, beside each of its two groups of users: the
  // local address table, which stands beside the parser in the west column, and the rest of the
  // bank in the east column. Decoded from the link's register alone, the address crossed between
  // the columns three times on its way to the window data (top global route 14: -1,165 ps on
  // the route's parasitics). The link holds the address from start until done, so both copies
  // follow it one cycle later, and a request is taken one cycle later than before.
  logic [11:2] bank_addr;
  logic [11:2] table_addr;

  // keep holds the two copies apart through synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    bank_addr <= addr;
    table_addr <= addr;
  end

  assign word = bank_addr[11:2];
  assign slice = bank_addr[9:8];
  assign offset = {bank_addr[7:2], 2'b00};
  assign forwarded = (bank_addr[11:10] == 2'b01);
  assign cq_region = (bank_addr[11:7] == 5'b00001);
  assign laddr_region = (bank_addr[11:8] == 4'b0001);
  assign window_region = (bank_addr[11:5] == 7'h1B);
  assign queue = bank_addr[6:5];
  assign entry = bank_addr[7:5];
  assign field = bank_addr[4:2];

  // The window data words' write decode is registered beside the address copy, from the same
  // address, so that each word's clock gate enable takes a flop and the state alone. Decoded
  // from bank_addr, the enable missed by 82.9 ps after top tree 24.
  logic [7:0] window_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      window_hit[i] <= (addr[11:5] == 7'h1B) && (addr[4:2] == 3'(i));
    end
  end

  // the same decode beside the table
  logic       table_region;
  logic [2:0] table_entry;
  logic [2:0] table_field;

  assign table_region = (table_addr[11:8] == 4'b0001);
  assign table_entry = table_addr[7:5];
  assign table_field = table_addr[4:2];

  // idle filter
  logic       idle_now;
  logic [4:0] idle_count;
  logic       idle;

  assign idle_now = !run && parser_idle && quiet && (drained == 4'hF);

  // drained does not cover a segment between the parser and a slice, so idle must hold for
  // 31 cycles, longer than a segment takes to reach its slice's command queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle_now) begin
      idle_count <= '0;
    end else if (idle_count != 5'd31) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  assign idle = (idle_count == 5'd31);
  assign stopped = !run;

  // checks made at the start of a request
  logic test_active;
  logic run_refused;
  logic bist_request;
  logic window_request;
  logic window_change;
  logic test_refused;
  logic test_change;
  logic window_command;
  logic window_refused;
  logic sctrl_write;

  assign test_active = bist_busy || window_enable;
  assign run_refused = write && (word == A_CTRL) && strb[0] && wdata[0] && test_active;
  assign bist_request = strb[0] && wdata[0];
  assign window_request = strb[0] ? wdata[1] : window_enable;
  assign window_change = (window_request != window_enable);
  assign test_refused = ((bist_request || window_change) && !idle)
                        || (bist_request && (window_enable || window_request))
                        || (window_request && !window_enable && bist_busy);
  assign test_change = (bist_request && !bist_busy) || window_change;
  assign window_command = strb[0] && (wdata[1:0] != 2'b00);
  assign window_refused = !window_enable || (window_sel > 5'd16);
  assign sctrl_write = write && (offset == S_SCTRL) && strb[0];

  // a partial or slice control write reads the slice register first, and a control write is
  // then checked against the slice's window bit
  logic [31:0] slice_rdata;
  logic [31:0] merge_base;
  logic [31:0] slice_merged;
  logic        sctrl_refused;

  assign slice_rdata = op_rdata[slice];
  assign slice_merged = merge(merge_base, wdata, strb);
  assign sctrl_refused = (offset == S_SCTRL)
                         && (((slice_merged[0] || slice_merged[1] != merge_base[1]) && !idle)
                             || (slice_merged[0] && (slice_merged[1] || merge_base[1] || window_enable))
                             || (slice_merged[1] && !merge_base[1] && bist_busy));

  // slice and macro of a window select above 4
  always_comb begin
    window_slice = 2'd0;
    window_macro = 2'd0;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 3; m++) begin
        if (window_sel == 5'(5 + 3 * k + m)) begin
          window_slice = 2'(k);
          window_macro = 2'(m);
        end
      end
    end
  end

  // slice operation of the current step
  always_comb begin
    op_slices = 4'b0001 << slice;
    op_write = write;
    op_addr = offset;
    op_wdata = wdata;
    last_step = 1'b1;
    next_step = step + 5'd1;
    case (seq)
      SEQ_MERGE: begin
        op_write = (step != 5'd0);
        op_wdata = slice_merged;
        last_step = (step != 5'd0);
      end
      SEQ_AGE: begin
        op_slices = 4'hF;
        op_write = 1'b1;
        op_addr = (word == A_AGE_TICK) ? S_AGE_TICK : S_AGE_LIMIT;
        op_wdata = (word == A_AGE_TICK) ? {8'd0, age_tick} : {28'd0, age_limit};
      end
      SEQ_STATUS: begin
        op_slices = 4'hF;
        op_write = 1'b0;
        op_addr = S_SSTATUS;
      end
      SEQ_TEST: begin
        op_slices = 4'hF;
        op_write = 1'b1;
        op_addr = S_SCTRL;
        op_wdata = {30'd0, test_command};
      end
      SEQ_WINDOW: begin
        op_slices = 4'b0001 << window_slice;
        op_write = 1'b1;
        last_step = 1'b0;
        if (step == W_SEL) begin
          op_addr = S_WIN_SEL;
          op_wdata = {30'd0, window_macro};
        end else if (step == W_ADDR) begin
          op_addr = S_WIN_ADDR;
          op_wdata = {25'd0, window_addr[6:0]};
          next_step = wdata[1] ? W_DATA_OUT : W_READ;
        end else if (step < W_WRITE) begin
          op_addr = S_WIN_DATA + {3'd0, step[2:0] - 3'd2, 2'b00};
          op_wdata = window_data[step[2:0] - 3'd2];
        end else if (step == W_WRITE) begin
          op_addr = S_WIN_CMD;
          op_wdata = 32'd2;
          last_step = !wdata[0];
        end else if (step == W_READ) begin
          op_addr = S_WIN_CMD;
          op_wdata = 32'd1;
        end else begin
          op_write = 1'b0;
          op_addr = S_WIN_DATA + {3'd0, step[2:0] - 3'd4, 2'b00};
          last_step = (step == W_LAST);
        end
      end
      default: begin
      end
    endcase
  end

  // read data of local registers, apart from the address table
  logic [31:0] local_rdata;

  logic [39:0]  queue_base;
  logic [15:0]  queue_size;
  logic [15:0]  queue_cons;
  logic [15:0]  queue_prod;

  assign queue_base = cq_base[queue];
  assign queue_size = cq_size[queue];
  assign queue_cons = cq_cons[queue];
  assign queue_prod = cq_prod[queue];

  always_comb begin
    local_rdata = '0;
    if (cq_region) begin
      case (field)
        3'd0: local_rdata = queue_base[31:0];
        3'd1: local_rdata = {24'd0, queue_base[39:32]};
        3'd2: local_rdata = {16'd0, queue_size};
        3'd3: local_rdata = {16'd0, queue_cons};
        3'd4: local_rdata = {16'd0, queue_prod};
        default: local_rdata = '0;
      endcase
    end else if (window_region) begin
      local_rdata = window_data[field];
    end else if (!laddr_region) begin
      case (word)
        A_ID: local_rdata = ID_VALUE;
        A_CTRL: local_rdata = {24'd0, queue_en, 3'd0, run};
        A_AGE_TICK: local_rdata = {8'd0, age_tick};
        A_AGE_LIMIT: local_rdata = {28'd0, age_limit};
        A_BUF_BASE_LO: local_rdata = buf_base[31:0];
        A_BUF_BASE_HI: local_rdata = {24'd0, buf_base[39:32]};
        A_FREE_BASE_LO: local_rdata = free_base[31:0];
        A_FREE_BASE_HI: local_rdata = {24'd0, free_base[39:32]};
        A_FREE_SIZE: local_rdata = {16'd0, free_size};
        A_FREE_PROD: local_rdata = {16'd0, free_prod};
        A_FREE_CONS: local_rdata = {16'd0, free_cons};
        A_BIST_CTRL: local_rdata = {30'd0, window_enable, 1'b0};
        A_WIN_SEL: local_rdata = {27'd0, window_sel};
        A_WIN_ADDR: local_rdata = {24'd0, window_addr};
        default: local_rdata = '0;
      endcase
    end
  end

  // The address table is placed beside the parser, which reads it whole, so its read mux is
  // registered on its own and the result crosses the die in the next cycle.
  logic [31:0] table_rdata;

  // one and-or term for each of the 32 address words, taken from the table as one vector, since
  // Icarus, which the four-state check builds with, takes no variable index into a packed array
  // inside an expression
  logic [1023:0] table_words;

  assign table_words = laddr;

  always_comb begin
    table_rdata = '0;
    for (int e = 0; e < 8; e++) begin
      for (int w = 0; w < 4; w++)
        table_rdata = table_rdata | ({32{table_entry == 3'(e) && table_field == 3'(w)}} & table_words[128 * e + 32 * w +: 32]);
    end
    if (table_field == 3'd4)
      table_rdata[1:0] = {laddr_v6[table_entry], laddr_valid[table_entry]};
  end

  // status words, with the slices' bist state read just before
  logic        all_busy;
  logic        all_done;
  logic        all_fail;
  logic [16:0] all_fail_mask;
  logic [31:0] status_word;
  logic [31:0] bist_status_word;

  assign all_busy = bist_busy || (slice_busy != 4'd0);
  assign all_done = bist_done && (slice_done == 4'hF);
  assign all_fail = bist_fail || (slice_fail != 4'd0);
  assign all_fail_mask = {slice_fail_mask, bist_fail_mask};

  always_comb begin
    status_word = '0;
    status_word[0] = idle;
    status_word[7:4] = b_err;
    status_word[8] = r_err;
    status_word[15:12] = cq_full;
    status_word[16] = all_busy;
    status_word[17] = all_done;
    status_word[18] = all_fail;
    status_word[19] = window_enable;
  end

  always_comb begin
    bist_status_word = '0;
    bist_status_word[0] = all_busy;
    bist_status_word[1] = all_done;
    bist_status_word[2] = all_fail;
    bist_status_word[28:12] = all_fail_mask;
  end

  // clearing after bist
  logic bist_busy_last;
  logic bist_busy_fall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy_last <= 1'b0;
    end else begin
      bist_busy_last <= bist_busy;
    end
  end

  assign bist_busy_fall = bist_busy_last && !bist_busy;

  // A request is taken two cycles after start, from local read data registered in between: the
  // link loads the address with start, and the bank's copies of it follow a cycle later. The link
  // holds every request field until done.
  logic        start_early;
  logic        start_delayed;
  logic [31:0] local_data;
  logic [31:0] table_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_early <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      start_early <= start;
      start_delayed <= start_early;
    end
  end

  always_ff @(posedge clk) begin
    local_data <= local_rdata;
    table_data <= table_rdata;
  end

  // The operations of a window access to a slice macro are streamed, one every second cycle, so
  // the slice sees each request pulse as a new access. They are retired in order by the registered
  // acknowledge, and the first data word after the read command waits a third cycle because the
  // slice loads its window data two cycles after that command.
  logic            stream_issue;
  logic            retire;
  logic [1:0]      gap;
  logic [1:0]      open_count;
  logic [1:0][4:0] open_step;

  logic stream_ready;

  assign retire = (state == STREAM) && op_ack[window_slice];
  assign stream_ready = (state == STREAM) && !inflight_last && (gap == 2'd0);
  assign stream_issue = stream_ready && (open_count != 2'd2 || retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      open_count <= '0;
    end else begin
      if (stream_issue) begin
        gap <= (step == W_READ) ? 2'd2 : 2'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (stream_issue && !retire) begin
        open_count <= open_count + 2'd1;
      end else if (retire && !stream_issue) begin
        open_count <= open_count - 2'd1;
      end
    end
  end

  // open steps, oldest first
  always_ff @(posedge clk) begin
    if (retire) begin
      open_step[0] <= open_step[1];
    end
    if (stream_issue) begin
      open_step[open_count - 2'(retire)] <= step;
    end
  end

  // request engine, which otherwise issues the next slice operation in the cycle the last
  // acknowledge arrives
  // The acknowledge comes from flops beside the slices, so keep holds the terms that wait for
  // no acknowledge apart and the acknowledge meets them in the last levels before the request.
  (* keep *) logic       issue_now;
  (* keep *) logic [3:0] issue_on_ack;
  (* keep *) logic       issue_on_done;
  logic                  leaving_window;

  assign issue_now = (state == ISSUE) || (stream_ready && open_count != 2'd2);
  assign issue_on_ack = {4{stream_ready}} & (4'b0001 << window_slice);
  assign issue_on_done = (state == WAIT) && !inflight_last && seq != SEQ_MERGE;
  assign op_issue = issue_now || (issue_on_ack & op_ack) != 4'd0 || (issue_on_done && op_done);
  assign leaving_window = (seq == SEQ_TEST) && !test_command[1] && window_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      seq <= SEQ_NONE;
      step <= '0;
      inflight_last <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      access_start <= 1'b0;
      bist_start <= 1'b0;
      cache_clear <= 1'b0;
      window_enable <= 1'b0;
    end else begin
      done <= 1'b0;
      access_start <= 1'b0;
      bist_start <= 1'b0;
      cache_clear <= bist_busy_fall;
      if (op_issue) begin
        step <= next_step;
        inflight_last <= last_step;
      end
      case (state)
        IDLE: begin
          if (start_delayed) begin
            step <= '0;
            inflight_last <= 1'b0;
            error <= 1'b0;
            seq <= SEQ_NONE;
            state <= LOCAL;
            if (forwarded) begin
              if ((write && strb != 4'hF) || sctrl_write) begin
                seq <= SEQ_MERGE;
              end else begin
                seq <= SEQ_FORWARD;
              end
              state <= ISSUE;
            end else if (write && (word == A_AGE_TICK || word == A_AGE_LIMIT)) begin
              seq <= SEQ_AGE;
            end else if (!write && (word == A_STATUS || word == A_BIST_STATUS)) begin
              seq <= SEQ_STATUS;
              state <= ISSUE;
            end else if (write && word == A_BIST_CTRL) begin
              if (test_refused) begin
                error <= 1'b1;
              end else if (test_change) begin
                seq <= SEQ_TEST;
                state <= ISSUE;
              end
            end else if (write && word == A_WIN_CMD && window_command) begin
              if (window_refused) begin
                error <= 1'b1;
              end else if (window_sel < 5'd5) begin
                state <= ACCESS;
                access_start <= 1'b1;
              end else begin
                seq <= SEQ_WINDOW;
                state <= STREAM;
              end
            end else if (run_refused) begin
              error <= 1'b1;
            end
          end
        end
        LOCAL: begin
          if (seq == SEQ_NONE) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= WAIT;
        end
        CHECK: begin
          if (sctrl_refused) begin
            state <= IDLE;
            done <= 1'b1;
            error <= 1'b1;
          end else begin
            state <= ISSUE;
          end
        end
        WAIT: begin
          if (op_done) begin
            if (seq == SEQ_MERGE && !inflight_last) begin
              state <= CHECK;
            end else if (inflight_last && seq == SEQ_STATUS) begin
              state <= FINISH;
            end else if (inflight_last) begin
              state <= IDLE;
              done <= 1'b1;
              if (seq == SEQ_TEST) begin
                bist_start <= test_command[0];
                window_enable <= test_command[1];
                cache_clear <= leaving_window || bist_busy_fall;
              end
            end
          end
        end
        ACCESS: begin
          if (access_done) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        STREAM: begin
          if (inflight_last && open_count == 2'd1 && retire) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_delayed) begin
      test_command <= {window_request, bist_request && !bist_busy};
    end
  end

  // response data, also the base that a local write merges into, with 0 for every write
  always_ff @(posedge clk) begin
    if (state == IDLE && start_delayed) begin
      rdata <= laddr_region ? table_data : local_data;
    end else if (state == LOCAL || state == CHECK || state == ACCESS || state == STREAM) begin
      if (write) begin
        rdata <= 32'd0;
      end
    end else if (state == WAIT && op_done && write) begin
      rdata <= 32'd0;
    end else if (state == WAIT && op_done && seq == SEQ_FORWARD) begin
      rdata <= slice_rdata;
    end else if (state == FINISH) begin
      rdata <= (word == A_STATUS) ? status_word : bist_status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && op_done && seq == SEQ_MERGE && !inflight_last) begin
      merge_base <= slice_rdata;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_busy[k] <= 1'b0;
        slice_done[k] <= 1'b0;
        slice_fail[k] <= 1'b0;
        slice_fail_mask[3 * k +: 3] <= '0;
      end else if (state == WAIT && seq == SEQ_STATUS && op_ack[k]) begin
        slice_busy[k] <= op_rdata[k][0];
        slice_done[k] <= op_rdata[k][1];
        slice_fail[k] <= op_rdata[k][2];
        slice_fail_mask[3 * k +: 3] <= op_rdata[k][5:3];
      end
    end
  end

  // window access to the top macros
  assign access_macro = window_sel[2:0];
  assign access_write = wdata[1];
  assign access_read = wdata[0];
  assign access_addr = window_addr;
  assign access_wdata = {window_data[3], window_data[2], window_data[1], window_data[0]};

  // register writes, where the read data of a writable register is its stored value
  logic        local_write;
  logic [31:0] merged;

  assign local_write = (state == LOCAL) && write && !forwarded && !error;

  // A window word's address is never forwarded (bits 11:10 are 00), so a window write leaves
  // the forward decode out and takes the registered word decode alone: through local_write,
  // bank_addr[10] still reached the window data by way of the west column (top tree 28: -54.2 ps).
  logic        window_write;

  assign window_write = (state == LOCAL) && write && !error;
  assign merged = merge(rdata, wdata, strb);

  // a core reset loads every register through its write enable, so that the wide words can sit
  // behind clock gates that also open for the reset
  logic        clear;
  logic [31:0] value;
  logic [31:0] value_n;
  logic        load_word;
  logic [3:0]  load_queue;
  logic [7:0]  load_entry;

  // The reset reaches these loads through a register of the bank's own: from the synchronizer,
  // its net crossed between the columns twice on the way to the window data (-253.1 ps on the
  // global route's parasitics after placement 24). The loads follow the reset one cycle late, and
  // a core reset lasts at least 32 cycles.
  always_ff @(posedge clk) begin
    clear <= !rst_n;
  end

  assign value = clear ? 32'd0 : merged;

  // Words that leave the block are held inverted. The kit's only flop has an inverted output, so
  // a word held true needs an inverter on every bit of its port, 1,024 of them for the table.
  assign value_n = ~value;
  assign load_word = local_write && !cq_region && !laddr_region && !window_region;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load_queue[i] = local_write && cq_region && (queue == 2'(i));
    end
    for (int i = 0; i < 8; i++) begin
      load_entry[i] = local_write && table_region && (table_entry == 3'(i));
    end
  end

  // narrow control words
  logic [7:0]  buf_base_high_n;
  logic [7:0]  free_base_high_n;
  logic [31:0] buf_base_low_n;
  logic [31:0] free_base_low_n;
  logic [15:0] free_size_n;
  logic [15:0] free_prod_n;

  always_ff @(posedge clk) begin
    if (clear || (load_word && word == A_CTRL)) begin
      run <= value[0];
      queue_en <= value[7:4];
    end
    if (clear || (load_word && word == A_AGE_LIMIT)) begin
      age_limit <= clear ? 4'd4 : merged[3:0];
    end
    if (clear || (load_word && word == A_BUF_BASE_HI)) begin
      buf_base_high_n <= value_n[7:0];
    end
    if (clear || (load_word && word == A_FREE_BASE_HI)) begin
      free_base_high_n <= value_n[7:0];
    end
    if (clear || (load_word && word == A_WIN_SEL)) begin
      window_sel <= value[4:0];
    end
    if (clear || (load_word && word == A_WIN_ADDR)) begin
      window_addr <= value[7:0];
    end
  end

  // wide words behind clock gates
  logic [4:0] word_clk;

  gro_slice_gate u_age_tick_gate (
    .clk       (clk),
    .enable    (clear || (load_word && word == A_AGE_TICK)),
    .scan_en   (scan_en),
    .gated_clk (word_clk[0])
  );

  gro_slice_gate u_buf_base_gate (
    .clk       (clk),
    .enable    (clear || (load_word && word == A_BUF_BASE_LO)),
    .scan_en   (scan_en),
    .gated_clk (word_clk[1])
  );

  gro_slice_gate u_free_base_gate (
    .clk       (clk),
    .enable    (clear || (load_word && word == A_FREE_BASE_LO)),
    .scan_en   (scan_en),
    .gated_clk (word_clk[2])
  );

  gro_slice_gate u_free_size_gate (
    .clk       (clk),
    .enable    (clear || (load_word && word == A_FREE_SIZE)),
    .scan_en   (scan_en),
    .gated_clk (word_clk[3])
  );

  gro_slice_gate u_free_prod_gate (
    .clk       (clk),
    .enable    (clear || (load_word && word == A_FREE_PROD)),
    .scan_en   (scan_en),
    .gated_clk (word_clk[4])
  );

  always_ff @(posedge word_clk[0]) begin
    age_tick <= clear ? 24'd1024 : merged[23:0];
  end

  always_ff @(posedge word_clk[1]) begin
    buf_base_low_n <= value_n;
  end

  always_ff @(posedge word_clk[2]) begin
    free_base_low_n <= value_n;
  end

  assign buf_base = ~{buf_base_high_n, buf_base_low_n};
  assign free_base = ~{free_base_high_n, free_base_low_n};

  always_ff @(posedge word_clk[3]) begin
    free_size_n <= value_n[15:0];
  end

  always_ff @(posedge word_clk[4]) begin
    free_prod_n <= value_n[15:0];
  end

  assign free_size = ~free_size_n;
  assign free_prod = ~free_prod_n;

  // completion rings
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic [3:0]  queue_clk;
    logic [31:0] base_low_n;
    logic [7:0]  base_high_n;
    logic [15:0] size_n;
    logic [15:0] cons_n;

    for (genvar f = 0; f < 4; f++) begin : g_field
      gro_slice_gate u_gate (
        .clk       (clk),
        .enable    (clear || (load_queue[i] && field == 3'(f))),
        .scan_en   (scan_en),
        .gated_clk (queue_clk[f])
      );
    end

    always_ff @(posedge queue_clk[0]) begin
      base_low_n <= value_n;
    end

    always_ff @(posedge queue_clk[1]) begin
      base_high_n <= value_n[7:0];
    end

    always_ff @(posedge queue_clk[2]) begin
      size_n <= value_n[15:0];
    end

    always_ff @(posedge queue_clk[3]) begin
      cons_n <= value_n[15:0];
    end

    assign cq_base[i] = ~{base_high_n, base_low_n};
    assign cq_size[i] = ~size_n;
    assign cq_cons[i] = ~cons_n;
  end

  // local address table
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [3:0] entry_clk;
    logic       valid;
    logic       v6;

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic [31:0] address_n;

      gro_slice_gate u_gate (
        .clk       (clk),
        .enable    (clear || (load_entry[i] && table_field == 3'(w))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[w])
      );

      always_ff @(posedge entry_clk[w]) begin
        address_n <= value_n;
      end

      assign laddr[i][32 * w +: 32] = ~address_n;
    end

    always_ff @(posedge clk) begin
      if (clear || (load_entry[i] && table_field == 3'd4)) begin
        valid <= value[0];
        v6 <= value[1];
      end
    end

    assign laddr_valid[i] = valid;
    assign laddr_v6[i] = v6;
  end

  // error clear pulses
  always_ff @(posedge clk) begin
    if (clear) begin
      err_clear <= '0;
    end else begin
      err_clear <= (load_word && word == A_ERRCLR) ? {merged[8], merged[7:4]} : 5'd0;
    end
  end

  // window data, written by the host or filled by a window read
  logic         access_capture;
  logic         slice_capture;
  logic [2:0]   slice_word;
  logic [255:0] access_word;
  logic         host_any;
  logic [31:0]  fill;

  assign access_capture = (state == ACCESS) && access_done && access_read;
  assign slice_capture = retire && (open_step[0] >= W_DATA_IN);
  assign slice_word = open_step[0][2:0] - 3'd4;
  assign access_word = {128'd0, access_rdata};

  // A host write and a slice capture fall in different states, so one word bus serves both. The
  // select takes the registered word decode, whose OR is the window region: decoded from
  // bank_addr, it crossed to the slice answers' registers in the west column and back (top tree
  // 27: -47.5 ps).
  assign host_any = clear || (window_write && (window_hit != 8'd0));
  assign fill = host_any ? value : op_rdata[window_slice];

  for (genvar i = 0; i < 8; i++) begin : g_window
    logic        host_load;
    logic        slice_load;
    logic        window_clk;
    logic [31:0] data;

    assign host_load = clear || (window_write && window_hit[i]);
    assign slice_load = slice_capture && (slice_word == 3'(i));

    gro_slice_gate u_gate (
      .clk       (clk),
      .enable    (host_load || access_capture || slice_load),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (host_load || slice_load) begin
        data <= fill;
      end else begin
        data <= access_word[32 * i +: 32];
      end
    end

    assign window_data[i] = data;
  end

endmodule
