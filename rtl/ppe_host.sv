// Core side of the host port
module ppe_host (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_hold,

  input  logic         h_req,
  input  logic         h_write,
  input  logic [15:0]  h_addr,
  input  logic [31:0]  h_wdata,
  input  logic [3:0]   h_wstrb,
  output logic         h_ack,
  output logic [31:0]  h_rdata,
  output logic         h_err,

  output logic         en_wr,
  output logic [63:0]  en_wdata,
  output logic [63:0]  en_wmask,
  input  logic [63:0]  en,
  input  logic [63:0]  active,
  input  logic [63:0]  busy,
  output logic         host_wait,
  output logic [5:0]   host_wait_line,

  input  logic         overrun_set,
  input  logic [5:0]   overrun_line,
  input  logic         underrun_set,
  input  logic [5:0]   underrun_line,
  input  logic         cfgerr_set,
  input  logic [5:0]   cfgerr_line,
  input  logic         sat_set,
  input  logic [5:0]   sat_line,
  input  logic         line_clear,
  input  logic [5:0]   line_clear_id,
  output logic [3:0]   flag_any,

  input  logic [5:0]   k_rd_line,
  output logic [6:0]   k_rd_data,

  output logic [5:0]   pc_req,
  output logic [5:0]   pc_we,
  output logic [23:0]  pc_wmask,
  output logic [53:0]  pc_addr,
  output logic [191:0] pc_wdata,
  input  logic [5:0]   pc_gnt,
  input  logic [5:0]   pc_rvalid,
  input  logic [191:0] pc_rdata,

  output logic         ps0_req,
  output logic         ps0_we,
  output logic [3:0]   ps0_wmask,
  output logic [8:0]   ps0_addr,
  output logic [31:0]  ps0_wdata,
  input  logic         ps0_gnt,
  input  logic         ps0_rvalid,
  input  logic [31:0]  ps0_rdata,

  output logic         ps1_req,
  output logic [8:0]   ps1_addr,
  input  logic         ps1_gnt,
  input  logic         ps1_rvalid,
  input  logic [31:0]  ps1_rdata,

  output logic         ps2_req,
  output logic [8:0]   ps2_addr,
  input  logic         ps2_gnt,
  input  logic         ps2_rvalid,
  input  logic [31:0]  ps2_rdata,

  output logic         cm_req,
  output logic         cm_we,
  output logic [3:0]   cm_wmask,
  output logic [7:0]   cm_addr,
  output logic [31:0]  cm_wdata,
  input  logic         cm_gnt,
  input  logic         cm_rvalid,
  input  logic [31:0]  cm_rdata
);

  // Access targets
  typedef enum logic [3:0] {
    T_ERROR,
    T_REG,
    T_K,
    T_PC,
    T_PS0,
    T_PS1,
    T_PS2,
    T_CM
  } target_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT,
    S_EXEC,
    S_MEM,
    S_READ,
    S_ACK
  } state_t;

  // Core register words, by address bits 6:2
  localparam logic [4:0] R_EN_LO = 5'd8;
  localparam logic [4:0] R_BUSY_HI = 5'd21;
  localparam logic [3:0] P_EN = 4'd4;
  localparam logic [3:0] P_ACTIVE = 4'd5;
  localparam logic [3:0] P_OVERRUN = 4'd6;
  localparam logic [3:0] P_UNDERRUN = 4'd7;
  localparam logic [3:0] P_CFGERR = 4'd8;
  localparam logic [3:0] P_SAT = 4'd9;
  localparam logic [3:0] P_BUSY = 4'd10;

  state_t      state;
  target_t     target;
  target_t     decode_target;
  logic        decode_window;
  logic [5:0]  decode_line;
  logic [2:0]  decode_bank;
  logic [8:0]  decode_word;
  logic [7:0]  window_offset;

  logic        window;
  logic [5:0]  line;
  logic [2:0]  bank;
  logic [8:0]  word;
  logic [4:0]  reg_word;
  logic [3:0]  reg_pair;
  logic        reg_high;

  logic        go;
  logic        mem_go;
  logic [5:0]  pc_bank;
  logic        target_gnt;
  logic        read_grant;
  logic [9:0]  read_source;
  logic [9:0]  read_select;
  logic        read_issued;
  logic        read_load;
  logic [9:0]  return_valid;
  logic [31:0] return_data [10];
  logic [31:0] return_rdata;
  logic        line_busy;
  logic [31:0] byte_mask;
  logic [63:0] write_mask;
  logic [31:0] reg_rdata;
  logic [63:0] reg_pair_value;

  logic [63:0] overrun;
  logic [63:0] underrun;
  logic [63:0] cfgerr;
  logic [63:0] sat;
  logic [63:0] clear_lines;
  logic        flag_write;
  logic [6:0]  k_file [64];
  logic [6:0]  k_line;
  logic        k_write;
  logic [63:0] k_row_write;

  // Gated clocks
  logic        rdata_clk;
  logic        overrun_clk;
  logic        underrun_clk;
  logic        cfgerr_clk;
  logic        sat_clk;
  logic [63:0] k_row_clk;

  // Decode the host address
  assign window_offset = h_addr[7:0];

  always_comb begin
    decode_target = T_ERROR;
    decode_window = 1'b0;
    decode_line = h_addr[13:8];
    decode_bank = window_offset[6:4];
    decode_word = {h_addr[13:8], 1'b0, window_offset[3:2]};
    if (h_addr[15:8] == 8'h00) begin
      if (h_addr[7:2] >= 6'(R_EN_LO) && h_addr[7:2] <= 6'(R_BUSY_HI)) begin
        decode_target = T_REG;
      end
    end else if (h_addr[15:14] == 2'b01) begin
      decode_window = 1'b1;
      if (window_offset < 8'h60) begin
        decode_target = T_PC;
      end else if (window_offset < 8'h80) begin
        decode_target = T_PS0;
        decode_word = {h_addr[13:8], window_offset[4:2]};
      end else if (window_offset < 8'h90) begin
        decode_target = T_CM;
        decode_word = {1'b0, h_addr[13:8], window_offset[3:2]};
      end else if (window_offset[7:2] == 6'h24) begin
        decode_target = T_K;
      end else if (window_offset >= 8'hA0) begin
        if (!h_write) begin
          decode_target = T_PC;
        end
        decode_bank = 3'(window_offset[7:4] - 4'hA);
        decode_word = {h_addr[13:8], 1'b1, window_offset[3:2]};
      end
    end else if (h_addr[15:12] == 4'h8) begin
      decode_window = 1'b1;
      decode_line = h_addr[11:6];
      decode_word = {h_addr[11:6], h_addr[4:2]};
      if (!h_write && h_addr[5]) begin
        decode_target = T_PS2;
      end else if (!h_write) begin
        decode_target = T_PS1;
      end
    end
    if (h_write && decode_target == T_REG) begin
      if (h_addr[6:3] == P_ACTIVE || h_addr[6:3] == P_BUSY) begin
        decode_target = T_ERROR;
      end
    end
  end

  // Access sequence
  assign go = h_req & ~core_hold;
  assign mem_go = state == S_MEM && go;
  assign line_busy = busy[line];

  // Select the bank as one-hot; codes 6 and 7 never reach a PC access
  assign pc_bank = 6'd1 << bank;

  always_comb begin
    case (target)
      T_PC: target_gnt = |(pc_gnt & pc_bank);
      T_PS0: target_gnt = ps0_gnt;
      T_PS1: target_gnt = ps1_gnt;
      T_PS2: target_gnt = ps2_gnt;
      T_CM: target_gnt = cm_gnt;
      default: target_gnt = 1'b0;
    endcase
  end

  // Name the macro that answers the read: PC0 to PC5, PS0, PS1, PS2, CM
  always_comb begin
    read_source = 10'd0;
    case (target)
      T_PC: read_source[5:0] = pc_bank;
      T_PS0: read_source[6] = 1'b1;
      T_PS1: read_source[7] = 1'b1;
      T_PS2: read_source[8] = 1'b1;
      T_CM: read_source[9] = 1'b1;
      default: read_source = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      target <= T_ERROR;
      window <= 1'b0;
      h_ack <= 1'b0;
      h_err <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (go) begin
            target <= decode_target;
            window <= decode_window;
            h_err <= decode_target == T_ERROR;
            if (decode_target == T_ERROR) begin
              h_ack <= 1'b1;
              state <= S_ACK;
            end else if (decode_window) begin
              state <= S_WAIT;
            end else begin
              state <= S_EXEC;
            end
          end
        end
        S_WAIT: begin
          if (!h_req) begin
            state <= S_IDLE;
          end else if (!line_busy && !core_hold && target == T_K) begin
            state <= S_EXEC;
          end else if (!line_busy && !core_hold) begin
            state <= S_MEM;
          end
        end
        S_EXEC: begin
          if (!h_req) begin
            state <= S_IDLE;
          end else if (!core_hold) begin
            h_ack <= 1'b1;
            state <= S_ACK;
          end
        end
        S_MEM: begin
          if (!h_req) begin
            state <= S_IDLE;
          end else if (mem_go && target_gnt) begin
            if (h_write) begin
              h_ack <= 1'b1;
              state <= S_ACK;
            end else begin
              state <= S_READ;
            end
          end
        end
        S_READ: begin
          if (read_load && h_req) begin
            h_ack <= 1'b1;
            state <= S_ACK;
          end else if (read_load) begin
            state <= S_IDLE;
          end
        end
        S_ACK: begin
          if (!h_req) begin
            h_ack <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Access fields, held for the whole access
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      line <= decode_line;
      bank <= decode_bank;
      word <= decode_word;
      reg_word <= h_addr[6:2];
    end
  end

  assign reg_pair = reg_word[4:1];
  assign reg_high = reg_word[0];

  // Register the read's macro and its return edge at the grant. A macro answers in the second
  // cycle after the grant, so the load edge is known at the grant and no decode of the state,
  // target or bank lies before h_rdata. The select clears at the return, so no later rvalid can
  // load h_rdata.
  assign read_grant = mem_go && target_gnt && !h_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 10'd0;
      read_issued <= 1'b0;
      read_load <= 1'b0;
    end else begin
      read_issued <= read_grant;
      read_load <= read_issued;
      if (read_grant) begin
        read_select <= read_source;
      end else if (read_load) begin
        read_select <= 10'd0;
      end
    end
  end

  // Gather the returned word from the selected macro
  assign return_valid = {cm_rvalid, ps2_rvalid, ps1_rvalid, ps0_rvalid, pc_rvalid};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      return_data[i] = pc_rdata[32*i +: 32];
    end
    return_data[6] = ps0_rdata;
    return_data[7] = ps1_rdata;
    return_data[8] = ps2_rdata;
    return_data[9] = cm_rdata;
    return_rdata = 32'd0;
    for (int i = 0; i < 10; i++) begin
      return_rdata = return_rdata | ({32{read_select[i] & return_valid[i]}} & return_data[i]);
    end
  end

  // Read data
  ppe_clkgate u_rdata_gate (
    .clk         (clk),
    .enable      (state == S_EXEC || read_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // The gate opens only for these two, so the register word needs no test of its own
  always_ff @(posedge rdata_clk) begin
    if (read_load) begin
      h_rdata <= return_rdata;
    end else begin
      h_rdata <= target == T_K ? {25'd0, k_line} : reg_rdata;
    end
  end

  always_comb begin
    case (reg_pair)
      P_EN: reg_pair_value = en;
      P_ACTIVE: reg_pair_value = active;
      P_OVERRUN: reg_pair_value = overrun;
      P_UNDERRUN: reg_pair_value = underrun;
      P_CFGERR: reg_pair_value = cfgerr;
      P_SAT: reg_pair_value = sat;
      default: reg_pair_value = busy;
    endcase
  end

  assign reg_rdata = reg_high ? reg_pair_value[63:32] : reg_pair_value[31:0];

  // Line enables
  assign byte_mask = {{8{h_wstrb[3]}}, {8{h_wstrb[2]}}, {8{h_wstrb[1]}}, {8{h_wstrb[0]}}};
  assign write_mask = reg_high ? {byte_mask, 32'd0} : {32'd0, byte_mask};
  assign en_wr = state == S_EXEC && go && h_write && target == T_REG && reg_pair == P_EN;
  assign en_wdata = {h_wdata, h_wdata};
  assign en_wmask = write_mask;

  // Sticky line flags; a set wins over a clear
  assign flag_write = state == S_EXEC && go && h_write && target == T_REG;

  always_comb begin
    clear_lines = 64'd0;
    if (line_clear) begin
      clear_lines[line_clear_id] = 1'b1;
    end
  end

  // Clock each flag vector only when a reset, a line clear, a host write or a set may change it
  ppe_clkgate u_overrun_gate (
    .clk         (clk),
    .enable      (rst || line_clear || (flag_write && reg_pair == P_OVERRUN) || overrun_set),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge overrun_clk) begin
    if (rst) begin
      overrun <= 64'd0;
    end else begin
      overrun <= overrun & ~clear_lines & ~({64{flag_write && reg_pair == P_OVERRUN}} & write_mask & en_wdata);
      if (overrun_set) begin
        overrun[overrun_line] <= 1'b1;
      end
    end
  end

  ppe_clkgate u_underrun_gate (
    .clk         (clk),
    .enable      (rst || line_clear || (flag_write && reg_pair == P_UNDERRUN) || underrun_set),
    .test_enable (scan_en),
    .gated_clk   (underrun_clk)
  );

  always_ff @(posedge underrun_clk) begin
    if (rst) begin
      underrun <= 64'd0;
    end else begin
      underrun <= underrun & ~clear_lines & ~({64{flag_write && reg_pair == P_UNDERRUN}} & write_mask & en_wdata);
      if (underrun_set) begin
        underrun[underrun_line] <= 1'b1;
      end
    end
  end

  ppe_clkgate u_cfgerr_gate (
    .clk         (clk),
    .enable      (rst || line_clear || (flag_write && reg_pair == P_CFGERR) || cfgerr_set),
    .test_enable (scan_en),
    .gated_clk   (cfgerr_clk)
  );

  always_ff @(posedge cfgerr_clk) begin
    if (rst) begin
      cfgerr <= 64'd0;
    end else begin
      cfgerr <= cfgerr & ~clear_lines & ~({64{flag_write && reg_pair == P_CFGERR}} & write_mask & en_wdata);
      if (cfgerr_set) begin
        cfgerr[cfgerr_line] <= 1'b1;
      end
    end
  end

  ppe_clkgate u_sat_gate (
    .clk         (clk),
    .enable      (rst || line_clear || (flag_write && reg_pair == P_SAT) || sat_set),
    .test_enable (scan_en),
    .gated_clk   (sat_clk)
  );

  always_ff @(posedge sat_clk) begin
    if (rst) begin
      sat <= 64'd0;
    end else begin
      sat <= sat & ~clear_lines & ~({64{flag_write && reg_pair == P_SAT}} & write_mask & en_wdata);
      if (sat_set) begin
        sat[sat_line] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_any <= 4'd0;
    end else begin
      flag_any <= {|sat, |cfgerr, |underrun, |overrun};
    end
  end

  // Data bit counts
  assign k_line = k_file[line];
  assign k_rd_data = k_file[k_rd_line];

  // Write one line's count, each line on its own gated clock, which a reset also opens
  assign k_write = state == S_EXEC && go && h_write && target == T_K && h_wstrb[0];

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      k_row_write[l] = rst | (k_write & (line == 6'(l)));
    end
  end

  for (genvar l = 0; l < 64; l++) begin : g_k_row
    logic [6:0] count;

    ppe_clkgate u_k_gate (
      .clk         (clk),
      .enable      (k_row_write[l]),
      .test_enable (scan_en),
      .gated_clk   (k_row_clk[l])
    );

    always_ff @(posedge k_row_clk[l]) begin
      if (rst) begin
        count <= 7'd0;
      end else begin
        count <= h_wdata[6:0];
      end
    end

    assign k_file[l] = count;
  end

  // Memory ports, lowest priority on every macro
  assign host_wait = window && (state == S_WAIT || state == S_EXEC || state == S_MEM || state == S_READ);
  assign host_wait_line = line;

  assign pc_req = {6{mem_go && target == T_PC}} & pc_bank;

  assign pc_we = {6{h_write}};
  assign pc_wmask = {6{h_wstrb}};
  assign pc_addr = {6{word}};
  assign pc_wdata = {6{h_wdata}};

  assign ps0_req = mem_go && target == T_PS0;
  assign ps0_we = h_write;
  assign ps0_wmask = h_wstrb;
  assign ps0_addr = word;
  assign ps0_wdata = h_wdata;

  assign ps1_req = mem_go && target == T_PS1;
  assign ps1_addr = word;

  assign ps2_req = mem_go && target == T_PS2;
  assign ps2_addr = word;

  assign cm_req = mem_go && target == T_CM;
  assign cm_we = h_write;
  assign cm_wmask = h_wstrb;
  assign cm_addr = word[7:0];
  assign cm_wdata = h_wdata;

endmodule
