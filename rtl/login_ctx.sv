// Login context macros with the pick read, APB access and reset reload.
module login_ctx #(
  parameter int LOGINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PICK READ
  input  logic        pick_valid,
  input  logic [6:0]  pick_login,
  output logic [47:0] ctx_pick_data,

  // APB ACCESS
  input  logic        ctx_req_valid,
  input  logic        ctx_req_write,
  input  logic        ctx_req_word,
  input  logic [6:0]  ctx_req_row,
  input  logic [63:0] ctx_req_wdata,
  output logic        ctx_ack,
  output logic [63:0] ctx_rdata,

  // CORE COPIES
  output logic [15:0] credit_init,
  output logic [7:0]  rsp_seq_id,
  output logic        reload_done,

  // WEIGHT AND RATIO LOADS
  output logic        sched_load_valid,
  output logic [6:0]  sched_load_login,
  output logic [10:0] sched_load_quantum,
  output logic [7:0]  sched_load_ratio
);

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  localparam logic [6:0] CONFIG_ROW = 7'd127;
  localparam logic [6:0] LAST_LOGIN = 7'(LOGINS - 1);

  // REQUEST HOLDING
  logic        request_pending;
  logic        request_write;
  logic        request_word;
  logic [6:0]  request_row;
  logic [63:0] request_wdata;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (ctx_req_valid),
    .test_enable (scan_en),
    .clk_gated   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= ctx_req_write;
    request_word <= ctx_req_word;
    request_row <= ctx_req_row;
    request_wdata <= ctx_req_wdata;
  end

  // RELOAD SEQUENCE
  // After a core reset the row-127 copies are read first, then word 0 of
  // every login, one row a cycle.
  logic       reload_issuing;
  logic       reload_config;
  logic [6:0] reload_row;

  // PORT ARBITRATION
  // Word 0 serves the pick read first, then the reload, then APB.
  // Word 1 has no pick read. APB waits for the reload to finish.
  logic        reload_word0;
  logic        reload_word1;
  logic        request_word0;
  logic        request_word1;
  logic        request_issue;
  logic [1:0]  word_ce;
  logic [1:0]  word_we;
  logic [6:0]  word_addr [2];
  logic [63:0] word_rdata [2];

  assign reload_word1 = reload_issuing & reload_config;
  assign reload_word0 = reload_issuing & !reload_config & !pick_valid;
  assign request_word0 = request_pending & reload_done & !request_word & !pick_valid;
  assign request_word1 = request_pending & reload_done & request_word;
  assign request_issue = request_word0 | request_word1;

  assign word_ce[0] = pick_valid | reload_word0 | request_word0;
  assign word_we[0] = request_word0 & request_write;
  assign word_addr[0] = pick_valid ? pick_login : reload_word0 ? reload_row : request_row;

  assign word_ce[1] = reload_word1 | request_word1;
  assign word_we[1] = request_word1 & request_write;
  assign word_addr[1] = reload_word1 ? CONFIG_ROW : request_row;

  for (genvar w = 0; w < 2; w++) begin : g_word
    sram_128x64 u_ram (
      .clk   (clk),
      .ce    (word_ce[w]),
      .we    (word_we[w]),
      .addr  (word_addr[w]),
      .wdata (request_wdata),
      .rdata (word_rdata[w])
    );
  end

  // The frame builder captures the pick read in its pick queue.
  assign ctx_pick_data = word_rdata[0][47:0];

  // CONTROL
  logic       read_valid;       // APB or reload read data on the macro outputs
  logic       read_word;
  logic       read_reload;
  logic       read_config;
  logic [6:0] read_row;
  logic       access_done;      // APB access performed at the last edge
  logic       capture_valid;
  logic       capture_reload;
  logic       capture_config;
  logic [6:0] capture_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      reload_issuing <= 1'b1;
      reload_config <= 1'b1;
      reload_row <= '0;
      reload_done <= 1'b0;
      read_valid <= 1'b0;
      access_done <= 1'b0;
      ctx_ack <= 1'b0;
      capture_valid <= 1'b0;
      sched_load_valid <= 1'b0;
    end else begin
      if (ctx_req_valid) begin
        request_pending <= 1'b1;
      end else if (request_issue) begin
        request_pending <= 1'b0;
      end

      if (reload_word1) begin
        reload_config <= 1'b0;
      end
      if (reload_word0) begin
        reload_row <= reload_row + 7'd1;
        if (reload_row == LAST_LOGIN) begin
          reload_issuing <= 1'b0;
        end
      end
      if (capture_valid & capture_reload & !capture_config & (capture_row == LAST_LOGIN)) begin
        reload_done <= 1'b1;
      end

      read_valid <= reload_word1 | reload_word0 | (request_issue & !request_write);
      access_done <= request_issue;
      ctx_ack <= access_done;
      capture_valid <= read_valid;
      sched_load_valid <= (request_word0 & request_write)
                        | (capture_valid & capture_reload & !capture_config);
    end
  end

  always_ff @(posedge clk) begin
    read_word <= reload_word1 | request_word1;
    read_reload <= reload_word1 | reload_word0;
    read_config <= reload_word1;
    read_row <= reload_word0 ? reload_row : request_row;
    capture_reload <= read_reload;
    capture_config <= read_config;
    capture_row <= read_row;
  end

  // READ CAPTURE
  logic        capture_clk;
  logic [63:0] capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_word ? word_rdata[1] : word_rdata[0];
  end

  assign ctx_rdata = capture;

  // WEIGHT AND RATIO
  // A weight of 0 counts as 1. The quantum is seven beats per unit of weight.
  logic [15:0] load_fields;     // ratio, weight
  logic [7:0]  load_weight;

  assign load_fields = (request_word0 & request_write) ? request_wdata[63:48] : capture[63:48];
  assign load_weight = (load_fields[7:0] == 8'd0) ? 8'd1 : load_fields[7:0];

  always_ff @(posedge clk) begin
    sched_load_login <= (request_word0 & request_write) ? request_row : capture_row;
    sched_load_quantum <= {load_weight, 3'd0} - {3'd0, load_weight};
    sched_load_ratio <= load_fields[15:8];
  end

  // ROW 127 COPIES
  always_ff @(posedge clk) begin
    if (request_word1 & request_write & (request_row == CONFIG_ROW)) begin
      credit_init <= request_wdata[15:0];
      rsp_seq_id <= request_wdata[23:16];
    end else if (capture_valid & capture_config) begin
      credit_init <= capture[15:0];
      rsp_seq_id <= capture[23:16];
    end
  end

  // ACCESS INVARIANTS
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      request_overrun: assert (!(ctx_req_valid && request_pending));
      reload_during_pick: assert (!(pick_valid && !reload_done));
    end
  end

endmodule
