// Completion intake, bank queues and the lookup issue stage.
module cpl_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [143:0] cpl_data,

  input  logic [9:0]   pool_free,
  input  logic [2:0]   appq_free,

  output logic [7:0]   lookup_valid,   // one-hot, to the bank request registers
  output logic [63:0]  lookup_row,     // bank b in [8b+7:8b]

  input  logic         close_valid,
  input  logic [10:0]  close_xid,
  output logic         close_ready,
  output logic [7:0]   close_push,
  input  logic         first_valid,
  input  logic [10:0]  first_xid,
  input  logic         open_valid,
  input  logic [10:0]  open_xid,
  output logic         open_ready,
  output logic [7:0]   open_push,

  output logic         link_valid,
  output logic [7:0]   link_bank,      // one-hot
  output logic [10:0]  link_xid,
  output logic [95:0]  link_data,      // {DW3, DW2, DW0}
  input  logic         link_accept,

  input  logic         xc_taken,       // ID taken by the command receiver this cycle
  input  logic [10:0]  xc_xid,
  output logic [3:0]   stale_drops,    // stale completions discarded at the last edge

  output logic [15:0]  drop_id
);

  // INPUT REGISTER
  logic        in_valid;
  logic        in_bad;
  logic [7:0]  in_bank;                // one-hot
  logic [7:0]  in_row;
  logic [95:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_bad   <= 1'b0;
    end else begin
      in_valid <= cpl_valid & cpl_ready & ~|cpl_data[143:139];
      in_bad   <= cpl_valid & cpl_ready & |cpl_data[143:139];
    end
  end

  always_ff @(posedge clk) begin
    in_bank <= 8'b1 << cpl_data[130:128];
    in_row  <= cpl_data[138:131];
    in_data <= {cpl_data[127:96], cpl_data[95:64], cpl_data[31:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_id <= '0;
    end else if (in_bad && drop_id != 16'hffff) begin
      drop_id <= drop_id + 16'd1;
    end
  end

  // RETURNED ID
  // Entries are marked from the transfer on xc_xid rather than close_done, because the back-end may send
  // completions of the old exchange until that transfer.
  logic       returned_valid;
  logic [7:0] returned_bank;           // one-hot
  logic [7:0] returned_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= xc_taken;
    end
  end

  always_ff @(posedge clk) begin
    returned_bank <= 8'b1 << xc_xid[2:0];
    returned_row  <= xc_xid[10:3];
  end

  // SKID BUFFER AND FRONT ENTRY
  logic [1:0]  skid_valid;             // thermometer, slot 0 is the head
  logic [7:0]  skid_bank [2];
  logic [7:0]  skid_row  [2];
  logic [95:0] skid_data [2];
  logic [1:0]  skid_stale;
  logic        front_valid;
  logic [7:0]  front_bank;
  logic [7:0]  front_row;
  logic [95:0] front_data;
  logic        front_stale;            // registered mark only, for the issue checks
  logic        front_marked;           // mark that goes with the front entry at this edge
  logic        in_hit;
  logic [1:0]  skid_hit;
  logic [7:0]  queue_full;
  logic        front_go;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_kept;
  logic [1:0]  skid_valid_next;
  logic        skid_clk;
  logic        ready_reg;

  assign front_valid = skid_valid[0] | in_valid;
  assign front_bank  = skid_valid[0] ? skid_bank[0] : in_bank;
  assign front_row   = skid_valid[0] ? skid_row[0] : in_row;
  assign front_data  = skid_valid[0] ? skid_data[0] : in_data;
  assign front_stale = skid_valid[0] & skid_stale[0];

  // A front entry moves only into a bank queue that is not full, so its move never waits for the issue decision.
  assign front_go  = front_valid & ~|(front_bank & queue_full);
  assign skid_pop  = skid_valid[0] & front_go;
  assign skid_push = in_valid & (skid_valid[0] | ~front_go);
  assign skid_kept = skid_pop ? {1'b0, skid_valid[1]} : skid_valid;

  assign skid_valid_next = skid_push ? {skid_kept[0], 1'b1} : skid_kept;

  // Stale marks
  assign in_hit      = returned_valid & |(in_bank & returned_bank) & (in_row == returned_row);
  assign skid_hit[0] = returned_valid & |(skid_bank[0] & returned_bank) & (skid_row[0] == returned_row);
  assign skid_hit[1] = returned_valid & |(skid_bank[1] & returned_bank) & (skid_row[1] == returned_row);

  assign front_marked = skid_valid[0] ? (skid_stale[0] | skid_hit[0]) : in_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_stale <= '0;
      ready_reg  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_reg  <= core_ready & ~skid_valid_next[0];
      if (skid_push && !skid_kept[0]) begin
        skid_stale[0] <= in_hit;
      end else if (skid_pop) begin
        skid_stale[0] <= skid_stale[1] | skid_hit[1];
      end else begin
        skid_stale[0] <= skid_stale[0] | skid_hit[0];
      end
      if (skid_push || skid_pop) begin
        skid_stale[1] <= in_hit;
      end else begin
        skid_stale[1] <= skid_stale[1] | skid_hit[1];
      end
    end
  end

  // The ready falls with the internal reset itself, because a transfer accepted in the cycle the reset
  // takes effect would be lost.
  assign cpl_ready = ready_reg & rst_n;

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_pop | skid_push),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_push && !skid_kept[0]) begin
      skid_bank[0] <= in_bank;
      skid_row[0]  <= in_row;
      skid_data[0] <= in_data;
    end else if (skid_pop) begin
      skid_bank[0] <= skid_bank[1];
      skid_row[0]  <= skid_row[1];
      skid_data[0] <= skid_data[1];
    end
    skid_bank[1] <= in_bank;
    skid_row[1]  <= in_row;
    skid_data[1] <= in_data;
  end

  // PIPELINE AND WRITE QUEUE STATE
  logic [4:1]  stage_valid;
  logic [7:0]  stage_bank [1:4];       // one-hot
  logic [7:0]  stage_row  [1:4];
  logic [1:0]  stage_slot;
  logic [95:0] stage_data [2:4];
  logic        release_valid;          // append or drop presented this cycle
  logic [2:0]  held;                   // pool entries and append slots reserved
  logic [3:0]  shadow_valid [8];
  logic [7:0]  shadow_row   [8][4];
  logic [2:0]  used         [8];       // write queue entries plus lookups in flight

  // WRITE ADMISSION
  logic [7:0] close_bank;
  logic [7:0] open_bank;
  logic [7:0] close_room;
  logic [7:0] open_room;

  assign close_bank = 8'b1 << close_xid[2:0];
  assign open_bank  = 8'b1 << open_xid[2:0];

  // Closes take a write queue slot ahead of opens, and both ahead of new lookups.
  assign close_ready = close_valid & core_ready & |(close_bank & close_room);
  assign close_push  = {8{close_ready}} & close_bank;
  assign open_ready  = open_valid & core_ready & |(open_bank & open_room);
  assign open_push   = {8{open_ready}} & open_bank;

  // ISSUE CHECKS
  logic [7:0] queue_has;
  logic [7:0] head_row [8];
  logic [7:0] head_stale;
  logic [7:0] candidate_row [8];
  logic [7:0] candidate_stale;
  logic [7:0] eligible;
  logic       pool_ok;

  assign pool_ok = (pool_free > {7'b0, held}) & (appq_free > held);

  for (genvar b = 0; b < 8; b++) begin : g_check
    logic       candidate_valid;
    logic [4:1] stage_hit;
    logic [3:0] queued_hit;
    logic       open_hit;
    logic       first_hit;
    logic       slot_ok;

    assign close_room[b] = used[b] != 3'd4;
    assign open_room[b]  = used[b] + {2'b0, close_push[b]} < 3'd4;

    assign candidate_valid    = queue_has[b] | (front_valid & front_bank[b]);
    assign candidate_row[b]   = queue_has[b] ? head_row[b] : front_row;
    assign candidate_stale[b] = queue_has[b] ? head_stale[b] : front_stale;

    for (genvar s = 1; s <= 4; s++) begin : g_stage_hit
      assign stage_hit[s] = stage_valid[s] & stage_bank[s][b] & (stage_row[s] == candidate_row[b]);
    end

    for (genvar i = 0; i < 4; i++) begin : g_queued_hit
      assign queued_hit[i] = shadow_valid[b][i] & (shadow_row[b][i] == candidate_row[b]);
    end

    assign open_hit = open_valid & open_bank[b] & (open_xid[10:3] == candidate_row[b]);

    // An open whose second beat waits behind an assembled open is known by its first beat alone, and a
    // lookup issued past it would read the row before the open is written.
    assign first_hit = first_valid & (first_xid[2:0] == 3'(b)) & (first_xid[10:3] == candidate_row[b]);

    // Counting the presented close and open before their admission gives the same answer sooner.
    assign slot_ok = used[b] + {2'b0, close_valid & close_bank[b]} + {2'b0, open_valid & open_bank[b]} < 3'd4;

    assign eligible[b] = core_ready & pool_ok & candidate_valid & ~candidate_stale[b] & ~|stage_hit & ~|queued_hit
                       & ~open_hit & ~first_hit & slot_ok;

    assign lookup_row[8*b +: 8] = candidate_row[b];
  end

  // ROUND ROBIN
  logic [7:0] after_last;              // banks above the last one issued
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] eligible_first;
  logic [7:0] grant;
  logic       issue;

  assign upper = eligible & after_last;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      upper_first[b]    = upper[b];
      eligible_first[b] = eligible[b];
      for (int k = 0; k < 8; k++) begin
        if (k < b) begin
          upper_first[b]    = upper_first[b] & ~upper[k];
          eligible_first[b] = eligible_first[b] & ~eligible[k];
        end
      end
    end
  end

  assign grant        = |upper ? upper_first : eligible_first;
  assign issue        = |grant;
  assign lookup_valid = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (issue) begin
      for (int b = 0; b < 8; b++) begin
        after_last[b] <= |(grant & ((8'b1 << b) - 8'b1));
      end
    end
  end

  // BANK QUEUES
  logic [7:0]  queue_pop;
  logic [7:0]  queue_push;
  logic [7:0]  discard;
  logic [1:0]  read_slot [8];
  logic [95:0] slot_read [8];

  // The front entry is written into its bank's free slot whether or not it is issued at once, so the slot
  // enables never wait for the grant. An empty queue has its read pointer on that slot, and the issued
  // entry's data is read from the read pointer's slot in the next cycle.
  for (genvar b = 0; b < 8; b++) begin : g_queue
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic        queue_write;
    logic        bypass;
    logic [7:0]  row  [4];
    logic [95:0] data [4];
    logic [3:0]  stale;

    // A stale head leaves its queue without a lookup, so it holds no pool entry or write queue slot.
    assign queue_write   = front_go & front_bank[b];
    assign bypass        = grant[b] & ~queue_has[b];
    assign head_stale[b] = stale[read_pointer];
    assign discard[b]    = queue_has[b] & head_stale[b];
    assign queue_pop[b]  = (grant[b] & queue_has[b]) | discard[b];
    assign queue_push[b] = queue_write & ~bypass;
    assign count_next    = count + {2'b0, queue_push[b]} - {2'b0, queue_pop[b]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count         <= '0;
        read_pointer  <= '0;
        write_pointer <= '0;
        queue_has[b]  <= 1'b0;
        queue_full[b] <= 1'b0;
      end else begin
        count         <= count_next;
        read_pointer  <= read_pointer + {1'b0, queue_pop[b]};
        write_pointer <= write_pointer + {1'b0, queue_push[b]};
        queue_has[b]  <= count_next != 3'd0;
        queue_full[b] <= count_next == 3'd4;
      end
    end

    // Head row kept in a register for the issue compares
    always_ff @(posedge clk) begin
      if (queue_pop[b]) begin
        head_row[b] <= (count == 3'd1) ? front_row : row[read_pointer + 2'd1];
      end else if (!queue_has[b]) begin
        head_row[b] <= front_row;
      end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        slot_write;
      logic        slot_clk;
      logic [7:0]  slot_row;
      logic [95:0] slot_data;

      assign slot_write = queue_write && write_pointer == slot;

      clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .clk_gated   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_row  <= front_row;
        slot_data <= front_data;
      end

      assign row[slot]  = slot_row;
      assign data[slot] = slot_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stale[slot] <= 1'b0;
        end else if (slot_write) begin
          stale[slot] <= front_marked;
        end else if (returned_valid && returned_bank[b] && slot_row == returned_row) begin
          stale[slot] <= 1'b1;
        end
      end
    end

    assign read_slot[b] = read_pointer;
    assign slot_read[b] = stage_bank[1][b] ? data[stage_slot] : 96'd0;
  end

  // STALE DROP COUNT
  logic [3:0] discard_count;

  always_comb begin
    discard_count = '0;
    for (int b = 0; b < 8; b++) begin
      discard_count = discard_count + 4'(discard[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_drops <= '0;
    end else begin
      stale_drops <= discard_count;
    end
  end

  // CENTRE PIPELINE
  logic [7:0]  issued_row;
  logic [1:0]  issued_slot;
  logic [95:0] issued_data;

  always_comb begin
    issued_row  = '0;
    issued_slot = '0;
    issued_data = '0;
    for (int b = 0; b < 8; b++) begin
      if (grant[b]) begin
        issued_row  = issued_row | candidate_row[b];
        issued_slot = issued_slot | read_slot[b];
      end
      issued_data = issued_data | slot_read[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      release_valid <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[3:1], issue};
      release_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[1] <= grant;
    stage_row[1]  <= issued_row;
    stage_slot    <= issued_slot;
    for (int s = 2; s <= 4; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_row[s]  <= stage_row[s-1];
    end
  end

  // The slot of an entry issued at edge n can be written again at edge n+1 at the earliest.
  for (genvar s = 2; s <= 4; s++) begin : g_stage
    logic        stage_clk;
    logic [95:0] data;
    logic [95:0] data_in;

    if (s == 2) begin : g_first
      assign data_in = issued_data;
    end else begin : g_next
      assign data_in = stage_data[s-1];
    end

    clock_gate u_cg_stage (
      .clk         (clk),
      .enable      (stage_valid[s-1]),
      .test_enable (scan_en),
      .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= data_in;
    end

    assign stage_data[s] = data;
  end

  assign link_valid = stage_valid[4];
  assign link_bank  = stage_bank[4];
  assign link_data  = stage_data[4];

  always_comb begin
    link_xid = {stage_row[4], 3'd0};
    for (int b = 0; b < 8; b++) begin
      if (stage_bank[4][b]) begin
        link_xid[2:0] = link_xid[2:0] | 3'(b);
      end
    end
  end

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + {2'b0, issue} - {2'b0, release_valid};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_shadow
    logic       reading;
    logic       pop;
    logic       respond;
    logic       drop;
    logic [3:0] shifted;
    logic [2:0] kept_count;
    logic [2:0] close_slot;
    logic [2:0] open_slot;
    logic [2:0] total;
    logic [7:0] row_next [4];

    assign reading = stage_valid[1] & stage_bank[1][b];
    assign pop     = shadow_valid[b][0] & ~reading;
    assign respond = link_valid & link_bank[b] & link_accept;
    assign drop    = link_valid & link_bank[b] & ~link_accept;

    // Pushes land in the order responding, close, open, as in the bank queue.
    assign shifted    = pop ? {1'b0, shadow_valid[b][3:1]} : shadow_valid[b];
    assign kept_count = {2'b0, shifted[0]} + {2'b0, shifted[1]} + {2'b0, shifted[2]} + {2'b0, shifted[3]};
    assign close_slot = kept_count + {2'b0, respond};
    assign open_slot  = close_slot + {2'b0, close_push[b]};
    assign total      = open_slot + {2'b0, open_push[b]};

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        row_next[i] = (pop && i < 3) ? shadow_row[b][i+1] : shadow_row[b][i];
        if (respond && kept_count == 3'(i)) begin
          row_next[i] = stage_row[4];
        end
        if (close_push[b] && close_slot == 3'(i)) begin
          row_next[i] = close_xid[10:3];
        end
        if (open_push[b] && open_slot == 3'(i)) begin
          row_next[i] = open_xid[10:3];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_valid[b] <= '0;
        used[b]         <= '0;
      end else begin
        shadow_valid[b] <= {total > 3'd3, total > 3'd2, total > 3'd1, total > 3'd0};
        used[b]         <= used[b] + {2'b0, grant[b]} + {2'b0, close_push[b]} + {2'b0, open_push[b]}
                         - {2'b0, pop} - {2'b0, drop};
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        shadow_row[b][i] <= row_next[i];
      end
    end

    // INVARIANTS
    logic [2:0] used_now;
    logic [2:0] in_flight_count;
    logic [2:0] shadow_count;

    assign used_now        = used[b];
    assign in_flight_count = {2'b0, stage_valid[1] & stage_bank[1][b]} + {2'b0, stage_valid[2] & stage_bank[2][b]}
                           + {2'b0, stage_valid[3] & stage_bank[3][b]} + {2'b0, stage_valid[4] & stage_bank[4][b]};
    assign shadow_count    = {2'b0, shadow_valid[b][0]} + {2'b0, shadow_valid[b][1]}
                           + {2'b0, shadow_valid[b][2]} + {2'b0, shadow_valid[b][3]};

    a_slot_reserved : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      used_now <= 3'd4 && used_now == shadow_count + in_flight_count);
    a_no_queue_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(queue_push[b] && queue_full[b]));
    a_shadow_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      {1'b0, open_slot} + 4'(open_push[b]) <= 4'd4);
  end

  // INVARIANTS
  a_one_lookup : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $countones(grant) <= 1);
  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_push && skid_kept[1]));
  a_pool_reserved : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    held == 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) + 3'(stage_valid[4]) + 3'(release_valid));
  a_issue_reserved : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue || (pool_free > {7'b0, held} && appq_free > held));
  a_stale_not_issued : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(|(grant & candidate_stale)));

  for (genvar s = 1; s <= 4; s++) begin : g_unique
    for (genvar t = s + 1; t <= 4; t++) begin : g_pair
      logic same;

      assign same = stage_valid[s] && stage_valid[t] && stage_bank[s] == stage_bank[t] && stage_row[s] == stage_row[t];

      a_no_duplicate : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !same);
    end
  end

endmodule
