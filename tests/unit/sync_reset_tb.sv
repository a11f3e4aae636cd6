`timescale 1ns/1ps

// Unit testbench of the reset synchronizer: asynchronous assert, release on the second clock edge
module sync_reset_tb;

  localparam realtime PERIOD = 16.667ns;

  logic clk       = 1'b0;
  logic rst_n_in  = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n_out;

  always #(PERIOD / 2) clk = !clk;

  sync_reset dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  int errors = 0;

  function automatic void error(input string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  // Assert between two edges, then release at an offset after an edge and count the edges
  // until the output follows
  task automatic reset_pulse(input realtime offset, input int edges_in_reset);
    int edges = 0;

    @(posedge clk);
    #(PERIOD / 4);
    rst_n_in = 1'b0;
    #0.1ns;
    if (rst_n_out !== 1'b0) error("output not low right after the input fell");
    repeat (edges_in_reset) begin
      @(posedge clk);
      #0.1ns;
      if (rst_n_out !== 1'b0) error("output rose while the input was low");
    end

    @(posedge clk);
    #(offset);
    rst_n_in = 1'b1;
    while (rst_n_out !== 1'b1 && edges < 4) begin
      @(posedge clk);
      #0.1ns;
      edges++;
    end
    if (edges != 2)
      error($sformatf("output rose %0d clock edges after the release, %0.2f ns after an edge, expected 2",
                      edges, offset / 1ns));
    else
      $display("%t release %0.2f ns after an edge: output high on the second edge", $realtime, offset / 1ns);
  endtask

  initial begin
    // From whatever the flops start with, no edge before the first reset
    clk = 1'b0;
    #1ns;
    rst_n_in = 1'b0;
    #0.1ns;
    if (rst_n_out !== 1'b0) error("output not low after the first reset without a clock");

    reset_pulse(0.5ns, 0);
    reset_pulse(PERIOD / 2, 1);
    reset_pulse(PERIOD - 0.5ns, 3);

    // In test mode the input drives the output
    test_mode = 1'b1;
    @(posedge clk);
    #1ns;
    rst_n_in = 1'b0;
    #0.1ns;
    if (rst_n_out !== 1'b0) error("test mode: output not low with the input");
    #1ns;
    rst_n_in = 1'b1;
    #0.1ns;
    if (rst_n_out !== 1'b1) error("test mode: output not high with the input");

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
