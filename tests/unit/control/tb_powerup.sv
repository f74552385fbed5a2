// Power-up of the whole block in four states
module tb_powerup;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        din_ready;
  logic [15:0] hw_sample;
  logic        hw_valid;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic [7:0]  scan_out;
  int          passed = 0;
  int          failed = 0;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #5;
      clk = 1'b0;
    end
  end

  ppe #(.N_STATES(16)) u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .din_valid     (1'b0),
    .din_ready     (din_ready),
    .din_data      (32'd0),
    .din_tag       (6'd0),
    .hw_req        (1'b0),
    .hw_slot       (6'd0),
    .hw_sample     (hw_sample),
    .hw_valid      (hw_valid),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Control outputs and internal resets must all be known
  task automatic check_known(input string phase);
    check(!$isunknown(u_dut.rst) && !$isunknown(u_dut.core_hold), {phase, ": core reset and hold known"});
    check(!$isunknown(u_dut.axi_rst), {phase, ": host reset known"});
    check(!$isunknown({din_ready, hw_valid, awready, wready, arready, bvalid, rvalid, irq}),
          {phase, ": control outputs known"});
    check(!$isunknown(scan_out), {phase, ": scan outputs known"});
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    $display("tb_powerup: both resets held low");
    repeat (20) @(posedge clk);
    #1;
    check_known("in reset");
    check(u_dut.rst === 1'b1 && u_dut.core_hold === 1'b1, "core held in reset");
    check(din_ready === 1'b0 && awready === 1'b0 && arready === 1'b0, "no port accepts in reset");

    $display("tb_powerup: release");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    check_known("after reset");
    check(u_dut.rst === 1'b0 && u_dut.core_hold === 1'b0, "core runs");
    repeat (40) @(posedge clk);
    #1;
    check(irq === 1'b0, "interrupt low with no enable");
    check(u_dut.u_axi.core_reset_flag === 1'b1, "core reset flag set after power-up");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
