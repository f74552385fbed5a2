// Prefilter engine unit testbench
module tb_pfe;
  import ppe_model_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic [5:0]   line = '0;
  logic         parity = 1'b0;
  logic         done;
  logic [5:0]   pc_req;
  logic [5:0]   pc_we;
  logic [53:0]  pc_addr;
  logic [191:0] pc_wdata;
  logic [5:0]   pc_gnt;
  logic [5:0]   pc_rvalid;
  logic [191:0] pc_rdata;
  logic         ps1_req;
  logic [8:0]   ps1_addr;
  logic         ps1_gnt;
  logic         ps1_rvalid;
  logic [31:0]  ps1_rdata;
  logic         ob0_req;
  logic         ob0_we;
  logic [8:0]   ob0_addr;
  logic [31:0]  ob0_wdata;
  logic         ob0_gnt;
  logic         ob0_rvalid;
  logic [31:0]  ob0_rdata;
  logic         ob1_req;
  logic         ob1_we;
  logic [8:0]   ob1_addr;
  logic [31:0]  ob1_wdata;
  logic         ob1_gnt;
  logic         ob1_rvalid;
  logic [31:0]  ob1_rdata;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int blocks = 0;
  int longest = 0;
  int shortest = 1000000;
  int saturated = 0;
  int test_longest = 0;
  int test_shortest = 1000000;
  int budget_longest = 0;

  always #5 clk = ~clk;

  ppe_pfe dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .line       (line),
    .parity     (parity),
    .done       (done),
    .pc_req     (pc_req),
    .pc_we      (pc_we),
    .pc_addr    (pc_addr),
    .pc_wdata   (pc_wdata),
    .pc_gnt     (pc_gnt),
    .pc_rvalid  (pc_rvalid),
    .pc_rdata   (pc_rdata),
    .ps1_req    (ps1_req),
    .ps1_addr   (ps1_addr),
    .ps1_gnt    (ps1_gnt),
    .ps1_rvalid (ps1_rvalid),
    .ps1_rdata  (ps1_rdata),
    .ob0_req    (ob0_req),
    .ob0_we     (ob0_we),
    .ob0_addr   (ob0_addr),
    .ob0_wdata  (ob0_wdata),
    .ob0_gnt    (ob0_gnt),
    .ob1_req    (ob1_req),
    .ob1_we     (ob1_we),
    .ob1_addr   (ob1_addr),
    .ob1_wdata  (ob1_wdata),
    .ob1_gnt    (ob1_gnt)
  );

  // Six coefficient banks, the committed block and both output buffers
  for (genvar j = 0; j < 6; j++) begin : bank
    datapath_memory pc (
      .clk    (clk),
      .rst    (rst),
      .req    (pc_req[j]),
      .we     (pc_we[j]),
      .addr   (pc_addr[9*j +: 9]),
      .wdata  (pc_wdata[32*j +: 32]),
      .gnt    (pc_gnt[j]),
      .rvalid (pc_rvalid[j]),
      .rdata  (pc_rdata[32*j +: 32])
    );
  end

  datapath_memory ps1 (
    .clk    (clk),
    .rst    (rst),
    .req    (ps1_req),
    .we     (1'b0),
    .addr   (ps1_addr),
    .wdata  ('0),
    .gnt    (ps1_gnt),
    .rvalid (ps1_rvalid),
    .rdata  (ps1_rdata)
  );

  datapath_memory ob0 (
    .clk    (clk),
    .rst    (rst),
    .req    (ob0_req),
    .we     (ob0_we),
    .addr   (ob0_addr),
    .wdata  (ob0_wdata),
    .gnt    (ob0_gnt),
    .rvalid (ob0_rvalid),
    .rdata  (ob0_rdata)
  );

  datapath_memory ob1 (
    .clk    (clk),
    .rst    (rst),
    .req    (ob1_req),
    .we     (ob1_we),
    .addr   (ob1_addr),
    .wdata  (ob1_wdata),
    .gnt    (ob1_gnt),
    .rvalid (ob1_rvalid),
    .rdata  (ob1_rdata)
  );

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  // Check that every gated clock pulses in exactly the cycles whose enable, latched in the
  // low phase before the edge, asked for it; an extra pulse costs power and shows nowhere else
  localparam int GATES = 23;

  wire  [GATES-1:0] gate_enable = {
    dut.u_issue_gate.enable, dut.u_receive_gate.enable, dut.u_block_gate.enable, dut.u_product_gate.enable, dut.u_row_gate.enable,
    dut.u_chunk_gate.enable, dut.u_sum_gate.enable, dut.u_even_gate.enable, dut.u_output_gate.enable,
    dut.u_history_gate.enable, dut.u_write_gate.enable,
    dut.g_bank[0].u_g_gate.enable, dut.g_bank[1].u_g_gate.enable, dut.g_bank[2].u_g_gate.enable,
    dut.g_bank[3].u_g_gate.enable, dut.g_bank[4].u_g_gate.enable, dut.g_bank[5].u_g_gate.enable,
    dut.g_bank[0].u_w_gate.enable, dut.g_bank[1].u_w_gate.enable, dut.g_bank[2].u_w_gate.enable,
    dut.g_bank[3].u_w_gate.enable, dut.g_bank[4].u_w_gate.enable, dut.g_bank[5].u_w_gate.enable};
  wire  [GATES-1:0] gate_clock = {
    dut.u_issue_gate.gated_clk, dut.u_receive_gate.gated_clk, dut.u_block_gate.gated_clk, dut.u_product_gate.gated_clk,
    dut.u_row_gate.gated_clk, dut.u_chunk_gate.gated_clk, dut.u_sum_gate.gated_clk,
    dut.u_even_gate.gated_clk, dut.u_output_gate.gated_clk, dut.u_history_gate.gated_clk,
    dut.u_write_gate.gated_clk,
    dut.g_bank[0].u_g_gate.gated_clk, dut.g_bank[1].u_g_gate.gated_clk, dut.g_bank[2].u_g_gate.gated_clk,
    dut.g_bank[3].u_g_gate.gated_clk, dut.g_bank[4].u_g_gate.gated_clk, dut.g_bank[5].u_g_gate.gated_clk,
    dut.g_bank[0].u_w_gate.gated_clk, dut.g_bank[1].u_w_gate.gated_clk, dut.g_bank[2].u_w_gate.gated_clk,
    dut.g_bank[3].u_w_gate.gated_clk, dut.g_bank[4].u_w_gate.gated_clk, dut.g_bank[5].u_w_gate.gated_clk};
  logic [GATES-1:0] gate_pulsed = '0;
  logic [GATES-1:0] gate_enabled = '0;
  logic             gate_armed = 1'b0;
  int               pulse_checks = 0;
  int               pulse_errors = 0;

  for (genvar k = 0; k < GATES; k++) begin : g_gate
    always @(posedge gate_clock[k]) begin
      gate_pulsed[k] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (gate_armed) begin
      for (int k = 0; k < GATES; k++) begin
        pulse_checks++;
        if (gate_pulsed[k] !== (gate_enabled[k] | scan_en)) begin
          pulse_errors++;
          if (pulse_errors <= 8) begin
            $display("ERROR: %0t: gate %0d pulsed %0b with enable %0b", $time, GATES - 1 - k,
                     gate_pulsed[k], gate_enabled[k]);
          end
        end
      end
    end
    gate_pulsed = '0;
    gate_enabled = gate_enable;
    gate_armed = 1'b1;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic int protocol_errors();
    return bank[0].pc.protocol_errors + bank[1].pc.protocol_errors + bank[2].pc.protocol_errors +
           bank[3].pc.protocol_errors + bank[4].pc.protocol_errors + bank[5].pc.protocol_errors +
           ps1.protocol_errors + ob0.protocol_errors + ob1.protocol_errors;
  endfunction

  task automatic finish_test(input string name, input logic in_budget = 1'b1);
    $display("  cycles per block %0d to %0d", test_shortest, test_longest);
    if (in_budget && test_longest > budget_longest) begin
      budget_longest = test_longest;
    end
    test_longest = 0;
    test_shortest = 1000000;
    if (protocol_errors() != 0) begin
      error("memory protocol broken");
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic set_grants(input int pc_percent, input int ps1_percent, input int ob_percent);
    bank[0].pc.grant_percent = pc_percent;
    bank[1].pc.grant_percent = pc_percent;
    bank[2].pc.grant_percent = pc_percent;
    bank[3].pc.grant_percent = pc_percent;
    bank[4].pc.grant_percent = pc_percent;
    bank[5].pc.grant_percent = pc_percent;
    ps1.grant_percent = ps1_percent;
    ob0.grant_percent = ob_percent;
    ob1.grant_percent = ob_percent;
  endtask

  // Word access to the coefficient banks
  function automatic logic [31:0] pc_read(input int j, input int address);
    case (j)
      0: return bank[0].pc.words[address];
      1: return bank[1].pc.words[address];
      2: return bank[2].pc.words[address];
      3: return bank[3].pc.words[address];
      4: return bank[4].pc.words[address];
      default: return bank[5].pc.words[address];
    endcase
  endfunction

  task automatic pc_write(input int j, input int address, input logic [31:0] value);
    case (j)
      0: bank[0].pc.words[address] = value;
      1: bank[1].pc.words[address] = value;
      2: bank[2].pc.words[address] = value;
      3: bank[3].pc.words[address] = value;
      4: bank[4].pc.words[address] = value;
      default: bank[5].pc.words[address] = value;
    endcase
  endtask

  // Fill every memory with noise
  task automatic fill_noise();
    for (int a = 0; a < 512; a++) begin
      for (int j = 0; j < 6; j++) begin
        pc_write(j, a, $urandom());
      end
      ps1.words[a] = $urandom();
      ob0.words[a] = $urandom();
      ob1.words[a] = $urandom();
    end
  endtask

  // Load one line's coefficients, history and committed block
  task automatic place_line(input int block_line, input coef_g_t g, input history_t history, input block_t y);
    for (int j = 0; j < 6; j++) begin
      for (int w = 0; w < 8; w++) begin
        pc_write(j, 8 * block_line + w, pc_word(g, history, j, w));
      end
    end
    for (int w = 0; w < 6; w++) begin
      ps1.words[8 * block_line + w] = ps1_word(y, w);
    end
  endtask

  // Run one block and compare the outputs and the new history with the model
  task automatic run_block(input int block_line, input logic block_parity, input coef_g_t g,
                           input history_t history, input block_t y);
    pfe_result_t expected;
    logic [31:0] other_before [8];
    logic [31:0] ps1_before [8];
    int cycles;

    place_line(block_line, g, history, y);
    expected = pfe_block(g, history, y);
    for (int w = 0; w < 8; w++) begin
      other_before[w] = block_parity ? ob0.words[8 * block_line + w] : ob1.words[8 * block_line + w];
      ps1_before[w] = ps1.words[8 * block_line + w];
    end

    // Start and time the block
    line = 6'(block_line);
    parity = block_parity;
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    line = 6'($urandom());
    parity = 1'($urandom());
    cycles = 1;
    while (!done && cycles < 5000) begin
      next_cycle();
      cycles++;
    end
    if (!done) begin
      error("no done");
    end
    blocks++;
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cycles < shortest) begin
      shortest = cycles;
    end
    if (cycles > test_longest) begin
      test_longest = cycles;
    end
    if (cycles < test_shortest) begin
      test_shortest = cycles;
    end

    // Compare the output words, the history and what must stay
    for (int w = 0; w < 8; w++) begin
      logic [31:0] value;
      logic [31:0] wanted;
      value = block_parity ? ob1.words[8 * block_line + w] : ob0.words[8 * block_line + w];
      wanted = (w < 6) ? ob_word(expected.z, w) : 32'd0;
      if (value !== wanted) begin
        error($sformatf("output word %0d: %h, expected %h", w, value, wanted));
      end
      value = block_parity ? ob0.words[8 * block_line + w] : ob1.words[8 * block_line + w];
      if (value !== other_before[w]) begin
        error($sformatf("other buffer word %0d changed", w));
      end
      if (ps1.words[8 * block_line + w] !== ps1_before[w]) begin
        error($sformatf("committed block word %0d changed", w));
      end
    end
    for (int j = 0; j < 6; j++) begin
      for (int w = 0; w < 8; w++) begin
        logic [31:0] value;
        logic [31:0] wanted;
        value = pc_read(j, 8 * block_line + w);
        wanted = pc_word(g, expected.history, j, w);
        if (value !== wanted) begin
          error($sformatf("bank %0d word %0d: %h, expected %h", j, w, value, wanted));
        end
      end
    end
    for (int n = 0; n < SYMBOLS; n++) begin
      if (expected.z[n] == 16'sh7fff || expected.z[n] == -16'sh8000) begin
        saturated++;
      end
    end
  endtask

  function automatic sample_t random_sample(input int bits);
    int value;
    value = $urandom_range((1 << bits) - 1) - (1 << (bits - 1));
    return 16'(value);
  endfunction

  task automatic random_block(input int block_line, input logic block_parity, input int g_bits, input int y_bits);
    coef_g_t g;
    history_t history;
    block_t y;
    for (int k = 0; k < G_TAPS; k++) begin
      g[k] = random_sample(g_bits);
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = random_sample(y_bits);
    end
    for (int n = 0; n < SYMBOLS; n++) begin
      y[n] = random_sample(y_bits);
    end
    run_block(block_line, block_parity, g, history, y);
  endtask

  task automatic constant_block(input int block_line, input logic block_parity, input sample_t g_value,
                                input sample_t y_value);
    coef_g_t g;
    history_t history;
    block_t y;
    for (int k = 0; k < G_TAPS; k++) begin
      g[k] = g_value;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = y_value;
    end
    for (int n = 0; n < SYMBOLS; n++) begin
      y[n] = y_value;
    end
    run_block(block_line, block_parity, g, history, y);
  endtask

  initial begin
    fill_noise();
    repeat (4) begin
      next_cycle();
    end
    rst = 1'b0;

    // One tap and one sample pick out the filter's alignment
    $display("test impulse");
    set_grants(100, 100, 100);
    for (int tap = 0; tap < G_TAPS; tap += 7) begin
      coef_g_t g;
      history_t history;
      block_t y;
      for (int k = 0; k < G_TAPS; k++) begin
        g[k] = (k == tap) ? 16'sd16384 : 16'sd0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = 16'(1000 + i);
      end
      for (int n = 0; n < SYMBOLS; n++) begin
        y[n] = 16'(-2000 - n);
      end
      run_block(3, 1'b0, g, history, y);
    end
    finish_test("impulse");

    // Sums that end in exactly half an LSB round up
    $display("test rounding");
    begin
      coef_g_t g;
      history_t history;
      block_t y;
      for (int k = 0; k < G_TAPS; k++) begin
        g[k] = (k == 0 || k == 13) ? 16'sd8192 : 16'sd0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        history[i] = 16'(2 * i);
      end
      for (int n = 0; n < SYMBOLS; n++) begin
        y[n] = 16'(n - 6);
      end
      run_block(4, 1'b1, g, history, y);
    end
    finish_test("rounding");

    // Random data with random grant delays
    $display("test random");
    set_grants(60, 50, 70);
    for (int i = 0; i < 20; i++) begin
      random_block($urandom_range(63), 1'($urandom_range(1)), 14, 16);
    end
    finish_test("random");

    // Full-scale coefficients and samples drive the sums to both limits
    $display("test full_scale");
    constant_block(10, 1'b0, -16'sh8000, -16'sh8000);
    constant_block(11, 1'b1, 16'sh7fff, -16'sh8000);
    constant_block(12, 1'b0, 16'sh7fff, 16'sh7fff);
    constant_block(13, 1'b1, -16'sh8000, 16'sh7fff);
    for (int i = 0; i < 10; i++) begin
      random_block($urandom_range(63), 1'($urandom_range(1)), 16, 16);
    end
    finish_test("full_scale");

    // Consecutive blocks of one line run on the written-back history
    $display("test history_chain");
    for (int i = 0; i < 6; i++) begin
      coef_g_t g;
      history_t history;
      block_t y;
      logic [31:0] words [24];
      for (int q = 0; q < 24; q++) begin
        words[q] = pc_read(q / 4, 8 * 20 + 4 + q % 4);
      end
      history = history_from_words(words);
      for (int q = 0; q < 24; q++) begin
        words[q] = pc_read(q / 4, 8 * 20 + q % 4);
      end
      g = g_from_words(words);
      if (i == 0) begin
        for (int k = 0; k < G_TAPS; k++) begin
          g[k] = random_sample(15);
        end
      end
      for (int n = 0; n < SYMBOLS; n++) begin
        y[n] = random_sample(16);
      end
      run_block(20, 1'(i % 2), g, history, y);
    end
    finish_test("history_chain");

    // Slow grants everywhere
    $display("test slow_grants");
    set_grants(20, 20, 10);
    for (int i = 0; i < 4; i++) begin
      random_block($urandom_range(63), 1'($urandom_range(1)), 16, 16);
    end
    set_grants(60, 50, 70);
    finish_test("slow_grants", 1'b0);

    // Reset in the middle of a block, then a block in the first cycle after it
    $display("test reset");
    line = 6'd30;
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    repeat (300) begin
      next_cycle();
    end
    rst = 1'b1;
    repeat (3) begin
      next_cycle();
    end
    rst = 1'b0;
    random_block(31, 1'b1, 16, 16);
    finish_test("reset");

    $display("prefilter: %0d blocks, %0d saturated samples, cycles per block %0d to %0d", blocks, saturated,
             shortest, longest);
    $display("prefilter: longest block %0d cycles at 50 to 100 percent grants", budget_longest);
    if (budget_longest > 700) begin
      $display("ERROR: a block went over the 700-cycle budget");
      failed++;
    end
    if (pulse_errors == 0 && pulse_checks > 0) begin
      $display("PASS gated clocks: %0d checks of the pulses against the enables", pulse_checks);
      passed++;
    end else begin
      $display("FAIL gated clocks: %0d errors in %0d checks", pulse_errors, pulse_checks);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
