// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int CYCLES = 2 * LONGEST_CHAIN + 64;
  localparam int MIN_OVERLAP = 64;

  // Hold both resets asserted; they act through D, which scan_en bypasses
  logic        clk = 1'b0;
  logic        axi_clk;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        din_valid = 1'b0;
  logic        din_ready;
  logic [31:0] din_data = '0;
  logic [5:0]  din_tag = '0;
  logic        hw_req = 1'b0;
  logic [5:0]  hw_slot = '0;
  logic [15:0] hw_sample;
  logic        hw_valid;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ppe dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_tag       (din_tag),
    .hw_req        (hw_req),
    .hw_slot       (hw_slot),
    .hw_sample     (hw_sample),
    .hw_valid      (hw_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  assign axi_clk = clk;

  // Read one chain's length
  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[32 * chain +: 32]);
  endfunction

  logic [30:0] lfsr;
  logic        pattern [CHAIN_COUNT][CYCLES];
  logic        observed [CHAIN_COUNT][CYCLES];

  // Count the bits that disagree with the pattern delayed by a given number of cycles
  function automatic int mismatches(int chain, int delay);
    int count;
    count = 0;
    for (int n = delay; n < CYCLES; n++) begin
      if (observed[chain][n] !== (pattern[chain][n - delay] ^ CHAIN_INVERTED[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed_chains;
    int unknowns;
    int errors;
    int delay;
    string polarity;

    // Make a PRBS31 sequence for each chain from its own seed
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 31'h2545_f491 ^ (31'h0101_0101 * (chain + 1));
      for (int n = 0; n < CYCLES; n++) begin
        pattern[chain][n] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
    $display("scan: shift mode (scan_en 1, test_mode 0, resets asserted), %0d cycles of %0.1f ns", CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      polarity = CHAIN_INVERTED[chain] ? "inverted" : "true";
      $display("scan: chain %0d, %0d flops, %s polarity", chain, chain_length(chain), polarity);
    end

    // Shift: sample the outputs and drive the inputs at the falling edge
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = pattern[chain][n];
      end
      if (n % 1000 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", n, CYCLES, $time);
      end
    end

    // Compare each output with its input delayed by the chain's length
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      // A two-state simulator has no X and starts every flop at random, so an unknown shows as wrong bits
      unknowns = 0;
      for (int n = chain_length(chain); n < CYCLES; n++) begin
        if ($isunknown(observed[chain][n])) begin
          unknowns++;
        end
      end
      errors = mismatches(chain, chain_length(chain));
      if (errors == 0 && unknowns == 0) begin
        $display("scan: chain %0d passes, %0d bits after a delay of %0d", chain, CYCLES - chain_length(chain),
                 chain_length(chain));
        continue;
      end
      failed_chains++;
      $display("scan: chain %0d FAILS, %0d of %0d bits wrong and %0d unknown after the flush", chain, errors,
               CYCLES - chain_length(chain), unknowns);

      // Find the delay that the output does show, if any
      delay = -1;
      for (int d = 0; d <= CYCLES - MIN_OVERLAP; d++) begin
        if (mismatches(chain, d) == 0) begin
          delay = d;
          break;
        end
      end
      if (delay >= 0) begin
        $display("scan: chain %0d output is its input delayed by %0d cycles, not %0d", chain, delay, chain_length(chain));
      end else begin
        $display("scan: chain %0d output matches its input at no delay", chain);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains shift with their traced lengths", CHAIN_COUNT);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
