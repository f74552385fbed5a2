// Memory wrapper arbitration and read latency
module tb_sram;

  logic clk;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int passed = 0;
  int failed = 0;

  // Three requesters on a 512x32 wrapper
  logic [2:0]  req = '0;
  logic [2:0]  we = '0;
  logic [11:0] wmask = '0;
  logic [26:0] addr = '0;
  logic [95:0] wdata = '0;
  logic [2:0]  gnt;
  logic [2:0]  rvalid;
  logic [31:0] rdata;

  // Two requesters on a 256x32 wrapper
  logic [1:0]  small_req = '0;
  logic [1:0]  small_we = '0;
  logic [7:0]  small_wmask = '0;
  logic [15:0] small_addr = '0;
  logic [63:0] small_wdata = '0;
  logic [1:0]  small_gnt;
  logic [1:0]  small_rvalid;
  logic [31:0] small_rdata;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  ppe_sram512 #(.N_PORTS(3)) u_dut (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (req),
    .we      (we),
    .wmask   (wmask),
    .addr    (addr),
    .wdata   (wdata),
    .gnt     (gnt),
    .rvalid  (rvalid),
    .rdata   (rdata)
  );

  ppe_sram256 #(.N_PORTS(2)) u_small (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .req     (small_req),
    .we      (small_we),
    .wmask   (small_wmask),
    .addr    (small_addr),
    .wdata   (small_wdata),
    .gnt     (small_gnt),
    .rvalid  (small_rvalid),
    .rdata   (small_rdata)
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

  // Drive one port's request fields
  task automatic set_port(input int p, input bit r, input bit w, input logic [8:0] a, input logic [31:0] d,
                          input logic [3:0] m);
    req[p] = r;
    we[p] = w;
    addr[9*p +: 9] = a;
    wdata[32*p +: 32] = d;
    wmask[4*p +: 4] = m;
  endtask

  // Write one word through port p, waiting for its grant
  task automatic write_word(input int p, input logic [8:0] a, input logic [31:0] d, input logic [3:0] m);
    set_port(p, 1'b1, 1'b1, a, d, m);
    #1;
    while (!gnt[p]) begin
      step();
    end
    step();
    set_port(p, 1'b0, 1'b0, '0, '0, '0);
  endtask

  // Read one word through port p and check the latency of two cycles
  task automatic read_word(input int p, input logic [8:0] a, output logic [31:0] d);
    int cycles;
    set_port(p, 1'b1, 1'b0, a, '0, '0);
    #1;
    while (!gnt[p]) begin
      step();
    end
    step();
    set_port(p, 1'b0, 1'b0, '0, '0, '0);
    cycles = 1;
    while (!rvalid[p] && cycles < 5) begin
      check(rvalid == 3'b000, "no rvalid before the second cycle");
      step();
      cycles++;
    end
    check(cycles == 2, $sformatf("read latency %0d cycles, expected 2", cycles));
    d = rdata;
    step();
    check(rvalid[p] == 1'b0, "rvalid lasts one cycle");
  endtask

  logic [31:0] value;

  initial begin
    $display("tb_sram: reset");
    repeat (3) step();
    check(gnt == 3'b000, "no grant in reset");
    req = 3'b111;
    #1;
    check(gnt == 3'b000, "grants gated off by reset");
    check(u_dut.u_macro.csb0 == 1'b1, "chip select off in reset");
    req = 3'b000;
    rst = 1'b0;
    step();

    $display("tb_sram: fixed priority");
    for (int pattern = 1; pattern < 8; pattern++) begin
      req = 3'(pattern);
      we = 3'b000;
      #1;
      check(gnt == (3'(pattern) & -3'(pattern)), $sformatf("grant for requests %b is %b", 3'(pattern), gnt));
      check(u_dut.u_macro.csb0 == 1'b0, "chip select on with a grant");
    end
    req = 3'b000;
    #1;
    check(u_dut.u_macro.csb0 == 1'b1, "chip select off without a request");

    $display("tb_sram: writes and reads from each port");
    for (int p = 0; p < 3; p++) begin
      write_word(p, 9'(16 + p), 32'hA5A5_0000 + 32'(p), 4'hF);
    end
    for (int p = 0; p < 3; p++) begin
      read_word(2 - p, 9'(16 + p), value);
      check(value == 32'hA5A5_0000 + 32'(p), $sformatf("read back %h at %0d", value, 16 + p));
    end

    $display("tb_sram: byte write mask");
    write_word(2, 9'd40, 32'h1122_3344, 4'hF);
    write_word(2, 9'd40, 32'hAABB_CCDD, 4'b0101);
    read_word(0, 9'd40, value);
    check(value == 32'h11BB_33DD, $sformatf("masked write gives %h", value));
    write_word(1, 9'd40, 32'h0000_0000, 4'b0000);
    read_word(1, 9'd40, value);
    check(value == 32'h11BB_33DD, "write with an empty mask changes nothing");

    $display("tb_sram: contention, the lower port waits");
    set_port(0, 1'b1, 1'b1, 9'd100, 32'h0000_0100, 4'hF);
    set_port(2, 1'b1, 1'b1, 9'd101, 32'h0000_0101, 4'hF);
    #1;
    check(gnt == 3'b001, "port 0 first");
    step();
    set_port(0, 1'b0, 1'b0, '0, '0, '0);
    #1;
    check(gnt == 3'b100, "port 2 after port 0 drops");
    step();
    set_port(2, 1'b0, 1'b0, '0, '0, '0);
    read_word(1, 9'd100, value);
    check(value == 32'h0000_0100, "first of two contending writes");
    read_word(1, 9'd101, value);
    check(value == 32'h0000_0101, "second of two contending writes");

    $display("tb_sram: back-to-back reads");
    set_port(1, 1'b1, 1'b0, 9'd16, '0, '0);
    step();
    addr[9 +: 9] = 9'd17;
    step();
    set_port(1, 1'b0, 1'b0, '0, '0, '0);
    check(rvalid == 3'b010 && rdata == 32'hA5A5_0000, "first of two reads");
    step();
    check(rvalid == 3'b010 && rdata == 32'hA5A5_0001, "second of two reads");
    step();
    check(rvalid == 3'b000, "no more read data");

    $display("tb_sram: scan enable holds the macro off");
    scan_en = 1'b1;
    write_word(0, 9'd16, 32'hDEAD_BEEF, 4'hF);
    check(u_dut.u_macro.csb0 == 1'b1, "chip select off in scan");
    scan_en = 1'b0;
    read_word(0, 9'd16, value);
    check(value == 32'hA5A5_0000, "no write while scan is enabled");

    $display("tb_sram: 256x32 wrapper");
    small_req = 2'b11;
    small_we = 2'b10;
    small_addr = {8'd200, 8'd7};
    small_wdata = {32'hCAFE_F00D, 32'd0};
    small_wmask = 8'hF0;
    #1;
    check(small_gnt == 2'b01, "port 0 first on the small wrapper");
    step();
    small_req = 2'b10;
    #1;
    check(small_gnt == 2'b10, "port 1 next on the small wrapper");
    step();
    small_req = 2'b01;
    small_we = 2'b00;
    small_addr = {8'd0, 8'd200};
    step();
    small_req = 2'b00;
    step();
    check(small_rvalid == 2'b01 && small_rdata == 32'hCAFE_F00D, "small wrapper read after two cycles");

    $display("tb_sram: reset in the middle of a read");
    set_port(0, 1'b1, 1'b0, 9'd16, '0, '0);
    step();
    set_port(0, 1'b0, 1'b0, '0, '0, '0);
    rst = 1'b1;
    step();
    check(rvalid == 3'b000, "reset drops a pending read");
    rst = 1'b0;
    step();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
