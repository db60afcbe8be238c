// FC-NVMe target response scheduler for one 64GFC port.
module fcrsp_sched #(
  parameter int LOGINS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         mac_valid,
  input  logic         mac_ready,
  output logic [63:0]  mac_data,
  output logic         mac_sof,
  output logic         mac_eof,
  output logic [2:0]   mac_empty,
  input  logic         mac_rrdy,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [143:0] cpl_data,

  input  logic         xo_valid,
  output logic         xo_ready,
  input  logic [63:0]  xo_data,

  output logic         xc_valid,
  input  logic         xc_ready,
  output logic [10:0]  xc_xid,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // RESETS AND CORE READY
  logic core_rst_n;
  logic apb_rst_n;
  logic core_ready;
  logic reload_done;
  logic [7:0] sweep_done;

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &sweep_done & reload_done;
    end
  end

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // COMPLETION INTAKE
  logic [9:0]  pool_free;
  logic [2:0]  appq_free;
  logic [7:0]  lookup_valid;
  logic [63:0] lookup_row;
  logic        close_valid;
  logic [10:0] close_xid;
  logic        close_ready;
  logic [7:0]  close_push;
  logic        first_valid;
  logic [10:0] first_xid;
  logic        open_valid;
  logic [10:0] open_xid;
  logic [63:0] open_data;
  logic        open_ready;
  logic [7:0]  open_push;
  logic        linker_valid;
  logic [7:0]  linker_bank;
  logic [10:0] linker_xid;
  logic [95:0] linker_data;
  logic        linker_accept;
  logic        xc_taken;
  logic [3:0]  stale_drops;
  logic [15:0] drop_id;

  assign xc_taken = xc_valid & xc_ready;

  cpl_intake u_cpl_intake (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .pool_free    (pool_free),
    .appq_free    (appq_free),
    .lookup_valid (lookup_valid),
    .lookup_row   (lookup_row),
    .close_valid  (close_valid),
    .close_xid    (close_xid),
    .close_ready  (close_ready),
    .close_push   (close_push),
    .first_valid  (first_valid),
    .first_xid    (first_xid),
    .open_valid   (open_valid),
    .open_xid     (open_xid),
    .open_ready   (open_ready),
    .open_push    (open_push),
    .link_valid   (linker_valid),
    .link_bank    (linker_bank),
    .link_xid     (linker_xid),
    .link_data    (linker_data),
    .link_accept  (linker_accept),
    .xc_taken     (xc_taken),
    .xc_xid       (xc_xid),
    .stale_drops  (stale_drops),
    .drop_id      (drop_id)
  );

  // EXCHANGE OPEN PORT
  xo_port u_xo_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .xo_valid   (xo_valid),
    .xo_ready   (xo_ready),
    .xo_data    (xo_data),
    .first_valid (first_valid),
    .first_xid   (first_xid),
    .open_valid (open_valid),
    .open_xid   (open_xid),
    .open_data  (open_data),
    .open_ready (open_ready)
  );

  // EXCHANGE TABLE BANKS
  logic [7:0]   resp_push;
  logic [7:0]   resp_row;
  logic [63:0]  resp_data;
  logic [7:0]   capture_valid;
  logic [511:0] capture_data;
  logic [7:0]   bank_close_done;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    xt_bank u_xt_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .lookup_valid  (lookup_valid[b]),
      .lookup_row    (lookup_row[8*b +: 8]),
      .resp_push     (resp_push[b]),
      .resp_row      (resp_row),
      .resp_data     (resp_data),
      .close_push    (close_push[b]),
      .close_row     (close_xid[10:3]),
      .open_push     (open_push[b]),
      .open_row      (open_xid[10:3]),
      .open_data     (open_data),
      .capture_valid (capture_valid[b]),
      .capture_data  (capture_data[64*b +: 64]),
      .close_done    (bank_close_done[b]),
      .sweep_done    (sweep_done[b])
    );
  end


  // BANK RETURN AND LINKER
  logic        return_valid;
  logic [63:0] return_data;
  logic        app_valid;
  logic [6:0]  app_login;
  logic [10:0] app_xid;
  logic [15:0] app_ox_id;
  logic [15:0] app_seq_cnt;
  logic        app_forced;
  logic [31:0] app_dw0;
  logic [31:0] app_dw2;
  logic [31:0] app_dw3;
  logic [21:0] app_len;
  logic [15:0] drop_state;

  xt_return u_xt_return (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .return_valid  (return_valid),
    .return_data   (return_data)
  );

  rsp_linker #(
    .LOGINS (LOGINS)
  ) u_rsp_linker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_valid   (linker_valid),
    .link_bank    (linker_bank),
    .link_xid     (linker_xid),
    .link_data    (linker_data),
    .return_valid (return_valid),
    .return_data  (return_data),
    .link_accept  (linker_accept),
    .resp_push    (resp_push),
    .resp_row     (resp_row),
    .resp_data    (resp_data),
    .app_valid    (app_valid),
    .app_login    (app_login),
    .app_xid      (app_xid),
    .app_ox_id    (app_ox_id),
    .app_seq_cnt  (app_seq_cnt),
    .app_forced   (app_forced),
    .app_dw0      (app_dw0),
    .app_dw2      (app_dw2),
    .app_dw3      (app_dw3),
    .app_len      (app_len),
    .stale_drops  (stale_drops),
    .drop_state   (drop_state)
  );

  // RESPONSE POOL
  logic [6:0]  append_login;
  logic [8:0]  append_ptr;
  logic        append_forced;
  logic [10:0] append_xid;
  logic [15:0] append_ox_id;
  logic [15:0] append_seq_cnt;
  logic        append_grant;
  logic [8:0]  append_tail_ptr;
  logic        append_list_busy;
  logic        append_ersp;
  logic        pick_valid;
  logic [6:0]  pick_login;
  logic [8:0]  pick_ptr;
  logic        pick_ersp;
  logic [10:0] pick_xid;
  logic [15:0] pick_ox_id;
  logic [15:0] pick_seq_cnt;
  logic        pick_room;
  logic [63:0] pool_data_a;
  logic [53:0] pool_data_b;
  logic [8:0]  link_ptr;
  logic        link_ersp;
  logic [10:0] link_xid;
  logic [15:0] link_ox_id;
  logic [15:0] link_seq_cnt;
  logic        free_valid;
  logic [8:0]  free_ptr;

  rsp_pool u_rsp_pool (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .app_valid        (app_valid),
    .app_login        (app_login),
    .app_xid          (app_xid),
    .app_ox_id        (app_ox_id),
    .app_seq_cnt      (app_seq_cnt),
    .app_forced       (app_forced),
    .app_dw0          (app_dw0),
    .app_dw2          (app_dw2),
    .app_dw3          (app_dw3),
    .app_len          (app_len),
    .pool_free        (pool_free),
    .appq_free        (appq_free),
    .append_login     (append_login),
    .append_ptr       (append_ptr),
    .append_forced    (append_forced),
    .append_xid       (append_xid),
    .append_ox_id     (append_ox_id),
    .append_seq_cnt   (append_seq_cnt),
    .append_grant     (append_grant),
    .append_tail_ptr  (append_tail_ptr),
    .append_list_busy (append_list_busy),
    .append_ersp      (append_ersp),
    .pick_valid       (pick_valid),
    .pick_ptr         (pick_ptr),
    .pool_data_a      (pool_data_a),
    .pool_data_b      (pool_data_b),
    .link_ptr         (link_ptr),
    .link_ersp        (link_ersp),
    .link_xid         (link_xid),
    .link_ox_id       (link_ox_id),
    .link_seq_cnt     (link_seq_cnt),
    .free_valid       (free_valid),
    .free_ptr         (free_ptr)
  );

  // LOGIN CONTEXT
  logic [47:0] ctx_pick_data;
  logic        ctx_req_valid;
  logic        ctx_req_write;
  logic        ctx_req_word;
  logic [6:0]  ctx_req_row;
  logic [63:0] ctx_req_wdata;
  logic        credit_load;
  logic        ctx_ack;
  logic [63:0] ctx_rdata;
  logic [15:0] credit_init;
  logic [7:0]  rsp_seq_id;
  logic        sched_load_valid;
  logic [6:0]  sched_load_login;
  logic [10:0] sched_load_quantum;
  logic [7:0]  sched_load_ratio;

  login_ctx #(
    .LOGINS (LOGINS)
  ) u_login_ctx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pick_valid         (pick_valid),
    .pick_login         (pick_login),
    .ctx_pick_data      (ctx_pick_data),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_write      (ctx_req_write),
    .ctx_req_word       (ctx_req_word),
    .ctx_req_row        (ctx_req_row),
    .ctx_req_wdata      (ctx_req_wdata),
    .ctx_ack            (ctx_ack),
    .ctx_rdata          (ctx_rdata),
    .credit_init        (credit_init),
    .rsp_seq_id         (rsp_seq_id),
    .reload_done        (reload_done),
    .sched_load_valid   (sched_load_valid),
    .sched_load_login   (sched_load_login),
    .sched_load_quantum (sched_load_quantum),
    .sched_load_ratio   (sched_load_ratio)
  );

  // SCHEDULER
  logic [15:0] credit_now;

  dwrr_pick #(
    .LOGINS (LOGINS)
  ) u_dwrr_pick (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .mac_rrdy           (mac_rrdy),
    .credit_init        (credit_init),
    .credit_load        (credit_load),
    .credit_load_value  (ctx_req_wdata[15:0]),
    .credit_now         (credit_now),
    .append_login       (append_login),
    .append_ptr         (append_ptr),
    .append_forced      (append_forced),
    .append_xid         (append_xid),
    .append_ox_id       (append_ox_id),
    .append_seq_cnt     (append_seq_cnt),
    .append_grant       (append_grant),
    .append_tail_ptr    (append_tail_ptr),
    .append_list_busy   (append_list_busy),
    .append_ersp        (append_ersp),
    .link_ptr           (link_ptr),
    .link_ersp          (link_ersp),
    .link_xid           (link_xid),
    .link_ox_id         (link_ox_id),
    .link_seq_cnt       (link_seq_cnt),
    .sched_load_valid   (sched_load_valid),
    .sched_load_login   (sched_load_login),
    .sched_load_quantum (sched_load_quantum),
    .sched_load_ratio   (sched_load_ratio),
    .pick_room          (pick_room),
    .pick_valid         (pick_valid),
    .pick_login         (pick_login),
    .pick_ptr           (pick_ptr),
    .pick_ersp          (pick_ersp),
    .pick_xid           (pick_xid),
    .pick_ox_id         (pick_ox_id),
    .pick_seq_cnt       (pick_seq_cnt)
  );

  // FRAME BUILDER
  logic [31:0] frames_sent;
  logic [31:0] ersps_sent;

  frame_builder #(
    .LOGINS (LOGINS)
  ) u_frame_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .pick_login    (pick_login),
    .pick_ptr      (pick_ptr),
    .pick_ersp     (pick_ersp),
    .pick_xid      (pick_xid),
    .pick_ox_id    (pick_ox_id),
    .pick_seq_cnt  (pick_seq_cnt),
    .pick_room     (pick_room),
    .pool_data_a   (pool_data_a),
    .pool_data_b   (pool_data_b),
    .ctx_pick_data (ctx_pick_data),
    .rsp_seq_id    (rsp_seq_id),
    .free_valid    (free_valid),
    .free_ptr      (free_ptr),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_data      (mac_data),
    .mac_sof       (mac_sof),
    .mac_eof       (mac_eof),
    .mac_empty     (mac_empty),
    .close_valid   (close_valid),
    .close_xid     (close_xid),
    .close_ready   (close_ready),
    .close_done    (bank_close_done),
    .xc_valid      (xc_valid),
    .xc_ready      (xc_ready),
    .xc_xid        (xc_xid),
    .frames_sent   (frames_sent),
    .ersps_sent    (ersps_sent)
  );

  // APB REGISTERS
  apb_regs #(
    .LOGINS (LOGINS)
  ) u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_ready    (core_ready),
    .drop_state    (drop_state),
    .drop_id       (drop_id),
    .frames_sent   (frames_sent),
    .ersps_sent    (ersps_sent),
    .credit_now    (credit_now),
    .credit_init   (credit_init),
    .rsp_seq_id    (rsp_seq_id),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_write (ctx_req_write),
    .ctx_req_word  (ctx_req_word),
    .ctx_req_row   (ctx_req_row),
    .ctx_req_wdata (ctx_req_wdata),
    .credit_load   (credit_load),
    .ctx_ack       (ctx_ack),
    .ctx_rdata     (ctx_rdata)
  );

endmodule
