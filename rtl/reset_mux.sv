// Test-mode reset bypass as one library multiplexer
module reset_mux (
  input  logic test_mode,
  input  logic rst_n_test,
  input  logic rst_n_func,
  output logic rst_n_out
);

  // A plain select here came back from synthesis with an extra AND-OR term of rst_n and the run
  // flop, through which rst_n reached the registers outside test mode. One kept cell lets case
  // analysis on test_mode cut rst_n off in the functional modes.
  sg13g2_mux2_1 u_cell (
    .X  (rst_n_out),
    .A0 (rst_n_func),
    .A1 (rst_n_test),
    .S  (test_mode)
  );

endmodule
