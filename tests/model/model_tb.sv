// Reference model self-test
module model_tb;
  import ppe_model_pkg::*;

  typedef logic [127:0] value_t;

  int passed;
  int failed;
  int case_errors;
  string case_name;

  // Case fields
  int states;
  logic [127:0] mask;
  logic [6:0] k;
  logic [31:0] words [3];
  coef_g_t g;
  coef_b_t b;
  history_t history;
  logic [3:0] start_state;
  logic [15:0] count;
  value_t expected [string][$];

  // Split a line into its key and hex values
  function automatic void split_line(input string line, output string key, output value_t values[$]);
    int i;
    value_t value;
    logic in_value;
    key = "";
    values = {};
    i = 0;
    while (i < line.len() && line[i] != " " && line[i] != "\n")
      i++;
    key = line.substr(0, i - 1);
    value = '0;
    in_value = 1'b0;
    for (; i < line.len(); i++) begin
      byte character;
      character = line[i];
      if (character >= "0" && character <= "9") begin
        value = (value << 4) | value_t'(8'(character - 8'("0")));
        in_value = 1'b1;
      end else if (character >= "a" && character <= "f") begin
        value = (value << 4) | value_t'(8'(character - 8'("a") + 8'd10));
        in_value = 1'b1;
      end else begin
        if (in_value)
          values.push_back(value);
        value = '0;
        in_value = 1'b0;
      end
    end
    if (in_value)
      values.push_back(value);
  endfunction

  function automatic value_t bits16(input logic [15:0] sample);
    return value_t'(sample);
  endfunction

  function automatic void mismatch(input string what, input int index, input value_t got,
                                   input value_t want);
    $display("  FAIL %s: %s[%0d] is %0h, expected %0h", case_name, what, index, got, want);
    case_errors++;
  endfunction

  function automatic void check(input string what, input int index, input value_t got,
                                input value_t want);
    if (got !== want)
      mismatch(what, index, got, want);
  endfunction

  function automatic value_t want(input string key, input int index);
    if (!expected.exists(key) || index >= expected[key].size()) begin
      $display("  FAIL %s: field %s[%0d] missing from the case", case_name, key, index);
      case_errors++;
      return '0;
    end
    return expected[key][index];
  endfunction

  // Check the memory word helpers against the expected packing
  function automatic void check_words();
    words24_t packed24;
    words8_t packed8;
    for (int i = 0; i < 24; i++) begin
      check("gwords", i, value_t'(g_word(g, i)), want("gwords", i));
      check("histwords", i, value_t'(history_word(history, i)), want("histwords", i));
      check("pc_word", i, value_t'(pc_word(g, history, i / 4, i % 4)), want("gwords", i));
      check("pc_word", 24 + i, value_t'(pc_word(g, history, i / 4, 4 + i % 4)),
            want("histwords", i));
      packed24[i] = 32'(want("gwords", i));
    end
    if (g_from_words(packed24) != g)
      mismatch("g_from_words", 0, 0, 1);
    for (int i = 0; i < 24; i++)
      packed24[i] = 32'(want("histwords", i));
    if (history_from_words(packed24) != history)
      mismatch("history_from_words", 0, 0, 1);
    for (int i = 0; i < 8; i++) begin
      check("bwords", i, value_t'(b_word(b, i)), want("bwords", i));
      packed8[i] = 32'(want("bwords", i));
    end
    if (b_from_words(packed8) != b)
      mismatch("b_from_words", 0, 0, 1);
    for (int i = 0; i < 4; i++)
      check("maskwords", i, value_t'(mask_word(mask, i)), want("maskwords", i));
  endfunction

  // Run the model on one case and compare every result
  function automatic void run_case();
    map_result_t mapped;
    search_result_t searched;
    pfe_result_t filtered;
    block_result_t whole;
    line_config_t line_config;
    line_state_t state;

    case_errors = 0;
    check_words();

    mapped = map_block(mask, k, data_bits(words[0], words[1], words[2]));
    check("cfg_err", 0, value_t'(mapped.cfg_err), want("cfg_err", 0));
    if (!mapped.cfg_err && want("cfg_err", 0) == 0) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        check("digits", n, value_t'(mapped.digits[n]), want("digits", n));
        for (int c = 0; c < CANDIDATES; c++)
          check("cand", 4 * n + c, bits16(mapped.cand[n][c]), want("cand", 4 * n + c));
      end

      searched = search_block(states, mapped.cand, g, b, history, start_state);
      for (int n = 0; n < SYMBOLS; n++)
        check("y", n, bits16(searched.y[n]), want("y", n));
      check("end_state", 0, value_t'(searched.end_state), want("end_state", 0));
      check("metric", 0, value_t'(searched.metric), want("metric", 0));
      check("saturated", 0, value_t'(searched.saturated), want("saturated", 0));
      check("pred_differs", 0, value_t'(searched.pred_differs), want("pred_differs", 0));
      check("path_differs", 0, value_t'(searched.path_differs), want("path_differs", 0));

      filtered = pfe_block(g, history, searched.y);
      for (int n = 0; n < SYMBOLS; n++)
        check("z", n, bits16(filtered.z[n]), want("z", n));
      for (int i = 0; i < HISTORY; i++)
        check("new_history", i, bits16(filtered.history[i]), want("new_history", i));
      for (int i = 0; i < 24; i++)
        check("new_histwords", i, value_t'(history_word(filtered.history, i)),
              want("new_histwords", i));
      for (int w = 0; w < 8; w++) begin
        check("ps1words", w, value_t'(ps1_word(searched.y, w)), want("ps1words", w));
        check("ps2words", w, value_t'(ps2_word(searched.end_state, count + 16'd1,
                                               searched.metric, w)), want("ps2words", w));
      end
    end

    // Run the whole block and check it agrees with the stages
    line_config.g = g;
    line_config.b = b;
    line_config.mask = mask;
    line_config.k = k;
    state = reset_line_state();
    state.history = history;
    state.end_state = start_state;
    state.count = count;
    whole = process_block(states, line_config, state, words[0], words[1], words[2]);
    check("block cfg_err", 0, value_t'(whole.cfg_err), value_t'(mapped.cfg_err));
    if (!whole.cfg_err) begin
      check("block saturated", 0, value_t'(whole.saturated), value_t'(searched.saturated));
      check("block count", 0, value_t'(whole.state.count), bits16(count + 16'd1));
      check("block end_state", 0, value_t'(whole.state.end_state), value_t'(searched.end_state));
      for (int n = 0; n < SYMBOLS; n++) begin
        check("block z", n, bits16(whole.z[n]), bits16(filtered.z[n]));
        check("block committed", n, bits16(whole.state.committed[n]),
              bits16(searched.y[n]));
      end
    end else begin
      if (whole.state.count != count || whole.state.history != history)
        mismatch("block state after cfg_err", 0, 1, 0);
    end

    if (case_errors == 0) begin
      passed++;
      $display("  pass %s (states %0d, cfg_err %0d)", case_name, states, mapped.cfg_err);
    end else begin
      failed++;
      $display("  FAIL %s with %0d mismatches", case_name, case_errors);
    end
  endfunction

  // Read a case file and run each case in it
  task automatic run_file(input string path);
    int fd;
    int line_number;
    string line;
    string key;
    value_t values[$];
    int file_passed;
    int file_failed;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end
    $display("model: %s", path);
    file_passed = passed;
    file_failed = failed;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      split_line(line, key, values);
      case (key)
        "case": begin
          case_name = line.substr(5, line.len() - 2);
          expected.delete();
        end
        "states": states = int'(values[0]);
        "mask": mask = values[0];
        "k": k = 7'(values[0]);
        "data": for (int i = 0; i < 3; i++) words[i] = 32'(values[i]);
        "g": for (int i = 0; i < G_TAPS; i++) g[i] = 16'(values[i]);
        "b": for (int i = 0; i < B_TAPS; i++) b[i + 1] = 16'(values[i]);
        "history": for (int i = 0; i < HISTORY; i++) history[i] = 16'(values[i]);
        "start": start_state = 4'(values[0]);
        "count": count = 16'(values[0]);
        "end": run_case();
        default: expected[key] = values;
      endcase
    end
    $fclose(fd);
    $display("model: %s done, %0d passed, %0d failed", path, passed - file_passed,
             failed - file_failed);
  endtask

  // Check the level table at its ends
  function automatic void check_levels();
    case_name = "mulaw_level";
    case_errors = 0;
    check("mulaw_level", 0, bits16(mulaw_level(7'd0)), value_t'(16'd0));
    check("mulaw_level", 1, bits16(mulaw_level(7'd1)), value_t'(16'd8));
    check("mulaw_level", 16, bits16(mulaw_level(7'd16)), value_t'(16'd132));
    check("mulaw_level", 127, bits16(mulaw_level(7'd127)), value_t'(16'd32124));
    for (int m = 1; m < 128; m++) begin
      if (mulaw_level(7'(m)) <= mulaw_level(7'(m - 1)))
        mismatch("mulaw_level order", m, bits16(mulaw_level(7'(m))), 0);
    end
    if (case_errors == 0) begin
      passed++;
      $display("  pass mulaw_level");
    end else begin
      failed++;
    end
  endfunction

  initial begin
    string list;
    string path;
    int start;

    passed = 0;
    failed = 0;
    check_levels();
    if (!$value$plusargs("cases=%s", list)) begin
      $display("FAIL no +cases=FILE[,FILE...] given");
      failed++;
    end else begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          path = list.substr(start, i - 1);
          run_file(path);
          start = i + 1;
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model self-test failed");
    $finish;
  end
endmodule
