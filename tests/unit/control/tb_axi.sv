// AXI4-Lite slave against a core stub
module tb_axi;

  logic clk;
  logic axi_clk;
  logic axi_rst;
  int passed = 0;
  int failed = 0;

  logic        awvalid;
  logic        awready;
  logic [15:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [15:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic        h_req;
  logic        h_write;
  logic [15:0] h_addr;
  logic [31:0] h_wdata;
  logic [3:0]  h_wstrb;
  logic        h_ack;
  logic [31:0] h_rdata;
  logic        h_err;
  logic        core_hold;
  logic        host_quiet;
  logic [3:0]  flag_any;

  // axi_clk rises on every other rising edge of clk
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

  ppe_axi #(.N_STATES(16)) u_dut (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .irq           (irq),
    .h_req         (h_req),
    .h_write       (h_write),
    .h_addr        (h_addr),
    .h_wdata       (h_wdata),
    .h_wstrb       (h_wstrb),
    .h_ack         (h_ack),
    .h_rdata       (h_rdata),
    .h_err         (h_err),
    .core_hold     (core_hold),
    .host_quiet    (host_quiet),
    .flag_any      (flag_any)
  );

  // Core stub: a word store at 0x0100 and up, errors at 0xF000 and up
  logic [31:0] store [64];
  int          latency = 3;
  int          ack_release = 1;
  int          count = 0;
  int          release_count = 0;
  int          writes_done = 0;
  int          reads_done = 0;
  int          req_held_bad = 0;
  logic [15:0] order [$];
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  always @(posedge clk) begin
    if (h_req && (h_addr !== held_addr || h_wdata !== held_wdata) && count > 0) begin
      req_held_bad++;
    end
    if (h_req && !h_ack) begin
      if (count == 0) begin
        held_addr = h_addr;
        held_wdata = h_wdata;
      end
      if (!core_hold || count > 0) begin
        count++;
      end
      if (count >= latency && !core_hold) begin
        h_err <= h_addr >= 16'hF000;
        if (h_write) begin
          for (int b = 0; b < 4; b++) begin
            if (h_wstrb[b]) begin
              store[h_addr[7:2]][8*b +: 8] = h_wdata[8*b +: 8];
            end
          end
          writes_done++;
        end else begin
          h_rdata <= store[h_addr[7:2]];
          reads_done++;
        end
        order.push_back(h_addr);
        h_ack <= 1'b1;
        count = 0;
      end
    end else begin
      count = 0;
    end
    if (!h_req && h_ack) begin
      release_count++;
      if (release_count >= ack_release) begin
        h_ack <= 1'b0;
        release_count = 0;
      end
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic axi_step();
    @(posedge axi_clk);
    #1;
  endtask

  // One write, with the response and the cycles taken
  task automatic axi_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s, output logic [1:0] resp);
    int guard = 0;
    awvalid = 1'b1;
    awaddr = a;
    wvalid = 1'b1;
    wdata = d;
    wstrb = s;
    bready = 1'b1;
    @(posedge axi_clk);
    while (!(awready && wready) && guard < 200) begin
      check(awready == wready, "awready and wready move together");
      @(posedge axi_clk);
      guard++;
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(posedge axi_clk);
    while (!bvalid && guard < 200) begin
      @(posedge axi_clk);
      guard++;
    end
    resp = bresp;
    check(guard < 200, $sformatf("write to %h answered", a));
    #1;
  endtask

  task automatic axi_read(input logic [15:0] a, output logic [31:0] d, output logic [1:0] resp);
    int guard = 0;
    arvalid = 1'b1;
    araddr = a;
    rready = 1'b1;
    @(posedge axi_clk);
    while (!arready && guard < 200) begin
      @(posedge axi_clk);
      guard++;
    end
    #1;
    arvalid = 1'b0;
    @(posedge axi_clk);
    while (!rvalid && guard < 200) begin
      @(posedge axi_clk);
      guard++;
    end
    d = rdata;
    resp = rresp;
    check(guard < 200, $sformatf("read of %h answered", a));
    #1;
  endtask

  task automatic expect_read(input logic [15:0] a, input logic [31:0] value, input logic [1:0] want);
    logic [31:0] d;
    logic [1:0]  resp;
    axi_read(a, d, resp);
    check(resp == want, $sformatf("read %h response %0d, expected %0d", a, resp, want));
    if (want == 2'b00) begin
      check(d == value, $sformatf("read %h gives %h, expected %h", a, d, value));
    end
  endtask

  task automatic expect_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(a, d, s, resp);
    check(resp == want, $sformatf("write %h response %0d, expected %0d", a, resp, want));
  endtask

  // Readies stay low for a number of host cycles while all valids are up
  task automatic expect_no_ready(input int cycles, input string what);
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    awaddr = 16'h000C;
    araddr = 16'h0000;
    for (int i = 0; i < cycles; i++) begin
      axi_step();
      check(!awready && !wready && !arready, what);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // Leave a response up with its ready low, then reset. The response falls with the reset, and
  // none is given through the reset or after it, although the ready is then high.
  task automatic caught_response(input bit write, input logic [15:0] a);
    int guard = 0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = a;
    araddr = a;
    wdata = {16'h0, a};
    wstrb = 4'hF;
    awvalid = write;
    wvalid = write;
    arvalid = !write;
    while (!(write ? awready : arready) && guard < 200) begin
      axi_step();
      guard++;
    end
    axi_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    while (!(write ? bvalid : rvalid) && guard < 200) begin
      axi_step();
      guard++;
    end
    axi_step();
    check((write ? bvalid : rvalid) == 1'b1, $sformatf("response to %h held while its ready is low", a));
    axi_rst = 1'b1;
    #0;
    check(!bvalid && !rvalid, $sformatf("response to %h falls as the host reset rises", a));
    bready = write;
    rready = !write;
    repeat (3) begin
      axi_step();
      check(!bvalid && !rvalid, $sformatf("no response to %h during the host reset", a));
    end
    axi_rst = 1'b0;
    repeat (3) begin
      axi_step();
      check(!bvalid && !rvalid, $sformatf("no response to %h after the host reset", a));
    end
    bready = 1'b0;
    rready = 1'b0;
  endtask

  logic [31:0] value;
  logic [1:0]  resp;
  int          first_ready;

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    h_ack = 1'b0;
    h_err = 1'b0;
    h_rdata = '0;
    flag_any = 4'd0;
    core_hold = 1'b1;
    axi_rst = 1'b1;

    $display("tb_axi: power-up, host reset released before the core");
    expect_no_ready(4, "no ready while the host domain is in reset");
    axi_rst = 1'b0;
    expect_no_ready(4, "no ready while the core is held");
    check(host_quiet == 1'b1, "host quiet with no request");
    @(posedge clk);
    #1;
    core_hold = 1'b0;
    axi_step();
    axi_step();
    expect_read(16'h0008, 32'h0000_0001, 2'b00);

    $display("tb_axi: host registers");
    expect_read(16'h0000, 32'h5050_4502, 2'b00);
    expect_read(16'h0004, 32'd16, 2'b00);
    expect_write(16'h0008, 32'h1, 4'h0, 2'b00);
    expect_read(16'h0008, 32'h0000_0001, 2'b00);
    expect_write(16'h0008, 32'h1, 4'h1, 2'b00);
    expect_read(16'h0008, 32'h0000_0000, 2'b00);
    expect_write(16'h000C, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read(16'h000C, 32'h0000_001F, 2'b00);
    expect_write(16'h000C, 32'h0000_0000, 4'hE, 2'b00);
    expect_read(16'h000C, 32'h0000_001F, 2'b00);
    expect_write(16'h000C, 32'h0000_0003, 4'h1, 2'b00);
    expect_read(16'h000E, 32'h0000_0003, 2'b00);

    $display("tb_axi: error responses of the host registers");
    expect_write(16'h0000, 32'h0, 4'hF, 2'b10);
    expect_write(16'h0004, 32'h0, 4'hF, 2'b10);
    expect_write(16'h0010, 32'h0, 4'hF, 2'b10);
    expect_read(16'h0014, 32'h0, 2'b10);
    expect_write(16'h001C, 32'h0, 4'hF, 2'b10);
    expect_read(16'h0000, 32'h5050_4502, 2'b00);

    $display("tb_axi: interrupt");
    flag_any = 4'b0100;
    axi_step();
    axi_step();
    check(irq == 1'b0, "disabled flag raises no interrupt");
    expect_read(16'h0010, 32'h0000_0004, 2'b00);
    flag_any = 4'b0010;
    axi_step();
    axi_step();
    check(irq == 1'b1, "enabled flag raises the interrupt");
    flag_any = 4'b0000;
    axi_step();
    axi_step();
    check(irq == 1'b0, "interrupt falls with the flag");

    $display("tb_axi: core accesses");
    expect_write(16'h0104, 32'h1234_5678, 4'hF, 2'b00);
    expect_write(16'h0104, 32'hAAAA_AAAA, 4'b1000, 2'b00);
    expect_read(16'h0104, 32'hAA34_5678, 2'b00);
    latency = 9;
    expect_write(16'h0108, 32'h0BAD_CAFE, 4'hF, 2'b00);
    expect_read(16'h0108, 32'h0BAD_CAFE, 2'b00);
    latency = 1;
    expect_read(16'h0108, 32'h0BAD_CAFE, 2'b00);
    expect_write(16'hF000, 32'h0, 4'hF, 2'b10);
    expect_read(16'hF004, 32'h0, 2'b10);
    check(req_held_bad == 0, "request fields stay stable while the request is up");

    $display("tb_axi: slow acknowledge release delays the next access");
    ack_release = 6;
    expect_write(16'h0110, 32'h1, 4'hF, 2'b00);
    expect_read(16'h0110, 32'h1, 2'b00);
    ack_release = 1;

    $display("tb_axi: write before read");
    order.delete();
    axi_step();
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 16'h0120;
    wdata = 32'h5555_0000;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = 16'h0120;
    bready = 1'b1;
    rready = 1'b1;
    for (int i = 0; i < 60; i++) begin
      @(posedge axi_clk);
      if (awready) begin
        check(!arready, "no read accepted with the write");
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        #0;
      end
      if (arready) begin
        check(awvalid == 1'b0, "read accepted after the write");
        #1;
        arvalid = 1'b0;
      end
      if (rvalid) begin
        check(rdata == 32'h5555_0000, "read sees the earlier write");
      end
    end
    #1;
    check(order.size() == 2 && writes_done > 0, "both accesses reached the core");

    $display("tb_axi: core hold with an access outstanding");
    flag_any = 4'd0;
    expect_write(16'h0008, 32'h1, 4'h1, 2'b00);
    expect_write(16'h000C, 32'h10, 4'h1, 2'b00);
    writes_done = 0;
    latency = 1000;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 16'h0130;
    wdata = 32'h7777_7777;
    wstrb = 4'hF;
    bready = 1'b0;
    while (!awready) begin
      axi_step();
    end
    axi_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (3) axi_step();
    check(h_req == 1'b1 && host_quiet == 1'b0, "request outstanding");
    @(posedge clk);
    #1;
    core_hold = 1'b1;
    axi_step();
    axi_step();
    check(h_req == 1'b0 && host_quiet == 1'b1, "hold drops the request");
    check(bvalid == 1'b1 && bresp == 2'b10, "outstanding access answers SLVERR");
    bready = 1'b1;
    axi_step();
    bready = 1'b0;
    check(writes_done == 0, "the held write never reached the core");
    expect_no_ready(6, "no ready while the core is held");
    latency = 2;
    @(posedge clk);
    #1;
    core_hold = 1'b0;
    axi_step();
    axi_step();
    check(irq == 1'b1, "core reset raises the interrupt");

    $display("tb_axi: first access after the core reset");
    axi_step();
    expect_read(16'h0008, 32'h1, 2'b00);
    expect_write(16'h0008, 32'h1, 4'h1, 2'b00);
    axi_step();
    axi_step();
    check(irq == 1'b0, "interrupt clears with the flag");

    $display("tb_axi: acknowledge wins over a hold seen at the same edge");
    latency = 1000;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 16'h0140;
    wdata = 32'h0000_0140;
    wstrb = 4'hF;
    bready = 1'b0;
    while (!awready) begin
      axi_step();
    end
    axi_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (2) axi_step();
    @(negedge axi_clk);
    @(posedge clk);
    #1;
    h_ack = 1'b1;
    core_hold = 1'b1;
    axi_step();
    axi_step();
    check(bvalid == 1'b1 && bresp == 2'b00, "acknowledged access answers OKAY despite the hold");
    bready = 1'b1;
    axi_step();
    bready = 1'b0;
    @(posedge clk);
    #1;
    h_ack = 1'b0;
    repeat (3) axi_step();
    @(posedge clk);
    #1;
    core_hold = 1'b0;
    latency = 2;
    axi_step();
    expect_write(16'h0008, 32'h1, 4'h1, 2'b00);

    $display("tb_axi: host reset in the middle of an access");
    writes_done = 0;
    latency = 1000;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 16'h0150;
    wdata = 32'h0000_0150;
    wstrb = 4'hF;
    while (!awready) begin
      axi_step();
    end
    axi_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (2) axi_step();
    check(h_req == 1'b1, "request outstanding before the host reset");
    axi_rst = 1'b1;
    #0;
    check(host_quiet == 1'b1, "host quiet as soon as its reset is asserted");
    axi_step();
    check(h_req == 1'b0, "host reset drops the request");
    expect_no_ready(3, "no ready in the host reset");
    check(writes_done == 0, "the cancelled write never reached the core");
    latency = 2;
    axi_rst = 1'b0;
    check(irq == 1'b0, "no interrupt after a host reset alone");

    $display("tb_axi: first access after the host reset");
    axi_write(16'h0160, 32'h0000_0160, 4'hF, resp);
    check(resp == 2'b00, "first write after the host reset");
    expect_read(16'h0160, 32'h0000_0160, 2'b00);
    expect_read(16'h0008, 32'h0, 2'b00);

    $display("tb_axi: host reset released while the core still acknowledges");
    latency = 1;
    ack_release = 1000;
    expect_write(16'h0170, 32'h1, 4'hF, 2'b00);
    axi_rst = 1'b1;
    repeat (2) axi_step();
    axi_rst = 1'b0;
    expect_no_ready(4, "no ready while the core acknowledge is high");
    ack_release = 1;
    @(posedge clk);
    @(posedge clk);
    #1;
    check(h_ack == 1'b0, "acknowledge released");
    first_ready = 0;
    arvalid = 1'b1;
    araddr = 16'h0170;
    rready = 1'b1;
    while (!arready && first_ready < 10) begin
      axi_step();
      first_ready++;
    end
    check(first_ready <= 2, $sformatf("accepted %0d host cycles after the acknowledge fell", first_ready));
    axi_step();
    arvalid = 1'b0;
    while (!rvalid) begin
      axi_step();
    end
    check(rresp == 2'b00 && rdata == 32'h1, "read after the acknowledge fell");
    axi_step();

    $display("tb_axi: core reset during a host reset sets the flag");
    axi_rst = 1'b1;
    @(posedge clk);
    #1;
    core_hold = 1'b1;
    repeat (4) axi_step();
    @(posedge clk);
    #1;
    core_hold = 1'b0;
    repeat (4) axi_step();
    axi_rst = 1'b0;
    axi_step();
    expect_read(16'h0008, 32'h1, 2'b00);

    $display("tb_axi: host reset alone leaves the flag clear");
    expect_write(16'h0008, 32'h1, 4'h1, 2'b00);
    axi_rst = 1'b1;
    repeat (3) axi_step();
    axi_rst = 1'b0;
    axi_step();
    expect_read(16'h0008, 32'h0, 2'b00);

    $display("tb_axi: host reset with a write response up, then a read response");
    caught_response(1'b1, 16'h0180);
    caught_response(1'b0, 16'h0180);
    caught_response(1'b0, 16'h0000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
