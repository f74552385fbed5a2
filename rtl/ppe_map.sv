// Mapper and candidate store
module ppe_map (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  line,
  input  logic        slot,
  input  logic [6:0]  k_bits,
  input  logic        wr_bank,
  output logic        done,
  output logic        cfg_err,
  output logic        ib_req,
  output logic [8:0]  ib_addr,
  input  logic        ib_gnt,
  input  logic        ib_rvalid,
  input  logic [31:0] ib_rdata,
  output logic        cm_req,
  output logic [7:0]  cm_addr,
  input  logic        cm_gnt,
  input  logic        cm_rvalid,
  input  logic [31:0] cm_rdata,
  input  logic        rd_bank,
  input  logic [3:0]  rd_sym,
  output logic [63:0] rd_levels
);

  localparam int SYMBOLS = 12;
  localparam logic [6:0] K_MAX = 7'd72;
  localparam logic [5:0] LAST_STEP = 6'd35;
  localparam logic [3:0] LAST_SYMBOL = 4'd11;
  localparam logic [4:0] LAST_GROUP = 5'd31;
  localparam logic [15:0] LEVEL_BIAS = 16'd132;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COUNT,
    CHECK,
    PREPARE,
    DIVIDE,
    FINISH
  } phase_t;

  // Block parameters
  phase_t      phase;
  logic [6:0]  k_count;
  logic        bank;

  // Memory reads
  logic [1:0]  cm_issued;
  logic [2:0]  cm_received;
  logic [1:0]  ib_issued;
  logic [1:0]  ib_received;
  logic        reads_done;

  // Mask, level count and rank scan
  logic [127:0] mask;
  logic [7:0]   rank;
  logic [3:0]   next_group;
  logic [1:0]   below_one;
  logic [1:0]   below_two;
  logic [1:0]   below_three;
  logic [1:0]   below [4];
  logic [2:0]   group_count;
  logic [4:0]   group;
  logic         scanning;
  logic         counting;
  logic         scan_load;
  logic         scan_begin;
  logic [7:0]   target [4];
  logic [5:0]   digit;
  logic [3:0]   scan_symbol;
  logic [7:0]   distance [4];
  logic [6:0]   code [4];

  // Divider
  logic [71:0] number;
  logic [71:0] k_mask;
  logic [6:0]  modulus;
  logic [7:0]  modulus2;
  logic [7:0]  modulus3;
  logic [7:0]  modulus_less;
  logic [7:0]  modulus2_less;
  logic [5:0]  remainder;
  logic        first_step;
  logic [5:0]  step_remainder;
  logic [1:0]  step_bits;
  logic [5:0]  threshold [1:3];
  logic [5:0]  threshold_less [1:3];
  logic [1:0]  threshold_low [1:3];
  logic [5:0]  multiple [1:3];
  logic        reaches [1:3];
  logic [5:0]  candidate [1:3];
  logic [1:0]  quotient_digit;
  logic [5:0]  remainder_next;
  logic [5:0]  step;
  logic [3:0]  symbol;
  logic        dividing;
  logic        digit_ready;
  logic        config_bad;

  // Expansion pipeline
  logic        expand_valid;
  logic [3:0]  expand_symbol;
  logic        scan_end;
  logic [15:0] scaled [4];
  logic        store_valid;
  logic [3:0]  store_symbol;
  logic [63:0] store_value;
  logic [63:0] store [2][SYMBOLS];

  // Gated clocks
  logic        k_mask_clk;
  logic        threshold_clk;
  logic        number_clk;
  logic        modulus_clk;
  logic        mask_clk;
  logic        digit_clk;
  logic        target_clk;
  logic        distance_clk;
  logic        code_clk;
  logic        scaled_clk;
  logic        value_clk;
  logic [SYMBOLS-1:0] store_write [2];
  logic [SYMBOLS-1:0] store_clk [2];

  // Start a block and track its phase
  assign reads_done = (cm_received == 3'd4) & (ib_received == 2'd3);
  assign digit_ready = dividing & (step == LAST_STEP);
  assign config_bad = (rank[7:1] < 7'd4) | (k_count > K_MAX) | mask[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      done <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= READ;
          end
        end
        READ: begin
          if (reads_done) begin
            phase <= COUNT;
          end
        end
        COUNT: begin
          if (group == LAST_GROUP) begin
            phase <= CHECK;
          end
        end
        CHECK: begin
          if (config_bad) begin
            phase <= IDLE;
            done <= 1'b1;
            cfg_err <= 1'b1;
          end else begin
            phase <= PREPARE;
          end
        end
        PREPARE: begin
          phase <= DIVIDE;
        end
        DIVIDE: begin
          if (digit_ready && symbol == LAST_SYMBOL) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (store_valid && store_symbol == LAST_SYMBOL) begin
            phase <= IDLE;
            done <= 1'b1;
            cfg_err <= (number != '0);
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
      k_count <= k_bits;
      bank <= wr_bank;
    end
  end

  // Read the mask words
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_req <= 1'b0;
      cm_issued <= '0;
      cm_received <= '0;
    end else if (phase == IDLE) begin
      cm_issued <= '0;
      cm_received <= '0;
      if (start) begin
        cm_req <= 1'b1;
      end
    end else begin
      if (cm_gnt) begin
        cm_issued <= cm_issued + 2'd1;
        if (cm_issued == 2'd3) begin
          cm_req <= 1'b0;
        end
      end
      if (cm_rvalid) begin
        cm_received <= cm_received + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      cm_addr <= {line, 2'd0};
    end else if (cm_gnt) begin
      cm_addr[1:0] <= cm_addr[1:0] + 2'd1;
    end
  end

  // Read the data words of the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      ib_req <= 1'b0;
      ib_issued <= '0;
      ib_received <= '0;
    end else if (phase == IDLE) begin
      ib_issued <= '0;
      ib_received <= '0;
      if (start) begin
        ib_req <= 1'b1;
      end
    end else begin
      if (ib_gnt) begin
        ib_issued <= ib_issued + 2'd1;
        if (ib_issued == 2'd2) begin
          ib_req <= 1'b0;
        end
      end
      if (ib_rvalid) begin
        ib_received <= ib_received + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      ib_addr <= {line, slot, 2'd0};
    end else if (ib_gnt) begin
      ib_addr[1:0] <= ib_addr[1:0] + 2'd1;
    end
  end

  // Keep the data bits below K, with the mask formed while the words are read
  ppe_clkgate u_k_mask_gate (
    .clk         (clk),
    .enable      (phase == READ),
    .test_enable (scan_en),
    .gated_clk   (k_mask_clk)
  );

  always_ff @(posedge k_mask_clk) begin
    for (int b = 0; b < 72; b++) begin
      k_mask[b] <= (7'(b) < k_count);
    end
  end

  // Compare six-bit values in each divide step. 4R + b reaches kM exactly when R reaches
  // floor((kM + 3 - b) / 4), which is H or H - 1 depending on the low bits of kM + 3.
  assign step_remainder = remainder & {6{~first_step}};
  assign step_bits = number[71:70];

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      reaches[k] = (step_remainder >= threshold[k]) | ((step_bits > threshold_low[k]) & (step_remainder == threshold_less[k]));
      candidate[k] = {step_remainder[3:0], step_bits} - multiple[k];
    end
    if (reaches[3]) begin
      quotient_digit = 2'd3;
      remainder_next = candidate[3];
    end else if (reaches[2]) begin
      quotient_digit = 2'd2;
      remainder_next = candidate[2];
    end else if (reaches[1]) begin
      quotient_digit = 2'd1;
      remainder_next = candidate[1];
    end else begin
      quotient_digit = 2'd0;
      remainder_next = {step_remainder[3:0], step_bits};
    end
  end

  // Set the thresholds and the low bits of M, 2M and 3M for the block
  ppe_clkgate u_threshold_gate (
    .clk         (clk),
    .enable      (phase == PREPARE),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    threshold[1] <= 6'(({1'b0, modulus} + 8'd3) >> 2);
    threshold[2] <= 6'((modulus2 + 8'd3) >> 2);
    threshold[3] <= 6'((modulus3 + 8'd3) >> 2);
    threshold_less[1] <= 6'(({1'b0, modulus} - 8'd1) >> 2);
    threshold_less[2] <= 6'((modulus2 - 8'd1) >> 2);
    threshold_less[3] <= 6'((modulus3 - 8'd1) >> 2);
    threshold_low[1] <= modulus[1:0] - 2'd1;
    threshold_low[2] <= modulus2[1:0] - 2'd1;
    threshold_low[3] <= modulus3[1:0] - 2'd1;
    multiple[1] <= modulus[5:0];
    multiple[2] <= modulus2[5:0];
    multiple[3] <= modulus3[5:0];
  end

  // Load, mask and shift the data bits
  ppe_clkgate u_number_gate (
    .clk         (clk),
    .enable      ((phase == READ && ib_rvalid) || phase == CHECK || dividing),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  // The gate opens only for these three cases, so the last needs no test of its own
  always_ff @(posedge number_clk) begin
    if (phase == READ && ib_rvalid) begin
      case (ib_received)
        2'd0: number[29:0] <= ib_rdata[29:0];
        2'd1: number[59:30] <= ib_rdata[29:0];
        default: number[71:60] <= ib_rdata[11:0];
      endcase
    end else if (phase == CHECK) begin
      number <= number & k_mask;
    end else begin
      number <= {number[69:0], quotient_digit};
    end
  end

  // Start each digit from a zero remainder
  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      first_step <= 1'b1;
    end else if (dividing) begin
      first_step <= (step == LAST_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (dividing) begin
      remainder <= remainder_next;
    end
  end

  ppe_clkgate u_modulus_gate (
    .clk         (clk),
    .enable      (phase == CHECK),
    .test_enable (scan_en),
    .gated_clk   (modulus_clk)
  );

  always_ff @(posedge modulus_clk) begin
    modulus <= rank[7:1];
    modulus2 <= {rank[7:1], 1'b0};
    modulus3 <= {rank[7:1], 1'b0} + {1'b0, rank[7:1]};
    modulus_less <= {1'b0, rank[7:1]} - 8'd1;
    modulus2_less <= {rank[7:1], 1'b0} - 8'd1;
  end

  // Count steps and digits
  always_ff @(posedge clk) begin
    if (rst) begin
      dividing <= 1'b0;
      step <= '0;
      symbol <= '0;
    end else if (phase == PREPARE) begin
      dividing <= 1'b1;
      step <= '0;
      symbol <= '0;
    end else if (dividing) begin
      if (step == LAST_STEP) begin
        step <= '0;
        symbol <= symbol + 4'd1;
        if (symbol == LAST_SYMBOL) begin
          dividing <= 1'b0;
        end
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // Shift in the mask and rotate it four bits a cycle
  ppe_clkgate u_mask_gate (
    .clk         (clk),
    .enable      ((phase == READ && cm_rvalid) || counting || scanning),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (phase == READ && cm_rvalid) begin
      mask <= {cm_rdata, mask[127:32]};
    end else begin
      mask <= {mask[3:0], mask[127:4]};
    end
  end

  // Count the set bits of the next group and those below each of its bits
  assign next_group = (counting || scanning) ? mask[7:4] : mask[3:0];

  always_ff @(posedge clk) begin
    group_count <= 3'(next_group[0]) + 3'(next_group[1]) + 3'(next_group[2]) + 3'(next_group[3]);
    below_one <= 2'(next_group[0]);
    below_two <= 2'(next_group[0]) + 2'(next_group[1]);
    below_three <= 2'(next_group[0]) + 2'(next_group[1]) + 2'(next_group[2]);
  end

  assign below[0] = 2'd0;
  assign below[1] = below_one;
  assign below[2] = below_two;
  assign below[3] = below_three;

  // Count the levels, then scan once per digit
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      scanning <= 1'b0;
      scan_load <= 1'b0;
      scan_begin <= 1'b0;
      group <= '0;
    end else begin
      scan_load <= digit_ready;
      scan_begin <= scan_load;
      if (phase == READ && reads_done) begin
        counting <= 1'b1;
        group <= '0;
      end else if (scan_begin) begin
        scanning <= 1'b1;
        group <= '0;
      end else if (counting || scanning) begin
        group <= group + 5'd1;
        if (group == LAST_GROUP) begin
          counting <= 1'b0;
          scanning <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == READ && reads_done) begin
      rank <= '0;
    end else if (counting) begin
      rank <= rank + 8'(group_count);
    end
  end

  // Hold the new digit while the previous one is still being expanded
  ppe_clkgate u_digit_gate (
    .clk         (clk),
    .enable      (digit_ready),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit <= remainder_next;
    scan_symbol <= symbol;
  end

  // Form the four target ranks of the digit
  ppe_clkgate u_target_gate (
    .clk         (clk),
    .enable      (scan_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target[0] <= modulus2_less - {2'd0, digit};
    target[1] <= modulus_less - {2'd0, digit};
    target[2] <= {2'd0, digit};
    target[3] <= {1'b0, modulus} + {2'd0, digit};
  end

  // Count down from each target rank. A bit matches when the set bits below it use up the rest.
  ppe_clkgate u_distance_gate (
    .clk         (clk),
    .enable      (scan_begin | scanning),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    if (scan_begin) begin
      for (int c = 0; c < 4; c++) begin
        distance[c] <= target[c];
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        distance[c] <= distance[c] - 8'(group_count);
      end
    end
  end

  // Record the code of each target rank
  ppe_clkgate u_code_gate (
    .clk         (clk),
    .enable      (scanning),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (mask[p] && distance[c] == {6'd0, below[p]}) begin
          code[c] <= {group, 2'(p)};
        end
      end
    end
  end

  // Expand the codes once the last group has been ranked
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_end <= 1'b0;
      expand_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      scan_end <= scanning & (group == LAST_GROUP);
      expand_valid <= scan_end;
      store_valid <= expand_valid;
    end
  end

  ppe_clkgate u_scaled_gate (
    .clk         (clk),
    .enable      (scan_end),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    expand_symbol <= scan_symbol;
    for (int c = 0; c < 4; c++) begin
      scaled[c] <= 16'({code[c][3:0], 3'd0} + 8'd132) << code[c][6:4];
    end
  end

  // Give the lower two candidates their sign
  ppe_clkgate u_value_gate (
    .clk         (clk),
    .enable      (expand_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    store_symbol <= expand_symbol;
    store_value[15:0] <= LEVEL_BIAS - scaled[0];
    store_value[31:16] <= LEVEL_BIAS - scaled[1];
    store_value[47:32] <= scaled[2] - LEVEL_BIAS;
    store_value[63:48] <= scaled[3] - LEVEL_BIAS;
  end

  // Write the candidate store a row at a time, each row on its own gated clock
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        store_write[b][s] = store_valid & (bank == 1'(b)) & (store_symbol == 4'(s));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < SYMBOLS; s++) begin : g_row
      logic [63:0] entry;

      ppe_clkgate u_row_gate (
        .clk         (clk),
        .enable      (store_write[b][s]),
        .test_enable (scan_en),
        .gated_clk   (store_clk[b][s])
      );

      always_ff @(posedge store_clk[b][s]) begin
        entry <= store_value;
      end

      assign store[b][s] = entry;
    end
  end

  // Read the other bank for the search
  always_comb begin
    if (rd_sym < 4'(SYMBOLS)) begin
      rd_levels = store[rd_bank][rd_sym];
    end else begin
      rd_levels = '0;
    end
  end

endmodule
