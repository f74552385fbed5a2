// Hand-off test top

module ppe_top (
  input         clk,
  input         axi_clk,
  input         rst_n,
  input         axi_rst_n,
  input         din_valid,
  output        din_ready,
  input  [31:0] din_data,
  input  [5:0]  din_tag,
  input         hw_request,
  input  [5:0]  hw_slot,
  output [15:0] hw_sample,
  output        hw_answer,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [15:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [15:0] s_axi_araddr,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        irq,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire hw_req;
  wire hw_valid;

  // Launch the highway request from a flop of the chip
  sky130_fd_sc_hd__dfxtp_1 u_request_flop (
    .CLK(clk),
    .D(hw_request),
    .Q(hw_req)
  );

  // Capture the highway answer in a flop of the chip
  sky130_fd_sc_hd__dfxtp_1 u_answer_flop (
    .CLK(clk),
    .D(hw_valid),
    .Q(hw_answer)
  );

  ppe u_ppe (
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
