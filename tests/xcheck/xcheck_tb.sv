// Betimes-PPE four-state output check
`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic din_valid = 1'b0;
  logic din_ready;
  logic [31:0] din_data = '0;
  logic [5:0] din_tag = '0;
  logic hw_req = 1'b0;
  logic [5:0] hw_slot = '0;
  logic [15:0] hw_sample;
  logic hw_valid;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic [7:0] scan_out;

  int cycle = 0;
  int failures = 0;
  int responses = 0;
  bit judged = 1'b0;

  ppe dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .din_data(din_data),
    .din_tag(din_tag),
    .hw_req(hw_req),
    .hw_slot(hw_slot),
    .hw_sample(hw_sample),
    .hw_valid(hw_valid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Clocks: axi_clk rises on every other rising edge of clk
  always begin
    #4.630;
    cycle = cycle + 1;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #4.629;
    clk = 1'b0;
  end

  // Judge every output at each falling edge once the resets have acted
  always @(negedge clk) begin
    if (judged) begin
      if ($isunknown({din_ready, hw_valid, irq, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, scan_out})) begin
        failures++;
        $display("cycle %0d: unknown control output: din_ready %b hw_valid %b irq %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
                 cycle, din_ready, hw_valid, irq, s_axi_awready, s_axi_wready, s_axi_arready,
                 s_axi_bvalid, s_axi_rvalid, scan_out);
      end
      if (hw_valid === 1'b1 && $isunknown(hw_sample)) begin
        failures++;
        $display("cycle %0d: unknown hw_sample %b", cycle, hw_sample);
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        failures++;
        $display("cycle %0d: unknown s_axi_bresp %b", cycle, s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        failures++;
        $display("cycle %0d: unknown s_axi_rresp %b or s_axi_rdata %h", cycle, s_axi_rresp,
                 s_axi_rdata);
      end
    end
  end

  // AXI signals change at falling edges of clk while axi_clk is low, ahead of its next rise
  task automatic axi_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    axi_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < 2000) begin
      axi_point();
      waited++;
    end
    axi_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 4000) begin
      axi_point();
      waited++;
    end
    axi_point();
    if (waited >= 4000) begin
      failures++;
      $display("write %h got no response", addr);
    end else begin
      responses++;
    end
  endtask

  task automatic axi_read(input logic [15:0] addr);
    int waited;
    axi_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < 2000) begin
      axi_point();
      waited++;
    end
    axi_point();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 4000) begin
      axi_point();
      waited++;
    end
    axi_point();
    if (waited >= 4000) begin
      failures++;
      $display("read %h got no response", addr);
    end else begin
      responses++;
    end
  endtask

  initial begin
    $display("xcheck: reset both domains for 24 cycles");
    repeat (20)
      @(negedge clk);
    judged = 1'b1;
    repeat (4)
      @(negedge clk);
    axi_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Idle
    repeat (100)
      @(negedge clk);

    // Simple traffic on every port
    $display("xcheck: registers, a line enable, words and highway requests");
    axi_read(16'h0000);
    axi_read(16'h0004);
    axi_write(16'h000C, 32'h0000_001F);
    axi_read(16'h0010);
    axi_write(16'h4090, 32'h0000_0018);
    axi_read(16'h4090);
    axi_write(16'h4004, 32'h1234_5678);
    axi_read(16'h4004);
    axi_write(16'h0020, 32'h0000_0001);
    axi_read(16'h0028);
    axi_read(16'h0014);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      din_valid = 1'b1;
      din_tag = 6'(i + 2);
      din_data = {2'(i % 3), 30'h0ABC_DEF0};
      hw_req = 1'b1;
      hw_slot = 6'(i);
    end
    @(negedge clk);
    din_valid = 1'b0;
    hw_req = 1'b0;
    repeat (200)
      @(negedge clk);
    axi_read(16'h0030);
    axi_read(16'h0038);
    axi_read(16'h0008);
    repeat (50)
      @(negedge clk);

    if (responses != 14)
      failures++;
    if (failures == 0) begin
      $display("XCHECK PASS: no unknown output over %0d cycles after reset", cycle - 20);
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs or missing responses", failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
