// Search array
module ppe_search #(
  parameter int N_STATES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [5:0]   line,
  input  logic         cand_bank,
  output logic         done,
  output logic         sat_err,
  output logic [3:0]   cand_sym,
  input  logic [63:0]  cand_levels,
  output logic [5:0]   pc_req,
  output logic [53:0]  pc_addr,
  input  logic [5:0]   pc_gnt,
  input  logic [5:0]   pc_rvalid,
  input  logic [191:0] pc_rdata,
  output logic         ps0_req,
  output logic [8:0]   ps0_addr,
  input  logic         ps0_gnt,
  input  logic         ps0_rvalid,
  input  logic [31:0]  ps0_rdata,
  output logic         ps1_req,
  output logic         ps1_we,
  output logic [8:0]   ps1_addr,
  output logic [31:0]  ps1_wdata,
  input  logic         ps1_gnt,
  output logic         ps2_req,
  output logic         ps2_we,
  output logic [8:0]   ps2_addr,
  output logic [31:0]  ps2_wdata,
  input  logic         ps2_gnt,
  input  logic         ps2_rvalid,
  input  logic [31:0]  ps2_rdata
);

  localparam int QUARTER = N_STATES / 4;
  localparam logic [5:0] STEP_LAST = 6'd61;
  localparam logic [3:0] SYMBOL_LAST = 4'd11;
  localparam logic [4:0] SCAN_LAST = 5'(N_STATES + 1);
  localparam logic [1:0] SEL_PRED = 2'd0;
  localparam logic [1:0] SEL_NEW = 2'd1;
  localparam logic [1:0] SEL_BCAST = 2'd2;
  localparam logic [1:0] SEL_YCALC = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_STEP,
    S_SCAN,
    S_COMMIT
  } state_t;

  state_t       state_q;
  state_t       state_d;
  logic [5:0]   line_q;
  logic [5:0]   cycle_q;
  logic [5:0]   cycle_d;
  logic [3:0]   step_q;
  logic [3:0]   step_d;

  logic [5:0]   pc_req_q;
  logic [8:0]   pc_addr_q;
  logic [5:0]   pc_issue_q;
  logic [5:0]   pc_issue_next;
  logic [5:0]   pc_arrive_q;
  logic         pc_grant;
  logic         pc_arrival;
  logic [31:0]  pc_word;
  logic         ps0_req_q;
  logic [2:0]   ps0_word_q;
  logic [3:0]   b_count_q;
  logic         ps2_req_q;
  logic         ps2_we_q;
  logic [8:0]   ps2_addr_q;
  logic [31:0]  ps2_wdata_q;
  logic         ps2_read_done_q;
  logic [1:0]   ps2_count_q;
  logic         ps2_free;
  logic         ps1_req_q;
  logic [8:0]   ps1_addr_q;
  logic [31:0]  ps1_wdata_q;
  logic [1:0]   zero_count_q;
  logic         ps1_free;

  logic [15:0]  bcast_y_q;
  logic [15:0]  hist_high_q;
  logic         hist_pending_q;
  logic         bcast_valid_q;
  logic [5:0]   hist_count_q;
  logic         load_done;

  logic         ring_g_clk;
  logic         ring_b_clk;
  logic         ring_g_enable;
  logic         ring_b_enable;
  logic         g_arrival;
  logic         g_rotate;
  logic         b_rotate;
  logic [31:0]  ring_g [24];
  logic [31:0]  ring_b [8];
  logic         g_high_q;
  logic         b_high_q;
  logic         b_active_q;
  logic         class_load_q;
  logic         level_load_q;
  logic [15:0]  bcast_g;
  logic [15:0]  bcast_b;
  logic         class_clk;
  logic [15:0]  class_level_q [4];
  logic [15:0]  count_q;
  logic [3:0]   end_state_q;

  logic [1:0]   stream_sel_d;
  logic         shift_d;
  logic         ynew_d;
  logic         fb_load_d;
  logic         acc_init_next_d;
  logic         mac_acc_next_d;
  logic         cand_next_d;
  logic         ydelay_d;
  logic         tx_high_d;
  logic         acs_high_d;
  logic         acs_low_d;
  logic         acs_first_d;
  logic         metric_load_d;
  logic         g_high_d;
  logic         b_high_d;
  logic         b_active_d;
  logic         class_load_d;
  logic [2:0]   rx_offset;
  logic [2:0]   acs_offset;
  logic [1:0]   stream_sel_q;
  logic         stream_en_q;
  logic         shift_q;
  logic         ynew_q;
  logic         init_q;
  logic         fb_load_q;
  logic         acc_init_next_q;
  logic         mac_acc_next_q;
  logic         cand_next_q;
  logic         ydelay_q;
  logic         tx_high_q;
  logic [1:0]   rx_round_q;
  logic         acs_high_q;
  logic         acs_low_q;
  logic         acs_first_q;
  logic [1:0]   acs_round_q;
  logic         metric_load_q;

  logic         history_clk;
  logic         status_clk;
  logic         ps2_data_clk;
  logic         ps1_data_clk;
  logic         hold_clk;
  logic         scan_clk;
  logic         best_clk;
  logic [4:0]   scan_count_q;
  logic [3:0]   scan_sel;
  logic         scan_take;
  logic [35:0]  scan_metric;
  logic [35:0]  scan_metric_q;
  logic [3:0]   scan_index_q;
  logic         scan_valid_q;
  logic [35:0]  best_q;
  logic [3:0]   winner_q;
  logic [3:0]   sample_count_q;
  logic [3:0]   sample_next;
  logic [15:0]  commit_sample;
  logic [15:0]  high_hold_q;
  logic         commit_load;
  logic         finish;
  logic         done_q;
  logic         sat_err_q;

  logic [15:0]  head_all [N_STATES];
  logic [25:0]  tx_all [N_STATES];
  logic [15:0]  stream_all [N_STATES];
  logic [35:0]  metric_all [N_STATES];

  // Sequence of the block
  always_comb begin
    state_d = state_q;
    cycle_d = cycle_q;
    step_d = step_q;
    case (state_q)
      S_IDLE: begin
        if (start) begin
          state_d = S_LOAD;
        end
      end
      S_LOAD: begin
        if (load_done) begin
          state_d = S_STEP;
          cycle_d = '0;
          step_d = '0;
        end
      end
      S_STEP: begin
        if (cycle_q != STEP_LAST) begin
          cycle_d = cycle_q + 6'd1;
        end else if (step_q != SYMBOL_LAST) begin
          cycle_d = '0;
          step_d = step_q + 4'd1;
        end else begin
          state_d = S_SCAN;
        end
      end
      S_SCAN: begin
        // Wait for both zero words, since the commit pass paces itself on PS1 alone
        if (scan_count_q == SCAN_LAST && zero_count_q == 2'd2) begin
          state_d = S_COMMIT;
        end
      end
      default: begin
        if (finish) begin
          state_d = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= S_IDLE;
      cycle_q <= '0;
      step_q <= '0;
    end else begin
      state_q <= state_d;
      cycle_q <= cycle_d;
      step_q <= step_d;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && start) begin
      line_q <= line;
    end
  end

  assign cand_sym = step_q;
  assign load_done = hist_count_q == 6'd48 && !bcast_valid_q && pc_arrive_q == 6'd48
                     && b_count_q == 4'd8 && ps2_read_done_q;

  // Read PC banks: history and g words alternate, bank by bank
  assign pc_grant = |(pc_gnt & pc_req_q);
  assign pc_issue_next = pc_issue_q + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_req_q <= '0;
      pc_issue_q <= '0;
    end else if (state_q == S_IDLE && start) begin
      pc_req_q <= 6'b000001;
      pc_issue_q <= '0;
    end else if (pc_grant) begin
      pc_req_q <= (pc_issue_q == 6'd47) ? 6'd0 : 6'(6'b000001 << pc_issue_next[5:3]);
      pc_issue_q <= pc_issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_IDLE && start) begin
      pc_addr_q <= {line, 3'd4};
    end else if (pc_grant) begin
      pc_addr_q <= {line_q, ~pc_issue_next[0], pc_issue_next[2:1]};
    end
  end

  assign pc_req = pc_req_q;
  assign pc_addr = {6{pc_addr_q}};

  // Take PC data in issue order
  assign pc_arrival = |pc_rvalid;

  always_comb begin
    pc_word = '0;
    for (int j = 0; j < 6; j++) begin
      if (pc_arrive_q[5:3] == 3'(j)) begin
        pc_word = pc_rdata[32*j +: 32];
      end
    end
  end

  assign g_arrival = pc_arrival & pc_arrive_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_arrive_q <= '0;
    end else if (state_q == S_IDLE && start) begin
      pc_arrive_q <= '0;
    end else if (pc_arrival) begin
      pc_arrive_q <= pc_arrive_q + 6'd1;
    end
  end

  // Broadcast the history one sample a cycle, newest first
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_pending_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      hist_count_q <= '0;
    end else begin
      if (pc_arrival && !pc_arrive_q[0]) begin
        hist_pending_q <= 1'b1;
        bcast_valid_q <= 1'b1;
      end else begin
        hist_pending_q <= 1'b0;
        bcast_valid_q <= hist_pending_q;
      end
      if (state_q == S_IDLE) begin
        hist_count_q <= '0;
      end else if (bcast_valid_q) begin
        hist_count_q <= hist_count_q + 6'd1;
      end
    end
  end

  ppe_clkgate u_history_gate (
    .clk         (clk),
    .enable      ((pc_arrival & ~pc_arrive_q[0]) | hist_pending_q),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (pc_arrival && !pc_arrive_q[0]) begin
      bcast_y_q <= pc_word[15:0];
      hist_high_q <= pc_word[31:16];
    end else begin
      bcast_y_q <= hist_high_q;
    end
  end

  // Read PS0 words 0 to 7
  always_ff @(posedge clk) begin
    if (rst) begin
      ps0_req_q <= 1'b0;
      ps0_word_q <= '0;
      b_count_q <= '0;
    end else begin
      if (state_q == S_IDLE && start) begin
        ps0_req_q <= 1'b1;
        ps0_word_q <= '0;
      end else if (ps0_req_q && ps0_gnt) begin
        ps0_req_q <= ps0_word_q != 3'd7;
        ps0_word_q <= ps0_word_q + 3'd1;
      end
      if (state_q == S_IDLE) begin
        b_count_q <= '0;
      end else if (ps0_rvalid) begin
        b_count_q <= b_count_q + 4'd1;
      end
    end
  end

  assign ps0_req = ps0_req_q;
  assign ps0_addr = {line_q, ps0_word_q};

  // Coefficient rings, each a 32-bit word of two taps a stage
  assign g_rotate = state_q == S_STEP && !cycle_q[0] && cycle_q <= 6'd46;
  assign b_rotate = state_q == S_STEP && cycle_q[0] && cycle_q <= 6'd15;
  assign ring_g_enable = g_arrival | g_rotate;
  assign ring_b_enable = ps0_rvalid | b_rotate;

  ppe_clkgate u_ring_g_gate (
    .clk         (clk),
    .enable      (ring_g_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_g_clk)
  );

  ppe_clkgate u_ring_b_gate (
    .clk         (clk),
    .enable      (ring_b_enable),
    .test_enable (scan_en),
    .gated_clk   (ring_b_clk)
  );

  always_ff @(posedge ring_g_clk) begin
    for (int i = 0; i < 23; i++) begin
      ring_g[i] <= ring_g[i + 1];
    end
    ring_g[23] <= g_arrival ? pc_word : ring_g[0];
  end

  always_ff @(posedge ring_b_clk) begin
    for (int i = 0; i < 7; i++) begin
      ring_b[i] <= ring_b[i + 1];
    end
    ring_b[7] <= ps0_rvalid ? ps0_rdata : ring_b[0];
  end

  assign bcast_g = g_high_q ? ring_g[0][31:16] : ring_g[0][15:0];
  assign bcast_b = b_active_q ? (b_high_q ? ring_b[0][31:16] : ring_b[0][15:0]) : 16'd0;

  // Read and write PS2: end state and count at the start, result at the end
  assign ps2_free = !ps2_req_q || ps2_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      ps2_req_q <= 1'b0;
      ps2_read_done_q <= 1'b0;
      ps2_count_q <= '0;
    end else begin
      if (state_q == S_IDLE) begin
        ps2_req_q <= start;
        ps2_read_done_q <= 1'b0;
        ps2_count_q <= '0;
      end else if (state_q == S_COMMIT && ps2_free && ps2_count_q != 2'd3) begin
        ps2_req_q <= 1'b1;
        ps2_count_q <= ps2_count_q + 2'd1;
      end else if (ps2_gnt) begin
        ps2_req_q <= 1'b0;
      end
      if (ps2_rvalid) begin
        ps2_read_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == S_IDLE) begin
      ps2_we_q <= 1'b0;
      ps2_addr_q <= {line, 3'd0};
    end else if (state_q == S_COMMIT && ps2_free && ps2_count_q != 2'd3) begin
      ps2_we_q <= 1'b1;
      ps2_addr_q <= {line_q, 1'b0, ps2_count_q};
    end
  end

  // Clock the write data through the commit, since the grant that frees it is too late for the gate
  ppe_clkgate u_ps2_data_gate (
    .clk         (clk),
    .enable      (state_q == S_COMMIT),
    .test_enable (scan_en),
    .gated_clk   (ps2_data_clk)
  );

  always_ff @(posedge ps2_data_clk) begin
    if (ps2_free && ps2_count_q != 2'd3) begin
      case (ps2_count_q)
        2'd0:    ps2_wdata_q <= {count_q + 16'd1, 12'd0, winner_q};
        2'd1:    ps2_wdata_q <= best_q[31:0];
        default: ps2_wdata_q <= {28'd0, best_q[35:32]};
      endcase
    end
  end

  ppe_clkgate u_status_gate (
    .clk         (clk),
    .enable      (ps2_rvalid),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    end_state_q <= ps2_rdata[3:0];
    count_q <= ps2_rdata[31:16];
  end

  assign ps2_req = ps2_req_q;
  assign ps2_we = ps2_we_q;
  assign ps2_addr = ps2_addr_q;
  assign ps2_wdata = ps2_wdata_q;

  // Candidate levels, rotated by one class each round
  ppe_clkgate u_class_gate (
    .clk         (clk),
    .enable      (class_load_q),
    .test_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    if (cycle_q == 6'd40) begin
      for (int j = 0; j < 4; j++) begin
        class_level_q[j] <= cand_levels[16*j +: 16];
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        class_level_q[j] <= class_level_q[(j + 1) % 4];
      end
    end
  end

  // Decode the unit controls of the next cycle
  assign rx_offset = 3'(cycle_d - 6'd53);
  assign acs_offset = 3'(cycle_d - 6'd55);

  always_comb begin
    stream_sel_d = SEL_PRED;
    shift_d = 1'b0;
    ynew_d = 1'b0;
    fb_load_d = 1'b0;
    acc_init_next_d = 1'b0;
    mac_acc_next_d = 1'b0;
    cand_next_d = 1'b0;
    ydelay_d = 1'b0;
    tx_high_d = 1'b0;
    acs_high_d = 1'b0;
    acs_low_d = 1'b0;
    acs_first_d = 1'b0;
    metric_load_d = 1'b0;
    g_high_d = 1'b0;
    b_high_d = 1'b0;
    b_active_d = 1'b0;
    class_load_d = 1'b0;
    case (state_d)
      S_LOAD: begin
        stream_sel_d = SEL_BCAST;
        shift_d = bcast_valid_q;
        ynew_d = bcast_valid_q && hist_count_q == 6'd0;
      end
      S_STEP: begin
        if (cycle_d == 6'd0) begin
          stream_sel_d = SEL_NEW;
        end else if (cycle_d <= 6'd46) begin
          stream_sel_d = SEL_PRED;
        end else begin
          stream_sel_d = SEL_YCALC;
        end
        shift_d = cycle_d >= 6'd1 && cycle_d <= 6'd47;
        fb_load_d = cycle_d == 6'd20;
        acc_init_next_d = cycle_d == 6'd0;
        mac_acc_next_d = cycle_d >= 6'd1 && cycle_d <= 6'd47;
        cand_next_d = cycle_d >= 6'd48 && cycle_d != STEP_LAST;
        ydelay_d = cycle_d[0] && cycle_d >= 6'd49 && cycle_d <= 6'd57;
        tx_high_d = !cycle_d[0] && cycle_d >= 6'd52 && cycle_d <= 6'd58;
        acs_high_d = !cycle_d[0] && cycle_d >= 6'd54 && cycle_d <= 6'd60;
        acs_first_d = cycle_d == 6'd54;
        acs_low_d = cycle_d[0] && cycle_d >= 6'd55;
        metric_load_d = cycle_d == 6'd0 && step_d != 4'd0;
        g_high_d = !cycle_d[0] && cycle_d <= 6'd46;
        b_high_d = cycle_d[0];
        b_active_d = cycle_d <= 6'd15;
        class_load_d = cycle_d == 6'd40 || cycle_d == 6'd47 || cycle_d == 6'd49 || cycle_d == 6'd51;
      end
      S_SCAN: begin
        stream_sel_d = SEL_NEW;
        metric_load_d = state_q == S_STEP;
      end
      S_COMMIT: begin
        stream_sel_d = SEL_PRED;
        shift_d = state_q == S_SCAN
                  || (sample_next != 4'd12 && (!sample_next[0] || (ps1_free && !commit_load)));
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_sel_q <= SEL_PRED;
      stream_en_q <= 1'b0;
      shift_q <= 1'b0;
      ynew_q <= 1'b0;
      init_q <= 1'b0;
      fb_load_q <= 1'b0;
      acc_init_next_q <= 1'b0;
      mac_acc_next_q <= 1'b0;
      cand_next_q <= 1'b0;
      ydelay_q <= 1'b0;
      tx_high_q <= 1'b0;
      rx_round_q <= '0;
      acs_high_q <= 1'b0;
      acs_low_q <= 1'b0;
      acs_first_q <= 1'b0;
      acs_round_q <= '0;
      metric_load_q <= 1'b0;
      g_high_q <= 1'b0;
      b_high_q <= 1'b0;
      b_active_q <= 1'b0;
      class_load_q <= 1'b0;
      level_load_q <= 1'b0;
    end else begin
      stream_sel_q <= stream_sel_d;
      stream_en_q <= shift_d || stream_sel_d != SEL_PRED;
      shift_q <= shift_d;
      ynew_q <= ynew_d;
      init_q <= state_q == S_LOAD && ps2_rvalid;
      fb_load_q <= fb_load_d;
      acc_init_next_q <= acc_init_next_d;
      mac_acc_next_q <= mac_acc_next_d;
      cand_next_q <= cand_next_d;
      ydelay_q <= ydelay_d;
      tx_high_q <= tx_high_d;
      rx_round_q <= rx_offset[2:1];
      acs_high_q <= acs_high_d;
      acs_low_q <= acs_low_d;
      acs_first_q <= acs_first_d;
      acs_round_q <= acs_offset[2:1];
      metric_load_q <= metric_load_d;
      g_high_q <= g_high_d;
      b_high_q <= b_high_d;
      b_active_q <= b_active_d;
      class_load_q <= class_load_d;
      level_load_q <= class_load_q;
    end
  end

  // Survivor units
  for (genvar t = 0; t < N_STATES; t++) begin : g_su
    localparam int CLASS = t / QUARTER;
    localparam int FIRST_PRED = t / 4;

    logic [63:0]  pred_head;
    logic [103:0] pred_tx;

    for (genvar j = 0; j < 4; j++) begin : g_pred
      assign pred_head[16*j +: 16] = head_all[FIRST_PRED + j*QUARTER];
      assign pred_tx[26*j +: 26] = tx_all[FIRST_PRED + j*QUARTER];
    end

    ppe_su #(
      .N_STATES (N_STATES),
      .INDEX    (t)
    ) u_su (
      .clk            (clk),
      .scan_en        (scan_en),
      .bcast_y        (bcast_y_q),
      .bcast_g        (bcast_g),
      .bcast_b        (bcast_b),
      .level          (class_level_q[CLASS]),
      .level_load     (level_load_q),
      .stream_sel     (stream_sel_q),
      .stream_en      (stream_en_q),
      .shift          (shift_q),
      .ynew_load      (ynew_q),
      .init           (init_q),
      .end_state      (end_state_q),
      .fb_load        (fb_load_q),
      .acc_init_next  (acc_init_next_q),
      .mac_acc_next   (mac_acc_next_q),
      .cand_next      (cand_next_q),
      .ydelay_en      (ydelay_q),
      .tx_high        (tx_high_q),
      .rx_round       (rx_round_q),
      .acs_high       (acs_high_q),
      .acs_low        (acs_low_q),
      .acs_first      (acs_first_q),
      .acs_round      (acs_round_q),
      .metric_load    (metric_load_q),
      .pred_head      (pred_head),
      .pred_tx        (pred_tx),
      .head           (head_all[t]),
      .tx             (tx_all[t]),
      .stream         (stream_all[t]),
      .metric         (metric_all[t])
    );
  end

  // Find the winner: least metric, ties to the lower state
  assign scan_sel = 4'(scan_count_q - 5'd1);

  always_comb begin
    scan_metric = '0;
    for (int t = 0; t < N_STATES; t++) begin
      if (scan_sel == 4'(t)) begin
        scan_metric = metric_all[t];
      end
    end
  end

  assign scan_take = scan_valid_q && (scan_index_q == 4'd0 || scan_metric_q < best_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_count_q <= '0;
      scan_valid_q <= 1'b0;
    end else begin
      if (state_q != S_SCAN) begin
        scan_count_q <= '0;
      end else if (scan_count_q != SCAN_LAST) begin
        scan_count_q <= scan_count_q + 5'd1;
      end
      scan_valid_q <= state_q == S_SCAN && scan_count_q != 5'd0 && scan_count_q <= 5'(N_STATES);
    end
  end

  ppe_clkgate u_scan_gate (
    .clk         (clk),
    .enable      (state_q == S_SCAN),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_metric_q <= scan_metric;
    scan_index_q <= scan_sel;
  end

  ppe_clkgate u_best_gate (
    .clk         (clk),
    .enable      (scan_valid_q),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (scan_take) begin
      best_q <= scan_metric_q;
      winner_q <= scan_index_q;
    end
  end

  // Stream the winner's block, y(11) first, and pair it into PS1 words
  always_comb begin
    commit_sample = '0;
    for (int t = 0; t < N_STATES; t++) begin
      if (winner_q == 4'(t)) begin
        commit_sample = stream_all[t];
      end
    end
  end

  assign commit_load = state_q == S_COMMIT && shift_q && sample_count_q[0];
  assign sample_next = sample_count_q + {3'd0, state_q == S_COMMIT && shift_q};
  assign ps1_free = !ps1_req_q || ps1_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count_q <= '0;
      zero_count_q <= '0;
      ps1_req_q <= 1'b0;
    end else begin
      if (state_q == S_IDLE) begin
        sample_count_q <= '0;
        zero_count_q <= '0;
      end else begin
        sample_count_q <= sample_next;
      end
      if (state_q == S_SCAN && ps1_free && zero_count_q != 2'd2) begin
        ps1_req_q <= 1'b1;
        zero_count_q <= zero_count_q + 2'd1;
      end else if (commit_load) begin
        ps1_req_q <= 1'b1;
      end else if (ps1_gnt) begin
        ps1_req_q <= 1'b0;
      end
    end
  end

  ppe_clkgate u_hold_gate (
    .clk         (clk),
    .enable      (state_q == S_COMMIT && shift_q && !sample_count_q[0]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    high_hold_q <= commit_sample;
  end

  ppe_clkgate u_ps1_data_gate (
    .clk         (clk),
    .enable      (state_q == S_SCAN || commit_load),
    .test_enable (scan_en),
    .gated_clk   (ps1_data_clk)
  );

  always_ff @(posedge ps1_data_clk) begin
    if (state_q == S_SCAN && ps1_free && zero_count_q != 2'd2) begin
      ps1_addr_q <= {line_q, 2'b11, ~zero_count_q[0]};
      ps1_wdata_q <= '0;
    end else if (commit_load) begin
      ps1_addr_q <= {line_q, 3'(3'd5 - sample_count_q[3:1])};
      ps1_wdata_q <= {high_hold_q, commit_sample};
    end
  end

  assign ps1_req = ps1_req_q;
  assign ps1_we = 1'b1;
  assign ps1_addr = ps1_addr_q;
  assign ps1_wdata = ps1_wdata_q;

  // Finish when every write is granted
  assign finish = sample_count_q == 4'd12 && ps1_free && ps2_count_q == 2'd3 && ps2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      sat_err_q <= 1'b0;
    end else begin
      done_q <= state_q == S_COMMIT && finish;
      sat_err_q <= state_q == S_COMMIT && finish && best_q == 36'hF_FFFF_FFFF;
    end
  end

  assign done = done_q;
  assign sat_err = sat_err_q;

endmodule
