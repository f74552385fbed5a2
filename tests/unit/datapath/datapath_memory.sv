// Behavioral memory port for the datapath testbenches
module datapath_memory #(
  parameter int ADDR_BITS = 9,
  parameter bit PINS = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 req,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [31:0]          wdata,
  output logic                 gnt,
  output logic                 rvalid,
  output logic [31:0]          rdata
);

  logic [31:0]          captured;

  logic [31:0]          words [2**ADDR_BITS];
  logic                 allow;
  logic                 read_issued;
  logic [31:0]          read_word;
  logic                 waiting;
  logic                 last_we;
  logic [ADDR_BITS-1:0] last_addr;
  logic [31:0]          last_wdata;

  // Per-cycle grant chance in percent, set by the testbench
  int grant_percent = 100;
  int reads = 0;
  int writes = 0;
  int protocol_errors = 0;

  // Grant in the request cycle when this cycle's draw allows it
  assign gnt = req & allow & ~rst;

  always @(posedge clk) begin
    allow <= ($urandom_range(99) < grant_percent);
  end

  // Write at the grant edge, return read data two cycles after the grant, or with PINS set in the
  // cycle after the grant, as the macro's data pins give it
  assign rdata = PINS ? read_word : captured;

  always @(posedge clk) begin
    if (gnt && we) begin
      words[addr] <= wdata;
      writes <= writes + 1;
    end
    if (gnt && !we) begin
      reads <= reads + 1;
    end
    read_issued <= gnt & ~we;
    read_word <= words[addr];
    rvalid <= read_issued & ~rst;
    if (read_issued) begin
      captured <= read_word;
    end
  end

  // Check that a waiting request holds its address and data
  always @(posedge clk) begin
    if (waiting && !rst) begin
      if (!req || we != last_we || addr != last_addr || (we && wdata != last_wdata)) begin
        protocol_errors <= protocol_errors + 1;
        $display("ERROR %m: request changed before its grant");
      end
    end
    waiting <= req & ~gnt & ~rst;
    last_we <= we;
    last_addr <= addr;
    last_wdata <= wdata;
  end

endmodule
