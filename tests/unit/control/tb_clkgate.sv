// Clock gate wrapper with the cell model
module tb_clkgate;

  logic clk;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   pulses = 0;
  int   passed = 0;
  int   failed = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  ppe_clkgate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    pulses++;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Count gated edges over ten clock cycles
  task automatic count_pulses(output int count);
    pulses = 0;
    repeat (10) @(negedge clk);
    count = pulses;
  endtask

  int count;

  initial begin
    enable = 1'b0;
    test_enable = 1'b0;
    @(negedge clk);

    $display("tb_clkgate: enable and test enable");
    count_pulses(count);
    check(count == 0, $sformatf("gated off gives %0d edges", count));
    enable = 1'b1;
    count_pulses(count);
    check(count == 10, $sformatf("enabled gives %0d edges", count));
    enable = 1'b0;
    test_enable = 1'b1;
    count_pulses(count);
    check(count == 10, $sformatf("test enable gives %0d edges", count));
    test_enable = 1'b0;

    $display("tb_clkgate: enable changes while the clock is high");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gated_clk == 1'b0, "no glitch when enable rises in the high phase");
    @(negedge clk);
    @(posedge clk);
    #1;
    check(gated_clk == 1'b1, "gated clock follows from the next cycle");
    enable = 1'b0;
    #1;
    check(gated_clk == 1'b1, "high phase completes when enable falls");
    @(negedge clk);
    @(posedge clk);
    #1;
    check(gated_clk == 1'b0, "gated off from the next cycle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
