// Mapper unit testbench
module tb_map;
  import ppe_model_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [5:0]   line = '0;
  logic         slot = 1'b0;
  logic [6:0]   k_bits = '0;
  logic         wr_bank = 1'b0;
  logic         done;
  logic         cfg_err;
  logic         ib_req;
  logic [8:0]   ib_addr;
  logic         ib_gnt;
  logic         ib_rvalid;
  logic [31:0]  ib_rdata;
  logic         cm_req;
  logic [7:0]   cm_addr;
  logic         cm_gnt;
  logic         cm_rvalid;
  logic [31:0]  cm_rdata;
  logic         rd_bank = 1'b0;
  logic [3:0]   rd_sym = '0;
  logic [63:0]  rd_levels;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int blocks = 0;
  int error_blocks = 0;
  int longest = 0;
  longint total_cycles = 0;
  logic [63:0] bank_copy [2][SYMBOLS];
  logic        bank_known [2];

  always #5 clk = ~clk;

  ppe_map dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .start     (start),
    .line      (line),
    .slot      (slot),
    .k_bits    (k_bits),
    .wr_bank   (wr_bank),
    .done      (done),
    .cfg_err   (cfg_err),
    .ib_req    (ib_req),
    .ib_addr   (ib_addr),
    .ib_gnt    (ib_gnt),
    .ib_rvalid (ib_rvalid),
    .ib_rdata  (ib_rdata),
    .cm_req    (cm_req),
    .cm_addr   (cm_addr),
    .cm_gnt    (cm_gnt),
    .cm_rvalid (cm_rvalid),
    .cm_rdata  (cm_rdata),
    .rd_bank   (rd_bank),
    .rd_sym    (rd_sym),
    .rd_levels (rd_levels)
  );

  datapath_memory ib (
    .clk    (clk),
    .rst    (rst),
    .req    (ib_req),
    .we     (1'b0),
    .addr   (ib_addr),
    .wdata  ('0),
    .gnt    (ib_gnt),
    .rvalid (ib_rvalid),
    .rdata  (ib_rdata)
  );

  datapath_memory #(.ADDR_BITS(8)) cm (
    .clk    (clk),
    .rst    (rst),
    .req    (cm_req),
    .we     (1'b0),
    .addr   (cm_addr),
    .wdata  ('0),
    .gnt    (cm_gnt),
    .rvalid (cm_rvalid),
    .rdata  (cm_rdata)
  );

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic finish_test(input string name);
    if (ib.protocol_errors != 0 || cm.protocol_errors != 0) begin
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

  // Run one block through the mapper and compare it with the model
  task automatic run_block(input int block_line, input int block_slot, input logic [127:0] mask,
                           input logic [6:0] k, input logic [89:0] data, input logic bank,
                           input int expect_error = -1);
    map_result_t expected;
    int cycles;
    logic [31:0] words [3];

    // Place the mask and the data words
    for (int i = 0; i < 4; i++) begin
      cm.words[4 * block_line + i] = mask_word(mask, i);
    end
    for (int i = 0; i < 3; i++) begin
      words[i] = {2'(i), data[30 * i +: 30]};
      ib.words[8 * block_line + 4 * block_slot + i] = words[i];
    end
    expected = map_block(mask, k, data_bits(words[0], words[1], words[2]));
    if (expect_error >= 0 && expected.cfg_err !== 1'(expect_error)) begin
      error($sformatf("case meant to give cfg_err %b, model gives %b", expect_error, expected.cfg_err));
    end

    // Start and time the block
    line = 6'(block_line);
    slot = 1'(block_slot);
    k_bits = k;
    wr_bank = bank;
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    line = 6'($urandom());
    slot = 1'($urandom());
    k_bits = 7'($urandom());
    wr_bank = ~bank;
    cycles = 1;
    while (!done && cycles < 5000) begin
      next_cycle();
      cycles++;
    end
    if (!done) begin
      error("no done");
    end

    // Check that the last symbol is stored by the edge that raises done
    if (done && !expected.cfg_err) begin
      rd_bank = bank;
      rd_sym = 4'(SYMBOLS - 1);
      #1;
      if (rd_levels !== {expected.cand[SYMBOLS-1][3], expected.cand[SYMBOLS-1][2], expected.cand[SYMBOLS-1][1],
                         expected.cand[SYMBOLS-1][0]}) begin
        error($sformatf("bank %0d symbol %0d not stored at done", bank, SYMBOLS - 1));
      end
    end
    blocks++;
    total_cycles += cycles;
    if (cycles > longest) begin
      longest = cycles;
    end
    if (cfg_err !== expected.cfg_err) begin
      error($sformatf("cfg_err %b, model %b (levels %0d, k %0d)", cfg_err, expected.cfg_err, expected.levels, k));
    end
    next_cycle();
    if (done) begin
      error("done longer than one cycle");
    end

    // Read back both banks
    if (!expected.cfg_err) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        logic [63:0] value;
        value = {expected.cand[n][3], expected.cand[n][2], expected.cand[n][1], expected.cand[n][0]};
        bank_copy[bank][n] = value;
      end
      bank_known[bank] = 1'b1;
    end else begin
      error_blocks++;
      bank_known[bank] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_known[b]) begin
        for (int n = 0; n < SYMBOLS; n++) begin
          rd_bank = 1'(b);
          rd_sym = 4'(n);
          #1;
          if (rd_levels !== bank_copy[b][n]) begin
            error($sformatf("bank %0d symbol %0d: %h, expected %h (digit %0d, levels %0d)", b, n, rd_levels,
                            bank_copy[b][n], expected.digits[n], expected.levels));
          end
        end
      end
    end
  endtask

  // Make a mask with a given number of levels, never code 0
  function automatic logic [127:0] random_mask(input int levels);
    logic [127:0] mask;
    mask = '0;
    while ($countones(mask) < levels) begin
      mask[$urandom_range(127, 1)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [89:0] random_data();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    logic [127:0] mask;
    logic [89:0] data;
    bank_known[0] = 1'b0;
    bank_known[1] = 1'b0;
    repeat (4) begin
      next_cycle();
    end
    rst = 1'b0;
    ib.grant_percent = 50;
    cm.grant_percent = 70;

    // M = 64 needs all 128 codes, so code 0 makes it a configuration error
    $display("test k72_m64");
    run_block(1, 0, '1, 7'd72, random_data(), 1'b0, 1);
    finish_test("k72_m64");

    // K = 72 with M = 63, below and above 63^12
    $display("test k72_m63");
    mask = '1;
    mask[0] = 1'b0;
    data = random_data();
    data[71:66] = '0;
    run_block(2, 1, mask, 7'd72, data, 1'b0, 0);
    data[71:69] = '1;
    run_block(2, 1, mask, 7'd72, data, 1'b1, 1);
    data = '1;
    data[71] = 1'b0;
    run_block(3, 0, mask, 7'd72, data, 1'b1, 0);
    finish_test("k72_m63");

    // The largest legal K at M = 4 is 24
    $display("test k24_m4");
    mask = random_mask(8);
    run_block(4, 0, mask, 7'd24, '1, 1'b1, 0);
    run_block(4, 1, mask, 7'd24, random_data(), 1'b0, 0);
    data = random_data();
    data[24] = 1'b1;
    run_block(4, 1, mask, 7'd25, data, 1'b0, 1);
    data[24] = 1'b0;
    run_block(4, 1, mask, 7'd25, data, 1'b1, 0);
    finish_test("k24_m4");

    // K over 72
    $display("test k_over");
    mask = random_mask(40);
    run_block(5, 0, mask, 7'd73, '0, 1'b0, 1);
    run_block(5, 0, mask, 7'd127, random_data(), 1'b0, 1);
    finish_test("k_over");

    // Empty and small masks
    $display("test small_masks");
    run_block(6, 0, '0, 7'd0, '0, 1'b0, 1);
    run_block(6, 0, random_mask(7), 7'd10, random_data(), 1'b0, 1);
    run_block(6, 1, random_mask(9), 7'd20, random_data(), 1'b1, 0);
    finish_test("small_masks");

    // Mask bit 0 set
    $display("test mask_bit0");
    mask = random_mask(30);
    mask[0] = 1'b1;
    run_block(7, 0, mask, 7'd30, random_data(), 1'b0, 1);
    finish_test("mask_bit0");

    // A non-zero 12th quotient
    $display("test quotient");
    mask = random_mask(10);
    run_block(8, 0, mask, 7'd40, '1, 1'b0, 1);
    run_block(8, 0, random_mask(126), 7'd72, '1, 1'b1, 1);
    finish_test("quotient");

    // K = 0 and the highest codes
    $display("test edges");
    run_block(9, 0, random_mask(50), 7'd0, random_data(), 1'b0, 0);
    mask = '0;
    mask[127:120] = '1;
    run_block(9, 1, mask, 7'd24, random_data(), 1'b1, 0);
    mask = '0;
    mask[8:1] = '1;
    run_block(10, 1, mask, 7'd24, '1, 1'b0, 0);
    finish_test("edges");

    // Random masks, K and data, with the K rule mostly kept
    $display("test random");
    for (int i = 0; i < 300; i++) begin
      int levels;
      int k;
      int half;
      levels = $urandom_range(127, 6);
      half = levels / 2;
      k = 0;
      while (k < 72 && (1.0 * (k + 1)) <= 12.0 * $ln(1.0 * half) / $ln(2.0)) begin
        k++;
      end
      if ($urandom_range(9) == 0) begin
        k = k + $urandom_range(3);
      end
      run_block($urandom_range(63), $urandom_range(1), random_mask(levels), 7'(k), random_data(),
                1'($urandom_range(1)));
    end
    finish_test("random");

    // Reset in the middle of a block, then a block in the first cycle after it
    $display("test reset");
    line = 6'd12;
    start = 1'b1;
    bank_known[wr_bank] = 1'b0;
    next_cycle();
    start = 1'b0;
    repeat (200) begin
      next_cycle();
    end
    rst = 1'b1;
    repeat (3) begin
      next_cycle();
    end
    rst = 1'b0;

    // Check the divider counters directly, since the next block's preparation hides their reset
    if (dut.step !== '0 || dut.symbol !== '0 || dut.dividing !== 1'b0) begin
      error("divider counters not cleared by the reset");
    end
    run_block(12, 0, random_mask(64), 7'd60, random_data(), 1'b1, 0);
    finish_test("reset");

    $display("mapper: %0d blocks (%0d with cfg_err), longest %0d cycles, mean %0d cycles", blocks, error_blocks,
             longest, int'(total_cycles / blocks));
    if (longest > 1200) begin
      $display("ERROR: longest block over the 1,200-cycle budget");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
