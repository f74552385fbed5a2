// Prefilter engine
module ppe_pfe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  localparam logic [39:0] ROUNDING = 40'd8192;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    DRAIN,
    FLUSH,
    FINISH
  } phase_t;

  function automatic logic [39:0] majority(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  phase_t      phase;
  logic [5:0]  line_id;
  logic        buffer;

  // Gated clocks
  logic        issue_clk;
  logic        receive_clk;
  logic        block_clk;
  logic        product_clk;
  logic        row_clk;
  logic        chunk_clk;
  logic        sum_clk;
  logic        even_clk;
  logic        output_clk;
  logic        history_clk;
  logic        write_clk;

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
  logic [15:0]        operand;
  logic [7:0]         booth_one;
  logic [7:0]         booth_two;
  logic [7:0]         booth_negative;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [16:0]        booth_source;
  logic [39:0]        multiplicand;
  logic [39:0]        booth_magnitude [8];
  logic [39:0]        booth_row [9];
  logic [39:0]        first_sum [3];
  logic [39:0]        first_carry [3];
  logic [39:0]        second_sum [2];
  logic [39:0]        second_carry [2];
  logic [39:0]        product_row [4];
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [39:0]        total_sum;
  logic [39:0]        total_carry;
  logic [39:0]        third_sum [2];
  logic [39:0]        third_carry [2];
  logic [39:0]        fourth_sum;
  logic [39:0]        fourth_carry;
  logic [39:0]        fifth_sum;
  logic [39:0]        fifth_carry;
  logic [39:0]        sum_row;
  logic [39:0]        carry_row;
  logic               sum_ready;
  logic [14:0]        low_total;
  logic               low_carry;
  logic [7:0]         chunk_plain [4];
  logic [7:0]         chunk_plus [4];
  logic [6:0]         chunk_sum [4];
  logic               chunk_carry [5];
  logic [41:0]        wide_sum;
  logic [41:0]        wide_carry;
  logic               low_ready;
  logic [25:0]        sum;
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
  assign ob_busy = ob_req;
  assign wb_busy = (pc_req != '0);
  assign ob_need = sum_done & out_count[0];
  assign wb_need = (phase == RUN) & (symbol == LAST_SYMBOL) & tap[0];
  // Stall while a write issued at an earlier edge is still held, even if it is granted now.
  // The stall then depends on flops alone and not on this cycle's grants, which reach every enable.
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
    if (rst) begin
      buffer <= 1'b0;
    end else if (phase == IDLE && start) begin
      buffer <= parity;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      line_id <= line;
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
    end else if (phase == IDLE) begin
      pc_req <= '0;
      if (start) begin
        pc_req <= '1;
      end
    end else if (phase == LOAD) begin
      for (int j = 0; j < BANKS; j++) begin
        if (!pc_pending[j] && pc_issued[j] != PC_READS) begin
          pc_req[j] <= 1'b1;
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

  // Clock the load counters only while they count or clear
  ppe_clkgate u_issue_gate (
    .clk         (clk),
    .enable      (rst | (phase == IDLE) | (phase == LOAD)),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      for (int j = 0; j < BANKS; j++) begin
        pc_issued[j] <= '0;
      end
    end else if (phase == IDLE) begin
      for (int j = 0; j < BANKS; j++) begin
        pc_issued[j] <= start ? 5'd1 : 5'd0;
      end
    end else begin
      for (int j = 0; j < BANKS; j++) begin
        if (!pc_pending[j] && pc_issued[j] != PC_READS) begin
          pc_issued[j] <= pc_issued[j] + 5'd1;
        end
      end
    end
  end

  // Place history word q at bank q/4, word 4 + q%4
  assign wb_word = 5'd23 - 5'(tap[5:1]);
  assign wb_bank = wb_word[4:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_write <= 1'b0;
    end else if (phase == IDLE && start) begin
      pc_write <= 1'b0;
    end else if (phase == RUN && wb_need && advance) begin
      pc_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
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
    end
  end

  // Pair the history samples into write-back words
  ppe_clkgate u_history_gate (
    .clk         (clk),
    .enable      ((phase == RUN) & (symbol == LAST_SYMBOL) & ~tap[0] & advance),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_high <= w_ring[0];
  end

  ppe_clkgate u_write_gate (
    .clk         (clk),
    .enable      (wb_need & advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pc_data <= {history_high, w_ring[0]};
  end

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      pc_addr[9*j +: 9] = {line_id, pc_word[j]};
    end
  end

  assign pc_we = {BANKS{pc_write}};
  assign pc_wdata = {BANKS{pc_data}};

  // Shift each bank's halves into its ring segment, high half first
  ppe_clkgate u_receive_gate (
    .clk         (clk),
    .enable      (rst | (phase == IDLE) | (|pc_rvalid)),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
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

  // Rotate both rings, or load each bank's segments, on a gate for each segment
  assign w_tail = (tap == '0) ? block[0] : w_ring[0];

  for (genvar j = 0; j < BANKS; j++) begin : g_bank
    localparam int G_BASE = 40 - 8*j;
    localparam int W_BASE = (j == BANKS - 1) ? 0 : 39 - 8*j;
    localparam int W_SIZE = 47 - 8*j - W_BASE;

    logic        g_clk;
    logic        w_clk;
    logic [15:0] g_part [8];
    logic [15:0] w_part [W_SIZE];
    logic [15:0] w_enter;

    ppe_clkgate u_g_gate (
      .clk         (clk),
      .enable      (g_shift[j] | ring_shift),
      .test_enable (scan_en),
      .gated_clk   (g_clk)
    );

    always_ff @(posedge g_clk) begin
      for (int k = 0; k < 7; k++) begin
        g_part[k] <= g_part[k+1];
      end
      if (g_shift[j]) begin
        g_part[7] <= pc_value[j];
      end else begin
        g_part[7] <= g_ring[(G_BASE + 8) % TAPS];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_tap
      assign g_ring[G_BASE + k] = g_part[k];
    end

    // Enter y(n) in place of y(n-47) at the window's tail
    if (j == 0) begin : g_tail
      assign w_enter = w_tail;
    end else begin : g_link
      assign w_enter = w_ring[W_BASE + W_SIZE];
    end

    ppe_clkgate u_w_gate (
      .clk         (clk),
      .enable      (w_shift[j] | ring_shift),
      .test_enable (scan_en),
      .gated_clk   (w_clk)
    );

    always_ff @(posedge w_clk) begin
      for (int k = 0; k < W_SIZE - 1; k++) begin
        w_part[k] <= w_part[k+1];
      end
      if (w_shift[j]) begin
        w_part[W_SIZE-1] <= pc_value[j];
      end else begin
        w_part[W_SIZE-1] <= w_enter;
      end
    end

    for (genvar k = 0; k < W_SIZE; k++) begin : g_sample
      assign w_ring[W_BASE + k] = w_part[k];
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

  ppe_clkgate u_block_gate (
    .clk         (clk),
    .enable      ((phase == LOAD & ps1_rvalid) | (ring_shift & (tap == '0))),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int n = 0; n < SYMBOLS - 1; n++) begin
      block[n] <= block[n+1];
    end
    block[SYMBOLS-1] <= ps1_value;
  end

  // Register the coefficient and the Booth digits of the sample
  ppe_clkgate u_product_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    operand <= g_ring[0];
    for (int i = 0; i < 8; i++) begin
      booth_one[i] <= booth_source[2*i+1] ^ booth_source[2*i];
      booth_two[i] <= (booth_source[2*i +: 3] == 3'b011) | (booth_source[2*i +: 3] == 3'b100);
      booth_negative[i] <= booth_source[2*i+2];
    end
  end

  assign booth_source = {w_ring[0], 1'b0};
  assign multiplicand = 40'($signed(operand));

  // Form the rows, with the increments of negative rows in a row of their own
  always_comb begin
    booth_row[8] = '0;
    for (int i = 0; i < 8; i++) begin
      if (booth_one[i]) begin
        booth_magnitude[i] = multiplicand;
      end else if (booth_two[i]) begin
        booth_magnitude[i] = multiplicand << 1;
      end else begin
        booth_magnitude[i] = '0;
      end
      if (booth_negative[i]) begin
        booth_row[i] = ~booth_magnitude[i] << (2*i);
      end else begin
        booth_row[i] = booth_magnitude[i] << (2*i);
      end
      booth_row[8][2*i] = booth_negative[i];
    end
  end

  // Reduce nine rows to four in carry-save form
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      first_sum[t] = booth_row[3*t] ^ booth_row[3*t+1] ^ booth_row[3*t+2];
      first_carry[t] = majority(booth_row[3*t], booth_row[3*t+1], booth_row[3*t+2]) << 1;
    end
    second_sum[0] = first_sum[0] ^ first_carry[0] ^ first_sum[1];
    second_carry[0] = majority(first_sum[0], first_carry[0], first_sum[1]) << 1;
    second_sum[1] = first_carry[1] ^ first_sum[2] ^ first_carry[2];
    second_carry[1] = majority(first_carry[1], first_sum[2], first_carry[2]) << 1;
  end

  always_ff @(posedge product_clk) begin
    product_row[0] <= second_sum[0];
    product_row[1] <= second_carry[0];
    product_row[2] <= second_sum[1];
    product_row[3] <= second_carry[1];
  end

  // Accumulate in carry-save form, starting each sum from the rounding constant
  always_comb begin
    if (product_first) begin
      total_sum = ROUNDING;
      total_carry = '0;
    end else begin
      total_sum = sum_row;
      total_carry = carry_row;
    end
    third_sum[0] = product_row[0] ^ product_row[1] ^ product_row[2];
    third_carry[0] = majority(product_row[0], product_row[1], product_row[2]) << 1;
    third_sum[1] = product_row[3] ^ total_sum ^ total_carry;
    third_carry[1] = majority(product_row[3], total_sum, total_carry) << 1;
    fourth_sum = third_sum[0] ^ third_carry[0] ^ third_sum[1];
    fourth_carry = majority(third_sum[0], third_carry[0], third_sum[1]) << 1;
    fifth_sum = fourth_sum ^ fourth_carry ^ third_carry[1];
    fifth_carry = majority(fourth_sum, fourth_carry, third_carry[1]) << 1;
  end

  ppe_clkgate u_row_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    sum_row <= fifth_sum;
    carry_row <= fifth_carry;
  end

  // Resolve bits 39:14 of the finished sum by chunks, each added with and without a carry in
  assign low_total = {1'b0, sum_row[13:0]} + {1'b0, carry_row[13:0]};
  assign wide_sum = {2'd0, sum_row};
  assign wide_carry = {2'd0, carry_row};

  ppe_clkgate u_chunk_gate (
    .clk         (clk),
    .enable      (advance & sum_ready),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    low_carry <= low_total[14];
    for (int k = 0; k < 4; k++) begin
      chunk_plain[k] <= {1'b0, wide_sum[14+7*k +: 7]} + {1'b0, wide_carry[14+7*k +: 7]};
      chunk_plus[k] <= {1'b0, wide_sum[14+7*k +: 7]} + {1'b0, wide_carry[14+7*k +: 7]} + 8'd1;
    end
  end

  always_comb begin
    chunk_carry[0] = low_carry;
    for (int k = 0; k < 4; k++) begin
      if (chunk_carry[k]) begin
        chunk_sum[k] = chunk_plus[k][6:0];
        chunk_carry[k+1] = chunk_plus[k][7];
      end else begin
        chunk_sum[k] = chunk_plain[k][6:0];
        chunk_carry[k+1] = chunk_plain[k][7];
      end
    end
  end

  ppe_clkgate u_sum_gate (
    .clk         (clk),
    .enable      (advance & low_ready),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= {chunk_sum[3][4:0], chunk_sum[2], chunk_sum[1], chunk_sum[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      sum_ready <= 1'b0;
      low_ready <= 1'b0;
      sum_done <= 1'b0;
    end else if (phase == IDLE) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_ready <= 1'b0;
      low_ready <= 1'b0;
      sum_done <= 1'b0;
    end else if (advance) begin
      operand_valid <= issue;
      operand_first <= (tap == '0);
      operand_last <= (tap == LAST_TAP);
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
      sum_ready <= product_valid & product_last;
      low_ready <= sum_ready;
      sum_done <= low_ready;
    end
  end

  // Saturate the shifted sum to 16 bits
  always_comb begin
    if (sum[25:15] == {11{sum[15]}}) begin
      z = sum[15:0];
    end else if (sum[25]) begin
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

  ppe_clkgate u_even_gate (
    .clk         (clk),
    .enable      (advance & sum_done & ~out_count[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    z_even <= z;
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

  ppe_clkgate u_output_gate (
    .clk         (clk),
    .enable      ((advance & ob_need) | (phase == FLUSH & ~ob_busy)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance && ob_need) begin
      ob_address <= {line_id, out_count[3:1]};
      ob_data <= {z, z_even};
    end else begin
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
