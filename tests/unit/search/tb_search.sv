// Search array unit test
module tb_search;
  import ppe_model_pkg::*;

  parameter int N_STATES = 16;

  localparam int TIMEOUT = 20000;
  localparam int BLOCK_BUDGET = 1200;
  localparam int LOAD_BUDGET = 60;
  localparam int COMMIT_BUDGET = 40;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         start;
  logic [5:0]   line;
  logic         cand_bank;
  logic         done;
  logic         sat_err;
  logic [3:0]   cand_sym;
  logic [63:0]  cand_levels;
  logic [5:0]   pc_req;
  logic [53:0]  pc_addr;
  logic [5:0]   pc_gnt;
  logic [5:0]   pc_rvalid;
  logic [191:0] pc_rdata;
  logic         ps0_req;
  logic [8:0]   ps0_addr;
  logic         ps0_gnt;
  logic         ps0_rvalid;
  logic [31:0]  ps0_rdata;
  logic         ps1_req;
  logic         ps1_we;
  logic [8:0]   ps1_addr;
  logic [31:0]  ps1_wdata;
  logic         ps1_gnt;
  logic         ps2_req;
  logic         ps2_we;
  logic [8:0]   ps2_addr;
  logic [31:0]  ps2_wdata;
  logic         ps2_gnt;
  logic         ps2_rvalid;
  logic [31:0]  ps2_rdata;

  ppe_search #(
    .N_STATES (N_STATES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .line        (line),
    .cand_bank   (cand_bank),
    .done        (done),
    .sat_err     (sat_err),
    .cand_sym    (cand_sym),
    .cand_levels (cand_levels),
    .pc_req      (pc_req),
    .pc_addr     (pc_addr),
    .pc_gnt      (pc_gnt),
    .pc_rvalid   (pc_rvalid),
    .pc_rdata    (pc_rdata),
    .ps0_req     (ps0_req),
    .ps0_addr    (ps0_addr),
    .ps0_gnt     (ps0_gnt),
    .ps0_rvalid  (ps0_rvalid),
    .ps0_rdata   (ps0_rdata),
    .ps1_req     (ps1_req),
    .ps1_we      (ps1_we),
    .ps1_addr    (ps1_addr),
    .ps1_wdata   (ps1_wdata),
    .ps1_gnt     (ps1_gnt),
    .ps2_req     (ps2_req),
    .ps2_we      (ps2_we),
    .ps2_addr    (ps2_addr),
    .ps2_wdata   (ps2_wdata),
    .ps2_gnt     (ps2_gnt),
    .ps2_rvalid  (ps2_rvalid),
    .ps2_rdata   (ps2_rdata)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Memories: 0..5 PC banks, 6 PS0, 7 PS1, 8 PS2
  localparam int PORTS = 9;
  localparam int PS0 = 6;
  localparam int PS1 = 7;
  localparam int PS2 = 8;

  logic [31:0] mem [PORTS][512];
  logic [31:0] expected_mem [PORTS][512];
  logic [PORTS-1:0] port_req;
  logic [PORTS-1:0] port_we;
  logic [8:0]       port_addr [PORTS];
  logic [31:0]      port_wdata [PORTS];
  logic [PORTS-1:0] port_gnt;
  logic [PORTS-1:0] allow_q;
  logic [PORTS-1:0] read_first_q;
  logic [PORTS-1:0] read_second_q;
  logic [31:0]      data_first_q [PORTS];
  logic [31:0]      data_second_q [PORTS];
  logic [PORTS-1:0] held_req_q;
  logic [8:0]       held_addr_q [PORTS];
  logic [31:0]      held_wdata_q [PORTS];
  logic [PORTS-1:0] held_we_q;
  int               grant_percent;
  int               ps1_delay;
  int               wait_q [PORTS];
  logic [PORTS-1:0] allow;
  int               protocol_errors;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      port_req[j] = pc_req[j];
      port_we[j] = 1'b0;
      port_addr[j] = pc_addr[9*j +: 9];
      port_wdata[j] = '0;
    end
    port_req[PS0] = ps0_req;
    port_we[PS0] = 1'b0;
    port_addr[PS0] = ps0_addr;
    port_wdata[PS0] = '0;
    port_req[PS1] = ps1_req;
    port_we[PS1] = ps1_we;
    port_addr[PS1] = ps1_addr;
    port_wdata[PS1] = ps1_wdata;
    port_req[PS2] = ps2_req;
    port_we[PS2] = ps2_we;
    port_addr[PS2] = ps2_addr;
    port_wdata[PS2] = ps2_wdata;
  end

  // Grant in the request cycle, after a random delay or, on PS1, a fixed one
  always_comb begin
    allow = allow_q;
    if (ps1_delay > 0) begin
      allow[PS1] = wait_q[PS1] >= ps1_delay;
    end
  end

  assign port_gnt = port_req & allow & {PORTS{~rst}};
  assign pc_gnt = port_gnt[5:0];
  assign ps0_gnt = port_gnt[PS0];
  assign ps1_gnt = port_gnt[PS1];
  assign ps2_gnt = port_gnt[PS2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      allow_q[j] <= ($urandom_range(99) < grant_percent);
      wait_q[j] <= (port_req[j] && !port_gnt[j]) ? wait_q[j] + 1 : 0;
    end
  end

  // Perform granted accesses; read data comes two cycles after the grant
  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      if (rst) begin
        read_first_q[j] <= 1'b0;
        read_second_q[j] <= 1'b0;
      end else begin
        read_first_q[j] <= port_gnt[j] & ~port_we[j];
        read_second_q[j] <= read_first_q[j];
      end
      data_first_q[j] <= mem[j][port_addr[j]];
      data_second_q[j] <= data_first_q[j];
      if (port_gnt[j] && port_we[j]) begin
        mem[j][port_addr[j]] <= port_wdata[j];
      end
    end
  end

  // Drive noise on read data outside the valid cycle
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      pc_rvalid[j] = read_second_q[j];
      pc_rdata[32*j +: 32] = read_second_q[j] ? data_second_q[j] : 32'hDEAD_0000 | 32'(j);
    end
    ps0_rvalid = read_second_q[PS0];
    ps0_rdata = read_second_q[PS0] ? data_second_q[PS0] : 32'hDEAD_BEEF;
    ps2_rvalid = read_second_q[PS2];
    ps2_rdata = read_second_q[PS2] ? data_second_q[PS2] : 32'hBEEF_DEAD;
  end

  // Check that a waiting request holds its address and data
  always_ff @(posedge clk) begin
    for (int j = 0; j < PORTS; j++) begin
      if (!rst && held_req_q[j]) begin
        if (!port_req[j] || port_addr[j] != held_addr_q[j] || port_we[j] != held_we_q[j]
            || (port_we[j] && port_wdata[j] != held_wdata_q[j])) begin
          if (protocol_errors < 10) begin
            $display("  FAIL port %0d dropped or changed a waiting request", j);
          end
          protocol_errors++;
        end
      end
      held_req_q[j] <= !rst && port_req[j] && !port_gnt[j];
      held_addr_q[j] <= port_addr[j];
      held_we_q[j] <= port_we[j];
      held_wdata_q[j] <= port_wdata[j];
    end
  end

  // Candidate source, combinational from cand_sym
  cand_t cand_table;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      cand_levels[16*c +: 16] = (cand_sym < 4'd12) ? cand_table[cand_sym][c] : 16'hXXXX;
    end
  end

  // Per-line state kept by the testbench, as the prefilter engine and scheduler would
  coef_g_t  line_g [64];
  coef_b_t  line_b [64];
  history_t line_history [64];

  int passed;
  int failed;
  int blocks;
  int block_errors;
  int pred_differs_count;
  int path_differs_count;
  int saturated_count;
  int max_cycles;
  int max_load;
  int max_commit;
  int seed;

  function automatic void error(input string message);
    if (block_errors < 8) begin
      $display("  FAIL %s", message);
    end
    block_errors++;
  endfunction

  // Watch the gated registers of the units
  localparam int QUARTER = N_STATES / 4;

  int   gate_checks = 0;
  int   gate_errors = 0;
  logic class_changed_q = 1'b0;
  logic init_seen_q = 1'b0;
  logic level_armed_q = 1'b0;

  function automatic void gate_error(input string message);
    if (gate_errors < 8) begin
      $display("  FAIL %0t: %s", $time, message);
    end
    gate_errors++;
  endfunction

  // Arm the level check at each block's first class load, since a reset can drop a level strobe
  always @(posedge clk) begin
    class_changed_q <= dut.class_load_q;
    init_seen_q <= dut.init_q;
    if (rst) begin
      level_armed_q <= 1'b0;
    end else if (dut.class_load_q && dut.cycle_q == 6'd40) begin
      level_armed_q <= 1'b1;
    end
  end

  // Check that each unit's class level follows the search's one cycle later, and that the
  // path metric and the predecessor take their start values in the cycle of the init strobe
  for (genvar t = 0; t < N_STATES; t++) begin : g_unit_check
    always @(negedge clk) begin
      if (!rst && level_armed_q && !class_changed_q) begin
        gate_checks++;
        if (dut.g_su[t].u_su.level_q !== dut.class_level_q[t / QUARTER]) begin
          gate_error($sformatf("unit %0d class level %04h, search has %04h", t,
                               dut.g_su[t].u_su.level_q, dut.class_level_q[t / QUARTER]));
        end
      end
      if (!rst && init_seen_q) begin
        gate_checks++;
        if (dut.g_su[t].u_su.metric_q !== {(dut.end_state_q != 4'(t)), 35'd0}) begin
          gate_error($sformatf("unit %0d start metric %09h with end state %0d", t,
                               dut.g_su[t].u_su.metric_q, dut.end_state_q));
        end
        if (dut.g_su[t].u_su.min_j_q !== 2'd0) begin
          gate_error($sformatf("unit %0d start predecessor %0d", t, dut.g_su[t].u_su.min_j_q));
        end
      end
    end
  end

  // Check that every gated clock pulses in exactly the cycles whose enable, latched in the
  // low phase before the edge, asked for it; an extra pulse costs power and shows nowhere else
  localparam int UNIT_GATES = 8;
  localparam int SEARCH_GATES = 10;

  int pulse_checks = 0;
  int pulse_errors = 0;

  function automatic void pulse_error(input string message);
    if (pulse_errors < 8) begin
      $display("  FAIL %0t: %s", $time, message);
    end
    pulse_errors++;
  endfunction

  task automatic check_pulses(input string name, input logic [31:0] pulsed, input logic [31:0] enabled,
                              input int count);
    for (int k = 0; k < count; k++) begin
      pulse_checks++;
      if (pulsed[k] !== (enabled[k] | scan_en)) begin
        pulse_error($sformatf("%s gate %0d pulsed %0b with enable %0b", name, k, pulsed[k], enabled[k]));
      end
    end
  endtask

  for (genvar t = 0; t < N_STATES; t++) begin : g_unit_gates
    wire  [UNIT_GATES-1:0] enable = {
      dut.g_su[t].u_su.u_window_gate.enable, dut.g_su[t].u_su.u_stream_gate.enable,
      dut.g_su[t].u_su.u_level_gate.enable, dut.g_su[t].u_su.u_feedback_gate.enable,
      dut.g_su[t].u_su.u_delay_gate.enable, dut.g_su[t].u_su.u_high_gate.enable,
      dut.g_su[t].u_su.u_low_gate.enable, dut.g_su[t].u_su.u_metric_gate.enable};
    wire  [UNIT_GATES-1:0] gated = {
      dut.g_su[t].u_su.u_window_gate.gated_clk, dut.g_su[t].u_su.u_stream_gate.gated_clk,
      dut.g_su[t].u_su.u_level_gate.gated_clk, dut.g_su[t].u_su.u_feedback_gate.gated_clk,
      dut.g_su[t].u_su.u_delay_gate.gated_clk, dut.g_su[t].u_su.u_high_gate.gated_clk,
      dut.g_su[t].u_su.u_low_gate.gated_clk, dut.g_su[t].u_su.u_metric_gate.gated_clk};
    logic [UNIT_GATES-1:0] pulsed = '0;
    logic [UNIT_GATES-1:0] enabled = '0;
    logic                  armed = 1'b0;
    logic                  idle = 1'b0;

    for (genvar k = 0; k < UNIT_GATES; k++) begin : g_gate
      always @(posedge gated[k]) begin
        pulsed[k] = 1'b1;
      end
    end

    always @(negedge clk) begin
      if (armed) begin
        check_pulses($sformatf("unit %0d", t), 32'(pulsed), 32'(enabled), UNIT_GATES);
      end
      // Keep the units' clocks still while the search is idle, reset included
      if (idle && pulsed != '0) begin
        pulse_error($sformatf("unit %0d gates %b pulsed while the search was idle", t, pulsed));
      end
      pulsed = '0;
      enabled = enable;
      armed = 1'b1;
      idle = int'(dut.state_q) == 0 && !scan_en;
    end
  end

  wire  [SEARCH_GATES-1:0] search_enable = {
    dut.u_ring_g_gate.enable, dut.u_ring_b_gate.enable, dut.u_history_gate.enable,
    dut.u_ps2_data_gate.enable, dut.u_status_gate.enable, dut.u_class_gate.enable,
    dut.u_scan_gate.enable, dut.u_best_gate.enable, dut.u_hold_gate.enable, dut.u_ps1_data_gate.enable};
  wire  [SEARCH_GATES-1:0] search_gated = {
    dut.u_ring_g_gate.gated_clk, dut.u_ring_b_gate.gated_clk, dut.u_history_gate.gated_clk,
    dut.u_ps2_data_gate.gated_clk, dut.u_status_gate.gated_clk, dut.u_class_gate.gated_clk,
    dut.u_scan_gate.gated_clk, dut.u_best_gate.gated_clk, dut.u_hold_gate.gated_clk,
    dut.u_ps1_data_gate.gated_clk};
  logic [SEARCH_GATES-1:0] search_pulsed = '0;
  logic [SEARCH_GATES-1:0] search_enabled = '0;
  logic                    search_armed = 1'b0;

  for (genvar k = 0; k < SEARCH_GATES; k++) begin : g_search_gate
    always @(posedge search_gated[k]) begin
      search_pulsed[k] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (search_armed) begin
      check_pulses("search", 32'(search_pulsed), 32'(search_enabled), SEARCH_GATES);
    end
    search_pulsed = '0;
    search_enabled = search_enable;
    search_armed = 1'b1;
  end

  function automatic logic signed [15:0] random_range(input int low, input int high);
    return 16'(low + int'($urandom_range(high - low)));
  endfunction

  // Small coefficients, a unit main tap and a moderate history
  task automatic set_line_moderate(input int l);
    line_g[l][0] = random_range(8000, 20000);
    for (int k = 1; k < G_TAPS; k++) begin
      line_g[l][k] = random_range(-2500, 2500);
    end
    for (int k = 1; k <= B_TAPS; k++) begin
      line_b[l][k] = random_range(-3000, 3000);
    end
    for (int i = 0; i < HISTORY; i++) begin
      line_history[l][i] = random_range(-12000, 12000);
    end
  endtask

  // Full-scale coefficients and history, so most branches saturate
  task automatic set_line_full(input int l);
    for (int k = 0; k < G_TAPS; k++) begin
      line_g[l][k] = ($urandom_range(1) != 0) ? 16'sh7FFF : 16'sh8000;
    end
    for (int k = 1; k <= B_TAPS; k++) begin
      line_b[l][k] = ($urandom_range(1) != 0) ? 16'sh7FFF : 16'sh8000;
    end
    for (int i = 0; i < HISTORY; i++) begin
      line_history[l][i] = ($urandom_range(1) != 0) ? 16'sh7FFF : 16'sh8000;
    end
  endtask

  // Candidates from a random constellation through the mapper's rule
  task automatic make_candidates(input logic full_scale);
    map_result_t mapped;
    logic [127:0] mask;
    logic [89:0] data;
    do begin
      mask = {$urandom, $urandom, $urandom, $urandom};
      if (full_scale) begin
        mask[127:112] = '1;
      end
      mask[0] = 1'b0;
      data = {26'($urandom), $urandom, $urandom};
      mapped = map_block(mask, 7'd60, data);
    end while (mapped.cfg_err);
    cand_table = mapped.cand;
  endtask

  // Write the line's PC and PS0 words from the testbench state
  task automatic store_line(input int l);
    for (int j = 0; j < 6; j++) begin
      for (int w = 0; w < 8; w++) begin
        mem[j][8*l + w] = pc_word(line_g[l], line_history[l], j, w);
      end
    end
    for (int w = 0; w < 8; w++) begin
      mem[PS0][8*l + w] = b_word(line_b[l], w);
    end
  endtask

  task automatic snapshot();
    for (int j = 0; j < PORTS; j++) begin
      for (int a = 0; a < 512; a++) begin
        expected_mem[j][a] = mem[j][a];
      end
    end
  endtask

  task automatic compare_memories(input string name);
    for (int j = 0; j < PORTS; j++) begin
      for (int a = 0; a < 512; a++) begin
        if (mem[j][a] !== expected_mem[j][a]) begin
          error($sformatf("%s: memory %0d word %0d (line %0d word %0d) is %08h, expected %08h",
                          name, j, a, a / 8, a % 8, mem[j][a], expected_mem[j][a]));
        end
      end
    end
  endtask

  // Run one block of line l and check it against the model
  task automatic run_block(input string name, input int l, input int percent, input logic at_once = 1'b0,
                         input int delay_ps1 = 0);
    search_result_t want;
    logic [31:0] state_word;
    logic [3:0] start_state;
    logic [15:0] count;
    int cycles;
    int load_cycles;
    int commit_cycles;
    int scan_start;
    int errors_before;
    string notes;

    grant_percent = percent;
    ps1_delay = delay_ps1;
    block_errors = 0;
    errors_before = protocol_errors;
    store_line(l);
    state_word = mem[PS2][8*l];
    start_state = state_word[3:0];
    count = state_word[31:16];
    want = search_block(N_STATES, cand_table, line_g[l], line_b[l], line_history[l], start_state);

    // Expect PS1 and PS2 words 0..2 of the line and nothing else to change
    snapshot();
    for (int w = 0; w < 8; w++) begin
      expected_mem[PS1][8*l + w] = ps1_word(want.y, w);
    end
    for (int w = 0; w < 3; w++) begin
      expected_mem[PS2][8*l + w] = ps2_word(want.end_state, count + 16'd1, want.metric, w);
    end

    if (!at_once) begin
      @(negedge clk);
    end
    start = 1'b1;
    line = 6'(l);
    cand_bank = 1'($urandom_range(1));
    @(negedge clk);
    start = 1'b0;
    line = 6'($urandom_range(63));
    cycles = 1;
    load_cycles = 0;
    commit_cycles = 0;
    scan_start = 0;
    while (!done && cycles < TIMEOUT) begin
      if (load_cycles == 0 && int'(dut.state_q) == 2) begin
        load_cycles = cycles;
      end
      if (scan_start == 0 && int'(dut.state_q) == 3) begin
        scan_start = cycles;
      end
      @(negedge clk);
      cycles++;
    end
    commit_cycles = cycles - scan_start;

    if (!done) begin
      error($sformatf("%s: no done after %0d cycles", name, TIMEOUT));
    end
    if (sat_err !== want.saturated) begin
      error($sformatf("%s: sat_err %0b, expected %0b", name, sat_err, want.saturated));
    end
    @(negedge clk);
    if (done) begin
      error($sformatf("%s: done is longer than one cycle", name));
    end
    compare_memories(name);
    if (protocol_errors != errors_before) begin
      error($sformatf("%s: %0d request protocol errors", name, protocol_errors - errors_before));
    end
    if (percent == 100 && ps1_delay == 0) begin
      if (cycles > BLOCK_BUDGET || load_cycles > LOAD_BUDGET || commit_cycles > COMMIT_BUDGET) begin
        error($sformatf("%s: %0d cycles (load %0d, commit %0d) exceed the budget", name, cycles,
                        load_cycles, commit_cycles));
      end
      if (cycles > max_cycles) begin
        max_cycles = cycles;
      end
      if (load_cycles > max_load) begin
        max_load = load_cycles;
      end
      if (commit_cycles > max_commit) begin
        max_commit = commit_cycles;
      end
    end

    blocks++;
    if (want.pred_differs) begin
      pred_differs_count++;
    end
    if (want.path_differs) begin
      path_differs_count++;
    end
    if (want.saturated) begin
      saturated_count++;
    end
    if (block_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    notes = "";
    if (want.saturated) begin
      notes = {notes, ", saturated"};
    end
    if (want.pred_differs) begin
      notes = {notes, ", predecessor differs"};
    end
    if (want.path_differs) begin
      notes = {notes, ", path differs"};
    end
    $display("%s %s: line %0d, grants %0d%%, PS1 delay %0d, %0d cycles (load %0d, commit %0d), end state %0d, metric %09h%s",
             (block_errors == 0) ? "PASS" : "FAIL", name, l, percent, ps1_delay, cycles, load_cycles,
             commit_cycles, want.end_state, want.metric, notes);

    // Hand the committed block to the history, as the prefilter engine does
    line_history[l] = pfe_block(line_g[l], line_history[l], want.y).history;
  endtask

  // Reset in the middle of a block, then check that the next block runs clean
  task automatic reset_in_block(input int l);
    @(negedge clk);
    start = 1'b1;
    line = 6'(l);
    @(negedge clk);
    start = 1'b0;
    repeat ($urandom_range(700, 50)) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int w = 0; w < 8; w++) begin
      mem[PS1][8*l + w] = $urandom;
    end
    mem[PS2][8*l] = {16'($urandom), 12'd0, 4'($urandom_range(N_STATES - 1))};
  endtask

  initial begin
    int l;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("search unit test, N_STATES %0d, seed %0d", N_STATES, seed);
    passed = 0;
    failed = 0;
    blocks = 0;
    protocol_errors = 0;
    pred_differs_count = 0;
    path_differs_count = 0;
    saturated_count = 0;
    max_cycles = 0;
    max_load = 0;
    max_commit = 0;
    grant_percent = 100;
    ps1_delay = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    start = 1'b0;
    line = '0;
    cand_bank = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      for (int a = 0; a < 512; a++) begin
        mem[j][a] = $urandom;
      end
    end
    for (int i = 0; i < 64; i++) begin
      mem[PS2][8*i] = {16'($urandom), 12'd0, 4'($urandom_range(N_STATES - 1))};
      set_line_moderate(i);
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Moderate lines at once-granted ports, several lines in turn
    for (int i = 0; i < 6; i++) begin
      l = int'($urandom_range(63));
      make_candidates(1'b0);
      run_block($sformatf("moderate %0d", i), l, 100);
    end

    // Consecutive blocks of a few lines, interleaved, with grant delays
    for (int i = 0; i < 12; i++) begin
      l = 8 + (i % 3);
      make_candidates(1'b0);
      run_block($sformatf("sequence %0d", i), l, (i % 2 == 0) ? 60 : 100);
    end

    // A start state above the last state leaves every state at the start metric
    l = 20;
    mem[PS2][8*l] = {16'hFFFF, 12'd0, 4'hF};
    make_candidates(1'b0);
    run_block("start state 15", l, 100);

    // Full-scale coefficients with saturated branches
    for (int i = 0; i < 4; i++) begin
      l = 30 + i;
      set_line_full(l);
      make_candidates(1'b1);
      run_block($sformatf("full scale %0d", i), l, (i % 2 == 0) ? 100 : 50);
    end

    // Full-scale levels on moderate coefficients, some branches saturated
    for (int i = 0; i < 4; i++) begin
      l = 40 + i;
      set_line_moderate(l);
      line_g[l][0] = 16'sh7FFF;
      for (int k = 1; k <= B_TAPS; k++) begin
        line_b[l][k] = random_range(-16000, 16000);
      end
      make_candidates(1'b1);
      run_block($sformatf("large levels %0d", i), l, 100);
    end

    // Slow grants everywhere
    for (int i = 0; i < 3; i++) begin
      l = 50 + i;
      make_candidates(1'b0);
      run_block($sformatf("slow grants %0d", i), l, 25);
    end

    // PS1 grants 20 cycles late, longer than the winner scan, so the commit waits on every word
    for (int i = 0; i < 2; i++) begin
      l = 54 + i;
      make_candidates(1'b0);
      run_block($sformatf("late PS1 %0d", i), l, 100, 1'b0, 20);
    end

    // Reset in the middle of a block, then a block in the first cycle after it
    l = 60;
    make_candidates(1'b0);
    reset_in_block(l);
    run_block("after reset", l, 100, 1'b1);

    $display("%0d blocks: %0d with the winner's predecessor differing, %0d with its path differing, %0d saturated",
             blocks, pred_differs_count, path_differs_count, saturated_count);
    $display("cycles per block at once-granted ports: at most %0d (load %0d, commit %0d)",
             max_cycles, max_load, max_commit);
    if (gate_errors == 0 && gate_checks > 0) begin
      $display("PASS gated registers: %0d checks of the units' class levels and start metrics", gate_checks);
      passed++;
    end else begin
      $display("FAIL gated registers: %0d errors in %0d checks", gate_errors, gate_checks);
      failed++;
    end
    if (pulse_errors == 0 && pulse_checks > 0) begin
      $display("PASS gated clocks: %0d checks of the pulses against the enables and in idle", pulse_checks);
      passed++;
    end else begin
      $display("FAIL gated clocks: %0d errors in %0d checks", pulse_errors, pulse_checks);
      failed++;
    end
    if (pred_differs_count == 0 || path_differs_count == 0 || saturated_count == 0) begin
      $display("  FAIL the blocks did not cover a differing predecessor, a differing path and saturation");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
