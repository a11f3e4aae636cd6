// Reset synchronizer: asynchronous assert, release after two clock edges
module sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) stages <= 2'b00;
    else           stages <= {stages[0], 1'b1};
  end

  // The tester drives the reset directly in scan modes
  reset_mux u_bypass (
    .test_mode  (test_mode),
    .rst_n_test (rst_n_in),
    .rst_n_func (stages[1]),
    .rst_n_out  (rst_n_out)
  );

endmodule
