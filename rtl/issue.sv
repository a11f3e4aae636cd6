// Issue unit: slot picker, token builder, translator budgets and the issue queues
//
// We pick one ready slot a cycle, read its endpoint and transfer words from the cache and build
// the transaction, which reaches its queue five cycles after the pick. Periodic picks carry the
// parity of the microframe they belong to. Start-splits are charged against the budget of their
// translator in that microframe's table in one read-modify-write. At the boundary the tables swap
// by a pointer bit, and what the old microframe left unstarted is dropped with its budget.
module issue #(
  parameter int unsigned QH_SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cmd_run,
  input  logic [14:0]         uf_cycle,
  input  logic                perf_clear,
  output logic [3:0]          perf_hit_latency,

  // Slot state from the cache
  input  logic [QH_SLOTS-1:0] ready_current,
  input  logic [QH_SLOTS-1:0] ready_next,
  input  logic [QH_SLOTS-1:0] ready_async,

  // Pick, release and cache read
  output logic                pick_valid,
  output logic [5:0]          pick_slot,
  output logic [QH_SLOTS-1:0] pick_onehot,
  output logic                pick_periodic,
  output logic                pick_table,
  output logic [QH_SLOTS-1:0] release_slots,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         read_endpoint,
  input  logic [63:0]         read_transfer,
  /* verilator lint_on UNUSEDSIGNAL */

  // Microframe tables
  output logic                table_current,
  output logic                boundary,
  input  logic                rewalk,
  input  logic                async_hold,
  output logic                async_quiet,
  output logic                issue_idle,

  // Packet DMA, while the root port can carry transactions
  input  logic                port_usable,
  output logic                txn_valid,
  input  logic                txn_ready,
  output uhc_pkg::txn_t       txn,
  input  logic                result_taken
);

  import uhc_pkg::*;

  localparam int unsigned TRANSLATORS = 8;
  localparam logic [7:0] FULL_BUDGET = 8'd188;
  localparam int unsigned SLOT_BITS = 6;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic                 periodic;
    logic                 parity;
    logic [2:0]           age;
  } stage_t;

  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic                 periodic;
    logic                 parity;
    logic [2:0]           age;
    logic                 charge;
    logic [2:0]           translator;
    logic [7:0]           debit;
    logic [7:0]           seen;
    txn_t                 txn;
  } debit_stage_t;

  // Microframe pointer

  logic last_cycle;
  logic table_q;
  logic next_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_cycle <= 1'b0;
    end else begin
      last_cycle <= cmd_run && (uf_cycle == 15'(UFRAME_CYCLES - 2));
    end
  end

  assign boundary = last_cycle;
  assign table_current = table_q;
  assign next_table = !table_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_q <= 1'b0;
    end else if (boundary) begin
      table_q <= !table_q;
    end
  end

  // Entries of a table are dropped at its boundary, on a re-walk of the next
  // microframe, and all of them when the schedule stops. An asynchronous entry is also dropped
  // while the port can't carry it, since it would otherwise wait for the port and keep the
  // walker from ever stopping the ring or answering the doorbell.
  function automatic logic dropped(input logic valid, input logic periodic, input logic parity);
    dropped = valid && (!cmd_run || (!periodic && !port_usable)
                        || (periodic && ((boundary && parity == table_q) || (rewalk && parity == next_table))));
  endfunction

  // Pipeline registers

  stage_t       stage1;
  stage_t       stage2;
  stage_t       stage3;
  debit_stage_t stage4;

  // Queues: two periodic entries for each parity, one asynchronous entry

  localparam int unsigned PERIODIC_DEPTH = 2;

  // Each periodic entry is loaded on a gated clock of its own, which Verilator reports as
  // several clocks driving one signal
  /* verilator lint_off MULTIDRIVEN */
  txn_t                 periodic_entry [2][PERIODIC_DEPTH];
  logic [12:0]          periodic_need [2][PERIODIC_DEPTH];
  logic [SLOT_BITS-1:0] periodic_entry_slot [2][PERIODIC_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [12:0]          async_need;
  logic [1:0]           periodic_count [2];
  txn_t                 async_entry;
  logic [SLOT_BITS-1:0] async_entry_slot;
  logic                 async_full;

  // Room reserved at pick time, counted in registers: a pick reserves an entry of its queue,
  // which is given back when the bus takes it, when its split does not fit, or when its table
  // is dropped
  logic [1:0] reserved [2];
  logic       reserved_async;
  logic       room_current;
  logic       room_next;
  logic       room_async;

  assign room_current = reserved[table_q] < 2'(PERIODIC_DEPTH);
  assign room_next = reserved[next_table] < 2'(PERIODIC_DEPTH);
  assign room_async = !reserved_async;

  // Picker: current periodic, next periodic, then asynchronous round robin. The class is
  // chosen from OR trees, the slot is the lowest set bit of the chosen vector, found with a
  // log-depth prefix, and the cache takes the one-hot pick without a decoder.

  logic [QH_SLOTS-1:0] async_later;
  logic [QH_SLOTS-1:0] async_ready_gated;
  logic [QH_SLOTS-1:0] async_ready_later;
  logic [QH_SLOTS-1:0] chosen;
  logic [QH_SLOTS-1:0] chosen_below;
  logic [QH_SLOTS-1:0] pick_prefix;
  logic                take_current;
  logic                take_next;
  logic                take_async_later;
  logic                take_async;

  assign async_ready_gated = (async_hold || !port_usable) ? '0 : ready_async;
  assign async_ready_later = async_ready_gated & async_later;

  // The class is chosen from last cycle's OR of each vector, to keep the OR trees off the pick
  // path. A class that emptied meanwhile gives no pick for one cycle.
  logic any_current;
  logic any_next;
  logic any_async_later;
  logic any_async;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_current <= 1'b0;
      any_next <= 1'b0;
      any_async_later <= 1'b0;
      any_async <= 1'b0;
    end else begin
      any_current <= |(ready_current);
      any_next <= |(ready_next);
      any_async_later <= |(async_ready_later);
      any_async <= |(async_ready_gated);
    end
  end

  assign take_current = cmd_run && room_current && !boundary && any_current;
  assign take_next = cmd_run && room_next && !rewalk && any_next;
  assign take_async_later = cmd_run && room_async && any_async_later;
  assign take_async = cmd_run && room_async && any_async;

  always_comb begin
    if (take_current) chosen = ready_current;
    else if (take_next) chosen = ready_next;
    else if (take_async_later) chosen = async_ready_later;
    else if (take_async) chosen = async_ready_gated;
    else chosen = '0;
  end

  // pick_prefix[s] is set when any chosen bit at or below s is set
  always_comb begin
    pick_prefix = chosen;
    for (int k = 1; k < QH_SLOTS; k = k * 2) begin
      pick_prefix = pick_prefix | (pick_prefix << k);
    end
    chosen_below = pick_prefix << 1;
    pick_onehot = chosen & ~chosen_below;
  end

  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < QH_SLOTS; s++) begin
      if (pick_onehot[s]) pick_slot = pick_slot | SLOT_BITS'(s);
    end
  end

  assign pick_valid = |chosen;
  assign pick_periodic = take_current || take_next;
  assign pick_table = take_current ? table_q : (take_next ? next_table : table_q);

  // Round robin: the slots above the last asynchronous pick go first
  logic async_later_load;
  logic async_later_clk;

  assign async_later_load = pick_valid && !pick_periodic;

  clock_gate u_async_later_clock_gate (
    .clk     (clk),
    .enable  (async_later_load),
    .scan_en (scan_en),
    .gclk    (async_later_clk)
  );

  always_ff @(posedge async_later_clk or negedge rst_n) begin
    if (!rst_n) begin
      async_later <= '1;
    end else begin
      async_later <= pick_prefix & ~pick_onehot;
    end
  end

  // Stages 1 to 3: cache read in flight

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1.valid <= pick_valid;
      stage1.slot <= pick_slot;
      stage1.periodic <= pick_periodic;
      stage1.parity <= pick_table;
      stage1.age <= 3'd1;
      stage2 <= stage1;
      stage2.valid <= stage1.valid && !dropped(1'b1, stage1.periodic, stage1.parity);
      stage2.age <= stage1.age + 3'd1;
      stage3 <= stage2;
      stage3.valid <= stage2.valid && !dropped(1'b1, stage2.periodic, stage2.parity);
      stage3.age <= stage2.age + 3'd1;
    end
  end

  // Stage 3: token build from the cache words, budget read

  logic [6:0]  ep_device;
  logic [3:0]  ep_number;
  logic [10:0] ep_max_packet;
  logic [1:0]  ep_speed;
  logic        ep_control;
  logic [6:0]  ep_hub;
  logic [6:0]  ep_port;
  logic [1:0]  ep_kind;
  logic        ep_iso_in;
  logic [2:0]  ep_translator;
  logic        tr_toggle;
  logic [14:0] tr_bytes;
  logic [2:0]  tr_page_index;
  logic [1:0]  tr_pid_code;
  logic [1:0]  tr_status;
  logic [11:0] tr_offset;
  logic [1:0]  tr_pages [5];
  logic [14:0] tr_length_qh;
  logic [10:0] build_length;
  logic [1:0]  build_page;
  logic [1:0]  build_next_page;
  token_t      build_token;
  logic        build_split;
  logic        build_complete;
  logic [1:0]  build_split_type;
  logic        build_charge;
  logic [7:0]  build_debit;
  logic [3:0]  sequence_count;
  txn_t        build_txn;

  assign ep_device = read_endpoint[6:0];
  assign ep_number = read_endpoint[10:7];
  assign ep_max_packet = read_endpoint[21:11];
  assign ep_speed = read_endpoint[23:22];
  assign ep_control = read_endpoint[25];
  assign ep_hub = read_endpoint[32:26];
  assign ep_port = read_endpoint[39:33];
  assign ep_kind = read_endpoint[57:56];
  assign ep_iso_in = read_endpoint[58];
  assign ep_translator = read_endpoint[61:59];

  assign tr_toggle = read_transfer[31];
  assign tr_bytes = read_transfer[30:16];
  assign tr_page_index = read_transfer[14:12];
  assign tr_pid_code = read_transfer[9:8];
  assign tr_status = read_transfer[1:0];
  assign tr_offset = read_transfer[43:32];
  assign tr_pages[0] = read_transfer[45:44];
  assign tr_pages[1] = read_transfer[49:48];
  assign tr_pages[2] = read_transfer[51:50];
  assign tr_pages[3] = read_transfer[57:56];
  assign tr_pages[4] = read_transfer[59:58];

  assign tr_length_qh = (tr_bytes < 15'(ep_max_packet)) ? tr_bytes : 15'(ep_max_packet);

  always_comb begin
    build_page = tr_pages[0];
    build_next_page = tr_pages[1];
    build_split = 1'b0;
    build_complete = 1'b0;
    build_split_type = 2'b01;
    build_token = ep_iso_in ? TOKEN_IN : TOKEN_OUT;
    build_length = 11'(tr_length_qh);
    build_charge = 1'b0;
    build_debit = 8'd0;
    case (ep_kind)
      2'b10: begin
        // iTD: transaction length in bits 27:16
        build_length = (read_transfer[27:16] > 12'd1024) ? 11'd1024 : read_transfer[26:16];
      end
      2'b11: begin
        // siTD: total bytes in bits 25:16
        build_length = {1'b0, read_transfer[25:16]};
        build_split = 1'b1;
        build_complete = tr_status[1];
        build_charge = stage3.periodic && !tr_status[1];
        build_debit = (read_transfer[25:24] != 2'b00) ? 8'hFF : read_transfer[23:16];
      end
      default: begin
        if (tr_page_index < 3'd5) begin
          build_page = tr_pages[tr_page_index];
        end
        if (tr_page_index < 3'd4) begin
          build_next_page = tr_pages[tr_page_index + 3'd1];
        end
        case (tr_pid_code)
          2'b01: build_token = TOKEN_IN;
          2'b10: build_token = TOKEN_SETUP;
          default: build_token = (ep_speed == 2'b10 && tr_status[0]) ? TOKEN_PING : TOKEN_OUT;
        endcase
        build_split = ep_speed != 2'b10;
        build_complete = build_split && tr_status[1];
        if (ep_kind == 2'b01) begin
          build_split_type = 2'b11;
        end else begin
          build_split_type = ep_control ? 2'b00 : 2'b10;
        end
        build_charge = stage3.periodic && build_split && !tr_status[1];
        if (tr_pid_code == 2'b01) begin
          build_debit = (ep_max_packet > 11'd255) ? 8'hFF : ep_max_packet[7:0];
        end else begin
          build_debit = (tr_length_qh > 15'd255) ? 8'hFF : tr_length_qh[7:0];
        end
      end
    endcase
  end

  always_comb begin
    build_txn = '0;
    build_txn.context_id = {build_complete, stage3.parity, ep_kind, 4'd0};
    build_txn.slot = stage3.slot;
    build_txn.periodic = stage3.periodic;
    build_txn.token = build_token;
    build_txn.dev_addr = ep_device;
    build_txn.endpt = ep_number;
    build_txn.data_pid = (ep_kind[1] || build_token == TOKEN_SETUP || !tr_toggle) ? DATA_0 : DATA_1;
    build_txn.max_packet = ep_max_packet;
    build_txn.length = build_length;
    build_txn.buf_addr = {build_page, tr_offset};
    build_txn.next_page = build_next_page;
    build_txn.split = build_split;
    build_txn.complete_split = build_complete;
    build_txn.hub_addr = ep_hub;
    build_txn.hub_port = ep_port;
    build_txn.low_speed = ep_speed == 2'b01;
    build_txn.split_type = build_split_type;
    build_txn.split_position = 2'b11;
  end

  // Budget tables, one read-modify-write a cycle in stage 4

  // Each table is loaded on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0] budget [2][TRANSLATORS];
  /* verilator lint_on MULTIDRIVEN */
  logic       last_debit_valid;
  logic       last_debit_parity;
  logic [2:0] last_debit_translator;
  logic [7:0] last_debit_value;
  logic [7:0] available;
  logic       fits;
  logic       stage4_drop;
  logic       enqueue;
  logic       stage4_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4 <= '0;
    end else begin
      stage4.valid <= stage3.valid && !dropped(1'b1, stage3.periodic, stage3.parity);
      stage4.slot <= stage3.slot;
      stage4.periodic <= stage3.periodic;
      stage4.parity <= stage3.parity;
      stage4.age <= stage3.age + 3'd1;
      stage4.charge <= build_charge;
      stage4.translator <= ep_translator;
      stage4.debit <= build_debit;
      stage4.seen <= budget[stage3.parity][ep_translator];
      stage4.txn <= build_txn;
    end
  end

  always_comb begin
    available = stage4.seen;
    if (last_debit_valid && last_debit_parity == stage4.parity && last_debit_translator == stage4.translator) begin
      available = last_debit_value;
    end
  end

  assign fits = !stage4.charge || (available >= stage4.debit);
  assign stage4_drop = dropped(stage4.valid, stage4.periodic, stage4.parity);
  assign enqueue = stage4.valid && !stage4_drop && fits;
  assign stage4_release = stage4.valid && (stage4_drop || !fits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_debit_valid <= 1'b0;
      last_debit_parity <= 1'b0;
      last_debit_translator <= '0;
      last_debit_value <= '0;
    end else begin
      last_debit_valid <= 1'b0;
      if (enqueue && stage4.charge) begin
        last_debit_valid <= 1'b1;
        last_debit_parity <= stage4.parity;
        last_debit_translator <= stage4.translator;
        last_debit_value <= available - stage4.debit;
      end
    end
  end

  logic [7:0] new_budget [2][TRANSLATORS];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < TRANSLATORS; t++) begin
        new_budget[p][t] = budget[p][t];
      end
    end
    if (enqueue && stage4.charge) begin
      new_budget[stage4.parity][stage4.translator] = available - stage4.debit;
    end
    // A reset table takes the credit of every entry dropped with it
    if (boundary || !cmd_run) begin
      for (int t = 0; t < TRANSLATORS; t++) begin
        new_budget[table_q][t] = FULL_BUDGET;
      end
    end
    if (rewalk || !cmd_run) begin
      for (int t = 0; t < TRANSLATORS; t++) begin
        new_budget[next_table][t] = FULL_BUDGET;
      end
    end
  end

  generate
    for (genvar p = 0; p < 2; p++) begin : g_table
      // Budget table
      // A charged split in stage 4 opens its table before we know whether it fits, since the
      // compare is as deep as the debit itself.
      logic budget_load;
      logic budget_clk;

      assign budget_load = (stage4.valid && stage4.charge && stage4.parity == 1'(p))
                           || (boundary && table_q == 1'(p))
                           || (rewalk && next_table == 1'(p))
                           || !cmd_run;

      clock_gate u_budget_clock_gate (
        .clk     (clk),
        .enable  (budget_load),
        .scan_en (scan_en),
        .gclk    (budget_clk)
      );

      always_ff @(posedge budget_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int t = 0; t < TRANSLATORS; t++) begin
            budget[p][t] <= FULL_BUDGET;
          end
        end else begin
          for (int t = 0; t < TRANSLATORS; t++) begin
            budget[p][t] <= new_budget[p][t];
          end
        end
      end
    end
  endgenerate

  // Queues and the hand-over to the packet DMA

  // Core cycles from the hand-over until the link can send the next SOF, at most: 3 for each byte at
  // the worst bit stuffing, and 1,100 for the DMA start, the split token, the token, the gaps, the
  // response timeout and the handshake
  logic [12:0] stage4_need;

  assign stage4_need = {1'b0, stage4.txn.length, 1'b0} + {2'b0, stage4.txn.length} + 13'd1100;

  logic       take;
  logic       take_periodic;
  logic [1:0] current_count;

  assign current_count = periodic_count[table_q];
  assign take_periodic = current_count != 2'd0;
  // The link has no end-of-microframe guard: a transaction starts only if it ends before the
  // next SOF. remaining counts the cycles left after the next one, so it errs by one cycle early.
  logic [14:0] remaining;
  logic        fits_microframe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= 15'(UFRAME_CYCLES - 2) - uf_cycle;
    end
  end

  assign fits_microframe = {2'b0, take_periodic ? periodic_need[table_q][0] : async_need} <= remaining;
  assign txn_valid = cmd_run && port_usable && (take_periodic || async_full) && fits_microframe;
  // The transaction count goes into context_id at the hand-over, in the order of the bus
  txn_t head;

  assign head = take_periodic ? periodic_entry[table_q][0] : async_entry;

  always_comb begin
    txn = head;
    txn.context_id[3:0] = sequence_count;
  end
  assign take = txn_valid && txn_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] queue_release;
  logic [63:0] release_all;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        periodic_count[p] <= '0;
      end
      async_full <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] count;
        count = periodic_count[p];
        if (take && take_periodic && table_q == 1'(p)) begin
          count = count - 2'd1;
        end
        if (enqueue && stage4.periodic && stage4.parity == 1'(p)) begin
          count = count + 2'd1;
        end
        if (dropped(1'b1, 1'b1, 1'(p))) begin
          count = 2'd0;
        end
        periodic_count[p] <= count;
      end
      if (take && !take_periodic) begin
        async_full <= 1'b0;
      end
      if (enqueue && !stage4.periodic) begin
        async_full <= 1'b1;
      end
      if (!cmd_run || !port_usable) begin
        async_full <= 1'b0;
      end
    end
  end

  // A take moves the entries of the current table up by one, and an enqueue writes the entry
  // at the count that the take leaves
  generate
    for (genvar p = 0; p < 2; p++) begin : g_periodic
      logic       shift;
      logic       append;
      logic [1:0] append_index;

      assign shift = take && take_periodic && table_q == 1'(p);
      assign append = enqueue && stage4.periodic && stage4.parity == 1'(p);
      assign append_index = periodic_count[p] - 2'(shift);

      for (genvar e = 0; e < PERIODIC_DEPTH; e++) begin : g_entry
        logic                 appended;
        txn_t                 entry_next;
        logic [12:0]          need_next;
        logic [SLOT_BITS-1:0] slot_next;

        assign appended = append && append_index == 2'(e);

        // The next values are multiplexer outputs rather than plain copies of the entry behind,
        // so that synthesis names each entry's flops after the entry and not after a copy
        if (e + 1 < PERIODIC_DEPTH) begin : g_behind
          assign entry_next = appended ? stage4.txn : periodic_entry[p][e + 1];
          assign need_next = appended ? stage4_need : periodic_need[p][e + 1];
          assign slot_next = appended ? stage4.slot : periodic_entry_slot[p][e + 1];
        end else begin : g_last
          assign entry_next = appended ? stage4.txn : periodic_entry[p][e];
          assign need_next = appended ? stage4_need : periodic_need[p][e];
          assign slot_next = appended ? stage4.slot : periodic_entry_slot[p][e];
        end

        // Periodic queue entry
        logic periodic_entry_load;
        logic periodic_entry_clk;

        assign periodic_entry_load = appended || (shift && e + 1 < PERIODIC_DEPTH);

        clock_gate u_periodic_entry_clock_gate (
          .clk     (clk),
          .enable  (periodic_entry_load),
          .scan_en (scan_en),
          .gclk    (periodic_entry_clk)
        );

        always_ff @(posedge periodic_entry_clk or negedge rst_n) begin
          if (!rst_n) begin
            periodic_entry[p][e] <= '0;
            periodic_need[p][e] <= '0;
            periodic_entry_slot[p][e] <= '0;
          end else begin
            periodic_entry[p][e] <= entry_next;
            periodic_need[p][e] <= need_next;
            periodic_entry_slot[p][e] <= slot_next;
          end
        end
      end
    end
  endgenerate

  // Asynchronous entry
  logic async_entry_load;
  logic async_entry_clk;

  assign async_entry_load = enqueue && !stage4.periodic;

  clock_gate u_async_entry_clock_gate (
    .clk     (clk),
    .enable  (async_entry_load),
    .scan_en (scan_en),
    .gclk    (async_entry_clk)
  );

  always_ff @(posedge async_entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      async_entry <= '0;
      async_need <= '0;
      async_entry_slot <= '0;
    end else begin
      async_entry <= stage4.txn;
      async_need <= stage4_need;
      async_entry_slot <= stage4.slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved[0] <= '0;
      reserved[1] <= '0;
      reserved_async <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] count;
        count = reserved[p];
        if (pick_valid && pick_periodic && pick_table == 1'(p)) count = count + 2'd1;
        if (take && take_periodic && table_q == 1'(p)) count = count - 2'd1;
        if (stage4.valid && stage4.periodic && stage4.parity == 1'(p) && !fits && !stage4_drop) count = count - 2'd1;
        if (dropped(1'b1, 1'b1, 1'(p))) count = 2'd0;
        reserved[p] <= count;
      end
      if (pick_valid && !pick_periodic) begin
        reserved_async <= 1'b1;
      end else if ((take && !take_periodic) || !cmd_run || !port_usable) begin
        reserved_async <= 1'b0;
      end
    end
  end

  // Slots of dropped entries go back to the cache in one vector
  always_comb begin
    queue_release = '0;
    for (int p = 0; p < 2; p++) begin
      if (dropped(1'b1, 1'b1, 1'(p))) begin
        for (int e = 0; e < PERIODIC_DEPTH; e++) begin
          if (2'(e) < periodic_count[p] && !(take && take_periodic && table_q == 1'(p) && e == 0)) begin
            queue_release[periodic_entry_slot[p][e]] = 1'b1;
          end
        end
      end
    end
    if ((!cmd_run || !port_usable) && async_full) begin
      queue_release[async_entry_slot] = 1'b1;
    end
  end

  always_comb begin
    release_all = queue_release;
    if (dropped(stage1.valid, stage1.periodic, stage1.parity)) release_all[stage1.slot] = 1'b1;
    if (dropped(stage2.valid, stage2.periodic, stage2.parity)) release_all[stage2.slot] = 1'b1;
    if (dropped(stage3.valid, stage3.periodic, stage3.parity)) release_all[stage3.slot] = 1'b1;
    if (stage4_release) release_all[stage4.slot] = 1'b1;
  end

  // Released a cycle late: the slot only stays busy one cycle longer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_slots <= '0;
    end else begin
      release_slots <= release_all[QH_SLOTS-1:0];
    end
  end

  // Transaction count in context_id, checked by write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else if (take) begin
      sequence_count <= sequence_count + 4'd1;
    end
  end

  // Transaction on the bus until write-back takes its result

  logic bus_busy;
  logic bus_async;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_busy <= 1'b0;
      bus_async <= 1'b0;
    end else if (take) begin
      bus_busy <= 1'b1;
      bus_async <= !take_periodic;
    end else if (result_taken) begin
      bus_busy <= 1'b0;
      bus_async <= 1'b0;
    end
  end

  assign async_quiet = !reserved_async && !(bus_busy && bus_async);
  assign issue_idle = !stage1.valid && !stage2.valid && !stage3.valid && !stage4.valid
                      && periodic_count[0] == 2'd0 && periodic_count[1] == 2'd0
                      && !async_full && !bus_busy;

  // Hit latency, counted in the stages

  logic [3:0] latency_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_seen <= '0;
    end else if (perf_clear) begin
      latency_seen <= '0;
    end else if (enqueue && ({1'b0, stage4.age} + 4'd1) > latency_seen) begin
      latency_seen <= {1'b0, stage4.age} + 4'd1;
    end
  end

  assign perf_hit_latency = latency_seen;

  // Cycles in which the pipeline may drop an entry, asynchronous ones also while the port is unusable
  logic drop_any;

  assign drop_any = boundary || rewalk || !cmd_run || !port_usable;

  // Every enqueued pick took at most five cycles, and every pick that was not dropped is in the
  // debit stage exactly four cycles after it was made
  hit_to_queue: assert property (@(posedge clk) disable iff (!rst_n)
    !enqueue || stage4.age <= 3'd4);

  // The reservations agree with the entries in the pipeline and the queues
  logic [2:0] pending [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pending[p] = 3'(periodic_count[p]);
      if (stage1.valid && stage1.periodic && stage1.parity == 1'(p)) pending[p] = pending[p] + 3'd1;
      if (stage2.valid && stage2.periodic && stage2.parity == 1'(p)) pending[p] = pending[p] + 3'd1;
      if (stage3.valid && stage3.periodic && stage3.parity == 1'(p)) pending[p] = pending[p] + 3'd1;
      if (stage4.valid && stage4.periodic && stage4.parity == 1'(p)) pending[p] = pending[p] + 3'd1;
    end
  end

  reservations_match: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, reserved[0]} == pending[0] && {1'b0, reserved[1]} == pending[1]);

  pick_reaches_stage4: assert property (@(posedge clk) disable iff (!rst_n)
    !($past(pick_valid && !drop_any, 4) && !$past(drop_any, 3) && !$past(drop_any, 2) && !$past(drop_any, 1))
    || (stage4.valid && stage4.slot == $past(pick_slot, 4)));

endmodule
