// Host path from the AXI port through the core side to the memories
module tb_host;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic rst;
  logic scan_en = 1'b0;
  logic core_hold;
  logic host_quiet;
  logic axi_rst;
  logic axi_rst_n_sampled;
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
  logic [3:0]  flag_any;

  logic        en_wr;
  logic [63:0] en_wdata;
  logic [63:0] en_wmask;
  logic [63:0] en;
  logic [63:0] busy;
  logic        host_wait;
  logic [5:0]  host_wait_line;
  logic        overrun_set;
  logic [5:0]  overrun_line;
  logic        underrun_set;
  logic [5:0]  underrun_line;
  logic        cfgerr_set;
  logic [5:0]  cfgerr_line;
  logic        sat_set;
  logic [5:0]  sat_line;
  logic        line_clear;
  logic [5:0]  line_clear_id;
  logic [5:0]  k_rd_line;
  logic [6:0]  k_rd_data;

  logic [5:0]   pc_req;
  logic [5:0]   pc_we;
  logic [23:0]  pc_wmask;
  logic [53:0]  pc_addr;
  logic [191:0] pc_wdata;
  logic [5:0]   pc_gnt;
  logic [5:0]   pc_rvalid;
  logic [191:0] pc_rdata;
  logic         ps0_req;
  logic         ps0_we;
  logic [3:0]   ps0_wmask;
  logic [8:0]   ps0_addr;
  logic [31:0]  ps0_wdata;
  logic         ps0_gnt;
  logic         ps0_rvalid;
  logic [31:0]  ps0_rdata;
  logic         ps1_req;
  logic [8:0]   ps1_addr;
  logic         ps1_gnt;
  logic         ps1_rvalid;
  logic [31:0]  ps1_rdata;
  logic         ps2_req;
  logic [8:0]   ps2_addr;
  logic         ps2_gnt;
  logic         ps2_rvalid;
  logic [31:0]  ps2_rdata;
  logic         cm_req;
  logic         cm_we;
  logic [3:0]   cm_wmask;
  logic [7:0]   cm_addr;
  logic [31:0]  cm_wdata;
  logic         cm_gnt;
  logic         cm_rvalid;
  logic [31:0]  cm_rdata;

  // A higher-priority user of PC0
  logic         other_req;
  logic [1:0]   pc0_gnt;
  logic [1:0]   pc0_rvalid;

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

  ppe_rst u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .host_quiet (host_quiet),
    .core_rst   (rst),
    .core_hold  (core_hold)
  );

  ppe_sync u_axi_rst_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sampled)
  );

  assign axi_rst = ~axi_rst_n_sampled;

  ppe_axi #(.N_STATES(12)) u_axi (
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

  ppe_host u_host (
    .active (en),
    .*
  );

  // Enable register stub, reset with the core
  always @(posedge clk) begin
    if (rst) begin
      en <= '0;
    end else if (en_wr) begin
      en <= (en & ~en_wmask) | (en_wdata & en_wmask);
    end
  end

  // Memories behind the host port
  for (genvar j = 0; j < 6; j++) begin : g_pc
    if (j == 0) begin : g_shared
      ppe_sram512 #(.N_PORTS(2)) u_pc (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .req ({pc_req[j], other_req}), .we ({pc_we[j], 1'b0}), .wmask ({pc_wmask[4*j +: 4], 4'hF}),
        .addr ({pc_addr[9*j +: 9], 9'd0}), .wdata ({pc_wdata[32*j +: 32], 32'd0}),
        .gnt (pc0_gnt), .rvalid (pc0_rvalid), .rdata (pc_rdata[32*j +: 32])
      );
      assign pc_gnt[j] = pc0_gnt[1];
      assign pc_rvalid[j] = pc0_rvalid[1];
    end else begin : g_alone
      ppe_sram512 #(.N_PORTS(1)) u_pc (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .req (pc_req[j]), .we (pc_we[j]), .wmask (pc_wmask[4*j +: 4]),
        .addr (pc_addr[9*j +: 9]), .wdata (pc_wdata[32*j +: 32]),
        .gnt (pc_gnt[j]), .rvalid (pc_rvalid[j]), .rdata (pc_rdata[32*j +: 32])
      );
    end
  end

  ppe_sram512 #(.N_PORTS(1)) u_ps0 (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req (ps0_req), .we (ps0_we), .wmask (ps0_wmask), .addr (ps0_addr), .wdata (ps0_wdata),
    .gnt (ps0_gnt), .rvalid (ps0_rvalid), .rdata (ps0_rdata)
  );

  ppe_sram512 #(.N_PORTS(1)) u_ps1 (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req (ps1_req), .we (1'b0), .wmask (4'hF), .addr (ps1_addr), .wdata (32'd0),
    .gnt (ps1_gnt), .rvalid (ps1_rvalid), .rdata (ps1_rdata)
  );

  ppe_sram512 #(.N_PORTS(1)) u_ps2 (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req (ps2_req), .we (1'b0), .wmask (4'hF), .addr (ps2_addr), .wdata (32'd0),
    .gnt (ps2_gnt), .rvalid (ps2_rvalid), .rdata (ps2_rdata)
  );

  ppe_sram256 #(.N_PORTS(1)) u_cm (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req (cm_req), .we (cm_we), .wmask (cm_wmask), .addr (cm_addr), .wdata (cm_wdata),
    .gnt (cm_gnt), .rvalid (cm_rvalid), .rdata (cm_rdata)
  );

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

  task automatic core_step();
    @(posedge clk);
    #1;
  endtask

  // Start a write and return once it is accepted
  task automatic start_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s);
    int guard = 0;
    awvalid = 1'b1;
    awaddr = a;
    wvalid = 1'b1;
    wdata = d;
    wstrb = s;
    @(posedge axi_clk);
    while (!(awready && wready) && guard < 400) begin
      @(posedge axi_clk);
      guard++;
    end
    check(guard < 400, $sformatf("write to %h accepted", a));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
  endtask

  task automatic finish_write(output logic [1:0] resp, input int limit);
    int guard = 0;
    bready = 1'b1;
    @(posedge axi_clk);
    while (!bvalid && guard < limit) begin
      @(posedge axi_clk);
      guard++;
    end
    check(guard < limit, "write answered");
    resp = bresp;
    #1;
  endtask

  task automatic expect_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s, input logic [1:0] want);
    logic [1:0] resp;
    start_write(a, d, s);
    finish_write(resp, 400);
    check(resp == want, $sformatf("write %h response %0d, expected %0d", a, resp, want));
  endtask

  task automatic expect_read(input logic [15:0] a, input logic [31:0] value, input logic [1:0] want);
    int guard = 0;
    arvalid = 1'b1;
    araddr = a;
    rready = 1'b1;
    @(posedge axi_clk);
    while (!arready && guard < 400) begin
      @(posedge axi_clk);
      guard++;
    end
    #1;
    arvalid = 1'b0;
    @(posedge axi_clk);
    while (!rvalid && guard < 400) begin
      @(posedge axi_clk);
      guard++;
    end
    check(guard < 400, $sformatf("read of %h answered", a));
    check(rresp == want, $sformatf("read %h response %0d, expected %0d", a, rresp, want));
    if (want == 2'b00) begin
      check(rdata == value, $sformatf("read %h gives %h, expected %h", a, rdata, value));
    end
    #1;
  endtask

  // Pulse one flag setter for a line
  task automatic pulse_flag(input int kind, input int l);
    @(negedge clk);
    case (kind)
      0: begin
        overrun_set = 1'b1;
        overrun_line = 6'(l);
      end
      1: begin
        underrun_set = 1'b1;
        underrun_line = 6'(l);
      end
      2: begin
        cfgerr_set = 1'b1;
        cfgerr_line = 6'(l);
      end
      default: begin
        sat_set = 1'b1;
        sat_line = 6'(l);
      end
    endcase
    @(negedge clk);
    overrun_set = 1'b0;
    underrun_set = 1'b0;
    cfgerr_set = 1'b0;
    sat_set = 1'b0;
  endtask

  function automatic logic [15:0] line_address(input int l, input int offset);
    return 16'h4000 + 16'(l * 256 + offset);
  endfunction

  logic [1:0] resp;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    busy = '0;
    overrun_set = 1'b0;
    underrun_set = 1'b0;
    cfgerr_set = 1'b0;
    sat_set = 1'b0;
    overrun_line = '0;
    underrun_line = '0;
    cfgerr_line = '0;
    sat_line = '0;
    line_clear = 1'b0;
    line_clear_id = '0;
    k_rd_line = '0;
    other_req = 1'b0;

    $display("tb_host: power-up");
    repeat (10) core_step();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) core_step();
    check(rst == 1'b0 && core_hold == 1'b0, "core runs");
    expect_read(16'h0008, 32'h1, 2'b00);
    expect_read(16'h0004, 32'd12, 2'b00);

    $display("tb_host: line enables");
    expect_write(16'h0020, 32'h8000_0011, 4'hF, 2'b00);
    expect_write(16'h0024, 32'hFFFF_FFFF, 4'b0010, 2'b00);
    expect_read(16'h0020, 32'h8000_0011, 2'b00);
    expect_read(16'h0024, 32'h0000_FF00, 2'b00);
    expect_read(16'h0028, 32'h8000_0011, 2'b00);
    expect_read(16'h002C, 32'h0000_FF00, 2'b00);
    expect_write(16'h0028, 32'h0, 4'hF, 2'b10);
    expect_write(16'h0050, 32'h0, 4'hF, 2'b10);
    busy = 64'h0000_0004_0000_0100;
    expect_read(16'h0050, 32'h0000_0100, 2'b00);
    expect_read(16'h0054, 32'h0000_0004, 2'b00);
    busy = '0;

    $display("tb_host: sticky flags");
    pulse_flag(0, 5);
    pulse_flag(2, 40);
    pulse_flag(3, 63);
    pulse_flag(1, 2);
    pulse_flag(1, 4);
    expect_read(16'h0030, 32'h0000_0020, 2'b00);
    expect_read(16'h0044, 32'h0000_0100, 2'b00);
    expect_read(16'h004C, 32'h8000_0000, 2'b00);
    expect_read(16'h0038, 32'h0000_0014, 2'b00);
    expect_read(16'h0010, 32'h0000_001F, 2'b00);
    expect_write(16'h0030, 32'h0000_0020, 4'h0, 2'b00);
    expect_read(16'h0030, 32'h0000_0020, 2'b00);
    expect_write(16'h0030, 32'h0000_0020, 4'h1, 2'b00);
    expect_read(16'h0030, 32'h0000_0000, 2'b00);
    @(negedge clk);
    line_clear = 1'b1;
    line_clear_id = 6'd40;
    @(negedge clk);
    line_clear = 1'b0;
    expect_read(16'h0044, 32'h0000_0000, 2'b00);
    expect_read(16'h0010, 32'h0000_001A, 2'b00);

    $display("tb_host: a set wins over a clear in the same cycle");
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          @(negedge clk);
          sat_set = 1'b1;
          sat_line = 6'd63;
        end
        @(negedge clk);
        sat_set = 1'b0;
      end
      begin
        expect_write(16'h004C, 32'h8000_0000, 4'hF, 2'b00);
        expect_read(16'h004C, 32'h8000_0000, 2'b00);
      end
    join
    expect_write(16'h004C, 32'h8000_0000, 4'hF, 2'b00);
    expect_write(16'h003C, 32'hFFFF_FFFF, 4'hF, 2'b00);
    expect_read(16'h004C, 32'h0000_0000, 2'b00);

    $display("tb_host: a line clear and a host write clear each flag vector");
    for (int kind = 0; kind < 4; kind++) begin
      pulse_flag(kind, 33);
      pulse_flag(kind, 34);
    end
    for (int kind = 0; kind < 4; kind++) begin
      expect_read(16'h0034 + 16'(8 * kind), 32'h0000_0006, 2'b00);
    end
    @(negedge clk);
    line_clear = 1'b1;
    line_clear_id = 6'd33;
    @(negedge clk);
    line_clear = 1'b0;
    for (int kind = 0; kind < 4; kind++) begin
      expect_read(16'h0034 + 16'(8 * kind), 32'h0000_0004, 2'b00);
      expect_write(16'h0034 + 16'(8 * kind), 32'h0000_0004, 4'hF, 2'b00);
      expect_read(16'h0034 + 16'(8 * kind), 32'h0000_0000, 2'b00);
    end

    $display("tb_host: data bit counts");
    expect_write(line_address(9, 16'h90), 32'h0000_00C8, 4'hF, 2'b00);
    expect_write(line_address(10, 16'h90), 32'h0000_0033, 4'hF, 2'b00);
    expect_write(line_address(9, 16'h90), 32'h0000_0011, 4'h0, 2'b00);
    expect_read(line_address(9, 16'h90), 32'h0000_0048, 2'b00);
    expect_read(line_address(10, 16'h90), 32'h0000_0033, 2'b00);
    k_rd_line = 6'd9;
    #1;
    check(k_rd_data == 7'h48, "scheduler port reads K");

    $display("tb_host: memory windows");
    expect_write(line_address(3, 16'h00), 32'h1111_0000, 4'hF, 2'b00);
    expect_write(line_address(3, 16'h5C), 32'h5555_0003, 4'hF, 2'b00);
    expect_write(line_address(3, 16'h64), 32'h6666_0001, 4'hF, 2'b00);
    expect_write(line_address(3, 16'h8C), 32'h7777_0003, 4'hF, 2'b00);
    check(g_pc[0].g_shared.u_pc.u_macro.mem[24] == 32'h1111_0000, "G word 0 of line 3 in PC0 word 24");
    check(g_pc[5].g_alone.u_pc.u_macro.mem[27] == 32'h5555_0003, "G word 23 of line 3 in PC5 word 27");
    check(u_ps0.u_macro.mem[25] == 32'h6666_0001, "B word 1 of line 3 in PS0 word 25");
    check(u_cm.u_macro.mem[15] == 32'h7777_0003, "mask word 3 of line 3 in CM word 15");
    expect_read(line_address(3, 16'h00), 32'h1111_0000, 2'b00);
    expect_read(line_address(3, 16'h5C), 32'h5555_0003, 2'b00);
    expect_read(line_address(3, 16'h64), 32'h6666_0001, 2'b00);
    expect_read(line_address(3, 16'h8C), 32'h7777_0003, 2'b00);
    expect_write(line_address(3, 16'h00), 32'hAAAA_BBBB, 4'b0110, 2'b00);
    expect_read(line_address(3, 16'h00), 32'h11AA_BB00, 2'b00);
    g_pc[2].g_alone.u_pc.u_macro.mem[8*6 + 5] = 32'h0123_4567;
    g_pc[4].g_alone.u_pc.u_macro.mem[8*6 + 7] = 32'h89AB_CDEF;
    u_ps1.u_macro.mem[8*6 + 2] = 32'h1357_9BDF;
    u_ps2.u_macro.mem[8*6 + 7] = 32'h0246_8ACE;
    expect_read(line_address(6, 16'hA0 + 4*(8 + 1)), 32'h0123_4567, 2'b00);
    expect_read(line_address(6, 16'hA0 + 4*(16 + 3)), 32'h89AB_CDEF, 2'b00);
    expect_read(16'h8000 + 16'(6 * 64 + 8), 32'h1357_9BDF, 2'b00);
    expect_read(16'h8000 + 16'(6 * 64 + 32 + 28), 32'h0246_8ACE, 2'b00);

    $display("tb_host: error responses of the core");
    expect_write(line_address(6, 16'hA0), 32'h0, 4'hF, 2'b10);
    expect_write(16'h8000, 32'h0, 4'hF, 2'b10);
    expect_read(line_address(6, 16'h94), 32'h0, 2'b10);
    expect_read(line_address(6, 16'h98), 32'h0, 2'b10);
    expect_read(16'h0058, 32'h0, 2'b10);
    expect_read(16'h0100, 32'h0, 2'b10);
    expect_read(16'h9000, 32'h0, 2'b10);
    expect_write(16'hC000, 32'h0, 4'hF, 2'b10);
    expect_read(line_address(6, 16'hA0 + 4*(8 + 1)), 32'h0123_4567, 2'b00);

    $display("tb_host: lowest priority on the macro");
    other_req = 1'b1;
    start_write(line_address(12, 16'h04), 32'hFEED_0001, 4'hF);
    repeat (20) core_step();
    check(g_pc[0].g_shared.u_pc.u_macro.mem[97] !== 32'hFEED_0001, "write waits behind a higher port");
    other_req = 1'b0;
    finish_write(resp, 50);
    check(resp == 2'b00 && g_pc[0].g_shared.u_pc.u_macro.mem[97] == 32'hFEED_0001, "write done once the port is free");

    $display("tb_host: access waits for a busy line");
    busy[7] = 1'b1;
    start_write(line_address(7, 16'h10), 32'hBEEF_0007, 4'hF);
    repeat (30) core_step();
    check(host_wait == 1'b1 && host_wait_line == 6'd7, "host wait raised for line 7");
    check(g_pc[1].g_alone.u_pc.u_macro.mem[56] !== 32'hBEEF_0007, "no write while the line is busy");
    busy[7] = 1'b0;
    finish_write(resp, 50);
    check(resp == 2'b00 && g_pc[1].g_alone.u_pc.u_macro.mem[56] == 32'hBEEF_0007, "write done once the line is free");
    check(host_wait == 1'b0, "host wait released");

    $display("tb_host: host reset cancels a waiting write");
    busy[7] = 1'b1;
    start_write(line_address(7, 16'h14), 32'hDEAD_0007, 4'hF);
    repeat (10) core_step();
    axi_rst_n = 1'b0;
    repeat (10) core_step();
    check(h_req == 1'b0, "request dropped by the host reset");
    busy[7] = 1'b0;
    repeat (10) core_step();
    check(g_pc[1].g_alone.u_pc.u_macro.mem[57] !== 32'hDEAD_0007, "cancelled write never performed");
    axi_rst_n = 1'b1;
    repeat (4) axi_step();
    bready = 1'b0;
    expect_write(line_address(7, 16'h18), 32'h0000_0707, 4'hF, 2'b00);
    expect_read(line_address(7, 16'h14), 32'h0, 2'b00);
    check(g_pc[1].g_alone.u_pc.u_macro.mem[57] !== 32'hDEAD_0007, "cancelled write still absent");
    expect_read(16'h0008, 32'h0, 2'b00);

    $display("tb_host: core reset with a waiting write");
    for (int kind = 0; kind < 4; kind++) begin
      pulse_flag(kind, 21);
    end
    busy[7] = 1'b1;
    start_write(line_address(7, 16'h1C), 32'hCAFE_0007, 4'hF);
    repeat (10) core_step();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    finish_write(resp, 50);
    check(resp == 2'b10, "waiting write answers SLVERR in the core reset");
    busy[7] = 1'b0;
    expect_read(16'h0008, 32'h1, 2'b00);
    check(g_pc[1].g_alone.u_pc.u_macro.mem[58] !== 32'hCAFE_0007, "write abandoned by the core reset never performed");
    expect_read(16'h0020, 32'h0, 2'b00);
    expect_read(line_address(9, 16'h90), 32'h0, 2'b00);
    expect_read(line_address(6, 16'hA0 + 4*(8 + 1)), 32'h0123_4567, 2'b00);
    for (int kind = 0; kind < 4; kind++) begin
      expect_read(16'h0030 + 16'(8 * kind), 32'h0, 2'b00);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
