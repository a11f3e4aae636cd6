// qTD cache: slot tags and scheduling state in flops, slot bodies in two SRAMs
//
// Each slot has four body words: endpoint and address words in cache0, transfer and next
// transfer words in cache1, at rows {slot, word}. The issue read has fixed priority on both
// SRAMs, the write-back read comes next, and fill and write-back updates wait in a two-entry
// write buffer per SRAM that drains in the remaining cycles. A read that finds its row in a
// buffer takes the buffered bytes over the SRAM bytes. Host writes are snooped one cycle after
// bufmem accepts them and invalidate the slots they touch.
module qcache #(
  parameter int unsigned QH_SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  // The SRAM wrappers' read and BIST compare registers stay out of the engine reset, which the
  // memory BIST holds through its march
  input  logic                sram_rst_n,

  // Host write snoop and microframe tables
  input  logic                snoop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]         snoop_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                table_current,
  input  logic                boundary,
  input  logic                rewalk,
  output logic                next_set_hit,

  // Walker: look-up, allocation, fill and marks
  input  logic [8:0]          lookup_tag,
  output logic                lookup_hit,
  output logic [5:0]          lookup_slot,
  output logic                alloc_valid,
  output logic [5:0]          alloc_slot,
  input  logic                evict_request,
  input  logic                fill_start,
  input  logic                fill_end,
  input  logic                fill_abort,
  input  logic [5:0]          fill_slot,
  input  logic [8:0]          fill_tag,
  input  logic [1:0]          fill_kind,
  input  logic                fill_ready,
  input  logic                fill_split,
  input  logic                fill_complete,
  input  logic                fill_mark_start,
  input  logic                fill_mark_complete,
  input  logic                fill_table,
  input  logic                mark_valid,
  input  logic [5:0]          mark_slot,
  input  logic [8:0]          mark_tag,
  input  logic                mark_start,
  input  logic                mark_complete,
  input  logic                mark_table,
  output logic                mark_lost,
  input  logic                page_valid,
  input  logic [5:0]          page_slot,
  input  logic [8:0]          page_tag,
  output logic                page_slot_ok,
  input  logic                flush_async,
  input  logic                walker_write_valid,
  output logic                walker_write_ready,
  input  logic                walker_write_sram,
  input  logic [6:0]          walker_write_row,
  input  logic [63:0]         walker_write_data,
  input  logic [7:0]          walker_write_strobe,

  // Issue
  output logic [QH_SLOTS-1:0] ready_current,
  output logic [QH_SLOTS-1:0] ready_next,
  output logic [QH_SLOTS-1:0] ready_async,
  input  logic                pick_valid,
  input  logic [5:0]          pick_slot,
  input  logic [QH_SLOTS-1:0] pick_onehot,
  input  logic                pick_periodic,
  input  logic                pick_table,
  input  logic [QH_SLOTS-1:0] release_slots,
  output logic [63:0]         read_endpoint,
  output logic [63:0]         read_transfer,

  // Write-back
  input  logic                wb_read_valid,
  output logic                wb_read_ready,
  input  logic [5:0]          wb_read_slot,
  input  logic                wb_read_word,
  output logic                wb_read_data_valid,
  output logic [63:0]         wb_read_data0,
  output logic [63:0]         wb_read_data1,
  input  logic                wb_write_valid,
  output logic                wb_write_ready,
  input  logic                wb_write_sram,
  input  logic [6:0]          wb_write_row,
  input  logic [63:0]         wb_write_data,
  input  logic [7:0]          wb_write_strobe,
  input  logic                done_valid,
  input  logic [5:0]          done_slot,
  input  logic                done_free,
  input  logic                done_ready,
  input  logic                done_complete,
  input  logic                done_retry,

  // Memory BIST
  input  uhc_pkg::mbist_bus_t bist,
  output logic [1:0]          bist_fail,
  input  logic                scan_en
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] IDLE = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  localparam logic [1:0] KIND_ASYNC = 2'b00;
  localparam logic [1:0] KIND_ITD = 2'b10;

  // Slot flops
  // Each element of these arrays, and of the write buffer and port arrays below, is loaded on a
  // gated clock of its own, which Verilator reports as several clocks driving one signal.

  /* verilator lint_off MULTIDRIVEN */
  logic [1:0] state [QH_SLOTS];
  logic       stale [QH_SLOTS];
  logic [8:0] tag [QH_SLOTS];
  logic [1:0] kind [QH_SLOTS];
  logic       ready [QH_SLOTS];
  logic       split [QH_SLOTS];
  logic       complete [QH_SLOTS];
  logic [1:0] marked_start [QH_SLOTS];
  logic [1:0] marked_complete [QH_SLOTS];
  /* verilator lint_on MULTIDRIVEN */

  // Snoop, compared one cycle after the write was accepted

  logic       snoop_q;
  logic [8:0] snoop_block;
  logic [QH_SLOTS-1:0] snoop_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_q <= 1'b0;
      snoop_block <= '0;
    end else begin
      snoop_q <= snoop_valid;
      snoop_block <= snoop_addr[10:2];
    end
  end

  // A slot is snooped on the first 32-byte block of its element, which holds every word that
  // software may change while the element is cached
  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      snoop_hit[s] = snoop_q && state[s] != FREE && tag[s] == snoop_block;
    end
  end

  always_comb begin
    next_set_hit = 1'b0;
    for (int s = 0; s < QH_SLOTS; s++) begin
      // A periodic slot that is filling, or busy with a pick that may belong to the next
      // microframe (its mark is gone then), counts as part of the next set
      if (snoop_hit[s] && (marked_start[s][1] || marked_complete[s][1]
                           || ((state[s] == FILL || state[s] == BUSY) && kind[s] != KIND_ASYNC))) begin
        next_set_hit = 1'b1;
      end
    end
  end

  // A mark or a page update only applies to the slot that still holds the element. A mark that
  // finds its slot gone or reused makes the walker walk the set again.
  logic mark_applies;

  always_comb begin
    mark_applies = 1'b0;
    page_slot_ok = 1'b0;
    for (int s = 0; s < QH_SLOTS; s++) begin
      if (mark_slot == 6'(s)) begin
        mark_applies = state[s] != FREE && tag[s] == mark_tag && !snoop_hit[s];
      end
      if (page_slot == 6'(s)) begin
        page_slot_ok = state[s] == IDLE && tag[s] == page_tag && !ready[s] && !snoop_hit[s];
      end
    end
  end

  assign mark_lost = mark_valid && !mark_applies;

  // Look-up and allocation for the walker, registered: the walker launches a cycle after it
  // presents the address, and never in two cycles in a row, so a slot that was free in the
  // previous cycle is still free. iTD slots are never found, since each microframe of an iTD
  // gets a slot of its own.
  function automatic logic [QH_SLOTS-1:0] lowest(input logic [QH_SLOTS-1:0] bits);
    logic [QH_SLOTS-1:0] prefix;
    prefix = bits;
    for (int k = 1; k < QH_SLOTS; k = k * 2) begin
      prefix = prefix | (prefix << k);
    end
    lowest = bits & ~(prefix << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [QH_SLOTS-1:0] onehot);
    encode = '0;
    for (int s = 0; s < QH_SLOTS; s++) begin
      if (onehot[s]) encode = encode | 6'(s);
    end
  endfunction

  logic [QH_SLOTS-1:0] lookup_match;
  logic [QH_SLOTS-1:0] free_slots;
  logic [QH_SLOTS-1:0] alloc_onehot;

  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      lookup_match[s] = state[s] != FREE && kind[s] != KIND_ITD && tag[s] == lookup_tag;
      free_slots[s] = state[s] == FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_slot <= '0;
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
      alloc_onehot <= '0;
    end else begin
      lookup_hit <= |lookup_match;
      lookup_slot <= encode(lowest(lookup_match));
      alloc_valid <= |free_slots;
      alloc_slot <= encode(lowest(free_slots));
      alloc_onehot <= lowest(free_slots);
    end
  end

  // An eviction takes the lowest idle asynchronous slot that is not picked in the same cycle
  logic [QH_SLOTS-1:0] evictable;
  logic [QH_SLOTS-1:0] evict_one;

  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      evictable[s] = state[s] == IDLE && kind[s] == KIND_ASYNC && !pick_onehot[s];
    end
    evict_one = lowest(evictable);
  end

  // Issue eligibility

  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      logic can_go;
      logic start_state;
      can_go = state[s] == IDLE && ready[s];
      start_state = !(split[s] && complete[s]);
      ready_async[s] = can_go && kind[s] == KIND_ASYNC;
      ready_current[s] = can_go && kind[s] != KIND_ASYNC
                         && ((marked_start[s][0] && start_state) || (marked_complete[s][0] && !start_state));
      // A slot still marked for the current microframe is not picked for the next one, even
      // while the current queue is full, so that its current transaction goes first
      ready_next[s] = can_go && kind[s] != KIND_ASYNC && !marked_start[s][0] && !marked_complete[s][0]
                      && ((marked_start[s][1] && start_state) || (marked_complete[s][1] && !start_state));
    end
  end

  // Slot state

  logic [1:0] new_state [QH_SLOTS];
  logic       new_stale [QH_SLOTS];
  logic       new_ready [QH_SLOTS];
  logic       new_split [QH_SLOTS];
  logic       new_complete [QH_SLOTS];
  logic [1:0] new_marked_start [QH_SLOTS];
  logic [1:0] new_marked_complete [QH_SLOTS];

  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      new_state[s] = state[s];
      new_stale[s] = stale[s];
      new_ready[s] = ready[s];
      new_split[s] = split[s];
      new_complete[s] = complete[s];

      // Fill
      if (fill_start && alloc_onehot[s]) begin
        new_state[s] = FILL;
        new_stale[s] = 1'b0;
        new_ready[s] = 1'b0;
      end
      if (fill_abort && fill_slot == 6'(s)) begin
        new_state[s] = FREE;
        new_stale[s] = 1'b0;
      end
      if (fill_end && fill_slot == 6'(s)) begin
        if (stale[s] || snoop_hit[s]) begin
          new_state[s] = FREE;
          new_stale[s] = 1'b0;
        end else begin
          new_state[s] = IDLE;
          new_ready[s] = fill_ready;
          new_split[s] = fill_split;
          new_complete[s] = fill_complete;
        end
      end

      // Page numbers arrived
      if (page_valid && page_slot == 6'(s) && page_slot_ok) begin
        new_ready[s] = 1'b1;
      end

      // Pick, release and write-back
      if (pick_onehot[s]) begin
        new_state[s] = BUSY;
      end
      if (release_slots[s] && state[s] == BUSY) begin
        new_state[s] = stale[s] ? FREE : IDLE;
        new_stale[s] = 1'b0;
      end
      if (done_valid && done_slot == 6'(s)) begin
        if (stale[s] || done_free) begin
          new_state[s] = FREE;
          new_stale[s] = 1'b0;
        end else begin
          new_state[s] = IDLE;
        end
        new_ready[s] = done_ready;
        new_complete[s] = done_complete;
      end

      // Snoop: an idle slot goes at once, a busy or filling one keeps its tag
      if (snoop_hit[s]) begin
        if (state[s] == IDLE && !pick_onehot[s]) begin
          new_state[s] = FREE;
        end else begin
          new_stale[s] = 1'b1;
        end
      end
      if (snoop_hit[s] && done_valid && done_slot == 6'(s)) begin
        new_state[s] = FREE;
        new_stale[s] = 1'b0;
      end
      if (snoop_hit[s] && release_slots[s] && state[s] == BUSY) begin
        new_state[s] = FREE;
        new_stale[s] = 1'b0;
      end

      // Doorbell flush and eviction
      if (flush_async && state[s] == IDLE && kind[s] == KIND_ASYNC && !pick_onehot[s]) begin
        new_state[s] = FREE;
      end
      if (evict_request && evict_one[s]) begin
        new_state[s] = FREE;
      end
    end
  end

  // Marks, kept as current [0] and next [1] and shifted at the boundary, so that eligibility
  // needs no table pointer. A mark that arrives with the boundary for the next microframe
  // is shifted with the others.
  always_comb begin
    for (int s = 0; s < QH_SLOTS; s++) begin
      logic [1:0] starts;
      logic [1:0] completes;
      starts = marked_start[s];
      completes = marked_complete[s];
      if (fill_start && alloc_onehot[s]) begin
        starts = '0;
        completes = '0;
      end
      if (fill_end && fill_slot == 6'(s) && !stale[s] && !snoop_hit[s]) begin
        starts[fill_table != table_current] = fill_mark_start;
        completes[fill_table != table_current] = fill_mark_complete;
      end
      if (mark_valid && mark_slot == 6'(s) && mark_applies) begin
        if (mark_start) starts[mark_table != table_current] = 1'b1;
        if (mark_complete) completes[mark_table != table_current] = 1'b1;
      end
      // A complete-split repeated after no answer goes again in the current microframe
      if (done_valid && done_slot == 6'(s) && done_retry) begin
        completes[0] = 1'b1;
      end
      if (pick_onehot[s] && pick_periodic) begin
        starts[pick_table != table_current] = 1'b0;
        completes[pick_table != table_current] = 1'b0;
      end
      if (rewalk) begin
        starts[1] = 1'b0;
        completes[1] = 1'b0;
      end
      if (boundary) begin
        starts = {1'b0, starts[1]};
        completes = {1'b0, completes[1]};
      end
      new_marked_start[s] = starts;
      new_marked_complete[s] = completes;
    end
  end

  generate
    for (genvar s = 0; s < QH_SLOTS; s++) begin : g_slot
      // Tag and kind
      logic tag_load;
      logic tag_clk;

      assign tag_load = fill_start && alloc_onehot[s];

      clock_gate u_tag_clock_gate (
        .clk     (clk),
        .enable  (tag_load),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always_ff @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
          tag[s] <= '0;
          kind[s] <= '0;
        end else begin
          tag[s] <= fill_tag;
          kind[s] <= fill_kind;
        end
      end

      // State and marks
      // We leave out the checks that only narrow a write (page and mark ownership, the busy
      // state of a release, the pick and the eviction order), so that the enable stays short.
      // The pick term itself still arrives late from the picker.
      logic state_load;
      logic state_clk;

      assign state_load = tag_load
                          || ((fill_end || fill_abort) && fill_slot == 6'(s))
                          || (page_valid && page_slot == 6'(s))
                          || (mark_valid && mark_slot == 6'(s))
                          || pick_onehot[s]
                          || release_slots[s]
                          || (done_valid && done_slot == 6'(s))
                          || snoop_hit[s]
                          || ((flush_async || evict_request) && state[s] == IDLE && kind[s] == KIND_ASYNC)
                          || rewalk
                          || boundary;

      clock_gate u_state_clock_gate (
        .clk     (clk),
        .enable  (state_load),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          state[s] <= FREE;
          stale[s] <= 1'b0;
          ready[s] <= 1'b0;
          split[s] <= 1'b0;
          complete[s] <= 1'b0;
          marked_start[s] <= '0;
          marked_complete[s] <= '0;
        end else begin
          state[s] <= new_state[s];
          stale[s] <= new_stale[s];
          ready[s] <= new_ready[s];
          split[s] <= new_split[s];
          complete[s] <= new_complete[s];
          marked_start[s] <= new_marked_start[s];
          marked_complete[s] <= new_marked_complete[s];
        end
      end
    end
  endgenerate

  // Write buffers and SRAM ports

  typedef struct packed {
    logic       valid;
    logic [7:0] row;
    logic [63:0] data;
    logic [7:0] strobe;
  } buffer_entry_t;

  /* verilator lint_off MULTIDRIVEN */
  buffer_entry_t buffer [2][2];
  /* verilator lint_on MULTIDRIVEN */

  logic        read1_valid;
  logic        read1_wb;
  logic [7:0]  read1_row;

  logic       read_issue;
  logic       read_wb;
  logic [7:0] read_row;
  logic       port_en_q [2];
  logic       port_we_q [2];
  logic [7:0] port_addr_q [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] port_wdata_q [2];
  logic [63:0] port_wmask_q [2];
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] sram_rdata [2];
  logic [1:0] drain_entry [2];
  logic       drain [2];

  assign read_issue = pick_valid;
  assign read_wb = !pick_valid && wb_read_valid;
  assign wb_read_ready = read_wb;
  assign read_row = read_issue ? {1'b0, pick_slot, 1'b0} : {1'b0, wb_read_slot, wb_read_word};

  // Inserts: write-back first, then the walker. A row already in the buffer is merged into
  // its entry, except while that entry drains, so that no merged byte is lost.
  logic       wb_to [2];
  logic       walker_to [2];
  logic       wb_accept [2];
  logic       walker_accept [2];

  function automatic logic [63:0] strobe_mask(input logic [7:0] strobe);
    for (int b = 0; b < 8; b++) begin
      strobe_mask[b*8 +: 8] = {8{strobe[b]}};
    end
  endfunction

  function automatic logic can_insert(input buffer_entry_t entries [2], input logic [7:0] row,
                                      input logic draining, input logic [1:0] drained);
    logic match_found;
    logic free_found;
    match_found = 1'b0;
    free_found = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (entries[e].valid && entries[e].row == row) begin
        match_found = 1'b1;
        if (!(draining && drained[e])) free_found = 1'b1;
      end
    end
    if (!match_found) begin
      for (int e = 0; e < 2; e++) begin
        if (!entries[e].valid) free_found = 1'b1;
      end
    end
    can_insert = free_found;
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      drain[m] = !read_issue && !read_wb && !read1_valid && (buffer[m][0].valid || buffer[m][1].valid);
      drain_entry[m] = buffer[m][0].valid ? 2'b01 : 2'b10;
      wb_to[m] = wb_write_valid && wb_write_sram == 1'(m);
      walker_to[m] = walker_write_valid && walker_write_sram == 1'(m);
      wb_accept[m] = wb_to[m] && can_insert(buffer[m], {1'b0, wb_write_row}, drain[m], drain_entry[m]);
      walker_accept[m] = walker_to[m] && !wb_to[m]
                         && can_insert(buffer[m], {1'b0, walker_write_row}, drain[m], drain_entry[m]);
    end
  end

  assign wb_write_ready = wb_accept[wb_write_sram];
  assign walker_write_ready = walker_accept[walker_write_sram];

  // Port for the next cycle: read, or drain one entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        port_en_q[m] <= 1'b0;
        port_we_q[m] <= 1'b0;
        port_addr_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        port_en_q[m] <= read_issue || read_wb || drain[m];
        port_we_q[m] <= drain[m];
        if (read_issue || read_wb) begin
          port_addr_q[m] <= read_row;
        end else if (drain[m]) begin
          port_addr_q[m] <= drain_entry[m][0] ? buffer[m][0].row : buffer[m][1].row;
        end
      end
    end
  end

  buffer_entry_t new_buffer [2][2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic       insert;
      logic [7:0] row;
      logic [63:0] data;
      logic [7:0] strobe;
      logic       merged;

      for (int e = 0; e < 2; e++) begin
        new_buffer[m][e] = buffer[m][e];
      end
      if (drain[m]) begin
        if (drain_entry[m][0]) begin
          new_buffer[m][0].valid = 1'b0;
        end else begin
          new_buffer[m][1].valid = 1'b0;
        end
      end

      insert = wb_accept[m] || walker_accept[m];
      row = wb_accept[m] ? {1'b0, wb_write_row} : {1'b0, walker_write_row};
      data = wb_accept[m] ? wb_write_data : walker_write_data;
      strobe = wb_accept[m] ? wb_write_strobe : walker_write_strobe;
      merged = 1'b0;
      if (insert) begin
        for (int e = 0; e < 2; e++) begin
          if (buffer[m][e].valid && buffer[m][e].row == row) begin
            merged = 1'b1;
            for (int b = 0; b < 8; b++) begin
              if (strobe[b]) new_buffer[m][e].data[b*8 +: 8] = data[b*8 +: 8];
            end
            new_buffer[m][e].strobe = buffer[m][e].strobe | strobe;
          end
        end
        if (!merged) begin
          if (!buffer[m][0].valid) begin
            new_buffer[m][0] = '{valid: 1'b1, row: row, data: data, strobe: strobe};
          end else begin
            new_buffer[m][1] = '{valid: 1'b1, row: row, data: data, strobe: strobe};
          end
        end
      end
    end
  end

  generate
    for (genvar m = 0; m < 2; m++) begin : g_sram
      for (genvar e = 0; e < 2; e++) begin : g_entry
        // Write buffer entry
        // Any write offered to this SRAM opens both entries, without waiting for the accept,
        // which depends on the issue pick.
        logic buffer_load;
        logic buffer_clk;

        assign buffer_load = buffer[m][e].valid || wb_to[m] || walker_to[m];

        clock_gate u_buffer_clock_gate (
          .clk     (clk),
          .enable  (buffer_load),
          .scan_en (scan_en),
          .gclk    (buffer_clk)
        );

        always_ff @(posedge buffer_clk or negedge rst_n) begin
          if (!rst_n) begin
            buffer[m][e] <= '0;
          end else begin
            buffer[m][e] <= new_buffer[m][e];
          end
        end
      end

      // Drain data and mask
      logic port_data_load;
      logic port_data_clk;

      assign port_data_load = drain[m];

      clock_gate u_port_data_clock_gate (
        .clk     (clk),
        .enable  (port_data_load),
        .scan_en (scan_en),
        .gclk    (port_data_clk)
      );

      always_ff @(posedge port_data_clk or negedge rst_n) begin
        if (!rst_n) begin
          port_wdata_q[m] <= '0;
          port_wmask_q[m] <= '0;
        end else begin
          port_wdata_q[m] <= drain_entry[m][0] ? buffer[m][0].data : buffer[m][1].data;
          port_wmask_q[m] <= strobe_mask(drain_entry[m][0] ? buffer[m][0].strobe : buffer[m][1].strobe);
        end
      end
    end
  endgenerate

  // Read stages: 1 is the macro cycle, 2 searches the buffers, 3 merges. No entry drains in
  // stage 1 of a read, so the buffers in stage 2 still hold every byte that the read missed.
  logic        read2_valid;
  logic        read2_wb;
  logic [7:0]  read2_row;
  logic        read3_wb_valid;
  logic        bypass_hit [2];
  logic [63:0] bypass_data [2];
  logic [7:0]  bypass_strobe [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [63:0] bypass3_data [2];
  logic [7:0]  bypass3_strobe [2];
  /* verilator lint_on MULTIDRIVEN */
  logic [63:0] merged_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_wb <= 1'b0;
      read1_row <= '0;
      read2_valid <= 1'b0;
      read2_wb <= 1'b0;
      read2_row <= '0;
      read3_wb_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue || read_wb;
      read1_wb <= read_wb;
      read1_row <= read_row;
      read2_valid <= read1_valid;
      read2_wb <= read1_valid && read1_wb;
      read2_row <= read1_row;
      read3_wb_valid <= read2_wb;
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bypass_hit[m] = 1'b0;
      bypass_data[m] = '0;
      bypass_strobe[m] = '0;
      for (int e = 0; e < 2; e++) begin
        if (buffer[m][e].valid && buffer[m][e].row == read2_row) begin
          bypass_hit[m] = 1'b1;
          bypass_data[m] = buffer[m][e].data;
          bypass_strobe[m] = buffer[m][e].strobe;
        end
      end
      merged_data[m] = (sram_rdata[m] & ~strobe_mask(bypass3_strobe[m])) | (bypass3_data[m] & strobe_mask(bypass3_strobe[m]));
    end
  end

  generate
    for (genvar m = 0; m < 2; m++) begin : g_bypass
      // Stage 3 bypass
      // Without a hit both registers load zero, so they need a clock only on a hit and
      // while they still hold something.
      logic bypass_load;
      logic bypass_clk;

      assign bypass_load = bypass_hit[m] || (|bypass3_data[m]) || (|bypass3_strobe[m]);

      clock_gate u_bypass_clock_gate (
        .clk     (clk),
        .enable  (bypass_load),
        .scan_en (scan_en),
        .gclk    (bypass_clk)
      );

      always_ff @(posedge bypass_clk or negedge rst_n) begin
        if (!rst_n) begin
          bypass3_data[m] <= '0;
          bypass3_strobe[m] <= '0;
        end else begin
          bypass3_data[m] <= bypass_data[m];
          bypass3_strobe[m] <= read2_valid ? bypass_strobe[m] : 8'd0;
        end
      end
    end
  endgenerate

  assign read_endpoint = merged_data[0];
  assign read_transfer = merged_data[1];
  assign wb_read_data_valid = read3_wb_valid;
  assign wb_read_data0 = merged_data[0];
  assign wb_read_data1 = merged_data[1];

  // Cache SRAMs

  generate
    for (genvar m = 0; m < 2; m++) begin : u_cache
      sram_1p_256x64 u_sram (
        .clk       (clk),
        .rst_n     (sram_rst_n),
        .en        (port_en_q[m]),
        .we        (port_we_q[m]),
        .addr      (port_addr_q[m]),
        .wdata     (port_wdata_q[m]),
        .wmask     (port_wmask_q[m]),
        .rdata     (sram_rdata[m]),
        .bist      (bist),
        .bist_fail (bist_fail[m]),
        .scan_en   (scan_en)
      );
    end
  endgenerate

endmodule
