// AXI4-Lite slave and host registers
module ppe_axi #(
  parameter int N_STATES = 16
) (
  input  logic        axi_clk,
  input  logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        h_req,
  output logic        h_write,
  output logic [15:0] h_addr,
  output logic [31:0] h_wdata,
  output logic [3:0]  h_wstrb,
  input  logic        h_ack,
  input  logic [31:0] h_rdata,
  input  logic        h_err,
  input  logic        core_hold,
  output logic        host_quiet,
  input  logic [3:0]  flag_any
);

  localparam logic [31:0] ID_VALUE = 32'h5050_4502;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  logic        write_accept;
  logic        read_accept;
  logic        core_wait;
  logic        write_response;
  logic        read_response;
  logic        idle;
  logic        start_write;
  logic        start_read;
  logic [1:0]  response;
  logic [31:0] read_data;

  logic [15:0] access_addr;
  logic        local_access;
  logic [2:0]  local_index;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        status_clear;
  logic        enable_write;

  logic        core_reset_flag;
  logic        hold_sample;
  logic        hold_seen_in_reset;
  logic        core_left_reset;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;

  // Accept one access at a time, writes first
  assign idle = ~(write_accept | read_accept | core_wait | write_response | read_response);
  assign start_write = idle & ~core_hold & ~h_ack & s_axi_awvalid & s_axi_wvalid;
  assign start_read = idle & ~core_hold & ~h_ack & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;

  // Decode the accepted address
  assign access_addr = write_accept ? s_axi_awaddr : s_axi_araddr;
  assign local_access = access_addr[15:5] == 11'd0;
  assign local_index = access_addr[4:2];

  always_comb begin
    local_error = 1'b0;
    local_rdata = 32'd0;
    case (local_index)
      3'd0: begin
        local_rdata = ID_VALUE;
        local_error = write_accept;
      end
      3'd1: begin
        local_rdata = 32'(N_STATES);
        local_error = write_accept;
      end
      3'd2: begin
        local_rdata = {30'd0, core_hold, core_reset_flag};
      end
      3'd3: begin
        local_rdata = {27'd0, irq_enable};
      end
      3'd4: begin
        local_rdata = {27'd0, irq_status};
        local_error = write_accept;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  assign status_clear = write_accept & local_access & local_index == 3'd2 & s_axi_wstrb[0] & s_axi_wdata[0];
  assign enable_write = write_accept & local_access & local_index == 3'd3 & s_axi_wstrb[0];

  // Access sequence
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      core_wait <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      h_write <= 1'b0;
      response <= OKAY;
    end else begin
      write_accept <= start_write;
      read_accept <= start_read;

      if (write_accept | read_accept) begin
        h_write <= write_accept;
        if (local_access) begin
          response <= local_error ? SLVERR : OKAY;
          write_response <= write_accept;
          read_response <= read_accept;
        end else if (core_hold) begin
          response <= SLVERR;
          write_response <= write_accept;
          read_response <= read_accept;
        end else begin
          core_wait <= 1'b1;
        end
      end

      // Acknowledge wins over a hold seen at the same edge
      if (core_wait) begin
        if (h_ack) begin
          core_wait <= 1'b0;
          response <= h_err ? SLVERR : OKAY;
          write_response <= h_write;
          read_response <= ~h_write;
        end else if (core_hold) begin
          core_wait <= 1'b0;
          response <= SLVERR;
          write_response <= h_write;
          read_response <= ~h_write;
        end
      end

      if (write_response & s_axi_bready) begin
        write_response <= 1'b0;
      end
      if (read_response & s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // Request fields, stable while the request is up
  always_ff @(posedge axi_clk) begin
    if (write_accept | read_accept) begin
      h_addr <= access_addr;
    end
    if (write_accept) begin
      h_wdata <= s_axi_wdata;
      h_wstrb <= s_axi_wstrb;
    end
  end

  // Read data, zero with every error response
  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      read_data <= 32'd0;
      if (local_access && !local_error) begin
        read_data <= local_rdata;
      end
    end
    if (core_wait & h_ack & ~h_write & ~h_err) begin
      read_data <= h_rdata;
    end
  end

  // Detect the core leaving reset, also when it left during a host reset
  always_ff @(posedge axi_clk) begin
    hold_sample <= core_hold;
  end

  // Keep the last sample too: a hold that ends between the reset's first edges is gone from
  // core_hold at the first edge that the reset acts, and only the sample still shows it
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      hold_seen_in_reset <= hold_seen_in_reset | core_hold | hold_sample;
    end else begin
      hold_seen_in_reset <= 1'b0;
    end
  end

  assign core_left_reset = (hold_sample | hold_seen_in_reset) & ~core_hold;

  // Status and interrupt registers; a set wins over a clear
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      core_reset_flag <= 1'b0;
      irq_enable <= 5'd0;
      irq <= 1'b0;
    end else begin
      core_reset_flag <= (core_reset_flag & ~status_clear) | core_left_reset;
      if (enable_write) begin
        irq_enable <= s_axi_wdata[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  assign irq_status = {core_reset_flag, flag_any};

  // Ports
  // The handshakes close at once when the synchronised reset rises, since the registers behind
  // them are cleared only at the next edge. An access offered just after a short reset pulse
  // would otherwise be taken in the cycle that the reset clears, and lost.
  assign s_axi_awready = write_accept & ~axi_rst;
  assign s_axi_wready = write_accept & ~axi_rst;
  assign s_axi_arready = read_accept & ~axi_rst;
  assign s_axi_bvalid = write_response & ~axi_rst;
  assign s_axi_bresp = response;
  assign s_axi_rvalid = read_response & ~axi_rst;
  assign s_axi_rresp = response;
  assign s_axi_rdata = read_data;
  assign h_req = core_wait;
  assign host_quiet = ~core_wait | axi_rst;

endmodule
