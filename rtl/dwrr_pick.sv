// Per-login response lists and the deficit-weighted round-robin pick.
module dwrr_pick #(
  parameter int LOGINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CORE STATE AND CREDIT
  input  logic        core_ready,
  input  logic        mac_rrdy,
  input  logic [15:0] credit_init,
  input  logic        credit_load,       // CREDIT_INIT written
  input  logic [15:0] credit_load_value,
  output logic [15:0] credit_now,

  // APPEND QUEUE HEAD
  input  logic [6:0]  append_login,
  input  logic [8:0]  append_ptr,
  input  logic        append_forced,
  input  logic [10:0] append_xid,
  input  logic [15:0] append_ox_id,
  input  logic [15:0] append_seq_cnt,
  input  logic        append_grant,
  output logic [8:0]  append_tail_ptr,
  output logic        append_list_busy,
  output logic        append_ersp,

  // LINK WORD OF THE POP TWO CYCLES AGO
  input  logic [8:0]  link_ptr,
  input  logic        link_ersp,
  input  logic [10:0] link_xid,
  input  logic [15:0] link_ox_id,
  input  logic [15:0] link_seq_cnt,

  // WEIGHT AND RATIO LOADS
  input  logic        sched_load_valid,
  input  logic [6:0]  sched_load_login,
  input  logic [10:0] sched_load_quantum,
  input  logic [7:0]  sched_load_ratio,

  // PICK
  input  logic        pick_room,
  output logic        pick_valid,
  output logic [6:0]  pick_login,
  output logic [8:0]  pick_ptr,
  output logic        pick_ersp,
  output logic [10:0] pick_xid,
  output logic [15:0] pick_ox_id,
  output logic [15:0] pick_seq_cnt
);

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  localparam int GROUPS = (LOGINS + 7) / 8;
  localparam int SLOTS = GROUPS * 8;
  localparam int FIELD_BITS = 3 + 1 + 9 + 1 + 11 + 16 + 16;   // local index, more, head
  localparam logic [10:0] DEFICIT_MAX = 11'd1791;             // 7 x 255 + 6

  // PER-LOGIN VIEWS
  logic [SLOTS-1:0]        backlogged;
  logic [SLOTS-1:0]        eligible;
  logic [SLOTS-1:0]        pending_view;
  logic [SLOTS-1:0]        win_view;
  logic [3:0]              stay_view [SLOTS];
  logic [3:0]              picked_view [SLOTS];
  logic [FIELD_BITS-4:0]   head_view [SLOTS];
  logic [8:0]              tail_view [LOGINS];
  logic [LOGINS-1:0]       ratio_due;

  logic [GROUPS-1:0]       refill_group;         // refill, held once for each group with entries
  logic                    pick_enable;
  logic                    pick_fire;
  logic [SLOTS-1:0]        rr_mask;
  logic [GROUPS-1:0]       group_clk;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_pick;
  logic [GROUPS-1:0]       group_masked;
  logic [GROUPS-1:0]       group_any;
  logic [7:0]              local_pick [GROUPS];
  logic [FIELD_BITS-1:0]   group_field [GROUPS];

  logic                    link_stage1_valid;
  logic [6:0]              link_stage1_login;
  logic                    link_valid;
  logic [6:0]              link_login;
  logic                    pick_more;
  logic                    rrdy_q;
  logic                    ready_q;
  logic [15:0]             credit;

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lowest8[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  function automatic logic [7:0] above8(input logic [7:0] onehot);
    above8[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above8[i] = above8[i-1] | onehot[i-1];
    end
  endfunction

  // APPEND LOOKUP
  // The queue head's login selects its tail and ratio state. The frame type
  // is decided in the grant cycle, so back-to-back appends to one login see
  // each other's ratio count. Each login also forms the type from its own
  // count for its own state, which keeps this lookup off the update loop.
  logic append_due;

  always_comb begin
    append_tail_ptr = '0;
    append_list_busy = 1'b0;
    append_due = 1'b0;
    for (int i = 0; i < LOGINS; i++) begin
      if (append_login == 7'(i)) begin
        append_tail_ptr = append_tail_ptr | tail_view[i];
        append_list_busy = append_list_busy | backlogged[i];
        append_due = append_due | ratio_due[i];
      end
    end
  end

  assign append_ersp = append_forced | append_due;

  // REFILL AND PICK ENABLE
  // The refill condition is formed from the next state, so the pick starts
  // from flops. Each group sums its logins as they stay and with its
  // candidate picked, leaving out the append, whose grant settles late. A
  // granted append always leaves a login with entries, and it covers a login
  // only on the winner's last entry, which the fourth sum bit tracks. The
  // late signals then only select between sums. One flop for each group with
  // entries splits the wide fanout.
  logic [3:0]        stay_sum [GROUPS];    // nonempty, pending, covered, covered by an append
  logic [3:0]        picked_sum [GROUPS];
  logic [3:0]        stay_all;
  logic [GROUPS-1:0] picked_granted;
  logic [GROUPS-1:0] picked_plain;
  logic              idle_granted;
  logic              idle_plain;
  logic [GROUPS-1:0] nonempty_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_refill
    always_comb begin
      stay_sum[g] = '0;
      picked_sum[g] = '0;
      for (int i = 0; i < 8; i++) begin
        stay_sum[g] = stay_sum[g] | stay_view[g*8+i];
        picked_sum[g] = picked_sum[g] | (local_pick[g][i] ? picked_view[g*8+i] : stay_view[g*8+i]);
      end
    end

    assign nonempty_group[g] = (group_pick[g] ? picked_sum[g][3] : stay_sum[g][3])
                             | (append_grant & (append_login[6:3] == 4'(g)));

    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        refill_state: assert (refill_group[g] == ((|backlogged) && !(|eligible) && !(|pending_view)
                                                  && (|backlogged[g*8 +: 8])));
      end
    end
  end

  always_comb begin
    logic [3:0] others;
    stay_all = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stay_all = stay_all | stay_sum[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      others = picked_sum[g];
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g) begin
          others = others | stay_sum[h];
        end
      end
      picked_granted[g] = !others[2] & !others[1] & !others[0];
      picked_plain[g] = others[3] & !others[2] & !others[1];
    end
  end

  assign idle_granted = !stay_all[2] & !stay_all[1];
  assign idle_plain = stay_all[3] & !stay_all[2] & !stay_all[1];

  logic refill_next;

  assign refill_next = pick_fire ? (|(group_pick & (append_grant ? picked_granted : picked_plain)))
                                 : (append_grant ? idle_granted : idle_plain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_group <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        refill_group[g] <= refill_next & nonempty_group[g];
      end
    end
  end

  assign pick_enable = (credit != 16'd0) & pick_room;

  // ROUND ROBIN WITHIN EACH GROUP
  // Each group offers the first request after the mask if it has one, else
  // its first request. The group-level choice below then gives exactly the
  // first request after the last winner over all logins.
  for (genvar g = 0; g < GROUPS; g++) begin : g_arbiter
    logic [7:0] elig_bits;
    logic [7:0] back_bits;
    logic [7:0] elig_masked;
    logic [7:0] back_masked;
    logic [7:0] elig_local;
    logic [7:0] back_local;

    assign elig_bits = eligible[g*8 +: 8];
    assign back_bits = backlogged[g*8 +: 8];
    assign elig_masked = elig_bits & rr_mask[g*8 +: 8];
    assign back_masked = back_bits & rr_mask[g*8 +: 8];
    assign elig_local = (|elig_masked) ? lowest8(elig_masked) : lowest8(elig_bits);
    assign back_local = (|back_masked) ? lowest8(back_masked) : lowest8(back_bits);

    assign local_pick[g] = refill_group[g] ? back_local : elig_local;
    assign group_masked[g] = refill_group[g] ? (|back_masked) : (|elig_masked);
    assign group_any[g] = refill_group[g] ? (|back_bits) : (|elig_bits);

    // Head fields of the group's candidate, ahead of the group decision
    always_comb begin
      group_field[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (local_pick[g][i]) begin
          group_field[g] = group_field[g] | {3'(i), head_view[g*8+i]};
        end
      end
    end
  end

  // ROUND ROBIN OVER GROUPS
  always_comb begin
    logic seen_masked;
    logic seen_any;
    logic [GROUPS-1:0] first_masked;
    logic [GROUPS-1:0] first_any;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      first_masked[g] = group_masked[g] & !seen_masked;
      first_any[g] = group_any[g] & !seen_any;
      seen_masked = seen_masked | group_masked[g];
      seen_any = seen_any | group_any[g];
    end
    group_first = seen_masked ? first_masked : first_any;
  end

  assign group_pick = group_first & {GROUPS{pick_enable}};
  assign pick_fire = pick_enable & (|group_any);

  for (genvar g = 0; g < GROUPS; g++) begin : g_win
    assign win_view[g*8 +: 8] = {8{group_pick[g]}} & local_pick[g];
  end

  // ROUND ROBIN MASK
  logic [SLOTS-1:0] mask_next;

  always_comb begin
    logic group_above;
    logic [7:0] local_above;
    group_above = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      local_above = above8(local_pick[g]);
      for (int i = 0; i < 8; i++) begin
        mask_next[g*8+i] = group_above | (group_first[g] & local_above[i]);
      end
      group_above = group_above | group_first[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
    end else if (pick_fire) begin
      rr_mask <= mask_next;
    end
  end

  // PICK REGISTER
  logic [FIELD_BITS-1:0] pick_field;
  logic [3:0]            pick_group;

  always_comb begin
    pick_field = '0;
    pick_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_pick[g]) begin
        pick_field = pick_field | group_field[g];
        pick_group = pick_group | 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_fire;
    end
  end

  always_ff @(posedge clk) begin
    pick_login <= {pick_group, pick_field[FIELD_BITS-1 -: 3]};
    {pick_more, pick_ptr, pick_ersp, pick_xid, pick_ox_id, pick_seq_cnt} <= pick_field[FIELD_BITS-4:0];
  end

  // LINK PIPELINE
  // A pop that leaves entries behind reads its link word at the next edge,
  // and the capture is applied in the update stage two cycles after the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_stage1_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      link_stage1_valid <= pick_valid & pick_more;
      link_valid <= link_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_stage1_login <= pick_login;
    link_login <= link_stage1_login;
  end

  // LOGIN GROUP CLOCK GATES
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic enable;

    assign enable = !rst_n
                  | refill_group[g]
                  | group_pick[g]
                  | (append_grant & (append_login[6:3] == 4'(g)))
                  | (link_valid & (link_login[6:3] == 4'(g)));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .clk_gated   (group_clk[g])
    );
  end

  // UPDATE STAGE
  for (genvar login = 0; login < LOGINS; login++) begin : g_login
    localparam int GROUP = login / 8;

    logic        nonempty;
    logic        pending;
    logic        covered;
    logic [10:0] deficit;
    logic [8:0]  head_ptr;
    logic        head_ersp;
    logic [10:0] head_xid;
    logic [15:0] head_ox_id;
    logic [15:0] head_seq_cnt;
    logic [8:0]  tail_ptr;
    logic [7:0]  ratio_count;
    logic [10:0] quantum;
    logic [7:0]  ratio;

    logic        win;
    logic        append_match;
    logic        append_here;
    logic        ersp_here;
    logic        link_here;
    logic        load_here;
    logic        single;
    logic        emptied;
    logic        append_head;
    logic [10:0] frame_len;
    logic [10:0] deficit_base;
    logic [10:0] deficit_spent;
    logic        covered_link;
    logic        covered_append;
    logic        nonempty_stay;
    logic        pending_stay;
    logic        covered_stay;
    logic        nonempty_picked;
    logic        pending_picked;
    logic        covered_picked;
    logic        covered_next;
    logic        nonempty_next;
    logic        pending_next;
    logic [10:0] deficit_next;
    logic        tail_clk;
    logic        config_clk;

    assign win = win_view[login];
    assign append_match = (append_login == 7'(login));
    assign append_here = append_grant & append_match;
    assign ersp_here = append_forced | ratio_due[login];
    assign link_here = link_valid & (link_login == 7'(login));
    assign load_here = sched_load_valid & (sched_load_login == 7'(login));

    // Pointers are unique, so a list holds one entry when its head and tail
    // match. The head is only stale while the link is pending, and a pending
    // login is never picked.
    assign single = (head_ptr == tail_ptr);
    assign emptied = win & single & !append_here;
    assign append_head = append_here & (!nonempty | (win & single));

    // Deficit after refill, then after the frame
    // A refill only happens when no backlogged login covers its head frame,
    // so the deficit is below 7 and only its low three bits are added.
    assign frame_len = head_ersp ? 11'd7 : 11'd5;
    assign deficit_base = (refill_group[GROUP] & nonempty) ? quantum + {8'd0, deficit[2:0]} : deficit;
    assign deficit_spent = deficit_base - frame_len;

    // Eligibility is kept in a flop. Outside a pick it changes only at a
    // refill, which makes every backlogged login eligible, or at a link,
    // which brings a new head. The frame type selects between two compares
    // instead of feeding one.
    assign covered_link = link_ersp ? (deficit >= 11'd7) : (deficit >= 11'd5);
    assign covered_append = ersp_here ? (deficit_spent >= 11'd7) : (deficit_spent >= 11'd5);

    assign nonempty_stay = append_here | nonempty;
    assign pending_stay = !link_here & pending;
    assign covered_stay = link_here ? covered_link : covered | (refill_group[GROUP] & nonempty);
    assign nonempty_picked = append_here | !single;
    assign pending_picked = !single;
    assign covered_picked = append_here & single & covered_append;

    assign nonempty_next = win ? nonempty_picked : nonempty_stay;
    assign pending_next = win ? pending_picked : pending_stay;
    assign covered_next = win ? covered_picked : covered_stay;
    assign deficit_next = emptied ? 11'd0 : win ? deficit_spent : deficit_base;

    assign backlogged[login] = nonempty;
    assign eligible[login] = covered;
    assign pending_view[login] = pending;
    assign stay_view[login] = {nonempty, pending_stay, covered_stay, 1'b0};
    assign picked_view[login] = {!single, pending_picked, 1'b0, append_match & single & covered_append};
    assign head_view[login] = {!single, head_ptr, head_ersp, head_xid, head_ox_id, head_seq_cnt};
    assign tail_view[login] = tail_ptr;
    assign ratio_due[login] = ({1'b0, ratio_count} + 9'd1 >= {1'b0, ratio});

    always_ff @(posedge group_clk[GROUP]) begin
      if (!rst_n) begin
        nonempty <= 1'b0;
        pending <= 1'b0;
        covered <= 1'b0;
        deficit <= '0;
      end else begin
        nonempty <= nonempty_next;
        pending <= pending_next;
        covered <= covered_next;
        deficit <= deficit_next;
      end
    end

    // HEAD FIELDS
    // The head takes a load enable, not a clock gate. The append condition
    // settles late in the cycle, and a gate's enable must arrive ahead of its
    // clock pin, which sits early in the tree (r6 sign-off, setup at SS).
    // The link and an append to an empty list never meet on one login.
    always_ff @(posedge clk) begin
      if (link_here) begin
        head_ptr <= link_ptr;
        head_ersp <= link_ersp;
        head_xid <= link_xid;
        head_ox_id <= link_ox_id;
        head_seq_cnt <= link_seq_cnt;
      end else if (append_head) begin
        head_ptr <= append_ptr;
        head_ersp <= ersp_here;
        head_xid <= append_xid;
        head_ox_id <= append_ox_id;
        head_seq_cnt <= append_seq_cnt;
      end
    end

    // TAIL AND RATIO COUNT
    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (append_here | !rst_n),
      .test_enable (scan_en),
      .clk_gated   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        ratio_count <= '0;
      end else begin
        ratio_count <= ersp_here ? 8'd0 : ratio_count + 8'd1;
      end
    end

    always_ff @(posedge tail_clk) begin
      tail_ptr <= append_ptr;
    end

    // WEIGHT AND RATIO
    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .clk_gated   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      quantum <= sched_load_quantum;
      ratio <= sched_load_ratio;
    end

    // LIST INVARIANTS
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        picked_while_pending: assert (!(win && pending));
        link_without_pending: assert (!(link_here && (!pending || win)));
        refill_deficit_small: assert (!(refill_group[GROUP] && nonempty && deficit > 11'd6));
        deficit_above_max: assert (deficit <= DEFICIT_MAX);
        gated_hold: assert (g_group[GROUP].enable
                            || (nonempty_next == nonempty && pending_next == pending
                                && covered_next == covered && deficit_next == deficit));
        eligible_state: assert (covered == (nonempty && !pending && deficit >= frame_len));
        empty_with_state: assert (!(!nonempty && (deficit != 11'd0 || pending)));
      end
    end
  end

  for (genvar login = LOGINS; login < SLOTS; login++) begin : g_unused
    assign backlogged[login] = 1'b0;
    assign eligible[login] = 1'b0;
    assign pending_view[login] = 1'b0;
    assign head_view[login] = '0;
    assign stay_view[login] = '0;
    assign picked_view[login] = '0;
  end

  // CREDIT
  // Both candidates are formed ahead of the pick, which selects between
  // them last because it settles late in the cycle.
  // A write of CREDIT_INIT replaces the count, and the pick and R_RDY of that cycle count against the
  // written value.
  logic [15:0] credit_base;
  logic [15:0] credit_hold;
  logic [15:0] credit_taken;

  assign credit_base = credit_load ? credit_load_value : credit;
  assign credit_hold = (rrdy_q & (credit_base != 16'hFFFF)) ? credit_base + 16'd1 : credit_base;
  assign credit_taken = rrdy_q ? credit_base : credit_base - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrdy_q <= 1'b0;
      ready_q <= 1'b0;
      credit <= '0;
    end else begin
      rrdy_q <= mac_rrdy;
      ready_q <= core_ready;
      if (!core_ready) begin
        credit <= '0;
      end else if (!ready_q) begin
        credit <= credit_init;
      end else begin
        credit <= pick_fire ? credit_taken : credit_hold;
      end
    end
  end

  assign credit_now = credit;

  // PICK INVARIANTS
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      one_winner: assert ((win_view & (win_view - SLOTS'(1))) == '0);
      append_login_range: assert (!(append_grant && append_login >= 7'(LOGINS)));
    end
  end

endmodule
