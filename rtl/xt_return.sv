// Return register at the centre for the bank lookup results.
module xt_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   capture_valid,
  input  logic [511:0] capture_data,   // bank b in [64b+63:64b]

  output logic         return_valid,
  output logic [63:0]  return_data
);

  logic [63:0] selected;
  logic        return_clk;

  // Lookups are issued one a cycle, so at most one capture is valid.
  always_comb begin
    selected = '0;
    for (int b = 0; b < 8; b++) begin
      if (capture_valid[b]) begin
        selected = selected | capture_data[64*b +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |capture_valid;
    end
  end

  clock_gate u_cg_return (
    .clk         (clk),
    .enable      (|capture_valid),
    .test_enable (scan_en),
    .clk_gated   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= selected;
  end

  // ASSERTION ENABLE
  // The reset synchronizer starts unknown, so the checks wait until the reset has been seen.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  a_one_result : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $countones(capture_valid) <= 1);

endmodule
