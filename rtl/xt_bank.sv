// One exchange table bank with its write queue, port arbiter and reset sweep.
module xt_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_row,

  input  logic        resp_push,
  input  logic [7:0]  resp_row,
  input  logic [63:0] resp_data,
  input  logic        close_push,
  input  logic [7:0]  close_row,
  input  logic        open_push,
  input  logic [7:0]  open_row,
  input  logic [63:0] open_data,

  output logic        capture_valid,
  output logic [63:0] capture_data,
  output logic        close_done,
  output logic        sweep_done
);

  // REQUEST REGISTER
  logic       request_valid;
  logic [7:0] request_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= lookup_row;
  end

  // WRITE QUEUE
  logic [3:0]  queue_valid;            // thermometer, slot 0 is the head
  logic        queue_close [4];
  logic [7:0]  queue_row   [4];
  logic [63:0] queue_data  [4];
  logic        pop;
  logic [3:0]  shifted;
  logic [2:0]  kept_count;
  logic [2:0]  close_slot;
  logic [2:0]  open_slot;
  logic [2:0]  total;
  logic [3:0]  valid_next;
  logic        close_next  [4];
  logic [7:0]  row_next    [4];
  logic [63:0] data_next   [4];
  logic        queue_clk;

  assign pop = queue_valid[0] & ~request_valid;

  assign shifted    = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
  assign kept_count = {2'b0, shifted[0]} + {2'b0, shifted[1]} + {2'b0, shifted[2]} + {2'b0, shifted[3]};

  // Pushes land in the order responding, close, open.
  assign close_slot = kept_count + {2'b0, resp_push};
  assign open_slot  = close_slot + {2'b0, close_push};
  assign total      = open_slot + {2'b0, open_push};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      close_next[i] = (pop && i < 3) ? queue_close[i+1] : queue_close[i];
      row_next[i]   = (pop && i < 3) ? queue_row[i+1] : queue_row[i];
      data_next[i]  = (pop && i < 3) ? queue_data[i+1] : queue_data[i];
      if (resp_push && kept_count == 3'(i)) begin
        close_next[i] = 1'b0;
        row_next[i]   = resp_row;
        data_next[i]  = resp_data;
      end
      if (close_push && close_slot == 3'(i)) begin
        close_next[i] = 1'b1;
        row_next[i]   = close_row;
        data_next[i]  = 64'd0;
      end
      if (open_push && open_slot == 3'(i)) begin
        close_next[i] = 1'b0;
        row_next[i]   = open_row;
        data_next[i]  = open_data;
      end
      valid_next[i] = total > 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= valid_next;
    end
  end

  clock_gate u_cg_queue (
    .clk         (clk),
    .enable      (pop | resp_push | close_push | open_push),
    .test_enable (scan_en),
    .clk_gated   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < 4; i++) begin
      queue_close[i] <= close_next[i];
      queue_row[i]   <= row_next[i];
      queue_data[i]  <= data_next[i];
    end
  end

  // RESET SWEEP
  logic       sweeping;
  logic [7:0] sweep_row;
  logic       sweep_write;

  assign sweep_write = sweeping & ~request_valid & ~queue_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_row  <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff) begin
        sweeping   <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // MACRO PORT
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // A lookup reads in the cycle after its issue. The queue head, or the sweep, writes otherwise.
  assign ram_ce    = request_valid | queue_valid[0] | sweeping;
  assign ram_we    = ~request_valid;
  assign ram_addr  = request_valid ? request_row : (queue_valid[0] ? queue_row[0] : sweep_row);
  assign ram_wdata = queue_valid[0] ? queue_data[0] : 64'd0;

  sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // READ CAPTURE
  logic read_valid;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      close_done    <= 1'b0;
    end else begin
      read_valid    <= request_valid;
      capture_valid <= read_valid;
      close_done    <= pop & queue_close[0];
    end
  end

  clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= ram_rdata;
  end

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // INVARIANTS
  a_queue_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    {1'b0, open_slot} + 4'(open_push) <= 4'd4);
  a_no_write_in_sweep : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !sweeping || !(lookup_valid || resp_push || close_push || open_push));

endmodule
