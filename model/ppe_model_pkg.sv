// Betimes-PPE reference model
package ppe_model_pkg;

  // Sizes
  localparam int LINES = 64;
  localparam int SYMBOLS = 12;
  localparam int CANDIDATES = 4;
  localparam int G_TAPS = 48;
  localparam int B_TAPS = 16;
  localparam int HISTORY = 48;
  localparam int WINDOW = 47;
  localparam int MAX_STATES = 16;
  localparam int K_MAX = 72;
  localparam int DATA_BITS = 90;
  localparam longint METRIC_MAX = 64'h0000_000F_FFFF_FFFF;
  localparam longint METRIC_START = 64'h0000_0008_0000_0000;

  // Host-domain registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5050_4502;

  // Input word indices
  localparam logic [1:0] INDEX_END = 2'd3;

  // Core registers
  localparam logic [15:0] ADDR_LINE_EN_LO = 16'h0020;
  localparam logic [15:0] ADDR_LINE_EN_HI = 16'h0024;
  localparam logic [15:0] ADDR_LINE_ACTIVE_LO = 16'h0028;
  localparam logic [15:0] ADDR_LINE_ACTIVE_HI = 16'h002C;
  localparam logic [15:0] ADDR_OVERRUN_LO = 16'h0030;
  localparam logic [15:0] ADDR_OVERRUN_HI = 16'h0034;
  localparam logic [15:0] ADDR_UNDERRUN_LO = 16'h0038;
  localparam logic [15:0] ADDR_UNDERRUN_HI = 16'h003C;
  localparam logic [15:0] ADDR_CFGERR_LO = 16'h0040;
  localparam logic [15:0] ADDR_CFGERR_HI = 16'h0044;
  localparam logic [15:0] ADDR_SAT_LO = 16'h0048;
  localparam logic [15:0] ADDR_SAT_HI = 16'h004C;
  localparam logic [15:0] ADDR_BUSY_LO = 16'h0050;
  localparam logic [15:0] ADDR_BUSY_HI = 16'h0054;

  // Window offsets
  localparam logic [15:0] LINE_WINDOW_BASE = 16'h4000;
  localparam logic [15:0] STATE_WINDOW_BASE = 16'h8000;
  localparam logic [15:0] OFFSET_G = 16'h0000;
  localparam logic [15:0] OFFSET_B = 16'h0060;
  localparam logic [15:0] OFFSET_MASK = 16'h0080;
  localparam logic [15:0] OFFSET_K = 16'h0090;
  localparam logic [15:0] OFFSET_HIST = 16'h00A0;
  localparam logic [15:0] OFFSET_PS1 = 16'h0000;
  localparam logic [15:0] OFFSET_PS2 = 16'h0020;

  // Value types
  // Unpacked arrays indexed from 0 unless stated, so a[0] is the first element.
  typedef logic signed [15:0] sample_t;
  typedef sample_t cand_t [SYMBOLS][CANDIDATES];  // cand[n][c] = u(c) of symbol n
  typedef sample_t coef_g_t [G_TAPS];              // g[k] = g(k), k = 0..47
  typedef sample_t coef_b_t [1:B_TAPS];            // b[k] = b(k), k = 1..16
  typedef sample_t history_t [HISTORY];            // history[i] = y(-1-i)
  typedef sample_t block_t [SYMBOLS];              // block[n] = y(n) or z(n)
  typedef logic [5:0] digits_t [SYMBOLS];          // digits[n] = d_n
  typedef logic [31:0] words24_t [24];
  typedef logic [31:0] words8_t [8];

  typedef struct {
    logic cfg_err;
    int levels;
    digits_t digits;
    cand_t cand;
  } map_result_t;

  typedef struct {
    block_t y;
    logic [3:0] end_state;
    logic [35:0] metric;
    logic saturated;
    logic pred_differs;
    logic path_differs;
  } search_result_t;

  typedef struct {
    block_t z;
    history_t history;
  } pfe_result_t;

  typedef struct {
    coef_g_t g;
    coef_b_t b;
    logic [127:0] mask;
    logic [6:0] k;
  } line_config_t;

  typedef struct {
    history_t history;
    block_t committed;
    logic [3:0] end_state;
    logic [15:0] count;
    logic [35:0] metric;
  } line_state_t;

  typedef struct {
    logic cfg_err;
    logic saturated;
    block_t z;
    line_state_t state;
  } block_result_t;

  // Arithmetic
  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic logic saturates16(input longint value);
    return (value > 32767) || (value < -32768);
  endfunction

  // Add half an LSB and shift arithmetically, which rounds halves up.
  function automatic longint round_q14(input longint value);
    return (value + 64'sd8192) >>> 14;
  endfunction

  function automatic logic signed [15:0] mulaw_level(input logic [6:0] code);
    int mantissa;
    int exponent;
    mantissa = int'(code[3:0]);
    exponent = int'(code[6:4]);
    return 16'(((mantissa * 8 + 132) << exponent) - 132);
  endfunction

  // Mapper
  function automatic logic [89:0] data_bits(input logic [31:0] word0, input logic [31:0] word1,
                                            input logic [31:0] word2);
    return {word2[29:0], word1[29:0], word0[29:0]};
  endfunction

  // Divide bit by bit from the top, as the mapper's serial divider does.
  function automatic void divide_small(input logic [71:0] dividend, input int divisor,
                                       output logic [71:0] quotient, output int remainder);
    remainder = 0;
    quotient = '0;
    for (int bit_index = 71; bit_index >= 0; bit_index--) begin
      remainder = (remainder << 1) | int'(dividend[bit_index]);
      if (remainder >= divisor) begin
        remainder = remainder - divisor;
        quotient[bit_index] = 1'b1;
      end
    end
  endfunction

  // Give cfg_err, the digits and the candidates; digits and candidates are zero on cfg_err.
  function automatic map_result_t map_block(input logic [127:0] mask, input logic [6:0] k,
                                            input logic [89:0] data);
    map_result_t result;
    int codes [128];
    int count;
    int half;
    int remainder;
    logic [71:0] number;
    logic [71:0] quotient;

    // Sort the enabled codes
    count = 0;
    for (int m = 0; m < 128; m++) begin
      if (mask[m]) begin
        codes[count] = m;
        count++;
      end
    end
    half = count >> 1;
    result.levels = count;
    result.cfg_err = (half < 4) || (k > 7'(K_MAX)) || mask[0];

    // Convert to base M
    number = '0;
    for (int i = 0; i < K_MAX; i++) begin
      if (i < int'(k))
        number[i] = data[i];
    end
    for (int n = 0; n < SYMBOLS; n++) begin
      result.digits[n] = '0;
      if (half >= 1) begin
        divide_small(number, half, quotient, remainder);
        result.digits[n] = 6'(remainder);
        number = quotient;
      end
    end
    if (number != '0)
      result.cfg_err = 1'b1;

    // Expand each digit into its class
    for (int n = 0; n < SYMBOLS; n++) begin
      if (result.cfg_err) begin
        result.digits[n] = '0;
        for (int c = 0; c < CANDIDATES; c++)
          result.cand[n][c] = '0;
      end else begin
        int d;
        d = int'(result.digits[n]);
        result.cand[n][0] = -mulaw_level(7'(codes[2 * half - 1 - d]));
        result.cand[n][1] = -mulaw_level(7'(codes[half - 1 - d]));
        result.cand[n][2] = mulaw_level(7'(codes[d]));
        result.cand[n][3] = mulaw_level(7'(codes[half + d]));
      end
    end
    return result;
  endfunction

  // Trellis
  function automatic logic is_predecessor(input int n_states, input int p, input int t);
    return ((4 * p) % n_states) == (t - (t % 4));
  endfunction

  // Search
  // The survivors keep y_new, a 47-sample window and the source chosen at the last
  // add-compare-select, as the survivor units do. A start state of N_STATES or more
  // leaves every state at the start metric.
  function automatic search_result_t search_block(input int n_states, input cand_t cand,
                                                  input coef_g_t g, input coef_b_t b,
                                                  input history_t history,
                                                  input logic [3:0] start_state);
    search_result_t result;
    sample_t y_new [MAX_STATES];
    sample_t window [MAX_STATES][WINDOW];
    sample_t path [MAX_STATES][WINDOW];
    int source [MAX_STATES];
    longint metric [MAX_STATES];
    sample_t branch_y [MAX_STATES][CANDIDATES];
    longint branch_metric [MAX_STATES][CANDIDATES];
    int winner;

    // Load every survivor from the history
    for (int s = 0; s < n_states; s++) begin
      y_new[s] = history[0];
      for (int i = 0; i < WINDOW; i++)
        window[s][i] = history[i + 1];
      source[s] = s;
      metric[s] = (s == int'(start_state)) ? 0 : METRIC_START;
    end

    for (int n = 0; n < SYMBOLS; n++) begin
      // Stream y_new and the source window into each path
      for (int t = 0; t < n_states; t++) begin
        path[t][0] = y_new[t];
        for (int i = 1; i < WINDOW; i++)
          path[t][i] = window[source[t]][i - 1];
      end
      for (int t = 0; t < n_states; t++)
        window[t] = path[t];

      // Score the candidates
      for (int t = 0; t < n_states; t++) begin
        longint precoder;
        longint partial;
        longint feedback;
        precoder = 0;
        partial = 0;
        for (int k = 1; k <= B_TAPS; k++)
          precoder += longint'(b[k]) * longint'(path[t][k - 1]);
        for (int k = 1; k < G_TAPS; k++)
          partial += longint'(g[k]) * longint'(path[t][k - 1]);
        feedback = round_q14(precoder);
        for (int c = 0; c < CANDIDATES; c++) begin
          longint difference;
          longint output_sum;
          longint z;
          longint total;
          difference = longint'(cand[n][c]) - feedback;
          branch_y[t][c] = 16'(sat16(difference));
          output_sum = round_q14(partial + longint'(g[0]) * longint'(branch_y[t][c]));
          z = sat16(output_sum);
          total = metric[t] + z * z;
          if (total > METRIC_MAX)
            total = METRIC_MAX;
          if (saturates16(difference) || saturates16(output_sum))
            total = METRIC_MAX;
          branch_metric[t][c] = total;
        end
      end

      // Add, compare and select
      begin
        longint next_metric [MAX_STATES];
        sample_t next_y [MAX_STATES];
        int next_source [MAX_STATES];
        for (int t = 0; t < n_states; t++) begin
          int c;
          c = t % 4;
          next_source[t] = -1;
          next_metric[t] = 0;
          next_y[t] = '0;
          for (int p = 0; p < n_states; p++) begin
            if (is_predecessor(n_states, p, t)) begin
              if (next_source[t] < 0 || branch_metric[p][c] < next_metric[t]) begin
                next_source[t] = p;
                next_metric[t] = branch_metric[p][c];
                next_y[t] = branch_y[p][c];
              end
            end
          end
        end
        for (int t = 0; t < n_states; t++) begin
          metric[t] = next_metric[t];
          y_new[t] = next_y[t];
          source[t] = next_source[t];
        end
      end
    end

    // Commit the winner through its chosen predecessor
    winner = 0;
    for (int t = 1; t < n_states; t++) begin
      if (metric[t] < metric[winner])
        winner = t;
    end
    result.y[SYMBOLS - 1] = y_new[winner];
    for (int i = 0; i < SYMBOLS - 1; i++)
      result.y[SYMBOLS - 2 - i] = window[source[winner]][i];
    result.end_state = 4'(winner);
    result.metric = 36'(metric[winner]);
    result.saturated = (metric[winner] == METRIC_MAX);
    result.pred_differs = (source[winner] != winner);
    result.path_differs = 1'b0;
    for (int i = 0; i < SYMBOLS - 1; i++) begin
      if (window[winner][i] != window[source[winner]][i])
        result.path_differs = 1'b1;
    end
    return result;
  endfunction

  // Prefilter engine
  function automatic pfe_result_t pfe_block(input coef_g_t g, input history_t history,
                                            input block_t y);
    pfe_result_t result;
    sample_t samples [HISTORY + SYMBOLS];

    // Order oldest first: samples[j] = y(j-48)
    for (int j = 0; j < HISTORY; j++)
      samples[j] = history[HISTORY - 1 - j];
    for (int n = 0; n < SYMBOLS; n++)
      samples[HISTORY + n] = y[n];

    for (int n = 0; n < SYMBOLS; n++) begin
      longint sum;
      sum = 0;
      for (int k = 0; k < G_TAPS; k++)
        sum += longint'(g[k]) * longint'(samples[HISTORY + n - k]);
      result.z[n] = 16'(sat16(round_q14(sum)));
    end
    for (int i = 0; i < HISTORY; i++)
      result.history[i] = samples[HISTORY + SYMBOLS - 1 - i];
    return result;
  endfunction

  // Whole line block
  function automatic line_state_t reset_line_state();
    line_state_t state;
    for (int i = 0; i < HISTORY; i++)
      state.history[i] = '0;
    for (int n = 0; n < SYMBOLS; n++)
      state.committed[n] = '0;
    state.end_state = '0;
    state.count = '0;
    state.metric = '0;
    return state;
  endfunction

  // Run one block as the three stages do; a configuration error leaves the state alone.
  function automatic block_result_t process_block(input int n_states, input line_config_t line_config,
                                                  input line_state_t state,
                                                  input logic [31:0] word0,
                                                  input logic [31:0] word1,
                                                  input logic [31:0] word2);
    block_result_t result;
    map_result_t mapped;
    search_result_t searched;
    pfe_result_t filtered;

    result.state = state;
    result.saturated = 1'b0;
    for (int n = 0; n < SYMBOLS; n++)
      result.z[n] = '0;
    mapped = map_block(line_config.mask, line_config.k, data_bits(word0, word1, word2));
    result.cfg_err = mapped.cfg_err;
    if (mapped.cfg_err)
      return result;

    searched = search_block(n_states, mapped.cand, line_config.g, line_config.b, state.history,
                            state.end_state);
    filtered = pfe_block(line_config.g, state.history, searched.y);
    result.saturated = searched.saturated;
    result.z = filtered.z;
    result.state.history = filtered.history;
    result.state.committed = searched.y;
    result.state.end_state = searched.end_state;
    result.state.count = state.count + 16'd1;
    result.state.metric = searched.metric;
    return result;
  endfunction

  // Memory words
  function automatic logic [31:0] pack_pair(input sample_t low, input sample_t high);
    return {high, low};
  endfunction

  // Word i (0..23) of the G window: PC bank i/4, word 8l + i%4
  function automatic logic [31:0] g_word(input coef_g_t g, input int i);
    return pack_pair(g[2 * i], g[2 * i + 1]);
  endfunction

  // Word i (0..7) of the B window: PS0 word 8l + i
  function automatic logic [31:0] b_word(input coef_b_t b, input int i);
    return pack_pair(b[2 * i + 1], b[2 * i + 2]);
  endfunction

  // Word i (0..23) of the HIST window: PC bank i/4, word 8l + 4 + i%4
  function automatic logic [31:0] history_word(input history_t history, input int i);
    return pack_pair(history[2 * i], history[2 * i + 1]);
  endfunction

  // Word i (0..3) of the MASK window: CM word 4l + i
  function automatic logic [31:0] mask_word(input logic [127:0] mask, input int i);
    return mask[32 * i +: 32];
  endfunction

  // Word w (0..7) of PC bank j for one line
  function automatic logic [31:0] pc_word(input coef_g_t g, input history_t history, input int bank,
                                          input int w);
    if (w < 4)
      return g_word(g, 4 * bank + w);
    return history_word(history, 4 * bank + w - 4);
  endfunction

  // Word w (0..7) of PS1 for one line
  function automatic logic [31:0] ps1_word(input block_t committed, input int w);
    if (w < 6)
      return pack_pair(committed[2 * w], committed[2 * w + 1]);
    return '0;
  endfunction

  // Word w (0..7) of PS2 for one line
  function automatic logic [31:0] ps2_word(input logic [3:0] end_state, input logic [15:0] count,
                                           input logic [35:0] metric, input int w);
    case (w)
      0: return {count, 12'd0, end_state};
      1: return metric[31:0];
      2: return {28'd0, metric[35:32]};
      default: return '0;
    endcase
  endfunction

  // Word w (0..5) of an output buffer for one line
  function automatic logic [31:0] ob_word(input block_t z, input int w);
    return pack_pair(z[2 * w], z[2 * w + 1]);
  endfunction

  function automatic coef_g_t g_from_words(input words24_t words);
    coef_g_t g;
    for (int i = 0; i < 24; i++) begin
      g[2 * i] = words[i][15:0];
      g[2 * i + 1] = words[i][31:16];
    end
    return g;
  endfunction

  function automatic coef_b_t b_from_words(input words8_t words);
    coef_b_t b;
    for (int i = 0; i < 8; i++) begin
      b[2 * i + 1] = words[i][15:0];
      b[2 * i + 2] = words[i][31:16];
    end
    return b;
  endfunction

  function automatic history_t history_from_words(input words24_t words);
    history_t history;
    for (int i = 0; i < 24; i++) begin
      history[2 * i] = words[i][15:0];
      history[2 * i + 1] = words[i][31:16];
    end
    return history;
  endfunction

  // Addresses
  function automatic logic [15:0] line_address(input int line, input logic [15:0] offset);
    return LINE_WINDOW_BASE + 16'(16'h0100 * line) + offset;
  endfunction

  function automatic logic [15:0] state_address(input int line, input logic [15:0] offset);
    return STATE_WINDOW_BASE + 16'(16'h0040 * line) + offset;
  endfunction

endpackage
