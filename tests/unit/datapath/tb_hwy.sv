// Highway unit testbench
module tb_hwy;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         hw_req = 1'b0;
  logic [5:0]   hw_slot = '0;
  logic [15:0]  hw_sample;
  logic         hw_valid;
  logic         ob0_req;
  logic [8:0]   ob0_addr;
  logic [31:0]  ob0_rdata;
  logic         ob1_req;
  logic [8:0]   ob1_addr;
  logic [31:0]  ob1_rdata;
  logic         set_full = 1'b0;
  logic [5:0]   set_line = '0;
  logic         set_buf = 1'b0;
  logic         line_clear = 1'b0;
  logic [5:0]   line_clear_id = '0;
  logic [63:0]  line_active = '1;
  logic [127:0] full;
  logic         underrun_set;
  logic [5:0]   underrun_line;
  logic         ob0_gnt;
  logic         ob1_gnt;
  logic         ob0_rvalid;
  logic         ob1_rvalid;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;
  int responses = 0;
  int underruns = 0;
  int max_latency = 0;

  always #5 clk = ~clk;

  ppe_hwy dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .hw_req        (hw_req),
    .hw_slot       (hw_slot),
    .hw_sample     (hw_sample),
    .hw_valid      (hw_valid),
    .ob0_req       (ob0_req),
    .ob0_addr      (ob0_addr),
    .ob0_rdata     (ob0_rdata),
    .ob1_req       (ob1_req),
    .ob1_addr      (ob1_addr),
    .ob1_rdata     (ob1_rdata),
    .set_full      (set_full),
    .set_line      (set_line),
    .set_buf       (set_buf),
    .line_clear    (line_clear),
    .line_clear_id (line_clear_id),
    .line_active   (line_active),
    .full          (full),
    .underrun_set  (underrun_set),
    .underrun_line (underrun_line)
  );

  // Output buffers answer every highway read at their data pins
  datapath_memory #(
    .PINS (1'b1)
  ) ob0 (
    .clk    (clk),
    .rst    (1'b0),
    .req    (ob0_req),
    .we     (1'b0),
    .addr   (ob0_addr),
    .wdata  ('0),
    .gnt    (ob0_gnt),
    .rvalid (ob0_rvalid),
    .rdata  (ob0_rdata)
  );

  datapath_memory #(
    .PINS (1'b1)
  ) ob1 (
    .clk    (clk),
    .rst    (1'b0),
    .req    (ob1_req),
    .we     (1'b0),
    .addr   (ob1_addr),
    .wdata  ('0),
    .gnt    (ob1_gnt),
    .rvalid (ob1_rvalid),
    .rdata  (ob1_rdata)
  );

  // Reference state after the last edge
  logic         model_parity [64];
  int           model_index [64];
  logic [127:0] model_full;
  logic [63:0]  model_armed;
  logic         pending_req = 1'b0;
  logic [5:0]   pending_slot = '0;
  int           pending_drive = 0;
  logic         expect_valid [int];
  logic [15:0]  expect_sample [int];
  int           expect_drive [int];
  logic         expect_underrun [int];
  logic [5:0]   expect_underrun_line [int];
  int           drive_cycle = 0;

  function automatic logic [15:0] buffer_sample(input logic buffer, input int slot, input int index);
    logic [31:0] word;
    if (buffer) begin
      word = ob1.words[8 * slot + index / 2];
    end else begin
      word = ob0.words[8 * slot + index / 2];
    end
    return (index % 2) ? word[31:16] : word[15:0];
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Step the model at every edge and compare the outputs of the previous edge
  always @(posedge clk) begin
    logic valid_seen;
    logic [15:0] sample_seen;
    int previous;
    previous = cycle - 1;

    // Compare what the last edge launched
    valid_seen = expect_valid.exists(previous) ? expect_valid[previous] : 1'b0;
    sample_seen = expect_sample.exists(previous) ? expect_sample[previous] : 16'd0;
    if (hw_valid !== valid_seen || hw_sample !== sample_seen) begin
      error($sformatf("highway answered valid %b sample %h, expected %b %h", hw_valid, hw_sample,
                      valid_seen, sample_seen));
    end
    if (hw_valid && valid_seen) begin
      responses++;
      if (previous - expect_drive[previous] > max_latency) begin
        max_latency = previous - expect_drive[previous];
      end
    end
    if (underrun_set !== (expect_underrun.exists(previous) ? expect_underrun[previous] : 1'b0)) begin
      error($sformatf("underrun pulse %b unexpected", underrun_set));
    end else if (underrun_set && underrun_line !== expect_underrun_line[previous]) begin
      error($sformatf("underrun line %0d, expected %0d", underrun_line, expect_underrun_line[previous]));
    end
    if (underrun_set) begin
      underruns++;
    end
    if (full !== model_full) begin
      error($sformatf("full bits %h, expected %h", full, model_full));
    end

    if (rst) begin
      // Reset clears the pipeline and every pointer
      expect_valid[cycle] = 1'b0;
      expect_valid[cycle + 1] = 1'b0;
      expect_valid[cycle + 2] = 1'b0;
      expect_sample[cycle] = '0;
      expect_sample[cycle + 1] = '0;
      expect_sample[cycle + 2] = '0;
      expect_underrun[cycle] = 1'b0;
      model_full = '0;
      model_armed = '0;
      for (int l = 0; l < 64; l++) begin
        model_parity[l] = 1'b0;
        model_index[l] = 0;
      end
      pending_req = 1'b0;
    end else begin
      // Look up the request sampled at the last edge
      logic hit;
      logic buffer;
      int slot;
      int index;
      slot = int'(pending_slot);
      buffer = model_parity[slot];
      index = model_index[slot];
      hit = pending_req & model_full[2 * slot + int'(buffer)];
      if (pending_req) begin
        expect_valid[cycle + 2] = hit;
        expect_sample[cycle + 2] = hit ? buffer_sample(buffer, slot, index) : 16'd0;
        expect_drive[cycle + 2] = pending_drive;
      end
      expect_underrun[cycle] = pending_req & ~hit & model_armed[slot];
      expect_underrun_line[cycle] = pending_slot;

      // Arm a line when a block becomes playable while it is active
      for (int l = 0; l < 64; l++) begin
        if (!line_active[l]) begin
          model_armed[l] = 1'b0;
        end else if (set_full && int'(set_line) == l) begin
          model_armed[l] = 1'b1;
        end
      end

      // Update pointers, then full bits, then clears
      if (hit) begin
        if (index == 11) begin
          model_index[slot] = 0;
          model_parity[slot] = ~buffer;
          model_full[2 * slot + int'(buffer)] = 1'b0;
        end else begin
          model_index[slot] = index + 1;
        end
      end
      if (set_full) begin
        model_full[2 * int'(set_line) + int'(set_buf)] = 1'b1;
      end
      if (line_clear) begin
        model_full[2 * int'(line_clear_id)] = 1'b0;
        model_full[2 * int'(line_clear_id) + 1] = 1'b0;
        model_parity[int'(line_clear_id)] = 1'b0;
        model_index[int'(line_clear_id)] = 0;
      end
      pending_req = hw_req;
      pending_slot = hw_slot;
      pending_drive = drive_cycle;
    end
    cycle++;
  end

  // Drive inputs just after an edge, as a port register would
  task automatic next_cycle();
    @(posedge clk);
    #1;
    drive_cycle = cycle - 1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      hw_req <= 1'b0;
      set_full <= 1'b0;
      line_clear <= 1'b0;
    end
  endtask

  task automatic request(input int slot);
    next_cycle();
    hw_req <= 1'b1;
    hw_slot <= 6'(slot);
    set_full <= 1'b0;
    line_clear <= 1'b0;
  endtask

  task automatic mark_full(input int line, input int buffer);
    next_cycle();
    hw_req <= 1'b0;
    set_full <= 1'b1;
    set_line <= 6'(line);
    set_buf <= 1'(buffer);
    line_clear <= 1'b0;
  endtask

  task automatic clear_line(input int line);
    next_cycle();
    hw_req <= 1'b0;
    set_full <= 1'b0;
    line_clear <= 1'b1;
    line_clear_id <= 6'(line);
  endtask

  task automatic fill_buffers();
    for (int a = 0; a < 512; a++) begin
      ob0.words[a] = $urandom();
      ob1.words[a] = $urandom();
    end
  endtask

  task automatic finish_test(input string name);
    idle(6);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // Measure one request from the driving edge to the answer
  task automatic measure_latency(input int slot, output int latency);
    int start;
    request(slot);
    start = cycle - 1;
    next_cycle();
    hw_req <= 1'b0;
    while (!hw_valid && cycle < start + 10) begin
      @(posedge clk);
      #1;
    end
    latency = cycle - 1 - start;
  endtask

  initial begin
    int latency;
    fill_buffers();

    // Requests during reset get no answer
    $display("test reset_quiet");
    repeat (3) begin
      request(1);
    end
    mark_full(1, 0);
    request(1);
    next_cycle();
    rst <= 1'b0;
    hw_req <= 1'b1;
    hw_slot <= 6'd1;
    set_full <= 1'b0;
    finish_test("reset_quiet");

    // An empty buffer answers zero, and a line that has played no block raises no flag
    $display("test empty_buffer");
    request(5);
    request(5);
    request(63);
    finish_test("empty_buffer");

    // Latency from the driving edge to the answer
    $display("test latency");
    mark_full(7, 0);
    idle(2);
    measure_latency(7, latency);
    $display("  latency %0d cycles", latency);
    if (latency != 4) begin
      error($sformatf("latency %0d cycles, expected 4", latency));
    end
    finish_test("latency");

    // Twelve back-to-back reads wrap the pointer and free the buffer
    $display("test wrap_back_to_back");
    mark_full(3, 0);
    mark_full(3, 1);
    for (int i = 0; i < 24; i++) begin
      request(3);
    end
    request(3);
    finish_test("wrap_back_to_back");

    // After a wrap the next buffer answers, then the first again
    $display("test parity_toggle");
    mark_full(9, 0);
    repeat (12) begin
      request(9);
    end
    request(9);
    mark_full(9, 1);
    repeat (6) begin
      request(9);
      idle(1);
    end
    mark_full(9, 0);
    repeat (6) begin
      request(9);
    end
    repeat (12) begin
      request(9);
    end
    finish_test("parity_toggle");

    // Interleaved lines back to back
    $display("test interleaved");
    mark_full(20, 0);
    mark_full(21, 0);
    for (int i = 0; i < 24; i++) begin
      request(20 + (i % 2));
    end
    finish_test("interleaved");

    // A line clear resets the pointer and both full bits
    $display("test line_clear");
    mark_full(30, 0);
    mark_full(30, 1);
    repeat (5) begin
      request(30);
    end
    clear_line(30);
    request(30);
    mark_full(30, 0);
    request(30);
    request(30);
    finish_test("line_clear");

    // Clear and set in the cycle of a wrapping read
    $display("test same_cycle");
    mark_full(40, 0);
    repeat (11) begin
      request(40);
    end
    next_cycle();
    hw_req <= 1'b1;
    hw_slot <= 6'd40;
    set_full <= 1'b1;
    set_line <= 6'd40;
    set_buf <= 1'b1;
    next_cycle();
    hw_req <= 1'b1;
    set_full <= 1'b0;
    line_clear <= 1'b1;
    line_clear_id <= 6'd40;
    request(40);
    mark_full(41, 0);
    repeat (12) begin
      request(41);
    end
    next_cycle();
    hw_req <= 1'b1;
    hw_slot <= 6'd41;
    set_full <= 1'b1;
    set_line <= 6'd41;
    set_buf <= 1'b0;
    repeat (13) begin
      request(41);
    end
    finish_test("same_cycle");

    // Only a line armed by a block filled while it is active flags an empty buffer
    $display("test arming");
    request(50);
    mark_full(50, 0);
    repeat (13) begin
      request(50);
    end
    next_cycle();
    hw_req <= 1'b1;
    line_active[50] <= 1'b0;
    request(50);
    line_active[51] <= 1'b0;
    mark_full(51, 0);
    repeat (13) begin
      request(51);
    end
    next_cycle();
    hw_req <= 1'b0;
    line_active[50] <= 1'b1;
    line_active[51] <= 1'b1;
    request(50);
    request(51);
    mark_full(50, 1);
    idle(1);
    line_active[50] <= 1'b0;
    idle(1);
    line_active[50] <= 1'b1;
    repeat (13) begin
      request(50);
    end
    finish_test("arming");

    // Each line's block arms that line and no other. The other lines are active, unarmed and
    // empty, and each is asked once after the fill.
    $display("test arming_every_line");
    next_cycle();
    hw_req <= 1'b0;
    line_active <= '0;
    next_cycle();
    line_active <= '1;
    for (int l = 0; l < 64; l++) begin
      clear_line(l);
    end
    for (int l = 0; l < 64; l++) begin
      mark_full(l, 0);
      for (int other = 0; other < 64; other++) begin
        if (other != l) begin
          request(other);
        end
      end
      repeat (13) begin
        request(l);
      end
      clear_line(l);
      next_cycle();
      line_clear <= 1'b0;
      line_active[l] <= 1'b0;
      next_cycle();
      line_active[l] <= 1'b1;
    end
    finish_test("arming_every_line");

    // A reset with no request in flight clears the pointers and the full bits
    $display("test reset_idle");
    mark_full(50, 0);
    mark_full(50, 1);
    repeat (14) begin
      request(50);
    end
    idle(4);
    rst <= 1'b1;
    idle(2);
    rst <= 1'b0;
    idle(2);
    mark_full(50, 0);
    repeat (3) begin
      request(50);
    end
    finish_test("reset_idle");

    // Random traffic with clears, fills, line activity and a reset in mid traffic
    $display("test random");
    for (int i = 0; i < 20000; i++) begin
      int choice;
      int line;
      choice = $urandom_range(99);
      line = $urandom_range(7) * 9;
      next_cycle();
      hw_req <= (choice < 60);
      hw_slot <= 6'(line);
      set_full <= 1'b0;
      line_clear <= 1'b0;
      if (choice >= 60 && choice < 80) begin
        // Fill only an empty buffer, as the scheduler does
        int buffer;
        buffer = $urandom_range(1);
        if (!model_full[2 * line + buffer]) begin
          set_full <= 1'b1;
          set_line <= 6'(line);
          set_buf <= 1'(buffer);
        end
      end
      if (choice == 99) begin
        line_clear <= 1'b1;
        line_clear_id <= 6'(line);
      end
      if (choice == 98) begin
        line_active[line] <= ~line_active[line];
      end
      if (i == 10000) begin
        rst <= 1'b1;
      end
      if (i == 10003) begin
        rst <= 1'b0;
      end
    end
    finish_test("random");

    $display("highway: %0d answers, %0d underruns, longest latency %0d cycles", responses, underruns,
             max_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
