// Betimes-PPE top-level testbench
`timescale 1ns/1ps

module ppe_tb;
  import ppe_model_pkg::*;

  // Bench constants
  localparam longint LATENCY = 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int HOST_FLAG = 256;
  localparam int OVERRUN = 0;
  localparam int UNDERRUN = 1;
  localparam int CFGERR = 2;
  localparam int SATURATION = 3;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Margins in clk cycles
  // A word is judged when it leaves the four-word input FIFO, well inside this margin.
  localparam longint INPUT_MARGIN = 100;
  localparam longint HIGHWAY_MARGIN = 12;
  // The core raises its hold, enters reset and leaves it within this time of the rst_n release.
  localparam longint CORE_SETTLE = 80;
  localparam longint HOST_SETTLE = 40;
  localparam longint RESET_ACTED = 16;
  // A core reset past its minimum length ends as its synchroniser sees the pin rise, two or three
  // edges after it, so din_ready rises at a time after the release that varies by one cycle at
  // most, whatever the reset's length.
  localparam longint RELEASE_SPREAD = 1;
  localparam longint RESET_MINIMUM = 4;
  localparam longint RESPONSE_LIMIT = 10000;

  // Line phases
  localparam int DISABLED = 0;
  localparam int INITIALISING = 1;
  localparam int ACTIVE = 2;

  // Ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic din_valid = 1'b0;
  logic din_ready;
  logic [31:0] din_data = '0;
  logic [5:0] din_tag = '0;
  logic hw_req = 1'b0;
  logic [5:0] hw_slot = '0;
  logic [15:0] hw_sample;
  logic hw_valid;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ppe dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .din_valid(din_valid),
    .din_ready(din_ready),
    .din_data(din_data),
    .din_tag(din_tag),
    .hw_req(hw_req),
    .hw_slot(hw_slot),
    .hw_sample(hw_sample),
    .hw_valid(hw_valid),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 9.259;
  longint cycle = 0;
  longint watchdog_cycles = 600000;
  int error_count = 0;
  bit finished = 1'b0;
  bit checks_on = 1'b0;
  int n_states = 16;
  bit n_states_known = 1'b0;
  int latency_max = -1;
  int latency_probes = 0;

  function automatic void note(input string message);
    if (!finished)
      $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    if (latency_probes > 0)
      $display("FIGURE highway_latency %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d errors after %0d cycles", test_name, error_count, cycle);
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    error_count++;
    $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    if (error_count >= 20)
      finish_run();
  endfunction

  // Clocks
  // axi_clk toggles on every rising edge of clk, so its rising edges fall on every other one.
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The bench samples and drives at falling edges of clk, so the design sees its inputs at the
  // next rising edge. At a falling edge, cycle is the number of the rising edge just passed.
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    tick(1);
    while (cycle < watchdog_cycles)
      tick(1000);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_cycles));
    finish_run();
  end

  // Reset windows
  longint core_assert = 0;
  longint core_release = NEVER;
  longint host_assert = 0;
  longint host_release = NEVER;

  function automatic bit core_window(input longint t_start, input longint t_end);
    if (core_release == NEVER)
      return t_end >= core_assert;
    return (t_end >= core_assert) && (t_start <= core_release + CORE_SETTLE);
  endfunction

  function automatic bit host_window(input longint t_start, input longint t_end);
    if (host_release == NEVER)
      return t_end >= host_assert;
    return (t_end >= host_assert) && (t_start <= host_release + HOST_SETTLE);
  endfunction

  // din_ready rises only once the core has left reset, so the first cycle in which it is seen
  // high after a core reset marks the core as running again.
  longint core_ready_since = NEVER;
  bit din_low_seen = 1'b0;
  bit din_was_low = 1'b0;
  longint din_low_first = 0;
  longint din_low_cycles = 0;

  function automatic bit core_running(input longint t);
    return core_ready_since != NEVER && t >= core_ready_since;
  endfunction

  function automatic bit core_surely_reset();
    return (rst_n === 1'b0) && (cycle - core_assert >= RESET_ACTED);
  endfunction

  // The bench moves axi_rst_n at an AXI point, half a clk period ahead of an axi_clk edge. The
  // synchroniser takes the change at that edge, so the host reset acts from the next axi_clk edge
  // until the second one after the release. In test mode it follows the pin.
  function automatic bit host_reset_acting(input longint t);
    if (test_mode === 1'b1)
      return t >= host_assert && t < host_release;
    return t >= host_assert + 2 && t < host_release + 2;
  endfunction

  // Flags
  // Each flag keeps the events that may have set it, each with the earliest and latest cycle at
  // which it can take effect, and its last clear window. A read is judged only where the
  // outcome is certain.
  typedef struct {
    longint t_min;
    longint t_max;
    bit certain;
    int block;
  } flag_event_t;

  class flag_book;
    // Keyed by flag number; a fixed array of 257 queues is mishandled by the simulator.
    flag_event_t events [int][$];
    longint clear_start [int];
    longint clear_end [int];

    function void set(input int id, input longint t_min, input longint t_max, input bit certain,
                      input int block, input longint now);
      flag_event_t item;
      item.t_min = t_min;
      item.t_max = t_max;
      item.certain = certain;
      item.block = block;
      events[id].push_back(item);

      // Trim events that can no longer decide a read
      while (events[id].size() > 12 && events[id][1].t_max < now - 2000 &&
             (events[id][0].certain || !events[id][1].certain))
        events[id].delete(1);
    endfunction

    function void clear(input int id, input longint t_start, input longint t_end);
      flag_event_t kept [$];
      clear_start[id] = t_start;
      clear_end[id] = t_end;
      foreach (events[id][i])
        if (events[id][i].t_max >= t_start)
          kept.push_back(events[id][i]);
      events[id] = kept;
    endfunction

    function void clear_close(input int id, input longint t_end);
      if (clear_end[id] == NEVER)
        clear_end[id] = t_end;
    endfunction

    // Give 1 or 0 where the flag is certain at every instant of the window, else 2
    function int state(input int id, input longint t_start, input longint t_end);
      if (clear_start[id] > t_end)
        return 2;
      if (clear_end[id] != NEVER) begin
        foreach (events[id][i])
          if (events[id][i].certain && events[id][i].t_min > clear_end[id] &&
              events[id][i].t_max < t_start)
            return 1;
      end
      if (clear_end[id] >= t_start)
        return 2;
      foreach (events[id][i])
        if (events[id][i].t_min <= t_end)
          return 2;
      return 0;
    endfunction

    // Any line's flag of one kind
    function int any_line(input int kind, input longint t_start, input longint t_end);
      int result;
      result = 0;
      for (int l = 0; l < 64; l++) begin
        int line_state;
        line_state = state(kind * 64 + l, t_start, t_end);
        if (line_state == 1)
          return 1;
        if (line_state == 2)
          result = 2;
      end
      return result;
    endfunction

    // Settle the events of blocks up to a block that has been seen
    function void resolve(input int id, input int block, input longint t);
      foreach (events[id][i])
        if (events[id][i].t_max == NEVER && (block < 0 || (events[id][i].block >= 0 &&
            events[id][i].block <= block)))
          events[id][i].t_max = t;
    endfunction
  endclass

  flag_book flags = new();

  function automatic int flag_id(input int kind, input int line);
    return kind * 64 + line;
  endfunction

  function automatic void flag_set(input int id, input longint t_min, input longint t_max,
                                   input bit certain, input int block = -1);
    flags.set(id, t_min, t_max, certain, block, cycle);
  endfunction

  function automatic void flag_clear(input int id, input longint t_start, input longint t_end);
    flags.clear(id, t_start, t_end);
  endfunction

  function automatic void flag_clear_close(input int id, input longint t_end);
    flags.clear_close(id, t_end);
  endfunction

  function automatic int flag_state(input int id, input longint t_start, input longint t_end);
    return flags.state(id, t_start, t_end);
  endfunction

  function automatic void flag_resolve(input int line, input int block, input longint t);
    flags.resolve(flag_id(CFGERR, line), block, t);
    flags.resolve(flag_id(SATURATION, line), block, t);
  endfunction

  function automatic void flag_resolve_all(input int id, input longint t);
    flags.resolve(id, -1, t);
  endfunction

  function automatic int status_state(input int kind, input longint t_start, input longint t_end);
    return flags.any_line(kind, t_start, t_end);
  endfunction

  // Line configuration and state
  logic [31:0] g_words [LINES][24];
  logic [31:0] g_known [LINES][24];
  logic [31:0] b_words [LINES][8];
  logic [31:0] b_known [LINES][8];
  logic [31:0] mask_words [LINES][4];
  logic [31:0] mask_known [LINES][4];
  logic [6:0] k_value [LINES];
  line_state_t line_state [LINES];
  bit state_known [LINES];
  int phase [LINES];
  bit loose [LINES];
  longint active_from [LINES];
  longint active_until [LINES];
  longint inactive_from [LINES];
  logic [63:0] enable_shadow = '0;
  logic [4:0] irq_enable = '0;
  longint irq_enable_changed = 0;

  // Underrun arming per line. A line is surely armed from armed_from on. A clear (an enable or
  // disable write, a core reset) runs from disarm_from to disarm_until, NEVER while its end is not
  // yet seen, and within it a line that was armed, from prior_armed_from, may still be armed.
  longint armed_from [LINES];
  longint prior_armed_from [LINES];
  longint disarm_from [LINES];
  longint disarm_until [LINES];
  int empty_unarmed = 0;
  int empty_armed = 0;

  // Expected samples per line, with the block number and the sample index
  logic [15:0] expect_sample [LINES][$];
  int expect_index [LINES][$];
  int expect_block [LINES][$];
  int next_block [LINES];
  int pending_good [LINES];
  int unresolved_bad [LINES];
  int completed [LINES];
  int remaining [LINES];
  longint last_invalid [LINES];
  int blocks_good = 0;
  int blocks_bad = 0;
  int blocks_saturated = 0;
  int blocks_predecessor = 0;

  // Input framing per line
  int frame_index [LINES];
  logic [31:0] frame_words [LINES][3];
  bit slots_full [LINES];

  function automatic line_config_t shadow_config(input int line);
    line_config_t config_value;
    words24_t g_list;
    words8_t b_list;
    for (int i = 0; i < 24; i++) begin
      if (g_known[line][i] != '1)
        fail($sformatf("bench: G word %0d of line %0d is not known", i, line));
      g_list[i] = g_words[line][i];
    end
    for (int i = 0; i < 8; i++) begin
      if (b_known[line][i] != '1)
        fail($sformatf("bench: B word %0d of line %0d is not known", i, line));
      b_list[i] = b_words[line][i];
    end
    for (int i = 0; i < 4; i++) begin
      if (mask_known[line][i] != '1)
        fail($sformatf("bench: MASK word %0d of line %0d is not known", i, line));
      config_value.mask[32 * i +: 32] = mask_words[line][i];
    end
    config_value.g = g_from_words(g_list);
    config_value.b = b_from_words(b_list);
    config_value.k = k_value[line];
    return config_value;
  endfunction

  // Run a framed block through the model and queue what the highway must give
  function automatic void block_framed(input int line, input longint t);
    line_config_t config_value;
    block_result_t result;
    map_result_t mapped;
    search_result_t searched;
    config_value = shadow_config(line);
    if (!state_known[line])
      fail($sformatf("bench: state of line %0d is not known", line));
    result = process_block(n_states, config_value, line_state[line], frame_words[line][0],
                           frame_words[line][1], frame_words[line][2]);
    if (result.cfg_err) begin
      blocks_bad++;
      unresolved_bad[line]++;
      flag_set(flag_id(CFGERR, line), t, NEVER, 1'b1, next_block[line]);
      return;
    end

    // Count blocks whose winner's predecessor differs from its own survivor
    mapped = map_block(config_value.mask, config_value.k,
                       data_bits(frame_words[line][0], frame_words[line][1], frame_words[line][2]));
    searched = search_block(n_states, mapped.cand, config_value.g, config_value.b,
                            line_state[line].history, line_state[line].end_state);
    if (searched.pred_differs)
      blocks_predecessor++;

    for (int n = 0; n < SYMBOLS; n++) begin
      expect_sample[line].push_back(result.z[n]);
      expect_index[line].push_back(n);
      expect_block[line].push_back(next_block[line]);
    end
    if (result.saturated) begin
      blocks_saturated++;
      flag_set(flag_id(SATURATION, line), t, NEVER, 1'b1, next_block[line]);
    end
    line_state[line] = result.state;
    next_block[line]++;
    pending_good[line]++;
    blocks_good++;
  endfunction

  // Line activity as the bench knows it
  function automatic int active_state(input int line, input longint t_start, input longint t_end);
    if (active_from[line] != NEVER && active_from[line] <= t_start && t_end < active_until[line])
      return 1;
    if (phase[line] == DISABLED && inactive_from[line] != NEVER && t_start >= inactive_from[line])
      return 0;
    return 2;
  endfunction

  // Arming: 1 surely armed, 0 surely not, 2 either
  function automatic int armed_state(input int line, input longint t);
    if (disarm_from[line] != NEVER && t >= disarm_from[line]) begin
      if (disarm_until[line] == NEVER || t < disarm_until[line])
        return (prior_armed_from[line] != NEVER) ? 2 : 0;
    end else if (disarm_from[line] != NEVER) begin
      return (prior_armed_from[line] != NEVER && t >= prior_armed_from[line]) ? 1 : 0;
    end
    return (armed_from[line] != NEVER && t >= armed_from[line]) ? 1 : 0;
  endfunction

  function automatic void disarm_start(input int line, input longint t);
    if (disarm_from[line] != NEVER && disarm_until[line] == NEVER)
      return;
    prior_armed_from[line] = armed_from[line];
    armed_from[line] = NEVER;
    disarm_from[line] = t;
    disarm_until[line] = NEVER;
  endfunction

  function automatic void disarm_end(input int line, input longint t);
    if (disarm_from[line] != NEVER && disarm_until[line] == NEVER)
      disarm_until[line] = t;
  endfunction

  // A block seen first while its line is active arms the line; inside an open clear it only
  // may have
  function automatic void block_arms(input int line, input longint t);
    if (phase[line] != ACTIVE || loose[line] || armed_from[line] != NEVER)
      return;
    if (disarm_from[line] != NEVER && disarm_until[line] == NEVER) begin
      if (prior_armed_from[line] == NEVER)
        prior_armed_from[line] = t;
    end else begin
      armed_from[line] = t;
    end
  endfunction

  // Input
  logic [37:0] din_queue [$];
  int din_gap = 30;
  bit din_taken = 1'b0;
  longint din_low_since = 0;
  int din_words = 0;
  int end_markers = 0;

  // Judge a word as the input unit will when it leaves the FIFO
  function automatic void din_accepted(input logic [5:0] tag, input logic [31:0] data,
                                       input longint t);
    int line;
    int index;
    int state;
    line = int'(tag);
    index = int'(data[31:30]);
    din_words++;

    // An end-of-call marker never sets the flag, and an active line then waits for index 0
    if (data[31:30] == INDEX_END) begin
      end_markers++;
      if (active_state(line, t, t + INPUT_MARGIN) != 0)
        frame_index[line] = 0;
      return;
    end
    if (core_window(t, t + INPUT_MARGIN) && !core_running(t)) begin
      flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN + CORE_SETTLE, 1'b0);
      frame_index[line] = -1;
      return;
    end
    state = active_state(line, t, t + INPUT_MARGIN);
    if (state == 0) begin
      flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b1);
      return;
    end
    // A word other than index 0 during the initialisation is dropped, as for an inactive line, or
    // judged against the cleared framing; either way the line then waits for index 0.
    if (state == 2 && phase[line] == INITIALISING && frame_index[line] == 0 && index != 0) begin
      flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b0);
      return;
    end
    if (state == 2 || frame_index[line] < 0) begin
      flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b0);
      frame_index[line] = -1;
      return;
    end
    if (index == 0) begin
      if (frame_index[line] != 0)
        flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b1);
      if (slots_full[line]) begin
        flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b1);
        frame_index[line] = 0;
        return;
      end
      frame_words[line][0] = data;
      frame_index[line] = 1;
    end else if (index == frame_index[line]) begin
      frame_words[line][index] = data;
      if (index == 2) begin
        frame_index[line] = 0;
        block_framed(line, t);
      end else begin
        frame_index[line] = 2;
      end
    end else begin
      flag_set(flag_id(OVERRUN, line), t, t + INPUT_MARGIN, 1'b1);
      frame_index[line] = 0;
    end
  endfunction

  initial begin
    tick(1);
    forever begin
      tick(1);

      // Measure each period of din_ready low
      if (din_ready === 1'b1 && din_was_low) begin
        din_was_low = 1'b0;
        din_low_cycles = cycle - din_low_first;
      end else if (din_ready !== 1'b1 && !din_was_low) begin
        din_was_low = 1'b1;
        din_low_first = cycle;
      end

      if (core_ready_since == NEVER) begin
        if (din_ready !== 1'b1)
          din_low_seen = 1'b1;
        else if (din_low_seen && core_release != NEVER) begin
          core_ready_since = cycle;
          core_reset_done(cycle);
        end
      end
      if (din_taken) begin
        din_valid = 1'b0;
        din_taken = 1'b0;
      end
      if (!din_valid && din_queue.size() > 0 && $urandom_range(99) >= din_gap) begin
        din_valid = 1'b1;
        din_tag = din_queue[0][37:32];
        din_data = din_queue[0][31:0];
      end
      if (din_valid && din_ready === 1'b1) begin
        din_taken = 1'b1;
        void'(din_queue.pop_front());
        din_accepted(din_tag, din_data, cycle + 1);
      end

      if (core_surely_reset() && din_ready === 1'b1)
        fail("din_ready high during a core reset");

      // Check that din_ready never stays low outside a core reset
      if (din_ready === 1'b1 || core_window(cycle, cycle))
        din_low_since = cycle;
      else if (checks_on && cycle - din_low_since > 32) begin
        fail("din_ready low for more than 32 cycles outside a core reset");
        din_low_since = cycle;
      end
    end
  end

  function automatic void din_push(input int line, input logic [31:0] word);
    din_queue.push_back({6'(line), word});
  endfunction

  function automatic void send_block(input int line, input logic [89:0] data);
    din_push(line, {2'd0, data[29:0]});
    din_push(line, {2'd1, data[59:30]});
    din_push(line, {2'd2, data[89:60]});
  endfunction

  function automatic logic [89:0] random_data();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  task automatic din_drain();
    while (din_queue.size() > 0 || din_valid)
      tick(1);
  endtask

  // Feeder: keeps each fed line at two blocks beyond those seen complete
  int feed_target [LINES];
  int feed_sent [LINES];

  initial begin
    tick(1);
    forever begin
      tick(1);
      for (int l = 0; l < LINES; l++)
        if (feed_sent[l] < feed_target[l] && feed_sent[l] - completed[l] < 2 && phase[l] == ACTIVE) begin
          send_block(l, random_data());
          feed_sent[l]++;
        end
    end
  end

  // Highway
  bit poll [LINES];
  int poll_gap = 0;
  int poll_pointer = 0;
  bit poll_predict = 1'b0;
  int predict_line = 0;
  int probe_interval = 0;
  longint next_probe = 0;
  longint probe_cycle = -1;
  int hw_script [$];
  int hw_after_reset = -1;
  bit request_made [16];
  int request_line [16];
  int outstanding [LINES];

  // Completions in the order seen
  longint completion_seen [$];
  longint completion_low [$];
  bit completion_backlogged [$];
  int completions = 0;

  function automatic bit all_backlogged();
    for (int l = 0; l < LINES; l++)
      if (feed_target[l] > 0 && feed_sent[l] >= feed_target[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void block_seen(input int line, input int block, input longint t);
    completed[line]++;
    if (pending_good[line] > 0)
      pending_good[line]--;
    flag_resolve(line, block, t + LATENCY);
    if (unresolved_bad[line] > 0)
      unresolved_bad[line] = 0;
    completion_seen.push_back(t);
    completion_low.push_back(last_invalid[line]);
    completion_backlogged.push_back(all_backlogged());
    completions++;
    predict_line = line;
    for (int i = 1; i <= LINES; i++)
      if (feed_target[(line + i) % LINES] > 0) begin
        predict_line = (line + i) % LINES;
        break;
      end
  endfunction

  function automatic void highway_answer(input int line, input longint t);
    bit in_reset;
    int armed;
    in_reset = core_window(t, t + LATENCY) && !core_running(t);
    if (outstanding[line] > 0)
      outstanding[line]--;
    if (hw_valid === 1'b1) begin
      if (expect_sample[line].size() == 0) begin
        fail($sformatf("highway: line %0d gave sample %h, but no block is due", line, hw_sample));
        return;
      end
      if (hw_sample !== expect_sample[line][0])
        fail($sformatf("highway: line %0d block %0d sample %0d is %h, model %h", line,
                       expect_block[line][0], expect_index[line][0], hw_sample,
                       expect_sample[line][0]));
      if (expect_index[line][0] == 0) begin
        block_seen(line, expect_block[line][0], t);
        if (!in_reset)
          block_arms(line, t);
      end
      remaining[line] = SYMBOLS - 1 - expect_index[line][0];
      void'(expect_sample[line].pop_front());
      void'(expect_index[line].pop_front());
      void'(expect_block[line].pop_front());
      return;
    end

    // Empty buffer: the pointer kept, and the underrun flag set only on an armed line
    if (!in_reset && !loose[line] && remaining[line] > 0)
      fail($sformatf("highway: line %0d answered hw_valid low with %0d samples of its block left",
                     line, remaining[line]));
    last_invalid[line] = t;
    armed = armed_state(line, t);
    if (armed == 0) begin
      empty_unarmed++;
      return;
    end
    if (armed == 1 && !in_reset)
      empty_armed++;
    flag_set(flag_id(UNDERRUN, line), t, t + HIGHWAY_MARGIN, armed == 1 && !in_reset);
  endfunction

  function automatic int drain_line();
    for (int i = 0; i < LINES; i++) begin
      int line;
      line = (poll_pointer + i) % LINES;
      if (poll[line] && remaining[line] > outstanding[line])
        return line;
    end
    return -1;
  endfunction

  function automatic int next_poll_line();
    for (int i = 1; i <= LINES; i++) begin
      int line;
      line = (poll_pointer + i) % LINES;
      if (poll[line]) begin
        poll_pointer = line;
        return line;
      end
    end
    return -1;
  endfunction

  function automatic bit schedule_probe();
    int line;
    line = drain_line();
    if (line < 0)
      return 1'b0;
    repeat (LATENCY + 2)
      hw_script.push_back(-1);
    hw_script.push_back(line + 64);
    repeat (LATENCY + 2)
      hw_script.push_back(-1);
    return 1'b1;
  endfunction

  initial begin
    tick(1);
    forever begin
      int line;
      int slot;
      tick(1);

      // Judge the answer to the request made LATENCY cycles ago
      slot = int'((cycle - LATENCY) % 16);
      if (cycle > 24 + LATENCY && checks_on) begin
        if (request_made[slot])
          highway_answer(request_line[slot], cycle - LATENCY);
        else if (hw_valid === 1'b1)
          fail("highway: hw_valid high with no request four cycles before");
      end
      if (core_surely_reset() && hw_valid === 1'b1)
        fail("highway: hw_valid high during a core reset");
      if (checks_on && hw_valid !== 1'b1 && hw_sample !== 16'h0000)
        fail($sformatf("highway: hw_sample is %h without a valid answer", hw_sample));

      // Measure a lone request
      if (probe_cycle >= 0 && hw_valid === 1'b1) begin
        int latency;
        latency = int'(cycle - probe_cycle);
        latency_probes++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("highway: latency %0d cycles", latency));
        probe_cycle = -1;
      end else if (probe_cycle >= 0 && cycle - probe_cycle > 2 * LATENCY) begin
        fail("highway: a lone request to a full buffer got no answer");
        probe_cycle = -1;
      end

      // Choose the next request
      line = -1;
      if (hw_after_reset >= 0 && core_ready_since == NEVER && din_ready === 1'b1 &&
          din_low_seen && core_release != NEVER) begin
        line = hw_after_reset;
        hw_after_reset = -1;
      end else if (hw_after_reset >= 0 && core_ready_since != NEVER && cycle == core_ready_since) begin
        line = hw_after_reset;
        hw_after_reset = -1;
      end else if (hw_script.size() > 0) begin
        line = hw_script.pop_front();
        if (line >= 64) begin
          line = line - 64;
          probe_cycle = cycle;
        end
      end else begin
        if (probe_interval > 0 && cycle >= next_probe && schedule_probe())
          next_probe = cycle + probe_interval;
        if (hw_script.size() == 0) begin
          line = drain_line();
          if (line < 0 && poll_predict && cycle % 2 == 0 && poll[predict_line])
            line = predict_line;
          if (line < 0 && $urandom_range(99) >= poll_gap)
            line = next_poll_line();
        end
      end
      slot = int'(cycle % 16);
      request_made[slot] = (line >= 0);
      request_line[slot] = (line >= 0) ? line : 0;
      hw_req = (line >= 0);
      hw_slot = (line >= 0) ? 6'(line) : 6'($urandom_range(63));
      if (line >= 0)
        outstanding[line]++;
    end
  end

  task automatic highway_request(input int line);
    hw_script.push_back(line);
  endtask

  task automatic highway_idle_wait();
    while (hw_script.size() > 0)
      tick(1);
    tick(LATENCY + 2);
  endtask

  // AXI master
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    logic [1:0] resp;
    logic [31:0] rdata;
    bit aborted;
    longint t_issue;
    longint t_start;
    longint t_end;
    int ticket;
  } axi_result_t;

  longint axi_point_cycle = -1;
  bit axi_lock = 1'b0;
  int axi_backpressure = 0;
  longint write_open_from = NEVER;
  longint write_done = NEVER;
  longint write_prev_done = -1;
  longint read_open_from = NEVER;
  longint read_done = NEVER;
  longint read_prev_done = -1;
  int axi_accesses = 0;
  longint bits_judged = 0;
  longint bits_open = 0;

  // AXI signals change only just before a rising edge of axi_clk, at the falling edge of clk
  // while axi_clk is low.
  task automatic axi_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    axi_point_cycle = cycle;
  endtask

  task automatic axi_align();
    if (axi_point_cycle != cycle || clk !== 1'b0 || axi_clk !== 1'b0)
      axi_point();
  endtask

  task automatic axi_acquire();
    while (axi_lock)
      tick(1);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  task automatic axi_abort(ref axi_result_t r);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_open_from = NEVER;
    read_open_from = NEVER;
    r.aborted = 1'b1;
  endtask

  task automatic axi_do(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        input logic [3:0] strb, output axi_result_t r);
    bit aw_pending;
    bit w_pending;
    bit ar_pending;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.strb = strb;
    r.resp = 2'bxx;
    r.rdata = 'x;
    r.aborted = 1'b0;
    r.t_start = NEVER;
    r.t_end = NEVER;
    axi_accesses++;
    axi_align();
    r.t_issue = cycle + 1;
    aw_pending = write;
    w_pending = write;
    ar_pending = !write;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = wdata;
      s_axi_wstrb = strb;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = addr;
    end

    // Address and data
    while (aw_pending || w_pending || ar_pending) begin
      bit take_aw;
      bit take_w;
      bit take_ar;
      if (axi_rst_n !== 1'b1) begin
        axi_abort(r);
        return;
      end
      take_aw = s_axi_awvalid && s_axi_awready === 1'b1;
      take_w = s_axi_wvalid && s_axi_wready === 1'b1;
      take_ar = s_axi_arvalid && s_axi_arready === 1'b1;
      if (take_aw) begin
        r.t_start = cycle + 1;
        enable_write_taken(addr, wdata, strb, cycle + 1);
        write_prev_done = write_done;
        write_open_from = cycle + 1;
        write_done = NEVER;
      end
      if (take_ar) begin
        r.t_start = cycle + 1;
        read_prev_done = read_done;
        read_open_from = cycle + 1;
        read_done = NEVER;
      end
      axi_point();
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (take_aw) begin
        s_axi_awvalid = 1'b0;
        aw_pending = 1'b0;
      end
      if (take_w) begin
        s_axi_wvalid = 1'b0;
        w_pending = 1'b0;
      end
      if (take_ar) begin
        s_axi_arvalid = 1'b0;
        ar_pending = 1'b0;
      end
    end

    // Response
    forever begin
      bit ready;
      if (axi_rst_n !== 1'b1) begin
        axi_abort(r);
        return;
      end
      if (cycle - r.t_start > RESPONSE_LIMIT && !core_window(r.t_start, cycle)) begin
        fail($sformatf("axi: no response to %h within %0d cycles", addr, RESPONSE_LIMIT));
        axi_abort(r);
        return;
      end
      ready = ($urandom_range(99) >= axi_backpressure);
      if (write) begin
        s_axi_bready = ready;
        if (ready && s_axi_bvalid === 1'b1) begin
          r.resp = s_axi_bresp;
          r.t_end = cycle + 1;
          write_done = cycle + 1;
          break;
        end
      end else begin
        s_axi_rready = ready;
        if (ready && s_axi_rvalid === 1'b1) begin
          r.resp = s_axi_rresp;
          r.rdata = s_axi_rdata;
          r.t_end = cycle + 1;
          read_done = cycle + 1;
          break;
        end
      end
      axi_point();
    end
  endtask

  // AXI monitor
  function automatic string axi_handshakes_high();
    string text;
    text = "";
    if (s_axi_awready !== 1'b0)
      text = {text, " AWREADY"};
    if (s_axi_wready !== 1'b0)
      text = {text, " WREADY"};
    if (s_axi_arready !== 1'b0)
      text = {text, " ARREADY"};
    if (s_axi_bvalid !== 1'b0)
      text = {text, " BVALID"};
    if (s_axi_rvalid !== 1'b0)
      text = {text, " RVALID"};
    return (text == "") ? text : text.substr(1, text.len() - 1);
  endfunction

  initial begin
    bit b_waiting;
    bit r_waiting;
    logic [1:0] b_held;
    logic [33:0] r_held;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    forever begin
      bit write_legal;
      bit read_legal;

      // Look just after the master has driven, so that its ready signals are settled
      do
        @(negedge clk);
      while (axi_clk !== 1'b0);
      #0.001;
      if (!checks_on)
        continue;
      if (host_reset_acting(cycle) && axi_handshakes_high() != "")
        fail($sformatf("axi: %s high while the host reset acts, %0d axi_clk edges after axi_rst_n fell",
                       axi_handshakes_high(), (cycle - host_assert) / 2 + 1));
      if (core_surely_reset() && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 ||
          s_axi_arready === 1'b1))
        fail("axi: a ready signal is high during a core reset");
      if (host_window(cycle - RESET_ACTED, cycle) && axi_rst_n !== 1'b1) begin
        b_waiting = 1'b0;
        r_waiting = 1'b0;
        continue;
      end
      if (axi_rst_n !== 1'b1 || cycle - host_assert < RESET_ACTED)
        continue;
      if (s_axi_awready !== s_axi_wready)
        fail("axi: AWREADY and WREADY differ");

      // Responses only to open accesses
      write_legal = (write_open_from <= cycle && (write_done == NEVER || write_done > cycle)) ||
                    (write_prev_done > cycle);
      read_legal = (read_open_from <= cycle && (read_done == NEVER || read_done > cycle)) ||
                   (read_prev_done > cycle);
      if (s_axi_bvalid === 1'b1 && !write_legal)
        fail("axi: BVALID with no write open");
      if (s_axi_rvalid === 1'b1 && !read_legal)
        fail("axi: RVALID with no read open");
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR)
        fail($sformatf("axi: BRESP %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR)
        fail($sformatf("axi: RRESP %b", s_axi_rresp));

      // A response stays until it is taken
      if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        fail("axi: BVALID or BRESP changed before BREADY");
      if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("axi: RVALID, RRESP or RDATA changed before RREADY");
      b_waiting = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      b_held = s_axi_bresp;
      r_waiting = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
  end

  // Register map
  typedef enum int {
    AREA_ID, AREA_CONFIG, AREA_STATUS, AREA_IRQ_ENABLE, AREA_IRQ_STATUS, AREA_LINE_EN,
    AREA_LINE_ACTIVE, AREA_FLAG, AREA_BUSY, AREA_G, AREA_B, AREA_MASK, AREA_K, AREA_HIST,
    AREA_PS1, AREA_PS2, AREA_NONE
  } area_t;

  function automatic area_t decode(input logic [15:0] addr, output int line, output int index);
    logic [15:0] word_addr;
    logic [7:0] offset;
    word_addr = {addr[15:2], 2'b00};
    line = 0;
    index = 0;
    if (word_addr >= 16'h4000 && word_addr < 16'h8000) begin
      line = int'(word_addr[13:8]);
      offset = word_addr[7:0];
      if (offset < 8'h60) begin
        index = int'(offset) / 4;
        return AREA_G;
      end
      if (offset < 8'h80) begin
        index = (int'(offset) - 'h60) / 4;
        return AREA_B;
      end
      if (offset < 8'h90) begin
        index = (int'(offset) - 'h80) / 4;
        return AREA_MASK;
      end
      if (offset == 8'h90)
        return AREA_K;
      if (offset >= 8'hA0) begin
        index = (int'(offset) - 'hA0) / 4;
        return AREA_HIST;
      end
      return AREA_NONE;
    end
    if (word_addr >= 16'h8000 && word_addr < 16'h9000) begin
      line = int'(word_addr[11:6]);
      offset = {2'b00, word_addr[5:0]};
      index = int'(offset[4:0]) / 4;
      return (offset < 8'h20) ? AREA_PS1 : AREA_PS2;
    end
    case (word_addr)
      ADDR_ID: return AREA_ID;
      ADDR_CONFIG: return AREA_CONFIG;
      ADDR_STATUS: return AREA_STATUS;
      ADDR_IRQ_ENABLE: return AREA_IRQ_ENABLE;
      ADDR_IRQ_STATUS: return AREA_IRQ_STATUS;
      ADDR_LINE_EN_LO, ADDR_LINE_EN_HI: begin
        index = int'(word_addr[2]);
        return AREA_LINE_EN;
      end
      ADDR_LINE_ACTIVE_LO, ADDR_LINE_ACTIVE_HI: begin
        index = int'(word_addr[2]);
        return AREA_LINE_ACTIVE;
      end
      ADDR_BUSY_LO, ADDR_BUSY_HI: begin
        index = int'(word_addr[2]);
        return AREA_BUSY;
      end
      default: ;
    endcase
    if (word_addr >= ADDR_OVERRUN_LO && word_addr <= ADDR_SAT_HI) begin
      index = (int'(word_addr) - int'(ADDR_OVERRUN_LO)) / 4;
      return AREA_FLAG;
    end
    return AREA_NONE;
  endfunction

  function automatic bit area_writable(input area_t area);
    return area inside {AREA_STATUS, AREA_IRQ_ENABLE, AREA_LINE_EN, AREA_FLAG, AREA_G, AREA_B,
                        AREA_MASK, AREA_K};
  endfunction

  function automatic bit area_in_core(input area_t area);
    return !(area inside {AREA_ID, AREA_CONFIG, AREA_STATUS, AREA_IRQ_ENABLE, AREA_IRQ_STATUS});
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // A LINE_EN write that changes a line's enable starts a clear of its arming at its handshake
  function automatic void enable_write_taken(input logic [15:0] addr, input logic [31:0] wdata,
                                             input logic [3:0] strb, input longint t);
    area_t area;
    int line;
    int index;
    logic [31:0] bytes;
    area = decode(addr, line, index);
    if (area != AREA_LINE_EN)
      return;
    bytes = byte_mask(strb);
    for (int i = 0; i < 32; i++)
      if (bytes[i] && wdata[i] != enable_shadow[32 * index + i])
        disarm_start(32 * index + i, t);
  endfunction

  function automatic bit state_checkable(input int line);
    return state_known[line] && pending_good[line] == 0 && !loose[line];
  endfunction

  function automatic bit busy_known_clear(input int line);
    return phase[line] != INITIALISING && pending_good[line] == 0 && unresolved_bad[line] == 0 &&
           !loose[line];
  endfunction

  // Expected read: data and the bits that can be judged
  function automatic void expect_read(input logic [15:0] addr, input longint t_start,
                                      input longint t_end, output logic [31:0] data,
                                      output logic [31:0] judged);
    area_t area;
    int line;
    int index;
    int state;
    area = decode(addr, line, index);
    data = '0;
    judged = '1;
    case (area)
      AREA_ID: data = ID_VALUE;
      AREA_CONFIG: begin
        data = 32'(n_states);
        if (!n_states_known)
          judged = '0;
      end
      AREA_STATUS: begin
        state = flag_state(HOST_FLAG, t_start, t_end);
        data[0] = (state == 1);
        if (state == 2)
          judged[0] = 1'b0;
      end
      AREA_IRQ_ENABLE: begin
        data = {27'd0, irq_enable};
        if ((t_end >= host_assert && t_start <= host_release) || irq_enable_changed >= t_start)
          judged[4:0] = '0;
      end
      AREA_IRQ_STATUS: begin
        for (int kind = 0; kind < 4; kind++) begin
          state = status_state(kind, t_start, t_end);
          data[kind] = (state == 1);
          if (state == 2)
            judged[kind] = 1'b0;
        end
        state = flag_state(HOST_FLAG, t_start, t_end);
        data[4] = (state == 1);
        if (state == 2)
          judged[4] = 1'b0;
      end
      AREA_LINE_EN: data = enable_shadow[32 * index +: 32];
      AREA_LINE_ACTIVE, AREA_BUSY: begin
        for (int i = 0; i < 32; i++) begin
          int l;
          l = 32 * index + i;
          if (area == AREA_LINE_ACTIVE) begin
            state = active_state(l, t_start, t_end);
            if (phase[l] == DISABLED && active_until[l] < t_start)
              state = 0;
            if (phase[l] == INITIALISING)
              state = 2;
          end else begin
            state = busy_known_clear(l) ? 0 : 2;
          end
          data[i] = (state == 1);
          judged[i] = (state != 2);
        end
      end
      AREA_FLAG: begin
        for (int i = 0; i < 32; i++) begin
          state = flag_state(flag_id(index / 2, 32 * (index % 2) + i), t_start, t_end);
          data[i] = (state == 1);
          judged[i] = (state != 2);
        end
      end
      AREA_G: begin
        data = g_words[line][index];
        judged = g_known[line][index];
      end
      AREA_B: begin
        data = b_words[line][index];
        judged = b_known[line][index];
      end
      AREA_MASK: begin
        data = mask_words[line][index];
        judged = mask_known[line][index];
      end
      AREA_K: data = {25'd0, k_value[line]};
      AREA_HIST: begin
        data = history_word(line_state[line].history, index);
        if (!state_checkable(line))
          judged = '0;
      end
      AREA_PS1: begin
        data = ps1_word(line_state[line].committed, index);
        if (!state_checkable(line))
          judged = '0;
      end
      AREA_PS2: begin
        data = ps2_word(line_state[line].end_state, line_state[line].count,
                        line_state[line].metric, index);
        if (!state_checkable(line))
          judged = '0;
      end
      default: judged = '0;
    endcase
    if (area_in_core(area) && core_window(t_start, t_end))
      judged = '0;
  endfunction

  // Line enable and disable as the scheduler takes them
  function automatic void line_enable_written(input int line, input bit value, input longint t_start,
                                              input longint t_end);
    if (value && !enable_shadow[line]) begin
      phase[line] = INITIALISING;
      active_until[line] = t_start;
      inactive_from[line] = NEVER;
      for (int kind = 0; kind < 4; kind++)
        flag_clear(flag_id(kind, line), t_start, NEVER);
      line_state[line] = reset_line_state();
      state_known[line] = 1'b1;
      pending_good[line] = 0;
      unresolved_bad[line] = 0;
      frame_index[line] = 0;
      slots_full[line] = 1'b0;
      disarm_start(line, t_start);
    end else if (!value && enable_shadow[line]) begin
      phase[line] = DISABLED;
      if (active_until[line] > t_start)
        active_until[line] = t_start;
      inactive_from[line] = t_end;
      loose[line] = 1'b1;
      disarm_start(line, t_start);
      disarm_end(line, t_end);
      for (int kind = 0; kind < 4; kind++)
        flag_clear_close(flag_id(kind, line), t_end);
    end
    enable_shadow[line] = value;
  endfunction

  function automatic void line_seen_active(input int line, input longint t);
    if (phase[line] != INITIALISING)
      return;
    phase[line] = ACTIVE;
    active_from[line] = t;
    active_until[line] = NEVER;
    disarm_end(line, t);
    for (int kind = 0; kind < 4; kind++)
      flag_clear_close(flag_id(kind, line), t);
    expect_sample[line].delete();
    expect_index[line].delete();
    expect_block[line].delete();
    remaining[line] = 0;
    loose[line] = 1'b0;
  endfunction

  // Apply a write answered OKAY
  function automatic void write_done_effect(input axi_result_t r);
    area_t area;
    int line;
    int index;
    logic [31:0] bytes;
    area = decode(r.addr, line, index);
    bytes = byte_mask(r.strb);
    case (area)
      AREA_STATUS:
        if (r.strb[0] && r.wdata[0])
          flag_clear(HOST_FLAG, r.t_start, r.t_end);
      AREA_IRQ_ENABLE:
        if (r.strb[0]) begin
          irq_enable = r.wdata[4:0];
          irq_enable_changed = r.t_end;
        end
      AREA_LINE_EN:
        for (int i = 0; i < 32; i++)
          if (bytes[i])
            line_enable_written(32 * index + i, r.wdata[i], r.t_start, r.t_end);
      AREA_FLAG:
        for (int i = 0; i < 32; i++)
          if (bytes[i] && r.wdata[i])
            flag_clear(flag_id(index / 2, 32 * (index % 2) + i), r.t_start, r.t_end);
      AREA_G: begin
        g_words[line][index] = (g_words[line][index] & ~bytes) | (r.wdata & bytes);
        g_known[line][index] |= bytes;
      end
      AREA_B: begin
        b_words[line][index] = (b_words[line][index] & ~bytes) | (r.wdata & bytes);
        b_known[line][index] |= bytes;
      end
      AREA_MASK: begin
        mask_words[line][index] = (mask_words[line][index] & ~bytes) | (r.wdata & bytes);
        mask_known[line][index] |= bytes;
      end
      AREA_K:
        if (r.strb[0])
          k_value[line] = r.wdata[6:0];
      default: ;
    endcase
  endfunction

  // A write whose outcome is unknown
  function automatic void write_unknown(input axi_result_t r);
    area_t area;
    int line;
    int index;
    logic [31:0] bytes;
    area = decode(r.addr, line, index);
    bytes = byte_mask(r.strb);
    case (area)
      AREA_G: g_known[line][index] &= ~bytes;
      AREA_B: b_known[line][index] &= ~bytes;
      AREA_MASK: mask_known[line][index] &= ~bytes;
      default: ;
    endcase
  endfunction

  // Judge a read once every flag event that it can see has been recorded
  task automatic read_judge(input axi_result_t r);
    area_t area;
    int line;
    int index;
    logic [31:0] data;
    logic [31:0] judged;
    area = decode(r.addr, line, index);
    if (area inside {AREA_FLAG, AREA_IRQ_STATUS, AREA_STATUS})
      tick(LATENCY + 4);
    expect_read(r.addr, r.t_start, r.t_end, data, judged);
    bits_judged += $countones(judged);
    bits_open += 32 - $countones(judged);
    if (((r.rdata ^ data) & judged) != '0)
      fail($sformatf("axi: read %h gave %h, expected %h in bits %h", r.addr, r.rdata, data, judged));
  endtask

  function automatic bit response_judge(input axi_result_t r);
    area_t area;
    int line;
    int index;
    logic [1:0] expected;
    area = decode(r.addr, line, index);
    if (!area_in_core(area) && axi_backpressure == 0 && r.t_end != r.t_start + 2 &&
        !host_window(r.t_issue, r.t_end))
      fail($sformatf("axi: host register %h answered %0d cycles after its handshake", r.addr,
                     r.t_end - r.t_start));
    if (!r.write && r.resp === SLVERR && r.rdata !== '0)
      fail($sformatf("axi: SLVERR read of %h gave data %h", r.addr, r.rdata));
    if (r.write && !area_writable(area))
      expected = SLVERR;
    else if (area == AREA_NONE)
      expected = SLVERR;
    else
      expected = OKAY;
    if (r.resp === expected)
      return 1'b1;
    if (r.resp === SLVERR && area_in_core(area) && core_window(r.t_issue, r.t_end))
      return 1'b1;
    fail($sformatf("axi: %s %h answered %b, expected %b", r.write ? "write" : "read", r.addr,
                   r.resp, expected));
    return 1'b0;
  endfunction

  // Host access engine: every access goes through this one process, one at a time, and is
  // judged here
  axi_result_t host_requests [$];
  axi_result_t host_answers [int];
  int host_tickets = 0;
  int host_started = 0;
  int host_finished = 0;
  event host_event;

  initial begin
    forever begin
      axi_result_t request;
      axi_result_t r;
      area_t area;
      int line;
      int index;
      wait (host_tickets != host_started);
      request = host_requests.pop_front();
      host_started++;
      axi_acquire();
      axi_do(request.write, request.addr, request.wdata, request.strb, r);
      axi_release();
      r.ticket = request.ticket;
      area = decode(r.addr, line, index);
      if (r.aborted) begin
        if (r.write)
          write_unknown(r);
      end else if (response_judge(r) && r.resp === OKAY) begin
        if (r.write) begin
          if (area_writable(area))
            write_done_effect(r);
        end else begin
          if (area == AREA_LINE_ACTIVE && !core_window(r.t_start, r.t_end))
            for (int i = 0; i < 32; i++)
              if (r.rdata[i] && phase[32 * index + i] == INITIALISING)
                line_seen_active(32 * index + i, r.t_end);
          fork
            read_judge(r);
          join_none
        end
      end
      host_answers[r.ticket] = r;
      host_finished++;
      ->host_event;
    end
  end

  task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, output axi_result_t r);
    axi_result_t request;
    int ticket;
    ticket = host_tickets;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.strb = strb;
    request.ticket = ticket;
    host_requests.push_back(request);
    host_tickets++;
    while (host_finished <= ticket)
      @(host_event);
    r = host_answers[ticket];
    host_answers.delete(ticket);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    axi_result_t r;
    host_access(1'b0, addr, '0, '0, r);
    data = r.rdata;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output axi_result_t r);
    host_access(1'b1, addr, data, strb, r);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF);
    axi_result_t r;
    host_access(1'b1, addr, data, strb, r);
  endtask

  // Interrupt: judged some cycles after it is sampled, once late events are in
  initial begin
    longint sampled_at [$];
    logic sampled [$];
    tick(1);
    forever begin
      tick(16);
      if (!checks_on)
        continue;
      sampled_at.push_back(cycle);
      sampled.push_back(irq);
      while (sampled_at.size() > 0 && sampled_at[0] + 16 <= cycle) begin
        longint t;
        logic value;
        int expected;
        t = sampled_at.pop_front();
        value = sampled.pop_front();
        if (host_window(t - 16, t) || irq_enable_changed >= t - 16)
          continue;
        expected = 0;
        for (int kind = 0; kind < 5; kind++) begin
          int state;
          if (!irq_enable[kind])
            continue;
          state = (kind == 4) ? flag_state(HOST_FLAG, t - 12, t) : status_state(kind, t - 12, t);
          if (state == 1)
            expected = 1;
          else if (state == 2 && expected == 0)
            expected = 2;
        end
        if (expected != 2 && value !== expected[0])
          fail($sformatf("irq is %b at cycle %0d, expected %0d", value, t, expected));
      end
    end
  end

  // Host helpers
  task automatic check_irq(input logic expected);
    tick(16);
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b", irq, expected));
  endtask

  task automatic write_line_config(input int line, input line_config_t config_value);
    for (int i = 0; i < 24; i++)
      reg_write(line_address(line, OFFSET_G + 16'(4 * i)), g_word(config_value.g, i));
    for (int i = 0; i < 8; i++)
      reg_write(line_address(line, OFFSET_B + 16'(4 * i)), b_word(config_value.b, i));
    for (int i = 0; i < 4; i++)
      reg_write(line_address(line, OFFSET_MASK + 16'(4 * i)), mask_word(config_value.mask, i));
    reg_write(line_address(line, OFFSET_K), {25'd0, config_value.k});
  endtask

  task automatic set_enables(input logic [63:0] value);
    if (value[31:0] != enable_shadow[31:0])
      reg_write(ADDR_LINE_EN_LO, value[31:0]);
    if (value[63:32] != enable_shadow[63:32])
      reg_write(ADDR_LINE_EN_HI, value[63:32]);
  endtask

  task automatic wait_active(input logic [63:0] lines, input int timeout = 20000);
    longint limit;
    logic [31:0] data;
    limit = cycle + timeout;
    forever begin
      bit waiting;
      waiting = 1'b0;
      for (int l = 0; l < LINES; l++)
        if (lines[l] && phase[l] != ACTIVE)
          waiting = 1'b1;
      if (!waiting)
        return;
      if (cycle > limit) begin
        fail("lines did not become active");
        return;
      end
      if (lines[31:0] != '0)
        reg_read(ADDR_LINE_ACTIVE_LO, data);
      if (lines[63:32] != '0)
        reg_read(ADDR_LINE_ACTIVE_HI, data);
    end
  endtask

  task automatic enable_lines(input logic [63:0] lines);
    set_enables(enable_shadow | lines);
    wait_active(lines);
  endtask

  // Read one line bit of a register pair
  task automatic read_line_bit(input logic [15:0] low_addr, input int line, output bit value);
    logic [31:0] data;
    reg_read(low_addr + 16'(4 * (line / 32)), data);
    value = data[line % 32];
  endtask

  bit seen_bit;

  task automatic wait_busy(input int line, input int timeout, output bit seen);
    longint limit;
    limit = cycle + timeout;
    seen = 1'b0;
    while (!seen && cycle < limit)
      read_line_bit(ADDR_BUSY_LO, line, seen);
  endtask

  task automatic wait_flag(input int kind, input int line, input int timeout, output bit seen);
    longint limit;
    limit = cycle + timeout;
    seen = 1'b0;
    while (!seen && cycle < limit)
      read_line_bit(ADDR_OVERRUN_LO + 16'(8 * kind), line, seen);
  endtask

  task automatic clear_flag(input int kind, input int line);
    reg_write(ADDR_OVERRUN_LO + 16'(8 * kind + 4 * (line / 32)), 32'(1) << (line % 32));
  endtask

  // Read every word of a line's history and state windows
  task automatic read_line_state(input int line);
    logic [31:0] data;
    for (int i = 0; i < 24; i++)
      reg_read(line_address(line, OFFSET_HIST + 16'(4 * i)), data);
    for (int i = 0; i < 8; i++)
      reg_read(state_address(line, OFFSET_PS1 + 16'(4 * i)), data);
    for (int i = 0; i < 8; i++)
      reg_read(state_address(line, OFFSET_PS2 + 16'(4 * i)), data);
  endtask

  task automatic read_line_config(input int line);
    logic [31:0] data;
    for (int i = 0; i < 24; i++)
      reg_read(line_address(line, OFFSET_G + 16'(4 * i)), data);
    for (int i = 0; i < 8; i++)
      reg_read(line_address(line, OFFSET_B + 16'(4 * i)), data);
    for (int i = 0; i < 4; i++)
      reg_read(line_address(line, OFFSET_MASK + 16'(4 * i)), data);
    reg_read(line_address(line, OFFSET_K), data);
  endtask

  task automatic read_flags();
    logic [31:0] data;
    for (int i = 0; i < 8; i++)
      reg_read(ADDR_OVERRUN_LO + 16'(4 * i), data);
    reg_read(ADDR_IRQ_STATUS, data);
  endtask

  // Wait until every block sent on the lines has been played
  task automatic wait_drained(input logic [63:0] lines, input int timeout);
    longint limit;
    limit = cycle + timeout;
    forever begin
      bit waiting;
      waiting = (din_queue.size() > 0);
      for (int l = 0; l < LINES; l++)
        if (lines[l] && (expect_sample[l].size() > 0 || feed_sent[l] < feed_target[l]))
          waiting = 1'b1;
      if (!waiting)
        return;
      if (cycle > limit) begin
        for (int l = 0; l < LINES; l++)
          if (lines[l] && expect_sample[l].size() > 0)
            fail($sformatf("line %0d still owes %0d samples", l, expect_sample[l].size()));
        fail("blocks were not played in time");
        return;
      end
      tick(16);
    end
  endtask

  // Configurations
  function automatic int legal_k(input int levels);
    logic [95:0] power;
    int k;
    power = 96'd1;
    repeat (12)
      power = power * 96'(levels);
    k = 0;
    while (k < K_MAX && (96'd1 << (k + 1)) <= power)
      k++;
    return k;
  endfunction

  function automatic logic [127:0] random_mask(input int count, input int top_code);
    logic [127:0] mask;
    int placed;
    mask = '0;
    placed = 0;
    while (placed < count) begin
      int code;
      code = $urandom_range(top_code, 1);
      if (!mask[code]) begin
        mask[code] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  // A trained-looking call: a leading prefilter tap near unity and decaying tails
  function automatic line_config_t normal_config();
    line_config_t config_value;
    int count;
    config_value.g[0] = 16'(11000 + $urandom_range(5383));
    for (int k = 1; k < G_TAPS; k++) begin
      int amplitude;
      amplitude = 7000 >> (k / 6);
      config_value.g[k] = 16'(int'($urandom_range(2 * amplitude)) - amplitude);
    end
    for (int k = 1; k <= B_TAPS; k++) begin
      int amplitude;
      amplitude = 6000 >> (k / 3);
      config_value.b[k] = 16'(int'($urandom_range(2 * amplitude)) - amplitude);
    end
    count = $urandom_range(90, 8);
    config_value.mask = random_mask(count, 100);
    config_value.k = 7'(legal_k(count / 2));
    return config_value;
  endfunction

  function automatic line_config_t full_scale_config(input int style);
    line_config_t config_value;
    for (int k = 0; k < G_TAPS; k++)
      config_value.g[k] = ($urandom_range(1) == 1) ? 16'sh7FFF : 16'sh8000;
    for (int k = 1; k <= B_TAPS; k++)
      config_value.b[k] = ($urandom_range(1) == 1) ? 16'sh7FFF : 16'sh8000;
    if (style == 1) begin
      // Large levels through a unity prefilter: large metrics, no saturation
      for (int k = 0; k < G_TAPS; k++)
        config_value.g[k] = '0;
      for (int k = 1; k <= B_TAPS; k++)
        config_value.b[k] = '0;
      config_value.g[0] = 16'sh4000;
    end else if (style == 2) begin
      // Full-scale leading taps with a small tail: some branches saturate, some paths survive
      config_value.g[0] = 16'sh4000;
      for (int k = 1; k < G_TAPS; k++)
        config_value.g[k] = 16'(int'($urandom_range(4000)) - 2000);
      config_value.b[1] = 16'sh7FFF;
      config_value.b[2] = 16'sh8000;
      for (int k = 3; k <= B_TAPS; k++)
        config_value.b[k] = 16'(int'($urandom_range(2000)) - 1000);
    end
    config_value.mask = '0;
    for (int m = 96; m < 128; m++)
      config_value.mask[m] = 1'b1;
    config_value.k = 7'(legal_k(16));

    // Levels 8 to 64 through quarter-scale taps keep every real path metric below a few
    // thousand, so that most compares see equal high metric bits and the low bits decide. Tails
    // as large as the leading tap let every candidate win, and every state end a block.
    if (style >= 3) begin
      for (int k = 0; k < G_TAPS; k++)
        config_value.g[k] = '0;
      for (int k = 1; k <= B_TAPS; k++)
        config_value.b[k] = '0;
      config_value.g[0] = 16'sh1000;
      for (int k = 1; k < 4; k++)
        config_value.g[k] = 16'(int'($urandom_range(8192)) - 4096);
      if (style == 4)
        for (int k = 1; k <= 2; k++)
          config_value.b[k] = 16'(int'($urandom_range(8192)) - 4096);
      config_value.mask = '0;
      for (int m = 1; m <= 8; m++)
        config_value.mask[m] = 1'b1;
      config_value.k = 7'(legal_k(4));
    end
    return config_value;
  endfunction

  // Run set-up shared by every test
  task automatic start_run();
    logic [31:0] data;
    note("reset both domains for 24 cycles");
    for (int id = 0; id <= HOST_FLAG; id++)
      flags.clear(id, 0, NEVER);
    for (int l = 0; l < LINES; l++) begin
      g_known[l] = '{default: '0};
      b_known[l] = '{default: '0};
      mask_known[l] = '{default: '0};
      k_value[l] = '0;
      state_known[l] = 1'b0;
      phase[l] = DISABLED;
      loose[l] = 1'b0;
      active_from[l] = NEVER;
      active_until[l] = 0;
      inactive_from[l] = NEVER;
      frame_index[l] = 0;
      slots_full[l] = 1'b0;
      last_invalid[l] = 0;
      armed_from[l] = NEVER;
      prior_armed_from[l] = NEVER;
      disarm_from[l] = NEVER;
      disarm_until[l] = NEVER;
    end
    core_assert = 0;
    host_assert = 0;
    core_ready_since = NEVER;
    din_low_seen = 1'b0;
    tick(20);
    checks_on = 1'b1;
    axi_point();
    tick(4);
    axi_point();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release = cycle + 1;
    host_release = cycle + 1;
    flag_clear_close(HOST_FLAG, host_release);

    // An access in the first cycle after the release
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    reg_read(ADDR_CONFIG, data);
    n_states = int'(data[7:0]);
    n_states_known = 1'b1;
    if (!(n_states inside {8, 12, 16}))
      fail($sformatf("CONFIG gives %0d states", n_states));
    note($sformatf("design has %0d states", n_states));
    core_reset_settle();
  endtask

  // Core reset: rst_n low for the given number of edges, released just before an axi_clk edge
  task automatic core_reset(input int edges);
    tick(1);
    core_reset_enter();
    tick(edges - 1);
    axi_point();
    core_reset_leave();
  endtask

  // Core reset: rst_n low at one axi_clk edge alone
  task automatic core_pulse();
    axi_point();
    core_reset_enter();
    tick(1);
    core_reset_leave();
  endtask

  // Move rst_n at a falling edge of clk
  function automatic void core_reset_enter();
    rst_n = 1'b0;
    core_assert = cycle + 1;
    core_release = NEVER;
    core_ready_since = NEVER;
    din_low_seen = 1'b0;
    for (int id = 0; id < HOST_FLAG; id++)
      flag_clear(id, core_assert, NEVER);
    for (int l = 0; l < LINES; l++) begin
      loose[l] = 1'b1;
      if (active_until[l] > core_assert)
        active_until[l] = core_assert;
      disarm_start(l, core_assert);
    end
  endfunction

  function automatic void core_reset_leave();
    rst_n = 1'b1;
    core_release = cycle + 1;
  endfunction

  // The core is running again: every line is disabled and empty, K is 0 and the flags are clear
  function automatic void core_reset_done(input longint t);
    for (int id = 0; id < HOST_FLAG; id++)
      flag_clear_close(id, t);
    flag_set(HOST_FLAG, core_release, t + HOST_SETTLE, 1'b1);
    for (int l = 0; l < LINES; l++) begin
      phase[l] = DISABLED;
      active_from[l] = NEVER;
      active_until[l] = core_assert;
      inactive_from[l] = t;
      k_value[l] = '0;
      state_known[l] = 1'b0;
      loose[l] = 1'b0;
      expect_sample[l].delete();
      expect_index[l].delete();
      expect_block[l].delete();
      remaining[l] = 0;
      pending_good[l] = 0;
      unresolved_bad[l] = 0;
      frame_index[l] = 0;
      slots_full[l] = 1'b0;
      feed_target[l] = 0;
      feed_sent[l] = 0;
      completed[l] = 0;
      disarm_end(l, t);
    end
    enable_shadow = '0;
  endfunction

  task automatic core_reset_settle(input int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while ((core_ready_since == NEVER || cycle < core_release + CORE_SETTLE) && cycle < limit)
      tick(1);
    if (core_ready_since == NEVER)
      fail("din_ready did not rise after the core reset");
  endtask

  // Host reset: axi_rst_n low for the given number of axi_clk edges
  task automatic host_reset(input int edges);
    axi_point();
    host_reset_enter();
    repeat (edges)
      axi_point();
    host_reset_leave();
  endtask

  // Move axi_rst_n at an AXI point
  function automatic void host_reset_enter();
    axi_rst_n = 1'b0;
    host_assert = cycle + 1;
    host_release = NEVER;
    flag_clear(HOST_FLAG, host_assert, NEVER);
  endfunction

  function automatic void host_reset_leave();
    axi_rst_n = 1'b1;
    host_release = cycle + 1;
    flag_clear_close(HOST_FLAG, host_release);
    irq_enable = '0;
    irq_enable_changed = host_release;
  endfunction

  // Configure lines with calls of one style and enable them
  task automatic start_lines(input logic [63:0] lines);
    for (int l = 0; l < LINES; l++)
      if (lines[l])
        write_line_config(l, normal_config());
    enable_lines(lines);
  endtask

  task automatic feed(input int line, input int blocks);
    feed_target[line] = feed_sent[line] + blocks;
  endtask

  // Tests
  // Background host traffic on the host registers and the windows of two idle lines
  bit host_traffic_on = 1'b0;
  bit host_traffic_idle = 1'b1;

  task automatic host_traffic(input int first_line);
    logic [31:0] data;
    host_traffic_idle = 1'b0;
    while (host_traffic_on) begin
      int line;
      int index;
      if (axi_rst_n !== 1'b1) begin
        tick(1);
        continue;
      end
      line = first_line + $urandom_range(1);
      index = $urandom_range(23);
      case ($urandom_range(5))
        0: reg_read(ADDR_ID, data);
        1: reg_read(ADDR_LINE_EN_LO, data);
        2: reg_write(line_address(line, OFFSET_G + 16'(4 * index)), $urandom());
        3: reg_read(line_address(line, OFFSET_G + 16'(4 * index)), data);
        4: reg_read(ADDR_UNDERRUN_LO, data);
        default: reg_write(line_address(line, OFFSET_B + 16'(4 * (index % 8))), $urandom());
      endcase
    end
    host_traffic_idle = 1'b1;
  endtask

  task automatic host_traffic_start(input int first_line);
    host_traffic_on = 1'b1;
    fork
      host_traffic(first_line);
    join_none
    tick(1);
  endtask

  task automatic host_traffic_stop();
    host_traffic_on = 1'b0;
    while (!host_traffic_idle)
      tick(1);
  endtask

  function automatic logic [63:0] line_set(input int first, input int count);
    logic [63:0] lines;
    lines = '0;
    for (int l = first; l < first + count; l++)
      lines[l] = 1'b1;
    return lines;
  endfunction

  function automatic string line_list(input logic [63:0] lines);
    string text;
    text = "";
    for (int l = 0; l < LINES; l++)
      if (lines[l] !== 1'b0)
        text = (text == "") ? $sformatf("%0d", l) : $sformatf("%s, %0d", text, l);
    return text;
  endfunction

  task automatic poll_lines(input logic [63:0] lines);
    for (int l = 0; l < LINES; l++)
      poll[l] = lines[l];
  endtask

  task automatic wait_completed(input int line, input int count, input int timeout);
    longint limit;
    limit = cycle + timeout;
    while (completed[line] < count && cycle < limit)
      tick(8);
    if (completed[line] < count)
      fail($sformatf("line %0d completed %0d blocks, expected %0d", line, completed[line], count));
  endtask

  // Sustained workload
  localparam int WORKLOAD_BLOCKS = 5;

  task automatic test_workload();
    logic [89:0] partial [LINES];
    longint longest;
    longint error_bound;
    int intervals;
    int reported;
    note("configure 64 lines");
    for (int l = 0; l < LINES; l++)
      write_line_config(l, normal_config());
    note("enable 64 lines");
    enable_lines('1);
    poll_lines('1);
    poll_predict = 1'b1;
    probe_interval = 5000;
    next_probe = cycle + 2000;
    din_gap = 20;
    note($sformatf("feed %0d blocks to every line, two ahead of the highway", WORKLOAD_BLOCKS));
    for (int l = 0; l < LINES; l++)
      feed(l, WORKLOAD_BLOCKS);

    reported = 0;
    while (completions < LINES * WORKLOAD_BLOCKS) begin
      tick(256);
      if (completions >= reported + 64) begin
        reported = completions;
        note($sformatf("%0d of %0d blocks played", completions, LINES * WORKLOAD_BLOCKS));
      end
      if (cycle > watchdog_cycles - 1000)
        break;
    end
    wait_drained('1, 20000);

    // Longest interval between completions while every line holds two blocks, after the first
    // round. A completion is seen at the request that first finds the new block, and the line's
    // previous request found it empty, so each completion is known to within the gap between
    // those two requests: 2 cycles for the predicted line, which is polled every other cycle,
    // and at most 2 x 64 cycles for a line found by the round robin.
    longest = 0;
    error_bound = 0;
    intervals = 0;
    for (int k = LINES; k < completion_seen.size(); k++) begin
      longint interval;
      longint spread;
      if (!completion_backlogged[k])
        continue;
      interval = completion_seen[k] - completion_seen[k - 1];
      spread = completion_seen[k] - completion_low[k];
      if (completion_seen[k - 1] - completion_low[k - 1] > spread)
        spread = completion_seen[k - 1] - completion_low[k - 1];
      intervals++;
      if (interval > longest)
        longest = interval;
      if (spread > error_bound)
        error_bound = spread;
    end
    if (intervals < LINES)
      fail($sformatf("only %0d block intervals were measured with every line backlogged", intervals));
    note($sformatf("%0d intervals measured, each completion seen within %0d cycles", intervals,
                   error_bound));
    $display("FIGURE block_cycles %0d", longest);
    read_flags();

    // Every line now plays from its second buffer, and an initialisation of one line must leave
    // the others' buffers, pointers and open blocks alone
    note("a new call on line 0 while every other line holds a partial block");
    for (int l = 1; l < LINES; l++) begin
      partial[l] = random_data();
      din_push(l, {2'd0, partial[l][29:0]});
      din_push(l, {2'd1, partial[l][59:30]});
    end
    din_drain();
    set_enables(enable_shadow & ~line_set(0, 1));
    enable_lines(line_set(0, 1));
    for (int l = 1; l < LINES; l++)
      din_push(l, {2'd2, partial[l][89:60]});
    send_block(0, random_data());
    wait_drained('1, 80000);
    read_flags();

    // Words 13 cycles apart span the initialisation, so that one of them falls between its
    // clear and the line turning active. A word of index 2 that is then taken as a block's end
    // plays a block that was never sent.
    note("every line enabled again while words of index 2 arrive through its initialisation");
    set_enables('0);
    din_gap = 0;
    for (int l = 0; l < LINES; l++) begin
      set_enables(enable_shadow | line_set(l, 1));
      for (int i = 0; i < 8; i++) begin
        din_push(l, {2'd2, 30'($urandom())});
        tick(13);
      end
    end
    wait_active('1);
    din_drain();
    tick(INPUT_MARGIN);
    reg_write(ADDR_OVERRUN_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERRUN_HI, 32'hFFFF_FFFF);

    note("index 0 on every line starts a block without the overrun flag");
    for (int l = 0; l < LINES; l++)
      din_push(l, {2'd0, 30'($urandom())});
    din_drain();
    tick(INPUT_MARGIN);
    for (int half = 0; half < 2; half++) begin
      logic [31:0] data;
      reg_read(ADDR_OVERRUN_LO + 16'(4 * half), data);
      if (data !== '0)
        fail($sformatf("index 0 after the initialisation set overrun flags %h of lines %0d up", data,
                       32 * half));
    end
    tick(6000);
    read_flags();
  endtask

  // Register map and bus protocol
  task automatic write_and_read(input logic [15:0] addr, input logic [31:0] value);
    axi_result_t w;
    axi_result_t r;
    bit aw_pending;
    bit w_pending;
    bit ar_pending;
    bit b_pending;
    bit r_pending;
    axi_acquire();
    axi_align();
    w.write = 1'b1;
    w.addr = addr;
    w.wdata = value;
    w.strb = 4'hF;
    w.aborted = 1'b0;
    w.t_issue = cycle + 1;
    r.write = 1'b0;
    r.addr = addr;
    r.strb = '0;
    r.wdata = '0;
    r.aborted = 1'b0;
    r.t_issue = cycle + 1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    aw_pending = 1'b1;
    w_pending = 1'b1;
    ar_pending = 1'b1;
    b_pending = 1'b1;
    r_pending = 1'b1;
    while (aw_pending || w_pending || ar_pending || b_pending || r_pending) begin
      bit take_aw;
      bit take_w;
      bit take_ar;
      bit take_b;
      bit take_r;
      take_aw = aw_pending && s_axi_awready === 1'b1;
      take_w = w_pending && s_axi_wready === 1'b1;
      take_ar = ar_pending && s_axi_arready === 1'b1;
      take_b = b_pending && !aw_pending && s_axi_bvalid === 1'b1;
      take_r = r_pending && !ar_pending && s_axi_rvalid === 1'b1;
      if (take_ar && aw_pending)
        fail("axi: a read was taken ahead of a waiting write");
      if (take_aw) begin
        w.t_start = cycle + 1;
        enable_write_taken(addr, value, 4'hF, cycle + 1);
        write_prev_done = write_done;
        write_open_from = cycle + 1;
        write_done = NEVER;
      end
      if (take_ar) begin
        r.t_start = cycle + 1;
        read_prev_done = read_done;
        read_open_from = cycle + 1;
        read_done = NEVER;
      end
      if (take_b) begin
        w.resp = s_axi_bresp;
        w.t_end = cycle + 1;
        write_done = cycle + 1;
      end
      if (take_r) begin
        r.resp = s_axi_rresp;
        r.rdata = s_axi_rdata;
        r.t_end = cycle + 1;
        read_done = cycle + 1;
      end
      axi_point();
      if (take_aw) begin
        s_axi_awvalid = 1'b0;
        aw_pending = 1'b0;
      end
      if (take_w) begin
        s_axi_wvalid = 1'b0;
        w_pending = 1'b0;
      end
      if (take_ar) begin
        s_axi_arvalid = 1'b0;
        ar_pending = 1'b0;
      end
      if (take_b)
        b_pending = 1'b0;
      if (take_r)
        r_pending = 1'b0;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_release();
    if (r.t_start <= w.t_start)
      fail("axi: the read was not taken after the write");
    if (response_judge(w) && w.resp === OKAY)
      write_done_effect(w);
    if (response_judge(r) && r.resp === OKAY)
      read_judge(r);
  endtask

  // AW without W: neither ready may rise until both valids are up
  task automatic address_before_data(input logic [15:0] addr, input logic [31:0] value);
    axi_result_t r;
    axi_acquire();
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    repeat (6) begin
      axi_point();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail("axi: AWREADY or WREADY rose without WVALID");
    end
    s_axi_awvalid = 1'b0;
    axi_release();
    axi_write(addr, value, 4'hF, r);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [15:0] unmapped [$];
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);

    note("identification, read-only host registers and ignored low address bits");
    reg_read(ADDR_ID | 16'h0003, data);
    reg_read(ADDR_CONFIG | 16'h0001, data);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    reg_read(ADDR_ID, data);
    reg_read(ADDR_CONFIG, data);

    note("core-reset flag, interrupt enable and status");
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS does not show the core reset after power-up");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, 32'h1, 4'b0010);
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_IRQ_STATUS, data);
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    check_irq(1'b1);
    reg_write(ADDR_STATUS, 32'h1);
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_IRQ_STATUS, data);
    check_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_read(ADDR_IRQ_ENABLE, data);
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 4'h0);
    reg_read(ADDR_IRQ_ENABLE, data);
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
    reg_read(ADDR_IRQ_ENABLE, data);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0003);
    reg_read(ADDR_IRQ_ENABLE, data);
    check_irq(1'b0);

    note("line enables with byte strobes, LINE_ACTIVE and BUSY");
    for (int l = 0; l < LINES; l++)
      if (l inside {0, 2, 63})
        write_line_config(l, normal_config());
    reg_write(ADDR_LINE_EN_LO, 32'hFFFF_0005, 4'b0001);
    reg_write(ADDR_LINE_EN_HI, 32'h8000_FFFF, 4'b1000);
    reg_read(ADDR_LINE_EN_LO, data);
    reg_read(ADDR_LINE_EN_HI, data);
    wait_active(64'h8000_0000_0000_0005);
    reg_read(ADDR_LINE_ACTIVE_LO, data);
    reg_read(ADDR_LINE_ACTIVE_HI, data);
    reg_read(ADDR_BUSY_LO, data);
    reg_read(ADDR_BUSY_HI, data);
    reg_write(ADDR_LINE_EN_LO, 32'hFFFF_FFFF, 4'h0);
    reg_write(ADDR_LINE_EN_HI, 32'h0, 4'h0);
    reg_read(ADDR_LINE_EN_LO, data);
    reg_read(ADDR_LINE_EN_HI, data);
    reg_write(ADDR_LINE_ACTIVE_LO, 32'h0);
    reg_write(ADDR_BUSY_HI, 32'h0);
    reg_read(ADDR_LINE_ACTIVE_LO, data);

    note("underrun and overrun flags, write 1 to clear, interrupt");
    poll_lines(64'h5);
    feed(0, 1);
    feed(2, 1);
    wait_drained(64'h5, 40000);
    poll_lines('0);
    highway_idle_wait();
    repeat (3) begin
      highway_request(0);
      highway_request(2);
      highway_request(5);
    end
    highway_idle_wait();
    reg_read(ADDR_UNDERRUN_LO, data);
    if (data[0] !== 1'b1 || data[2] !== 1'b1)
      fail("UNDERRUN does not show lines 0 and 2, which played a block and ran dry");
    if (data[5] !== 1'b0)
      fail("UNDERRUN shows disabled line 5, which never played a block");
    reg_read(ADDR_IRQ_STATUS, data);
    check_irq(1'b1);
    reg_write(ADDR_UNDERRUN_LO, 32'h0);
    reg_write(ADDR_UNDERRUN_LO, 32'h05, 4'b1110);
    reg_read(ADDR_UNDERRUN_LO, data);
    reg_write(ADDR_UNDERRUN_LO, 32'h4, 4'b0001);
    reg_read(ADDR_UNDERRUN_LO, data);
    check_irq(1'b1);
    reg_write(ADDR_UNDERRUN_LO, 32'h1, 4'b0001);
    reg_read(ADDR_UNDERRUN_LO, data);
    check_irq(1'b0);
    din_push(40, {2'd0, 30'h1234567});
    din_drain();
    tick(INPUT_MARGIN + 8);
    reg_read(ADDR_OVERRUN_HI, data);
    if (data[8] !== 1'b1)
      fail("OVERRUN does not show a word for disabled line 40");
    check_irq(1'b1);
    reg_write(ADDR_OVERRUN_HI, 32'h100, 4'b0010);
    reg_read(ADDR_OVERRUN_HI, data);
    check_irq(1'b0);
    reg_write(ADDR_CFGERR_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_SAT_HI, 32'hFFFF_FFFF);
    read_flags();

    note("line windows: coefficients, mask and K, byte strobes");
    for (int i = 0; i < 3; i++) begin
      int line;
      line = (i == 0) ? 1 : ((i == 1) ? 34 : 63);
      write_line_config(line, normal_config());
      read_line_config(line);
    end
    reg_write(line_address(1, OFFSET_G + 16'd12), 32'hA5C3_0F96, 4'b0101);
    reg_read(line_address(1, OFFSET_G + 16'd12), data);
    reg_write(line_address(34, OFFSET_B + 16'd4), 32'h1234_5678, 4'b1000);
    reg_read(line_address(34, OFFSET_B + 16'd4), data);
    reg_write(line_address(63, OFFSET_MASK + 16'd8), 32'hFFFF_FFFF, 4'b0010);
    reg_read(line_address(63, OFFSET_MASK + 16'd8), data);
    reg_write(line_address(1, OFFSET_K), 32'hFFFF_FFFF);
    reg_read(line_address(1, OFFSET_K), data);
    reg_write(line_address(1, OFFSET_K), 32'h0000_0015, 4'h0);
    reg_write(line_address(1, OFFSET_K), 32'h0000_2A00, 4'b0010);
    reg_read(line_address(1, OFFSET_K), data);
    reg_write(line_address(1, OFFSET_K), 32'h0000_0048, 4'b0001);
    reg_read(line_address(1, OFFSET_K), data);
    reg_write(line_address(1, OFFSET_G), 32'h0, 4'h0);
    reg_read(line_address(1, OFFSET_G), data);

    note("history and state windows, read-only");
    read_line_state(63);
    read_line_state(2);
    reg_write(line_address(63, OFFSET_HIST), 32'h0);
    reg_write(line_address(63, OFFSET_HIST + 16'h5C), 32'h0);
    reg_write(state_address(63, OFFSET_PS1), 32'h0);
    reg_write(state_address(2, OFFSET_PS2 + 16'h4), 32'h0);
    read_line_state(63);

    note("unmapped addresses");
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0058, 16'h005C, 16'h00FC, 16'h0100, 16'h3FFC,
                 16'h4094, 16'h4598, 16'h7F9C, 16'h9000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    read_line_config(1);

    note("a write and a read in the same cycle: the write goes first");
    write_and_read(ADDR_IRQ_ENABLE, 32'h0000_000A);
    write_and_read(line_address(34, OFFSET_G + 16'd20), 32'h5A5A_1234);
    write_and_read(line_address(2, OFFSET_K), 32'h0000_0030);
    check_irq(1'b0);

    note("write address ahead of write data");
    address_before_data(ADDR_IRQ_ENABLE, 32'h0000_0001);
    reg_read(ADDR_IRQ_ENABLE, data);

    note("back-to-back accesses with response backpressure");
    axi_backpressure = 40;
    for (int i = 0; i < 48; i++) begin
      int index;
      index = $urandom_range(23);
      case ($urandom_range(5))
        0: reg_read(ADDR_ID, data);
        1: reg_write(ADDR_IRQ_ENABLE, {27'd0, 5'($urandom_range(3))});
        2: reg_read(ADDR_IRQ_ENABLE, data);
        3: reg_write(line_address(34, OFFSET_G + 16'(4 * index)), $urandom());
        4: reg_read(line_address(34, OFFSET_G + 16'(4 * index)), data);
        default: reg_read(ADDR_LINE_EN_LO, data);
      endcase
    end
    axi_backpressure = 0;
    read_line_config(34);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    check_irq(1'b0);
  endtask

  // Input: overrun, a line that is never drained, and framing errors
  task automatic test_din_overrun();
    logic [31:0] data;
    longint limit;
    note("lines 0 to 3 enabled; 0 to 2 fed and drained at full rate");
    start_lines(line_set(0, 4));
    poll_lines(line_set(0, 3));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int l = 0; l < 3; l++)
      feed(l, 6);

    note("line 3 is never drained: two blocks fill its output buffers");
    send_block(3, random_data());
    send_block(3, random_data());
    limit = cycle + 40000;
    do
      reg_read(state_address(3, OFFSET_PS2), data);
    while (data[31:16] < 2 && cycle < limit);
    if (data[31:16] < 2)
      fail("line 3 did not commit its first two blocks");

    note("two more blocks fill its input slots, and a fifth finds both full");
    send_block(3, random_data());
    send_block(3, random_data());
    din_drain();
    tick(INPUT_MARGIN);
    slots_full[3] = 1'b1;
    send_block(3, random_data());
    din_drain();
    tick(INPUT_MARGIN + 8);
    reg_read(ADDR_OVERRUN_LO, data);
    if (data[3] !== 1'b1)
      fail("OVERRUN does not show line 3 with both slots full");
    check_irq(1'b1);

    note("the other lines keep their rate");
    wait_drained(line_set(0, 3), 60000);
    reg_read(ADDR_OVERRUN_LO, data);

    note("line 3 drained: its four blocks play, the fifth never does");
    poll[3] = 1'b1;
    wait_completed(3, 2, 20000);
    slots_full[3] = 1'b0;
    wait_drained(line_set(3, 1), 40000);
    send_block(3, random_data());
    wait_drained(line_set(3, 1), 20000);

    note("words for a disabled line");
    for (int i = 0; i < 3; i++)
      din_push(10, {2'(i), 30'($urandom())});
    poll[10] = 1'b1;
    din_drain();
    tick(INPUT_MARGIN + 8);
    poll[10] = 1'b0;
    highway_idle_wait();
    read_flags();

    note("a word out of sequence, a dropped word and index 0 restarting a partial block");
    reg_write(ADDR_OVERRUN_LO, 32'hFFFF_FFFF);
    framing_error(1, '{2'd1, 2'd3});
    framing_error(2, '{2'd0, 2'd2});
    framing_error(0, '{2'd0, 2'd1, 2'd0, 2'd1, 2'd2});
    framing_error(1, '{2'd0, 2'd1, 2'd1});
    for (int l = 0; l < 3; l++)
      feed(l, 2);
    wait_drained(line_set(0, 3), 40000);

    note("line 3 alone: both slots full while no other line frees a slot");
    clear_flag(OVERRUN, 3);
    poll[3] = 1'b0;
    undrained_line(3);
    reg_write(ADDR_OVERRUN_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERRUN_HI, 32'hFFFF_FFFF);
    read_flags();
    check_irq(1'b0);

    note("every line alone refills the input slot that the mapper freed last");
    refill_freed_slots();
  endtask

  // A line's block is mapped within the mapper's budget of 1,200 cycles and frees its slot, and
  // the next waits in the other slot until the first has been searched and filtered. A block sent
  // in between refills the freed slot while no other line has freed one since. Two such refills
  // cover both slots of the line.
  localparam int MAPPER_BUDGET = 1200;

  task automatic refill_freed_slots();
    logic [63:0] others;
    others = ~enable_shadow;
    for (int l = 0; l < LINES; l++)
      if (others[l])
        write_line_config(l, normal_config());
    enable_lines(others);
    for (int l = 0; l < LINES; l++) begin
      poll_lines(line_set(l, 1));
      send_block(l, random_data());
      send_block(l, random_data());
      din_drain();
      tick(MAPPER_BUDGET + 100);
      send_block(l, random_data());
      din_drain();
      wait_completed(l, completed[l] + 1, 20000);
      tick(MAPPER_BUDGET + 100);
      send_block(l, random_data());
      din_drain();
      wait_drained(line_set(l, 1), 30000);
      if (l % 16 == 15)
        note($sformatf("lines 0 to %0d done", l));
    end
    poll_lines('0);
    highway_idle_wait();
    read_flags();
  endtask

  // Words that break a line's framing: the flag is set, and once it is cleared the next good
  // block plays and leaves it clear
  task automatic framing_error(input int line, input logic [1:0] indices [$]);
    logic [31:0] data;
    foreach (indices[i])
      din_push(line, {indices[i], 30'($urandom())});
    din_drain();
    tick(INPUT_MARGIN);
    read_line_bit(ADDR_OVERRUN_LO, line, seen_bit);
    if (!seen_bit)
      fail($sformatf("OVERRUN does not show the framing error on line %0d", line));
    clear_flag(OVERRUN, line);
    send_block(line, random_data());
    wait_drained(line_set(line, 1), 20000);
    tick(INPUT_MARGIN);
    reg_read(ADDR_OVERRUN_LO, data);
  endtask

  // Fill a line's output buffers and input slots and send one block more, which is dropped
  task automatic undrained_line(input int line);
    logic [31:0] data;
    int count;
    longint limit;
    reg_read(state_address(line, OFFSET_PS2), data);
    count = int'(data[31:16]) + 2;
    send_block(line, random_data());
    send_block(line, random_data());
    limit = cycle + 40000;
    do
      reg_read(state_address(line, OFFSET_PS2), data);
    while (int'(data[31:16]) < count && cycle < limit);
    if (int'(data[31:16]) < count)
      fail($sformatf("line %0d did not commit two blocks", line));
    send_block(line, random_data());
    send_block(line, random_data());
    din_drain();
    tick(INPUT_MARGIN);
    slots_full[line] = 1'b1;
    send_block(line, random_data());
    din_drain();
    tick(INPUT_MARGIN + 8);
    read_line_bit(ADDR_OVERRUN_LO, line, seen_bit);
    if (!seen_bit)
      fail($sformatf("OVERRUN does not show line %0d with both slots full", line));
    poll[line] = 1'b1;
    wait_completed(line, completed[line] + 2, 20000);
    slots_full[line] = 1'b0;
    wait_drained(line_set(line, 1), 40000);

    // The next block frames as usual and leaves the cleared flag clear
    clear_flag(OVERRUN, line);
    send_block(line, random_data());
    wait_drained(line_set(line, 1), 20000);
    tick(INPUT_MARGIN);
    reg_read(ADDR_OVERRUN_LO + 16'(4 * (line / 32)), data);
  endtask

  // Highway: idle lines, a call's start and end, requests faster than blocks, back-to-back
  // requests and latency
  task automatic test_highway();
    logic [31:0] data;
    logic [31:0] count_data;
    longint limit;
    int empty_before;
    int reads;
    bit seen;
    note("idle lines: 0 and 1 enabled without data and 63 never enabled, asked by the highway");
    start_lines(line_set(0, 2));
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    empty_before = empty_unarmed;
    repeat (20) begin
      highway_request(0);
      highway_request(1);
      highway_request(63);
      highway_request(-1);
    end
    highway_idle_wait();
    if (empty_unarmed - empty_before != 60)
      fail($sformatf("%0d of 60 requests to idle lines were answered empty", empty_unarmed - empty_before));
    reg_read(ADDR_UNDERRUN_LO, data);
    if (data[1:0] !== 2'b00)
      fail($sformatf("UNDERRUN shows idle lines 0 and 1 as %b", data[1:0]));
    reg_read(ADDR_UNDERRUN_HI, data);
    if (data[31] !== 1'b0)
      fail("UNDERRUN shows line 63, which was never enabled");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[UNDERRUN] !== 1'b0)
      fail("IRQ_STATUS shows an underrun with only idle lines asked");
    check_irq(1'b0);

    // A flag read while no sample of the line has been seen predates every empty answer that
    // follows a playable block, because such an answer comes at least 12 requests later
    note("call start on line 0: requests in every cycle until its first block plays");
    poll[0] = 1'b1;
    feed(0, 3);
    empty_before = empty_unarmed;
    reads = 0;
    limit = cycle + 40000;
    while (completed[0] == 0 && cycle < limit) begin
      reg_read(ADDR_UNDERRUN_LO, data);
      if (completed[0] == 0 && data[0] !== 1'b0)
        fail("UNDERRUN shows line 0 before its first block was played");
      if (completed[0] == 0 && irq !== 1'b0)
        fail("irq is high before line 0's first block was played");
      reads++;
    end
    note($sformatf("%0d empty answers and %0d flag reads before the first block",
                   empty_unarmed - empty_before, reads));
    if (empty_unarmed - empty_before < 100)
      fail("line 0 gave too few empty answers before its first block");

    note("line 0 runs dry between its blocks: flag and irq");
    wait_drained(line_set(0, 1), 40000);
    tick(2 * LATENCY);
    reg_read(ADDR_UNDERRUN_LO, data);
    if (data[0] !== 1'b1)
      fail("UNDERRUN does not show line 0, which ran dry after its first block");
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[UNDERRUN] !== 1'b1)
      fail("IRQ_STATUS does not show the underrun of line 0");
    check_irq(1'b1);
    poll[0] = 1'b0;
    highway_idle_wait();
    clear_flag(UNDERRUN, 0);
    reg_read(ADDR_UNDERRUN_LO, data);
    check_irq(1'b0);

    note("call end on line 0: disabled with two blocks in its output buffers, which play out");
    reg_read(state_address(0, OFFSET_PS2), count_data);
    feed(0, 2);
    limit = cycle + 40000;
    do
      reg_read(state_address(0, OFFSET_PS2), data);
    while (data[31:16] < count_data[31:16] + 2 && cycle < limit);
    if (data[31:16] < count_data[31:16] + 2)
      fail("line 0 did not commit its last two blocks");
    set_enables(enable_shadow & ~line_set(0, 1));
    poll[0] = 1'b1;
    wait_drained(line_set(0, 1), 20000);
    empty_before = empty_unarmed;
    tick(400);
    poll[0] = 1'b0;
    highway_idle_wait();
    if (empty_unarmed - empty_before < 100)
      fail("disabled line 0 gave too few empty answers after its play-out");
    reg_read(ADDR_UNDERRUN_LO, data);
    if (data[0] !== 1'b0)
      fail("UNDERRUN shows line 0 after its disable and play-out");
    check_irq(1'b0);

    note("line 1 disabled with its first block in flight: the block plays and does not arm it");
    feed(1, 1);
    tick(2);
    din_drain();
    wait_busy(1, 20000, seen);
    if (!seen)
      fail("line 1 never showed BUSY");
    set_enables(enable_shadow & ~line_set(1, 1));
    poll[1] = 1'b1;
    wait_drained(line_set(1, 1), 20000);
    tick(400);
    poll[1] = 1'b0;
    highway_idle_wait();
    reg_read(ADDR_UNDERRUN_LO, data);
    if (data[1] !== 1'b0)
      fail("UNDERRUN shows line 1, whose only block finished after its disable");
    check_irq(1'b0);
    read_flags();

    note("lines 0 and 1 enabled again for new calls");
    enable_lines(line_set(0, 2));

    note("line 0 requested every cycle, faster than its blocks");
    poll[0] = 1'b1;
    feed(0, 3);
    wait_drained(line_set(0, 1), 40000);
    reg_read(ADDR_UNDERRUN_LO, data);

    note("lines 0 and 1 interleaved, with gaps");
    poll[1] = 1'b1;
    poll_gap = 30;
    feed(0, 2);
    feed(1, 3);
    wait_drained(line_set(0, 2), 40000);

    note("lone requests to full buffers measure the latency");
    poll_gap = 80;
    probe_interval = 1;
    next_probe = cycle;
    feed(0, 2);
    feed(1, 2);
    wait_drained(line_set(0, 2), 40000);
    probe_interval = 0;
    if (latency_probes < 4)
      fail($sformatf("only %0d lone requests were measured", latency_probes));
    poll_lines('0);
    highway_idle_wait();
    read_flags();
    reg_write(ADDR_UNDERRUN_LO, 32'h3);
    reg_read(ADDR_UNDERRUN_LO, data);
    check_irq(1'b0);

    // Every other line stays active, unarmed and asked while one line's block becomes playable,
    // so that a block arming any line but its own shows as a flag on an idle line
    note("every line in turn: its first block arms that line alone, while all 64 lines are active and asked");
    set_enables('0);
    start_lines('1);
    poll_gap = 0;
    poll_lines('1);
    for (int l = 0; l < LINES; l++) begin
      logic [63:0] shown;
      feed(l, 1);
      wait_drained(line_set(l, 1), 40000);
      tick(2 * LINES + LATENCY + HIGHWAY_MARGIN);
      reg_read(ADDR_UNDERRUN_LO, data);
      shown[31:0] = data;
      reg_read(ADDR_UNDERRUN_HI, data);
      shown[63:32] = data;
      if (shown !== line_set(l, 1))
        fail($sformatf("UNDERRUN shows lines {%s} once line %0d ran dry after its first block, expected {%0d}",
                       line_list(shown), l, l));
      poll[l] = 1'b0;
      tick(LATENCY + HIGHWAY_MARGIN);
      clear_flag(UNDERRUN, l);
      if (l % 16 == 15)
        note($sformatf("lines 0 to %0d done", l));
    end
    poll_lines('0);
    highway_idle_wait();
    read_flags();
    check_irq(1'b0);
  endtask

  // Line enable, disable and re-enable
  task automatic test_lines();
    logic [31:0] data;
    bit seen;
    bit active_first;
    bit busy;
    bit active_after;
    note("enable line 4: LINE_EN, LINE_ACTIVE and BUSY read back");
    for (int l = 4; l <= 6; l++)
      write_line_config(l, normal_config());
    set_enables(enable_shadow | line_set(4, 1));
    reg_read(ADDR_LINE_EN_LO, data);
    reg_read(ADDR_LINE_ACTIVE_LO, data);
    wait_active(line_set(4, 1));
    reg_read(ADDR_BUSY_LO, data);
    read_line_state(4);
    poll[4] = 1'b1;
    feed(4, 3);
    wait_drained(line_set(4, 1), 40000);
    read_line_state(4);

    note("disable line 4 after its call, with a partial block open, and enable it for a new one");
    din_push(4, {2'd0, 30'($urandom())});
    din_push(4, {2'd1, 30'($urandom())});
    din_drain();
    tick(INPUT_MARGIN);
    set_enables(enable_shadow & ~line_set(4, 1));
    reg_read(ADDR_LINE_EN_LO, data);
    reg_read(ADDR_LINE_ACTIVE_LO, data);
    reg_read(ADDR_BUSY_LO, data);
    tick(200);
    enable_lines(line_set(4, 1));
    read_line_state(4);
    feed(4, 2);
    wait_drained(line_set(4, 1), 40000);
    read_line_state(4);
    reg_read(ADDR_OVERRUN_LO, data);

    note("line 6: disable with a block in flight and a full input slot, enable 40 cycles later");
    enable_lines(line_set(6, 1));
    send_block(6, random_data());
    send_block(6, random_data());
    din_drain();
    wait_busy(6, 20000, seen);
    if (!seen)
      fail("line 6 never showed BUSY");
    set_enables(enable_shadow & ~line_set(6, 1));
    tick(40);
    set_enables(enable_shadow | line_set(6, 1));
    reg_read(ADDR_LINE_EN_LO, data);
    read_line_bit(ADDR_LINE_ACTIVE_LO, 6, active_first);
    read_line_bit(ADDR_BUSY_LO, 6, busy);
    read_line_bit(ADDR_LINE_ACTIVE_LO, 6, active_after);
    if (!active_first && !busy && !active_after)
      fail("line 6 is neither active nor busy after its enable");
    if (!busy)
      note("the block in flight had already finished when BUSY was read");
    wait_active(line_set(6, 1), 20000);
    reg_read(ADDR_BUSY_LO, data);
    read_line_state(6);
    read_flags();

    note("the old input never plays; the new call starts from zero history and end state 0");
    poll[6] = 1'b1;
    tick(5000);
    feed(6, 2);
    wait_drained(line_set(6, 1), 40000);
    read_line_state(6);

    note("a disable cancels a pending initialisation");
    send_block(6, random_data());
    din_drain();
    wait_busy(6, 20000, seen);
    poll[6] = 1'b0;
    set_enables(enable_shadow & ~line_set(6, 1));
    set_enables(enable_shadow | line_set(6, 1));
    set_enables(enable_shadow & ~line_set(6, 1));
    do
      read_line_bit(ADDR_BUSY_LO, 6, busy);
    while (busy);
    tick(200);
    reg_read(ADDR_LINE_ACTIVE_LO, data);
    if (data[6] !== 1'b0)
      fail("line 6 became active after its initialisation was cancelled");
    enable_lines(line_set(6, 1));
    poll[6] = 1'b1;
    feed(6, 1);
    wait_drained(line_set(6, 1), 40000);
    read_flags();

    // The initialisation clears the framing some cycles before the line turns active, so words
    // sent at random points of it land on both sides of the clear.
    note("a word for line 5 during its initialisation leaves the line waiting for index 0");
    for (int trial = 0; trial < 32; trial++) begin
      set_enables(enable_shadow | line_set(5, 1));
      tick($urandom_range(80));
      din_push(5, {2'(1 + trial % 3), 30'($urandom())});
      din_drain();
      wait_active(line_set(5, 1));
      tick(INPUT_MARGIN);
      if (trial % 3 == 2) begin
        read_line_bit(ADDR_OVERRUN_LO, 5, seen);
        if (seen)
          fail("a word of index 3 sent during line 5's initialisation set its overrun flag");
      end
      clear_flag(OVERRUN, 5);
      din_push(5, {2'd0, 30'($urandom())});
      din_drain();
      tick(INPUT_MARGIN);
      read_line_bit(ADDR_OVERRUN_LO, 5, seen);
      if (seen)
        fail("index 0 after a word sent during line 5's initialisation set its overrun flag");
      set_enables(enable_shadow & ~line_set(5, 1));
    end
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    logic [6:0] k_saved [LINES];
    axi_result_t waiting;
    bit seen;
    logic [89:0] partial;
    note("lines 0 to 3 carry calls, lines 8 and 9 hold coefficients only");
    start_lines(line_set(0, 4));
    write_line_config(8, normal_config());
    write_line_config(9, normal_config());
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);
    reg_write(ADDR_STATUS, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    poll_lines(line_set(0, 4));
    for (int l = 0; l < 4; l++)
      feed(l, 20);
    for (int l = 0; l < 4; l++)
      wait_completed(l, 1, 40000);

    note("reset while line 2 holds a partial block and a read waits for busy line 1");
    feed_target[2] = feed_sent[2];
    partial = random_data();
    din_drain();
    din_push(2, {2'd0, partial[29:0]});
    din_push(2, {2'd1, partial[59:30]});
    din_drain();
    wait_busy(1, 20000, seen);
    fork
      host_access(1'b0, line_address(1, OFFSET_HIST), '0, '0, waiting);
    join_none
    tick(24);
    for (int l = 0; l < LINES; l++)
      k_saved[l] = k_value[l];
    core_reset(30);

    // Accesses in the first cycle after the release on AXI, and after din_ready rises on the
    // input and the highway
    din_push(2, {2'd2, partial[89:60]});
    hw_after_reset = 0;
    reg_read(ADDR_LINE_EN_LO, data);
    if (waiting.t_end > core_assert && waiting.resp !== SLVERR)
      fail("the read waiting in the core was not answered SLVERR");
    core_reset_settle();
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);

    note("after the reset: enables clear, core-reset flag, interrupt, coefficients kept, K cleared");
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS does not show the core reset");
    check_irq(1'b1);
    reg_read(ADDR_LINE_EN_LO, data);
    reg_read(ADDR_LINE_ACTIVE_LO, data);
    reg_read(ADDR_OVERRUN_LO, data);
    for (int l = 0; l < 4; l++)
      read_line_config(l);
    read_line_config(8);
    read_line_config(9);
    reg_write(ADDR_STATUS, 32'h1);
    check_irq(1'b0);

    note("lines re-enabled: first blocks from zero history");
    for (int l = 0; l < 4; l++)
      reg_write(line_address(l, OFFSET_K), {25'd0, k_saved[l]});
    enable_lines(line_set(0, 4));
    for (int l = 0; l < 4; l++)
      feed(l, 3);
    wait_drained(line_set(0, 4), 60000);
    read_line_state(1);
    read_flags();

    note("reset in mid-traffic of host writes and reads");
    for (int l = 0; l < 4; l++)
      feed(l, 20);
    host_traffic_start(8);
    tick(1500 + $urandom_range(1000));
    for (int l = 0; l < LINES; l++)
      k_saved[l] = k_value[l];
    core_reset(20);
    core_reset_settle();
    host_traffic_stop();
    read_line_config(8);
    read_line_config(9);
    for (int l = 0; l < 4; l++)
      read_line_config(l);
    reg_read(ADDR_LINE_EN_LO, data);

    note("a one-edge low pulse on rst_n resets the core");
    reg_write(ADDR_STATUS, 32'h1);
    for (int l = 0; l < 4; l++)
      reg_write(line_address(l, OFFSET_K), {25'd0, k_saved[l]});
    enable_lines(line_set(0, 4));
    for (int l = 0; l < 4; l++)
      feed(l, 20);
    wait_completed(0, 1, 40000);
    tick($urandom_range(500));
    core_reset(1);
    core_reset_settle();
    if (din_low_cycles < RESET_MINIMUM)
      fail($sformatf("din_ready was low for %0d cycles after a one-edge rst_n pulse, not the reset's %0d",
                     din_low_cycles, RESET_MINIMUM));
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail("STATUS does not show the short core reset");
    check_irq(1'b1);
    reg_read(ADDR_LINE_EN_LO, data);
    if (data !== '0)
      fail("the short core reset left lines enabled");
    reg_write(line_address(0, OFFSET_K), {25'd0, k_saved[0]});
    enable_lines(line_set(0, 1));
    feed(0, 2);
    wait_drained(line_set(0, 1), 40000);
    read_line_state(0);
    read_flags();

    note("host accesses offered as rst_n falls, at every offset");
    for (int trial = 0; trial < 12; trial++) begin
      bit answered;
      logic [15:0] addr;
      answered = 1'b0;
      case (trial % 3)
        0: addr = ADDR_LINE_EN_LO;
        1: addr = line_address(8, OFFSET_G + 16'(4 * trial));
        default: addr = state_address(8, OFFSET_PS2);
      endcase
      fork
        begin
          axi_result_t r;
          if (trial % 3 == 1)
            axi_write(addr, $urandom(), 4'hF, r);
          else
            host_access(1'b0, addr, '0, '0, r);
          answered = 1'b1;
        end
      join_none
      tick(trial);
      core_reset(2);
      core_reset_settle();
      while (!answered)
        tick(1);
    end
    read_line_config(8);

    note("long core resets of every phase end as the pin rises");
    release_first = NEVER;
    release_last = 0;
    for (int trial = 0; trial < 8; trial++) begin
      tick(trial % 3);
      core_reset(16 + trial);
      core_reset_settle();
      reset_release();
    end
    reg_write(ADDR_STATUS, 32'h1);
    reg_write(line_address(0, OFFSET_K), {25'd0, k_saved[0]});
    enable_lines(line_set(0, 1));
    feed(0, 1);
    wait_drained(line_set(0, 1), 40000);

    // The bench accepts SLVERR from a core register near a core reset, so these trials check
    // the response and the data themselves
    note("one-edge rst_n pulses at an axi_clk edge, each with an access in the next axi_clk cycle");
    for (int trial = 0; trial < 3; trial++) begin
      axi_result_t r;
      logic [15:0] addr;
      logic [31:0] word;
      string label;

      // Set up: line 0 enabled, a new word for line 9, or CORE_RESET cleared
      word = '0;
      case (trial)
        0: begin
          if (!enable_shadow[0]) begin
            reg_write(line_address(0, OFFSET_K), {25'd0, k_saved[0]});
            enable_lines(line_set(0, 1));
          end
          addr = ADDR_LINE_EN_LO;
          label = "read of LINE_EN_LO";
        end
        1: begin
          addr = line_address(9, OFFSET_G);
          word = ~g_words[9][0];
          label = "write of G word 0 of disabled line 9";
        end
        default: begin
          reg_write(ADDR_STATUS, 32'h1);
          addr = ADDR_STATUS;
          label = "read of STATUS";
        end
      endcase

      // Pulse, then offer the access at once
      core_pulse();
      if (trial == 1)
        axi_write(addr, word, 4'hF, r);
      else
        host_access(1'b0, addr, '0, '0, r);
      if (r.t_issue != core_assert + 2)
        fail($sformatf("bench: the %s was offered for edge %0d, not the first axi_clk edge after the pulse at %0d",
                       label, r.t_issue, core_assert));
      note($sformatf("%s after the pulse: offered for edge %0d, taken at %0d, answered %b with %h",
                     label, r.t_issue - core_assert, r.t_start - core_assert, r.resp,
                     (trial == 1) ? word : r.rdata));
      if (r.resp !== OKAY)
        fail($sformatf("the %s offered just after a one-edge rst_n pulse answered %b, expected OKAY",
                       label, r.resp));
      if (trial == 0 && r.rdata !== '0)
        fail($sformatf("LINE_EN_LO reads %h just after a one-edge rst_n pulse, expected 0", r.rdata));
      if (trial == 2 && r.rdata !== 32'h1)
        fail($sformatf("STATUS reads %h just after a one-edge rst_n pulse, expected 00000001",
                       r.rdata));
      core_reset_settle();
      if (din_low_cycles < RESET_MINIMUM)
        fail($sformatf("din_ready was low for %0d cycles after a one-edge rst_n pulse at an axi_clk edge",
                       din_low_cycles));
      while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
        tick(1);

      // Read the word back
      if (trial == 1) begin
        reg_read(addr, data);
        if (data !== word)
          fail($sformatf("G word 0 of line 9 reads %h after the write just after the pulse, expected %h",
                         data, word));
      end
    end
    reg_write(ADDR_STATUS, 32'h1);
    reg_write(line_address(0, OFFSET_K), {25'd0, k_saved[0]});
    enable_lines(line_set(0, 1));
    feed(0, 1);
    wait_drained(line_set(0, 1), 40000);
  endtask

  // Check the time from the rst_n release to din_ready against the earlier resets
  longint release_first;
  longint release_last;

  task automatic reset_release();
    longint delay;
    longint length;
    delay = core_ready_since - core_release;
    length = core_release - core_assert;
    note($sformatf("rst_n low for %0d cycles, din_ready high %0d cycles after the release", length,
                   delay));
    if (delay < release_first)
      release_first = delay;
    if (delay > release_last)
      release_last = delay;
    if (release_last - release_first > RELEASE_SPREAD || delay > RESET_ACTED)
      fail($sformatf("din_ready rose %0d cycles after the release of a %0d-cycle core reset, against %0d to %0d before",
                     delay, length, release_first, release_last));
  endtask

  // Host reset with a response up
  // The master holds the response's ready low until the reset acts and then raises it. The
  // response must be gone from the cycle in which the reset acts, and must never be taken.
  task automatic caught_response(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    string kind;
    longint limit;
    bit given;
    kind = write ? "write" : "read";
    axi_acquire();
    axi_align();
    axi_accesses++;
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = wdata;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = addr;
    end

    // Take the access and wait for its response, with the ready signals low
    limit = cycle + RESPONSE_LIMIT;
    while ((write ? s_axi_awready : s_axi_arready) !== 1'b1 && cycle < limit)
      axi_point();
    if (write) begin
      write_prev_done = write_done;
      write_open_from = cycle + 1;
      write_done = NEVER;
    end else begin
      read_prev_done = read_done;
      read_open_from = cycle + 1;
      read_done = NEVER;
    end
    axi_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    while ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && cycle < limit)
      axi_point();
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1)
      fail($sformatf("axi: the %s of %h gave no response before the host reset", kind, addr));
    repeat (2)
      axi_point();

    // Reset; it acts after the second axi_clk edge
    host_reset_enter();
    write_open_from = NEVER;
    read_open_from = NEVER;
    repeat (2)
      axi_point();
    if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0)
      fail($sformatf("axi: %s of the %s of %h still high once the host reset acts",
                     write ? "BVALID" : "RVALID", kind, addr));

    // Offer to take the response through the reset and after the release
    s_axi_bready = write;
    s_axi_rready = !write;
    given = 1'b0;
    for (int point = 0; point < 12; point++) begin
      if (point == 4)
        host_reset_leave();
      if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0)
        given = 1'b1;
      axi_point();
    end
    if (given)
      fail($sformatf("axi: the %s of %h caught by the host reset was given a response", kind, addr));
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_release();
    while (cycle < host_release + HOST_SETTLE)
      tick(1);
  endtask

  // Find the axi_clk edge at which the host domain first sees the core out of a reset of the
  // given length, counted from rst_n's first low edge. A read of ID offered while the core holds
  // the port is taken at that edge, two cycles before its handshake.
  task automatic core_free_edge(input int edges, output longint offset);
    axi_result_t r;
    axi_point();
    core_reset_enter();
    fork
      begin
        tick(edges);
        core_reset_leave();
      end
    join_none
    tick(3);
    host_access(1'b0, ADDR_ID, '0, '0, r);
    offset = r.t_start - 2 - core_assert;
    if (r.resp !== OKAY || offset <= 4 || offset % 2 != 0)
      fail($sformatf("bench: a read of ID offered during a core reset of %0d edges was taken at edge %0d and answered %b",
                     edges, r.t_start - core_assert, r.resp));
    core_reset_settle();
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);
    reg_write(ADDR_STATUS, 32'h1);
  endtask

  // Core reset from an axi_clk edge, and a host reset of at least six axi_clk edges placed so that
  // the core leaves reset just before axi_clk edge free_edge after axi_rst_n falls (edge 1 is the
  // one that samples the fall). axi_rst_n moves at AXI points, which the synchroniser cannot tell
  // from a move one clk edge earlier.
  task automatic reset_race(input int edges, input longint free_offset, input int free_edge,
                            output bit core_flag);
    longint gap;
    longint core_at;
    longint host_at;
    longint host_end;
    longint last;
    logic [31:0] status;
    logic [31:0] irq_status;
    int expected;
    string verdict;

    // Place both resets from one AXI point
    gap = free_offset - 2 * longint'(free_edge - 1);
    core_at = (gap < 0) ? -gap : 0;
    host_at = (gap < 0) ? 0 : gap;
    host_end = host_at + 12;
    if (core_at + free_offset + 8 > host_end)
      host_end = core_at + free_offset + 8;
    last = (core_at + edges > host_end) ? core_at + edges : host_end;
    axi_point();
    for (longint i = 0; i <= last; i++) begin
      if (i == core_at)
        core_reset_enter();
      if (i == core_at + edges)
        core_reset_leave();
      if (i == host_at)
        host_reset_enter();
      if (i == host_end)
        host_reset_leave();
      if (i < last)
        tick(1);
    end

    // Read both copies of CORE_RESET once both resets are over
    core_reset_settle();
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE || cycle < host_release + HOST_SETTLE)
      tick(1);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_IRQ_STATUS, irq_status);
    core_flag = status[0];

    // Set once the host reset acts on a core still in reset, clear if the core had left it
    // before axi_rst_n fell, and either in between
    if (free_edge >= 3) begin
      expected = 1;
      verdict = "must be set";
    end else if (free_edge <= 0) begin
      expected = 0;
      verdict = "must be clear";
    end else begin
      expected = 2;
      verdict = "either allowed";
    end
    note($sformatf("rst_n low at edges 0 to %0d, axi_rst_n low at axi_clk edges %0d to %0d, core free at edge %0d after the fall: STATUS %h, IRQ_STATUS %h, %s",
                   edges - 1, host_assert - core_assert, host_release - 2 - core_assert, free_edge,
                   status, irq_status, verdict));
    if (status[0] !== irq_status[4])
      fail($sformatf("STATUS bit 0 is %b and IRQ_STATUS bit 4 is %b after a core and a host reset",
                     status[0], irq_status[4]));
    if (expected != 2 && (status[0] !== expected[0] || irq_status[4] !== expected[0]))
      fail($sformatf("CORE_RESET is %b after a core reset that ended just before axi_clk edge %0d after axi_rst_n fell, expected %0d",
                     status[0], free_edge, expected));
    reg_write(ADDR_STATUS, 32'h1);
  endtask

  // Host reset alone in mid-traffic
  task automatic test_host_reset();
    logic [31:0] data;
    logic [31:0] new_word;
    logic [31:0] old_word;
    logic [31:0] old_known;
    logic [6:0] k_line;
    int race_edges [3] = '{2, 7, 8};
    axi_result_t held;
    bit seen;
    note("lines 0 to 2 carry calls while the host resets");
    start_lines(line_set(0, 3));
    write_line_config(8, normal_config());
    write_line_config(9, normal_config());
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    poll_lines(line_set(0, 3));
    for (int l = 0; l < 3; l++)
      feed(l, 12);
    wait_completed(0, 1, 40000);

    note("host reset in mid-traffic of host accesses");
    host_traffic_start(8);
    tick(300 + $urandom_range(300));
    host_reset(8);
    reg_read(ADDR_ID, data);
    reg_read(ADDR_IRQ_ENABLE, data);
    tick(400);
    host_traffic_stop();
    while (cycle < host_release + HOST_SETTLE + CORE_SETTLE)
      tick(1);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS shows the core-reset flag after a host reset alone");
    read_line_config(8);
    read_line_config(9);

    note("host reset while a write to busy line 1 is held");
    wait_busy(1, 20000, seen);
    if (!seen)
      fail("line 1 never showed BUSY");
    old_word = g_words[1][5];
    old_known = g_known[1][5];
    fork
      axi_write(line_address(1, OFFSET_G + 16'd20), ~old_word, 4'hF, held);
    join_none
    tick(24);
    host_reset(6);
    if (!held.aborted)
      fail("the held write was answered before the host reset");
    g_words[1][5] = old_word;
    g_known[1][5] = old_known;

    // First cycle after the release
    reg_read(ADDR_IRQ_ENABLE, data);
    reg_read(ADDR_LINE_EN_LO, data);
    wait_drained(line_set(0, 3), 80000);
    reg_read(line_address(1, OFFSET_G + 16'd20), data);
    if (data !== old_word)
      fail("the held write took effect after the host reset");
    for (int l = 0; l < 3; l++)
      feed(l, 2);
    wait_drained(line_set(0, 3), 40000);
    read_line_config(1);
    read_flags();
    reg_write(ADDR_IRQ_ENABLE, 32'h10);
    check_irq(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    check_irq(1'b1);

    // A rewrite of a known value leaves the word known whether or not the reset cancels it
    note("host resets at every offset into register reads, window reads and window writes");
    for (int trial = 0; trial < 12; trial++) begin
      bit answered;
      logic [15:0] addr;
      logic [31:0] known_word;
      answered = 1'b0;
      case (trial % 3)
        0: addr = ADDR_LINE_EN_LO;
        1: addr = line_address(9, OFFSET_G + 16'(4 * trial));
        default: addr = line_address(8, OFFSET_B + 16'(4 * (trial % 8)));
      endcase
      known_word = b_words[8][trial % 8];
      fork
        begin
          axi_result_t r;
          if (trial % 3 == 2)
            axi_write(addr, known_word, 4'hF, r);
          else
            host_access(1'b0, addr, '0, '0, r);
          answered = 1'b1;
        end
      join_none
      tick(2 * trial);
      host_reset(1);
      while (!answered)
        tick(1);
      b_known[8][trial % 8] = '1;
      while (cycle < host_release + HOST_SETTLE)
        tick(1);
    end
    read_line_config(8);
    read_line_config(9);

    // A write whose response is up has been performed, so it stays
    note("host resets with the response of a write, then of a read, up and not yet taken");
    new_word = ~g_words[9][3];
    caught_response(1'b1, line_address(9, OFFSET_G + 16'd12), new_word);
    g_words[9][3] = new_word;
    g_known[9][3] = '1;
    reg_read(line_address(9, OFFSET_G + 16'd12), data);
    if (data !== new_word)
      fail($sformatf("G word 3 of line 9 reads %h after a host reset caught its write's response, expected %h",
                     data, new_word));
    caught_response(1'b1, ADDR_IRQ_ENABLE, {27'd0, irq_enable});
    caught_response(1'b0, ADDR_ID, '0);
    caught_response(1'b0, line_address(8, OFFSET_G + 16'd4), '0);
    reg_read(ADDR_IRQ_ENABLE, data);
    read_line_config(8);

    note("test mode: the host port works, and a host reset is taken straight from the pin");
    tick(1);
    test_mode = 1'b1;
    tick(8);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data !== 32'h3)
      fail("IRQ_ENABLE does not hold its value in test mode");
    host_reset(4);
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data !== '0)
      fail("IRQ_ENABLE survived a host reset in test mode");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    tick(8);
    test_mode = 1'b0;
    tick(8);
    reg_read(ADDR_IRQ_ENABLE, data);
    check_irq(1'b0);

    // Sweep from a host reset that falls after the core has left reset to one that falls well
    // before rst_n does, for resets of the minimum length and ones that end as the pin rises at
    // either phase of axi_clk
    note("host resets around the end of core resets, with no AXI traffic");
    k_line = k_value[0];
    reg_write(ADDR_STATUS, 32'h1);
    foreach (race_edges[shape]) begin
      longint free_offset;
      string outcomes;
      core_free_edge(race_edges[shape], free_offset);
      note($sformatf("rst_n low at edges 0 to %0d: the host domain sees the core out of reset at edge %0d",
                     race_edges[shape] - 1, free_offset));
      outcomes = "";
      for (int free_edge = -4; free_edge <= 12; free_edge++) begin
        bit core_flag;
        reset_race(race_edges[shape], free_offset, free_edge, core_flag);
        outcomes = {outcomes, core_flag ? "1" : "0"};
      end
      note($sformatf("rst_n low at edges 0 to %0d: CORE_RESET for the core free at axi_clk edges -4 to 12 after axi_rst_n falls: %s",
                     race_edges[shape] - 1, outcomes));
    end

    note("line 0 carries a block after the resets");
    reg_write(line_address(0, OFFSET_K), {25'd0, k_line});
    enable_lines(line_set(0, 1));
    feed(0, 1);
    wait_drained(line_set(0, 1), 40000);
  endtask

  // Host reset on the grant edge of a window read
  // One trial offers a read of line 9's word at point 0, pulls axi_rst_n low for one axi_clk edge
  // at point reset_point (no reset when negative) and offers the next access at the release, or
  // one cycle after the first read's answer without a reset: a read of line 8's word in the same
  // PC bank, or a write of a new value to the word that the first read asked for. Points are the
  // falling edges of clk just before the rising edges of axi_clk.
  task automatic grant_trial(input bit write_next, input int word, input int reset_point,
                             output longint length);
    logic [15:0] first_addr;
    logic [15:0] next_addr;
    logic [31:0] old_word;
    logic [31:0] next_word;
    logic [31:0] new_word;
    logic [31:0] data;
    longint offered;
    longint reset_edge;
    longint next_edge;
    longint answered_edge;
    longint limit;
    int point;
    int first_answers;
    int next_answers;
    bit first_taken;
    bit next_offered;
    bit next_taken;
    bit next_done;
    int settle;
    string label;
    first_addr = line_address(9, OFFSET_G + 16'(4 * word));
    old_word = g_words[9][word];
    next_word = g_words[8][word];
    do
      new_word = $urandom();
    while (new_word == old_word || new_word == next_word);
    next_addr = write_next ? first_addr : line_address(8, OFFSET_G + 16'(4 * word));
    if (write_next)
      label = "write";
    else
      label = "read";
    label = $sformatf("%s after a reset at point %0d of a read of G word %0d", label, reset_point,
                      word);
    length = -1;
    reset_edge = NEVER;
    next_edge = NEVER;
    answered_edge = NEVER;
    first_answers = 0;
    next_answers = 0;
    first_taken = 1'b0;
    next_offered = 1'b0;
    next_taken = 1'b0;
    next_done = 1'b0;
    settle = 0;

    // Start one axi_clk cycle after the last access, whose response may still be on the bus
    axi_acquire();
    axi_point();
    axi_accesses += 2;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = first_addr;
    offered = cycle + 1;
    limit = cycle + RESPONSE_LIMIT;
    point = 0;
    while (settle < 8 && cycle < limit) begin
      bit take_first;
      bit take_next;
      bit take_r;
      bit take_b;
      longint edge_next;

      // Reset and release, with the next access offered in the release's own cycle
      if (point == reset_point) begin
        if (!first_taken)
          s_axi_arvalid = 1'b0;
        axi_rst_n = 1'b0;
        host_assert = cycle + 1;
        host_release = NEVER;
        reset_edge = cycle + 1;
        flag_clear(HOST_FLAG, host_assert, NEVER);
        read_open_from = NEVER;
        write_open_from = NEVER;
      end else if (reset_point >= 0 && point == reset_point + 1) begin
        axi_rst_n = 1'b1;
        host_release = cycle + 1;
        flag_clear_close(HOST_FLAG, host_release);
        irq_enable = '0;
        irq_enable_changed = host_release;
      end
      if (!next_offered && ((reset_point >= 0 && point == reset_point + 1) ||
                            (reset_point < 0 && answered_edge != NEVER))) begin
        next_offered = 1'b1;
        if (write_next) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = next_addr;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = new_word;
          s_axi_wstrb = 4'hF;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = next_addr;
        end
      end

      // Transfers at the coming edge
      edge_next = cycle + 1;
      take_first = !first_taken && !next_offered && s_axi_arvalid && s_axi_arready === 1'b1;
      take_next = next_offered && !next_taken &&
                  (write_next ? (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
                              : (s_axi_arvalid && s_axi_arready === 1'b1));
      take_r = s_axi_rvalid === 1'b1;
      take_b = s_axi_bvalid === 1'b1;
      if (take_first) begin
        first_taken = 1'b1;
        read_prev_done = read_done;
        read_open_from = edge_next;
        read_done = NEVER;
      end
      if (take_next) begin
        next_taken = 1'b1;
        next_edge = edge_next;
        if (write_next) begin
          write_prev_done = write_done;
          write_open_from = edge_next;
          write_done = NEVER;
        end else begin
          read_prev_done = read_done;
          read_open_from = edge_next;
          read_done = NEVER;
        end
      end

      // Responses: the next read's once its address is taken, else the first read's
      if (take_r) begin
        read_done = edge_next;
        if (!write_next && next_edge < edge_next) begin
          next_answers++;
          next_done = 1'b1;
          if (s_axi_rresp !== OKAY || s_axi_rdata !== next_word)
            fail($sformatf("host_grant: %s: the read gave %h (%b), expected %h%s", label, s_axi_rdata,
                           s_axi_rresp, next_word, (s_axi_rdata === old_word) ? ", the old word" : ""));
        end else if (!first_taken) begin
          fail($sformatf("host_grant: %s: RVALID with no read taken", label));
        end else begin
          first_answers++;
          if (answered_edge == NEVER)
            answered_edge = edge_next;
          if (s_axi_rresp !== OKAY || s_axi_rdata !== old_word)
            fail($sformatf("host_grant: %s: the first read gave %h (%b), expected %h", label,
                           s_axi_rdata, s_axi_rresp, old_word));
          if (reset_edge != NEVER && edge_next > reset_edge + 6)
            fail($sformatf("host_grant: %s: the first read was answered %0d cycles after the reset pin fell",
                           label, edge_next - reset_edge));
          if (next_taken)
            fail($sformatf("host_grant: %s: the first read's word answered the next access", label));
        end
      end
      if (take_b) begin
        write_done = edge_next;
        if (write_next && next_edge < edge_next) begin
          next_answers++;
          next_done = 1'b1;
          if (s_axi_bresp !== OKAY)
            fail($sformatf("host_grant: %s: the write answered %b", label, s_axi_bresp));
        end else begin
          fail($sformatf("host_grant: %s: BVALID with no write taken", label));
        end
      end

      axi_point();
      point++;
      if (take_first && !next_offered)
        s_axi_arvalid = 1'b0;
      if (take_next) begin
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (next_done)
        settle++;
    end
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_release();
    if (axi_rst_n !== 1'b1) begin
      axi_rst_n = 1'b1;
      host_release = cycle + 1;
    end

    if (!next_taken)
      fail($sformatf("host_grant: %s: the next access was never taken", label));
    if (next_answers != 1)
      fail($sformatf("host_grant: %s: the next access was answered %0d times", label, next_answers));
    if (first_answers > 1)
      fail($sformatf("host_grant: %s: the first read was answered %0d times", label, first_answers));
    if (reset_point < 0 && first_answers != 1)
      fail($sformatf("host_grant: %s: the first read was not answered", label));
    if (answered_edge != NEVER)
      length = answered_edge - offered;

    // The write is performed once: read it back, overwrite it, and read again after a while
    if (write_next) begin
      if (next_answers == 1) begin
        g_words[9][word] = new_word;
        g_known[9][word] = '1;
      end else begin
        g_known[9][word] = '0;
      end
      reg_read(first_addr, data);
      if (data !== new_word)
        fail($sformatf("host_grant: %s: the word reads %h after the write of %h", label, data, new_word));
      reg_write(first_addr, ~new_word);
      tick(100);
      reg_read(first_addr, data);
      if (data !== ~new_word)
        fail($sformatf("host_grant: %s: the word reads %h, the write of %h came again", label, data,
                       new_word));
    end else begin
      reg_read(next_addr, data);
      reg_read(first_addr, data);
    end
  endtask

  task automatic test_host_grant();
    logic [31:0] data;
    longint length;
    longint trial_length;
    int last_point;
    int trials;
    note("lines 8 and 9 hold coefficients, every word of line 8 unlike line 9's");
    write_line_config(8, normal_config());
    write_line_config(9, normal_config());
    for (int i = 0; i < 24; i++)
      if (g_words[8][i] == g_words[9][i])
        reg_write(line_address(8, OFFSET_G + 16'(4 * i)), ~g_words[9][i]);
    while (cycle < core_release + CORE_SETTLE + HOST_SETTLE)
      tick(1);

    grant_trial(1'b0, 0, -1, length);
    note($sformatf("a read of a PC bank word is answered %0d cycles after it is offered", length));
    if (length <= 0)
      fail("the read without a reset gave no length");
    last_point = int'(length / 2) + 3;
    trials = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        note("lines 0 to 3 carry calls, so the search and the prefilter engine contend for the banks");
        start_lines(line_set(0, 4));
        poll_lines(line_set(0, 4));
        for (int l = 0; l < 4; l++)
          feed(l, 4);
        wait_completed(0, 1, 40000);

        // Measure the longest read under load, so that the sweep reaches its answer
        for (int trial = 0; trial < 6; trial++) begin
          grant_trial(1'b0, 4 * trial, -1, trial_length);
          if (int'(trial_length / 2) + 3 > last_point)
            last_point = int'(trial_length / 2) + 3;
        end
        note($sformatf("reads under load are answered up to %0d cycles after they are offered",
                       2 * (last_point - 3)));
      end
      for (int variant = 0; variant < 2; variant++) begin
        note($sformatf("one-cycle host resets at points 0 to %0d of the read, then a %s", last_point,
                       variant ? "write" : "read"));
        for (int reset_point = 0; reset_point <= last_point; reset_point++) begin
          int word;
          word = (reset_point % 6) * 4 + (reset_point / 6 + variant + 2 * pass) % 4;
          grant_trial(variant == 1, word, reset_point, trial_length);
          trials++;
          tick($urandom_range(3));
        end
      end
    end
    note($sformatf("%0d host resets placed over every point of a window read", trials));
    poll_lines(line_set(0, 4));
    wait_drained(line_set(0, 4), 60000);
    read_line_config(8);
    read_line_config(9);
    for (int l = 0; l < 4; l++)
      read_line_state(l);
    read_flags();
  endtask

  // Host writes to a line with a block in flight
  task automatic test_busy_writes();
    logic [31:0] data;
    bit seen;
    note("line 0 enabled and requested every cycle");
    start_lines(line_set(0, 1));
    poll[0] = 1'b1;
    for (int round = 0; round < 3; round++) begin
      line_config_t old_config;
      line_config_t new_config;
      line_state_t state_before;
      block_result_t with_old;
      block_result_t with_new;
      logic [89:0] block;
      axi_result_t first;
      longint low_bound;
      int seen_before;
      note($sformatf("round %0d: new coefficients written while a block is in flight", round));
      old_config = shadow_config(0);
      new_config = normal_config();
      if (round < 2) begin
        new_config.mask = old_config.mask;
        new_config.k = old_config.k;
      end
      state_before = line_state[0];
      block = random_data();
      with_old = process_block(n_states, old_config, state_before, {2'd0, block[29:0]},
                               {2'd1, block[59:30]}, {2'd2, block[89:60]});
      with_new = process_block(n_states, new_config, state_before, {2'd0, block[29:0]},
                               {2'd1, block[59:30]}, {2'd2, block[89:60]});
      if (with_old.z == with_new.z)
        fail("the model gives the same block with the new coefficients, so the test proves nothing");
      seen_before = completed[0];
      send_block(0, block);
      din_drain();
      wait_busy(0, 20000, seen);
      if (!seen)
        fail("line 0 never showed BUSY");

      // The first write waits for the block; the rest follow
      if (round == 2) begin
        axi_write(line_address(0, OFFSET_K), {25'd0, new_config.k}, 4'hF, first);
        for (int i = 0; i < 4; i++)
          reg_write(line_address(0, OFFSET_MASK + 16'(4 * i)), mask_word(new_config.mask, i));
      end else begin
        axi_write(line_address(0, OFFSET_G), g_word(new_config.g, 0), 4'hF, first);
      end
      for (int i = 0; i < 24; i++)
        reg_write(line_address(0, OFFSET_G + 16'(4 * i)), g_word(new_config.g, i));
      for (int i = 0; i < 8; i++)
        reg_write(line_address(0, OFFSET_B + 16'(4 * i)), b_word(new_config.b, i));
      wait_completed(0, seen_before + 1, 20000);
      low_bound = completion_low[completion_low.size() - 1];
      if (first.t_end <= low_bound)
        fail($sformatf("the first write was answered at cycle %0d, before its line's block was done (not before cycle %0d)",
                       first.t_end, low_bound));
      wait_drained(line_set(0, 1), 20000);
      read_line_state(0);

      note("the next block uses the new coefficients");
      feed(0, 1);
      wait_drained(line_set(0, 1), 20000);
      read_line_state(0);
      read_line_config(0);
    end
    read_flags();
  endtask

  // Configuration errors
  task automatic config_case(input string label, input logic [127:0] mask, input logic [6:0] k,
                             input logic [89:0] block, input bit error_expected);
    map_result_t mapped;
    bit seen;
    logic [31:0] data;
    note(label);
    mapped = map_block(mask, k, block);
    if (mapped.cfg_err != error_expected)
      fail($sformatf("bench: the model gives cfg_err %0d for %s", mapped.cfg_err, label));
    for (int i = 0; i < 4; i++)
      reg_write(line_address(0, OFFSET_MASK + 16'(4 * i)), mask[32 * i +: 32]);
    reg_write(line_address(0, OFFSET_K), {25'd0, k});
    send_block(0, block);
    din_drain();
    if (error_expected) begin
      wait_flag(CFGERR, 0, 20000, seen);
      if (!seen)
        fail($sformatf("no configuration error for %s", label));
      flag_resolve_all(flag_id(CFGERR, 0), cycle);
      unresolved_bad[0] = 0;
      tick(2 * LATENCY);
      reg_read(ADDR_IRQ_STATUS, data);
      check_irq(1'b1);
      clear_flag(CFGERR, 0);
      reg_read(ADDR_CFGERR_LO, data);
      check_irq(1'b0);
    end else begin
      wait_drained(line_set(0, 1), 20000);
    end
  endtask

  task automatic test_config_errors();
    logic [127:0] all_but_zero;
    logic [127:0] eight;
    logic [127:0] ten;
    logic [89:0] ones;
    logic [89:0] block;
    line_config_t normal;
    all_but_zero = '1;
    all_but_zero[0] = 1'b0;
    eight = random_mask(8, 127);
    ten = random_mask(10, 127);
    ones = '1;
    note("line 0 takes the error cases, line 1 carries a call beside it");
    start_lines(line_set(0, 2));
    normal = shadow_config(0);
    poll_lines(line_set(0, 2));
    feed(1, 12);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    block = random_data();
    block[71] = 1'b0;
    config_case("127 levels (M = 63) and K = 72 with N below M^12: accepted", all_but_zero, 7'd72,
                block, 1'b0);
    config_case("127 levels and K = 72 with every bit set: 12th quotient not zero", all_but_zero,
                7'd72, ones, 1'b1);
    config_case("all 128 levels, mask bit 0 set", '1, 7'd72, random_data(), 1'b1);
    config_case("8 levels (M = 4) and K = 24, the largest legal K, every bit set", eight, 7'd24, ones,
                1'b0);
    block = random_data();
    block[24] = 1'b1;
    config_case("8 levels and K = 25 with bit 24 set: 12th quotient not zero", eight, 7'd25, block,
                1'b1);
    config_case("10 levels (M = 5) and K = 27, the largest legal K, every bit set", ten, 7'd27, ones,
                1'b0);
    config_case("10 levels and K = 28 with every bit set", ten, 7'd28, ones, 1'b1);
    config_case("K = 73", all_but_zero, 7'd73, '0, 1'b1);
    config_case("K = 127", eight, 7'd127, '0, 1'b1);
    config_case("an empty mask", '0, 7'd0, random_data(), 1'b1);
    config_case("7 levels (M = 3)", random_mask(7, 127), 7'd0, random_data(), 1'b1);
    config_case("a trained mask with bit 0 added", normal.mask | 128'd1, normal.k, random_data(),
                1'b1);
    config_case("the trained mask again: the next blocks play", normal.mask, normal.k, random_data(),
                1'b0);
    feed(0, 2);
    wait_drained(line_set(0, 2), 60000);
    read_line_state(0);
    read_flags();
  endtask

  // Full-scale coefficients and levels
  task automatic test_full_scale();
    logic [31:0] data;
    note("line 0 full scale, line 1 large levels through a unity prefilter, line 2 mixed");
    note("lines 3 and 4 small levels with small metrics, line 4 with precoder feedback");
    for (int l = 0; l < 5; l++)
      write_line_config(l, full_scale_config(l));
    enable_lines(line_set(0, 5));
    poll_lines(line_set(0, 5));
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    for (int l = 0; l < 3; l++)
      feed(l, 3);

    // Read the end state and metric of every small-metric block
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      feed(3, 1);
      feed(4, 1);
      wait_drained(line_set(3, 2), 40000);
      for (int l = 3; l < 5; l++)
        for (int i = 0; i < 3; i++)
          reg_read(state_address(l, OFFSET_PS2 + 16'(4 * i)), value);
    end
    wait_drained(line_set(0, 5), 60000);
    for (int l = 0; l < 5; l++)
      read_line_state(l);
    read_flags();
    if (blocks_saturated == 0)
      fail("no block saturated");
    if (blocks_saturated == blocks_good)
      fail("every block saturated");
    reg_write(ADDR_SAT_LO, 32'h1F);
    read_flags();
  endtask

  // End-of-call marker
  // Send words to one line and judge its overrun flag, IRQ_STATUS bit 0 and irq, with the overrun
  // interrupt alone enabled. The flag is cleared afterwards whatever it showed, so that a wrong
  // flag does not hide the next case.
  task automatic marker_words(input string label, input int line, input logic [1:0] indices [$],
                              input bit flag_expected);
    logic [31:0] data;
    bit seen;
    string register;
    register = (line < 32) ? "OVERRUN_LO" : "OVERRUN_HI";
    note(label);
    foreach (indices[i])
      din_push(line, {indices[i], 30'($urandom())});
    din_drain();
    tick(INPUT_MARGIN);
    read_line_bit(ADDR_OVERRUN_LO, line, seen);
    if (seen !== flag_expected)
      fail($sformatf("%s: %s bit %0d reads %0d, expected %0d", label, register, line % 32, seen,
                     flag_expected));
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[OVERRUN] !== flag_expected)
      fail($sformatf("%s: IRQ_STATUS bit 0 reads %b, expected %0d", label, data[OVERRUN],
                     flag_expected));
    tick(16);
    if (irq !== flag_expected)
      fail($sformatf("%s: irq is %b with the overrun interrupt enabled, expected %0d", label, irq,
                     flag_expected));
    clear_flag(OVERRUN, line);
    tick(16);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b after the overrun flag of line %0d was cleared", label, irq,
                     line));
  endtask

  // Judge the words, then send a whole block, which must play and leave the flag clear
  task automatic marker_case(input string label, input int line, input logic [1:0] indices [$],
                             input bit flag_expected);
    bit seen;
    marker_words(label, line, indices, flag_expected);
    send_block(line, random_data());
    wait_drained(line_set(line, 1), 20000);
    tick(INPUT_MARGIN);
    read_line_bit(ADDR_OVERRUN_LO, line, seen);
    if (seen)
      fail($sformatf("%s: the whole block sent next set the overrun flag of line %0d", label,
                     line));
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b after the whole block sent next", label, irq));
  endtask

  task automatic test_end_marker();
    logic [31:0] data;
    bit seen;
    int count;
    longint limit;
    note("lines 0 and 33 carry calls, lines 7 and 40 stay disabled, overrun interrupt enabled");
    write_line_config(7, normal_config());
    start_lines(line_set(0, 1) | line_set(33, 1));
    poll_lines(line_set(0, 1) | line_set(33, 1));
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    feed(0, 1);
    feed(33, 1);
    wait_drained(line_set(0, 1) | line_set(33, 1), 40000);
    read_flags();

    // Active lines between blocks and inside one
    marker_case("index 3 on active line 0 between blocks", 0, '{2'd3}, 1'b0);
    marker_case("three words of index 3 on active line 33 between blocks", 33, '{2'd3, 2'd3, 2'd3},
                1'b0);
    marker_case("index 3 after index 0 on line 0, then index 0 starting a block in its slot", 0,
                '{2'd0, 2'd3}, 1'b0);
    marker_case("index 3 after index 1 on line 33", 33, '{2'd0, 2'd1, 2'd3}, 1'b0);
    marker_case("index 3 after index 1 on line 0, then a whole block at once", 0,
                '{2'd0, 2'd1, 2'd3, 2'd0, 2'd1, 2'd2}, 1'b0);

    // After a marker the line waits for index 0, and other words still set the flag
    marker_case("index 1 after index 0 and index 3 on line 0 is out of sequence", 0,
                '{2'd0, 2'd3, 2'd1}, 1'b1);
    marker_case("index 2 after index 1 and index 3 on line 33 is out of sequence", 33,
                '{2'd0, 2'd1, 2'd3, 2'd2}, 1'b1);
    marker_case("index 2 after index 3 on line 0 is out of sequence", 0, '{2'd3, 2'd2}, 1'b1);
    marker_case("index 0 discarding a partial block opened after index 3 on line 33", 33,
                '{2'd0, 2'd3, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2}, 1'b1);
    marker_case("index 3 leaves the flag that index 1 set on line 0", 0, '{2'd1, 2'd3}, 1'b1);

    // Lines that are not active
    marker_words("index 3 for disabled line 7", 7, '{2'd3}, 1'b0);
    marker_words("two words of index 3 for disabled line 40", 40, '{2'd3, 2'd3}, 1'b0);
    marker_words("index 2 for disabled line 40 still sets the flag", 40, '{2'd2}, 1'b1);
    marker_words("index 3 leaves the flag that index 0 set for disabled line 7", 7, '{2'd0, 2'd3},
                 1'b1);

    // Words 13 cycles apart span the initialisation, so that some are judged after its clear of the
    // flags
    note("line 7 enabled while words of index 3 arrive through its initialisation");
    din_gap = 0;
    set_enables(enable_shadow | line_set(7, 1));
    for (int i = 0; i < 8; i++) begin
      din_push(7, {INDEX_END, 30'($urandom())});
      tick(13);
    end
    wait_active(line_set(7, 1));
    din_drain();
    din_gap = 30;
    tick(INPUT_MARGIN);
    read_line_bit(ADDR_OVERRUN_LO, 7, seen);
    if (seen)
      fail("words of index 3 sent through line 7's initialisation set its overrun flag");
    poll[7] = 1'b1;
    marker_case("index 3 after index 1 on line 7, just enabled", 7, '{2'd0, 2'd1, 2'd3}, 1'b0);

    // A line whose output buffers and input slots are all full
    note("line 33 not drained: two blocks fill its output buffers and two more its input slots");
    poll[33] = 1'b0;
    highway_idle_wait();
    reg_read(state_address(33, OFFSET_PS2), data);
    count = int'(data[31:16]) + 2;
    send_block(33, random_data());
    send_block(33, random_data());
    limit = cycle + 40000;
    do
      reg_read(state_address(33, OFFSET_PS2), data);
    while (int'(data[31:16]) < count && cycle < limit);
    if (int'(data[31:16]) < count)
      fail("line 33 did not commit two blocks");
    send_block(33, random_data());
    send_block(33, random_data());
    din_drain();
    tick(INPUT_MARGIN);
    slots_full[33] = 1'b1;
    marker_words("index 3 on line 33 with both slots full", 33, '{2'd3}, 1'b0);
    marker_words("index 0 on line 33 with both slots full still sets the flag", 33, '{2'd0}, 1'b1);
    poll[33] = 1'b1;
    wait_completed(33, completed[33] + 2, 20000);
    slots_full[33] = 1'b0;
    wait_drained(line_set(33, 1), 40000);
    marker_case("index 3 after index 0 on line 33, drained again", 33, '{2'd0, 2'd3}, 1'b0);

    // The order rule for a word and its line's disable
    note("line 33 disabled after its call");
    set_enables(enable_shadow & ~line_set(33, 1));
    marker_words("index 3 for line 33 after its disable", 33, '{2'd3}, 1'b0);
    marker_words("index 1 for line 33 after its disable still sets the flag", 33, '{2'd1}, 1'b1);

    // A block that the marker should have discarded would play within this time
    note("no block is played that the model does not expect");
    tick(6000);
    poll_lines('0);
    highway_idle_wait();
    read_flags();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Run selection: each test runs in a process of its own
  bit test_started = 1'b0;
  bit test_ended = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "din_overrun") begin
      test_din_overrun();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "highway") begin
      test_highway();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lines") begin
      test_lines();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "host_reset") begin
      test_host_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "host_grant") begin
      test_host_grant();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "busy_writes") begin
      test_busy_writes();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config_errors") begin
      test_config_errors();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full_scale") begin
      test_full_scale();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "end_marker") begin
      test_end_marker();
      test_ended = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int l = 0; l < LINES; l++) begin
      next_block[l] = 0;
      pending_good[l] = 0;
      unresolved_bad[l] = 0;
      completed[l] = 0;
      remaining[l] = 0;
      outstanding[l] = 0;
      feed_target[l] = 0;
      feed_sent[l] = 0;
      poll[l] = 1'b0;
    end
    note($sformatf("start, clk period %0.3f ns, seed %0d", period_ns, seed));
    if (!(test_name inside {"workload", "axi", "din_overrun", "highway", "lines", "core_reset",
                            "host_reset", "host_grant", "busy_writes", "config_errors",
                            "full_scale", "end_marker"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    if (test_name inside {"workload", "din_overrun"})
      watchdog_cycles = 800000;
    else if (test_name inside {"highway", "end_marker"})
      watchdog_cycles = 400000;
    else
      watchdog_cycles = 200000;
    start_run();
    test_started = 1'b1;
    wait (test_ended);
    tick(64);
    note($sformatf("%0d good blocks, %0d discarded, %0d saturated, %0d committed through another predecessor, %0d input words, %0d end-of-call markers",
                   blocks_good, blocks_bad, blocks_saturated, blocks_predecessor, din_words,
                   end_markers));
    note($sformatf("%0d AXI accesses, %0d read bits judged, %0d left open", axi_accesses, bits_judged,
                   bits_open));
    finish_run();
  end

endmodule
