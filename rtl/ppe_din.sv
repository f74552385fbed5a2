// Input FIFO, block framing and buffer writes
module ppe_din (
  input  logic         clk,
  input  logic         rst,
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
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        room;
  logic        push;
  logic        pop;

  // Head word
  logic [31:0] head_data;
  logic [5:0]  head_tag;
  logic [1:0]  head_index;
  logic        head_active;
  logic        head_cleared;
  logic [1:0]  head_expected;
  logic        head_slot;
  logic        head_slot_full;

  // Framing decision
  logic        accept;
  logic        write_word;
  logic        flag_overrun;
  logic        close_block;
  logic [1:0]  expected_next;

  // Per-line framing state
  logic [1:0]  expected [64];
  logic [63:0] write_slot;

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
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      room <= (count_next != 3'(DEPTH));
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= din_data;
      fifo_tag[write_pointer] <= din_tag;
    end
  end

  // Look up the head word's line
  assign head_data = fifo_data[read_pointer];
  assign head_tag = fifo_tag[read_pointer];
  assign head_index = head_data[31:30];
  assign head_active = line_active[head_tag];
  assign head_cleared = line_clear & (line_clear_id == head_tag);
  assign head_expected = expected[head_tag];
  assign head_slot = write_slot[head_tag];
  assign head_slot_full = in_full[{head_tag, head_slot}];

  // Apply the framing rules
  always_comb begin
    write_word = 1'b0;
    flag_overrun = 1'b0;
    close_block = 1'b0;
    expected_next = head_expected;
    if (!head_active) begin
      flag_overrun = 1'b1;
    end else if (head_index == 2'd0) begin
      if (head_slot_full) begin
        flag_overrun = 1'b1;
      end else begin
        write_word = 1'b1;
        flag_overrun = (head_expected != 2'd0);
        expected_next = 2'd1;
      end
    end else if (head_index == head_expected) begin
      write_word = 1'b1;
      if (head_index == 2'd2) begin
        close_block = 1'b1;
        expected_next = 2'd0;
      end else begin
        expected_next = 2'd2;
      end
    end else begin
      flag_overrun = 1'b1;
      expected_next = 2'd0;
    end
  end

  // A clear of the same line drops the word without a flag
  assign accept = pop & ~head_cleared;

  // Update the framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      in_full <= '0;
      for (int l = 0; l < 64; l++) begin
        expected[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (line_clear && line_clear_id == 6'(l)) begin
          expected[l] <= '0;
          write_slot[l] <= 1'b0;
          in_full[2*l] <= 1'b0;
          in_full[2*l+1] <= 1'b0;
        end else begin
          if (accept && head_tag == 6'(l)) begin
            expected[l] <= expected_next;
            if (close_block) begin
              write_slot[l] <= ~head_slot;
            end
          end
          for (int s = 0; s < 2; s++) begin
            if (slot_free && free_line == 6'(l) && free_slot == 1'(s)) begin
              in_full[2*l+s] <= 1'b0;
            end else if (accept && close_block && head_tag == 6'(l) && head_slot == 1'(s)) begin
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

  always_ff @(posedge clk) begin
    if (accept && write_word) begin
      ib_addr <= {head_tag, head_slot, head_index};
      ib_wdata <= head_data;
    end
  end

  assign ib_we = 1'b1;

  // Pulse the overrun flag of the word's line
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_set <= 1'b0;
      overrun_line <= '0;
    end else begin
      overrun_set <= accept & flag_overrun;
      if (accept && flag_overrun) begin
        overrun_line <= head_tag;
      end
    end
  end

endmodule
