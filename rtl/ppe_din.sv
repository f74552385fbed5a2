// Input FIFO, block framing and buffer writes
module ppe_din (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [31:0]  din_data,
  input  logic [5:0]   din_tag,
  input  logic [63:0]  line_active,
  input  logic         line_clear,
  input  logic [5:0]   line_clear_id,
  input  logic         slot_free,
  input  logic [5:0]   free_line,
  input  logic         free_slot,
  output logic [127:0] in_full,
  output logic         ib_req,
  output logic         ib_we,
  output logic [8:0]   ib_addr,
  output logic [31:0]  ib_wdata,
  input  logic         ib_gnt,
  output logic         overrun_set,
  output logic [5:0]   overrun_line
);

  localparam int DEPTH = 4;

  // Skid FIFO
  logic [31:0] fifo_data [DEPTH];
  logic [5:0]  fifo_tag [DEPTH];
  logic [2:0]  count;
  logic [2:0]  fill_entry;
  logic [2:0]  count_next;
  logic        room;
  logic        push;
  logic        pop;

  // Head word
  logic [31:0] head_data;
  logic [5:0]  head_tag;
  logic [1:0]  head_index;
  logic        head_cleared;
  logic        head_slot;

  // Framing decision
  logic [63:0] head_line;
  logic [63:0] line_write;
  logic [63:0] line_flag;
  logic [63:0] line_close;
  logic [1:0]  line_expected [64];
  logic        accept;
  logic        write_word;
  logic        flag_overrun;

  // Per-line framing state
  logic [1:0]  expected [64];
  logic [63:0] write_slot;
  logic [63:0] slot_full;

  // Gated clocks
  logic        fifo_clk;
  logic        framing_clk;
  logic        in_full_clk;
  logic        write_clk;

  // Accept words while the FIFO has room, never in the first cycle of a reset
  assign din_ready = room & ~rst;
  assign push = din_valid & din_ready;
  assign pop = (count != 3'd0) & (~ib_req | ib_gnt);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      room <= (count_next != 3'(DEPTH));
    end
  end

  // Shift the words toward entry 0, so the head needs no read mux
  assign fill_entry = pop ? count - 3'd1 : count;

  ppe_clkgate u_fifo_gate (
    .clk         (clk),
    .enable      (push | pop),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill_entry == 3'(i)) begin
        fifo_data[i] <= din_data;
        fifo_tag[i] <= din_tag;
      end else if (pop && i != DEPTH - 1) begin
        fifo_data[i] <= fifo_data[(i+1) % DEPTH];
        fifo_tag[i] <= fifo_tag[(i+1) % DEPTH];
      end
    end
  end

  // Find each line's write slot state ahead of the head lookup
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      slot_full[l] = write_slot[l] ? in_full[2*l+1] : in_full[2*l];
    end
  end

  // Look up the head word's line
  assign head_data = fifo_data[0];
  assign head_tag = fifo_tag[0];
  assign head_index = head_data[31:30];
  assign head_cleared = line_clear & (line_clear_id == head_tag);
  assign head_slot = write_slot[head_tag];

  // Apply the framing rules for every line at once, so the update needs no lookup
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      head_line[l] = (head_tag == 6'(l));
      line_write[l] = 1'b0;
      line_flag[l] = 1'b0;
      line_close[l] = 1'b0;
      line_expected[l] = expected[l];
      if (!line_active[l]) begin
        line_flag[l] = 1'b1;
      end else if (head_index == 2'd0) begin
        if (slot_full[l]) begin
          line_flag[l] = 1'b1;
        end else begin
          line_write[l] = 1'b1;
          line_flag[l] = (expected[l] != 2'd0);
          line_expected[l] = 2'd1;
        end
      end else if (head_index == expected[l]) begin
        line_write[l] = 1'b1;
        if (head_index == 2'd2) begin
          line_close[l] = 1'b1;
          line_expected[l] = 2'd0;
        end else begin
          line_expected[l] = 2'd2;
        end
      end else begin
        line_flag[l] = 1'b1;
        line_expected[l] = 2'd0;
      end
    end
  end

  assign write_word = |(line_write & head_line);
  // Index 3 ends a call, so its word is dropped without a flag
  assign flag_overrun = |(line_flag & head_line) & (head_index != 2'd3);

  // A clear of the same line drops the word without a flag
  assign accept = pop & ~head_cleared;

  // Update the framing state, clocked only by a reset, a clear or a word taken
  ppe_clkgate u_framing_gate (
    .clk         (clk),
    .enable      (rst | line_clear | pop),
    .test_enable (scan_en),
    .gated_clk   (framing_clk)
  );

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      write_slot <= '0;
      for (int l = 0; l < 64; l++) begin
        expected[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (line_clear && line_clear_id == 6'(l)) begin
          expected[l] <= '0;
          write_slot[l] <= 1'b0;
        end else if (pop && head_line[l]) begin
          expected[l] <= line_expected[l];
          if (line_close[l]) begin
            write_slot[l] <= ~write_slot[l];
          end
        end
      end
    end
  end

  // Set and free the input slots, clocked also by the scheduler's slot release
  ppe_clkgate u_in_full_gate (
    .clk         (clk),
    .enable      (rst | line_clear | pop | slot_free),
    .test_enable (scan_en),
    .gated_clk   (in_full_clk)
  );

  always_ff @(posedge in_full_clk) begin
    if (rst) begin
      in_full <= '0;
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (line_clear && line_clear_id == 6'(l)) begin
          in_full[2*l] <= 1'b0;
          in_full[2*l+1] <= 1'b0;
        end else begin
          for (int s = 0; s < 2; s++) begin
            if (slot_free && free_line == 6'(l) && free_slot == 1'(s)) begin
              in_full[2*l+s] <= 1'b0;
            end else if (pop && head_line[l] && line_close[l] && write_slot[l] == 1'(s)) begin
              in_full[2*l+s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Write the word into its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      ib_req <= 1'b0;
    end else if (accept && write_word) begin
      ib_req <= 1'b1;
    end else if (ib_gnt) begin
      ib_req <= 1'b0;
    end
  end

  // Load the write register with every word taken, since it is free then
  ppe_clkgate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ib_addr <= {head_tag, head_slot, head_index};
    ib_wdata <= head_data;
  end

  assign ib_we = 1'b1;

  // Pulse the overrun flag of the word's line
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_set <= 1'b0;
      overrun_line <= '0;
    end else begin
      overrun_set <= accept & flag_overrun;
      if (pop) begin
        overrun_line <= head_tag;
      end
    end
  end

endmodule
