`timescale 1ns/1ps

module fcrsp_sched_tb;

  import fcrsp_ref_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] A_ID          = 12'h000;
  localparam bit [11:0] A_CREDIT_INIT = 12'h004;
  localparam bit [11:0] A_RSP_SEQ_ID  = 12'h008;
  localparam bit [11:0] A_STATUS      = 12'h00C;
  localparam bit [11:0] A_CREDIT      = 12'h010;
  localparam bit [11:0] A_DROP_STATE  = 12'h014;
  localparam bit [11:0] A_DROP_ID     = 12'h018;
  localparam bit [11:0] A_FRAMES      = 12'h01C;
  localparam bit [11:0] A_ERSPS       = 12'h020;

  localparam int W_CTX0_LO = 0;
  localparam int W_CTX0_HI = 1;
  localparam int W_CTX1_LO = 2;
  localparam int W_CTX1_HI = 3;

  // COMPLETION KINDS
  localparam int K_ZERO   = 0;
  localparam int K_STATUS = 1;
  localparam int K_FUSED  = 2;
  localparam int K_PHASE  = 3;            // only the phase tag set in DW3
  localparam int K_MIX    = 4;

  // READY PATTERNS
  localparam int R_HIGH   = 0;
  localparam int R_LOW    = 1;
  localparam int R_RANDOM = 2;
  localparam int R_ELEVEN = 3;

  localparam int LATENCY_LIMIT = 11;
  localparam int STALE_AGE     = 16;      // edges after acceptance by which a frame must be under way

  // CLOCKS AND PORTS
  real period_ns = 1.136;

  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         presetn     = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

  wire          mac_valid;
  logic         mac_ready   = 1'b1;
  wire  [63:0]  mac_data;
  wire          mac_sof;
  wire          mac_eof;
  wire  [2:0]   mac_empty;
  logic         mac_rrdy    = 1'b0;

  logic         cpl_valid   = 1'b0;
  wire          cpl_ready;
  logic [143:0] cpl_data    = '0;

  logic         xo_valid    = 1'b0;
  wire          xo_ready;
  logic [63:0]  xo_data     = '0;

  wire          xc_valid;
  logic         xc_ready    = 1'b1;
  wire  [10:0]  xc_xid;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  fcrsp_sched dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mac_valid   (mac_valid),
    .mac_ready   (mac_ready),
    .mac_data    (mac_data),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_empty   (mac_empty),
    .mac_rrdy    (mac_rrdy),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .xo_valid    (xo_valid),
    .xo_ready    (xo_ready),
    .xo_data     (xo_data),
    .xc_valid    (xc_valid),
    .xc_ready    (xc_ready),
    .xc_xid      (xc_xid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // BENCH STATE
  fcrsp_model model;
  string      test_name = "workload";
  bit         verbose   = 1'b0;
  int         seed      = 1;
  bit [31:0]  rng       = 32'h2545_F491;
  longint     cycle     = 0;
  int         errors    = 0;
  int         nlogins   = 64;
  int         xid_kind [XIDS];
  longint     sof_at   [XIDS];                // first beat of each exchange's latest frame

  // monitors
  longint     cpl_fire_edge  = -1;
  longint     xo_fire_edge   = -1;
  longint     flush_edge     = -1;
  longint     last_cpl_edge  = -1;
  longint     last_eof_edge  = -1;
  int         cpl_accepted   = 0;
  int         cpl_answered   = 0;             // completions the model requires to be answered
  int         cpl_stalls     = 0;             // cycles with valid high and ready low
  int         xo_stalls      = 0;
  int         stall_at       = -1;
  bit         stall_watch    = 1'b0;

  // core reset tracking
  int         rst_low_edges  = 0;
  int         rst_high_edges = 0;
  bit         armed          = 1'b0;
  bit         releasing      = 1'b0;
  bit         sweeping       = 1'b0;
  bit         core_up        = 1'b0;
  longint     release_edge   = 0;
  longint     up_edge        = 0;
  longint     cpl_rise_edge  = -1;
  longint     xo_rise_edge   = -1;
  int         core_resets    = 0;
  int         frames_cut     = 0;
  bit         effect_in_frame = 1'b0;           // at the edge where the last core reset took effect
  bit         effect_xc_valid = 1'b0;
  bit         credit_programmed = 1'b0;

  // mac monitor
  bit         in_frame       = 1'b0;
  int         beat_index     = 0;
  int         frame_xid      = -1;
  longint     frame_sof_edge = 0;
  bit [63:0]  head_beat [3];
  bit         last_fire      = 1'b0;
  bit         mac_hold       = 1'b0;
  bit [63:0]  held_data      = '0;
  bit [4:0]   held_ctrl      = '0;
  bit         xc_hold        = 1'b0;
  bit [10:0]  held_xid       = '0;
  longint     mac_low_last   = 0;
  longint     xc_low_last    = 0;
  longint     frames_started = 0;
  longint     rrdy_total     = 0;
  longint     rrdy_hist [8];
  longint     credit_base    = 0;             // count at the last load, with the frames and R_RDYs seen by then
  longint     credit_base_frames = 0;
  longint     credit_base_rrdy   = 0;

  // frame kept for a directed check
  bit [63:0]  frame_beat [7];
  int         watch_xid      = -1;
  bit         watch_done     = 1'b0;
  bit [63:0]  watch_beat [7];

  // rates
  bit         noidle_on      = 1'b0;
  bit         idle_tally     = 1'b0;            // count idle cycles instead of failing on each
  int         idle_cycles    = 0;
  int         idle_gaps      = 0;
  longint     last_idle_edge = -1;
  bit         fig_on         = 1'b0;
  longint     last_sof_edge  = -1;
  bit         last_backlog   = 1'b0;
  bit         last_ersp      = 1'b0;
  longint     rsp_sum        = 0;
  int         rsp_n          = 0;
  longint     ersp_sum       = 0;
  int         ersp_n         = 0;

  // idle latency
  int         probe_xid      = -1;
  longint     probe_edge     = 0;
  int         lat_max        = -1;
  int         lat_n          = 0;

  // round robin over equal weights
  bit         order_on       = 1'b0;
  bit         order_arm      = 1'b0;
  int         order_first    = -1;            // login of the first answered completion
  int         order_last     = -1;
  int         order_frames   = 0;

  // weighted fairness
  bit         fair_on        = 1'b0;
  bit         fair_done      = 1'b0;
  int         fair_a         = 0;
  int         fair_b         = 0;
  int         fair_beats_a   = 0;
  int         fair_beats_b   = 0;
  int         fair_frames    = 0;

  // drivers
  typedef struct packed {
    bit [143:0] data;
    longint     at;
    int         after_xid;
    int         after_gap;
  } cpl_item_t;

  typedef struct packed {
    bit [63:0]  beat0;
    bit [63:0]  beat1;
    longint     at1;
    longint     at2;
  } xo_item_t;

  cpl_item_t  cpl_q [$];
  xo_item_t   xo_q  [$];
  bit         xo_second      = 1'b0;           // monitor expects the second open beat
  bit         xo_driving_second = 1'b0;        // driver sends the second open beat
  bit [63:0]  xo_first_beat  = '0;
  longint     xo_first_edge  = -1;
  int         cpl_gap_pct    = 0;
  int         xo_gap_pct     = 0;
  int         mac_mode       = R_HIGH;
  int         mac_pct        = 0;
  int         mac_phase      = 0;
  int         xc_mode        = R_HIGH;
  int         xc_pct         = 0;
  int         xc_phase       = 0;
  longint     rrdy_due [$];
  bit         rrdy_auto      = 1'b1;
  int         rrdy_delay     = 10;
  int         rrdy_span      = 0;
  bit         stretching     = 1'b0;

  // apb
  bit         apb_done       = 1'b0;
  bit [31:0]  apb_sampled_data = '0;
  bit         apb_sampled_err  = 1'b0;
  bit         apb_abort      = 1'b0;
  int         p_low_edges    = 0;
  int         p_high_edges   = 0;
  bit         p_in_reset     = 1'b0;
  int         p_reset_edges  = 0;
  bit [31:0]  hold_lo0       = '0;

  // GENERAL
  bit stopping = 1'b0;

  function automatic void fail(string msg);
    if (stopping) return;
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, msg);
    if (errors >= 30) begin
      stopping = 1'b1;
      $display("BENCH FAIL (%0d mismatches, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic bit [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit roll(int pct);
    return pct > 0 && int'(rnd() % 32'd100) < pct;
  endfunction

  function automatic bit [11:0] ctx_addr(int login, int word);
    return 12'h800 + 12'(login * 16 + word * 4);
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, so its first edge is put at an odd phase
  initial begin
    #(3.1416);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // WATCHDOG
  initial begin
    #(90_000.0);
    $display("MISMATCH: watchdog expired at cycle %0d in test %s", cycle, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // MONITORS

  task automatic on_core_reset();
    model.core_reset();
    if (in_frame) frames_cut++;
    in_frame       = 1'b0;
    beat_index     = 0;
    frame_xid      = -1;
    last_fire      = 1'b0;
    mac_hold       = 1'b0;
    xc_hold        = 1'b0;
    xo_second      = 1'b0;
    probe_xid      = -1;
    last_sof_edge  = -1;
    frames_started = 0;
    rrdy_total     = 0;
    for (int i = 0; i < 8; i++) rrdy_hist[i] = 0;
    rrdy_due.delete();
    model.credit_known = 1'b0;
    flush_edge     = cycle;
    armed          = 1'b1;
    releasing      = 1'b1;
    sweeping       = 1'b0;
    core_up        = 1'b0;
    cpl_rise_edge  = -1;
    xo_rise_edge   = -1;
    core_resets++;
  endtask

  task automatic track_core_reset(output bit effect);
    effect = 1'b0;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end

    // Transfers at the edge where the reset takes effect are still judged, and the
    // model is cleared after them.
    if (rst_low_edges == 2) effect = 1'b1;

    if (releasing && rst_n && rst_high_edges == 2) begin
      release_edge = cycle;
      releasing    = 1'b0;
      sweeping     = 1'b1;
    end

    if (sweeping) begin
      if (cpl_ready && cpl_rise_edge < 0) cpl_rise_edge = cycle;
      if (xo_ready && xo_rise_edge < 0) xo_rise_edge = cycle;
      if (!cpl_ready && cpl_rise_edge < 0 && cycle - release_edge > 302) begin
        fail($sformatf("cpl_ready still low %0d cycles after the core reset ended", cycle - release_edge));
        cpl_rise_edge = cycle;
      end
      if (!xo_ready && xo_rise_edge < 0 && cycle - release_edge > 302) begin
        fail($sformatf("xo_ready still low %0d cycles after the core reset ended", cycle - release_edge));
        xo_rise_edge = cycle;
      end
      if (cpl_rise_edge >= 0 && xo_rise_edge >= 0) begin
        if (cpl_rise_edge - release_edge < 256)
          fail($sformatf("cpl_ready rose %0d cycles after the core reset ended, before the sweep", cpl_rise_edge - release_edge));
        if (xo_rise_edge - release_edge < 256)
          fail($sformatf("xo_ready rose %0d cycles after the core reset ended, before the sweep", xo_rise_edge - release_edge));
        sweeping = 1'b0;
        core_up  = 1'b1;
        up_edge  = cycle;
        if (credit_programmed) begin
          model.sweep_done();
          model.credit_known = 1'b1;
          credit_loaded();
        end
      end
    end
  endtask

  // From the edge at which the reset takes effect until it ends, and then through
  // the sweep, the block offers and accepts nothing.
  task automatic check_quiet_outputs();
    string when;
    bit in_reset;
    if (!armed) return;
    in_reset = rst_low_edges >= 3 || (releasing && rst_n);
    if (rst_low_edges >= 3) when = $sformatf("at edge %0d after the core reset took effect", rst_low_edges - 2);
    else if (in_reset) when = "before the core reset ended";
    else when = "during the sweep";
    if (in_reset || sweeping) begin
      if (mac_valid) fail($sformatf("mac_valid high %s", when));
      if (xc_valid) fail($sformatf("xc_valid high %s", when));
    end
    if (in_reset) begin
      if (cpl_ready) fail($sformatf("cpl_ready high %s", when));
      if (xo_ready) fail($sformatf("xo_ready high %s", when));
    end
  endtask

  task automatic monitor_xo();
    bit [63:0] first;
    string msg;
    if (!(xo_valid && xo_ready)) return;
    xo_fire_edge = cycle;
    if (!xo_second) begin
      xo_first_beat = xo_data;
      xo_first_edge = cycle;
      msg = model.open_first(int'(xo_data[10:0]));
      if (msg != "") fail(msg);
      xo_second = 1'b1;
    end else begin
      first = xo_first_beat;
      msg = model.open_second(int'(first[10:0]), first[17:11], first[33:18], first[49:34],
                              first[50], xo_data[23:2], cycle);
      if (msg != "") fail(msg);
      xo_second = 1'b0;
    end
  endtask

  task automatic monitor_cpl();
    outcome_t outcome;
    int xid;
    if (!(cpl_valid && cpl_ready)) return;
    cpl_fire_edge = cycle;
    last_cpl_edge = cycle;
    cpl_accepted++;
    outcome = model.completion(cpl_data[143:128], cpl_data[127:0], cycle);
    xid = int'(cpl_data[138:128]);
    if (outcome == CPL_ANSWER) cpl_answered++;
    if (order_arm && outcome == CPL_ANSWER) begin
      order_first = int'(model.rsp_login[xid]);
      order_arm   = 1'b0;
    end
    if (outcome == CPL_ANSWER && probe_xid < 0 && core_up && model.outstanding == 1 &&
        !in_frame && !mac_valid && mac_ready && model.credit_known && settled_credit() >= 1 &&
        cycle - xc_low_last > 32 && cycle - mac_low_last > 2 && cycle - up_edge > 20) begin
      probe_xid  = xid;
      probe_edge = cycle;
    end
  endtask

  task automatic frame_identified(int xid);
    string msg;
    int login;
    int length;
    msg = model.frame_start(xid);
    if (msg != "") begin
      fail(msg);
      frame_xid = -1;
      return;
    end
    if (model.order_error != "") fail(model.order_error);
    frame_xid = xid;
    sof_at[xid] = frame_sof_edge;
    msg = model.check_beat0(xid, head_beat[0]);
    if (msg != "") fail(msg);
    if (head_beat[1] != model.exp_beat[1])
      fail($sformatf("beat 1 of exchange 0x%0h is %016h, expected %016h", xid, head_beat[1], model.exp_beat[1]));
    if (head_beat[2] != model.exp_beat[2])
      fail($sformatf("beat 2 of exchange 0x%0h is %016h, expected %016h", xid, head_beat[2], model.exp_beat[2]));
    last_ersp = model.rsp_ersp[xid];
    if (verbose)
      $display("TRACE cycle %0d frame 0x%03h login %0d %s sof %0d", cycle, xid, model.rsp_login[xid],
               last_ersp ? "ERSP" : "RSP", frame_sof_edge);

    // idle latency, counted in edges from acceptance to the edge that loads the first beat
    if (probe_xid >= 0) begin
      if (xid == probe_xid) begin
        int latency;
        latency = int'(frame_sof_edge - 1 - probe_edge);
        lat_n++;
        if (latency > lat_max) lat_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("idle latency of exchange 0x%0h is %0d cycles, limit %0d", xid, latency, LATENCY_LIMIT));
      end
      probe_xid = -1;
    end

    // With equal weights and frames of one quantum, every login that still holds
    // entries is passed exactly once a round, so none may be skipped. The first
    // login to get an entry while the credit is held is refilled alone, so it
    // goes first.
    login = model.rsp_login[xid];
    if (order_on) begin
      if (order_last < 0 && login != order_first)
        fail($sformatf("login %0d sent first, but login %0d was the only one refilled", login, order_first));
      if (order_last >= 0) begin
        for (int m = (order_last + 1) % nlogins; m != login; m = (m + 1) % nlogins) begin
          if (model.queued[m] != 0) begin
            fail($sformatf("login %0d sent after login %0d, passing login %0d which holds %0d responses",
                           login, order_last, m, model.queued[m]));
            break;
          end
        end
      end
      order_last = login;
      order_frames++;
    end

    // weighted fairness while both logins stay backlogged
    login  = model.rsp_login[xid];
    length = model.exp_len;
    if (fair_on && !fair_done && (login == fair_a || login == fair_b)) begin
      int wa;
      int wb;
      int total;
      int skew;
      wa = model.weight(fair_a);
      wb = model.weight(fair_b);
      if (login == fair_a) fair_beats_a += length;
      else fair_beats_b += length;
      fair_frames++;
      total = fair_beats_a + fair_beats_b;
      skew  = (wa + wb) * fair_beats_b - wb * total;
      if (skew < 0) skew = -skew;
      if (skew > (wa + wb) * 7 * ((wa < wb) ? wa : wb))
        fail($sformatf("weights %0d:%0d, beats %0d:%0d after %0d frames, beyond one quantum",
                       wa, wb, fair_beats_a, fair_beats_b, fair_frames));
      if (model.queued[fair_a] == 0 || model.queued[fair_b] == 0) fair_done = 1'b1;
    end
  endtask

  task automatic frame_sof();
    longint allowed;
    frames_started++;
    if (model.credit_known) begin
      allowed = credit_base + rrdy_hist[(cycle - 3) % 8] - credit_base_rrdy;
      if (frames_started - credit_base_frames > allowed)
        fail($sformatf("frame %0d started with credit for only %0d since the count was loaded with %0d",
                       frames_started - credit_base_frames, allowed, credit_base));
    end
    model.picked();

    if (fig_on && last_sof_edge >= 0 && last_backlog && mac_low_last < last_sof_edge &&
        cycle - xc_low_last > 40) begin
      longint interval;
      interval = cycle - last_sof_edge;
      if (last_ersp) begin
        ersp_sum += interval;
        ersp_n++;
        if (interval != 7) fail($sformatf("ERSP took %0d cycles while responses were pending", interval));
      end else begin
        rsp_sum += interval;
        rsp_n++;
        if (interval != 5) fail($sformatf("zero FCP_RSP took %0d cycles while responses were pending", interval));
      end
    end
    last_sof_edge = cycle;
    last_backlog  = model.stale_count(cycle, STALE_AGE) >= 2 && settled_credit() >= 3;
  endtask

  task automatic monitor_mac();
    bit fire;
    bit last_beat;
    bit [2:0] empty_expected;

    if (mac_hold) begin
      if (!mac_valid) fail("mac_valid fell while mac_ready was low");
      else if (mac_data != held_data || {mac_sof, mac_eof, mac_empty} != held_ctrl)
        fail("MAC beat changed while mac_ready was low");
    end
    if (in_frame && last_fire && !mac_valid) fail("idle cycle inside a frame");

    fire = mac_valid && mac_ready;
    if (fire) begin
      if (beat_index == 0) begin
        if (!mac_sof) fail("first beat of a frame without mac_sof");
        in_frame       = 1'b1;
        frame_xid      = -1;
        frame_sof_edge = cycle;
        frame_sof();
      end else if (mac_sof) begin
        fail("mac_sof inside a frame");
      end

      if (beat_index < 3) head_beat[beat_index] = mac_data;
      if (beat_index < 7) frame_beat[beat_index] = mac_data;
      if (beat_index == 2) begin
        if (mac_data[47:43] != '0) fail($sformatf("RX_ID %04h has bits [15:11] set", mac_data[47:32]));
        frame_identified(int'(mac_data[42:32]));
      end else if (beat_index > 2 && frame_xid >= 0 && beat_index < model.exp_len) begin
        if (mac_data != model.exp_beat[beat_index])
          fail($sformatf("beat %0d of exchange 0x%0h is %016h, expected %016h",
                         beat_index, frame_xid, mac_data, model.exp_beat[beat_index]));
      end

      if (frame_xid >= 0) last_beat = (beat_index == model.exp_len - 1);
      else last_beat = (beat_index > 2) && mac_eof;
      if (frame_xid >= 0 || beat_index <= 2) begin
        empty_expected = last_beat ? model.exp_empty : 3'd0;
        if (mac_eof != last_beat)
          fail($sformatf("mac_eof %0b on beat %0d of exchange 0x%0h", mac_eof, beat_index, frame_xid));
        if (mac_empty != empty_expected)
          fail($sformatf("mac_empty %0d on beat %0d, expected %0d", mac_empty, beat_index, empty_expected));
      end

      if (mac_eof || beat_index >= 6) begin
        if (!mac_eof) fail("frame longer than seven beats");
        if (frame_xid >= 0 && frame_xid == watch_xid) begin
          watch_beat = frame_beat;
          watch_done = 1'b1;
        end
        if (frame_xid >= 0) begin
          model.frame_end(frame_xid);
          if (rrdy_auto) rrdy_at(cycle + longint'(rrdy_delay + ((rrdy_span > 0) ? rnd_range(0, rrdy_span) : 0)));
        end
        last_eof_edge = cycle;
        in_frame      = 1'b0;
        beat_index    = 0;
        frame_xid     = -1;
      end else begin
        beat_index++;
      end
    end
    last_fire = fire && in_frame;

    mac_hold  = mac_valid && !mac_ready;
    held_data = mac_data;
    held_ctrl = {mac_sof, mac_eof, mac_empty};
  endtask

  task automatic monitor_xc();
    string msg;
    if (xc_hold) begin
      if (!xc_valid) fail("xc_valid fell while xc_ready was low");
      else if (xc_xid != held_xid) fail("xc_xid changed while xc_ready was low");
    end
    if (xc_valid && xc_ready) begin
      msg = model.id_return(int'(xc_xid));
      if (msg != "") fail(msg);
    end
    xc_hold  = xc_valid && !xc_ready;
    held_xid = xc_xid;
  endtask

  function automatic void credit_loaded();
    credit_base        = longint'(model.credit);
    credit_base_frames = frames_started;
    credit_base_rrdy   = rrdy_total;
  endfunction

  // Credit that has had time to reach a frame. R_RDYs of the last six edges are
  // left out, because one reaches the count two cycles later and a frame needs three more.
  function automatic int settled_credit();
    return model.credit - int'(rrdy_total - rrdy_hist[(cycle - 6) % 8]);
  endfunction

  task automatic check_no_idle();
    if (!noidle_on || !core_up || cycle - up_edge < 40) return;
    if (mac_valid || in_frame || !mac_ready || mac_low_last >= cycle - 1) return;
    if (cycle - xc_low_last <= 32 || !model.credit_known || settled_credit() < 3) return;
    if (!model.stale_pending(cycle, STALE_AGE)) return;
    if (idle_tally) begin
      if (last_idle_edge != cycle - 1) idle_gaps++;
      idle_cycles++;
      last_idle_edge = cycle;
    end else begin
      fail("idle cycle on the MAC link while responses are pending and credit is available");
    end
  endtask

  always @(posedge clk) begin
    bit effect;
    cycle = cycle + 1;
    track_core_reset(effect);
    if (armed) begin
      check_quiet_outputs();
      if (scan_out != '0) fail("scan_out is not 0 in functional mode");
    end

    // A transfer from a block in reset has already failed, and is not passed on.
    if (armed && rst_low_edges < 3 && !(releasing && rst_n)) begin
      monitor_xo();
      monitor_cpl();
      monitor_mac();
      monitor_xc();
      if (mac_rrdy && core_up) begin
        model.rrdy();
        rrdy_total++;
      end
      check_no_idle();
      if (probe_xid >= 0 && (!mac_ready || !xc_ready)) probe_xid = -1;
      if (stall_watch && stall_at < 0 && cpl_valid && !cpl_ready) stall_at = cpl_accepted;
      if (core_up && cpl_valid && !cpl_ready) cpl_stalls++;
      if (core_up && xo_valid && !xo_ready) xo_stalls++;
    end
    if (effect) begin
      effect_in_frame = in_frame;
      effect_xc_valid = xc_valid;
      on_core_reset();
    end
    rrdy_hist[cycle % 8] = rrdy_total;
    if (!mac_ready) mac_low_last = cycle;
    if (!xc_ready) xc_low_last = cycle;
  end

  // An APB access ends at the edge where psel, penable and pready are high.
  // apb_pready must be low from the edge at which the APB reset takes effect,
  // the second after presetn falls, until the second edge after it rises.
  always @(posedge pclk) begin
    if (p_in_reset && apb_pready)
      fail($sformatf("apb_pready high at pclk edge %0d after the APB reset took effect", p_reset_edges));
    if (!presetn) begin
      p_low_edges++;
      p_high_edges = 0;
    end else begin
      p_high_edges++;
      p_low_edges = 0;
    end
    if (p_low_edges == 2) begin
      p_in_reset    = 1'b1;
      p_reset_edges = 0;
    end
    if (p_in_reset) p_reset_edges++;
    if (p_high_edges == 2) p_in_reset = 1'b0;
    if (apb_psel && apb_penable && apb_pready) begin
      apb_done         = 1'b1;
      apb_sampled_data = apb_prdata;
      apb_sampled_err  = apb_pslverr;
    end
  end

  // DRIVERS

  function automatic void rrdy_at(longint due);
    int i;
    i = rrdy_due.size();
    while (i > 0 && rrdy_due[i - 1] > due) i--;
    rrdy_due.insert(i, due);
  endfunction

  function automatic bit ready_level(int mode, int pct, int phase, longint due);
    case (mode)
      R_LOW:    return 1'b0;
      R_RANDOM: return !roll(pct);
      R_ELEVEN: return ((due + longint'(phase)) % 11) != 0;
      default:  return 1'b1;
    endcase
  endfunction

  function automatic bit cpl_item_due(cpl_item_t item, longint next_edge);
    if (item.at > next_edge) return 1'b0;
    if (item.after_xid >= 0) begin
      if (model.life[item.after_xid] != X_OPEN) return 1'b0;
      if (model.row_edge[item.after_xid] + longint'(item.after_gap) > next_edge) return 1'b0;
    end
    if (item.at == 0 && roll(cpl_gap_pct)) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    bit go;
    bit [159:0] junk;
    next_edge = cycle + 1;

    if (flush_edge == cycle) begin
      cpl_q.delete();
      xo_q.delete();
      cpl_valid = 1'b0;
      xo_valid  = 1'b0;
    end

    // completions
    if (cpl_valid && cpl_fire_edge == cycle) begin
      void'(cpl_q.pop_front());
      cpl_valid = 1'b0;
    end
    if (!cpl_valid && cpl_q.size() != 0 && cpl_item_due(cpl_q[0], next_edge)) begin
      cpl_valid = 1'b1;
      cpl_data  = cpl_q[0].data;
    end
    if (!cpl_valid) begin
      junk     = {rnd(), rnd(), rnd(), rnd(), rnd()};
      cpl_data = junk[143:0];
    end

    // exchange opens, two beats each
    if (flush_edge == cycle) xo_driving_second = 1'b0;
    if (xo_valid && xo_fire_edge == cycle) begin
      if (xo_driving_second) void'(xo_q.pop_front());
      xo_driving_second = !xo_driving_second;
      xo_valid = 1'b0;
    end
    if (!xo_valid && xo_q.size() != 0) begin
      if (!xo_driving_second) go = xo_q[0].at1 <= next_edge && (xo_q[0].at1 != 0 || !roll(xo_gap_pct));
      else go = xo_q[0].at2 <= next_edge && (xo_q[0].at2 != 0 || !roll(xo_gap_pct));
      if (go) begin
        xo_valid = 1'b1;
        xo_data  = xo_driving_second ? xo_q[0].beat1 : xo_q[0].beat0;
      end
    end
    if (!xo_valid) xo_data = {rnd(), rnd()};

    // readies and R_RDY
    mac_ready = ready_level(mac_mode, mac_pct, mac_phase, next_edge);
    xc_ready  = ready_level(xc_mode, xc_pct, xc_phase, next_edge);
    if (rrdy_due.size() != 0 && rrdy_due[0] <= next_edge) begin
      mac_rrdy = 1'b1;
      void'(rrdy_due.pop_front());
    end else begin
      mac_rrdy = 1'b0;
    end
  end

  // TRAFFIC

  function automatic int alloc_xid(int bank);
    int xid;
    for (int tries = 0; tries < 20000; tries++) begin
      if (bank < 0) xid = int'(rnd() % 32'd2048);
      else xid = int'((rnd() % 32'd256) << 3) | bank;
      if (model.life[xid] == X_FREE && model.row_state[xid] == ROW_FREE && !model.half_open[xid]) begin
        model.life[xid] = X_OPENING;
        return xid;
      end
    end
    fail("no free exchange ID found");
    return 0;
  endfunction

  // A free ID in the bank, or -1 while every ID of the bank is in use.
  function automatic int free_xid(int bank);
    int start;
    int xid;
    start = int'(rnd() % 32'd256);
    for (int i = 0; i < 256; i++) begin
      xid = (((start + i) % 256) << 3) | bank;
      if (model.life[xid] == X_FREE && model.row_state[xid] == ROW_FREE && !model.half_open[xid] &&
          !model.opened[xid]) begin
        model.life[xid] = X_OPENING;
        return xid;
      end
    end
    return -1;
  endfunction

  function automatic void queue_open(int xid, int login, bit fused, longint at1 = 0, longint at2 = 0,
                                     bit [31:0] bytes = 32'h0, bit bytes_given = 1'b0);
    xo_item_t item;
    bit [31:0] moved;
    bit [31:0] fields;
    bit [31:0] spare;
    moved  = bytes_given ? bytes : rnd();
    fields = rnd();
    spare  = rnd();
    item.beat0 = {spare[12:0], fused, fields[31:16], fields[15:0], 7'(login), 11'(xid)};
    item.beat1 = {rnd(), moved};
    item.at1   = at1;
    item.at2   = at2;
    if (model.life[xid] == X_FREE) model.life[xid] = X_OPENING;
    xo_q.push_back(item);
  endfunction

  function automatic bit [127:0] make_entry(int kind);
    bit [31:0] dw0;
    bit [31:0] dw1;
    bit [31:0] dw2;
    bit [31:0] dw3;
    dw0 = rnd();
    dw1 = rnd();
    dw2 = rnd();
    dw3 = rnd();
    if (kind == K_STATUS) begin
      case (rnd() % 4)
        0: dw3[31:17] = 15'h0001;
        1: dw3[31:17] = 15'h4000;
        default: if (dw3[31:17] == '0) dw3[17] = 1'b1;
      endcase
    end else begin
      dw3[31:17] = '0;
    end
    if (kind == K_PHASE) dw3[16] = 1'b1;
    return {dw3, dw2, dw1, dw0};
  endfunction

  function automatic int pick_kind(int kind);
    int r;
    if (kind != K_MIX) return kind;
    r = int'(rnd() % 100);
    if (r < 15) return K_STATUS;
    if (r < 27) return K_FUSED;
    if (r < 37) return K_PHASE;
    return K_ZERO;
  endfunction

  function automatic void queue_cpl(bit [15:0] id, bit [127:0] entry, int after_xid = -1,
                                    int after_gap = 3, longint at = 0);
    cpl_item_t item;
    item.data      = {id, entry};
    item.at        = at;
    item.after_xid = after_xid;
    item.after_gap = after_gap;
    cpl_q.push_back(item);
  endfunction

  function automatic int open_only(int login, int kind, int bank = -1, longint at1 = 0, longint at2 = 0);
    int xid;
    int k;
    k   = pick_kind(kind);
    xid = alloc_xid(bank);
    xid_kind[xid] = k;
    queue_open(xid, login, k == K_FUSED, at1, at2);
    return xid;
  endfunction

  function automatic void complete(int xid, longint at = 0, int gap = 3);
    if (at != 0) queue_cpl(16'(xid), make_entry(xid_kind[xid]), -1, 0, at);
    else queue_cpl(16'(xid), make_entry(xid_kind[xid]), xid, gap);
  endfunction

  function automatic int exchange(int login, int kind, int bank = -1);
    int xid;
    xid = open_only(login, kind, bank);
    complete(xid);
    return xid;
  endfunction

  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_open(int xid);
    int guard;
    guard = 0;
    while (model.life[xid] != X_OPEN) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("exchange 0x%0h was never opened", xid));
        return;
      end
    end
  endtask

  task automatic wait_inputs_done(int limit = 30000);
    int guard;
    guard = 0;
    while (cpl_q.size() != 0 || xo_q.size() != 0 || cpl_valid || xo_valid) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("inputs not taken: %0d completions and %0d opens left", cpl_q.size(), xo_q.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 30000);
    int guard;
    guard = 0;
    while (cpl_q.size() != 0 || xo_q.size() != 0 || cpl_valid || xo_valid || in_frame ||
           model.outstanding != 0 || model.awaiting_id != 0 || rrdy_due.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("traffic did not drain: %0d responses outstanding, %0d IDs not returned, %0d completions queued",
                       model.outstanding, model.awaiting_id, cpl_q.size()));
        return;
      end
    end
    wait_clk(6);
  endtask

  // APB

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output int waits, output bit aborted);
    @(negedge pclk);
    apb_done    = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits   = 0;
    aborted = 1'b0;
    forever begin
      @(negedge pclk);
      if (apb_done) break;
      if (apb_abort) begin
        aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h never completed", addr));
        aborted = 1'b1;
        break;
      end
    end
    rdata       = aborted ? 32'h0 : apb_sampled_data;
    err         = aborted ? 1'b0 : apb_sampled_err;
    apb_done    = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = rnd();
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    apb_access(1'b1, addr, data, rdata, err, waits, aborted);
    if (err) fail($sformatf("APB write of %08h to 0x%03h got pslverr", data, addr));
  endtask

  task automatic apb_write_refused(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    apb_access(1'b1, addr, data, rdata, err, waits, aborted);
    if (!err) fail($sformatf("APB write of %08h to 0x%03h completed without pslverr", data, addr));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    bit err;
    int waits;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, data, err, waits, aborted);
    if (err) fail($sformatf("APB read of 0x%03h got pslverr", addr));
  endtask

  task automatic apb_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic apb_read_refused(bit [11:0] addr);
    bit [31:0] data;
    bit err;
    int waits;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, data, err, waits, aborted);
    if (!err) fail($sformatf("APB read of 0x%03h completed without pslverr", addr));
    if (data != '0) fail($sformatf("refused APB read of 0x%03h returned %08h", addr, data));
  endtask

  // An access while the core is held in reset ends in its second cycle with an error.
  task automatic apb_in_core_reset(bit write, bit [11:0] addr, bit [31:0] wdata);
    bit [31:0] data;
    bit err;
    int waits;
    bit aborted;
    apb_access(write, addr, wdata, data, err, waits, aborted);
    if (!err) fail($sformatf("APB access to 0x%03h during core reset completed without pslverr", addr));
    if (waits != 0) fail($sformatf("APB access to 0x%03h during core reset took %0d wait states", addr, waits));
    if (data != '0) fail($sformatf("APB read of 0x%03h during core reset returned %08h", addr, data));
  endtask

  // CONTEXT WORDS
  task automatic ctx0_lo(int login, bit [31:0] value);
    apb_write(ctx_addr(login, W_CTX0_LO), value);
    hold_lo0 = value;
  endtask

  task automatic ctx0_hi(int login, bit [31:0] value);
    apb_write(ctx_addr(login, W_CTX0_HI), value);
    model.ctx0_write(login, {value, hold_lo0});
  endtask

  task automatic ctx1_write(int login, bit [63:0] value);
    apb_write(ctx_addr(login, W_CTX1_LO), value[31:0]);
    apb_write(ctx_addr(login, W_CTX1_HI), value[63:32]);
    model.ctx1[login] = value;
  endtask

  task automatic program_login(int login, bit [23:0] d_id, bit [23:0] s_id, int weight, int ratio);
    ctx0_lo(login, {s_id[7:0], d_id});
    ctx0_hi(login, {8'(ratio), 8'(weight), s_id[23:8]});
  endtask

  // Every login in the range takes the same low half of word 0, written once
  // into the holding register, to keep the APB setup short.
  task automatic program_shared(int first, int count, int ratio_every8, int base_ratio);
    ctx0_lo(first, {8'h3C, 24'h0A1B2C});
    for (int l = first; l < first + count; l++)
      ctx0_hi(l, {8'(((l % 8) == 7) ? ratio_every8 : base_ratio), 8'(1 + (l % 8)), 16'(16'h4000 + l)});
  endtask

  task automatic check_ctx0(int login);
    apb_check(ctx_addr(login, W_CTX0_LO), model.ctx0[login][31:0], 32'hFFFF_FFFF, $sformatf("CTX0_LO of login %0d", login));
    apb_check(ctx_addr(login, W_CTX0_HI), model.ctx0[login][63:32], 32'hFFFF_FFFF, $sformatf("CTX0_HI of login %0d", login));
  endtask

  task automatic read_ctx0(input int login, output bit [63:0] word);
    bit [31:0] lo;
    bit [31:0] hi;
    apb_read(ctx_addr(login, W_CTX0_LO), lo);
    apb_read(ctx_addr(login, W_CTX0_HI), hi);
    word = {hi, lo};
  endtask

  // RESETS AND BRING-UP

  task automatic wait_core_up(int limit = 4000);
    int guard;
    guard = 0;
    while (!core_up) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail("core never became ready");
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic restart_core();
    core_reset_pulse(8);
    wait_clk(4);
    wait_core_up();
    wait_clk(2);
  endtask

  task automatic bring_up(int credit_init, bit [7:0] seq_id);
    bit [31:0] id;
    wait_core_up();
    apb_read(A_ID, id);
    if (id[31:8] != 24'h5253_01) fail($sformatf("ID reads %08h", id));
    if (id[7:0] < 8'd48 || id[7:0] > 8'd96) fail($sformatf("ID gives LOGINS = %0d, outside 48 to 96", id[7:0]));
    else nlogins = int'(id[7:0]);
    model.logins = nlogins;
    credit_init_write(16'(credit_init));
    apb_write(A_RSP_SEQ_ID, 32'(seq_id));
    model.seq_id = seq_id;
  endtask

  // The write sets the count in a clk cycle that the bench cannot see, so it is
  // made only while no frame is picked and no R_RDY is on its way.
  task automatic credit_init_write(bit [15:0] value, bit [11:0] addr = A_CREDIT_INIT);
    apb_write(addr, 32'(value));
    model.credit_write(value);
    credit_programmed = 1'b1;
    credit_loaded();
  endtask

  task automatic check_counters();
    apb_check(A_DROP_STATE, 32'(model.drop_state), 32'h0000_FFFF, "DROP_STATE");
    apb_check(A_DROP_ID, 32'(model.drop_id), 32'h0000_FFFF, "DROP_ID");
    apb_check(A_FRAMES, model.frames, 32'hFFFF_FFFF, "FRAMES");
    apb_check(A_ERSPS, model.ersps, 32'hFFFF_FFFF, "ERSPS");
    if (model.credit_known) apb_check(A_CREDIT, 32'(model.credit), 32'h0000_FFFF, "CREDIT");
    apb_check(A_STATUS, 32'h1, 32'h1, "STATUS");
  endtask

  task automatic set_ready_modes(int mac, int mac_percent, int xc, int xc_percent);
    mac_mode  = mac;
    mac_pct   = mac_percent;
    mac_phase = rnd_range(0, 10);
    xc_mode   = xc;
    xc_pct    = xc_percent;
    xc_phase  = rnd_range(0, 10);
  endtask

  // Back-to-back probes. Each completion arrives shortly after the previous frame,
  // so its close and an open may still be waiting at the bank.
  task automatic idle_probes(int count, int login_low, int login_high, int bank);
    int xid;
    int other;
    int b;
    longint at;
    for (int i = 0; i < count; i++) begin
      b   = (bank < 0) ? rnd_range(0, 7) : bank;
      xid = open_only(rnd_range(login_low, login_high), (i % 3 == 0) ? K_STATUS : K_ZERO, b);
      wait_open(xid);
      while (model.outstanding != 0 || in_frame) @(negedge clk);
      at = cycle + 2 + longint'(rnd_range(0, 6));
      complete(xid, at);
      if (i % 2 == 1) begin
        other = alloc_xid(b);
        xid_kind[other] = K_ZERO;
        queue_open(other, rnd_range(login_low, login_high), 1'b0, at + longint'(rnd_range(-2, 2)), 0);
      end
      wait_clk(4);
    end
    wait_quiet();
  endtask

  // RUNS

  task automatic test_workload();
    bring_up(48, 8'h5A);
    program_shared(0, nlogins, 3, 255);
    for (int l = 0; l < 4; l++)
      program_login(l, 24'hD00000 + 24'(l * 'h111), 24'h5C0000 + 24'(l), 1 + (l % 8), 255);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 12;
    noidle_on  = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);

    // zero FCP_RSPs on every login
    fig_on = 1'b1;
    for (int r = 0; r < 6; r++)
      for (int l = 0; l < nlogins; l++) void'(exchange(l, K_ZERO));
    wait_quiet();

    // ERSPs on every login
    for (int r = 0; r < 4; r++)
      for (int l = 0; l < nlogins; l++) void'(exchange(l, K_STATUS));
    wait_quiet();
    fig_on = 1'b0;

    // mixed, with valid gaps
    cpl_gap_pct = 25;
    xo_gap_pct  = 15;
    for (int i = 0; i < nlogins * 5; i++) void'(exchange(rnd_range(0, nlogins - 1), K_MIX));
    wait_quiet();
    cpl_gap_pct = 0;
    xo_gap_pct  = 0;

    idle_probes(24, 0, nlogins - 1, -1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    if (rsp_n < 100 || ersp_n < 100)
      fail($sformatf("too few backlogged frames measured (%0d zero FCP_RSP, %0d ERSP)", rsp_n, ersp_n));
    if (lat_n < 10) fail($sformatf("only %0d idle latency samples", lat_n));
  endtask

  task automatic single_login_rate(int login, int kind, int count);
    int prior;
    prior = (kind == K_ZERO) ? rsp_n : ersp_n;
    fig_on = 1'b1;
    for (int i = 0; i < count; i++) void'(exchange(login, kind));
    wait_quiet();
    fig_on = 1'b0;
    if (((kind == K_ZERO) ? rsp_n : ersp_n) - prior < count / 2)
      fail($sformatf("login %0d: only %0d backlogged frames measured", login, ((kind == K_ZERO) ? rsp_n : ersp_n) - prior));
  endtask

  // Both lists fill while the credit is 0, so every pick is made from a backlog.
  // Credit then comes in pairs, two frames apart, so that the second pick of a
  // pair finds the first winner with its link still pending.
  task automatic fairness(int login_a, int login_b, int count_a, int count_b);
    for (int i = 0; i < count_a || i < count_b; i++) begin
      if (i < count_a) void'(exchange(login_a, K_STATUS));
      if (i < count_b) void'(exchange(login_b, K_STATUS));
    end
    wait_inputs_done();
    wait_clk(30);
    fair_a       = login_a;
    fair_b       = login_b;
    fair_beats_a = 0;
    fair_beats_b = 0;
    fair_frames  = 0;
    fair_done    = 1'b0;
    fair_on      = 1'b1;
    for (int i = 0; i < count_a + count_b; i++) rrdy_at(cycle + 2 + longint'(14 * (i / 2) + (i % 2)));
    wait_quiet();
    fair_on = 1'b0;
    $display("NOTE weights %0d:%0d served %0d:%0d beats over %0d frames",
             model.weight(login_a), model.weight(login_b), fair_beats_a, fair_beats_b, fair_frames);
    if (fair_frames < count_b) fail($sformatf("fairness measured over only %0d frames", fair_frames));
  endtask

  // Four logins of ratio 255, every ID in one bank, opens at full rate while IDs
  // are free, each completed 3 to 6 cycles after its second beat, and R_RDY 0 to
  // 4 cycles after each frame. Idle cycles are counted under the no-idle rule.
  task automatic one_bank_frame_rate(int bank, int span);
    longint start;
    longint stop;
    bit [31:0] frames_before;
    int x;
    for (int l = 16; l < 20; l++) program_login(l, 24'h5A0000 + 24'(l), 24'h6B0000 + 24'(l), 1 + (l % 4), 255);
    credit_init_write(16'h8000);
    restart_core();
    rrdy_auto   = 1'b1;
    rrdy_delay  = 0;
    rrdy_span   = 4;
    noidle_on   = 1'b1;
    idle_tally  = 1'b1;
    idle_cycles = 0;
    idle_gaps   = 0;
    start = cycle;
    stop  = cycle + longint'(span);
    frames_before = model.frames;
    while (cycle < stop) begin
      if (xo_q.size() < 2) begin
        x = free_xid(bank);
        if (x >= 0) begin
          xid_kind[x] = K_ZERO;
          queue_open(x, rnd_range(16, 19), 1'b0);
          complete(x, 0, rnd_range(3, 6));
        end
      end
      @(negedge clk);
    end
    wait_quiet();
    idle_tally = 1'b0;
    $display("NOTE one bank at full rate, bank %0d: %0d idle cycles in %0d gaps over %0d cycles, %0d frames",
             bank, idle_cycles, idle_gaps, cycle - start, model.frames - frames_before);
    if (model.frames - frames_before < 32'(span / 6))
      fail($sformatf("only %0d frames in %0d cycles with every ID in bank %0d", model.frames - frames_before, span, bank));
    if (idle_cycles != 0)
      fail($sformatf("%0d idle cycles in %0d gaps on the MAC link with every ID in bank %0d, while responses were pending and credit was available",
                     idle_cycles, idle_gaps, bank));
  endtask

  task automatic test_single();
    bring_up(40, 8'h11);
    program_login(1, 24'h010101, 24'hE10001, 1, 255);
    program_login(2, 24'h020202, 24'hE20002, 255, 255);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 8;
    noidle_on  = 1'b1;
    single_login_rate(1, K_ZERO, 90);
    single_login_rate(1, K_STATUS, 50);
    single_login_rate(2, K_ZERO, 90);
    single_login_rate(2, K_STATUS, 50);
    one_bank_frame_rate(6, 3000);
  endtask

  // One login picked twice in a row with the credit for both arriving together.
  // Its second entry is appended before the R_RDYs, or offset cycles after the
  // first one. Returns the first frame's mac_sof edge counted from that R_RDY.
  task automatic link_pair(input int login, input bit both_before, input int offset, output int sof_delay);
    int first;
    int second;
    longint r;
    first  = exchange(login, K_ZERO);
    second = open_only(login, (login % 2 == 0) ? K_ZERO : K_STATUS);
    if (both_before) complete(second);
    while (model.life[first] != X_PENDING ||
           model.life[second] != (both_before ? X_PENDING : X_OPEN)) @(negedge clk);
    wait_clk(8);

    // The R_RDY is set far enough ahead that the earliest offset is still to come.
    r = cycle + 10;
    rrdy_at(r);
    rrdy_at(r + 1);
    if (!both_before) complete(second, r + longint'(offset));
    while (model.life[second] == X_OPEN || model.life[second] == X_PENDING) @(negedge clk);
    if (!both_before && model.rsp_edge[second] != r + longint'(offset))
      fail($sformatf("login %0d: second completion taken %0d cycles from its R_RDY, planned %0d",
                     login, model.rsp_edge[second] - r, offset));
    sof_delay = int'(sof_at[first] - r);
  endtask

  // The first pass runs down from the top login so that every pick searches
  // back past the pointer. The pick edge is then taken from the first pass, as
  // the first beat's edge less three, and the second append is put one cycle
  // before, on and after the pick's pop.
  task automatic link_each_login();
    int delay;
    int pick;
    pick = 0;
    for (int l = nlogins - 1; l >= 0; l--) begin
      link_pair(l, 1'b1, 0, delay);
      if (l == nlogins - 1) pick = delay - 4;
      else if (delay - 4 != pick) fail($sformatf("login %0d picked %0d cycles after its R_RDY, login %0d after %0d",
                                                 l, delay - 4, nlogins - 1, pick));
    end
    $display("NOTE picks follow the R_RDY by %0d cycles", pick);
    for (int offset = pick - 7; offset <= pick - 5; offset++)
      for (int l = 0; l < nlogins; l++) link_pair(l, 1'b0, offset, delay);
    wait_quiet();
  endtask

  // The backlog is released one credit a cycle and checked for strict round robin.
  task automatic release_backlog(int entries);
    wait_inputs_done();
    wait_clk(30);
    order_last   = -1;
    order_frames = 0;
    order_on     = 1'b1;
    give_rrdy(entries);
    wait_quiet();
    order_on = 1'b0;
    if (order_frames != entries) fail($sformatf("round robin checked over %0d of %0d frames", order_frames, entries));
  endtask

  // Random sets of logins of weight 1 with a held backlog, in round robin. The
  // first sets are spread over all logins, the rest kept within 16 neighbours,
  // so that the search past the last winner wraps onto nearby logins.
  task automatic sparse_round_robin(int sets);
    int entries;
    int low;
    int span;
    for (int set = 0; set < sets; set++) begin
      entries   = 0;
      order_arm = 1'b1;
      low  = (set < 6) ? 0 : ((set - 6) * 16) % nlogins;
      span = (set < 6) ? nlogins : 16;
      if (low + span > nlogins) span = nlogins - low;
      for (int i = 0; i < ((set < 6) ? 8 : 3); i++) begin
        int l;
        l = low + rnd_range(0, span - 1);
        if (l == 3 || l == 6) continue;
        for (int j = 0; j < 3; j++) void'(exchange(l, K_STATUS));
        entries += 3;
      end
      release_backlog(entries);
    end

    // Every run of eight neighbouring logins, appended from the top. The top
    // login alone is refilled and sent first, so the next refill wraps to the
    // bottom of the run with all of it backlogged.
    for (int first = 0; first < nlogins; first += 8) begin
      entries   = 0;
      order_arm = 1'b1;
      for (int l = ((first + 7 < nlogins) ? first + 7 : nlogins - 1); l >= first; l--) begin
        if (l == 3 || l == 6) continue;
        for (int j = 0; j < 3; j++) void'(exchange(l, K_STATUS));
        entries += 3;
      end
      release_backlog(entries);
    end
  endtask

  task automatic test_weights();
    bit [63:0] word;
    int entries;
    bring_up(1, 8'h12);
    ctx0_lo(0, {8'h3C, 24'h0A1B2C});
    for (int l = 0; l < nlogins; l++)
      if (l != 6) ctx0_hi(l, {8'd255, (l == 3) ? 8'd4 : 8'd1, 16'(16'h4000 + l)});
    restart_core();

    // login 6 is never programmed, so it runs with whatever its macro word holds
    read_ctx0(6, word);
    model.ctx0_write(6, word);
    $display("NOTE login 6 runs with its power-up context %016h (weight %0d)", word, word[55:48]);

    noidle_on = 1'b1;
    drain_credit(5);
    link_each_login();
    fairness(3, 4, 40, 12);

    for (int i = 0; i < 10; i++) void'(exchange(6, K_STATUS));
    give_rrdy(10);
    wait_quiet();
    fairness(6, 5, 20, 20);

    // refills while most logins are idle
    give_rrdy(6);
    rrdy_auto  = 1'b1;
    rrdy_delay = 5;
    for (int i = 0; i < 200; i++) void'(exchange(rnd_range(0, nlogins - 1), K_MIX));
    wait_quiet();
    rrdy_auto = 1'b0;
    for (int i = 0; i < 6; i++) void'(exchange(i, K_ZERO));
    wait_quiet();

    // a held backlog on every login of weight 1, then strict round robin
    entries   = 0;
    order_arm = 1'b1;
    for (int r = 0; r < 4; r++)
      for (int l = 0; l < nlogins; l++)
        if (l != 3 && l != 6) begin
          void'(exchange(l, K_STATUS));
          entries++;
        end
    release_backlog(entries);
    sparse_round_robin(6 + (nlogins + 15) / 16);
  endtask

  // Credit is 1 after the restart, and one frame uses it up.
  task automatic drain_credit(int login);
    rrdy_auto = 1'b0;
    void'(exchange(login, K_ZERO));
    wait_quiet();
    apb_check(A_CREDIT, 32'h0, 32'hFFFF, "CREDIT after the credit was used up");
  endtask

  task automatic give_rrdy(int count);
    for (int i = 0; i < count; i++) rrdy_at(cycle + 2 + longint'(i));
  endtask

  task automatic burst_one_login(int login, int count, int bank, int forced_at);
    int xs [$];
    longint at;
    int frames_before;
    for (int i = 0; i < count; i++) begin
      int b;
      b = (bank >= 0) ? bank : (i % 8);
      xs.push_back(open_only(login, (i == forced_at) ? K_STATUS : ((i % 3 == 1) ? K_PHASE : K_ZERO), b));
    end
    foreach (xs[i]) wait_open(xs[i]);
    wait_clk(4);
    at = cycle + 3;
    foreach (xs[i]) complete(xs[i], at + longint'(i));
    wait_inputs_done();
    for (int i = 1; i < xs.size(); i++)
      if (model.rsp_edge[xs[i]] != model.rsp_edge[xs[i - 1]] + 1)
        $display("NOTE completion %0d of the burst was not taken on the next cycle", i);
    frames_before = int'(model.frames);
    wait_clk(40);
    if (int'(model.frames) != frames_before || in_frame) fail("a frame was sent with no credit");
    give_rrdy(count);
    wait_quiet();
  endtask

  task automatic test_append();
    int xs [$];
    int x;
    longint at;
    longint r;
    bring_up(1, 8'h2B);
    for (int l = 0; l < 8; l++)
      program_login(l, 24'hA00000 + 24'(l * 'h1010), 24'hB00000 + 24'(l * 3), (l == 5) ? 255 : 2, (l == 5) ? 2 : 3);
    restart_core();
    drain_credit(7);

    // back-to-back appends with the pick held off
    burst_one_login(1, 2, 3, -1);
    burst_one_login(1, 8, 3, 4);
    burst_one_login(2, 8, -1, 2);
    burst_one_login(4, 8, 6, 7);

    // an append in every cycle around the pick, for one and two waiting entries
    for (int n = 1; n <= 2; n++) begin
      for (int k = -7; k <= 4; k++) begin
        xs.delete();
        for (int j = 0; j < n; j++) xs.push_back(exchange(5, K_STATUS));
        x = open_only(5, (k % 2 == 0) ? K_ZERO : K_STATUS);
        wait_inputs_done();
        wait_clk(20);
        r = cycle + 12;
        rrdy_at(r);
        if (n == 2) rrdy_at(r + 1);
        complete(x, r + longint'(k));
        wait_clk(50);
        give_rrdy(1);
        wait_quiet();
      end
    end

    // completions at one a cycle while frames pop, an idle login's append among them
    give_rrdy(40);
    wait_clk(45);
    rrdy_auto  = 1'b1;
    rrdy_delay = 10;
    for (int rep = 0; rep < 12; rep++) begin
      for (int j = 0; j < 8; j++) void'(exchange(j % 4, K_STATUS));
      xs.delete();
      for (int j = 0; j < 12; j++) xs.push_back(open_only((j == rep) ? 6 : rnd_range(0, 3), K_STATUS));
      foreach (xs[j]) wait_open(xs[j]);
      wait_inputs_done();
      at = cycle + 3;
      foreach (xs[j]) complete(xs[j], at + longint'(j));
      wait_quiet();
    end
  endtask

  task automatic test_gaps();
    int pct;
    bring_up(6, 8'h77);
    program_shared(0, 16, 2, 4);
    for (int l = 0; l < 16; l += 5)
      program_login(l, 24'h300000 + 24'(l), 24'h700000 + 24'(l * 7), 1 + (l % 5), 1 + (l % 6));
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 3;
    rrdy_span  = 30;
    pct = 30 + int'(32'(seed) * 7 % 25);

    set_ready_modes(R_RANDOM, pct, R_RANDOM, pct);
    cpl_gap_pct = 40;
    xo_gap_pct  = 40;
    for (int i = 0; i < 200; i++) void'(exchange(rnd_range(0, 15), K_MIX));
    wait_quiet();

    set_ready_modes(R_ELEVEN, 0, R_ELEVEN, 0);
    cpl_gap_pct = 20;
    xo_gap_pct  = 20;
    for (int i = 0; i < 200; i++) void'(exchange(rnd_range(0, 15), K_MIX));
    wait_quiet();

    set_ready_modes(R_RANDOM, 100 - pct, R_ELEVEN, 0);
    cpl_gap_pct = 30;
    xo_gap_pct  = 50;
    for (int i = 0; i < 150; i++) void'(exchange(rnd_range(0, 15), K_MIX));
    wait_quiet();

    // full-rate inputs against a stalling link
    set_ready_modes(R_RANDOM, 50, R_RANDOM, 50);
    cpl_gap_pct = 0;
    xo_gap_pct  = 0;
    for (int i = 0; i < 150; i++) void'(exchange(rnd_range(0, 15), K_MIX));
    wait_quiet();

    // ID return held off in stretches while frames flow
    set_ready_modes(R_HIGH, 0, R_HIGH, 0);
    cpl_gap_pct = 10;
    xo_gap_pct  = 10;
    stretching  = 1'b1;
    fork
      begin
        for (int i = 0; i < 150; i++) void'(exchange(rnd_range(0, 15), K_MIX));
        wait_inputs_done();
        stretching = 1'b0;
      end
      begin
        while (stretching) begin
          xc_mode = R_LOW;
          wait_clk(rnd_range(1, 40));
          xc_mode = R_HIGH;
          wait_clk(rnd_range(1, 12));
        end
      end
    join
    wait_quiet();
    cpl_gap_pct = 0;
    xo_gap_pct  = 0;

    return_queue_full(20);
    return_queue_full(12);
    rrdy_span = 0;
  endtask

  // With xc_ready held low the frame builder fills its return queue of eight
  // and then holds two closes, so exactly ten frames end before the link stops.
  task automatic return_queue_full(int count);
    bit [31:0] frames_before;
    int quiet;
    int guard;
    xc_mode = R_LOW;
    frames_before = model.frames;
    for (int i = 0; i < count; i++) void'(exchange(rnd_range(0, 15), K_MIX));
    wait_inputs_done();
    quiet = 0;
    guard = 0;
    while (quiet < 100 && guard < 5000) begin
      @(negedge clk);
      quiet = (mac_valid || in_frame) ? 0 : quiet + 1;
      guard++;
    end
    if (model.frames - frames_before != 32'd10)
      fail($sformatf("%0d frames ended while xc_ready was held low, expected 10", model.frames - frames_before));
    if (!xc_valid) fail("xc_valid low while returned IDs wait");
    xc_mode = R_HIGH;
    wait_quiet();
  endtask

  task automatic alternate_banks(int bank_a, int bank_b, int count);
    int xs [$];
    int ys [$];
    longint at;
    for (int i = 0; i < count; i++) xs.push_back(open_only(rnd_range(0, 7), K_MIX, (i % 2 == 0) ? bank_a : bank_b));
    foreach (xs[i]) wait_open(xs[i]);
    at = cycle + 4;
    foreach (xs[i]) complete(xs[i], at + longint'(i));
    for (int i = 0; i < count / 2; i++) ys.push_back(open_only(rnd_range(8, 15), K_MIX, bank_a));
    wait_inputs_done();
    foreach (ys[i]) complete(ys[i]);
    wait_quiet();
  endtask

  task automatic one_bank_full_rate(int bank, int count);
    int xs [$];
    int ys [$];
    longint at;
    for (int i = 0; i < count; i++) xs.push_back(open_only(rnd_range(0, 15), K_MIX, bank));
    foreach (xs[i]) wait_open(xs[i]);
    at = cycle + 4;
    foreach (xs[i]) complete(xs[i], at + longint'(i));
    for (int i = 0; i < count; i++) ys.push_back(open_only(rnd_range(0, 15), K_MIX, bank));
    wait_inputs_done();
    at = cycle + 4;
    foreach (ys[i]) complete(ys[i], at + longint'(i));
    wait_quiet();
  endtask

  // Waits for the frames of the exchanges given. A completion taken less than 3
  // cycles after its open's second beat may have been dropped, so after 100
  // cycles without a frame it is completed again. Any other answered completion
  // without a frame by then was lost, which fails the run. It is then written
  // off in the model so that the rest of the run is still judged.
  task automatic settle_exchanges(int given [$], int answered_before, string pattern);
    int xs [$];
    bit listed [XIDS];
    int lost [$];
    int again [$];
    int pending;
    int answered;
    int guard;
    string list;

    // an ID can come back and be opened again within the pattern
    foreach (given[i]) begin
      if (listed[given[i]]) continue;
      listed[given[i]] = 1'b1;
      xs.push_back(given[i]);
    end
    wait_inputs_done();
    guard = 0;
    forever begin
      pending = 0;
      foreach (xs[i]) if (model.life[xs[i]] == X_PENDING || model.life[xs[i]] == X_MAYBE) pending++;
      if (pending == 0 || (!in_frame && !mac_valid && cycle - last_eof_edge > 100) || guard > 20000) break;
      @(negedge clk);
      guard++;
    end

    answered = cpl_answered - answered_before;
    foreach (xs[i]) begin
      if (model.life[xs[i]] == X_PENDING) lost.push_back(xs[i]);
      else if (model.resolve_maybe(xs[i])) again.push_back(xs[i]);
    end
    $display("NOTE %s: %0d exchanges, %0d completions taken 3 or more cycles after the open, %0d raced and dropped",
             pattern, given.size(), answered, again.size());
    if (lost.size() != 0) begin
      list = "";
      foreach (lost[i])
        if (i < 8) list = {list, $sformatf(" 0x%03h (+%0d)", lost[i], model.rsp_edge[lost[i]] - model.row_edge[lost[i]])};
      fail($sformatf("%s: %0d of %0d completions taken 3 or more cycles after their open's second beat made no frame:%s%s",
                     pattern, lost.size(), answered, list, (lost.size() > 8) ? " ..." : ""));
      foreach (lost[i]) model.write_off(lost[i]);
    end
    foreach (again[i]) complete(again[i]);
    wait_quiet();
  endtask

  // Four completions of exchanges opened earlier come one a cycle into the
  // bank, so that their lookups and responding writes take every slot of the
  // bank's write queue. Two opens of the same bank follow back to back, the
  // first while the burst is taken, and the second is completed 2 to 5 cycles
  // after its second beat. The second open then waits in the open port's
  // registers while its completion is looked up. The first rounds use 3 cycles,
  // the first that must be answered, and the rest go through 2 to 5.
  task automatic opens_behind_opens(int bank, int count);
    int xs [$];
    int ys [$];
    int first;
    int second;
    int answered_before;
    longint at;
    answered_before = cpl_answered;
    for (int i = 0; i < 4 * (count + 12); i++) xs.push_back(open_only(rnd_range(0, 15), K_ZERO, bank));
    foreach (xs[i]) wait_open(xs[i]);
    for (int i = 0; i < count + 12; i++) begin
      at = cycle + 6;
      for (int j = 0; j < 4; j++) complete(xs[4 * i + j], at + longint'(j));
      first  = open_only(rnd_range(0, 15), K_MIX, bank, at + 2, at + 3);
      second = open_only(rnd_range(0, 15), K_MIX, bank, at + 4, at + 5);
      complete(second, 0, (i < count) ? 3 : 2 + (i % 4));
      complete(first, 0, 6);
      ys.push_back(first);
      ys.push_back(second);
      wait_inputs_done();
      wait_clk(10);
    end
    foreach (xs[i]) ys.push_back(xs[i]);
    settle_exchanges(ys, answered_before, $sformatf("opens behind a burst in bank %0d", bank));
  endtask

  // The same mix drawn at random: bursts of 3 to 5 completions, 1 to 3 opens
  // back to back at an offset of 1 to 3 cycles, each completed 2 to 5 cycles
  // after its second beat in any order, and pauses of 0 to 12 cycles.
  task automatic one_bank_random(int bank, int steps);
    int spare [$];
    int ys [$];
    int group [$];
    int burst;
    int offset;
    int answered_before;
    longint at;
    answered_before = cpl_answered;
    for (int i = 0; i < steps; i++) begin
      if (spare.size() < 5) begin
        for (int j = 0; j < 16; j++) spare.push_back(open_only(rnd_range(0, 15), K_ZERO, bank));
        foreach (spare[j]) wait_open(spare[j]);
      end
      at     = cycle + 6;
      burst  = rnd_range(3, 5);
      offset = rnd_range(1, 3);
      for (int j = 0; j < burst; j++) begin
        complete(spare[0], at + longint'(j));
        ys.push_back(spare.pop_front());
      end
      group.delete();
      for (int j = rnd_range(1, 3); j > 0; j--) begin
        group.push_back(open_only(rnd_range(0, 15), K_MIX, bank, at + longint'(offset), at + longint'(offset) + 1));
        offset += 2;
      end
      group.shuffle();
      foreach (group[j]) begin
        complete(group[j], 0, rnd_range(2, 5));
        ys.push_back(group[j]);
      end
      wait_inputs_done();
      wait_clk(rnd_range(0, 12));
    end
    foreach (spare[i]) begin
      complete(spare[i]);
      ys.push_back(spare[i]);
    end
    settle_exchanges(ys, answered_before, $sformatf("random traffic in bank %0d", bank));
  endtask

  // Four completions at one a cycle take every slot of the held bank's write
  // queue, so that an open of that bank waits assembled in the open port. An
  // open of another bank follows it, and its completion comes 3 to 8 cycles
  // after its second beat, one offset a round, with each other bank in turn.
  // xo_ready must fall under a third open behind them, which shows that the
  // first one waited.
  task automatic completion_behind_waiting_open(int held);
    int burst [$];
    int staged [$];
    int ys [$];
    int first;
    int second;
    int third;
    int stalls_before;
    int answered_before;
    longint at;
    answered_before = cpl_answered;
    for (int behind = 0; behind < 8; behind++) begin
      if (behind == held) continue;
      burst.delete();
      staged.delete();
      for (int i = 0; i < 6; i++) begin
        staged.push_back(open_only(rnd_range(0, 15), K_ZERO, held));
        for (int j = 0; j < 4; j++) burst.push_back(open_only(rnd_range(0, 15), K_ZERO, held));
      end
      foreach (burst[i]) wait_open(burst[i]);
      foreach (staged[i]) wait_open(staged[i]);

      for (int offset = 3; offset <= 8; offset++) begin
        // a lost completion leaves the link idle and is reported when settling
        while (in_frame || mac_valid || (model.outstanding != 0 && cycle - last_eof_edge < 40)) @(negedge clk);

        // A frame of the held bank waits at the MAC and ends during the burst,
        // so that its close also takes a slot ahead of the waiting open. Without
        // that close the open is written before a completion 3 cycles after the
        // second beat is looked up.
        mac_mode = R_LOW;
        complete(staged[offset - 3]);
        while (!mac_valid) @(negedge clk);

        at = cycle + 6;
        for (int j = 0; j < 4; j++) complete(burst[4 * (offset - 3) + j], at + longint'(j));
        first  = open_only(rnd_range(0, 15), K_MIX, held, at + 2, at + 3);
        second = open_only(rnd_range(0, 15), K_MIX, behind, at + 4, at + 5);
        third  = open_only(rnd_range(0, 15), K_MIX, behind, at + 6, at + 7);
        complete(second, 0, offset);
        complete(first, 0, 6);
        complete(third, 0, 6);
        stalls_before = xo_stalls;

        // The mode is changed after a rising edge, so that the driver's next
        // falling edge raises mac_ready for the edge at.
        while (cycle < at - 2) @(negedge clk);
        @(posedge clk);
        mac_mode = R_HIGH;

        wait_inputs_done();
        if (xo_stalls == stalls_before)
          fail($sformatf("xo_ready never fell behind the open of exchange 0x%0h, so it did not wait for bank %0d",
                         first, held));
        ys.push_back(first);
        ys.push_back(second);
        ys.push_back(third);
      end
      foreach (staged[i]) ys.push_back(staged[i]);
      foreach (burst[i]) ys.push_back(burst[i]);
    end
    settle_exchanges(ys, answered_before, $sformatf("completions behind a waiting open of bank %0d", held));
  endtask

  bit background_apb = 1'b0;

  task automatic test_banks();
    int drop_before;
    bring_up(32, 8'h0B);
    program_shared(0, 16, 3, 6);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 10;

    for (int b = 0; b < 8; b++) alternate_banks(b, (b + 3) % 8, 48);
    for (int b = 0; b < 8; b++) one_bank_full_rate(b, 32);

    // idle probes into each bank with its close, an open and a context write around them
    background_apb = 1'b1;
    fork
      begin
        ctx0_lo(14, model.ctx0[14][31:0]);
        while (background_apb) ctx0_hi(14, model.ctx0[14][63:32]);
      end
      begin
        for (int b = 0; b < 8; b++) begin
          for (int d = 0; d <= 4; d += 2) begin
            for (int o = -3; o <= 1; o += 2) begin
              int xid;
              int other;
              longint at;
              xid = open_only(12, (o == -1) ? K_STATUS : K_ZERO, b);
              wait_open(xid);
              while (model.outstanding != 0 || in_frame) @(negedge clk);
              at = last_eof_edge + 1 + longint'(d);
              if (at < cycle + 2) at = cycle + 2;
              complete(xid, at);
              other = alloc_xid(b);
              xid_kind[other] = K_ZERO;
              queue_open(other, 13, 1'b0, at + longint'(o), at + longint'(o) + 1);
              wait_clk(3);
            end
          end
        end
        wait_quiet();
        background_apb = 1'b0;
      end
    join
    if (lat_n < 50) fail($sformatf("only %0d idle latency samples in the bank run", lat_n));

    // opens waiting in the open port while completions of their IDs arrive
    opens_behind_opens(0, 40);
    one_bank_random(5, 50);
    one_bank_random(2, 50);

    // completions in another bank behind a waiting open
    drop_before = model.drop_state;
    for (int held = 0; held < 8; held++) completion_behind_waiting_open(held);
    apb_check(A_DROP_STATE, 32'(drop_before), 32'h0000_FFFF, "DROP_STATE after the completions behind a waiting open");
  endtask

  task automatic test_errors();
    int x;
    int y;
    int z;
    int never;
    longint at;
    int dup_gaps [4];
    dup_gaps = '{1, 2, 3, 20};
    bring_up(32, 8'h42);
    for (int l = 0; l < 8; l++)
      program_login(l, 24'hC00000 + 24'(l * 'h101), 24'hF00000 + 24'(l), 2, 3);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 6;

    // duplicate completions
    foreach (dup_gaps[i]) begin
      int gap;
      gap = dup_gaps[i];
      x = open_only(1, K_STATUS);
      wait_open(x);
      at = cycle + 4;
      complete(x, at);
      queue_cpl(16'(x), make_entry(K_STATUS), -1, 0, at + longint'(gap));
      wait_quiet();
      queue_cpl(16'(x), make_entry(K_ZERO), -1, 0, cycle + 3);
      wait_quiet();
    end

    // a row never opened
    never = alloc_xid(-1);
    queue_cpl(16'(never), make_entry(K_STATUS), -1, 0, cycle + 3);
    wait_quiet();
    model.life[never] = X_FREE;

    // exchange IDs of 2048 or more, one aliasing an open exchange
    y = open_only(2, K_STATUS);
    wait_open(y);
    queue_cpl(16'h0800 | 16'(y), make_entry(K_STATUS), -1, 0, cycle + 3);
    queue_cpl(16'hFFFF, make_entry(K_STATUS), -1, 0, cycle + 4);
    queue_cpl(16'h0800, make_entry(K_ZERO), -1, 0, cycle + 5);
    queue_cpl(16'h8000 | 16'(y), make_entry(K_ZERO), -1, 0, cycle + 6);
    wait_inputs_done();
    wait_clk(30);
    complete(y);
    wait_quiet();

    // logins at or above LOGINS, each on an ID of its own, since a dropped
    // completion leaves its ID open and the command receiver opens only free IDs
    z = alloc_xid(-1);
    xid_kind[z] = K_ZERO;
    queue_open(z, nlogins, 1'b0);
    complete(z);
    wait_quiet();
    z = alloc_xid(-1);
    xid_kind[z] = K_ZERO;
    queue_open(z, 127, 1'b0);
    complete(z);
    wait_inputs_done();
    wait_clk(30);
    z = alloc_xid(-1);
    xid_kind[z] = K_ZERO;
    queue_open(z, 3, 1'b0);
    complete(z);
    wait_quiet();

    // a completion racing its open
    for (int rep = 0; rep < 2; rep++) begin
      for (int delta = 0; delta <= 5; delta++) begin
        x = alloc_xid((rep == 0) ? 4 : -1);
        xid_kind[x] = K_STATUS;
        at = cycle + 4;
        queue_open(x, 3, 1'b0, at, at + 1);
        queue_cpl(16'(x), make_entry(K_STATUS), -1, 0, at + 1 + longint'(delta));
        wait_inputs_done();
        wait_clk(40);
        if (model.rsp_edge[x] - model.row_edge[x] != longint'(delta))
          $display("NOTE race %0d: completion taken %0d cycles after the open", delta, model.rsp_edge[x] - model.row_edge[x]);
        if (model.resolve_maybe(x)) begin
          $display("NOTE completion %0d cycles after its open was dropped", model.rsp_edge[x] - model.row_edge[x]);
          complete(x);
        end
        wait_quiet();
      end
    end

    check_counters();
    if (model.drop_state < 10 || model.drop_id != 4)
      fail($sformatf("error run dropped %0d by state and %0d by ID", model.drop_state, model.drop_id));
  endtask

  // With no R_RDY, exactly the credit's worth of the exchanges given is sent.
  // The rest go after one R_RDY each.
  task automatic credit_limited(int count, int credit, string when);
    bit [31:0] frames_before;
    rrdy_auto = 1'b0;
    frames_before = model.frames;
    for (int i = 0; i < count; i++) void'(exchange(i % 4, K_ZERO));
    wait_inputs_done();
    wait_clk(60);
    if (model.frames - frames_before > 32'(credit))
      fail($sformatf("%0d frames sent %s on a credit of %0d with no R_RDY", model.frames - frames_before, when, credit));
    else if (model.frames - frames_before < 32'(credit))
      fail($sformatf("only %0d frames sent %s on a credit of %0d", model.frames - frames_before, when, credit));
    apb_check(A_CREDIT, 32'(model.credit), 32'hFFFF, $sformatf("CREDIT %s, once %0d frames were sent", when, model.frames - frames_before));
    give_rrdy(count - credit);
    wait_quiet();
    apb_check(A_CREDIT, 32'(model.credit), 32'hFFFF, $sformatf("CREDIT %s, once all frames were sent", when));
  endtask

  task automatic test_apb();
    bit [31:0] id;
    bit [63:0] fresh;
    bit [11:0] unlisted [4];
    unlisted = '{12'h024, 12'h028, 12'h400, 12'h7FC};

    // power-up sequence with no second core reset
    wait_core_up();
    apb_check(A_STATUS, 32'h1, 32'h1, "STATUS after power-up");
    bring_up(2, 8'hA5);
    for (int l = 0; l < 4; l++) begin
      program_login(l, 24'h110000 + 24'(l), 24'h220000 + 24'(l), 2 + l, 4);
      ctx1_write(l, {32'hA550_0000 + 32'(l), 32'h0F0F_0000 + 32'(l)});
    end
    credit_limited(3, 2, "after power-up");
    credit_init_write(16'd32);
    apb_check(A_CREDIT, 32'd32, 32'hFFFF, "CREDIT after CREDIT_INIT was written again");

    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 8;

    // every register after the restart
    apb_read(A_ID, id);
    if (id != {24'h5253_01, 8'(nlogins)}) fail($sformatf("ID reads %08h", id));
    apb_check(A_CREDIT_INIT, 32'd32, 32'hFFFF, "CREDIT_INIT");
    apb_check(A_RSP_SEQ_ID, 32'hA5, 32'hFF, "RSP_SEQ_ID");
    apb_check(A_STATUS, 32'h1, 32'h1, "STATUS");
    apb_check(A_CREDIT, 32'd32, 32'hFFFF, "CREDIT");
    apb_check(A_DROP_STATE, 32'h0, 32'hFFFF, "DROP_STATE");
    apb_check(A_DROP_ID, 32'h0, 32'hFFFF, "DROP_ID");
    apb_check(A_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES");
    apb_check(A_ERSPS, 32'h0, 32'hFFFF_FFFF, "ERSPS");
    for (int l = 0; l < 4; l++) begin
      check_ctx0(l);
      apb_check(ctx_addr(l, W_CTX1_LO), model.ctx1[l][31:0], 32'hFFFF_FFFF, "CTX1_LO");
      apb_check(ctx_addr(l, W_CTX1_HI), model.ctx1[l][63:32], 32'hFFFF_FFFF, "CTX1_HI");
    end

    // byte address bits [1:0] are ignored
    apb_check(12'h003, id, 32'hFFFF_FFFF, "ID at 0x003");
    credit_init_write(16'd33, 12'h005);
    apb_check(A_CREDIT_INIT, 32'd33, 32'hFFFF, "CREDIT_INIT written at 0x005");

    // read-only registers
    apb_write_refused(A_ID, 32'h0);
    apb_write_refused(A_STATUS, 32'h0);
    apb_write_refused(A_CREDIT, 32'h1234);
    apb_write_refused(A_DROP_STATE, 32'h55);
    apb_write_refused(A_DROP_ID, 32'h66);
    apb_write_refused(A_FRAMES, 32'h77);
    apb_write_refused(A_ERSPS, 32'h88);
    apb_check(A_ID, id, 32'hFFFF_FFFF, "ID after a write");
    apb_check(A_CREDIT, 32'(model.credit), 32'hFFFF, "CREDIT after writes to CREDIT_INIT and CREDIT");
    apb_check(A_DROP_STATE, 32'h0, 32'hFFFF, "DROP_STATE after a write");
    apb_check(A_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after a write");

    // refused values
    apb_write_refused(A_CREDIT_INIT, 32'h0);
    apb_check(A_CREDIT_INIT, 32'd33, 32'hFFFF, "CREDIT_INIT after a write of 0");
    ctx0_lo(2, 32'h9988_7766);
    apb_check(ctx_addr(2, W_CTX0_LO), model.ctx0[2][31:0], 32'hFFFF_FFFF, "CTX0_LO before its word is written");
    apb_write_refused(ctx_addr(2, W_CTX0_HI), {8'd4, 8'd0, 16'h5555});
    apb_write_refused(ctx_addr(2, W_CTX0_HI), {8'd0, 8'd7, 16'h5555});
    apb_write_refused(ctx_addr(2, W_CTX0_HI), 32'h0);
    check_ctx0(2);
    ctx0_hi(2, {8'd4, 8'd3, 16'h2202});
    check_ctx0(2);

    // unlisted addresses and logins at or above LOGINS
    foreach (unlisted[i]) begin
      apb_read_refused(unlisted[i]);
      apb_write_refused(unlisted[i], 32'hFFFF_FFFF);
    end
    for (int w = 0; w < 4; w++) begin
      apb_read_refused(ctx_addr(nlogins, w));
      apb_read_refused(ctx_addr(127, w));
    end
    apb_write_refused(ctx_addr(127, W_CTX1_LO), 32'h0);
    apb_write_refused(ctx_addr(127, W_CTX1_HI), 32'h0);
    apb_write_refused(ctx_addr(nlogins, W_CTX0_LO), 32'h0);
    apb_write_refused(ctx_addr(nlogins, W_CTX0_HI), 32'h0101_0000);

    // traffic, with a context write racing frames of its own login
    for (int i = 0; i < 12; i++) void'(exchange(i % 4, K_MIX));
    wait_quiet();
    mac_mode = R_LOW;
    for (int i = 0; i < 30; i++) void'(exchange(1, K_ZERO));
    wait_inputs_done();
    wait_clk(20);
    mac_mode = R_HIGH;
    wait_clk(20);
    fresh = {8'd4, 8'd3, 16'hBEEF, 32'h77DD_CCBB};
    apb_write(ctx_addr(1, W_CTX0_LO), fresh[31:0]);
    hold_lo0 = fresh[31:0];
    model.ctx0_write_racing(1, fresh);
    apb_write(ctx_addr(1, W_CTX0_HI), fresh[63:32]);
    wait_clk(40);
    model.ctx0_alt[1] = 1'b0;
    wait_quiet();
    for (int i = 0; i < 4; i++) void'(exchange(1, K_ZERO));
    wait_quiet();
    check_counters();

    // CREDIT_INIT written in operation sets the count, RSP_SEQ_ID leaves it
    rrdy_auto = 1'b0;
    wait_quiet();
    apb_write(A_RSP_SEQ_ID, 32'hA5);
    apb_check(A_CREDIT, 32'(model.credit), 32'hFFFF, "CREDIT after a write of RSP_SEQ_ID");
    credit_init_write(16'd3);
    apb_check(A_CREDIT, 32'd3, 32'hFFFF, "CREDIT after a write of CREDIT_INIT in operation");
    credit_limited(5, 3, "after CREDIT_INIT was written in operation");

    // credit saturation, and kept registers across a core reset
    credit_init_write(16'hFFFD);
    restart_core();
    apb_check(A_CREDIT, 32'hFFFD, 32'hFFFF, "CREDIT loaded from CREDIT_INIT");
    apb_check(A_RSP_SEQ_ID, 32'hA5, 32'hFF, "RSP_SEQ_ID after a core reset");
    apb_check(A_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after a core reset");
    for (int l = 0; l < 4; l++) check_ctx0(l);
    rrdy_auto = 1'b0;
    give_rrdy(4);
    wait_clk(10);
    apb_check(A_CREDIT, 32'hFFFF, 32'hFFFF, "CREDIT saturated");
    void'(exchange(0, K_ZERO));
    wait_quiet();
    apb_check(A_CREDIT, 32'hFFFE, 32'hFFFF, "CREDIT after one frame");

    // an APB reset clears the holding registers and nothing else
    ctx0_lo(3, 32'hDEAD_BEEF);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    hold_lo0 = '0;
    ctx0_hi(3, {8'd4, 8'd5, 16'h3303});
    check_ctx0(3);
    apb_check(A_CREDIT_INIT, 32'hFFFD, 32'hFFFF, "CREDIT_INIT after an APB reset");
    apb_check(A_RSP_SEQ_ID, 32'hA5, 32'hFF, "RSP_SEQ_ID after an APB reset");
    void'(exchange(3, K_STATUS));
    wait_quiet();

    // both resets again with test_mode high, where the pins reset directly
    test_mode = 1'b1;
    ctx0_lo(2, 32'h1357_9BDF);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
    hold_lo0 = '0;
    ctx0_hi(2, {8'd4, 8'd6, 16'h2222});
    check_ctx0(2);
    restart_core();
    apb_check(A_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after a core reset in test mode");
    apb_check(A_CREDIT, 32'hFFFD, 32'hFFFF, "CREDIT after a core reset in test mode");
    void'(exchange(2, K_STATUS));
    wait_quiet();
    test_mode = 1'b0;
  endtask

  // Lookups to one bank at one a cycle hold its writes back, so the reset lands
  // while responding writes, closes and opens wait in that bank's write queue.
  // The bank must then serve opens and lookups as after any other reset.
  task automatic reset_in_bank_burst(int bank, int offset);
    int xs [$];
    int first;
    longint at;

    // completions at one a cycle, with opens among them
    for (int i = 0; i < 16; i++) xs.push_back(open_only(rnd_range(12, 20), K_MIX, bank));
    foreach (xs[i]) wait_open(xs[i]);
    wait_clk(4);
    at = cycle + 3;
    foreach (xs[i]) complete(xs[i], at + longint'(i));
    for (int i = 0; i < 6; i++)
      void'(open_only(rnd_range(12, 20), K_ZERO, bank, at + longint'(2 * i), at + longint'(2 * i + 1)));

    // reset in the burst, with an open of the bank waiting for the first ready
    while (cycle < at + longint'(offset)) @(negedge clk);
    rst_n = 1'b0;
    wait_clk(8);
    first = alloc_xid(bank);
    xid_kind[first] = K_STATUS;
    queue_open(first, 13, 1'b0);
    rst_n = 1'b1;

    // the bank after the reset
    wait_core_up();
    wait_clk(4);
    if (model.life[first] != X_OPEN)
      fail($sformatf("open in bank %0d not taken after a core reset during a burst to that bank", bank));
    complete(first);
    for (int i = 0; i < 12; i++) void'(exchange(rnd_range(12, 20), K_MIX, bank));
    wait_quiet(3000);
    if (model.returned != 13)
      fail($sformatf("%0d IDs returned in bank %0d after the core reset, expected 13", model.returned, bank));
  endtask

  // rst_n falls in beat 1 of a frame while returned IDs wait on xc_xid.
  // xc_ready is held low until then, so that the IDs queue, and raised with the
  // pin, so that any ID offered after the reset took effect would transfer.
  task automatic reset_with_ids_waiting();
    bit [31:0] frames_before;
    int guard;
    xc_mode = R_LOW;
    frames_before = model.frames;
    for (int i = 0; i < 20; i++) void'(exchange(rnd_range(0, 9), K_MIX));
    guard = 0;
    while (!(model.frames - frames_before >= 5 && in_frame && beat_index == 1) && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    rst_n   = 1'b0;
    xc_mode = R_HIGH;
    wait_clk(3);
    if (!effect_in_frame || !effect_xc_valid)
      fail($sformatf("the core reset took effect with frame in progress %0b and xc_valid %0b, both wanted",
                     effect_in_frame, effect_xc_valid));
    wait_clk(5);
    rst_n = 1'b1;
    wait_core_up();
    wait_clk(4);
    for (int i = 0; i < 8; i++) void'(exchange(rnd_range(0, 9), K_MIX));
    wait_quiet();
  endtask

  task automatic test_core_reset();
    bit [63:0] old10;
    bit [63:0] new10;
    bit [63:0] seen;
    int first_cpl;
    int first_open;
    int swept;
    bit [31:0] status;
    bit status_err;
    int status_waits;
    bit status_aborted;
    longint status_done_edge;
    longint reset_fall_edge;
    bring_up(24, 8'h3E);
    program_shared(0, nlogins - 1, 3, 255);
    program_login(10, 24'h1A1A1A, 24'h2B2B2B, 3, 4);
    program_login(11, 24'h3C3C3C, 24'h4D4D4D, 5, 6);
    ctx1_write(10, 64'h0123_4567_89AB_CDEF);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 10;
    old10 = model.ctx0[10];
    new10 = {8'd9, 8'd2, 16'h6E6E, 32'h5F5F_5F5F};

    // traffic on every programmed login but 10 and 11
    for (int i = 0; i < 160; i++) begin
      int l;
      l = rnd_range(0, nlogins - 2);
      if (l == 10 || l == 11) l = 12;
      void'(exchange(l, K_MIX));
    end
    swept = open_only(12, K_STATUS, 2);
    wait_open(swept);
    while (model.frames < 30) @(negedge clk);

    // reset mid-frame while a context write crosses to the core
    apb_write(ctx_addr(10, W_CTX0_LO), new10[31:0]);
    fork
      begin
        bit [31:0] rdata;
        bit err;
        int waits;
        bit aborted;
        apb_access(1'b1, ctx_addr(10, W_CTX0_HI), new10[63:32], rdata, err, waits, aborted);
        $display("NOTE context write ended at cycle %0d with pslverr %0b, core reset pin fell at cycle %0d",
                 cycle, err, reset_fall_edge);
      end
      begin
        @(negedge pclk);
        @(negedge clk);
        while (!(in_frame && beat_index == 1)) @(negedge clk);
        rst_n = 1'b0;
        reset_fall_edge = cycle;
      end
    join
    if (frames_cut == 0) begin
      wait_clk(4);
      if (frames_cut == 0) fail("the core reset did not cut a frame");
    end
    repeat (6) @(negedge pclk);
    apb_in_core_reset(1'b0, A_STATUS, 32'h0);
    apb_in_core_reset(1'b1, A_CREDIT_INIT, 32'h0077);
    apb_in_core_reset(1'b1, ctx_addr(11, W_CTX0_HI), {8'd1, 8'd1, 16'h0000});
    apb_in_core_reset(1'b0, ctx_addr(0, W_CTX0_LO), 32'h0);

    // a completion and an open wait for the first cycle of ready
    first_cpl = alloc_xid(0);
    model.life[first_cpl] = X_FREE;
    queue_cpl(16'(first_cpl), make_entry(K_STATUS), -1, 0, 0);
    first_open = alloc_xid(1);
    xid_kind[first_open] = K_STATUS;
    queue_open(first_open, 12, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;

    // an access during the sweep waits for it
    repeat (12) @(negedge pclk);
    if (core_up) fail("core ready too early to test an access during the sweep");
    apb_access(1'b0, A_STATUS, 32'h0, status, status_err, status_waits, status_aborted);
    status_done_edge = cycle;
    if (status_err || status[0] != 1'b1)
      fail($sformatf("STATUS read during the sweep gave %08h, pslverr %0b", status, status_err));
    wait_core_up();
    if (status_done_edge < up_edge - 2) fail("STATUS read during the sweep completed before the sweep ended");
    wait_clk(4);
    if (last_cpl_edge != cpl_rise_edge) fail("completion not taken in the first cycle of cpl_ready");
    if (model.life[first_open] != X_OPEN) fail("open not taken after the core reset");
    if (xo_first_edge != xo_rise_edge) fail("first open beat not taken in the first cycle of xo_ready");
    $display("NOTE readies rose %0d and %0d cycles after the core reset ended",
             cpl_rise_edge - release_edge, xo_rise_edge - release_edge);
    apb_check(A_CREDIT, 32'd24, 32'hFFFF, "CREDIT after the core reset");
    complete(first_open);
    queue_cpl(16'(swept), make_entry(K_STATUS), -1, 0, cycle + 3);
    wait_quiet();

    // the context survives, and login 10 holds one whole word
    read_ctx0(10, seen);
    if (seen != old10 && seen != new10) fail($sformatf("login 10 context is %016h, neither old nor new word", seen));
    $display("NOTE login 10 holds its %s context word after the core reset", (seen == new10) ? "new" : "old");
    model.ctx0_write(10, seen);
    // the last login was never programmed, so its power-up word is read back
    read_ctx0(nlogins - 1, seen);
    model.ctx0_write(nlogins - 1, seen);
    $display("NOTE login %0d runs with its power-up context %016h (weight %0d)", nlogins - 1, seen, seen[55:48]);
    check_ctx0(11);
    check_ctx0(0);
    for (int l = 0; l < nlogins; l++)
      apb_check(ctx_addr(l, W_CTX0_HI), model.ctx0[l][63:32], 32'hFFFF_FFFF, $sformatf("CTX0_HI of login %0d", l));
    apb_check(ctx_addr(10, W_CTX1_LO), model.ctx1[10][31:0], 32'hFFFF_FFFF, "CTX1_LO of login 10");
    apb_check(ctx_addr(10, W_CTX1_HI), model.ctx1[10][63:32], 32'hFFFF_FFFF, "CTX1_HI of login 10");
    apb_check(A_CREDIT_INIT, 32'd24, 32'hFFFF, "CREDIT_INIT after the refused write");
    apb_check(A_RSP_SEQ_ID, 32'h3E, 32'hFF, "RSP_SEQ_ID after the core reset");

    // every login in a frame, and its first RSN
    for (int l = 0; l < nlogins; l++) void'(exchange(l, K_STATUS));
    wait_quiet();
    if (model.drop_state != 2) fail($sformatf("%0d completions dropped after the reset, expected 2", model.drop_state));

    // a core reset with writes waiting in each bank
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 2; k++) reset_in_bank_burst(b, 5 + 4 * k + b % 3);

    reset_with_ids_waiting();
  endtask

  // presetn falls 0 to 11 pclk cycles into a read of a core register, so that
  // in one of them the core's answer reaches the APB side at the edge at which
  // the APB reset takes effect. apb_pready is watched at every pclk edge.
  task automatic apb_reset_in_core_read();
    bit [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    int last_cut;
    last_cut = -1;
    for (int k = 0; k <= 11; k++) begin
      fork
        apb_access(1'b0, A_CREDIT_INIT, 32'h0, rdata, err, waits, aborted);
        begin
          repeat (k + 1) @(negedge pclk);
          presetn   = 1'b0;
          apb_abort = 1'b1;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_abort = 1'b0;
      $display("NOTE APB reset %0d cycles into a read: %s", k, aborted ? "cut" : "completed");
      if (aborted) last_cut = k;
      else if (err || rdata[15:0] != 16'd32)
        fail($sformatf("read of CREDIT_INIT completed before an APB reset %0d cycles in with %08h, pslverr %0b", k, rdata, err));
      @(negedge pclk);
      apb_check(A_CREDIT_INIT, 32'd32, 32'hFFFF, $sformatf("CREDIT_INIT after an APB reset %0d cycles into a read", k));
    end
    $display("NOTE reads cut by an APB reset up to %0d pclk cycles in", last_cut);
    if (last_cut < 0 || last_cut == 11) fail("the APB reset sweep did not cross the end of the read");
  endtask

  task automatic test_apb_reset();
    bit [63:0] word;
    bit [63:0] old5;
    bit [63:0] new5;
    bit [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    bit background;
    bring_up(32, 8'h21);
    for (int l = 0; l < 6; l++)
      program_login(l, 24'h600000 + 24'(l * 'h10), 24'h900000 + 24'(l * 'h20), 1 + l, 2 + l);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 10;
    noidle_on  = 1'b1;

    background = 1'b1;
    fork
      begin
        while (background) begin
          void'(exchange(rnd_range(0, 4), K_MIX));
          wait_clk(rnd_range(3, 10));
        end
      end
      begin
        for (int k = 0; k <= 11; k++) begin
          old5 = model.ctx0[5];
          new5 = {8'(2 + k), 8'(3 + k), 16'(16'h5500 + k), 8'(8'h50 + k), 24'(24'hE00000 + k)};
          apb_write(ctx_addr(5, W_CTX0_LO), new5[31:0]);
          fork
            apb_access(1'b1, ctx_addr(5, W_CTX0_HI), new5[63:32], rdata, err, waits, aborted);
            begin
              repeat (k + 1) @(negedge pclk);
              presetn   = 1'b0;
              apb_abort = 1'b1;
              repeat (3) @(negedge pclk);
              presetn = 1'b1;
            end
          join
          apb_abort = 1'b0;
          @(negedge pclk);
          read_ctx0(5, word);
          if (word != old5 && word != new5)
            fail($sformatf("APB reset %0d cycles into a context write left %016h (old %016h, new %016h)",
                           k, word, old5, new5));
          model.ctx0_write(5, word);
          check_ctx0(0);
          $display("NOTE APB reset %0d cycles into the write: %s", k, (word == new5) ? "written" : "not written");
        end
        apb_check(A_CREDIT_INIT, 32'd32, 32'hFFFF, "CREDIT_INIT after APB resets");
        apb_check(A_RSP_SEQ_ID, 32'h21, 32'hFF, "RSP_SEQ_ID after APB resets");
        apb_reset_in_core_read();
        background = 1'b0;
      end
    join
    wait_quiet();

    // login 5 still sends with the context it holds
    for (int i = 0; i < 6; i++) void'(exchange(5, K_STATUS));
    wait_quiet();
  endtask

  // 600 completions of 600 open exchanges at one a cycle with the credit at 0.
  // Returns how many were taken before the intake stayed full.
  task automatic fill_pool(output int taken);
    int xs [$];
    longint at;
    int guard;
    int low_run;
    for (int i = 0; i < 600; i++) begin
      int xid;
      xid = i + 8;
      model.life[xid] = X_OPENING;
      xid_kind[xid] = (i % 4 == 0) ? K_STATUS : K_ZERO;
      queue_open(xid, i % 8, 1'b0);
      xs.push_back(xid);
    end
    foreach (xs[i]) wait_open(xs[i]);
    cpl_accepted = 0;
    stall_at     = -1;
    stall_watch  = 1'b1;
    at = cycle + 4;
    foreach (xs[i]) complete(xs[i], at + longint'(i));

    guard = 0;
    low_run = 0;
    while (guard < 3000 && low_run < 100) begin
      @(negedge clk);
      if (cpl_valid && !cpl_ready) low_run++;
      else low_run = 0;
      guard++;
    end
    stall_watch = 1'b0;
    taken = cpl_accepted;
    $display("NOTE cpl_ready first fell after %0d completions, %0d taken while credit was 0", stall_at, taken);
    if (taken >= 600) fail("all 600 completions taken with no credit");
    if (in_frame || model.outstanding != taken) fail("a frame was sent with no credit");

    give_rrdy(600);
    wait_quiet(20000);
  endtask

  task automatic test_pool_full();
    int first;
    int second;
    bring_up(1, 8'h19);
    program_shared(0, 8, 3, 5);
    restart_core();
    drain_credit(7);

    // A second fill must hold as many as the first, so no pool entry has leaked.
    fill_pool(first);
    if (first < 512) fail($sformatf("intake full after %0d completions, before the pool's 512 were used", first));
    if (model.returned != 601) fail($sformatf("%0d IDs returned after the pool emptied, expected 601", model.returned));
    fill_pool(second);
    if (second != first) fail($sformatf("second fill took %0d completions, the first %0d", second, first));

    give_rrdy(10);
    rrdy_auto  = 1'b1;
    rrdy_delay = 6;
    for (int i = 0; i < 40; i++) void'(exchange(i % 8, K_MIX));
    wait_quiet();
  endtask

  task automatic test_ersp();
    int left [5];
    int made [5];
    int login;
    int kind;
    int xid;
    bit [31:0] moved;
    bring_up(40, 8'h6D);
    program_login(0, 24'h0E0E00, 24'h0D0D00, 2, 1);
    program_login(1, 24'h0E0E01, 24'h0D0D01, 2, 2);
    program_login(2, 24'h0E0E02, 24'h0D0D02, 2, 5);
    program_login(3, 24'h0E0E03, 24'h0D0D03, 6, 255);
    program_login(4, 24'h0E0E04, 24'h0D0D04, 2, 3);
    restart_core();
    rrdy_auto  = 1'b1;
    rrdy_delay = 8;
    noidle_on  = 1'b1;

    left = '{10, 12, 20, 256, 40};
    made = '{0, 0, 0, 0, 0};
    while (left[0] + left[1] + left[2] + left[3] + left[4] != 0) begin
      login = rnd_range(0, 4);
      if (left[login] == 0) continue;
      case (login)
        2: kind = (made[2] == 7 || made[2] == 13) ? K_STATUS : K_ZERO;
        3: kind = K_ZERO;
        4: kind = (made[4] % 5 == 0) ? K_FUSED : (made[4] % 5 == 1) ? K_STATUS :
                  (made[4] % 5 == 2) ? K_PHASE : K_ZERO;
        default: kind = K_ZERO;
      endcase
      case (made[login] % 6)
        0: moved = 32'hFFFF_FFFF;
        1: moved = 32'h00FF_FFFC;
        2: moved = 32'h0000_0004;
        3: moved = 32'h0000_0003;
        default: moved = rnd();
      endcase
      xid = alloc_xid(-1);
      xid_kind[xid] = kind;
      queue_open(xid, login, kind == K_FUSED, 0, 0, moved, 1'b1);
      complete(xid);
      left[login]--;
      made[login]++;
      if (xo_q.size() > 40) wait_clk(20);
    end
    wait_quiet();

    // the completion entry in NVMe byte order, on a status field of 2
    xid = alloc_xid(-1);
    xid_kind[xid] = K_STATUS;
    queue_open(xid, 1, 1'b0);
    queue_cpl(16'(xid), {32'h0004_ABCD, 32'h0001_0002, 32'hFFFF_FFFF, 32'h1122_3344}, xid, 3);
    watch_xid  = xid;
    watch_done = 1'b0;
    wait_quiet();
    if (!watch_done) begin
      fail($sformatf("no frame for exchange 0x%0h with the byte order example", xid));
    end else begin
      if (watch_beat[5] != 64'h4433_2211_0000_0000)
        fail($sformatf("ERSP beat 5 is %016h, expected 4433221100000000 for DW0 = 11223344", watch_beat[5]));
      if (watch_beat[6] != 64'h0200_0100_CDAB_0400)
        fail($sformatf("ERSP beat 6 is %016h, expected 02000100cdab0400 for DW2 = 00010002, DW3 = 0004abcd", watch_beat[6]));
    end
    watch_xid = -1;
    if (model.rsn_next[0] != 32'd11) fail($sformatf("login 0 sent %0d ERSPs at ratio 1, expected 10", model.rsn_next[0] - 1));
    if (model.rsn_next[3] != 32'd2) fail($sformatf("login 3 sent %0d ERSPs at ratio 255, expected 1", model.rsn_next[3] - 1));
  endtask

  // MAIN

  task automatic finish_run();
    wait_quiet();
    if (core_up) check_counters();
    if (rsp_n > 0) $display("FIGURE rsp_frame_cycles %0.2f", real'(rsp_sum) / real'(rsp_n));
    if (ersp_n > 0) $display("FIGURE ersp_frame_cycles %0.2f", real'(ersp_sum) / real'(ersp_n));
    if (lat_n > 0) $display("FIGURE idle_latency_cycles %0d", lat_max);
    $display("NOTE test %s: %0d cycles, %0d frames since the last core reset, %0d IDs returned, %0d core resets",
             test_name, cycle, model.frames, model.returned, core_resets);
    $display("NOTE cycles held off: %0d on completions, %0d on opens", cpl_stalls, xo_stalls);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

  initial begin
    model = new();
    for (int i = 0; i < XIDS; i++) xid_kind[i] = K_ZERO;
    for (int i = 0; i < XIDS; i++) sof_at[i] = 0;
    for (int i = 0; i < 8; i++) rrdy_hist[i] = 0;
    for (int i = 0; i < 3; i++) head_beat[i] = '0;
    for (int i = 0; i < 7; i++) frame_beat[i] = '0;
    for (int i = 0; i < 7; i++) watch_beat[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;

    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "workload":   test_workload();
      "single":     test_single();
      "weights":    test_weights();
      "append":     test_append();
      "gaps":       test_gaps();
      "banks":      test_banks();
      "errors":     test_errors();
      "apb":        test_apb();
      "reset":      test_core_reset();
      "apb_reset":  test_apb_reset();
      "pool":       test_pool_full();
      "ersp":       test_ersp();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
