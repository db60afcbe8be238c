package fcrsp_ref_pkg;

  localparam int XIDS       = 2048;
  localparam int MAX_LOGINS = 128;
  localparam int BANKS      = 8;

  // EXCHANGE LIFE AS THE BENCH SEES IT
  typedef enum int {
    X_FREE,
    X_OPENING,
    X_OPEN,
    X_PENDING,
    X_MAYBE,
    X_ONAIR,
    X_SENT
  } life_t;

  typedef enum int {
    ROW_FREE,
    ROW_OPEN,
    ROW_RESP
  } row_t;

  typedef enum int {
    CPL_ANSWER,
    CPL_MAYBE,
    CPL_DROP_STATE,
    CPL_DROP_ID
  } outcome_t;

  function automatic bit [63:0] frame_beat0(bit [63:0] ctx0);
    return {8'h07, ctx0[23:0], 8'h00, ctx0[47:24]};
  endfunction

  // The completion entry keeps NVMe byte order, so byte 0 of a dword goes first.
  function automatic bit [31:0] nvme_order(bit [31:0] dword);
    return {dword[7:0], dword[15:8], dword[23:16], dword[31:24]};
  endfunction

  class fcrsp_model;

    int logins;

    // LOGIN CONTEXT
    bit [63:0] ctx0      [MAX_LOGINS];
    bit [63:0] ctx0_old  [MAX_LOGINS];
    bit        ctx0_alt  [MAX_LOGINS];    // old word still allowed in frames
    bit [63:0] ctx1      [MAX_LOGINS];
    bit [15:0] credit_init;
    bit [7:0]  seq_id;
    bit        credit_known;

    // EXCHANGE TABLE
    row_t      row_state [XIDS];
    bit [6:0]  row_login [XIDS];
    bit [15:0] row_ox    [XIDS];
    bit [15:0] row_seq   [XIDS];
    bit        row_fused [XIDS];
    bit [21:0] row_bytes [XIDS];
    longint    row_edge  [XIDS];          // edge of the open's second beat
    bit        half_open [XIDS];          // first open beat taken
    bit        opened    [XIDS];          // opened and not yet returned
    life_t     life      [XIDS];

    // RESPONSES, ONE PER EXCHANGE
    bit [6:0]  rsp_login [XIDS];
    bit [15:0] rsp_ox    [XIDS];
    bit [15:0] rsp_seq   [XIDS];
    bit        rsp_forced[XIDS];
    bit [21:0] rsp_bytes [XIDS];
    bit [31:0] rsp_dw0   [XIDS];
    bit [31:0] rsp_dw2   [XIDS];
    bit [31:0] rsp_dw3   [XIDS];
    longint    rsp_edge  [XIDS];
    int        rsp_order [XIDS];          // place among its login's responses in one bank
    bit        rsp_ersp  [XIDS];

    // PER-LOGIN LIST STATE
    int        ratio_count [MAX_LOGINS];
    bit [31:0] rsn_next    [MAX_LOGINS];
    int        queued      [MAX_LOGINS];  // answered, frame not started
    int        bank_taken  [MAX_LOGINS][BANKS];
    int        bank_sent   [MAX_LOGINS][BANKS];

    // COUNTERS AND CREDIT
    bit [31:0] frames;
    bit [31:0] ersps;
    int        drop_state;
    int        drop_id;
    int        credit;
    int        outstanding;               // pending, maybe or on air
    int        awaiting_id;
    int        returned;

    // IDs owed on xc_xid, in the order of their frames
    int        id_owed  [$];

    // answered responses in acceptance order, cleaned lazily
    int        age_xid  [$];
    longint    age_edge [$];

    // expected frame
    string     order_error;
    bit [63:0] exp_beat [7];
    int        exp_len;
    bit [2:0]  exp_empty;

    function new();
      logins       = 64;
      credit_init  = '0;
      seq_id       = '0;
      credit_known = 1'b0;
      for (int l = 0; l < MAX_LOGINS; l++) begin
        ctx0[l]     = '0;
        ctx0_old[l] = '0;
        ctx0_alt[l] = 1'b0;
        ctx1[l]     = '0;
      end
      for (int x = 0; x < XIDS; x++) begin
        rsp_login[x] = '0;
        rsp_ox[x]    = '0;
        rsp_seq[x]   = '0;
        rsp_forced[x] = 1'b0;
        rsp_bytes[x] = '0;
        rsp_dw0[x]   = '0;
        rsp_dw2[x]   = '0;
        rsp_dw3[x]   = '0;
        rsp_edge[x]  = 0;
        rsp_order[x] = -1;
        rsp_ersp[x]  = 1'b0;
      end
      for (int b = 0; b < 7; b++) exp_beat[b] = '0;
      exp_len   = 0;
      exp_empty = '0;
      order_error = "";
      core_reset();
    endfunction

    // CORE RESET
    // Every exchange ends, lists and counters clear. The credit is loaded later,
    // when the sweep is done.
    function void core_reset();
      for (int x = 0; x < XIDS; x++) begin
        row_state[x] = ROW_FREE;
        row_login[x] = '0;
        row_ox[x]    = '0;
        row_seq[x]   = '0;
        row_fused[x] = 1'b0;
        row_bytes[x] = '0;
        row_edge[x]  = 0;
        half_open[x] = 1'b0;
        opened[x]    = 1'b0;
        life[x]      = X_FREE;
      end
      for (int l = 0; l < MAX_LOGINS; l++) begin
        ratio_count[l] = 0;
        rsn_next[l]    = 32'd1;
        queued[l]      = 0;
        for (int b = 0; b < BANKS; b++) begin
          bank_taken[l][b] = 0;
          bank_sent[l][b]  = 0;
        end
      end
      frames      = '0;
      ersps       = '0;
      drop_state  = 0;
      drop_id     = 0;
      credit      = 0;
      outstanding = 0;
      awaiting_id = 0;
      returned    = 0;
      age_xid.delete();
      age_edge.delete();
      id_owed.delete();
    endfunction

    function void sweep_done();
      credit = int'(credit_init);
    endfunction

    // CONTEXT
    function void ctx0_write(int login, bit [63:0] word);
      ctx0[login]     = word;
      ctx0_alt[login] = 1'b0;
    endfunction

    // A write racing frames of its own login allows old or new, but never old after new.
    function void ctx0_write_racing(int login, bit [63:0] word);
      ctx0_old[login] = ctx0[login];
      ctx0[login]     = word;
      ctx0_alt[login] = 1'b1;
    endfunction

    function int weight(int login);
      int w;
      w = int'(ctx0[login][55:48]);
      return (w == 0) ? 1 : w;
    endfunction

    function int ratio(int login);
      return int'(ctx0[login][63:56]);
    endfunction

    // CREDIT
    function void rrdy();
      if (credit < 16'hFFFF) credit++;
    endfunction

    function void picked();
      credit--;
    endfunction

    // Every write of CREDIT_INIT also sets the count.
    function void credit_write(bit [15:0] value);
      credit_init  = value;
      credit       = int'(value);
      credit_known = 1'b1;
    endfunction

    // EXCHANGE OPEN
    // The command receiver opens only free IDs, so an open of any other is a bench fault.
    function string open_first(int xid);
      half_open[xid] = 1'b1;
      if (opened[xid])
        return $sformatf("bench opened exchange 0x%0h again before its ID was returned", xid);
      return "";
    endfunction

    function string open_second(int xid, bit [6:0] login, bit [15:0] ox, bit [15:0] seq,
                                bit fused, bit [21:0] bytes, longint stamp);
      row_t previous;
      previous       = row_state[xid];
      half_open[xid] = 1'b0;
      row_login[xid] = login;
      row_ox[xid]    = ox;
      row_seq[xid]   = seq;
      row_fused[xid] = fused;
      row_bytes[xid] = bytes;
      row_edge[xid]  = stamp;
      row_state[xid] = ROW_OPEN;
      opened[xid]    = 1'b1;
      if (life[xid] == X_MAYBE) begin
        if (previous == ROW_FREE) return "";
        return $sformatf("bench reopened exchange 0x%0h while its completion raced", xid);
      end
      life[xid] = X_OPEN;
      return "";
    endfunction

    // COMPLETION ACCEPTED
    function outcome_t completion(bit [15:0] id, bit [127:0] entry, longint stamp);
      int xid;
      int bank;
      bit [6:0] login;
      if (id >= 16'd2048) begin
        if (drop_id < 16'hFFFF) drop_id++;
        return CPL_DROP_ID;
      end
      xid = int'(id);
      if (row_state[xid] == ROW_OPEN && life[xid] != X_MAYBE) begin
        if (int'(row_login[xid]) >= logins) begin
          if (drop_state < 16'hFFFF) drop_state++;
          return CPL_DROP_STATE;
        end
        login            = row_login[xid];
        rsp_login[xid]   = login;
        rsp_ox[xid]      = row_ox[xid];
        rsp_seq[xid]     = row_seq[xid];
        rsp_bytes[xid]   = row_bytes[xid];
        rsp_dw0[xid]     = entry[31:0];
        rsp_dw2[xid]     = entry[95:64];
        rsp_dw3[xid]     = entry[127:96];
        rsp_forced[xid]  = row_fused[xid] || (entry[127:113] != '0);
        rsp_edge[xid]    = stamp;
        outstanding++;
        if (stamp - row_edge[xid] >= 3) begin
          bank            = xid % BANKS;
          rsp_order[xid]  = bank_taken[login][bank];
          bank_taken[login][bank]++;
          row_state[xid]  = ROW_RESP;
          life[xid]       = X_PENDING;
          queued[login]++;
          age_xid.push_back(xid);
          age_edge.push_back(stamp);
          return CPL_ANSWER;
        end
        rsp_order[xid] = -1;
        life[xid]      = X_MAYBE;
        return CPL_MAYBE;
      end
      if (row_state[xid] == ROW_FREE && half_open[xid] && life[xid] == X_OPENING) begin
        // Taken before the open's second beat, so its lookup may still wait for the open.
        rsp_login[xid]  = '0;
        rsp_dw0[xid]    = entry[31:0];
        rsp_dw2[xid]    = entry[95:64];
        rsp_dw3[xid]    = entry[127:96];
        rsp_edge[xid]   = stamp;
        rsp_order[xid]  = -1;
        life[xid]       = X_MAYBE;
        outstanding++;
        return CPL_MAYBE;
      end
      if (drop_state < 16'hFFFF) drop_state++;
      return CPL_DROP_STATE;
    endfunction

    // A raced completion that made no frame was dropped, and its row stays open.
    function bit resolve_maybe(int xid);
      if (life[xid] != X_MAYBE) return 1'b0;
      if (drop_state < 16'hFFFF) drop_state++;
      outstanding--;
      life[xid]      = X_OPEN;
      row_state[xid] = ROW_OPEN;
      return 1'b1;
    endfunction

    // An answered completion that never made a frame has already failed the run.
    // It is taken as dropped with its row left open, as the design left it, so
    // that the rest of the run is still judged.
    function void write_off(int xid);
      int login;
      int bank;
      if (life[xid] != X_PENDING) return;
      login = rsp_login[xid];
      bank  = xid % BANKS;
      if (rsp_order[xid] == bank_sent[login][bank]) bank_sent[login][bank]++;
      queued[login]--;
      outstanding--;
      if (drop_state < 16'hFFFF) drop_state++;
      rsp_order[xid] = -1;
      life[xid]      = X_OPEN;
      row_state[xid] = ROW_OPEN;
    endfunction

    // FRAME IDENTIFIED BY ITS RX_ID
    // An order fault is left in order_error and the frame is still followed, so
    // that one lost response fails the run once.
    function string frame_start(int xid);
      int login;
      int bank;
      bit ersp;
      bit [31:0] rsn;
      order_error = "";
      if (xid < 0 || xid >= XIDS) return $sformatf("frame RX_ID 0x%0h is not an exchange ID", xid);
      if (life[xid] != X_PENDING && life[xid] != X_MAYBE)
        return $sformatf("frame for exchange 0x%0h, which has no response pending", xid);
      if (life[xid] == X_MAYBE) begin
        rsp_login[xid]  = row_login[xid];
        rsp_ox[xid]     = row_ox[xid];
        rsp_seq[xid]    = row_seq[xid];
        rsp_bytes[xid]  = row_bytes[xid];
        rsp_forced[xid] = row_fused[xid] || (rsp_dw3[xid][31:17] != '0);
        row_state[xid]  = ROW_RESP;
      end else begin
        login = rsp_login[xid];
        bank  = xid % BANKS;
        queued[login]--;
        if (rsp_order[xid] != bank_sent[login][bank])
          order_error = $sformatf("exchange 0x%0h of login %0d sent out of order in bank %0d (place %0d, expected %0d)",
                                  xid, login, bank, rsp_order[xid], bank_sent[login][bank]);
        if (rsp_order[xid] >= bank_sent[login][bank]) bank_sent[login][bank] = rsp_order[xid] + 1;
      end
      login = rsp_login[xid];
      ersp  = rsp_forced[xid] || (ratio_count[login] + 1 >= ratio(login));
      if (ersp) ratio_count[login] = 0;
      else ratio_count[login]++;
      rsn = rsn_next[login];
      if (ersp) rsn_next[login] = rsn_next[login] + 32'd1;
      rsp_ersp[xid] = ersp;
      build(xid, ersp, rsn);
      life[xid] = X_ONAIR;
      return "";
    endfunction

    function void build(int xid, bit ersp, bit [31:0] rsn);
      bit [63:0] c;
      c = ctx0[rsp_login[xid]];
      exp_beat[0] = frame_beat0(c);
      exp_beat[1] = {8'h28, 24'h990000, seq_id, 8'h00, rsp_seq[xid]};
      exp_beat[2] = {rsp_ox[xid], 5'b00000, xid[10:0], 32'h0};
      if (ersp) begin
        exp_beat[3] = {16'h0000, 16'h0008, rsn};
        exp_beat[4] = {8'h00, rsp_bytes[xid], 2'b00, 32'h0};
        exp_beat[5] = {nvme_order(rsp_dw0[xid]), 32'h0};
        exp_beat[6] = {nvme_order(rsp_dw2[xid]), nvme_order(rsp_dw3[xid])};
        exp_len     = 7;
        exp_empty   = 3'd0;
      end else begin
        exp_beat[3] = '0;
        exp_beat[4] = '0;
        exp_beat[5] = '0;
        exp_beat[6] = '0;
        exp_len     = 5;
        exp_empty   = 3'd4;
      end
    endfunction

    // Beat 0 against the context, allowing the old word during a racing write.
    function string check_beat0(int xid, bit [63:0] beat);
      int login;
      login = rsp_login[xid];
      if (beat == frame_beat0(ctx0[login])) begin
        ctx0_alt[login] = 1'b0;
        return "";
      end
      if (ctx0_alt[login] && beat == frame_beat0(ctx0_old[login])) return "";
      return $sformatf("beat 0 of exchange 0x%0h (login %0d) is %016h, expected %016h",
                       xid, login, beat, frame_beat0(ctx0[login]));
    endfunction

    function void frame_end(int xid);
      life[xid] = X_SENT;
      frames    = frames + 32'd1;
      if (rsp_ersp[xid]) ersps = ersps + 32'd1;
      outstanding--;
      awaiting_id++;
      id_owed.push_back(xid);
    endfunction

    // ID RETURNED
    function string id_return(int xid);
      string msg;
      if (life[xid] != X_SENT)
        return $sformatf("exchange ID 0x%0h returned, but its frame has not been sent (state %s)", xid, life[xid].name());
      msg = "";
      if (id_owed[0] != xid)
        msg = $sformatf("exchange ID 0x%0h returned before 0x%0h, whose frame ended first", xid, id_owed[0]);
      for (int i = 0; i < id_owed.size(); i++)
        if (id_owed[i] == xid) begin
          id_owed.delete(i);
          break;
        end
      life[xid] = X_FREE;
      row_state[xid] = ROW_FREE;
      opened[xid] = 1'b0;
      awaiting_id--;
      returned++;
      return msg;
    endfunction

    // RESPONSES WAITING
    // True when some answered response has waited at least age edges without its frame.
    function bit stale_pending(longint now, int age);
      while (age_xid.size() != 0 &&
             (life[age_xid[0]] != X_PENDING || rsp_edge[age_xid[0]] != age_edge[0])) begin
        void'(age_xid.pop_front());
        void'(age_edge.pop_front());
      end
      return age_xid.size() != 0 && (now - age_edge[0] >= age);
    endfunction

    function int stale_count(longint now, int age);
      int n;
      n = 0;
      for (int i = 0; i < age_xid.size(); i++) begin
        if (life[age_xid[i]] == X_PENDING && rsp_edge[age_xid[i]] == age_edge[i] && now - age_edge[i] >= age) n++;
      end
      return n;
    endfunction

  endclass

endpackage
