// 512x32 macro wrapper
module ppe_sram512 #(
  parameter int N_PORTS = 2,
  parameter bit CAPTURE = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [N_PORTS-1:0]      req,
  input  logic [N_PORTS-1:0]      we,
  input  logic [4*N_PORTS-1:0]    wmask,
  input  logic [9*N_PORTS-1:0]    addr,
  input  logic [32*N_PORTS-1:0]   wdata,
  output logic [N_PORTS-1:0]      gnt,
  output logic [N_PORTS-1:0]      rvalid,
  output logic [31:0]             rdata
);

  logic [N_PORTS-1:0]       higher;
  logic                     granted;
  logic                     sel_we;
  logic [3:0]               sel_wmask;
  logic [8:0]               sel_addr;
  logic [31:0]              sel_wdata;
  logic [N_PORTS-1:0]       read_granted;
  logic [N_PORTS-1:0]       read_issued;
  logic                     capture;
  logic                     capture_clk;
  logic [31:0]              dout;
  logic [31:0]              dout_unused;

  // Grant the lowest requesting port
  assign higher[0] = 1'b0;

  for (genvar i = 1; i < N_PORTS; i++) begin : g_priority
    assign higher[i] = higher[i-1] | req[i-1];
  end

  assign gnt = req & ~higher & {N_PORTS{~rst}};
  assign granted = |gnt;

  // Select the granted port's pins
  always_comb begin
    sel_we = 1'b0;
    sel_wmask = '0;
    sel_addr = '0;
    sel_wdata = '0;
    for (int i = 0; i < N_PORTS; i++) begin
      sel_we = sel_we | (gnt[i] & we[i]);
      sel_wmask = sel_wmask | ({4{gnt[i]}} & wmask[4*i +: 4]);
      sel_addr = sel_addr | ({9{gnt[i]}} & addr[9*i +: 9]);
      sel_wdata = sel_wdata | ({32{gnt[i]}} & wdata[32*i +: 32]);
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~granted | rst | scan_en),
    .web0   (~sel_we),
    .wmask0 (sel_wmask),
    .addr0  (sel_addr),
    .din0   (sel_wdata),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  (dout_unused)
  );

  // Track reads to the capture edge
  assign read_granted = gnt & ~we;
  assign capture = |read_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
      rvalid <= '0;
    end else begin
      read_issued <= read_granted;
      rvalid <= read_issued;
    end
  end

  // Capture read data at the edge after the macro's read, or pass the data pins on to a user that
  // captures them itself
  if (CAPTURE) begin : g_capture
    ppe_clkgate u_capture_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      rdata <= dout;
    end
  end else begin : g_pins
    assign capture_clk = 1'b0;
    assign rdata = dout;
  end

endmodule
