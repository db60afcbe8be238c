// Exchange open port with two-beat assembly.
module xo_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        xo_valid,
  output logic        xo_ready,
  input  logic [63:0] xo_data,

  output logic        first_valid,     // first beat of the next open captured
  output logic [10:0] first_xid,
  output logic        open_valid,
  output logic [10:0] open_xid,
  output logic [63:0] open_data,       // the whole exchange row, state open
  input  logic        open_ready
);

  localparam logic [1:0] STATE_OPEN = 2'd1;

  // INPUT REGISTER
  logic        in_valid;
  logic [50:0] in_beat;                // both beat layouts fit in bits [50:0]

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xo_valid & xo_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= xo_data[50:0];
  end

  // SKID BUFFER
  logic [1:0]  skid_valid;
  logic [50:0] skid [2];
  logic        front_valid;
  logic [50:0] front;
  logic        front_go;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_kept;
  logic [1:0]  skid_valid_next;
  logic [50:0] skid_next [2];
  logic        skid_clk;
  logic        ready_reg;
  logic        have_first;

  assign front_valid = skid_valid[0] | in_valid;
  assign front       = skid_valid[0] ? skid[0] : in_beat;
  assign front_go    = front_valid & (~have_first | ~open_valid);
  assign skid_pop    = skid_valid[0] & front_go;
  assign skid_push   = in_valid & (skid_valid[0] | ~front_go);
  assign skid_kept   = skid_pop ? {1'b0, skid_valid[1]} : skid_valid;

  always_comb begin
    skid_next[0] = skid_pop ? skid[1] : skid[0];
    skid_next[1] = skid[1];
    if (skid_push) begin
      if (skid_kept[0]) begin
        skid_next[1] = in_beat;
      end else begin
        skid_next[0] = in_beat;
      end
    end
  end

  assign skid_valid_next = skid_push ? {skid_kept[0], 1'b1} : skid_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      ready_reg  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_reg  <= core_ready & ~skid_valid_next[0];
    end
  end

  // The ready falls with the internal reset itself, because a transfer accepted in the cycle the reset
  // takes effect would be lost.
  assign xo_ready = ready_reg & rst_n;

  clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_pop | skid_push),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid[0] <= skid_next[0];
    skid[1] <= skid_next[1];
  end

  // BEAT ASSEMBLY
  logic        take_first;
  logic        take_second;
  logic [50:0] first;
  logic        first_clk;
  logic        open_clk;

  assign take_first  = front_go & ~have_first;
  assign take_second = front_go & have_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_first <= 1'b0;
      open_valid <= 1'b0;
    end else begin
      if (front_go) begin
        have_first <= ~have_first;
      end
      if (take_second) begin
        open_valid <= 1'b1;
      end else if (open_ready) begin
        open_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cg_first (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .clk_gated   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= front;
  end

  assign first_valid = have_first;
  assign first_xid   = first[10:0];

  clock_gate u_cg_open (
    .clk         (clk),
    .enable      (take_second),
    .test_enable (scan_en),
    .clk_gated   (open_clk)
  );

  // Row: bytes moved [63:42], fused [41], SEQ_CNT [40:25], OX_ID [24:9], login [8:2], state [1:0].
  always_ff @(posedge open_clk) begin
    open_xid  <= first[10:0];
    open_data <= {front[23:2], first[50], first[49:34], first[33:18], first[17:11], STATE_OPEN};
  end

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  a_skid_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_push && skid_kept[1]));

endmodule
