// Input unit testbench
module tb_din;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         din_valid = 1'b0;
  logic         din_ready;
  logic [31:0]  din_data = '0;
  logic [5:0]   din_tag = '0;
  logic [63:0]  line_active = '1;
  logic         line_clear = 1'b0;
  logic [5:0]   line_clear_id = '0;
  logic         slot_free = 1'b0;
  logic [5:0]   free_line = '0;
  logic         free_slot = 1'b0;
  logic [127:0] in_full;
  logic         ib_req;
  logic         ib_we;
  logic [8:0]   ib_addr;
  logic [31:0]  ib_wdata;
  logic         ib_gnt;
  logic         ib_rvalid;
  logic [31:0]  ib_rdata;
  logic         overrun_set;
  logic [5:0]   overrun_line;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int written = 0;
  int overruns = 0;
  int stalls = 0;

  always #5 clk = ~clk;

  ppe_din dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_tag       (din_tag),
    .line_active   (line_active),
    .line_clear    (line_clear),
    .line_clear_id (line_clear_id),
    .slot_free     (slot_free),
    .free_line     (free_line),
    .free_slot     (free_slot),
    .in_full       (in_full),
    .ib_req        (ib_req),
    .ib_we         (ib_we),
    .ib_addr       (ib_addr),
    .ib_wdata      (ib_wdata),
    .ib_gnt        (ib_gnt),
    .overrun_set   (overrun_set),
    .overrun_line  (overrun_line)
  );

  datapath_memory ib (
    .clk    (clk),
    .rst    (rst),
    .req    (ib_req),
    .we     (ib_we),
    .addr   (ib_addr),
    .wdata  (ib_wdata),
    .gnt    (ib_gnt),
    .rvalid (ib_rvalid),
    .rdata  (ib_rdata)
  );

  // Reference framing state after the last edge
  typedef struct {
    logic [31:0] data;
    logic [5:0]  tag;
  } word_t;

  typedef struct {
    logic [8:0]  addr;
    logic [31:0] data;
  } write_t;

  word_t        model_fifo [$];
  write_t       model_writes [$];
  int           model_expected [64];
  logic         model_slot [64];
  logic [127:0] model_full;
  logic         expect_overrun [int];
  logic [5:0]   expect_overrun_line [int];
  logic         reset_edge = 1'b1;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Apply the input table to one word; give whether it is written and flagged
  task automatic frame_word(input word_t word, output logic write, output logic flag);
    int line;
    int index;
    logic slot;
    line = int'(word.tag);
    index = int'(word.data[31:30]);
    slot = model_slot[line];
    write = 1'b0;
    flag = 1'b0;
    if (!line_active[line]) begin
      flag = 1'b1;
    end else if (index == 0) begin
      if (model_full[2 * line + int'(slot)]) begin
        flag = 1'b1;
      end else begin
        write = 1'b1;
        flag = (model_expected[line] != 0);
        model_expected[line] = 1;
      end
    end else if (index == model_expected[line]) begin
      write = 1'b1;
      if (index == 2) begin
        model_expected[line] = 0;
        model_full[2 * line + int'(slot)] = 1'b1;
        model_slot[line] = ~slot;
      end else begin
        model_expected[line] = 2;
      end
    end else begin
      flag = 1'b1;
      model_expected[line] = 0;
    end
    // Index 3 ends a call, so its word is dropped without a flag
    if (index == 3) begin
      flag = 1'b0;
    end
    if (write) begin
      write_t entry;
      entry.addr = {word.tag, slot, word.data[31:30]};
      entry.data = word.data;
      model_writes.push_back(entry);
    end
  endtask

  // Step the model at every edge and compare what the last edge produced
  always @(posedge clk) begin
    logic flag_seen;
    flag_seen = expect_overrun.exists(cycle - 1) ? expect_overrun[cycle - 1] : 1'b0;

    // Compare the registered outputs
    if (overrun_set !== flag_seen) begin
      error($sformatf("overrun pulse %b, expected %b", overrun_set, flag_seen));
    end else if (overrun_set && overrun_line !== expect_overrun_line[cycle - 1]) begin
      error($sformatf("overrun line %0d, expected %0d", overrun_line, expect_overrun_line[cycle - 1]));
    end
    if (overrun_set) begin
      overruns++;
    end
    if (in_full !== model_full) begin
      error($sformatf("full bits %h, expected %h", in_full, model_full));
    end
    if (din_ready !== (!rst && !reset_edge && model_fifo.size() < 4)) begin
      error($sformatf("din_ready %b with %0d words held", din_ready, model_fifo.size()));
    end
    if (din_valid && !din_ready) begin
      stalls++;
    end

    // Check each granted write in order
    if (ib_req && ib_gnt) begin
      if (!ib_we) begin
        error("input buffer read");
      end else if (model_writes.size() == 0) begin
        error($sformatf("unexpected write %h to %0d", ib_wdata, ib_addr));
      end else begin
        write_t entry;
        entry = model_writes.pop_front();
        if (entry.addr !== ib_addr || entry.data !== ib_wdata) begin
          error($sformatf("write %h to %0d, expected %h to %0d", ib_wdata, ib_addr, entry.data, entry.addr));
        end
        written++;
      end
    end

    if (rst) begin
      model_fifo = {};
      model_writes = {};
      model_full = '0;
      for (int l = 0; l < 64; l++) begin
        model_expected[l] = 0;
        model_slot[l] = 1'b0;
      end
      expect_overrun[cycle] = 1'b0;
    end else begin
      // Decide the head word in the cycle that the unit takes it
      expect_overrun[cycle] = 1'b0;
      if (dut.pop) begin
        word_t word;
        logic write;
        logic flag;
        if (model_fifo.size() == 0) begin
          error("unit took a word from an empty FIFO");
        end else begin
          word = model_fifo.pop_front();
          if (!(line_clear && line_clear_id == word.tag)) begin
            frame_word(word, write, flag);
            expect_overrun[cycle] = flag;
            expect_overrun_line[cycle] = word.tag;
          end
        end
      end

      // Apply frees, then clears
      if (slot_free) begin
        model_full[2 * int'(free_line) + int'(free_slot)] = 1'b0;
      end
      if (line_clear) begin
        model_full[2 * int'(line_clear_id)] = 1'b0;
        model_full[2 * int'(line_clear_id) + 1] = 1'b0;
        model_expected[int'(line_clear_id)] = 0;
        model_slot[int'(line_clear_id)] = 1'b0;
      end

      // Keep every accepted word
      if (din_valid && din_ready) begin
        word_t word;
        word.data = din_data;
        word.tag = din_tag;
        model_fifo.push_back(word);
        accepted++;
      end
    end
    reset_edge = rst;
    cycle++;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Offer one word and hold it until it is taken
  task automatic send(input int line, input int index, input logic [29:0] bits = 30'($urandom()));
    din_valid = 1'b1;
    din_tag = 6'(line);
    din_data = {2'(index), bits};
    do begin
      @(posedge clk);
    end while (!din_ready);
    #1;
    din_valid = 1'b0;
  endtask

  task automatic send_block(input int line);
    send(line, 0);
    send(line, 1);
    send(line, 2);
  endtask

  task automatic settle();
    repeat (12) begin
      next_cycle();
    end
  endtask

  task automatic finish_test(input string name);
    settle();
    if (model_writes.size() != 0) begin
      error($sformatf("%0d writes never made", model_writes.size()));
    end
    if (ib.protocol_errors != 0) begin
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

  task automatic pulse_free(input int line, input int slot);
    slot_free = 1'b1;
    free_line = 6'(line);
    free_slot = 1'(slot);
    next_cycle();
    slot_free = 1'b0;
  endtask

  task automatic pulse_clear(input int line);
    line_clear = 1'b1;
    line_clear_id = 6'(line);
    next_cycle();
    line_clear = 1'b0;
  endtask

  task automatic expect_full(input int line, input int slot, input logic value);
    if (in_full[2 * line + slot] !== value) begin
      error($sformatf("line %0d slot %0d full %b, expected %b", line, slot, in_full[2 * line + slot], value));
    end
  endtask

  initial begin
    // Reset offers no room
    $display("test reset");
    din_valid = 1'b1;
    din_tag = 6'd1;
    din_data = 32'h0000_0001;
    repeat (4) begin
      next_cycle();
    end
    rst = 1'b0;
    send(1, 0);
    settle();
    if (ib.words[8 * 1 + 0] !== din_data) begin
      error("first word after reset not written");
    end
    finish_test("reset");

    // Row 1: a word for a line that is not active
    $display("test inactive_line");
    line_active[4] = 1'b0;
    send(4, 0);
    send(4, 1);
    settle();
    line_active[4] = 1'b1;
    finish_test("inactive_line");

    // Row 2: index 0 opens a block in the write slot
    $display("test index0_start");
    send(2, 0, 30'h1234567);
    settle();
    if (ib.words[8 * 2 + 0] !== {2'd0, 30'h1234567}) begin
      error("index 0 not written at 8l");
    end
    finish_test("index0_start");

    // Row 2: index 0 over a partial block discards it and flags
    $display("test index0_partial");
    send(2, 1);
    send(2, 0);
    send(2, 1);
    send(2, 2);
    settle();
    expect_full(2, 0, 1'b1);
    finish_test("index0_partial");

    // Row 3: a whole block fills the slot and toggles the write slot
    $display("test block_toggle");
    send_block(2);
    settle();
    expect_full(2, 1, 1'b1);
    finish_test("block_toggle");

    // Row 2: index 0 with the write slot full is dropped
    $display("test index0_slot_full");
    send(2, 0);
    send(2, 1);
    send(2, 2);
    settle();
    finish_test("index0_slot_full");

    // A freed slot takes the next block
    $display("test slot_free");
    pulse_free(2, 0);
    expect_full(2, 0, 1'b0);
    send_block(2);
    settle();
    expect_full(2, 0, 1'b1);
    pulse_free(2, 1);
    pulse_free(2, 0);
    send_block(2);
    settle();
    expect_full(2, 1, 1'b1);
    finish_test("slot_free");

    // Row 4: any other index is dropped and resets the expected index, and index 3 sets no flag
    $display("test other_index");
    send(7, 0);
    send(7, 2);
    send(7, 1);
    send(7, 3);
    send(7, 0);
    send(7, 1);
    send(7, 1);
    send(7, 2);
    send(7, 3);
    settle();
    finish_test("other_index");

    // A clear resets the expected index, the write slot and both full bits
    $display("test line_clear");
    send_block(9);
    send(9, 0);
    settle();
    pulse_clear(9);
    expect_full(9, 0, 1'b0);
    send(9, 1);
    send_block(9);
    settle();
    expect_full(9, 0, 1'b1);
    finish_test("line_clear");

    // A clear in the cycle that the unit takes the word drops it without a flag
    $display("test clear_same_cycle");
    send(11, 0);
    settle();
    din_valid = 1'b1;
    din_tag = 6'd11;
    din_data = {2'd1, 30'h5};
    next_cycle();
    din_valid = 1'b0;
    line_clear = 1'b1;
    line_clear_id = 6'd11;
    if (!dut.pop) begin
      error("word not taken in the expected cycle");
    end
    next_cycle();
    line_clear = 1'b0;
    settle();
    finish_test("clear_same_cycle");

    // Back-pressure: with no grants the FIFO fills and din_ready falls
    $display("test back_pressure");
    ib.grant_percent = 0;
    fork
      begin
        for (int b = 0; b < 4; b++) begin
          send_block(20 + b);
        end
      end
      begin
        repeat (40) begin
          next_cycle();
        end
        if (din_ready) begin
          error("din_ready high with the FIFO full");
        end
        ib.grant_percent = 30;
      end
    join
    ib.grant_percent = 100;
    settle();
    finish_test("back_pressure");

    // A reset with no word moving clears the framing state and the slot flags
    $display("test reset_idle");
    send_block(7);
    send(7, 0);
    settle();
    expect_full(7, 0, 1'b1);
    rst = 1'b1;
    next_cycle();
    next_cycle();
    rst = 1'b0;
    next_cycle();
    expect_full(7, 0, 1'b0);
    send(7, 1);
    send_block(7);
    settle();
    expect_full(7, 0, 1'b1);
    expect_full(7, 1, 1'b0);
    finish_test("reset_idle");

    // Random traffic with frees, clears, inactive lines and a reset
    $display("test random");
    ib.grant_percent = 60;
    fork
      begin
        int position [8];
        for (int i = 0; i < 8; i++) begin
          position[i] = 0;
        end
        for (int i = 0; i < 6000; i++) begin
          int pick;
          int index;
          pick = $urandom_range(7);
          index = position[pick];
          if ($urandom_range(19) == 0) begin
            index = $urandom_range(3);
          end
          position[pick] = (position[pick] + 1) % 3;
          if ($urandom_range(3) == 0) begin
            next_cycle();
          end
          send(pick * 8 + 1, index);
        end
      end
      begin
        for (int i = 0; i < 20000; i++) begin
          int line;
          line = $urandom_range(7) * 8 + 1;
          if ($urandom_range(2) == 0 && in_full[2 * line]) begin
            slot_free = 1'b1;
            free_line = 6'(line);
            free_slot = 1'b0;
          end else if ($urandom_range(2) == 0 && in_full[2 * line + 1]) begin
            slot_free = 1'b1;
            free_line = 6'(line);
            free_slot = 1'b1;
          end else begin
            slot_free = 1'b0;
          end
          line_clear = ($urandom_range(199) == 0);
          line_clear_id = 6'($urandom_range(7) * 8 + 1);
          if ($urandom_range(499) == 0) begin
            line_active[line] = ~line_active[line];
          end
          rst = (i >= 9000 && i < 9003);
          next_cycle();
        end
        slot_free = 1'b0;
        line_clear = 1'b0;
        rst = 1'b0;
      end
    join_any
    disable fork;
    din_valid = 1'b0;
    slot_free = 1'b0;
    line_clear = 1'b0;
    rst = 1'b0;
    ib.grant_percent = 100;
    finish_test("random");

    $display("input: %0d words accepted, %0d written, %0d overruns, %0d stalled cycles", accepted, written,
             overruns, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
