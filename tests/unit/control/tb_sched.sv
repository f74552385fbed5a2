// Scheduler with stub stages
module tb_sched;

  logic clk;
  logic rst;
  logic scan_en = 1'b0;
  int passed = 0;
  int failed = 0;

  logic         en_wr;
  logic [63:0]  en_wdata;
  logic [63:0]  en_wmask;
  logic [63:0]  en;
  logic [63:0]  active;
  logic [63:0]  busy;
  logic         host_wait;
  logic [5:0]   host_wait_line;
  logic [127:0] in_full;
  logic [127:0] ob_full;
  logic         line_clear;
  logic [5:0]   line_clear_id;
  logic         slot_free;
  logic [5:0]   free_line;
  logic         free_slot;
  logic         set_full;
  logic [5:0]   set_line;
  logic         set_buf;
  logic         map_start;
  logic [5:0]   map_line;
  logic         map_slot;
  logic         map_bank;
  logic         map_done;
  logic         map_err;
  logic         search_start;
  logic [5:0]   search_line;
  logic         search_bank;
  logic         search_done;
  logic         search_sat;
  logic         pfe_start;
  logic [5:0]   pfe_line;
  logic         pfe_parity;
  logic         pfe_done;
  logic         cfgerr_set;
  logic [5:0]   cfgerr_line;
  logic         sat_set;
  logic [5:0]   sat_line;
  logic [5:0]   pc_req;
  logic [5:0]   pc_we;
  logic [53:0]  pc_addr;
  logic [191:0] pc_wdata;
  logic [5:0]   pc_gnt;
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  ppe_sched u_dut (.*);

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Stub stages with their own durations
  int map_cycles = 30;
  int search_cycles = 50;
  int pfe_cycles = 10;
  int map_timer = 0;
  int search_timer = 0;
  int pfe_timer = 0;
  logic [63:0] error_lines = '0;
  logic [63:0] saturating_lines = '0;
  logic [63:0] refill_lines = '0;
  int drain_cycles = 5;
  int last_done_time = 0;
  int step_count = 0;

  typedef struct {
    int   time_ns;
    bit   map_valid;
    int   map_line;
    bit   map_slot;
    bit   map_bank;
    bit   search_valid;
    int   search_line;
    bit   search_bank;
    bit   pfe_valid;
    int   pfe_line;
    bit   pfe_parity;
  } step_t;

  step_t steps [$];
  int    clear_times [64];
  int    full_set_times [64];
  int    cfgerr_count [64];
  int    sat_count [64];
  int    drain_timer [128];
  int    refill_timer [128];
  int    start_overlap_bad = 0;
  int    order_bad = 0;

  always @(posedge clk) begin
    map_done <= 1'b0;
    search_done <= 1'b0;
    pfe_done <= 1'b0;

    // Record each step as it starts
    if (map_start || search_start || pfe_start) begin
      step_t s;
      if (map_timer > 0 || search_timer > 0 || pfe_timer > 0) begin
        start_overlap_bad++;
      end
      if ($time < last_done_time) begin
        order_bad++;
      end
      s.time_ns = int'($time);
      s.map_valid = map_start;
      s.map_line = map_line;
      s.map_slot = map_slot;
      s.map_bank = map_bank;
      s.search_valid = search_start;
      s.search_line = search_line;
      s.search_bank = search_bank;
      s.pfe_valid = pfe_start;
      s.pfe_line = pfe_line;
      s.pfe_parity = pfe_parity;
      steps.push_back(s);
      step_count++;
    end

    if (map_start) begin
      map_timer = map_cycles;
    end else if (map_timer > 0) begin
      map_timer--;
      if (map_timer == 0) begin
        map_done <= 1'b1;
        map_err <= error_lines[map_line];
        last_done_time = int'($time);
      end
    end
    if (search_start) begin
      search_timer = search_cycles;
    end else if (search_timer > 0) begin
      search_timer--;
      if (search_timer == 0) begin
        search_done <= 1'b1;
        search_sat <= saturating_lines[search_line];
        last_done_time = int'($time);
      end
    end
    if (pfe_start) begin
      pfe_timer = pfe_cycles;
    end else if (pfe_timer > 0) begin
      pfe_timer--;
      if (pfe_timer == 0) begin
        pfe_done <= 1'b1;
        last_done_time = int'($time);
      end
    end

    // Input slots: freed by the scheduler, refilled for chosen lines
    if (slot_free) begin
      in_full[2*free_line + free_slot] <= 1'b0;
      refill_timer[2*free_line + free_slot] = 7;
    end
    for (int b = 0; b < 128; b++) begin
      if (refill_timer[b] > 0) begin
        refill_timer[b]--;
        if (refill_timer[b] == 0 && refill_lines[b/2]) begin
          in_full[b] <= 1'b1;
        end
      end
    end

    // Output buffers: set by the scheduler, drained after a while
    if (set_full) begin
      ob_full[2*set_line + set_buf] <= 1'b1;
      drain_timer[2*set_line + set_buf] = drain_cycles;
      full_set_times[set_line] = int'($time);
    end
    for (int b = 0; b < 128; b++) begin
      if (drain_timer[b] > 0 && !(set_full && b == 2*set_line + set_buf)) begin
        drain_timer[b]--;
        if (drain_timer[b] == 0) begin
          ob_full[b] <= 1'b0;
        end
      end
    end

    if (line_clear) begin
      in_full[2*line_clear_id] <= 1'b0;
      in_full[2*line_clear_id + 1] <= 1'b0;
      ob_full[2*line_clear_id] <= 1'b0;
      ob_full[2*line_clear_id + 1] <= 1'b0;
      clear_times[line_clear_id] = int'($time);
    end
    if (cfgerr_set) begin
      cfgerr_count[cfgerr_line]++;
    end
    if (sat_set) begin
      sat_count[sat_line]++;
    end
  end

  // Memory grants for the zero writes, at random
  int         pc_written [$];
  logic [8:0] ps1_written [$];
  logic [8:0] ps2_written [$];
  int         nonzero_writes = 0;

  always @(negedge clk) begin
    pc_gnt = pc_req & 6'($urandom);
    ps1_gnt = ps1_req & 1'($urandom);
    ps2_gnt = ps2_req & 1'($urandom);
  end

  always @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (pc_gnt[j]) begin
        pc_written.push_back(1000*j + int'(pc_addr[9*j +: 9]));
        if (!pc_we[j] || pc_wdata[32*j +: 32] != 0) begin
          nonzero_writes++;
        end
      end
    end
    if (ps1_gnt) begin
      ps1_written.push_back(ps1_addr);
      if (!ps1_we || ps1_wdata != 0) begin
        nonzero_writes++;
      end
    end
    if (ps2_gnt) begin
      ps2_written.push_back(ps2_addr);
      if (!ps2_we || ps2_wdata != 0) begin
        nonzero_writes++;
      end
    end
  end

  task automatic write_enables(input logic [63:0] value, input logic [63:0] mask);
    en_wr = 1'b1;
    en_wdata = value;
    en_wmask = mask;
    step();
    en_wr = 1'b0;
  endtask

  task automatic wait_active(input logic [63:0] lines, input int limit);
    int cycles = 0;
    while ((active & lines) != lines && cycles < limit) begin
      step();
      cycles++;
    end
    check((active & lines) == lines, $sformatf("lines %h active", lines));
  endtask

  task automatic clear_records();
    steps.delete();
    pc_written.delete();
    ps1_written.delete();
    ps2_written.delete();
  endtask

  task automatic wait_steps(input int count, input int limit);
    int cycles = 0;
    while (steps.size() < count && cycles < limit) begin
      step();
      cycles++;
    end
    check(steps.size() >= count, $sformatf("%0d steps started, expected %0d", steps.size(), count));
  endtask

  // Check the zero writes of one line's initialisation
  task automatic check_init_writes(input int l);
    int next_word [6];
    check(pc_written.size() == 24, $sformatf("PC banks get 24 zero writes, got %0d", pc_written.size()));
    for (int j = 0; j < 6; j++) begin
      next_word[j] = 4;
    end
    foreach (pc_written[i]) begin
      int j = pc_written[i] / 1000;
      int a = pc_written[i] % 1000;
      check(a == 8*l + next_word[j], $sformatf("PC%0d write to %0d, expected %0d", j, a, 8*l + next_word[j]));
      next_word[j]++;
    end
    check(ps1_written.size() == 8 && ps2_written.size() == 8, "PS1 and PS2 get 8 zero writes each");
    for (int w = 0; w < 8; w++) begin
      check(ps1_written[w] == 9'(8*l + w) && ps2_written[w] == 9'(8*l + w), "PS1 and PS2 word order");
    end
    check(nonzero_writes == 0, "initialisation writes only zeros");
  endtask

  int expected [$];
  int line_slot [64];
  int line_parity [64];
  int seen;

  initial begin
    rst = 1'b1;
    en_wr = 1'b0;
    en_wdata = '0;
    en_wmask = '0;
    host_wait = 1'b0;
    host_wait_line = '0;
    in_full = '0;
    ob_full = '0;
    map_err = 1'b0;
    search_sat = 1'b0;
    pc_gnt = '0;
    ps1_gnt = '0;
    ps2_gnt = '0;
    for (int b = 0; b < 128; b++) begin
      drain_timer[b] = 0;
      refill_timer[b] = 0;
    end
    for (int l = 0; l < 64; l++) begin
      clear_times[l] = 0;
      full_set_times[l] = 0;
      cfgerr_count[l] = 0;
      sat_count[l] = 0;
    end
    repeat (3) step();
    rst = 1'b0;
    step();

    $display("tb_sched: reset state");
    check(en == 0 && active == 0 && busy == 0, "no line enabled after reset");
    repeat (20) step();
    check(steps.size() == 0, "no step without work");

    $display("tb_sched: line initialisation");
    clear_records();
    in_full[6] = 1'b1;
    write_enables(64'h8, 64'h8);
    check(en == 64'h8 && busy == 64'h8 && active == 0, "enable starts a pending initialisation");
    wait_active(64'h8, 300);
    check(clear_times[3] != 0, "line clear issued for line 3");
    check_init_writes(3);

    $display("tb_sched: one block through the three stages");
    refill_lines = 64'h8;
    in_full[6] = 1'b1;
    in_full[7] = 1'b1;
    wait_steps(3, 2000);
    check(steps[0].map_valid && steps[0].map_line == 3 && steps[0].map_slot == 0, "step 1 maps line 3 slot 0");
    check(!steps[0].search_valid && !steps[0].pfe_valid, "step 1 has only the mapper");
    check(steps[1].search_valid && steps[1].search_line == 3, "step 2 searches line 3");
    check(steps[1].search_bank == steps[0].map_bank, "search reads the bank the mapper wrote");
    check(steps[1].map_bank != steps[0].map_bank, "candidate banks alternate");
    check(steps[2].pfe_valid && steps[2].pfe_line == 3 && steps[2].pfe_parity == 0, "step 3 filters line 3 with parity 0");
    check(start_overlap_bad == 0, "no step starts before the previous one ends");
    wait_steps(4, 2000);
    check(steps[3].map_valid && steps[3].map_line == 3 && steps[3].map_slot == 1, "next block of line 3 from slot 1");
    check(full_set_times[3] != 0 && full_set_times[3] < steps[3].time_ns, "output full bit set before the next block");
    wait_steps(6, 3000);
    check(steps[5].pfe_valid && steps[5].pfe_line == 3 && steps[5].pfe_parity == 1, "second block filtered with parity 1");
    refill_lines = 64'h0;
    repeat (400) step();

    $display("tb_sched: round robin over four lines");
    write_enables(64'h1000_0000_0000_0224, 64'h1000_0000_0000_0224);
    wait_active(64'h1000_0000_0000_0224, 500);
    in_full[4] = 1'b1;
    in_full[5] = 1'b1;
    in_full[10] = 1'b1;
    in_full[11] = 1'b1;
    in_full[18] = 1'b1;
    in_full[19] = 1'b1;
    in_full[120] = 1'b1;
    in_full[121] = 1'b1;
    refill_lines = 64'h1000_0000_0000_0224;
    repeat (100) step();
    clear_records();
    wait_steps(12, 20000);
    expected = '{2, 5, 9, 60};
    seen = 0;
    for (int k = 0; k < 4; k++) begin
      if (steps[0].map_line == expected[k]) begin
        seen = k;
      end
    end
    for (int i = 0; i < 12; i++) begin
      check(steps[i].map_valid && steps[i].map_line == expected[(i + seen) % 4],
            $sformatf("pick %0d is line %0d, expected %0d", i, steps[i].map_line, expected[(i + seen) % 4]));
    end
    for (int l = 0; l < 64; l++) begin
      line_slot[l] = -1;
      line_parity[l] = -1;
    end
    for (int i = 0; i < 12; i++) begin
      if (steps[i].map_valid) begin
        check(line_slot[steps[i].map_line] != int'(steps[i].map_slot), "read slot alternates per line");
        line_slot[steps[i].map_line] = int'(steps[i].map_slot);
      end
      if (steps[i].pfe_valid) begin
        check(line_parity[steps[i].pfe_line] != int'(steps[i].pfe_parity), "parity alternates per line");
        line_parity[steps[i].pfe_line] = int'(steps[i].pfe_parity);
      end
      if (i > 0) begin
        check(steps[i].search_valid == steps[i-1].map_valid && steps[i].search_line == steps[i-1].map_line,
              "search takes the previous step's mapper block");
        check(steps[i].pfe_valid == steps[i-1].search_valid && steps[i].pfe_line == steps[i-1].search_line,
              "filter takes the previous step's search block");
        check(steps[i].map_bank != steps[i-1].map_bank, "bank toggles every step");
      end
    end
    check(order_bad == 0 && start_overlap_bad == 0, "each step waits for all three done pulses");

    $display("tb_sched: busy while in flight");
    seen = 0;
    for (int i = 0; i < 400; i++) begin
      step();
      if (busy != (u_dut.in_flight | u_dut.pending)) begin
        seen++;
      end
    end
    check(seen == 0, "busy is in flight or pending");
    check(busy != 0, "lines in flight show busy");

    $display("tb_sched: host wait holds a line back");
    host_wait = 1'b1;
    host_wait_line = 6'd5;
    clear_records();
    wait_steps(8, 20000);
    seen = 0;
    for (int i = 0; i < 8; i++) begin
      if (i >= 1 && steps[i].map_valid && steps[i].map_line == 5) begin
        seen++;
      end
    end
    check(seen == 0, "no block of the waited-for line starts");
    check(busy[5] == 1'b0, "the waited-for line drains");
    host_wait = 1'b0;
    clear_records();
    wait_steps(8, 20000);
    seen = 0;
    for (int i = 0; i < 8; i++) begin
      if (steps[i].map_valid && steps[i].map_line == 5) begin
        seen++;
      end
    end
    check(seen > 0, "the line is picked again after the wait");

    $display("tb_sched: configuration error and saturation");
    error_lines = 64'h4;
    saturating_lines = 64'h200;
    clear_records();
    wait_steps(9, 20000);
    error_lines = 64'h0;
    saturating_lines = 64'h0;
    wait_steps(12, 20000);
    check(cfgerr_count[2] > 0, "configuration error flag set for line 2");
    check(sat_count[9] > 0, "saturation flag set for line 9");
    for (int i = 1; i < 9; i++) begin
      if (steps[i-1].map_valid && steps[i-1].map_line == 2) begin
        check(!(steps[i].search_valid && steps[i].search_line == 2), "failed block is not searched");
      end
    end

    $display("tb_sched: re-enable waits for the block in flight");
    clear_records();
    for (int i = 0; i < 2; i++) begin
      while (!(map_start && map_line == 9)) begin
        step();
      end
      step();
    end
    clear_times[9] = 0;
    full_set_times[9] = 0;
    write_enables(64'h0, 64'h200);
    check(active[9] == 1'b0, "disable clears active at once");
    write_enables(64'h200, 64'h200);
    check(busy[9] == 1'b1, "re-enabled line busy");

    // Take the parity and read slot as the initialisation clears them, which must find one set
    while (!(u_dut.init_state == 2'd1 && u_dut.init_line == 6'd9)) begin
      step();
    end
    check(u_dut.parity[9] | u_dut.read_slot[9], "line 9 enters its initialisation with parity or read slot set");
    wait_active(64'h200, 20000);
    check(full_set_times[9] != 0, "block in flight finished");
    check(clear_times[9] > full_set_times[9], "line clear only after the block left the filter");
    check(u_dut.parity[9] == 1'b0 && u_dut.read_slot[9] == 1'b0, "initialisation resets parity and read slot");

    $display("tb_sched: disable stops new blocks");
    write_enables(64'h0, 64'h1000_0000_0000_0000);
    repeat (10) step();
    clear_records();
    wait_steps(12, 30000);
    seen = 0;
    for (int i = 0; i < 12; i++) begin
      if (steps[i].map_valid && steps[i].map_line == 60) begin
        seen++;
      end
    end
    check(seen == 0, "disabled line gets no block");
    check(en == 64'h0000_0000_0000_022C && active == 64'h0000_0000_0000_022C, "enables read back");

    $display("tb_sched: core reset clears the enables");
    rst = 1'b1;
    step();
    step();
    rst = 1'b0;
    step();
    check(en == 0 && active == 0 && busy == 0, "reset clears every enable");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
