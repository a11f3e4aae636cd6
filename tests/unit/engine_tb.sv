// Unit testbench of the schedule engine: walker, cache, issue and write-back on the buffer memory
`timescale 1ns / 1ps

module engine_tb;
  import uhc_pkg::*;

  localparam int unsigned QH_SLOTS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = !clk;

  // Operational registers and microframe timer
  logic        cmd_run = 1'b0;
  logic        cmd_async_en = 1'b0;
  logic        cmd_periodic_en = 1'b0;
  logic        doorbell = 1'b0;
  logic [31:5] async_list_addr = '0;
  logic [13:0] frindex;
  logic        uf_start = 1'b0;
  logic [14:0] uf_cycle;
  logic        perf_clear = 1'b0;
  logic [7:0]  irq_threshold = 8'd0;
  logic        port_enabled = 1'b1;

  always_ff @(posedge clk) begin
    uf_start <= 1'b0;
    if (!rst_n) begin
      uf_cycle <= '0;
      frindex <= '0;
    end else if (cmd_run) begin
      if (uf_cycle == 15'(UFRAME_CYCLES - 1)) begin
        uf_cycle <= '0;
        uf_start <= 1'b1;
        frindex <= frindex + 14'd1;
      end else begin
        uf_cycle <= uf_cycle + 15'd1;
      end
    end
  end

  // Host port of the buffer memory, with the snoop of accepted writes
  logic       host_req_valid = 1'b0;
  logic       host_req_ready;
  mem_req_t   host_req;
  logic       host_rsp_valid;
  mem_rsp_t   host_rsp;
  logic       snoop_valid;
  logic [10:0] snoop_addr;

  assign snoop_valid = host_req_valid && host_req_ready && host_req.write;
  assign snoop_addr = host_req.addr;

  // Frame-list port
  logic        fl_req_valid = 1'b0;
  logic        fl_req_ready;
  logic        fl_req_write = 1'b0;
  logic [7:0]  fl_req_addr = '0;
  logic [31:0] fl_req_wdata = '0;
  logic [3:0]  fl_req_wstrb = '0;
  logic        fl_rsp_valid;
  logic [31:0] fl_rsp_rdata;

  // Engine wiring
  logic       walker_req_valid;
  logic       walker_req_ready;
  mem_req_t   walker_req;
  logic       walker_rsp_valid;
  mem_rsp_t   walker_rsp;
  logic       dma_req_valid;
  logic       dma_req_ready;
  mem_req_t   dma_req;
  logic       dma_rsp_valid;
  mem_rsp_t   dma_rsp;
  logic       txn_valid;
  logic       txn_ready = 1'b0;
  txn_t       txn;
  logic       res_valid = 1'b0;
  logic       res_ready;
  result_t    res;
  logic       sched_idle;
  logic       async_active;
  logic       periodic_active;
  logic       sts_usbint;
  logic       sts_usberrint;
  logic       sts_iaa;
  logic       sts_hse;
  logic [31:0] perf_qh_fetches;
  logic [31:0] perf_walk_cycles;
  logic [3:0]  perf_hit_latency;
  mbist_bus_t bist = '0;

  bufmem u_bufmem (
    .clk              (clk),
    .rst_n            (rst_n),
    .walker_req_valid (walker_req_valid),
    .walker_req_ready (walker_req_ready),
    .walker_req       (walker_req),
    .walker_rsp_valid (walker_rsp_valid),
    .walker_rsp       (walker_rsp),
    .dma_req_valid    (dma_req_valid),
    .dma_req_ready    (dma_req_ready),
    .dma_req          (dma_req),
    .dma_rsp_valid    (dma_rsp_valid),
    .dma_rsp          (dma_rsp),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req         (host_req),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp         (host_rsp),
    .bist             (bist),
    .bist_fail        (),
    .scan_en          (1'b0)
  );

  engine_harness #(.QH_SLOTS(QH_SLOTS)) u_engine (.*);

  // The DMA port carries only write-back writes here
  // (the packet DMA's payload traffic is left out)

  // Device side: one transaction at a time, answered after a delay
  txn_t     seen [$];
  int       device_toggle [int];
  int       nyet_left [int];
  int       in_short [int];
  int       answer_delay = 40;
  int       stall_ep [int];
  int       usbint_count = 0;
  int       usberrint_count = 0;

  always_ff @(posedge clk) begin
    if (sts_usbint) usbint_count <= usbint_count + 1;
    if (sts_usberrint) usberrint_count <= usberrint_count + 1;
  end

  function automatic int endpoint_key(txn_t t);
    return {t.dev_addr, t.endpt};
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (txn_valid && !txn_ready) begin
        txn_t t;
        result_t r;
        int key;
        int expected;
        t = txn;
        txn_ready <= 1'b1;
        @(posedge clk);
        txn_ready <= 1'b0;
        seen.push_back(t);
        repeat (answer_delay) @(posedge clk);
        key = endpoint_key(t);
        if (!device_toggle.exists(key)) device_toggle[key] = 0;
        expected = device_toggle[key];
        r = '0;
        r.context_id = t.context_id;
        r.slot = t.slot;
        r.periodic = t.periodic;
        r.data_pid = data_pid_t'(expected);
        if (stall_ep.exists(key)) begin
          r.outcome = RESULT_STALL;
        end else if (t.split && !t.complete_split) begin
          r.outcome = (t.split_type == 2'b01 && t.token == TOKEN_OUT) ? RESULT_ISO : RESULT_ACK;
          r.bytes = t.token == TOKEN_IN ? 11'd0 : t.length;
        end else if (t.split && nyet_left.exists(key) && nyet_left[key] > 0) begin
          nyet_left[key]--;
          r.outcome = RESULT_NYET;
        end else if (t.split_type == 2'b01 && !t.split) begin
          r.outcome = RESULT_ISO;
          r.bytes = t.length;
        end else if (t.token == TOKEN_IN) begin
          r.outcome = RESULT_DATA;
          r.bytes = in_short.exists(key) ? 11'(in_short[key]) : t.length;
          in_short.delete(key);
          device_toggle[key] = 1 - expected;
        end else if (t.token == TOKEN_PING) begin
          r.outcome = RESULT_ACK;
          r.bytes = 0;
        end else begin
          r.outcome = RESULT_ACK;
          r.bytes = t.length;
          if (t.data_pid == data_pid_t'(expected)) device_toggle[key] = 1 - expected;
        end
        // The result moves 1 ns after the edge, as a register's output would. The write-back
        // unit's clock gates latch their enables while the clock is low, so a change at the edge
        // itself reaches its state machine a cycle before its result register.
        #1ns;
        res <= r;
        res_valid <= 1'b1;
        @(posedge clk);
        while (!res_ready) @(posedge clk);
        #1ns;
        res_valid <= 1'b0;
      end
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        @(posedge clk);
        if (u_engine.u_walker.launch || u_engine.u_walker.issue_fire || u_engine.u_walker.retire_fire || walker_rsp_valid
            || u_engine.u_walker.cache_write_valid)
          $display("%0t launch %0d ctx %0d | issue %0d src %0d ctx %0d idx %0d addr %h | rsp %0d | retire %0d blk %0d wr %0d/%0d busy %b%b%b",
            $time / 7.3, u_engine.u_walker.launch, u_engine.u_walker.launch_ctx, u_engine.u_walker.issue_fire,
            u_engine.u_walker.issue_source, u_engine.u_walker.issue_ctx, u_engine.u_walker.issue_index,
            u_engine.u_walker.issue_addr, walker_rsp_valid, u_engine.u_walker.retire_fire,
            1'b0, u_engine.u_walker.cache_write_valid, u_engine.u_walker.cache_write_ready,
            u_engine.u_walker.ctx_busy[0], u_engine.u_walker.ctx_busy[1], u_engine.u_walker.ctx_busy[2]);
      end
    end
  end

  initial begin
    if ($test$plusargs("decisions")) begin
      forever begin
        @(posedge clk);
        for (int c = 0; c < 3; c++) begin
          if (u_engine.u_walker.ctx_busy[c] && u_engine.u_walker.retire_fire && u_engine.u_walker.retire_ctx == 2'(c))
            $display("%0t frindex %0d ctx %0d kind %0d uframe %0d addr %h action %0d item %h slot %0d has %0d",
              $time / 7.3, frindex, c, u_engine.u_walker.ctx_kind[c], u_engine.u_walker.ctx_uframe[c],
              u_engine.u_walker.ctx_addr[c], u_engine.u_walker.ctx_action[c], u_engine.u_walker.ctx_item[c],
              u_engine.u_walker.ctx_slot[c], u_engine.u_walker.ctx_has_slot[c]);
        end
      end
    end
  end

  // Host memory access

  task automatic host_write(input int byte_addr, input logic [63:0] data, input logic [7:0] strobe = 8'hFF);
    host_req <= '{write: 1'b1, addr: 11'(byte_addr >> 3), wdata: data, wstrb: strobe, tag: 4'd0};
    host_req_valid <= 1'b1;
    @(posedge clk);
    while (!host_req_ready) @(posedge clk);
    host_req_valid <= 1'b0;
  endtask

  task automatic host_read(input int byte_addr, output logic [63:0] data);
    host_req <= '{write: 1'b0, addr: 11'(byte_addr >> 3), wdata: 64'd0, wstrb: 8'd0, tag: 4'd1};
    host_req_valid <= 1'b1;
    @(posedge clk);
    while (!host_req_ready) @(posedge clk);
    host_req_valid <= 1'b0;
    while (!host_rsp_valid) @(posedge clk);
    data = host_rsp.rdata;
  endtask

  task automatic write_dwords(input int byte_addr, input logic [31:0] words [], input int count);
    for (int i = 0; i < count; i += 2) begin
      host_write(byte_addr + 4 * i, {(i + 1 < count) ? words[i + 1] : 32'd0, words[i]},
                 (i + 1 < count) ? 8'hFF : 8'h0F);
    end
  endtask

  function automatic logic [31:0] read_dword_of(input logic [63:0] word, input int byte_addr);
    return byte_addr[2] ? word[63:32] : word[31:0];
  endfunction

  task automatic read_dword(input int byte_addr, output logic [31:0] value);
    logic [63:0] word;
    host_read(byte_addr, word);
    value = read_dword_of(word, byte_addr);
  endtask

  task automatic frame_list_write(input int entry, input logic [31:0] value);
    fl_req_valid <= 1'b1;
    fl_req_write <= 1'b1;
    fl_req_addr <= 8'(entry);
    fl_req_wdata <= value;
    fl_req_wstrb <= 4'hF;
    @(posedge clk);
    fl_req_valid <= 1'b0;
    fl_req_write <= 1'b0;
  endtask

  // Descriptors

  // QH: link, characteristics, capabilities, overlay inactive with next = qtd
  task automatic make_qh(input int addr, input int link, input int device, input int speed, input int max_packet,
                         input bit head, input int s_mask, input int c_mask, input int hub, input int port,
                         input int qtd);
    logic [31:0] d [12];
    d[0] = 32'(link) | 32'h2;
    d[1] = 32'(device) | (32'(speed) << 12) | (head ? 32'h8000 : 0) | (32'(max_packet) << 16);
    d[2] = 32'(s_mask) | (32'(c_mask) << 8) | (32'(hub) << 16) | (32'(port) << 23) | (32'h1 << 30);
    d[3] = 32'd0;
    d[4] = (qtd == 0) ? 32'h1 : 32'(qtd);
    d[5] = 32'h1;
    for (int i = 6; i < 12; i++) d[i] = 32'd0;
    write_dwords(addr, d, 12);
  endtask

  // qTD: next terminate, pid 0 OUT, 1 IN, 2 SETUP
  task automatic make_qtd(input int addr, input int next, input int pid, input int bytes, input int buffer,
                          input bit ioc, input int alt = 0);
    logic [31:0] d [8];
    d[0] = (next == 0) ? 32'h1 : 32'(next);
    d[1] = (alt == 0) ? 32'h1 : 32'(alt);
    d[2] = 32'h80 | (32'(pid) << 8) | (32'd3 << 10) | (ioc ? 32'h8000 : 0) | (32'(bytes) << 16);
    d[3] = 32'(buffer);
    for (int i = 1; i < 5; i++) d[3 + i] = 32'((buffer & 32'hF000) + 32'h1000 * i);
    write_dwords(addr, d, 8);
  endtask

  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s", what);
      failures++;
    end
  endtask

  task automatic wait_transactions(input int count, input int limit);
    int waited = 0;
    while (seen.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic start(input bit async_on, input bit periodic_on);
    async_list_addr <= 27'(32'h100 >> 5);
    cmd_async_en <= async_on;
    cmd_periodic_en <= periodic_on;
    cmd_run <= 1'b1;
  endtask

  task automatic reset_all();
    cmd_run <= 1'b0;
    cmd_async_en <= 1'b0;
    cmd_periodic_en <= 1'b0;
    rst_n <= 1'b0;
    async_list_addr <= 27'(32'h100 >> 5);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    seen.delete();
    device_toggle.delete();
    nyet_left.delete();
    in_short.delete();
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h1);
    repeat (5) @(posedge clk);
  endtask

  // Tests

  task automatic test_bulk_out();
    logic [31:0] token;
    reset_all();
    make_qh(32'h100, 32'h100, 3, 2, 512, 1, 0, 0, 0, 0, 32'h200);
    make_qtd(32'h200, 0, 0, 1024, 32'h1000, 1);
    start(1, 0);
    wait_transactions(2, 20000);
    repeat (200) @(posedge clk);
    check(seen.size() == 2, $sformatf("bulk OUT: %0d transactions, expected 2", seen.size()));
    if (seen.size() >= 2) begin
      check(seen[0].token == TOKEN_OUT && seen[0].length == 512 && seen[0].buf_addr == 14'h1000
            && seen[0].data_pid == DATA_0, "bulk OUT: first packet");
      check(seen[1].length == 512 && seen[1].buf_addr == 14'h1200 && seen[1].data_pid == DATA_1,
            "bulk OUT: second packet");
    end
    read_dword(32'h208, token);
    check(token[7] == 1'b0 && token[30:16] == 15'd0, $sformatf("bulk OUT: qTD token %08h", token));
    read_dword(32'h118, token);
    check(token[31] == 1'b0 && token[7] == 1'b0, $sformatf("bulk OUT: overlay token %08h", token));
    $display("bulk_out done, %0d transactions, hit latency %0d", seen.size(), perf_hit_latency);
  endtask

  task automatic test_ring_fetch();
    int count = 32;
    int first_cycles;
    int first_fetches;
    reset_all();
    answer_delay = 4;
    for (int i = 0; i < count; i++) begin
      int addr = 32'h100 + 32'h40 * i;
      int next = 32'h100 + 32'h40 * ((i + 1) % count);
      make_qh(addr, next, 1 + i, 2, 512, i == 0, 0, 0, 0, 0, 32'h1000 + 32'h20 * i);
      make_qtd(32'h1000 + 32'h20 * i, 0, 0, 64, 32'h2000 + 32'h40 * i, 0);
    end
    perf_clear <= 1'b1;
    @(posedge clk);
    perf_clear <= 1'b0;
    start(1, 0);
    while (perf_qh_fetches < count) @(posedge clk);
    repeat (20) @(posedge clk);
    first_cycles = perf_walk_cycles;
    first_fetches = perf_qh_fetches;
    wait_transactions(count, 40000);
    repeat (500) @(posedge clk);
    check(seen.size() == count, $sformatf("ring: %0d transactions, expected %0d", seen.size(), count));
    $display("FIGURE first pass %0d cycles for %0d fetches", first_cycles, first_fetches);
    $display("FIGURE qh_fetch_cycles %0d / %0d = %0.2f", perf_walk_cycles, perf_qh_fetches,
             real'(perf_walk_cycles) / real'(perf_qh_fetches));
    check(perf_qh_fetches >= count && perf_walk_cycles <= 8 * perf_qh_fetches, "ring: fetch cycles above 8");
    for (int i = 0; i < count; i++) begin
      logic [31:0] token;
      read_dword(32'h1000 + 32'h20 * i + 8, token);
      check(token[7] == 1'b0 && token[30:16] == 0, $sformatf("ring: qTD %0d token %08h", i, token));
    end
    answer_delay = 40;
  endtask

  task automatic test_split_interrupt();
    logic [31:0] token;
    int starts = 0;
    int completes = 0;
    reset_all();
    make_qh(32'h300, 1, 9, 0, 8, 0, 8'h01, 8'h1C, 5, 1, 32'h400);
    make_qtd(32'h400, 0, 1, 8, 32'h1800, 1);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h300 | 32'h2);
    nyet_left[{7'd9, 4'd0}] = 1;
    start(0, 1);
    wait_transactions(3, 17125 * 20);
    repeat (200) @(posedge clk);
    foreach (seen[i]) begin
      if (seen[i].split && !seen[i].complete_split) starts++;
      if (seen[i].split && seen[i].complete_split) completes++;
    end
    check(starts == 1 && completes == 2, $sformatf("split interrupt: %0d start-splits, %0d complete-splits", starts, completes));
    read_dword(32'h408, token);
    check(token[7] == 1'b0 && token[30:16] == 0 && token[11:10] == 2'd3, $sformatf("split interrupt: qTD token %08h", token));
    $display("split_interrupt done, %0d transactions", seen.size());
  endtask

  task automatic test_doorbell();
    int reads_after = 0;
    logic [31:0] link;
    reset_all();
    make_qh(32'h100, 32'h140, 1, 2, 512, 1, 0, 0, 0, 0, 0);
    make_qh(32'h140, 32'h180, 2, 2, 512, 0, 0, 0, 0, 0, 0);
    make_qh(32'h180, 32'h100, 3, 2, 512, 0, 0, 0, 0, 0, 0);
    async_list_addr <= 27'(32'h140 >> 5);
    cmd_async_en <= 1'b1;
    cmd_run <= 1'b1;
    repeat (300) @(posedge clk);
    // Remove A: H links to B
    host_write(32'h100, {32'h0000_8000 | 32'h2001, 32'h180 | 32'h2}, 8'h0F);
    doorbell <= 1'b1;
    @(posedge clk);
    doorbell <= 1'b0;
    fork
      begin
        while (!sts_iaa) @(posedge clk);
      end
      begin
        repeat (5000) @(posedge clk);
      end
    join_any
    disable fork;
    check(sts_iaa, "doorbell: no IAA");
    // A's memory is taken back at once
    host_write(32'h140, 64'hFFFF_FFFF_FFFF_FFFF);
    fork
      begin
        forever begin
          @(posedge clk);
          if (walker_req_valid && walker_req_ready && walker_req.addr >= 11'(32'h140 >> 3) && walker_req.addr < 11'(32'h170 >> 3))
            reads_after++;
        end
      end
      begin
        repeat (3000) @(posedge clk);
      end
    join_any
    disable fork;
    check(reads_after == 0, $sformatf("doorbell: %0d reads of the removed QH after IAA", reads_after));
    check(!sts_hse, "doorbell: Host System Error");
    $display("doorbell done");
  endtask

  task automatic test_hse();
    bit seen_hse = 0;
    reset_all();
    make_qh(32'h100, 32'h4000, 1, 2, 512, 1, 0, 0, 0, 0, 0);
    start(1, 0);
    repeat (500) begin
      @(posedge clk);
      if (sts_hse) seen_hse = 1;
    end
    check(seen_hse, "hse: no Host System Error for a link at 0x4000");
    $display("hse done");
  endtask


  task automatic test_pages();
    logic [31:0] token;
    bit order_ok = 1;
    reset_all();
    answer_delay = 10;
    make_qh(32'h100, 32'h100, 3, 2, 512, 1, 0, 0, 0, 0, 32'h200);
    make_qtd(32'h200, 0, 0, 12288, 32'h1000, 1);
    start(1, 0);
    wait_transactions(24, 60000);
    repeat (300) @(posedge clk);
    check(seen.size() == 24, $sformatf("pages: %0d transactions, expected 24", seen.size()));
    foreach (seen[i]) begin
      int address = 32'h1000 + 512 * i;
      if (seen[i].buf_addr != 14'(address) || seen[i].length != 512) order_ok = 0;
      if (seen[i].next_page != 2'(((address >> 12) + 1) & 3) && (address & 32'hFFF) + 512 > 4096) order_ok = 0;
    end
    check(order_ok, "pages: buffer addresses");
    read_dword(32'h208, token);
    check(token[7] == 1'b0 && token[30:16] == 15'd0, $sformatf("pages: qTD token %08h", token));
    answer_delay = 40;
  endtask

  task automatic test_short_in();
    logic [31:0] token;
    logic [31:0] next;
    reset_all();
    make_qh(32'h100, 32'h100, 4, 2, 512, 1, 0, 0, 0, 0, 32'h200);
    make_qtd(32'h200, 32'h220, 1, 1024, 32'h1000, 0, 32'h240);
    make_qtd(32'h220, 0, 1, 64, 32'h1800, 0);
    make_qtd(32'h240, 0, 1, 64, 32'h1C00, 1);
    in_short[{7'd4, 4'd0}] = 100;
    start(1, 0);
    wait_transactions(2, 20000);
    repeat (300) @(posedge clk);
    check(seen.size() == 2, $sformatf("short IN: %0d transactions, expected 2", seen.size()));
    if (seen.size() == 2) begin
      check(seen[1].buf_addr == 14'h1C00, $sformatf("short IN: second transfer at %h, expected the alternate qTD", seen[1].buf_addr));
      check(seen[1].data_pid == DATA_1, "short IN: toggle of the second transfer");
    end
    read_dword(32'h208, token);
    check(token[7] == 1'b0 && token[30:16] == 15'd924, $sformatf("short IN: qTD token %08h", token));
    check(usbint_count >= 1, "short IN: no USBINT");
  endtask

  task automatic test_every_uframe();
    logic [31:0] token;
    bit toggles_ok = 1;
    reset_all();
    make_qh(32'h300, 1, 7, 2, 8, 0, 8'hFF, 8'h00, 0, 0, 32'h400);
    make_qtd(32'h400, 0, 1, 64, 32'h1800, 1);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h300 | 32'h2);
    start(0, 1);
    wait_transactions(8, 17125 * 12);
    repeat (100) @(posedge clk);
    check(seen.size() == 8, $sformatf("every microframe: %0d transactions, expected 8", seen.size()));
    foreach (seen[i]) if (seen[i].data_pid != data_pid_t'(i % 2)) toggles_ok = 0;
    check(toggles_ok, "every microframe: toggles");
    read_dword(32'h408, token);
    check(token[7] == 1'b0 && token[30:16] == 15'd0, $sformatf("every microframe: qTD token %08h", token));
  endtask

  task automatic test_snoop_busy();
    logic [31:0] token;
    reset_all();
    answer_delay = 400;
    make_qh(32'h100, 32'h100, 5, 2, 512, 1, 0, 0, 0, 0, 32'h200);
    make_qtd(32'h200, 0, 1, 1024, 32'h1000, 0);
    start(1, 0);
    wait_transactions(1, 20000);
    repeat (50) @(posedge clk);
    host_write(32'h100, {32'h0000_8000 | (32'd512 << 16) | (32'd2 << 12) | 32'd5, 32'h100 | 32'h2});
    wait_transactions(2, 20000);
    repeat (600) @(posedge clk);
    check(seen.size() == 2, $sformatf("snoop busy: %0d transactions, expected 2", seen.size()));
    if (seen.size() == 2) check(seen[1].data_pid == DATA_1, "snoop busy: second IN does not expect DATA1");
    read_dword(32'h118, token);
    check(token[31] == 1'b0 && token[30:16] == 15'd0, $sformatf("snoop busy: overlay token %08h", token));
    answer_delay = 40;
  endtask

  task automatic test_frame_list_write();
    int served = 0;
    reset_all();
    make_qh(32'h300, 1, 20, 2, 8, 0, 8'h01, 8'h00, 0, 0, 32'h400);
    make_qtd(32'h400, 0, 1, 64, 32'h1800, 0);
    make_qh(32'h340, 1, 21, 2, 8, 0, 8'h01, 8'h00, 0, 0, 32'h440);
    make_qtd(32'h440, 0, 1, 64, 32'h1900, 0);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h300 | 32'h2);
    start(0, 1);
    // Inside microframe 7 of frame 1 the set of frame 2, microframe 0 is prefetched
    while (!(frindex == 14'd15 && uf_cycle == 15'd3000)) @(posedge clk);
    frame_list_write(2, 32'h340 | 32'h2);
    while (frindex != 14'd17) @(posedge clk);
    foreach (seen[i]) begin
      if (seen[i].dev_addr == 7'd21) served++;
      $display("framelist: device %0d", seen[i].dev_addr);
    end
    check(served == 1, $sformatf("frame-list write: the new QH was served %0d times in frame 2", served));
  endtask

  task automatic test_itd();
    logic [31:0] d [16];
    logic [31:0] status;
    reset_all();
    d[0] = 32'h1;
    for (int u = 0; u < 8; u++) d[1 + u] = 32'h8000_0000 | (32'd100 << 16) | (u == 7 ? 32'h8000 : 0) | 32'(u * 128);
    d[9] = 32'h1000 | (32'd2 << 8) | 32'd11;
    d[10] = 32'h2000 | 32'h800 | 32'd512;
    d[11] = 32'h3000 | 32'd1;
    for (int i = 12; i < 16; i++) d[i] = 32'd0;
    write_dwords(32'h500, d, 16);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h500);
    start(0, 1);
    wait_transactions(8, 17125 * 12);
    repeat (100) @(posedge clk);
    foreach (seen[i]) $display("iTD: buffer %h", seen[i].buf_addr);
    check(seen.size() == 8, $sformatf("iTD: %0d transactions, expected 8", seen.size()));
    if (seen.size() > 0) check(seen[0].token == TOKEN_IN && seen[0].split_type == 2'b01 && !seen[0].split
                               && seen[0].dev_addr == 11 && seen[0].endpt == 2, "iTD: transaction fields");
    for (int u = 0; u < 8; u++) begin
      read_dword(32'h504 + 4 * u, status);
      check(status[31] == 1'b0 && status[27:16] == 12'd100, $sformatf("iTD: transaction %0d status %08h", u, status));
    end
  endtask

  task automatic test_sitd();
    logic [31:0] d [8];
    logic [31:0] state;
    int starts = 0;
    reset_all();
    d[0] = 32'h1;
    d[1] = (32'd3 << 24) | (32'd6 << 16) | (32'd1 << 8) | 32'd12;
    d[2] = 32'h01;
    d[3] = 32'h8000_0000 | (32'd50 << 16) | 32'h80;
    d[4] = 32'h1400;
    d[5] = 32'h2000;
    d[6] = 32'h1;
    d[7] = 32'd0;
    write_dwords(32'h600, d, 8);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h600 | 32'h4);
    start(0, 1);
    wait_transactions(1, 17125 * 12);
    repeat (17125 * 9) @(posedge clk);
    foreach (seen[i]) if (seen[i].split && !seen[i].complete_split) starts++;
    check(starts == 1, $sformatf("siTD: %0d start-splits, expected 1", starts));
    if (seen.size() > 0) check(seen[0].token == TOKEN_OUT && seen[0].length == 50 && seen[0].split_type == 2'b01
                               && seen[0].hub_addr == 6 && seen[0].hub_port == 3, "siTD: transaction fields");
    read_dword(32'h60C, state);
    check(state[7] == 1'b0 && state[25:16] == 10'd0, $sformatf("siTD: state %08h", state));
    check(usbint_count >= 1, "siTD: no USBINT");
  endtask

  task automatic test_stall();
    logic [31:0] token;
    reset_all();
    make_qh(32'h100, 32'h100, 8, 2, 512, 1, 0, 0, 0, 0, 32'h200);
    make_qtd(32'h200, 0, 1, 1024, 32'h1000, 0);
    stall_ep[{7'd8, 4'd0}] = 1;
    start(1, 0);
    wait_transactions(1, 20000);
    repeat (2000) @(posedge clk);
    check(seen.size() == 1, $sformatf("stall: %0d transactions, expected 1", seen.size()));
    read_dword(32'h208, token);
    check(token[7] == 1'b0 && token[6] == 1'b1, $sformatf("stall: qTD token %08h", token));
    check(usberrint_count == 1, "stall: USBERRINT");
  endtask

  task automatic test_budget();
    int starts = 0;
    reset_all();
    make_qh(32'h300, 32'h340 | 32'h2, 30, 0, 100, 0, 8'h02, 8'h0C, 5, 1, 32'h400);
    make_qtd(32'h400, 0, 0, 100, 32'h1800, 0);
    make_qh(32'h340, 1, 31, 0, 100, 0, 8'h02, 8'h0C, 5, 2, 32'h440);
    make_qtd(32'h440, 0, 0, 100, 32'h1900, 0);
    for (int i = 0; i < 256; i++) frame_list_write(i, 32'h300 | 32'h2);
    start(0, 1);
    while (frindex != 14'd10) @(posedge clk);
    foreach (seen[i]) if (seen[i].split && !seen[i].complete_split) starts++;
    check(starts == 1, $sformatf("budget: %0d start-splits in one microframe, expected 1", starts));
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "all";
    if (name == "all" || name == "bulk_out") test_bulk_out();
    if (name == "all" || name == "ring") test_ring_fetch();
    if (name == "all" || name == "split") test_split_interrupt();
    if (name == "all" || name == "doorbell") test_doorbell();
    if (name == "all" || name == "hse") test_hse();
    if (name == "all" || name == "pages") test_pages();
    if (name == "all" || name == "short") test_short_in();
    if (name == "all" || name == "every") test_every_uframe();
    if (name == "all" || name == "snoop") test_snoop_busy();
    if (name == "all" || name == "framelist") test_frame_list_write();
    if (name == "all" || name == "itd") test_itd();
    if (name == "all" || name == "sitd") test_sitd();
    if (name == "all" || name == "stall") test_stall();
    if (name == "all" || name == "budget") test_budget();
    if (failures == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d", failures);
    $finish;
  end

endmodule
