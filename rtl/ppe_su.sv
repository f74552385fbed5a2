// Survivor unit
module ppe_su #(
  parameter int N_STATES = 16,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [15:0]  bcast_y,
  input  logic [15:0]  bcast_g,
  input  logic [15:0]  bcast_b,
  input  logic [15:0]  level,
  input  logic         level_load,
  input  logic [1:0]   stream_sel,
  input  logic         stream_en,
  input  logic         shift,
  input  logic         ynew_load,
  input  logic         init,
  input  logic [3:0]   end_state,
  input  logic         fb_load,
  input  logic         acc_init_next,
  input  logic         mac_acc_next,
  input  logic         cand_next,
  input  logic         ydelay_en,
  input  logic         tx_high,
  input  logic [1:0]   rx_round,
  input  logic         acs_high,
  input  logic         acs_low,
  input  logic         acs_first,
  input  logic [1:0]   acs_round,
  input  logic         metric_load,
  input  logic [63:0]  pred_head,
  input  logic [103:0] pred_tx,
  output logic [15:0]  head,
  output logic [25:0]  tx,
  output logic [15:0]  stream,
  output logic [35:0]  metric
);

  localparam logic [1:0] SEL_PRED = 2'd0;
  localparam logic [1:0] SEL_NEW = 2'd1;
  localparam logic [1:0] SEL_BCAST = 2'd2;
  localparam logic [1:0] SEL_YCALC = 2'd3;
  localparam logic [1:0] CAND = 2'(INDEX % 4);
  localparam logic [3:0] STATE = 4'(INDEX);
  localparam logic signed [36:0] ROUND_HALF = 37'sd8192;

  logic               acc_init;
  logic               mac_acc;
  logic               cand;
  logic               p_square;
  logic               window_clk;
  logic               stream_clk;
  logic               level_clk;
  logic               feedback_clk;
  logic               delay_clk;
  logic               high_clk;
  logic               low_clk;
  logic               metric_clk;
  logic [15:0]        window [47];
  logic [15:0]        stream_q;
  logic [15:0]        pred_sample;

  logic signed [15:0] coef_g_q;
  logic signed [15:0] coef_b_q;
  logic signed [15:0] level_q;
  logic signed [15:0] f_data;
  logic signed [15:0] p_data;
  logic signed [23:0] f_low_q;
  logic signed [23:0] f_high_q;
  logic signed [23:0] p_low_q;
  logic signed [23:0] p_high_q;
  logic signed [36:0] f_acc_q;
  logic signed [35:0] p_acc_q;
  logic signed [36:0] f_sum;
  logic signed [36:0] p_base;
  logic signed [36:0] p_sum;
  logic signed [21:0] fb_q;

  logic signed [22:0] y_diff;
  logic               y_sat;
  logic [15:0]        y_calc;
  logic               z_sat;
  logic [15:0]        z_calc;
  logic               ysat_q;
  logic               ysat_d_q;
  logic               bad_q;
  logic               bad_d_q;
  logic               branch_sat;
  logic [15:0]        y_early_q;
  logic [15:0]        y_late_q;

  logic [25:0]        tx_q;
  logic [25:0]        rx_q;
  logic [1:0]         rx_pred;
  logic [1:0]         acs_pred;
  logic               upper_lt;
  logic               upper_eq;
  logic               lower_lt;
  logic               lower_eq;
  logic               low_lt;
  logic               low_eq;
  logic               first_q;
  logic               upper_lt_q;
  logic               upper_eq_q;
  logic               lower_lt_q;
  logic               lower_eq_q;
  logic               high_less;
  logic               high_equal;
  logic               take;
  logic [25:0]        rx_high_q;
  logic [25:0]        min_high_q;
  logic [9:0]         min_low_q;
  logic [15:0]        min_y_q;
  logic [1:0]         min_j_q;
  logic [35:0]        metric_q;

  // Copy the lane controls into the unit, since each drives about a hundred loads here
  always_ff @(posedge clk) begin
    acc_init <= acc_init_next;
    mac_acc <= mac_acc_next;
    cand <= cand_next;
  end

  // Give lane P's operand select a copy of its own, ahead of the multiplier
  always_ff @(posedge clk) begin
    p_square <= cand_next;
  end

  // Window shift register on a gated clock
  ppe_clkgate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 46; i++) begin
      window[i] <= window[i + 1];
    end
    window[46] <= stream_q;
  end

  assign head = window[0];

  // Stream register: y_new, the chosen predecessor's window, the broadcast or a candidate y
  assign pred_sample = pred_head[16*min_j_q +: 16];

  // Hold the stream while a commit pass waits, since the head it follows has already moved
  ppe_clkgate u_stream_gate (
    .clk         (clk),
    .enable      (stream_en),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    case (stream_sel)
      SEL_PRED:  stream_q <= pred_sample;
      SEL_NEW:   stream_q <= min_y_q;
      SEL_BCAST: stream_q <= bcast_y;
      SEL_YCALC: stream_q <= y_calc;
      default:   stream_q <= pred_sample;
    endcase
  end

  assign stream = stream_q;

  // Candidate y from the class level and the feedback
  ppe_clkgate u_level_gate (
    .clk         (clk),
    .enable      (level_load),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_q <= level;
  end

  assign y_diff = 23'(level_q) - 23'(fb_q);
  assign y_sat = (y_diff[22:15] != {8{y_diff[15]}});
  assign y_calc = y_sat ? {y_diff[22], {15{~y_diff[22]}}} : y_diff[15:0];

  // Operand registers of both lanes
  always_ff @(posedge clk) begin
    coef_g_q <= bcast_g;
    coef_b_q <= cand ? z_calc : bcast_b;
  end

  // Lane P squares z in the candidate step
  assign f_data = stream_q;
  assign p_data = p_square ? coef_b_q : stream_q;

  // Partial products, one byte of data each
  always_ff @(posedge clk) begin
    f_low_q <= coef_g_q * $signed({1'b0, f_data[7:0]});
    f_high_q <= coef_g_q * $signed(f_data[15:8]);
    p_low_q <= coef_b_q * $signed({1'b0, p_data[7:0]});
    p_high_q <= coef_b_q * $signed(p_data[15:8]);
  end

  // Lane F: prefilter sum from the rounding half, then z of each candidate
  assign f_sum = f_acc_q + 37'(f_low_q) + (37'(f_high_q) <<< 8);
  assign z_sat = (f_sum[36:29] != {8{f_sum[29]}});
  assign z_calc = z_sat ? {f_sum[36], {15{~f_sum[36]}}} : f_sum[29:14];

  always_ff @(posedge clk) begin
    if (acc_init) begin
      f_acc_q <= ROUND_HALF;
    end else if (mac_acc) begin
      f_acc_q <= f_sum;
    end
  end

  // Lane P: precoder sum from the rounding half, then the branch metric of each candidate
  assign p_base = cand ? {1'b0, metric_q} : 37'(p_acc_q);

  assign p_sum = p_base + 37'(p_low_q) + (37'(p_high_q) <<< 8);
  assign branch_sat = p_sum[36] | bad_d_q;

  always_ff @(posedge clk) begin
    if (acc_init) begin
      p_acc_q <= 36'(ROUND_HALF);
    end else if (mac_acc) begin
      p_acc_q <= p_sum[35:0];
    end else if (cand) begin
      p_acc_q <= p_sum[35:0] | {36{branch_sat}};
    end
  end

  ppe_clkgate u_feedback_gate (
    .clk         (clk),
    .enable      (fb_load),
    .test_enable (scan_en),
    .gated_clk   (feedback_clk)
  );

  always_ff @(posedge feedback_clk) begin
    fb_q <= p_acc_q[35:14];
  end

  // Align the saturation flags and y with the branch metric
  always_ff @(posedge clk) begin
    ysat_q <= y_sat;
    ysat_d_q <= ysat_q;
    bad_q <= z_sat | ysat_d_q;
    bad_d_q <= bad_q;
  end

  ppe_clkgate u_delay_gate (
    .clk         (clk),
    .enable      (ydelay_en),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    y_early_q <= stream_q;
    y_late_q <= y_early_q;
  end

  // Link to the successors: high metric bits, then y and low bits
  always_ff @(posedge clk) begin
    tx_q <= tx_high ? p_acc_q[35:10] : {y_late_q, p_acc_q[9:0]};
  end

  assign tx = tx_q;

  // Link from the predecessor of this round
  assign rx_pred = CAND - rx_round;

  always_ff @(posedge clk) begin
    rx_q <= pred_tx[26*rx_pred +: 26];
  end

  // Compare the high bits in two halves, and keep them for the low cycle
  // A single 26-bit compare did not fit in an 8.333 ns cycle; the halves are joined in the low
  // cycle.
  assign upper_lt = rx_q[25:13] < min_high_q[25:13];
  assign upper_eq = rx_q[25:13] == min_high_q[25:13];
  assign lower_lt = rx_q[12:0] < min_high_q[12:0];
  assign lower_eq = rx_q[12:0] == min_high_q[12:0];

  ppe_clkgate u_high_gate (
    .clk         (clk),
    .enable      (acs_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    first_q <= acs_first;
    upper_lt_q <= upper_lt;
    upper_eq_q <= upper_eq;
    lower_lt_q <= lower_lt;
    lower_eq_q <= lower_eq;
    rx_high_q <= rx_q;
  end

  // Finish the compare on the low bits, ties to the lower predecessor
  assign acs_pred = CAND - acs_round;
  assign low_lt = rx_q[9:0] < min_low_q;
  assign low_eq = rx_q[9:0] == min_low_q;
  assign take = first_q | high_less | (high_equal & (low_lt | (low_eq & (acs_pred < min_j_q))));

  // Clock the survivor on the low compare, the y_new load and the block start
  ppe_clkgate u_low_gate (
    .clk         (clk),
    .enable      (acs_low | ynew_load | init),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  // Write a smaller or equal high part in the low cycle
  // The next compare of the high bits comes two cycles later, so the register holds the new value
  // in time.
  assign high_less = upper_lt_q | (upper_eq_q & lower_lt_q);
  assign high_equal = upper_eq_q & lower_eq_q;

  always_ff @(posedge low_clk) begin
    if (acs_low & (first_q | high_less | high_equal)) begin
      min_high_q <= rx_high_q;
    end
  end

  always_ff @(posedge low_clk) begin
    if (acs_low & take) begin
      min_low_q <= rx_q[9:0];
    end
  end

  always_ff @(posedge low_clk) begin
    if (ynew_load) begin
      min_y_q <= stream_q;
    end else if (acs_low & take) begin
      min_y_q <= rx_q[25:10];
    end
  end

  always_ff @(posedge low_clk) begin
    if (init) begin
      min_j_q <= 2'd0;
    end else if (acs_low & take) begin
      min_j_q <= acs_pred;
    end
  end

  // Path metric
  ppe_clkgate u_metric_gate (
    .clk         (clk),
    .enable      (init | metric_load),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (init) begin
      metric_q <= {(end_state != STATE), 35'd0};
    end else begin
      metric_q <= {min_high_q, min_low_q};
    end
  end

  assign metric = metric_q;

endmodule
