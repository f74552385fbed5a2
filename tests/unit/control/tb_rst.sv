// Core reset controller sequences
module tb_rst;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic host_quiet;
  logic core_rst;
  logic core_hold;
  int passed = 0;
  int failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  ppe_rst u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .host_quiet (host_quiet),
    .core_rst   (core_rst),
    .core_hold  (core_hold)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Count the cycles until the core runs, checking that hold covers reset
  task automatic wait_run(input int limit, output int cycles, output int reset_cycles);
    cycles = 0;
    reset_cycles = 0;
    while ((core_rst || core_hold) && cycles < limit) begin
      check(core_hold || !core_rst, "core_hold is high whenever core_rst is");
      if (core_rst) begin
        reset_cycles++;
      end
      step();
      cycles++;
    end
  endtask

  int cycles;
  int reset_cycles;

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    host_quiet = 1'b1;

    $display("tb_rst: power-up with the reset pin low");
    repeat (8) step();
    check(core_rst === 1'b1 && core_hold === 1'b1, "core held in reset after power-up");
    rst_n = 1'b1;
    wait_run(20, cycles, reset_cycles);
    check(core_rst === 1'b0 && core_hold === 1'b0, "core runs after release");
    check(cycles >= 2 && cycles <= 4, $sformatf("release takes %0d cycles", cycles));
    repeat (5) step();
    check(core_rst == 1'b0 && core_hold == 1'b0, "core keeps running");

    $display("tb_rst: one-edge low pulse");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!core_hold && cycles < 4) begin
      step();
      cycles++;
    end
    check(core_hold == 1'b1, "pulse raises the hold");
    wait_run(30, cycles, reset_cycles);
    check(reset_cycles >= 4, $sformatf("pulse gives %0d reset cycles, at least 4", reset_cycles));
    check(core_rst == 1'b0 && core_hold == 1'b0, "core runs after the pulse");

    $display("tb_rst: long reset");
    rst_n = 1'b0;
    repeat (3) step();
    check(core_hold == 1'b1, "hold raised within three cycles");
    repeat (50) begin
      step();
      check(core_rst == 1'b1 && core_hold == 1'b1, "reset held while the pin is low");
    end
    rst_n = 1'b1;
    wait_run(10, cycles, reset_cycles);
    check(core_rst == 1'b0 && core_hold == 1'b0, "core runs after the long reset");

    $display("tb_rst: host not quiet");
    host_quiet = 1'b0;
    rst_n = 1'b0;
    repeat (20) step();
    check(core_hold == 1'b1 && core_rst == 1'b0, "hold without reset while the host has a request");
    rst_n = 1'b1;
    repeat (10) step();
    check(core_hold == 1'b1 && core_rst == 1'b0, "hold stays after the pin returns high");
    host_quiet = 1'b1;
    step();
    wait_run(20, cycles, reset_cycles);
    check(reset_cycles >= 4, $sformatf("reset of %0d cycles once the host is quiet", reset_cycles));
    check(core_rst == 1'b0 && core_hold == 1'b0, "core runs after the late reset");

    $display("tb_rst: quiet host lost again in hold");
    host_quiet = 1'b0;
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    repeat (6) step();
    check(core_hold == 1'b1 && core_rst == 1'b0, "waits in hold");
    host_quiet = 1'b1;
    wait_run(20, cycles, reset_cycles);
    check(reset_cycles >= 4, "reset follows the quiet host");

    $display("tb_rst: test mode bypass");
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1;
    check(core_rst == 1'b1 && core_hold == 1'b1, "test mode passes the pin straight through");
    rst_n = 1'b1;
    #1;
    check(core_rst == 1'b0 && core_hold == 1'b0, "test mode releases with the pin");
    test_mode = 1'b0;
    repeat (8) step();
    check(core_rst == 1'b0, "functional mode runs after test mode");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
