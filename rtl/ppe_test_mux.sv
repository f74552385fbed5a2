// Test-mode select
module ppe_test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic raw,
  output logic selected
);

  // Keep one library mux here, so that case analysis on test_mode stops the raw path in timing.
  // Synthesis had merged the select into a complex gate whose raw arc no case analysis blocks.
  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (functional),
    .A1 (raw),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
