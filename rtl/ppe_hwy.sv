// Codec highway pointers and read pipeline
module ppe_hwy (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hw_req,
  input  logic [5:0]   hw_slot,
  output logic [15:0]  hw_sample,
  output logic         hw_valid,
  output logic         ob0_req,
  output logic [8:0]   ob0_addr,
  input  logic [31:0]  ob0_rdata,
  output logic         ob1_req,
  output logic [8:0]   ob1_addr,
  input  logic [31:0]  ob1_rdata,
  input  logic         set_full,
  input  logic [5:0]   set_line,
  input  logic         set_buf,
  input  logic         line_clear,
  input  logic [5:0]   line_clear_id,
  input  logic [63:0]  line_active,
  output logic [127:0] full,
  output logic         underrun_set,
  output logic [5:0]   underrun_line
);

  localparam logic [3:0] LAST_INDEX = 4'd11;

  // Request stage (E1)
  logic        request;
  logic [5:0]  slot;

  // Per-line pointers
  logic [63:0] parity;
  logic [3:0]  index [64];
  logic [63:0] ready0;
  logic [63:0] ready1;

  // Lookup of the requested line
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        lookup_parity;
  logic [3:0]  lookup_index;
  logic [63:0] selected;
  logic [63:0] line_hit;
  logic [63:0] line_wrap;

  // Lines whose underrun is reported
  logic [63:0] armed;
  logic [63:0] line_filled;
  logic        arm_change;

  // Gated clocks
  logic        pointer_clk;
  logic        full_clk;
  logic        armed_clk;

  // Read stage (E2) and data stage (E3)
  logic        read0;
  logic        read1;
  logic [5:0]  read_slot;
  logic [2:0]  read_word;
  logic        read_valid;
  logic        read_buffer;
  logic        read_half;
  logic        data_valid;
  logic        data_buffer;
  logic        data_half;
  logic [31:0] data_word;

  // Sample the request
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= hw_req;
    end
  end

  always_ff @(posedge clk) begin
    slot <= hw_slot;
  end

  // Mark lines whose buffer at the pointer is full
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      ready0[l] = full[2*l] & ~parity[l];
      ready1[l] = full[2*l+1] & parity[l];
    end
  end

  // Look up the pointer
  assign hit0 = request & ready0[slot];
  assign hit1 = request & ready1[slot];
  assign hit = hit0 | hit1;
  assign lookup_parity = parity[slot];
  assign lookup_index = index[slot];

  // Register the lookup at E2, and read the output buffer from there
  // The 64-way lookup and the wires to OB0 and OB1 do not fit in one 8.333 ns cycle together. The
  // macro then registers the address at E3, and its data goes straight into the sample register
  // at E4, so the answer keeps its edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      read0 <= 1'b0;
      read1 <= 1'b0;
    end else begin
      read0 <= hit0;
      read1 <= hit1;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_word <= lookup_index[3:1];
  end

  assign ob0_req = read0;
  assign ob1_req = read1;
  assign ob0_addr = {read_slot, read_word};
  assign ob1_addr = {read_slot, read_word};

  // Decide each line's update from its own state, away from the lookup mux
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      selected[l] = request & (slot == 6'(l));
      line_hit[l] = selected[l] & (ready0[l] | ready1[l]);
      line_wrap[l] = line_hit[l] & (index[l] == LAST_INDEX);
    end
  end

  // Advance pointers at E2, clocked only by a reset, a clear or a request
  ppe_clkgate u_pointer_gate (
    .clk         (clk),
    .enable      (rst | line_clear | request),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      parity <= '0;
      for (int l = 0; l < 64; l++) begin
        index[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (line_clear && line_clear_id == 6'(l)) begin
          parity[l] <= 1'b0;
          index[l] <= '0;
        end else if (line_wrap[l]) begin
          parity[l] <= ~parity[l];
          index[l] <= '0;
        end else if (line_hit[l]) begin
          index[l] <= index[l] + 4'd1;
        end
      end
    end
  end

  // Set and clear the full bits, clocked also by the prefilter engine's write-back
  ppe_clkgate u_full_gate (
    .clk         (clk),
    .enable      (rst | line_clear | request | set_full),
    .test_enable (scan_en),
    .gated_clk   (full_clk)
  );

  always_ff @(posedge full_clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (line_clear && line_clear_id == 6'(l)) begin
          full[2*l] <= 1'b0;
          full[2*l+1] <= 1'b0;
        end else begin
          if (set_full && set_line == 6'(l) && !set_buf) begin
            full[2*l] <= 1'b1;
          end else if (line_wrap[l] && !parity[l]) begin
            full[2*l] <= 1'b0;
          end
          if (set_full && set_line == 6'(l) && set_buf) begin
            full[2*l+1] <= 1'b1;
          end else if (line_wrap[l] && parity[l]) begin
            full[2*l+1] <= 1'b0;
          end
        end
      end
    end
  end

  // Arm a line when one of its blocks becomes playable while it is active, and disarm it while it
  // is not active. A line is never active during its initialisation, which therefore needs no
  // term of its own here.
  always_comb begin
    for (int l = 0; l < 64; l++) begin
      line_filled[l] = set_full & (set_line == 6'(l));
    end
  end

  // Clock the armed bits when a block is handed over or an armed line is no longer active
  assign arm_change = |(armed & ~line_active);

  ppe_clkgate u_armed_gate (
    .clk         (clk),
    .enable      (rst | set_full | arm_change),
    .test_enable (scan_en),
    .gated_clk   (armed_clk)
  );

  always_ff @(posedge armed_clk) begin
    if (rst) begin
      armed <= '0;
    end else begin
      for (int l = 0; l < 64; l++) begin
        if (!line_active[l]) begin
          armed[l] <= 1'b0;
        end else if (line_filled[l]) begin
          armed[l] <= 1'b1;
        end
      end
    end
  end

  // Flag a request of an armed line that finds its buffer empty
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_set <= 1'b0;
      underrun_line <= '0;
    end else begin
      underrun_set <= request & ~hit & armed[slot];
      // Load the line on every request, since it is read only with underrun_set
      if (request) begin
        underrun_line <= slot;
      end
    end
  end

  // Carry the read to the data edge
  assign read_valid = read0 | read1;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= lookup_parity;
    read_half <= lookup_index[0];
    data_buffer <= read_buffer;
    data_half <= read_half;
  end

  // Launch the sample at E4, from the output buffers' data pins
  assign data_word = data_buffer ? ob1_rdata : ob0_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_valid <= 1'b0;
      hw_sample <= '0;
    end else begin
      hw_valid <= data_valid;
      if (!data_valid) begin
        hw_sample <= '0;
      end else if (data_half) begin
        hw_sample <= data_word[31:16];
      end else begin
        hw_sample <= data_word[15:0];
      end
    end
  end

endmodule
