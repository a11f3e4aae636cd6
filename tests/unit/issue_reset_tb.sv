`timescale 1ns/1ps

// Unit testbench of the issue unit's reset: no pick in reset or before the first clock edge after
// it, whatever the slot inputs and the values the registers start with
module issue_reset_tb;

  import uhc_pkg::*;

  localparam realtime PERIOD = 7.299ns;
  localparam logic [31:0] NEXT_SLOTS = 32'h0000_0100;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b1;
  logic        run   = 1'b0;
  logic [31:0] ready_next = '0;
  logic        pick_valid;
  logic [5:0]  pick_slot;
  logic [31:0] pick_onehot;
  logic        pick_periodic;
  logic        pick_table;
  logic [31:0] release_slots;
  logic [3:0]  perf_hit_latency;
  logic        table_current;
  logic        boundary;
  logic        async_quiet;
  logic        issue_idle;
  logic        txn_valid;
  txn_t        txn;

  issue dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cmd_run          (run),
    .uf_cycle         (15'd100),
    .perf_clear       (1'b0),
    .perf_hit_latency (perf_hit_latency),
    .ready_current    ('0),
    .ready_next       (ready_next),
    .ready_async      ('0),
    .pick_valid       (pick_valid),
    .pick_slot        (pick_slot),
    .pick_onehot      (pick_onehot),
    .pick_periodic    (pick_periodic),
    .pick_table       (pick_table),
    .release_slots    (release_slots),
    .read_endpoint    ('0),
    .read_transfer    ('0),
    .table_current    (table_current),
    .boundary         (boundary),
    .rewalk           (1'b0),
    .async_hold       (1'b0),
    .async_quiet      (async_quiet),
    .issue_idle       (issue_idle),
    .port_usable      (1'b1),
    .txn_valid        (txn_valid),
    .txn_ready        (1'b0),
    .txn              (txn),
    .result_taken     (1'b0)
  );

  int errors = 0;

  function automatic void error(input string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  task automatic expect_no_pick(input string when);
    if (pick_valid !== 1'b0) error($sformatf("pick of slot %0d %s", pick_slot, when));
  endtask

  task automatic clock(input int cycles);
    repeat (cycles) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  endtask

  initial begin
    // Reset with the clock stopped, while the run bit and a slot of the next table ask for a pick
    #1ns;
    run = 1'b1;
    ready_next = NEXT_SLOTS;
    rst_n = 1'b0;
    #1ns;
    expect_no_pick("after a reset without a clock edge");

    // Clock edges in reset
    for (int i = 0; i < 4; i++) begin
      clock(1);
      #1ns;
      expect_no_pick($sformatf("after clock edge %0d in reset", i + 1));
    end

    // Release between edges: the class registers load on the first edge after it
    #1ns;
    rst_n = 1'b1;
    #1ns;
    expect_no_pick("after the release, before a clock edge");
    clock(1);
    #1ns;
    if (pick_valid !== 1'b1 || pick_slot !== 6'd8 || pick_periodic !== 1'b1)
      error($sformatf("first edge after the release: pick %0d slot %0d periodic %0d, expected slot 8 of the next table",
                      pick_valid, pick_slot, pick_periodic));

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
