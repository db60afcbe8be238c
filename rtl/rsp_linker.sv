// Exchange state check, responding write and append request.
module rsp_linker #(
  parameter int LOGINS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        link_valid,
  input  logic [7:0]  link_bank,
  input  logic [10:0] link_xid,
  input  logic [95:0] link_data,       // {DW3, DW2, DW0}
  input  logic        return_valid,
  input  logic [63:0] return_data,
  output logic        link_accept,

  output logic [7:0]  resp_push,
  output logic [7:0]  resp_row,
  output logic [63:0] resp_data,

  output logic        app_valid,
  output logic [6:0]  app_login,
  output logic [10:0] app_xid,
  output logic [15:0] app_ox_id,
  output logic [15:0] app_seq_cnt,
  output logic        app_forced,
  output logic [31:0] app_dw0,
  output logic [31:0] app_dw2,
  output logic [31:0] app_dw3,
  output logic [21:0] app_len,

  input  logic [3:0]  stale_drops,
  output logic [15:0] drop_state
);

  localparam logic [1:0] STATE_OPEN       = 2'd1;
  localparam logic [1:0] STATE_RESPONDING = 2'd2;

  // STATE CHECK
  logic [6:0] login;
  logic       login_ok;
  logic       drop;

  assign login       = return_data[8:2];
  assign login_ok    = login < 7'(LOGINS);
  assign link_accept = link_valid & (return_data[1:0] == STATE_OPEN) & login_ok;
  assign drop        = link_valid & ~link_accept;

  // RESPONDING WRITE
  assign resp_push = {8{link_accept}} & link_bank;
  assign resp_row  = link_xid[10:3];
  assign resp_data = {return_data[63:2], STATE_RESPONDING};

  // APPEND REQUEST
  logic append_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
    end else begin
      app_valid <= link_accept;
    end
  end

  clock_gate u_cg_append (
    .clk         (clk),
    .enable      (link_accept),
    .test_enable (scan_en),
    .clk_gated   (append_clk)
  );

  always_ff @(posedge append_clk) begin
    app_login   <= login;
    app_xid     <= link_xid;
    app_ox_id   <= return_data[24:9];
    app_seq_cnt <= return_data[40:25];
    app_forced  <= |link_data[95:81] | return_data[41];
    app_dw0     <= link_data[31:0];
    app_dw2     <= link_data[63:32];
    app_dw3     <= link_data[95:64];
    app_len     <= return_data[63:42];
  end

  // DROP COUNT
  // Stale completions leave the intake without a lookup and are counted here with the state drops.
  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_state} + 17'(drop) + 17'(stale_drops);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_state <= '0;
    end else begin
      drop_state <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  a_aligned : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) link_valid == return_valid);

endmodule
