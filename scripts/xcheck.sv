// Four-state reset check of the gate-level netlist in functional mode.
module xcheck_tb;

  localparam int CORE_HALF = 568;           // clk at 1.136 ns, in ps
  localparam int APB_HALF = 5000;           // pclk at 10 ns
  localparam int SETTLE_APB_CYCLES = 8;     // two synchronizer stages and the registers behind them, with margin
  localparam int RESET_CORE_CYCLES = 200;
  localparam int RUN_CORE_CYCLES = 3000;    // the 256-cycle sweep, the reload and idle time after it

  // DUT PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  wire  [15:0]  scan_out;
  wire          mac_valid;
  wire  [63:0]  mac_data;
  wire          mac_sof;
  wire          mac_eof;
  wire  [2:0]   mac_empty;
  wire          cpl_ready;
  wire          xo_ready;
  wire          xc_valid;
  wire  [10:0]  xc_xid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  always #CORE_HALF clk = ~clk;
  always #APB_HALF pclk = ~pclk;

  // Every input is idle: no transfer offered, every ready high, no APB access,
  // functional mode.
  fcrsp_sched dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mac_valid   (mac_valid),
    .mac_ready   (1'b1),
    .mac_data    (mac_data),
    .mac_sof     (mac_sof),
    .mac_eof     (mac_eof),
    .mac_empty   (mac_empty),
    .mac_rrdy    (1'b0),
    .cpl_valid   (1'b0),
    .cpl_ready   (cpl_ready),
    .cpl_data    (144'd0),
    .xo_valid    (1'b0),
    .xo_ready    (xo_ready),
    .xo_data     (64'd0),
    .xc_valid    (xc_valid),
    .xc_ready    (1'b1),
    .xc_xid      (xc_xid),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // OUTPUTS UNDER CHECK
  // Control outputs must be known at every sample. A data output may be
  // unknown only while the signal that qualifies it is low.
  localparam int OUTPUTS = 12;
  string name [OUTPUTS] = '{"mac_valid", "mac_sof", "mac_eof", "cpl_ready", "xo_ready", "xc_valid",
                            "apb_pready", "apb_pslverr", "scan_out", "mac_data", "mac_empty", "xc_xid"};
  string rule [OUTPUTS] = '{"control", "control", "control", "control", "control", "control",
                            "control", "control", "0 in functional mode", "with mac_valid", "with mac_valid", "with xc_valid"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int prdata_samples;
  int prdata_unknown;

  function automatic logic known(input logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic sample(input int index, input logic [63:0] value, input logic qualifier, input int cycle);
    if (qualifier !== 1'b0) begin
      samples[index]++;
      if (!known(value)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = cycle;
        end
        unknown[index]++;
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    sample(0, mac_valid, 1'b1, cycle);
    sample(1, mac_sof, 1'b1, cycle);
    sample(2, mac_eof, 1'b1, cycle);
    sample(3, cpl_ready, 1'b1, cycle);
    sample(4, xo_ready, 1'b1, cycle);
    sample(5, xc_valid, 1'b1, cycle);
    sample(6, apb_pready, 1'b1, cycle);
    sample(7, apb_pslverr, 1'b1, cycle);
    sample(8, scan_out, 1'b1, cycle);
    sample(9, mac_data, mac_valid, cycle);
    sample(10, mac_empty, mac_valid, cycle);
    sample(11, xc_xid, xc_valid, cycle);
  endtask

  // apb_prdata is only read with apb_pready, at a pclk edge.
  logic checking = 1'b0;

  always @(negedge pclk) begin
    if (checking && apb_pready !== 1'b0) begin
      prdata_samples++;
      prdata_unknown += !known(apb_prdata);
    end
  end

  // RESET AND RUN
  initial begin
    int cycle;
    int failed;
    int idle;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    prdata_samples = 0;
    prdata_unknown = 0;

    // Both resets are asserted from time zero. Checking starts once the
    // synchronizers have passed the reset to both domains.
    repeat (SETTLE_APB_CYCLES) @(posedge pclk);
    checking = 1'b1;
    cycle = 0;
    repeat (RESET_CORE_CYCLES) begin
      @(negedge clk);
      check_outputs(cycle);
      cycle++;
    end
    @(negedge pclk);
    $display("xcheck: both resets released at %0t, after cycle %0d of the check", $time, cycle);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RUN_CORE_CYCLES) begin
      @(negedge clk);
      check_outputs(cycle);
      cycle++;
    end

    // RESULT
    // A data output that is never qualified in this run is reported as not
    // exercised rather than passed.
    failed = 0;
    idle = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string verdict;
      verdict = ", PASS";
      if (samples[index] == 0 && index >= 9) begin
        verdict = ", not exercised";
        idle++;
      end
      if (unknown[index] > 0) begin
        verdict = $sformatf(", first at cycle %0d, FAIL", first_unknown[index]);
        failed++;
      end else if (samples[index] == 0 && index < 9) begin
        verdict = ", never sampled, FAIL";
        failed++;
      end
      $display("%-12s %-22s %5d samples, %5d unknown%0s", name[index], rule[index], samples[index], unknown[index], verdict);
    end
    $display("%-12s %-22s %5d samples, %5d unknown, %0s", "apb_prdata", "with apb_pready", prdata_samples, prdata_unknown,
             (prdata_unknown > 0) ? "FAIL" : (prdata_samples == 0) ? "not exercised" : "PASS");
    idle += (prdata_samples == 0);
    failed += (prdata_unknown > 0);
    $display("final values: mac_valid %b cpl_ready %b xo_ready %b xc_valid %b apb_pready %b apb_pslverr %b scan_out %b",
             mac_valid, cpl_ready, xo_ready, xc_valid, apb_pready, apb_pslverr, scan_out);
    if (failed == 0) begin
      $display("xcheck: PASS, %0d outputs known over %0d cycles, %0d data outputs not exercised", OUTPUTS + 1 - idle, cycle, idle);
      $finish;
    end
    $display("xcheck: FAIL, %0d outputs unknown", failed);
    $fatal(1);
  end

endmodule
