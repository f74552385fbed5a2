// Prefilter engine
module ppe_pfe (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [5:0]   line,
  input  logic         parity,
  output logic         done,
  output logic [5:0]   pc_req,
  output logic [5:0]   pc_we,
  output logic [53:0]  pc_addr,
  output logic [191:0] pc_wdata,
  input  logic [5:0]   pc_gnt,
  input  logic [5:0]   pc_rvalid,
  input  logic [191:0] pc_rdata,
  output logic         ps1_req,
  output logic [8:0]   ps1_addr,
  input  logic         ps1_gnt,
  input  logic         ps1_rvalid,
  input  logic [31:0]  ps1_rdata,
  output logic         ob0_req,
  output logic         ob0_we,
  output logic [8:0]   ob0_addr,
  output logic [31:0]  ob0_wdata,
  input  logic         ob0_gnt,
  output logic         ob1_req,
  output logic         ob1_we,
  output logic [8:0]   ob1_addr,
  output logic [31:0]  ob1_wdata,
  input  logic         ob1_gnt
);

  localparam int BANKS = 6;
  localparam int TAPS = 48;
  localparam int WINDOW = 47;
  localparam int SYMBOLS = 12;
  localparam logic [4:0] PC_READS = 5'd16;
  localparam logic [3:0] PS1_READS = 4'd12;
  localparam logic [5:0] LAST_TAP = 6'd47;
  localparam logic [3:0] LAST_SYMBOL = 4'd11;
  localparam logic signed [39:0] ROUNDING = 40'sd8192;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    FLUSH,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [5:0]  line_id;
  logic        buffer;

  // Coefficient and history loads
  logic [4:0]  pc_issued [BANKS];
  logic [4:0]  pc_received [BANKS];
  logic [5:0]  pc_pending;
  logic [2:0]  pc_word [BANKS];
  logic        pc_write;
  logic [31:0] pc_data;
  logic [15:0] pc_value [BANKS];
  logic [BANKS-1:0] g_shift;
  logic [BANKS-1:0] w_shift;
  logic [3:0]  ps1_issued;
  logic [3:0]  ps1_received;
  logic [15:0] ps1_value;
  logic        loads_done;

  // Coefficient ring g(47-i), window ring y(n-47+i) and committed block
  logic [15:0] g_ring [TAPS];
  logic [15:0] w_ring [WINDOW];
  logic [15:0] block [SYMBOLS];
  logic [15:0] w_tail;
  logic        ring_shift;

  // Tap and symbol counters
  logic [5:0]  tap;
  logic [3:0]  symbol;
  logic        issue;
  logic        advance;

  // Multiply-accumulate pipeline
  logic signed [20:0] product_part [4];
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic signed [31:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [39:0] sum;
  logic               sum_done;
  logic [15:0]        z;

  // Output and write-back words
  logic [3:0]  out_count;
  logic [15:0] z_even;
  logic        ob_req;
  logic        ob_gnt;
  logic [8:0]  ob_address;
  logic [31:0] ob_data;
  logic        ob_busy;
  logic        ob_need;
  logic [1:0]  zero_count;
  logic [15:0] history_high;
  logic        wb_need;
  logic        wb_busy;
  logic [4:0]  wb_word;
  logic [2:0]  wb_bank;

  // Step through the block
  assign pc_pending = pc_req & ~pc_gnt;
  assign ob_gnt = buffer ? ob1_gnt : ob0_gnt;
  assign ob_busy = ob_req & ~ob_gnt;
  assign wb_busy = (pc_pending != '0);
  assign ob_need = sum_done & out_count[0];
  assign wb_need = (phase == RUN) & (symbol == LAST_SYMBOL) & tap[0];
  assign advance = ((phase == RUN) | (phase == DRAIN)) & ~(ob_need & ob_busy) & ~(wb_need & wb_busy);
  assign issue = (phase == RUN) & advance;
  assign ring_shift = issue;

  always_comb begin
    loads_done = (ps1_received == PS1_READS);
    for (int j = 0; j < BANKS; j++) begin
      loads_done = loads_done & (pc_received[j] == PC_READS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (loads_done) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (issue && tap == LAST_TAP && symbol == LAST_SYMBOL) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (advance && sum_done && out_count == LAST_SYMBOL) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (!ob_busy && zero_count == 2'd1) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (!ob_busy && !wb_busy) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      line_id <= line;
      buffer <= parity;
    end
  end

  // Count taps and symbols
  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      tap <= '0;
      symbol <= '0;
    end else if (issue) begin
      if (tap == LAST_TAP) begin
        tap <= '0;
        symbol <= symbol + 4'd1;
      end else begin
        tap <= tap + 6'd1;
      end
    end
  end

  // Read each bank's sixteen halves, each bank at its own pace
  always_ff @(posedge clk) begin
    if (rst) begin
      pc_req <= '0;
      for (int j = 0; j < BANKS; j++) begin
        pc_issued[j] <= '0;
      end
    end else if (phase == IDLE) begin
      pc_req <= '0;
      for (int j = 0; j < BANKS; j++) begin
        pc_issued[j] <= '0;
      end
      if (start) begin
        pc_req <= '1;
        for (int j = 0; j < BANKS; j++) begin
          pc_issued[j] <= 5'd1;
        end
      end
    end else if (phase == LOAD) begin
      for (int j = 0; j < BANKS; j++) begin
        if (!pc_pending[j] && pc_issued[j] != PC_READS) begin
          pc_req[j] <= 1'b1;
          pc_issued[j] <= pc_issued[j] + 5'd1;
        end else begin
          pc_req[j] <= pc_pending[j];
        end
      end
    end else if (wb_need && advance) begin
      pc_req <= 6'b1 << wb_bank;
    end else begin
      pc_req <= pc_pending;
    end
  end

  // Place history word q at bank q/4, word 4 + q%4
  assign wb_word = 5'd23 - 5'(tap[5:1]);
  assign wb_bank = wb_word[4:2];

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      pc_write <= 1'b0;
      for (int j = 0; j < BANKS; j++) begin
        pc_word[j] <= 3'd3;
      end
    end else if (phase == LOAD) begin
      for (int j = 0; j < BANKS; j++) begin
        if (!pc_pending[j] && pc_issued[j] != PC_READS) begin
          pc_word[j] <= {pc_issued[j][3], ~pc_issued[j][2:1]};
        end
      end
    end else if (wb_need && advance) begin
      pc_word[wb_bank] <= {1'b1, wb_word[1:0]};
      pc_write <= 1'b1;
      pc_data <= {history_high, w_ring[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RUN && symbol == LAST_SYMBOL && !tap[0] && advance) begin
      history_high <= w_ring[0];
    end
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      pc_addr[9*j +: 9] = {line_id, pc_word[j]};
    end
  end

  assign pc_we = {BANKS{pc_write}};
  assign pc_wdata = {BANKS{pc_data}};

  // Shift each bank's halves into its ring segment, high half first
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < BANKS; j++) begin
        pc_received[j] <= '0;
      end
    end else if (phase == IDLE) begin
      for (int j = 0; j < BANKS; j++) begin
        pc_received[j] <= '0;
      end
    end else begin
      for (int j = 0; j < BANKS; j++) begin
        if (pc_rvalid[j]) begin
          pc_received[j] <= pc_received[j] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      if (pc_received[j][0]) begin
        pc_value[j] = pc_rdata[32*j +: 16];
      end else begin
        pc_value[j] = pc_rdata[32*j+16 +: 16];
      end
      g_shift[j] = (phase == LOAD) & pc_rvalid[j] & ~pc_received[j][3];
      w_shift[j] = (phase == LOAD) & pc_rvalid[j] & pc_received[j][3];
    end
  end

  // Rotate the coefficient ring, or load its segments
  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      for (int i = 40 - 8*j; i < 48 - 8*j; i++) begin
        if (g_shift[j] || ring_shift) begin
          if (i != 47 - 8*j) begin
            g_ring[i] <= g_ring[i+1];
          end else if (g_shift[j]) begin
            g_ring[i] <= pc_value[j];
          end else begin
            g_ring[i] <= g_ring[(i+1) % TAPS];
          end
        end
      end
    end
  end

  // Rotate the window ring, entering y(n) in place of y(n-47)
  assign w_tail = (tap == '0) ? block[0] : w_ring[0];

  always_ff @(posedge clk) begin
    for (int j = 0; j < BANKS; j++) begin
      for (int i = 39 - 8*j; i < 47 - 8*j; i++) begin
        if (i >= 0) begin
          if (w_shift[j] || ring_shift) begin
            if (i != 46 - 8*j) begin
              w_ring[i] <= w_ring[i+1];
            end else if (w_shift[j]) begin
              w_ring[i] <= pc_value[j];
            end else if (j == 0) begin
              w_ring[i] <= w_tail;
            end else begin
              w_ring[i] <= w_ring[i+1];
            end
          end
        end
      end
    end
  end

  // Read the committed block, low half first
  always_ff @(posedge clk) begin
    if (rst) begin
      ps1_req <= 1'b0;
      ps1_issued <= '0;
      ps1_received <= '0;
    end else if (phase == IDLE) begin
      ps1_issued <= '0;
      ps1_received <= '0;
      if (start) begin
        ps1_req <= 1'b1;
        ps1_issued <= 4'd1;
      end
    end else begin
      if (ps1_gnt) begin
        if (ps1_issued == PS1_READS) begin
          ps1_req <= 1'b0;
        end else begin
          ps1_issued <= ps1_issued + 4'd1;
        end
      end
      if (ps1_rvalid) begin
        ps1_received <= ps1_received + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      ps1_addr <= {line, 3'd0};
    end else if (ps1_gnt) begin
      ps1_addr[2:0] <= ps1_issued[3:1];
    end
  end

  assign ps1_value = ps1_received[0] ? ps1_rdata[31:16] : ps1_rdata[15:0];

  always_ff @(posedge clk) begin
    if ((phase == LOAD && ps1_rvalid) || (ring_shift && tap == '0)) begin
      for (int n = 0; n < SYMBOLS - 1; n++) begin
        block[n] <= block[n+1];
      end
      block[SYMBOLS-1] <= ps1_value;
    end
  end

  // Form partial products of g and four-bit slices of y
  always_ff @(posedge clk) begin
    if (advance) begin
      product_part[0] <= $signed(g_ring[0]) * $signed({1'b0, w_ring[0][3:0]});
      product_part[1] <= $signed(g_ring[0]) * $signed({1'b0, w_ring[0][7:4]});
      product_part[2] <= $signed(g_ring[0]) * $signed({1'b0, w_ring[0][11:8]});
      product_part[3] <= 21'($signed(g_ring[0]) * $signed(w_ring[0][15:12]));
    end
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    if (advance) begin
      product <= 32'(product_part[0]) + (32'(product_part[1]) <<< 4) + (32'(product_part[2]) <<< 8) + (32'(product_part[3]) <<< 12);
    end
  end

  // Accumulate with the rounding constant in the first term
  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      if (product_first) begin
        sum <= 40'(product) + ROUNDING;
      end else begin
        sum <= sum + 40'(product);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_done <= 1'b0;
    end else if (phase == IDLE) begin
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done <= 1'b0;
    end else if (advance) begin
      part_valid <= issue;
      part_first <= (tap == '0);
      part_last <= (tap == LAST_TAP);
      product_valid <= part_valid;
      product_first <= part_first;
      product_last <= part_last;
      sum_done <= product_valid & product_last;
    end
  end

  // Saturate the shifted sum to 16 bits
  always_comb begin
    if (sum[39:29] == {11{sum[29]}}) begin
      z = sum[29:14];
    end else if (sum[39]) begin
      z = 16'h8000;
    end else begin
      z = 16'h7fff;
    end
  end

  // Pair the samples into output words
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      out_count <= '0;
    end else if (advance && sum_done) begin
      out_count <= out_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_done && !out_count[0]) begin
      z_even <= z;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ob_req <= 1'b0;
      zero_count <= '0;
    end else begin
      if (advance && ob_need) begin
        ob_req <= 1'b1;
      end else if (phase == FLUSH && !ob_busy) begin
        ob_req <= 1'b1;
        zero_count <= zero_count + 2'd1;
      end else if (ob_gnt) begin
        ob_req <= 1'b0;
      end
      if (phase == IDLE) begin
        zero_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ob_need) begin
      ob_address <= {line_id, out_count[3:1]};
      ob_data <= {z, z_even};
    end else if (phase == FLUSH && !ob_busy) begin
      ob_address <= {line_id, 2'b11, zero_count[0]};
      ob_data <= '0;
    end
  end

  assign ob0_req = ob_req & ~buffer;
  assign ob1_req = ob_req & buffer;
  assign ob0_we = 1'b1;
  assign ob1_we = 1'b1;
  assign ob0_addr = ob_address;
  assign ob1_addr = ob_address;
  assign ob0_wdata = ob_data;
  assign ob1_wdata = ob_data;

endmodule
