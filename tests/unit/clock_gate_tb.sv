`timescale 1ns/1ps

// Unit testbench of the clock gate wrapper's model against an ordinary load enable
module clock_gate_tb;

  localparam realtime PERIOD = 7.299ns;
  localparam int CYCLES = 4000;
  localparam int WIDTH = 32;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  longint unsigned cycle = 0;

  always @(posedge clk) cycle++;

  // Launching flop, new data in every cycle
  logic [WIDTH-1:0] launch = '0;

  always_ff @(posedge clk) launch <= launch ^ (WIDTH'($urandom) | WIDTH'(1));

  // Enable and test pin from flops on clk. Glitches while clk is high must not reach the gated
  // clock, because the gate's latch is closed then.
  logic enable_q = 1'b0;
  logic scan_en_q = 1'b0;
  logic enable_glitch = 1'b0;
  logic scan_en_glitch = 1'b0;

  always_ff @(posedge clk) begin
    enable_q  <= $urandom_range(1) == 1;
    scan_en_q <= $urandom_range(3) == 0;
  end

  always @(posedge clk) begin
    #($urandom_range(2500, 500) * 1ps);
    enable_glitch  = $urandom_range(1) == 1;
    scan_en_glitch = $urandom_range(3) == 0;
    #0.5ns;
    enable_glitch  = 1'b0;
    scan_en_glitch = 1'b0;
  end

  // Gated register
  logic gclk;
  logic [WIDTH-1:0] gated = '0;

  clock_gate dut (
    .clk     (clk),
    .enable  (enable_q ^ enable_glitch),
    .scan_en (scan_en_q ^ scan_en_glitch),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) gated <= launch;

  // Reference register with a load enable
  logic [WIDTH-1:0] reference = '0;

  always_ff @(posedge clk) begin
    if (enable_q || scan_en_q) reference <= launch;
  end

  // Cases of each edge
  int loads = 0;
  int scan_loads = 0;
  int holds = 0;

  always @(posedge clk) begin
    if (enable_q) loads++;
    else if (scan_en_q) scan_loads++;
    else holds++;
  end

  // Compare in the low phase, after every load has settled
  int mismatches = 0;

  always @(negedge clk) begin
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%t ERROR cycle %0d: gated register %08h, reference %08h", $realtime, cycle, gated, reference);
    end
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    #1ns;

    $display("%0d cycles: %0d loads by enable, %0d by scan enable alone, %0d holds", cycle, loads, scan_loads, holds);
    $display("FIGURE clock_gate_mismatches %0d", mismatches);
    if (loads == 0 || scan_loads == 0 || holds == 0)
      $display("UNIT FAIL ERROR the random enables left a case out");
    else if (mismatches == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d mismatches", mismatches);
    $finish;
  end

endmodule
