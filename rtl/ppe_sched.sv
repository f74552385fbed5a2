// Line scheduler
module ppe_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         en_wr,
  input  logic [63:0]  en_wdata,
  input  logic [63:0]  en_wmask,
  output logic [63:0]  en,
  output logic [63:0]  active,
  output logic [63:0]  busy,
  input  logic         host_wait,
  input  logic [5:0]   host_wait_line,
  input  logic [127:0] in_full,
  input  logic [127:0] ob_full,

  output logic         line_clear,
  output logic [5:0]   line_clear_id,
  output logic         slot_free,
  output logic [5:0]   free_line,
  output logic         free_slot,
  output logic         set_full,
  output logic [5:0]   set_line,
  output logic         set_buf,

  output logic         map_start,
  output logic [5:0]   map_line,
  output logic         map_slot,
  output logic         map_bank,
  input  logic         map_done,
  input  logic         map_err,
  output logic         search_start,
  output logic [5:0]   search_line,
  output logic         search_bank,
  input  logic         search_done,
  input  logic         search_sat,
  output logic         pfe_start,
  output logic [5:0]   pfe_line,
  output logic         pfe_parity,
  input  logic         pfe_done,

  output logic         cfgerr_set,
  output logic [5:0]   cfgerr_line,
  output logic         sat_set,
  output logic [5:0]   sat_line,

  output logic [5:0]   pc_req,
  output logic [5:0]   pc_we,
  output logic [53:0]  pc_addr,
  output logic [191:0] pc_wdata,
  input  logic [5:0]   pc_gnt,
  output logic         ps1_req,
  output logic         ps1_we,
  output logic [8:0]   ps1_addr,
  output logic [31:0]  ps1_wdata,
  input  logic         ps1_gnt,
  output logic         ps2_req,
  output logic         ps2_we,
  output logic [8:0]   ps2_addr,
  output logic [31:0]  ps2_wdata,
  input  logic         ps2_gnt
);

  typedef enum logic [2:0] {
    STEP_SETTLE,
    STEP_GROUP,
    STEP_PICK,
    STEP_START,
    STEP_RUN,
    STEP_END
  } step_state_t;

  typedef enum logic [1:0] {
    INIT_SCAN,
    INIT_CLEAR,
    INIT_WRITE,
    INIT_DONE
  } init_state_t;

  // Per-line state
  logic [63:0] pending;
  logic [63:0] in_flight;
  logic [63:0] parity;
  logic [63:0] read_slot;
  logic [63:0] en_next;
  logic [63:0] en_rise;
  logic [63:0] en_fall;
  logic [63:0] ready;
  logic [63:0] ready_sampled;

  // Step state
  step_state_t step_state;
  logic [1:0]  settle_count;
  logic [5:0]  pointer;
  logic [63:0] upper;
  logic [7:0]  group_upper_any;
  logic [7:0]  group_any;
  logic [2:0]  group_upper_first [8];
  logic [2:0]  group_first [8];
  logic [7:0]  group_upper_any_q;
  logic [7:0]  group_any_q;
  logic [2:0]  group_upper_first_q [8];
  logic [2:0]  group_first_q [8];
  logic        pick_valid;
  logic [5:0]  pick_line;
  logic        pick_ok;
  logic        bank;
  logic        map_valid;
  logic        search_valid;
  logic        pfe_valid;
  logic        map_running;
  logic        search_running;
  logic        pfe_running;
  logic        map_failed;
  logic        search_saturated;

  // Initialisation state
  init_state_t init_state;
  logic [5:0]  init_scan;
  logic [5:0]  init_line;
  logic [63:0] init_current;
  logic [63:0] init_done_lines;
  logic [2:0]  pc_count [6];
  logic [3:0]  ps1_count;
  logic [3:0]  ps2_count;
  logic        init_writes_done;

  // Gated clocks
  logic        enable_update;
  logic        line_update;
  logic        enable_clk;
  logic        ready_clk;
  logic        group_clk;
  logic        line_clk;

  // Enable writes
  assign en_next = en_wr ? (en & ~en_wmask) | (en_wdata & en_wmask) : en;
  assign en_rise = en_next & ~en;
  assign en_fall = en & ~en_next;

  always_comb begin
    init_current = 64'd0;
    if (init_state != INIT_SCAN) begin
      init_current[init_line] = 1'b1;
    end
    init_done_lines = 64'd0;
    if (init_state == INIT_DONE) begin
      init_done_lines[init_line] = 1'b1;
    end
  end

  // A line being initialised keeps its pending bit, and so stays busy, until the writes end.
  // Between enable writes and initialisations every bit holds, since active stays within en.
  assign enable_update = rst | en_wr | (init_state == INIT_DONE);

  ppe_clkgate u_enable_gate (
    .clk         (clk),
    .enable      (enable_update),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      en <= 64'd0;
      active <= 64'd0;
      pending <= 64'd0;
    end else begin
      en <= en_next;
      active <= (active | init_done_lines) & en_next;
      pending <= (pending | en_rise) & ~(en_fall & ~init_current) & ~init_done_lines;
    end
  end

  assign busy = in_flight | pending;

  // Ready lines
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      ready[l] = active[l] & in_full[2*l + read_slot[l]] & ~ob_full[2*l + parity[l]] & ~in_flight[l];
    end
    if (host_wait) begin
      ready[host_wait_line] = 1'b0;
    end
  end

  // Sample the ready lines in the last settling cycle
  ppe_clkgate u_ready_gate (
    .clk         (clk),
    .enable      (step_state == STEP_SETTLE),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    ready_sampled <= ready;
  end

  // Find the first ready line per group of eight, above the pointer and overall
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      upper[l] = 6'(l) >= pointer;
    end
    for (int g = 0; g < 8; g++) begin
      group_upper_any[g] = |(ready_sampled[8*g +: 8] & upper[8*g +: 8]);
      group_any[g] = |ready_sampled[8*g +: 8];
      group_upper_first[g] = 3'd0;
      group_first[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (ready_sampled[8*g + i] & upper[8*g + i]) begin
          group_upper_first[g] = 3'(i);
        end
        if (ready_sampled[8*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
  end

  ppe_clkgate u_group_gate (
    .clk         (clk),
    .enable      (step_state == STEP_GROUP),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_upper_any_q <= group_upper_any;
    group_any_q <= group_any;
    for (int g = 0; g < 8; g++) begin
      group_upper_first_q[g] <= group_upper_first[g];
      group_first_q[g] <= group_first[g];
    end
  end

  // Pick the first group, above the pointer if any
  always_ff @(posedge clk) begin
    if (step_state == STEP_PICK) begin
      pick_valid <= |group_any_q;
      pick_line <= 6'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any_q[g] && group_upper_any_q == 8'd0) begin
          pick_line <= {3'(g), group_first_q[g]};
        end
      end
      for (int g = 7; g >= 0; g--) begin
        if (group_upper_any_q[g]) begin
          pick_line <= {3'(g), group_upper_first_q[g]};
        end
      end
    end
  end

  // Check the pick again, since a host access or a disable may have come since the sample
  assign pick_ok = pick_valid & active[pick_line] & ~(host_wait && host_wait_line == pick_line);

  // Lock-step sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      step_state <= STEP_SETTLE;
      settle_count <= 2'd0;
      pointer <= 6'd0;
      bank <= 1'b0;
      map_valid <= 1'b0;
      search_valid <= 1'b0;
      pfe_valid <= 1'b0;
      map_running <= 1'b0;
      search_running <= 1'b0;
      pfe_running <= 1'b0;
      map_failed <= 1'b0;
      search_saturated <= 1'b0;
      map_start <= 1'b0;
      search_start <= 1'b0;
      pfe_start <= 1'b0;
      slot_free <= 1'b0;
      set_full <= 1'b0;
      cfgerr_set <= 1'b0;
      sat_set <= 1'b0;
    end else begin
      map_start <= 1'b0;
      search_start <= 1'b0;
      pfe_start <= 1'b0;
      slot_free <= 1'b0;
      set_full <= 1'b0;
      cfgerr_set <= 1'b0;
      sat_set <= 1'b0;

      case (step_state)
        STEP_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            step_state <= STEP_GROUP;
          end
        end
        STEP_GROUP: begin
          step_state <= STEP_PICK;
        end
        STEP_PICK: begin
          step_state <= STEP_START;
        end
        STEP_START: begin
          settle_count <= 2'd2;
          step_state <= STEP_SETTLE;
          map_valid <= pick_ok;
          if (pick_ok || search_valid || pfe_valid) begin
            step_state <= STEP_RUN;
            map_start <= pick_ok;
            search_start <= search_valid;
            pfe_start <= pfe_valid;
            map_running <= pick_ok;
            search_running <= search_valid;
            pfe_running <= pfe_valid;
          end
          if (pick_ok) begin
            map_line <= pick_line;
            map_slot <= read_slot[pick_line];
            pointer <= pick_line + 6'd1;
          end
        end
        STEP_RUN: begin
          if (map_done) begin
            map_running <= 1'b0;
            map_failed <= map_err;
          end
          if (search_done) begin
            search_running <= 1'b0;
            search_saturated <= search_sat;
          end
          if (pfe_done) begin
            pfe_running <= 1'b0;
          end
          if (!map_running && !search_running && !pfe_running) begin
            step_state <= STEP_END;
          end
        end
        STEP_END: begin
          settle_count <= 2'd0;
          step_state <= STEP_SETTLE;
          bank <= ~bank;

          // Free the mapper's input slot and pass its block on unless it failed
          search_valid <= map_valid & ~map_failed;
          if (map_valid) begin
            slot_free <= 1'b1;
            free_line <= map_line;
            free_slot <= map_slot;
            search_line <= map_line;
            if (map_failed) begin
              cfgerr_set <= 1'b1;
              cfgerr_line <= map_line;
            end
          end

          // Pass the search result on
          pfe_valid <= search_valid;
          if (search_valid) begin
            pfe_line <= search_line;
            pfe_parity <= parity[search_line];
            if (search_saturated) begin
              sat_set <= 1'b1;
              sat_line <= search_line;
            end
          end

          // Hand the filtered block to the highway
          if (pfe_valid) begin
            set_full <= 1'b1;
            set_line <= pfe_line;
            set_buf <= pfe_parity;
          end
          map_failed <= 1'b0;
          search_saturated <= 1'b0;
        end
        default: begin
          step_state <= STEP_SETTLE;
        end
      endcase
    end
  end

  // Per-line block state, clocked only by a reset, a line initialisation or a start or end step
  assign line_update = rst | (init_state == INIT_CLEAR) | (step_state == STEP_START) | (step_state == STEP_END);

  ppe_clkgate u_line_gate (
    .clk         (clk),
    .enable      (line_update),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (rst) begin
      in_flight <= 64'd0;
      parity <= 64'd0;
      read_slot <= 64'd0;
    end else begin
      // Reset the parity and read slot of a line being initialised
      if (init_state == INIT_CLEAR) begin
        parity[init_line] <= 1'b0;
        read_slot[init_line] <= 1'b0;
      end

      // Mark the picked line's block in flight
      if (step_state == STEP_START && pick_ok) begin
        in_flight[pick_line] <= 1'b1;
      end

      // Advance the read slot and the parity, and end the block
      if (step_state == STEP_END) begin
        if (map_valid) begin
          read_slot[map_line] <= ~read_slot[map_line];
          if (map_failed) begin
            in_flight[map_line] <= 1'b0;
          end
        end
        if (pfe_valid) begin
          parity[pfe_line] <= ~pfe_parity;
          in_flight[pfe_line] <= 1'b0;
        end
      end
    end
  end

  assign map_bank = bank;
  assign search_bank = ~bank;

  // Line initialisation
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= INIT_SCAN;
      init_scan <= 6'd0;
      init_line <= 6'd0;
      line_clear <= 1'b0;
      line_clear_id <= 6'd0;
    end else begin
      line_clear <= 1'b0;
      case (init_state)
        INIT_SCAN: begin
          init_scan <= init_scan + 6'd1;
          if (pending[init_scan] && !in_flight[init_scan]) begin
            init_line <= init_scan;
            init_state <= INIT_CLEAR;
          end
        end
        INIT_CLEAR: begin
          line_clear <= 1'b1;
          line_clear_id <= init_line;
          init_state <= INIT_WRITE;
        end
        INIT_WRITE: begin
          if (init_writes_done) begin
            init_state <= INIT_DONE;
          end
        end
        INIT_DONE: begin
          init_state <= INIT_SCAN;
        end
        default: begin
          init_state <= INIT_SCAN;
        end
      endcase
    end
  end

  // Zero the history and state words, one word per macro at a time
  always_ff @(posedge clk) begin
    if (init_state != INIT_WRITE) begin
      for (int j = 0; j < 6; j++) begin
        pc_count[j] <= 3'd0;
      end
      ps1_count <= 4'd0;
      ps2_count <= 4'd0;
    end else begin
      for (int j = 0; j < 6; j++) begin
        if (pc_gnt[j]) begin
          pc_count[j] <= pc_count[j] + 3'd1;
        end
      end
      if (ps1_gnt) begin
        ps1_count <= ps1_count + 4'd1;
      end
      if (ps2_gnt) begin
        ps2_count <= ps2_count + 4'd1;
      end
    end
  end

  always_comb begin
    init_writes_done = ps1_count[3] & ps2_count[3];
    for (int j = 0; j < 6; j++) begin
      pc_req[j] = init_state == INIT_WRITE && !pc_count[j][2];
      pc_addr[9*j +: 9] = {init_line, 1'b1, pc_count[j][1:0]};
      if (!pc_count[j][2]) begin
        init_writes_done = 1'b0;
      end
    end
  end

  assign pc_we = 6'h3F;
  assign pc_wdata = 192'd0;
  assign ps1_req = init_state == INIT_WRITE && !ps1_count[3];
  assign ps1_we = 1'b1;
  assign ps1_addr = {init_line, ps1_count[2:0]};
  assign ps1_wdata = 32'd0;
  assign ps2_req = init_state == INIT_WRITE && !ps2_count[3];
  assign ps2_we = 1'b1;
  assign ps2_addr = {init_line, ps2_count[2:0]};
  assign ps2_wdata = 32'd0;

endmodule
