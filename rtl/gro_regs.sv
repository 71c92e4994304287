module gro_regs (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              pclk,
  input  logic              apb_rst_n,
  input  logic              scan_en,
  input  logic [11:0]       apb_paddr,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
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
  output logic              tst_en,
  output logic [4:0]        tst_ce,
  output logic              tst_we,
  output logic [7:0]        tst_addr,
  output logic [127:0]      tst_wdata,
  input  logic [4:0][127:0] tst_rdata,
  output logic [3:0]        reg_req,
  output logic [3:0]        reg_we,
  output logic [3:0][7:0]   reg_addr,
  output logic [3:0][31:0]  reg_wdata,
  input  logic [3:0][31:0]  reg_rdata,
  input  logic [3:0]        reg_ack
);

  // apb side
  logic        req;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic [1:0]  ack_state;
  logic [31:0] ack_rdata;
  logic        ack_error;

  gro_regs_apb u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_rst_n  (core_rst_n),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack_state   (ack_state),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  // clk side of the handshake
  logic        start;
  logic        write;
  logic [11:2] addr;
  logic [31:0] wdata;
  logic [3:0]  strb;
  logic        done;
  logic [31:0] rdata;
  logic        error;

  gro_regs_link u_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .req       (req),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_strb  (req_strb),
    .ack_state (ack_state),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error),
    .start     (start),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .strb      (strb),
    .done      (done),
    .rdata     (rdata),
    .error     (error)
  );

  // register bank
  logic         op_issue;
  logic [3:0]   op_slices;
  logic         op_write;
  logic [7:0]   op_addr;
  logic [31:0]  op_wdata;
  logic [3:0]   op_ack;
  logic         op_done;
  logic [3:0][31:0] op_rdata;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [4:0]   bist_fail_mask;
  logic         window_enable;
  logic         access_start;
  logic [2:0]   access_macro;
  logic         access_write;
  logic         access_read;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic         access_done;
  logic [127:0] access_rdata;

  gro_regs_bank u_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .strb           (strb),
    .done           (done),
    .rdata          (rdata),
    .error          (error),
    .run            (run),
    .stopped        (stopped),
    .queue_en       (queue_en),
    .buf_base       (buf_base),
    .free_base      (free_base),
    .free_size      (free_size),
    .free_prod      (free_prod),
    .cq_base        (cq_base),
    .cq_size        (cq_size),
    .cq_cons        (cq_cons),
    .err_clear      (err_clear),
    .cache_clear    (cache_clear),
    .laddr_valid    (laddr_valid),
    .laddr_v6       (laddr_v6),
    .laddr          (laddr),
    .free_cons      (free_cons),
    .cq_prod        (cq_prod),
    .b_err          (b_err),
    .r_err          (r_err),
    .cq_full        (cq_full),
    .quiet          (quiet),
    .parser_idle    (parser_idle),
    .drained        (drained),
    .op_issue       (op_issue),
    .op_slices      (op_slices),
    .op_write       (op_write),
    .op_addr        (op_addr),
    .op_wdata       (op_wdata),
    .op_ack         (op_ack),
    .op_done        (op_done),
    .op_rdata       (op_rdata),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .window_enable  (window_enable),
    .access_start   (access_start),
    .access_macro   (access_macro),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // slice register ports
  gro_regs_slices u_slices (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .op_issue  (op_issue),
    .op_slices (op_slices),
    .op_write  (op_write),
    .op_addr   (op_addr),
    .op_wdata  (op_wdata),
    .op_ack    (op_ack),
    .op_done   (op_done),
    .op_rdata  (op_rdata),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // bist and window of the top macros
  gro_regs_test u_test (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .window_enable  (window_enable),
    .access_start   (access_start),
    .access_macro   (access_macro),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .tst_en         (tst_en),
    .tst_ce         (tst_ce),
    .tst_we         (tst_we),
    .tst_addr       (tst_addr),
    .tst_wdata      (tst_wdata),
    .tst_rdata      (tst_rdata)
  );

endmodule
