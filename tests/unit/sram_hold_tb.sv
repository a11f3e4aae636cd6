`timescale 1ns/1ps

// Unit testbench of the 256 x 64 SRAM wrapper's read data register and its clock gate
module sram_hold_tb;

  import uhc_pkg::*;

  localparam realtime PERIOD = 7.299ns;

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        en      = 1'b0;
  logic        we      = 1'b0;
  logic [7:0]  addr    = 8'd0;
  logic [63:0] wdata   = 64'd0;
  logic        scan_en = 1'b0;
  logic [63:0] rdata;
  logic        bist_fail;

  always #(PERIOD / 2) clk = !clk;

  sram_1p_256x64 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (en),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     ({64{1'b1}}),
    .rdata     (rdata),
    .bist      ('0),
    .bist_fail (bist_fail),
    .scan_en   (scan_en)
  );

  int errors = 0;

  function automatic void error(input string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  // Edges of the read data clock, which only a read may open in functional mode
  int read_clocks = 0;

  always @(posedge dut.rdata_clk) read_clocks++;

  // One access a cycle, driven 1 ns after the edge as if from flops
  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [63:0] data);
    @(posedge clk);
    #1ns;
    en    = enable;
    we    = write;
    addr  = address;
    wdata = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) access(1'b0, 1'b0, 8'd0, 64'd0);
  endtask

  task automatic expect_rdata(input logic [63:0] expected, input string what);
    if (rdata !== expected) error($sformatf("%s: rdata %016h, expected %016h", what, rdata, expected));
  endtask

  task automatic expect_clocks(input int expected, input string what);
    if (read_clocks != expected)
      error($sformatf("%s: %0d read data clock edges, expected %0d", what, read_clocks, expected));
  endtask

  logic [63:0] words [4];

  initial begin
    foreach (words[i]) words[i] = {$urandom, $urandom};

    repeat (3) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    idle(2);

    // Writes never load rdata
    read_clocks = 0;
    for (int i = 0; i < 4; i++) access(1'b1, 1'b1, 8'(16 + i), words[i]);
    idle(3);
    expect_clocks(0, "four writes");

    // A read loads rdata once, two cycles after its request
    read_clocks = 0;
    access(1'b1, 1'b0, 8'd17, 64'd0);
    idle(3);
    expect_rdata(words[1], "read of word 17");
    expect_clocks(1, "one read");

    // rdata holds the read through a write, whose data the macro shows on its output, and idle
    // cycles
    read_clocks = 0;
    access(1'b1, 1'b1, 8'd18, ~words[2]);
    idle(4);
    expect_rdata(words[1], "after a write to word 18");
    expect_clocks(0, "a write and four idle cycles after a read");

    // Back-to-back reads
    read_clocks = 0;
    access(1'b1, 1'b0, 8'd16, 64'd0);
    access(1'b1, 1'b0, 8'd18, 64'd0);
    idle(3);
    expect_rdata(~words[2], "second of two reads");
    expect_clocks(2, "two reads");

    // The test pin opens the gate in every cycle
    read_clocks = 0;
    scan_en = 1'b1;
    idle(8);
    scan_en = 1'b0;
    if (read_clocks < 7) error($sformatf("scan enable: %0d read data clock edges in 8 cycles", read_clocks));
    idle(2);
    read_clocks = 0;
    idle(6);
    expect_clocks(0, "idle cycles after scan enable falls");

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
