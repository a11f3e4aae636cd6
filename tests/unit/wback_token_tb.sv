`timescale 1ns/1ps

// Unit testbench of the write-back unit's finished token and cache reads under random results and
// port timing
module wback_token_tb;

  import uhc_pkg::*;

  localparam realtime PERIOD = 7.299ns;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_run = 1'b1;
  logic [13:0] frindex = '0;
  logic        uf_start = 1'b0;
  logic [14:0] uf_cycle = '0;
  logic        table_current = 1'b0;
  logic [7:0]  irq_threshold = '0;
  logic        res_valid = 1'b0;
  result_t     res = '0;
  logic        mem_req_ready = 1'b0;
  logic        cache_read_ready = 1'b0;
  logic        cache_read_data_valid = 1'b0;
  logic [63:0] cache_read_data0 = '0;
  logic [63:0] cache_read_data1 = '0;
  logic        cache_write_ready = 1'b0;
  logic        page_req_ready = 1'b0;

  logic        sts_usbint;
  logic        sts_usberrint;
  logic        sts_hse;
  logic        res_ready;
  logic        mem_req_valid;
  mem_req_t    mem_req;
  logic        cache_read_valid;
  logic [5:0]  cache_read_slot;
  logic        cache_read_word;
  logic        cache_write_valid;
  logic        cache_write_sram;
  logic [6:0]  cache_write_row;
  logic [63:0] cache_write_data;
  logic [7:0]  cache_write_strobe;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic        done_free;
  logic        done_ready;
  logic        done_complete;
  logic        done_retry;
  logic        page_req_valid;
  logic [5:0]  page_req_slot;
  logic [8:0]  page_req_tag;
  logic [8:0]  page_req_qtd;
  logic        page_req_word2;
  logic        page_req_word3;
  logic        wake;
  logic        result_taken;
  logic        wback_idle;
  logic        wback_async_idle;

  always #(PERIOD / 2) clk = !clk;

  wback dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .cmd_run               (cmd_run),
    .frindex               (frindex),
    .uf_start              (uf_start),
    .uf_cycle              (uf_cycle),
    .table_current         (table_current),
    .irq_threshold         (irq_threshold),
    .sts_usbint            (sts_usbint),
    .sts_usberrint         (sts_usberrint),
    .sts_hse               (sts_hse),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .res                   (res),
    .mem_req_valid         (mem_req_valid),
    .mem_req_ready         (mem_req_ready),
    .mem_req               (mem_req),
    .cache_read_valid      (cache_read_valid),
    .cache_read_ready      (cache_read_ready),
    .cache_read_slot       (cache_read_slot),
    .cache_read_word       (cache_read_word),
    .cache_read_data_valid (cache_read_data_valid),
    .cache_read_data0      (cache_read_data0),
    .cache_read_data1      (cache_read_data1),
    .cache_write_valid     (cache_write_valid),
    .cache_write_ready     (cache_write_ready),
    .cache_write_sram      (cache_write_sram),
    .cache_write_row       (cache_write_row),
    .cache_write_data      (cache_write_data),
    .cache_write_strobe    (cache_write_strobe),
    .done_valid            (done_valid),
    .done_slot             (done_slot),
    .done_free             (done_free),
    .done_ready            (done_ready),
    .done_complete         (done_complete),
    .done_retry            (done_retry),
    .page_req_valid        (page_req_valid),
    .page_req_ready        (page_req_ready),
    .page_req_slot         (page_req_slot),
    .page_req_tag          (page_req_tag),
    .page_req_qtd          (page_req_qtd),
    .page_req_word2        (page_req_word2),
    .page_req_word3        (page_req_word3),
    .wake                  (wake),
    .result_taken          (result_taken),
    .wback_idle            (wback_idle),
    .wback_async_idle      (wback_async_idle)
  );

  int errors = 0;

  function automatic void error(input string message);
    if (errors < 10) $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // Random result, numbered as the unit counts them
  logic [3:0] result_number = '0;

  function automatic result_t random_result();
    result_t result;
    result = $urandom;
    result.context_id[3:0] = result_number;
    result.outcome = outcome_t'($urandom % 10);
    if (chance(50)) result.bytes = 11'($urandom % 8);
    return result;
  endfunction

  // Slot words of a read, with a small byte count in half of them so that qTDs end
  function automatic logic [127:0] slot_words(input logic word);
    logic [63:0] first;
    logic [63:0] second;
    first = {$urandom, $urandom};
    second = {$urandom, $urandom};
    if (!word && chance(50)) second[30:16] = 15'($urandom % 8);
    return {first, second};
  endfunction

  // The cache answers a read three cycles after it takes it, in order. Ready may stay low for
  // any number of cycles, before either read: mostly short runs, as the issue unit's picks make
  // them, and now and then a long one.
  localparam int READ_LATENCY = 3;
  logic [2:0] read_pipe = '0;
  logic [2:0] read_word_pipe = '0;
  logic [5:0] read_slot_pipe [3] = '{default: '0};
  int         ready_low_left = 0;
  int         ready_low_runs = 0;
  int         reads_split = 0;

  // WAIT starts the cycle after the second grant, and ends the cycle after the second word is
  // back: the cache's latency and one. Longer, and a word went missing: the run stops there.
  int         cycle = 0;
  int         wait_cycles = 0;
  logic       stalled = 1'b0;
  logic       first_granted = 1'b0;
  int         grant_gap = 0;
  int         last_word_cycle [2] = '{-1, -1};
  logic [5:0] last_word_slot [2];
  string      last_word_state [2] = '{"none", "none"};

  task automatic check_reads();
    if (dut.state == dut.WAIT) wait_cycles++;
    else wait_cycles = 0;
    if (wait_cycles > READ_LATENCY + 1 && !stalled) begin
      stalled = 1'b1;
      error($sformatf("the unit waits in WAIT for %0d cycles with %0d of 2 words, longer than the cache's %0d-cycle answer and one",
                      wait_cycles, dut.read_received, READ_LATENCY));
      for (int w = 0; w < 2; w++)
        $display("  word %0d of slot %0d returned at cycle %0d in state %s", w, last_word_slot[w],
                 last_word_cycle[w], last_word_state[w]);
      $display("  stopped at cycle %0d in state %s, slot %0d", cycle, dut.state.name(), dut.cache_read_slot);
    end
  endtask

  // finished_q is the token computed for the item in hand, so it may change only on the edge
  // that ends a COMPUTE cycle of a transfer item and must hold through the write states that
  // read it. Otherwise a later movement of the result or slot words it is computed from could
  // reach the qTD token write.
  logic        was_computing = 1'b0;
  logic [31:0] computed_token = '0;
  logic [31:0] held_token = '0;
  logic [31:0] item_token = '0;
  int          transfer_items = 0;
  int          other_items = 0;
  int          token_writes = 0;

  task automatic check_token();
    if (was_computing && dut.finished_q !== computed_token)
      error($sformatf("finished_q %08h after COMPUTE, expected the computed token %08h",
                      dut.finished_q, computed_token));
    if (!was_computing && dut.finished_q !== held_token)
      error($sformatf("finished_q moved from %08h to %08h in state %s, outside COMPUTE of a transfer item",
                      held_token, dut.finished_q, dut.state.name()));
    was_computing = dut.state == dut.COMPUTE && !dut.kind[1];
    computed_token = dut.finished_token;
    held_token = dut.finished_q;
    if (dut.state == dut.COMPUTE) begin
      if (dut.kind[1]) begin
        other_items++;
      end else begin
        transfer_items++;
        item_token = dut.finished_token;
      end
    end
  endtask

  // Accepted requests at the edge just taken, seen from the values driven before it
  logic res_offer_taken = 1'b0;
  logic read_taken = 1'b0;
  logic read_taken_word = 1'b0;
  logic [5:0] read_taken_slot = '0;

  task automatic drive();
    logic [127:0] words;

    // Results: held until the unit takes them
    if (res_offer_taken) begin
      result_number++;
      res_valid = 1'b0;
    end
    if (!res_valid && chance(50)) begin
      res_valid = 1'b1;
      res = random_result();
    end

    // Cache reads
    read_pipe = {read_pipe[1:0], read_taken};
    read_word_pipe = {read_word_pipe[1:0], read_taken_word};
    read_slot_pipe = '{read_taken_slot, read_slot_pipe[0], read_slot_pipe[1]};
    cache_read_data_valid = read_pipe[2];
    words = slot_words(read_word_pipe[2]);
    cache_read_data0 = words[127:64];
    cache_read_data1 = words[63:0];
    if (read_pipe[2]) begin
      last_word_cycle[read_word_pipe[2]] = cycle;
      last_word_slot[read_word_pipe[2]] = read_slot_pipe[2];
      last_word_state[read_word_pipe[2]] = dut.state.name();
    end
    if (ready_low_left == 0 && chance(25)) begin
      ready_low_left = 1 + $urandom % (chance(10) ? 40 : 4);
      ready_low_runs++;
    end
    cache_read_ready = ready_low_left == 0;
    if (ready_low_left > 0) ready_low_left--;

    // Memory, cache writes, walker and frame timing
    mem_req_ready = chance(50);
    cache_write_ready = chance(50);
    page_req_ready = chance(50);
    cmd_run = chance(95);
    uf_start = chance(2);
    frindex = 14'($urandom);
    uf_cycle = 15'($urandom % UFRAME_CYCLES);
    table_current = 1'($urandom);
    irq_threshold = 8'($urandom % 3);
  endtask

  // Handshakes of the values just driven, for the next edge
  task automatic sample_handshakes();
    res_offer_taken = res_valid && res_ready;
    read_taken = cache_read_valid && cache_read_ready;
    read_taken_word = cache_read_word;
    read_taken_slot = cache_read_slot;
    if (read_taken && !cache_read_word) begin
      first_granted = 1'b1;
      grant_gap = 0;
    end else if (first_granted && read_taken) begin
      first_granted = 1'b0;
      if (grant_gap >= 2) reads_split++;
    end else if (first_granted && cache_read_valid) begin
      grant_gap++;
    end
    if (mem_req_valid && mem_req_ready && dut.write_index == 3'd0 && !dut.out_item) begin
      token_writes++;
      if (mem_req.wdata[31:0] !== item_token)
        error($sformatf("qTD token write of %08h, computed %08h", mem_req.wdata[31:0], item_token));
    end
  endtask

  // Reset between edges, also in the middle of an item. The check starts again from the reset
  // value at the first edge after the release.
  task automatic reset(input int cycles);
    rst_n = 1'b0;
    res_valid = 1'b0;
    res_offer_taken = 1'b0;
    read_taken = 1'b0;
    read_pipe = '0;
    first_granted = 1'b0;
    wait_cycles = 0;
    result_number = '0;
    repeat (cycles) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    was_computing = 1'b0;
    held_token = dut.finished_q;
  endtask

  localparam int CYCLES = 1000000;
  int reset_cycle;
  int seed = 0;

  initial begin
    reset_cycle = CYCLES / 2 + $urandom % 1000;
    void'($value$plusargs("verilator+seed+%d", seed));

    reset(3);

    for (cycle = 0; cycle < CYCLES && !stalled; cycle++) begin
      @(posedge clk);
      #1ns;
      check_token();
      check_reads();
      if (cycle == reset_cycle) reset(2);
      drive();
      #1ns;
      sample_handshakes();
    end

    $display("FIGURE reads %0d with two or more cycles between their grants, %0d runs of ready low, seed %0d",
             reads_split, ready_low_runs, seed);
    $display("FIGURE token_writes %0d of %0d transfer items (%0d iTD and siTD) in %0d cycles",
             token_writes, transfer_items, other_items, cycle);
    if (stalled)
      error($sformatf("run stopped at cycle %0d of %0d, seed %0d", cycle, CYCLES, seed));
    else if (reads_split < CYCLES / 1000)
      error($sformatf("too few reads with a gap of two cycles or more: %0d", reads_split));
    else if (transfer_items < CYCLES / 100 || token_writes < transfer_items / 10)
      error($sformatf("too few items for the run: %0d transfer items, %0d token writes", transfer_items, token_writes));
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
