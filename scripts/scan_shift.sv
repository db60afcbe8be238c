// Scan shift through every chain of the gate-level netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // DUT PORTS
  logic          clock = 1'b0;
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           mac_valid;
  wire  [63:0]   mac_data;
  wire           mac_sof;
  wire           mac_eof;
  wire  [2:0]    mac_empty;
  wire           cpl_ready;
  wire           xo_ready;
  wire           xc_valid;
  wire  [10:0]   xc_xid;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  // Both clocks run in phase at the 10 ns shift period. No chain crosses
  // between them, so their phase does not matter.
  always #5 clock = ~clock;

  // The resets are ordinary inputs in shift and are held released, and every
  // functional input is held low.
  fcrsp_sched dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .pclk        (clock),
    .presetn     (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mac_valid   (mac_valid),
    .mac_ready   (1'b0),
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
    .xc_ready    (1'b0),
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

  // CHAINS FROM THE DATABASE
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  int cycles;

  initial begin
    string path;
    int file;
    int chain;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %0s", path);
      $fatal(1);
    end
    for (int index = 0; index < CHAINS; index++) begin
      count = $fscanf(file, "%d %d %d\n", chain, length[index], inversions[index]);
      if (count != 3 || chain != index || length[index] < 1) begin
        $display("scan_shift: FAIL, line %0d of %0s does not describe chain %0d", index + 1, path, index);
        $fatal(1);
      end
    end
    $fclose(file);
  end

  // PATTERN
  // A one walks across the chains in the first 16 cycles, so that two chains
  // that were swapped differ early, and random bits follow.
  logic [15:0] pattern [MAX_CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  logic [15:0] expected;

  initial begin
    int seed;
    int failed;
    seed = 17;
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, chain of %0d flops is longer than the pattern store", longest);
      $fatal(1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = (cycle < CHAINS) ? (16'd1 << cycle) : 16'($random(seed));
    end

    // SHIFT
    // A bit applied before rising edge k reaches scan_out after edge
    // k + length - 1, inverted once for every inverting stage.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int applied;
        applied = cycle - length[chain] + 1;
        if (applied < 0) begin
          continue;
        end
        expected[chain] = pattern[applied][chain] ^ inversions[chain][0];
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected[chain]) begin
          mismatches[chain]++;
        end else begin
          continue;
        end
        if (first_error[chain] < 0) begin
          first_error[chain] = cycle;
          $display("chain %0d: scan_out is %b at cycle %0d, %b expected", chain, scan_out[chain], cycle, expected[chain]);
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = cycles - length[chain] + 1;
      if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, PASS", chain, length[chain], inversions[chain], compared);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d wrong, %0d unknown, FAIL",
                 chain, length[chain], inversions[chain], compared, mismatches[chain], unknowns[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end
    $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

endmodule
