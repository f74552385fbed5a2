// Core reset controller
module ppe_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic host_quiet,
  output logic core_rst,
  output logic core_hold
);

  // State bits drive the outputs: RUN 00, HOLD 01, RESET 11
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] HOLD  = 2'b01;
  localparam logic [1:0] RESET = 2'b11;

  logic       rst_n_sampled;
  logic [1:0] state;
  logic [1:0] state_next;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       hold_now;

  ppe_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sampled)
  );

  // Next state; an unused code falls back to HOLD
  always_comb begin
    state_next = HOLD;
    count_next = 2'd0;
    case (state)
      RUN: begin
        if (rst_n_sampled) begin
          state_next = RUN;
        end
      end
      HOLD: begin
        if (host_quiet) begin
          state_next = RESET;
        end
      end
      RESET: begin
        state_next = RESET;
        count_next = count;
        if (count != 2'd3) begin
          count_next = count + 2'd1;
        end
        if (count == 2'd3 && rst_n_sampled) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  // The controller is reset by its own input, so it has no reset term
  always_ff @(posedge clk) begin
    state <= state_next;
    count <= count_next;
  end

  // Bypass the controller in test mode
  ppe_test_mux u_reset_select (
    .test_mode  (test_mode),
    .functional (state[1]),
    .raw        (~rst_n),
    .selected   (core_rst)
  );

  // Hold the host port from the edge at which the synchronised pin is first seen low, one edge
  // before the state enters HOLD, so that no access starts in that cycle and meets the hold
  assign hold_now = state[0] | ~rst_n_sampled;

  ppe_test_mux u_hold_select (
    .test_mode  (test_mode),
    .functional (hold_now),
    .raw        (~rst_n),
    .selected   (core_hold)
  );

endmodule
