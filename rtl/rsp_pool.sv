// Response pool macros with their append queue and free list.
module rsp_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APPEND FROM THE LINKER
  input  logic        app_valid,
  input  logic [6:0]  app_login,
  input  logic [10:0] app_xid,
  input  logic [15:0] app_ox_id,
  input  logic [15:0] app_seq_cnt,
  input  logic        app_forced,
  input  logic [31:0] app_dw0,
  input  logic [31:0] app_dw2,
  input  logic [31:0] app_dw3,
  input  logic [21:0] app_len,
  output logic [9:0]  pool_free,
  output logic [2:0]  appq_free,

  // APPEND QUEUE HEAD
  output logic [6:0]  append_login,
  output logic [8:0]  append_ptr,
  output logic        append_forced,
  output logic [10:0] append_xid,
  output logic [15:0] append_ox_id,
  output logic [15:0] append_seq_cnt,
  output logic        append_grant,
  input  logic [8:0]  append_tail_ptr,
  input  logic        append_list_busy,
  input  logic        append_ersp,

  // POP READ
  input  logic        pick_valid,
  input  logic [8:0]  pick_ptr,
  output logic [63:0] pool_data_a,
  output logic [53:0] pool_data_b,
  output logic [8:0]  link_ptr,
  output logic        link_ersp,
  output logic [10:0] link_xid,
  output logic [15:0] link_ox_id,
  output logic [15:0] link_seq_cnt,

  // FREED ENTRIES
  input  logic        free_valid,
  input  logic [8:0]  free_ptr
);

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  localparam int ENTRY_BITS = 7 + 9 + 1 + 11 + 16 + 16 + 32 + 32 + 32 + 22;

  // FREE LIST STATE
  logic [9:0]  fresh;             // pointers never handed out since reset
  logic        fresh_left;
  logic        next_free_valid;
  logic [8:0]  next_free;
  logic [8:0]  ring_read;
  logic [8:0]  ring_write;
  logic [8:0]  ring_view [512];
  logic [8:0]  alloc_ptr;

  // APPEND QUEUE STATE
  logic [ENTRY_BITS-1:0] queue_view [4];
  logic [1:0]            queue_read;
  logic [1:0]            queue_write;
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [31:0]           append_dw0;
  logic [31:0]           append_dw2;
  logic [31:0]           append_dw3;
  logic [21:0]           append_len;

  // POINTER ALLOCATION
  // After reset every pointer is free. They are handed out in order from a
  // counter first, so the ring needs no reset values.
  assign fresh_left = !fresh[9];
  assign alloc_ptr = fresh_left ? fresh[8:0] : next_free;

  // APPEND QUEUE HEAD
  // An append that finds the queue empty is offered for grant in the cycle
  // it arrives, which keeps the idle-login path at one edge.
  assign queue_empty = appq_free[2];
  assign incoming = {app_login, alloc_ptr, app_forced, app_xid, app_ox_id, app_seq_cnt,
                     app_dw0, app_dw2, app_dw3, app_len};
  assign head = queue_empty ? incoming : queue_view[queue_read];
  assign head_valid = !queue_empty | app_valid;

  assign {append_login, append_ptr, append_forced, append_xid, append_ox_id, append_seq_cnt,
          append_dw0, append_dw2, append_dw3, append_len} = head;

  // GRANT
  // The pop read of the pick owns all three macros of its group for the
  // cycle. An append goes only when neither its entry nor the old tail's
  // link word sits in that group.
  logic pop_group;
  logic entry_blocked;
  logic link_blocked;

  assign pop_group = pick_ptr[8];
  assign entry_blocked = pick_valid & (pop_group == append_ptr[8]);
  assign link_blocked = pick_valid & append_list_busy & (pop_group == append_tail_ptr[8]);
  assign append_grant = head_valid & !entry_blocked & !link_blocked;

  assign queue_push = app_valid & !(queue_empty & append_grant);
  assign queue_pop = append_grant & !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      appq_free <= 3'd4;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      appq_free <= appq_free - {2'd0, queue_push} + {2'd0, queue_pop};
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == 2'(slot))),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= incoming;
    end

    assign queue_view[slot] = entry;
  end

  // FREE LIST
  // The oldest freed pointer waits in next_free so that an allocation reads
  // a register. The ring behind it never holds more than 511 pointers.
  logic take_next;
  logic next_drained;
  logic ring_nonempty;
  logic ring_pop;
  logic ring_push;

  assign take_next = app_valid & !fresh_left;
  assign next_drained = !next_free_valid | take_next;
  assign ring_nonempty = (ring_read != ring_write);
  assign ring_pop = next_drained & ring_nonempty;
  assign ring_push = free_valid & !(next_drained & !ring_nonempty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      next_free_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      pool_free <= 10'd512;
    end else begin
      if (app_valid & fresh_left) begin
        fresh <= fresh + 10'd1;
      end
      next_free_valid <= !next_drained | ring_nonempty | free_valid;
      if (ring_pop) begin
        ring_read <= ring_read + 9'd1;
      end
      if (ring_push) begin
        ring_write <= ring_write + 9'd1;
      end
      pool_free <= pool_free - {9'd0, app_valid} + {9'd0, free_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_pop) begin
      next_free <= ring_view[ring_read];
    end else if (next_drained) begin
      next_free <= free_ptr;
    end
  end

  for (genvar index = 0; index < 512; index++) begin : g_ring
    logic       entry_clk;
    logic [8:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (ring_push & (ring_write == 9'(index))),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= free_ptr;
    end

    assign ring_view[index] = entry;
  end

  // POOL MACROS
  logic [63:0] column_wdata [3];
  logic [63:0] column_rdata [2][3];

  assign column_wdata[0] = {append_dw2, append_dw0};
  assign column_wdata[1] = {10'd0, append_len, append_dw3};
  assign column_wdata[2] = {11'd0, append_seq_cnt, append_ox_id, append_xid, append_ersp, append_ptr};

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic read_here;
    logic entry_here;
    logic link_here;

    assign read_here = pick_valid & (pop_group == 1'(g));
    assign entry_here = append_grant & (append_ptr[8] == 1'(g));
    assign link_here = append_grant & append_list_busy & (append_tail_ptr[8] == 1'(g));

    for (genvar c = 0; c < 3; c++) begin : g_column
      logic       write;
      logic [7:0] write_row;

      if (c == 2) begin : g_link
        assign write = link_here;
        assign write_row = append_tail_ptr[7:0];
      end else begin : g_entry
        assign write = entry_here;
        assign write_row = append_ptr[7:0];
      end

      sram_256x64 u_ram (
        .clk   (clk),
        .ce    (read_here | write),
        .we    (write),
        .addr  (read_here ? pick_ptr[7:0] : write_row),
        .wdata (column_wdata[c]),
        .rdata (column_rdata[g][c])
      );

      always @(posedge clk) begin
        if (rst_n && reset_seen) begin
          port_conflict: assert (!(read_here && write));
        end
      end
    end
  end

  // READ CAPTURE
  logic       read_valid;
  logic       read_group;
  logic       link_clk;
  logic [52:0] link_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= pop_group;
  end

  // Columns A and B go straight to the frame builder's pick queue, which
  // captures them in the cycle after the read.
  assign pool_data_a = read_group ? column_rdata[1][0] : column_rdata[0][0];
  assign pool_data_b = read_group ? column_rdata[1][1][53:0] : column_rdata[0][1][53:0];

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_gated   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_word <= read_group ? column_rdata[1][2][52:0] : column_rdata[0][2][52:0];
  end

  assign {link_seq_cnt, link_ox_id, link_xid, link_ersp, link_ptr} = link_word;

  // QUEUE AND FREE LIST INVARIANTS
  logic [2:0] queue_used;
  logic       read_hits_queue;

  assign queue_used = 3'd4 - appq_free;

  always_comb begin
    read_hits_queue = app_valid & (alloc_ptr == pick_ptr);
    for (int i = 0; i < 4; i++) begin
      if (3'(2'(i) - queue_read) < queue_used) begin
        read_hits_queue = read_hits_queue | (queue_view[i][ENTRY_BITS-8 -: 9] == pick_ptr);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      queue_overflow: assert (!(queue_push && appq_free == 3'd0));
      pool_underflow: assert (!(app_valid && !fresh_left && !next_free_valid));
      ring_overflow: assert (!(ring_push && ring_write + 9'd1 == ring_read));
      free_count: assert (pool_free == 10'd512 - fresh + {9'd0, next_free_valid} + {1'b0, ring_write - ring_read});
      read_before_write: assert (!(pick_valid && read_hits_queue));
    end
  end

endmodule
