// Frame builder: pick queue, response beats, exchange close and ID return.
module frame_builder #(
  parameter int LOGINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PICK
  input  logic        pick_valid,
  input  logic [6:0]  pick_login,
  input  logic [8:0]  pick_ptr,
  input  logic        pick_ersp,
  input  logic [10:0] pick_xid,
  input  logic [15:0] pick_ox_id,
  input  logic [15:0] pick_seq_cnt,
  output logic        pick_room,

  // MACRO READ DATA
  input  logic [63:0] pool_data_a,
  input  logic [53:0] pool_data_b,
  input  logic [47:0] ctx_pick_data,
  input  logic [7:0]  rsp_seq_id,

  // POOL ENTRY RETURN
  output logic        free_valid,
  output logic [8:0]  free_ptr,

  // MAC STREAM
  output logic        mac_valid,
  input  logic        mac_ready,
  output logic [63:0] mac_data,
  output logic        mac_sof,
  output logic        mac_eof,
  output logic [2:0]  mac_empty,

  // EXCHANGE CLOSE
  output logic        close_valid,
  output logic [10:0] close_xid,
  input  logic        close_ready,
  input  logic [7:0]  close_done,      // by bank

  // ID RETURN
  output logic        xc_valid,
  input  logic        xc_ready,
  output logic [10:0] xc_xid,

  // COUNTERS
  output logic [31:0] frames_sent,
  output logic [31:0] ersps_sent
);

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  logic        capture_valid;     // pick read data on the macro outputs

  // RESPONSE SEQUENCE NUMBERS
  // Each login's last RSN is kept here and advanced when its ERSP is picked,
  // which is also the order of its frames on the link. The counter is read
  // in the pick cycle and written back one cycle later. A login can be
  // picked on consecutive edges when an append refills the list that its
  // pick emptied, so the value being written back is forwarded.
  logic [31:0] rsn_view [LOGINS];
  logic [31:0] rsn_current;
  logic [31:0] rsn_base;
  logic [6:0]  rsn_login;
  logic        rsn_ersp;
  logic [31:0] rsn_next;

  always_comb begin
    rsn_current = '0;
    for (int i = 0; i < LOGINS; i++) begin
      if (pick_login == 7'(i)) begin
        rsn_current = rsn_current | rsn_view[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid & rsn_ersp & (rsn_login == pick_login)) begin
      rsn_base <= rsn_next;
    end else begin
      rsn_base <= rsn_current;
    end
    rsn_login <= pick_login;
    rsn_ersp <= pick_ersp;
  end

  assign rsn_next = rsn_base + 32'd1;

  for (genvar login = 0; login < LOGINS; login++) begin : g_rsn
    logic        rsn_clk;
    logic [31:0] rsn;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n | (capture_valid & rsn_ersp & (rsn_login == 7'(login)))),
      .test_enable (scan_en),
      .clk_gated   (rsn_clk)
    );

    always_ff @(posedge rsn_clk) begin
      if (!rst_n) begin
        rsn <= '0;
      end else begin
        rsn <= rsn_next;
      end
    end

    assign rsn_view[login] = rsn;
  end

  // PICK QUEUE
  // A slot takes the pick's fields one edge after the pick, and the macro
  // read data and the RSN one edge later.
  logic [1:0]  slot_used;
  logic [1:0]  slot_ready;
  logic        write_slot;
  logic        capture_slot;
  logic        head;

  logic [8:0]  slot_ptr [2];
  logic        slot_ersp [2];
  logic [10:0] slot_xid [2];
  logic [15:0] slot_ox_id [2];
  logic [15:0] slot_seq_cnt [2];
  logic [31:0] slot_rsn [2];
  logic [47:0] slot_ctx [2];
  logic [63:0] slot_data_a [2];
  logic [53:0] slot_data_b [2];

  assign pick_room = (slot_used == 2'b00) | ((slot_used != 2'b11) & !pick_valid);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic field_clk;
    logic data_clk;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (pick_valid & (write_slot == 1'(s))),
      .test_enable (scan_en),
      .clk_gated   (field_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (capture_valid & (capture_slot == 1'(s))),
      .test_enable (scan_en),
      .clk_gated   (data_clk)
    );

    logic [8:0]  ptr;
    logic        ersp;
    logic [10:0] xid;
    logic [15:0] ox_id;
    logic [15:0] seq_cnt;
    logic [31:0] rsn;
    logic [47:0] ctx;
    logic [63:0] data_a;
    logic [53:0] data_b;

    always_ff @(posedge field_clk) begin
      ptr <= pick_ptr;
      ersp <= pick_ersp;
      xid <= pick_xid;
      ox_id <= pick_ox_id;
      seq_cnt <= pick_seq_cnt;
    end

    always_ff @(posedge data_clk) begin
      rsn <= rsn_next;
      ctx <= ctx_pick_data;
      data_a <= pool_data_a;
      data_b <= pool_data_b;
    end

    assign slot_ptr[s] = ptr;
    assign slot_ersp[s] = ersp;
    assign slot_xid[s] = xid;
    assign slot_ox_id[s] = ox_id;
    assign slot_seq_cnt[s] = seq_cnt;
    assign slot_rsn[s] = rsn;
    assign slot_ctx[s] = ctx;
    assign slot_data_a[s] = data_a;
    assign slot_data_b[s] = data_b;
  end

  // NEXT BEAT
  // The beat after the one on the link is formed from registers alone, so
  // that mac_ready only enables the output registers.
  logic        out_valid;
  logic [2:0]  out_beat;
  logic        advance;
  logic        continuing;
  logic        ending;
  logic        frame_end;
  logic        next_slot;
  logic        close_room;
  logic        next_valid;
  logic [2:0]  next_beat;
  logic        next_ersp;
  logic        next_last;
  logic [63:0] next_data;
  logic [1:0]  wait_count;

  assign advance = mac_ready | !out_valid;
  assign continuing = out_valid & !mac_eof;
  assign ending = out_valid & mac_eof;
  assign frame_end = mac_ready & ending;

  // While two closes wait to be sent no frame starts. The close of a frame
  // that ends in this cycle counts as waiting.
  assign close_room = (wait_count == 2'd0) | ((wait_count == 2'd1) & !ending);

  assign next_slot = head ^ ending;
  assign next_valid = continuing | (slot_ready[next_slot] & close_room);
  assign next_beat = continuing ? out_beat + 3'd1 : 3'd0;
  assign next_ersp = slot_ersp[next_slot];
  assign next_last = next_beat == (next_ersp ? 3'd6 : 3'd4);

  // The completion queue entry keeps NVMe byte order, unlike the IU header.
  function automatic logic [31:0] little_endian(input logic [31:0] dword);
    return {dword[7:0], dword[15:8], dword[23:16], dword[31:24]};
  endfunction

  always_comb begin
    case (next_beat)
      3'd0:    next_data = {8'h07, slot_ctx[next_slot][23:0], 8'h00, slot_ctx[next_slot][47:24]};
      3'd1:    next_data = {8'h28, 24'h990000, rsp_seq_id, 8'h00, slot_seq_cnt[next_slot]};
      3'd2:    next_data = {slot_ox_id[next_slot], 5'd0, slot_xid[next_slot], 32'd0};
      3'd3:    next_data = next_ersp ? {32'h0000_0008, slot_rsn[next_slot]} : 64'd0;
      3'd4:    next_data = next_ersp ? {8'd0, slot_data_b[next_slot][53:32], 34'd0} : 64'd0;
      3'd5:    next_data = {little_endian(slot_data_a[next_slot][31:0]), 32'd0};
      default: next_data = {little_endian(slot_data_a[next_slot][63:32]), little_endian(slot_data_b[next_slot][31:0])};
    endcase
  end

  // MAC OUTPUT REGISTERS
  logic mac_clk;

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (advance | !rst_n),
    .test_enable (scan_en),
    .clk_gated   (mac_clk)
  );

  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      mac_sof <= 1'b0;
      mac_eof <= 1'b0;
      mac_empty <= '0;
      out_beat <= '0;
    end else begin
      out_valid <= next_valid;
      mac_sof <= next_valid & (next_beat == 3'd0);
      mac_eof <= next_valid & next_last;
      mac_empty <= (next_valid & next_last & !next_ersp) ? 3'd4 : 3'd0;
      out_beat <= next_beat;
    end
  end

  always_ff @(posedge mac_clk) begin
    mac_data <= next_data;
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_ready <= '0;
      write_slot <= 1'b0;
      capture_valid <= 1'b0;
      head <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pick_valid & (write_slot == 1'(s))) begin
          slot_used[s] <= 1'b1;
        end else if (frame_end & (head == 1'(s))) begin
          slot_used[s] <= 1'b0;
        end

        if (capture_valid & (capture_slot == 1'(s))) begin
          slot_ready[s] <= 1'b1;
        end else if (frame_end & (head == 1'(s))) begin
          slot_ready[s] <= 1'b0;
        end
      end

      if (pick_valid) begin
        write_slot <= !write_slot;
      end
      capture_valid <= pick_valid;
      if (frame_end) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= write_slot;
  end

  // FRAME END
  // The counters count a cycle after the frame end, from a register. The end
  // follows mac_ready late in the cycle, and synthesis folds a count enable
  // into the increment's carry chain, which then ran from the port to bit 31.
  logic count_frame;
  logic count_ersp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      count_frame <= 1'b0;
      count_ersp <= 1'b0;
      frames_sent <= '0;
      ersps_sent <= '0;
    end else begin
      free_valid <= frame_end;
      count_frame <= frame_end;
      count_ersp <= frame_end & slot_ersp[head];
      if (count_frame) begin
        frames_sent <= frames_sent + 32'd1;
      end
      if (count_ersp) begin
        ersps_sent <= ersps_sent + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_ptr <= slot_ptr[head];
  end

  // CLOSE QUEUE
  // Closes go to the banks without waiting for the earlier ones to be written, up to four at a time. Each
  // bank writes its closes in order, so a bank's done belongs to its oldest close not yet done, and IDs
  // are returned in frame order.
  logic [10:0] wait_xid [2];
  logic        wait_read;
  logic        wait_write;
  logic        close_take;
  logic [10:0] sent_xid [4];
  logic [3:0]  sent_done;
  logic [3:0]  done_next;
  logic [7:0]  done_claimed;
  logic [1:0]  sent_head;
  logic [1:0]  sent_tail;
  logic [2:0]  sent_count;
  logic        retire;
  logic [10:0] retire_xid;
  logic [2:0]  return_count;
  logic        return_valid;
  logic [3:0]  return_held;
  logic        return_room;

  assign return_held = {1'b0, return_count} + {3'd0, return_valid} + {1'b0, sent_count};
  assign return_room = return_held < 4'd8;
  assign close_valid = (wait_count != 2'd0) & (sent_count != 3'd4) & return_room;
  assign close_xid = wait_xid[wait_read];
  assign close_take = close_valid & close_ready;

  always_comb begin
    done_next = sent_done;
    done_claimed = '0;
    for (int age = 0; age < 4; age++) begin
      logic [1:0] slot;
      logic [2:0] bank;

      slot = sent_head + 2'(age);
      bank = sent_xid[slot][2:0];
      if (3'(age) < sent_count && !sent_done[slot]) begin
        if (close_done[bank] && !done_claimed[bank]) begin
          done_next[slot] = 1'b1;
        end
        done_claimed[bank] = 1'b1;
      end
    end
  end

  assign retire = (sent_count != 3'd0) & done_next[sent_head];
  assign retire_xid = sent_xid[sent_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_read <= 1'b0;
      wait_write <= 1'b0;
      sent_done <= '0;
      sent_head <= '0;
      sent_tail <= '0;
      sent_count <= '0;
    end else begin
      wait_count <= wait_count + {1'b0, frame_end} - {1'b0, close_take};
      if (frame_end) begin
        wait_write <= !wait_write;
      end
      if (close_take) begin
        wait_read <= !wait_read;
        sent_tail <= sent_tail + 2'd1;
      end
      if (retire) begin
        sent_head <= sent_head + 2'd1;
      end
      sent_count <= sent_count + {2'd0, close_take} - {2'd0, retire};

      sent_done <= done_next;
      if (retire) begin
        sent_done[sent_head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      wait_xid[wait_write] <= slot_xid[head];
    end
    if (close_take) begin
      sent_xid[sent_tail] <= close_xid;
    end
  end

  // ID RETURN QUEUE
  // Seven entries behind the output register give the eight IDs of room.
  logic [10:0] return_xid [7];
  logic [2:0]  return_read;
  logic [2:0]  return_write;
  logic        out_load;
  logic        return_nonempty;
  logic        return_pop;
  logic        return_push;

  assign out_load = xc_ready | !return_valid;
  assign return_nonempty = (return_count != 3'd0);
  assign return_pop = out_load & return_nonempty;
  assign return_push = retire & !(out_load & !return_nonempty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_count <= '0;
      return_read <= '0;
      return_write <= '0;
    end else begin
      if (out_load) begin
        return_valid <= return_nonempty | retire;
      end
      return_count <= return_count + {2'd0, return_push} - {2'd0, return_pop};
      if (return_pop) begin
        return_read <= (return_read == 3'd6) ? 3'd0 : return_read + 3'd1;
      end
      if (return_push) begin
        return_write <= (return_write == 3'd6) ? 3'd0 : return_write + 3'd1;
      end
    end
  end

  // The valid outputs fall with the internal reset itself, because a transfer in the cycle the reset takes
  // effect would be lost.
  assign xc_valid = return_valid & rst_n;
  assign mac_valid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (out_load) begin
      xc_xid <= return_nonempty ? return_xid[return_read] : retire_xid;
    end
    if (return_push) begin
      return_xid[return_write] <= retire_xid;
    end
  end

  // QUEUE INVARIANTS
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      slot_overflow: assert (!(pick_valid && slot_used[write_slot]));
      capture_slot_state: assert (!(capture_valid && (!slot_used[capture_slot] || slot_ready[capture_slot])));
      close_overflow: assert (!(frame_end && wait_count == 2'd2 && !close_take));
      close_done_unexpected: assert ((close_done & ~done_claimed) == '0);
      return_overflow: assert (!(return_push && return_count == 3'd7));
    end
  end

endmodule
