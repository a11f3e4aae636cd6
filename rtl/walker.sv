// Schedule walker: frame list, periodic walk, asynchronous ring and cache fill
//
// At each microframe start we read the frame-list entry of the next microframe and walk its
// iTDs, siTDs and interrupt QHs, then we walk the asynchronous ring until the next start. Each
// element is read by one of three contexts, so that the six words of one QH, the two qTD words
// of the QH before it and the words in flight of a third all overlap: a QH takes eight reads and
// eight cycles. A context looks its element up in the cache tags, fills a slot or marks a
// resident one, and writes the packed slot words into the cache. We also fetch page numbers on
// demand, run the asynchronous advance doorbell and report pointers at or above 0x4000.
/* verilator lint_off UNUSEDPARAM */
module walker #(
  parameter int unsigned QH_SLOTS = 32
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fl_rst_n,

  // Operational registers
  input  logic                cmd_run,
  input  logic                cmd_async_en,
  input  logic                cmd_periodic_en,
  input  logic                doorbell,
  input  logic [31:5]         async_list_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]         frindex,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                uf_start,
  input  logic                snoop_valid,
  input  logic                perf_clear,
  output logic                sched_idle,
  output logic                async_active,
  output logic                periodic_active,
  output logic                sts_iaa,
  output logic                sts_hse,
  output logic [31:0]         perf_qh_fetches,
  output logic [31:0]         perf_walk_cycles,

  // Frame-list port of the host bus unit
  input  logic                fl_req_valid,
  output logic                fl_req_ready,
  input  logic                fl_req_write,
  input  logic [7:0]          fl_req_addr,
  input  logic [31:0]         fl_req_wdata,
  input  logic [3:0]          fl_req_wstrb,
  output logic                fl_rsp_valid,
  output logic [31:0]         fl_rsp_rdata,

  // Walker port of the buffer memory
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output uhc_pkg::mem_req_t   mem_req,
  input  logic                mem_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  uhc_pkg::mem_rsp_t   mem_rsp,
  /* verilator lint_on UNUSEDSIGNAL */

  // Cache
  output logic [8:0]          lookup_tag,
  input  logic                lookup_hit,
  input  logic [5:0]          lookup_slot,
  input  logic                alloc_valid,
  input  logic [5:0]          alloc_slot,
  output logic                evict_request,
  output logic                fill_start,
  output logic                fill_end,
  output logic                fill_abort,
  output logic [5:0]          fill_slot,
  output logic [8:0]          fill_tag,
  output logic [1:0]          fill_kind,
  output logic                fill_ready,
  output logic                fill_split,
  output logic                fill_complete,
  output logic                fill_mark_start,
  output logic                fill_mark_complete,
  output logic                fill_table,
  output logic                mark_valid,
  output logic [5:0]          mark_slot,
  output logic [8:0]          mark_tag,
  output logic                mark_start,
  output logic                mark_complete,
  output logic                mark_table,
  input  logic                mark_lost,
  output logic                page_valid,
  output logic [5:0]          page_slot,
  output logic [8:0]          page_tag,
  input  logic                page_slot_ok,
  output logic                flush_async,
  input  logic                next_set_hit,
  output logic                cache_write_valid,
  input  logic                cache_write_ready,
  output logic                cache_write_sram,
  output logic [6:0]          cache_write_row,
  output logic [63:0]         cache_write_data,
  output logic [7:0]          cache_write_strobe,

  // Issue unit and write-back
  input  logic                table_current,
  input  logic                boundary,
  output logic                rewalk,
  output logic                async_hold,
  input  logic                async_quiet,
  input  logic                issue_idle,
  input  logic                wback_idle,
  input  logic                wback_async_idle,
  input  logic                wake,
  input  logic                page_req_valid,
  output logic                page_req_ready,
  input  logic [5:0]          page_req_slot,
  input  logic [8:0]          page_req_tag,
  input  logic [8:0]          page_req_qtd,
  input  logic                page_req_word2,
  input  logic                page_req_word3,
  input  logic [4:1]          page_req_pages,

  // Memory BIST
  input  uhc_pkg::mbist_bus_t bist,
  output logic                bist_fail,
  input  logic                scan_en
);

  import uhc_pkg::*;

  localparam logic [1:0] KIND_ASYNC = 2'b00;
  localparam logic [1:0] KIND_INTERRUPT = 2'b01;
  localparam logic [1:0] KIND_ITD = 2'b10;
  localparam logic [1:0] KIND_SITD = 2'b11;

  localparam int unsigned CONTEXTS = 3;

  // Context actions once the element is understood
  localparam logic [1:0] ACT_NONE = 2'd0;
  localparam logic [1:0] ACT_FILL = 2'd1;
  localparam logic [1:0] ACT_MARK = 2'd2;
  localparam logic [1:0] ACT_DROP = 2'd3;

  // Read sources, kept in order of issue since responses come back in that order
  localparam logic [1:0] SRC_ELEMENT = 2'd0;
  localparam logic [1:0] SRC_QTD = 2'd1;
  localparam logic [1:0] SRC_PAGE = 2'd2;
  localparam logic [1:0] SRC_FOLLOW = 2'd3;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic beyond(input logic [31:0] pointer);
    beyond = pointer[31:14] != 18'd0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Frame list

  logic        fl_en_q;
  logic        fl_we_q;
  logic [7:0]  fl_addr_q;
  logic [31:0] fl_wdata_q;
  logic [31:0] fl_wmask_q;
  logic [31:0] fl_rdata;
  logic [2:0]  fl_host_read;
  logic [2:0]  fl_walker_read;
  logic        fl_walker_want;
  logic [10:0] walk_frame;
  logic [2:0]  walk_uframe;

  assign walk_frame = frindex[10:0] + 11'd1;
  assign walk_uframe = walk_frame[2:0];
  assign fl_req_ready = 1'b1;

  // The frame list's port and SRAM stay out of the engine's reset, since the host reads and
  // writes the frame list while a PHY reset or HCRESET holds the engine, and must be answered
  always_ff @(posedge clk or negedge fl_rst_n) begin
    if (!fl_rst_n) begin
      fl_en_q <= 1'b0;
      fl_we_q <= 1'b0;
      fl_addr_q <= '0;
      fl_wdata_q <= '0;
      fl_wmask_q <= '0;
      fl_host_read <= '0;
      fl_walker_read <= '0;
    end else begin
      fl_en_q <= fl_req_valid || fl_walker_want;
      fl_we_q <= fl_req_valid && fl_req_write;
      fl_addr_q <= fl_req_valid ? fl_req_addr : walk_frame[10:3];
      fl_wdata_q <= fl_req_wdata;
      fl_wmask_q <= {{8{fl_req_wstrb[3]}}, {8{fl_req_wstrb[2]}}, {8{fl_req_wstrb[1]}}, {8{fl_req_wstrb[0]}}};
      fl_host_read <= {fl_host_read[1:0], fl_req_valid && !fl_req_write};
      fl_walker_read <= {fl_walker_read[1:0], !fl_req_valid && fl_walker_want};
    end
  end

  assign fl_rsp_valid = fl_host_read[2];
  assign fl_rsp_rdata = fl_rdata;

  sram_1p_256x32 u_frame_list (
    .clk       (clk),
    .rst_n     (fl_rst_n),
    .en        (fl_en_q),
    .we        (fl_we_q),
    .addr      (fl_addr_q),
    .wdata     (fl_wdata_q),
    .wmask     (fl_wmask_q),
    .rdata     (fl_rdata),
    .bist      (bist),
    .bist_fail (bist_fail),
    .scan_en   (scan_en)
  );

  // Walk state

  logic       hse_stop;
  logic       periodic_walking;
  logic       entry_pending;
  logic       entry_waiting;
  logic       fl_response;
  logic       next_valid;
  logic [8:0] next_addr;
  logic [1:0] next_type;
  logic       next_periodic;
  logic       async_valid;
  logic       async_paused;
  logic       head_seen;
  logic       loaded_since_head;
  logic       rewalk_pending;
  logic       iaa_pending;
  logic       async_enabled_q;
  logic       walk_table;
  logic       following;
  logic [8:0] follow_start;
  logic [8:0] follow_addr;
  logic [9:0] follow_count;
  logic       follow_wait;
  logic       follow_issue;
  logic       hse_event;
  logic [8:0] async_position;
  logic        link_arrived;
  logic [31:0] link_word;
  logic        link_periodic;
  logic [4:1] page_wanted;
  logic       async_start_bad;

  // Contexts

  logic        ctx_busy [CONTEXTS];
  logic [3:0]  ctx_issued [CONTEXTS];
  logic        ctx_decided [CONTEXTS];
  logic [1:0]  ctx_action [CONTEXTS];
  logic        ctx_want_qtd [CONTEXTS];
  logic        ctx_load [CONTEXTS];
  logic [1:0]  ctx_qtd_issued [CONTEXTS];
  logic [1:0]  ctx_qtd_received [CONTEXTS];
  logic        ctx_done_reading [CONTEXTS];
  logic [2:0]  ctx_written [CONTEXTS];
  logic        ctx_mark_start [CONTEXTS];
  logic        ctx_mark_complete [CONTEXTS];
  logic        ctx_evict [CONTEXTS];

  // Each context writes its row of these arrays on a gated clock of its own, which Verilator
  // reports as drivers with different clocking
  /* verilator lint_off MULTIDRIVEN */
  logic        ctx_periodic [CONTEXTS];
  logic [1:0]  ctx_kind [CONTEXTS];
  logic [8:0]  ctx_addr [CONTEXTS];
  logic        ctx_table [CONTEXTS];
  logic        ctx_hit [CONTEXTS];
  logic [5:0]  ctx_hit_slot [CONTEXTS];
  logic        ctx_has_slot [CONTEXTS];
  logic [5:0]  ctx_slot [CONTEXTS];
  logic [3:0]  ctx_words [CONTEXTS];
  logic [2:0]  ctx_uframe [CONTEXTS];
  logic [3:0]  ctx_received [CONTEXTS];
  logic [8:0]  ctx_qtd [CONTEXTS];
  logic [63:0] ctx_e [CONTEXTS];
  logic [63:0] ctx_a [CONTEXTS];
  logic [63:0] ctx_t [CONTEXTS];
  logic [63:0] ctx_n [CONTEXTS];
  logic [31:0] ctx_item [CONTEXTS];
  logic [13:0] ctx_pages [CONTEXTS];
  logic [6:0]  ctx_far [CONTEXTS];
  /* verilator lint_on MULTIDRIVEN */

  logic [1:0]  launch_ctx;
  logic [1:0]  retire_ctx;
  logic [1:0]  reading_ctx;

  // Outstanding reads in order

  localparam int unsigned ORDER_DEPTH = 8;

  // Each entry is written on a gated clock of its own
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0]  order_source [ORDER_DEPTH];
  logic [1:0]  order_ctx [ORDER_DEPTH];
  logic [2:0]  order_index [ORDER_DEPTH];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]  order_count;

  // Page requests

  logic        page_busy;
  logic [5:0]  page_slot_q;
  logic [8:0]  page_tag_q;
  logic [8:0]  page_qtd_q;
  logic        page_need2;
  logic        page_need3;
  logic        page_issued2;
  logic        page_issued3;
  logic        page_got2;
  logic        page_got3;
  logic [7:0]  page_byte6;
  logic [7:0]  page_byte7;
  logic        page_wrote6;
  logic        page_wrote7;

  // Launch of the next element

  logic        launch;
  logic        launch_periodic;
  logic [8:0]  launch_addr;
  logic        reading_busy;
  logic [1:0]  launch_kind;
  logic        launch_async;
  logic        async_allowed;

  assign async_allowed = cmd_run && !hse_stop && async_enabled_q && cmd_async_en && !iaa_pending
                         && !async_paused && !periodic_walking && !entry_pending && !entry_waiting;
  assign launch_async = async_allowed && async_valid && !next_valid;
  assign launch_periodic = cmd_run && !hse_stop && next_valid && next_periodic && !rewalk_pending;
  assign launch_addr = (next_valid && next_periodic) ? next_addr : async_position;
  assign launch_kind = launch_periodic ? (next_type == 2'b00 ? KIND_ITD : (next_type == 2'b10 ? KIND_SITD : KIND_INTERRUPT))
                                       : KIND_ASYNC;
  // The cache answers the look-up of launch_addr a cycle later
  logic [8:0] lookup_addr_q;
  logic       lookup_kind_q;
  logic       launch_q;

  // The look-up address leaves from a flop that takes a link in the cycle it arrives, and
  // otherwise follows launch_addr. The cache answers a cycle later, so a launch waits until
  // the answer belongs to its address.
  logic [8:0] candidate;
  logic       candidate_periodic;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_periodic <= 1'b0;
      lookup_addr_q <= '0;
      lookup_kind_q <= 1'b0;
      launch_q <= 1'b0;
    end else begin
      if (link_arrived && link_periodic && !(next_valid && next_periodic)) begin
        candidate <= link_word[13:5];
        candidate_periodic <= 1'b1;
      end else if (link_arrived && !link_periodic && !(next_valid && next_periodic) && !link_word[0]) begin
        candidate <= link_word[13:5];
        candidate_periodic <= 1'b0;
      end else begin
        candidate <= launch_addr;
        candidate_periodic <= next_valid && next_periodic;
      end
      lookup_addr_q <= candidate;
      lookup_kind_q <= candidate_periodic;
      launch_q <= launch;
    end
  end

  assign lookup_tag = candidate;

  assign launch = (launch_periodic || launch_async) && !ctx_busy[launch_ctx] && !following && !launch_q
                  && lookup_addr_q == launch_addr && lookup_kind_q == (next_valid && next_periodic)
                  && !reading_busy;


  // Read arbitration: page words, then qTD words, then element words, then the follow search

  logic        issue_valid;
  logic [1:0]  issue_source;
  logic [1:0]  issue_ctx;
  logic [2:0]  issue_index;
  logic [10:0] issue_addr;
  logic        order_room;
  logic        issue_fire;

  assign order_room = order_count < 4'(ORDER_DEPTH);

  always_comb begin
    issue_valid = 1'b0;
    issue_source = SRC_ELEMENT;
    issue_ctx = '0;
    issue_index = '0;
    issue_addr = '0;
    if (page_busy && page_need2 && !page_issued2) begin
      issue_valid = 1'b1;
      issue_source = SRC_PAGE;
      issue_index = 3'd2;
      issue_addr = {page_qtd_q, 2'd2};
    end else if (page_busy && page_need3 && !page_issued3) begin
      issue_valid = 1'b1;
      issue_source = SRC_PAGE;
      issue_index = 3'd3;
      issue_addr = {page_qtd_q, 2'd3};
    end else begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (ctx_busy[c] && ctx_decided[c] && ctx_want_qtd[c] && ctx_qtd_issued[c] != 2'd2) begin
          issue_valid = 1'b1;
          issue_source = SRC_QTD;
          issue_ctx = 2'(c);
          issue_index = {2'b0, ctx_qtd_issued[c][0]};
          issue_addr = {ctx_qtd[c], 1'b0, ctx_qtd_issued[c][0]};
        end
      end
      // A launched element reads its first word in the launch cycle, after its tag was looked up
      if (!issue_valid && launch) begin
        issue_valid = 1'b1;
        issue_source = SRC_ELEMENT;
        issue_ctx = launch_ctx;
        issue_index = 3'd0;
        issue_addr = {launch_addr, 2'b00};
      end
      if (!issue_valid && reading_busy) begin
        issue_valid = 1'b1;
        issue_source = SRC_ELEMENT;
        issue_ctx = reading_ctx;
        issue_index = ctx_issued[reading_ctx][2:0];
        issue_addr = {ctx_addr[reading_ctx], 2'b00} + {8'd0, ctx_issued[reading_ctx][2:0]};
      end
      if (!issue_valid && follow_issue) begin
        issue_valid = 1'b1;
        issue_source = SRC_FOLLOW;
        issue_addr = {follow_addr, 2'b00};
      end
    end
  end

  assign mem_req_valid = issue_valid && order_room;
  assign mem_req = '{write: 1'b0, addr: issue_addr, wdata: 64'd0, wstrb: 8'd0, tag: 4'd0};
  assign issue_fire = mem_req_valid && mem_req_ready;

  // The reading context still has element words to read. Kept in a flop: set at a launch,
  // cleared when the last word goes out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_busy <= 1'b0;
    end else if (launch) begin
      reading_busy <= 1'b1;
    end else if (issue_fire && issue_source == SRC_ELEMENT && issue_ctx == reading_ctx
                 && ctx_issued[reading_ctx] + 4'd1 == ctx_words[reading_ctx]) begin
      reading_busy <= 1'b0;
    end
  end

  // Response routing

  logic [1:0]  rsp_source;
  logic [1:0]  rsp_ctx;
  logic [2:0]  rsp_index;
  logic [63:0] rsp_data;

  // The order queue shifts towards entry 0 on every response, so the routing of a response
  // comes straight from flops
  logic rsp_valid;

  assign rsp_valid = mem_rsp_valid;
  assign rsp_source = order_source[0];
  assign rsp_ctx = order_ctx[0];
  assign rsp_index = order_index[0];
  assign rsp_data = mem_rsp.rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) order_count <= '0;
    else        order_count <= order_count + {3'd0, issue_fire} - {3'd0, mem_rsp_valid};
  end

  // Order entries
  // The gate opens for any read that may go out, not on issue_fire, which comes late through the
  // launch compare, so an entry keeps its hold path for the cycles in which no read goes out.
  logic [3:0] order_position;
  logic       issue_possible;

  assign order_position = order_count - {3'd0, mem_rsp_valid};
  assign issue_possible = order_room && mem_req_ready
                          && (page_busy || reading_busy || follow_issue || launch_periodic || launch_async
                              || ctx_want_qtd[0] || ctx_want_qtd[1] || ctx_want_qtd[2]);

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic       order_load;
    logic       order_clk;
    logic       order_taken;
    logic [1:0] source_next;
    logic [1:0] ctx_next;
    logic [2:0] index_next;

    assign order_taken = issue_fire && order_position == 4'(i);

    if (i + 1 < ORDER_DEPTH) begin : g_shift
      assign order_load = mem_rsp_valid || (issue_possible && order_position == 4'(i));
      assign source_next = mem_rsp_valid ? order_source[i + 1] : order_source[i];
      assign ctx_next = mem_rsp_valid ? order_ctx[i + 1] : order_ctx[i];
      assign index_next = mem_rsp_valid ? order_index[i + 1] : order_index[i];
    end else begin : g_last
      assign order_load = issue_possible && order_position == 4'(i);
      // Multiplexer outputs rather than plain copies, so that synthesis names the flops after
      // the entry
      assign source_next = order_taken ? issue_source : order_source[i];
      assign ctx_next = order_taken ? issue_ctx : order_ctx[i];
      assign index_next = order_taken ? issue_index : order_index[i];
    end

    clock_gate u_order_clock_gate (
      .clk     (clk),
      .enable  (order_load),
      .scan_en (scan_en),
      .gclk    (order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
      if (!rst_n) begin
        order_source[i] <= '0;
        order_ctx[i] <= '0;
        order_index[i] <= '0;
      end else begin
        order_source[i] <= order_taken ? issue_source : source_next;
        order_ctx[i] <= order_taken ? issue_ctx : ctx_next;
        order_index[i] <= order_taken ? issue_index : index_next;
      end
    end
  end

  // Element decoding of the word that just arrived

  logic [31:0] low;
  logic [31:0] high;

  assign low = rsp_data[31:0];
  assign high = rsp_data[63:32];

  /* verilator lint_off UNUSEDSIGNAL */
  // Packed words of the slot (see the cache for the layout)
  function automatic logic [63:0] endpoint_word(input logic [31:0] characteristics, input logic [31:0] capabilities,
                                                input logic [1:0] kind);
    endpoint_word = '0;
    endpoint_word[6:0] = characteristics[6:0];
    endpoint_word[10:7] = characteristics[11:8];
    endpoint_word[21:11] = characteristics[26:16];
    endpoint_word[23:22] = characteristics[13:12];
    endpoint_word[24] = characteristics[14];
    endpoint_word[25] = characteristics[27];
    endpoint_word[32:26] = capabilities[22:16];
    endpoint_word[39:33] = capabilities[29:23];
    endpoint_word[47:40] = capabilities[7:0];
    endpoint_word[55:48] = capabilities[15:8];
    endpoint_word[57:56] = kind;
    endpoint_word[61:59] = capabilities[18:16];
    endpoint_word[63:62] = capabilities[31:30];
  endfunction

  // Pages 1 to 4 that the next packet uses: C_Page, and the following page if the packet crosses.
  // A packet of no bytes uses no page.
  function automatic logic [4:1] pages_used(input logic [63:0] transfer, input logic [10:0] max_packet);
    logic [14:0] bytes;
    logic [2:0]  page;
    logic [12:0] packet_end;
    logic [2:0]  after;
    bytes = transfer[30:16];
    page = transfer[14:12];
    packet_end = {1'b0, transfer[43:32]} + ((bytes < 15'(max_packet)) ? bytes[12:0] : {2'b0, max_packet});
    after = page + 3'd1;
    pages_used = '0;
    for (int k = 1; k <= 4; k++) begin
      pages_used[k] = bytes != 15'd0 && (page == 3'(k) || (packet_end > 13'd4096 && after == 3'(k)));
    end
  endfunction

  // The next packet of a qTD token uses buffer pointer 0: C_Page is 0 and bytes are left. C_Page
  // never falls within a qTD, so a qTD whose next packet does not use it never uses it.
  function automatic logic page0_used(input logic [31:0] token);
    page0_used = token[14:12] == 3'd0 && token[30:16] != 15'd0;
  endfunction

  // An iTD transaction with bytes uses the page of its PG field, and the next page when offset
  // plus length passes 4096; far holds a flag per buffer pointer with bits 31:14 not zero
  function automatic logic itd_far_used(input logic [31:0] item, input logic [6:0] far);
    logic [8:0] far_pages;
    logic [3:0] page;
    far_pages = {2'b00, far};
    page = {1'b0, item[14:12]};
    itd_far_used = item[27:16] != 12'd0
                   && (far_pages[page]
                       || ({1'b0, item[11:0]} + {1'b0, item[27:16]} > 13'd4096 && far_pages[page + 4'd1]));
  endfunction

  // qTD words 2 and 3 still to fetch, for a used page that is not known yet
  function automatic logic [1:0] pages_missing(input logic [63:0] transfer, input logic [10:0] max_packet);
    logic [4:1] missing;
    missing = pages_used(transfer, max_packet) & ~{transfer[61], transfer[60], transfer[53], transfer[52]};
    pages_missing = {|missing[4:3], |missing[2:1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Retire: the oldest context with everything received writes its words or marks, in order

  logic        retire_ready;
  logic        retire_fill;
  logic [1:0]  retire_missing;
  logic        retire_active;
  logic        retire_needs_page;
  logic [4:1]  retire_used;

  assign retire_ready = ctx_busy[retire_ctx] && ctx_decided[retire_ctx] && ctx_done_reading[retire_ctx];
  assign retire_fill = retire_ready && ctx_action[retire_ctx] == ACT_FILL;

  // The endpoint word is final once the element is understood, so it is written while the qTD
  // words are still on their way
  logic retire_writing;

  assign retire_writing = ctx_busy[retire_ctx] && ctx_decided[retire_ctx] && ctx_action[retire_ctx] == ACT_FILL
                          && (ctx_done_reading[retire_ctx] || ctx_written[retire_ctx] == 3'd0);
  assign retire_active = (ctx_kind[retire_ctx] == KIND_ITD) ? ctx_t[retire_ctx][31]
                         : (ctx_t[retire_ctx][7] && !ctx_t[retire_ctx][6]);
  // Found a cycle late: a fill retires only after its last three words were written, so the
  // transfer word has been final for longer than that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_missing <= 2'b00;
      retire_used <= '0;
    end else begin
      retire_missing <= (ctx_kind[retire_ctx][1] || !retire_active) ? 2'b00
                        : pages_missing(ctx_t[retire_ctx], ctx_e[retire_ctx][21:11]);
      retire_used <= pages_used(ctx_t[retire_ctx], ctx_e[retire_ctx][21:11]);
    end
  end
  assign retire_needs_page = retire_missing != 2'b00;

  always_comb begin
    cache_write_valid = 1'b0;
    cache_write_sram = 1'b0;
    cache_write_row = '0;
    cache_write_data = '0;
    cache_write_strobe = 8'hFF;
    if (page_busy && page_got2 && !page_wrote6 && page_need2) begin
      cache_write_valid = page_slot_ok;
      cache_write_sram = 1'b1;
      cache_write_row = {page_slot_q, 1'b0};
      cache_write_data = {8'd0, page_byte6, 48'd0};
      cache_write_strobe = 8'b0100_0000;
    end else if (page_busy && page_got3 && !page_wrote7 && page_need3) begin
      cache_write_valid = page_slot_ok;
      cache_write_sram = 1'b1;
      cache_write_row = {page_slot_q, 1'b0};
      cache_write_data = {page_byte7, 56'd0};
      cache_write_strobe = 8'b1000_0000;
    end else if (retire_writing && ctx_written[retire_ctx] != 3'd4) begin
      cache_write_valid = 1'b1;
      cache_write_sram = ctx_written[retire_ctx][1];
      cache_write_row = {ctx_slot[retire_ctx], ctx_written[retire_ctx][0]};
      case (ctx_written[retire_ctx][1:0])
        2'd0: cache_write_data = ctx_e[retire_ctx];
        2'd1: cache_write_data = ctx_a[retire_ctx];
        2'd2: cache_write_data = ctx_t[retire_ctx];
        default: cache_write_data = ctx_n[retire_ctx];
      endcase
    end
  end

  logic page_write_fire;
  logic fill_write_fire;
  logic retire_fire;
  logic page_done;
  logic page_request_from_fill;

  assign page_write_fire = cache_write_valid && cache_write_ready && page_busy
                           && ((page_got2 && !page_wrote6 && page_need2) || (page_got3 && !page_wrote7 && page_need3));
  assign fill_write_fire = cache_write_valid && cache_write_ready && !page_write_fire;
  assign page_request_from_fill = retire_fill && ctx_written[retire_ctx] == 3'd4 && retire_needs_page;
  assign retire_fire = retire_ready && (ctx_action[retire_ctx] != ACT_FILL
                                        || (ctx_written[retire_ctx] == 3'd4 && (!retire_needs_page || !page_busy)));
  assign page_done = page_busy && (!page_need2 || page_wrote6 || (page_got2 && !page_slot_ok))
                                && (!page_need3 || page_wrote7 || (page_got3 && !page_slot_ok));
  assign page_req_ready = !page_busy && !page_request_from_fill;

  // Cache commands: the fill start goes with the launch, the commands of a retiring context are
  // registered and reach the cache a cycle after the retire
  assign fill_start = launch && (launch_kind == KIND_ITD ? alloc_valid : (!lookup_hit && alloc_valid));
  assign fill_tag = launch_addr;
  assign fill_kind = launch_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_end <= 1'b0;
      fill_abort <= 1'b0;
      fill_slot <= '0;
      fill_ready <= 1'b0;
      fill_split <= 1'b0;
      fill_complete <= 1'b0;
      fill_mark_start <= 1'b0;
      fill_mark_complete <= 1'b0;
      fill_table <= 1'b0;
      mark_valid <= 1'b0;
      mark_slot <= '0;
      mark_tag <= '0;
      mark_start <= 1'b0;
      mark_complete <= 1'b0;
      mark_table <= 1'b0;
    end else begin
      fill_end <= retire_fire && ctx_has_slot[retire_ctx] && ctx_action[retire_ctx] == ACT_FILL;
      fill_abort <= retire_fire && ctx_has_slot[retire_ctx] && ctx_action[retire_ctx] != ACT_FILL;
      fill_slot <= ctx_slot[retire_ctx];
      fill_ready <= retire_active && !retire_needs_page;
      fill_split <= ctx_kind[retire_ctx] == KIND_SITD || (!ctx_kind[retire_ctx][1] && ctx_e[retire_ctx][23:22] != 2'b10);
      fill_complete <= ctx_t[retire_ctx][1];
      fill_mark_start <= ctx_mark_start[retire_ctx];
      fill_mark_complete <= ctx_mark_complete[retire_ctx];
      fill_table <= ctx_table[retire_ctx];
      mark_valid <= retire_fire && ctx_action[retire_ctx] == ACT_MARK;
      mark_slot <= ctx_hit_slot[retire_ctx];
      mark_tag <= ctx_addr[retire_ctx];
      mark_start <= ctx_mark_start[retire_ctx];
      mark_complete <= ctx_mark_complete[retire_ctx];
      mark_table <= ctx_table[retire_ctx];
    end
  end

  assign page_valid = page_busy && page_done && (page_wrote6 || page_wrote7);
  assign page_slot = page_slot_q;
  assign page_tag = page_tag_q;

  // Context events of this cycle

  logic launching [CONTEXTS];
  logic element_arrival [CONTEXTS];
  logic qtd_arrival [CONTEXTS];
  logic deciding [CONTEXTS];
  logic itd_far [CONTEXTS];
  logic start_bit [CONTEXTS];
  logic complete_bit [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_event
    logic [7:0] start_mask;
    logic [7:0] complete_mask;

    assign launching[c] = launch && launch_ctx == 2'(c);
    assign element_arrival[c] = rsp_valid && rsp_source == SRC_ELEMENT && rsp_ctx == 2'(c);
    assign qtd_arrival[c] = rsp_valid && rsp_source == SRC_QTD && rsp_ctx == 2'(c);

    // A QH is understood from its first four words, so its qTD reads can start early
    assign deciding[c] = ctx_busy[c] && !ctx_decided[c]
                         && (ctx_received[c] == ctx_words[c] || (!ctx_kind[c][1] && ctx_received[c] >= 4'd4));

    // An active iTD transaction that reaches a buffer pointer at or above 0x4000
    assign itd_far[c] = ctx_kind[c] == KIND_ITD && ctx_item[c][31] && itd_far_used(ctx_item[c], ctx_far[c]);

    assign start_mask = ctx_e[c][47:40];
    assign complete_mask = ctx_e[c][55:48];
    assign start_bit[c] = start_mask[ctx_uframe[c]];
    assign complete_bit[c] = complete_mask[ctx_uframe[c]];
  end

  // Context state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_busy[c] <= 1'b0;
        ctx_issued[c] <= '0;
        ctx_decided[c] <= 1'b0;
        ctx_action[c] <= ACT_NONE;
        ctx_want_qtd[c] <= 1'b0;
        ctx_load[c] <= 1'b0;
        ctx_qtd_issued[c] <= '0;
        ctx_qtd_received[c] <= '0;
        ctx_done_reading[c] <= 1'b0;
        ctx_written[c] <= '0;
        ctx_mark_start[c] <= 1'b0;
        ctx_mark_complete[c] <= 1'b0;
        ctx_evict[c] <= 1'b0;
      end
      launch_ctx <= '0;
      retire_ctx <= '0;
      reading_ctx <= '0;
    end else begin
      // Launch
      if (launch) begin
        ctx_busy[launch_ctx] <= 1'b1;
        ctx_issued[launch_ctx] <= (issue_fire && issue_source == SRC_ELEMENT && issue_ctx == launch_ctx) ? 4'd1 : 4'd0;
        ctx_decided[launch_ctx] <= 1'b0;
        ctx_action[launch_ctx] <= ACT_NONE;
        ctx_want_qtd[launch_ctx] <= 1'b0;
        ctx_load[launch_ctx] <= 1'b0;
        ctx_qtd_issued[launch_ctx] <= '0;
        ctx_qtd_received[launch_ctx] <= '0;
        ctx_done_reading[launch_ctx] <= 1'b0;
        ctx_written[launch_ctx] <= '0;
        ctx_mark_start[launch_ctx] <= 1'b0;
        ctx_mark_complete[launch_ctx] <= 1'b0;
        ctx_evict[launch_ctx] <= 1'b0;
        launch_ctx <= (launch_ctx == 2'd2) ? 2'd0 : launch_ctx + 2'd1;
        reading_ctx <= launch_ctx;
      end

      // Reads issued
      if (issue_fire && issue_source == SRC_ELEMENT && !(launch && issue_ctx == launch_ctx)) begin
        ctx_issued[issue_ctx] <= ctx_issued[issue_ctx] + 4'd1;
      end
      if (issue_fire && issue_source == SRC_QTD) begin
        ctx_qtd_issued[issue_ctx] <= ctx_qtd_issued[issue_ctx] + 2'd1;
      end

      // qTD words: the overlay load or the prefetched next transfer
      for (int c = 0; c < CONTEXTS; c++) begin
        if (qtd_arrival[c]) begin
          ctx_qtd_received[c] <= ctx_qtd_received[c] + 2'd1;
          if (rsp_index != 3'd0 && ctx_load[c] && (!low[7] || low[6])) begin
            ctx_action[c] <= ACT_DROP;
          end
        end
      end

      // Decisions, once the words they need are in
      for (int c = 0; c < CONTEXTS; c++) begin
        if (deciding[c]) begin
          ctx_decided[c] <= 1'b1;
          case (ctx_kind[c])
            KIND_ITD: begin
              ctx_mark_start[c] <= 1'b1;
              ctx_action[c] <= (ctx_item[c][31] && ctx_has_slot[c] && !itd_far[c]) ? ACT_FILL : ACT_DROP;
            end
            KIND_SITD: begin
              ctx_mark_start[c] <= start_bit[c];
              ctx_mark_complete[c] <= complete_bit[c];
              if (!(start_bit[c] || complete_bit[c]) || !ctx_t[c][7]) begin
                ctx_action[c] <= ACT_DROP;
              end else if (ctx_hit[c]) begin
                ctx_action[c] <= ACT_MARK;
              end else begin
                ctx_action[c] <= ctx_has_slot[c] ? ACT_FILL : ACT_DROP;
              end
            end
            default: begin
              ctx_mark_start[c] <= start_bit[c];
              ctx_mark_complete[c] <= complete_bit[c];
              if (ctx_periodic[c] && !(start_bit[c] || complete_bit[c])) begin
                ctx_action[c] <= ACT_DROP;
              end else if (ctx_hit[c]) begin
                ctx_action[c] <= ctx_periodic[c] ? ACT_MARK : ACT_DROP;
              end else if (ctx_t[c][6]) begin
                ctx_action[c] <= ACT_DROP;
              end else if (ctx_t[c][7]) begin
                ctx_action[c] <= ctx_has_slot[c] ? ACT_FILL : ACT_DROP;
                ctx_want_qtd[c] <= ctx_has_slot[c] && !ctx_a[c][28];
                ctx_load[c] <= 1'b0;
              end else if (!ctx_a[c][28]) begin
                ctx_action[c] <= ctx_has_slot[c] ? ACT_FILL : ACT_DROP;
                ctx_want_qtd[c] <= ctx_has_slot[c];
                ctx_load[c] <= 1'b1;
              end else begin
                ctx_action[c] <= ACT_DROP;
              end
              ctx_evict[c] <= !ctx_periodic[c] && !ctx_hit[c] && !ctx_has_slot[c]
                              && !ctx_t[c][6] && (ctx_t[c][7] || !ctx_a[c][28]);
            end
          endcase
        end
        if (ctx_busy[c] && ctx_decided[c] && !ctx_done_reading[c]
            && (!ctx_want_qtd[c] || ctx_qtd_received[c] == 2'd2)
            && ctx_received[c] == ctx_words[c]) begin
          ctx_done_reading[c] <= 1'b1;
        end
      end

      // Retire
      if (fill_write_fire && !page_write_fire) begin
        ctx_written[retire_ctx] <= ctx_written[retire_ctx] + 3'd1;
      end
      if (retire_fire) begin
        ctx_busy[retire_ctx] <= 1'b0;
        retire_ctx <= (retire_ctx == 2'd2) ? 2'd0 : retire_ctx + 2'd1;
      end
    end
  end

  // Context fields and words
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        ctx_launch_load;
    logic        ctx_launch_clk;
    logic        ctx_received_load;
    logic        ctx_received_clk;
    logic        ctx_qtd_load;
    logic        ctx_qtd_clk;
    logic        ctx_item_load;
    logic        ctx_item_clk;
    logic        ctx_pages_load;
    logic        ctx_pages_clk;
    logic [13:0] ctx_pages_next;
    logic        ctx_e_load;
    logic        ctx_e_clk;
    logic [63:0] ctx_e_next;
    logic        ctx_a_load;
    logic        ctx_a_clk;
    logic [63:0] ctx_a_next;
    logic        ctx_t_load;
    logic        ctx_t_clk;
    logic [63:0] ctx_t_next;
    logic        ctx_n_load;
    logic        ctx_n_clk;
    logic [63:0] ctx_n_next;

    // Element fields of the launch
    assign ctx_launch_load = launching[c];

    clock_gate u_ctx_launch_clock_gate (
      .clk     (clk),
      .enable  (ctx_launch_load),
      .scan_en (scan_en),
      .gclk    (ctx_launch_clk)
    );

    always_ff @(posedge ctx_launch_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_periodic[c] <= 1'b0;
        ctx_kind[c] <= '0;
        ctx_addr[c] <= '0;
        ctx_table[c] <= 1'b0;
        ctx_hit[c] <= 1'b0;
        ctx_hit_slot[c] <= '0;
        ctx_has_slot[c] <= 1'b0;
        ctx_slot[c] <= '0;
        ctx_words[c] <= '0;
        ctx_uframe[c] <= '0;
      end else begin
        ctx_periodic[c] <= launch_periodic;
        ctx_kind[c] <= launch_kind;
        ctx_addr[c] <= launch_addr;
        ctx_table[c] <= walk_table;
        ctx_hit[c] <= launch_kind != KIND_ITD && lookup_hit;
        ctx_hit_slot[c] <= lookup_slot;
        ctx_has_slot[c] <= fill_start;
        ctx_slot[c] <= alloc_slot;
        ctx_words[c] <= launch_kind == KIND_ITD ? 4'd8 : (launch_kind == KIND_SITD ? 4'd3 : 4'd6);
        ctx_uframe[c] <= walk_uframe;
      end
    end

    // Element word count
    assign ctx_received_load = launching[c] || element_arrival[c];

    clock_gate u_ctx_received_clock_gate (
      .clk     (clk),
      .enable  (ctx_received_load),
      .scan_en (scan_en),
      .gclk    (ctx_received_clk)
    );

    always_ff @(posedge ctx_received_clk or negedge rst_n) begin
      if (!rst_n) ctx_received[c] <= '0;
      else        ctx_received[c] <= element_arrival[c] ? ctx_received[c] + 4'd1 : 4'd0;
    end

    // qTD pointer
    assign ctx_qtd_load = deciding[c] && !ctx_kind[c][1] && !(ctx_periodic[c] && !(start_bit[c] || complete_bit[c]))
                          && !ctx_hit[c] && !ctx_t[c][6] && (ctx_t[c][7] || !ctx_a[c][28]);

    clock_gate u_ctx_qtd_clock_gate (
      .clk     (clk),
      .enable  (ctx_qtd_load),
      .scan_en (scan_en),
      .gclk    (ctx_qtd_clk)
    );

    always_ff @(posedge ctx_qtd_clk or negedge rst_n) begin
      if (!rst_n) ctx_qtd[c] <= '0;
      else        ctx_qtd[c] <= ctx_a[c][27:19];
    end

    // Item word
    assign ctx_item_load = element_arrival[c]
                           && ((ctx_kind[c] == KIND_ITD && rsp_index == 3'(({1'b0, ctx_uframe[c]} + 4'd1) >> 1))
                               || (ctx_kind[c] == KIND_SITD && rsp_index[2:1] != 2'd0)
                               || (!ctx_kind[c][1] && rsp_index == 3'd0));

    clock_gate u_ctx_item_clock_gate (
      .clk     (clk),
      .enable  (ctx_item_load),
      .scan_en (scan_en),
      .gclk    (ctx_item_clk)
    );

    always_ff @(posedge ctx_item_clk or negedge rst_n) begin
      if (!rst_n)                       ctx_item[c] <= '0;
      else if (ctx_kind[c] == KIND_ITD) ctx_item[c] <= ctx_uframe[c][0] ? low : high;
      else if (ctx_kind[c] == KIND_SITD) ctx_item[c] <= low;
      else                              ctx_item[c] <= high;
    end

    // Page flags
    assign ctx_pages_load = (element_arrival[c]
                             && ((ctx_kind[c] == KIND_ITD && rsp_index[2])
                                 || (ctx_kind[c] == KIND_SITD && rsp_index[2:1] != 2'd0)
                                 || (!ctx_kind[c][1] && (rsp_index == 3'd1 || rsp_index == 3'd2 || rsp_index == 3'd3))))
                            || (qtd_arrival[c] && rsp_index == 3'd0);

    always_comb begin
      ctx_pages_next = ctx_pages[c];
      case (ctx_kind[c])
        KIND_ITD: begin
          case (rsp_index)
            3'd4: ctx_pages_next[1:0] = high[13:12];
            3'd5: begin
              ctx_pages_next[3:2] = low[13:12];
              ctx_pages_next[5:4] = high[13:12];
            end
            3'd6: begin
              ctx_pages_next[7:6] = low[13:12];
              ctx_pages_next[9:8] = high[13:12];
            end
            3'd7: begin
              ctx_pages_next[11:10] = low[13:12];
              ctx_pages_next[13:12] = high[13:12];
            end
            default: ;
          endcase
        end
        // siTD buffer pointers 0 and 1 in word 2, each flagged only if the transfer reaches it:
        // page 0 when bytes are left, page 1 when they run past the end of page 0
        KIND_SITD: begin
          ctx_pages_next[1:0] = {1'b0, (beyond(low) && ctx_t[c][25:16] != 10'd0)
                                       || (beyond(high) && {1'b0, low[11:0]} + {3'b0, ctx_t[c][25:16]} > 13'd4096)};
        end
        default: begin
          case (rsp_index)
            3'd1: ctx_pages_next[0] = beyond(high);
            3'd2: begin
              ctx_pages_next[1] = beyond(low) && !low[0];
              ctx_pages_next[3] = beyond(high) && !high[0];
            end
            3'd3: ctx_pages_next[2] = beyond(high) && page0_used(low);
            default: ;
          endcase
          // Next or alternate pointer of the qTD read for the slot
          if (qtd_arrival[c]) begin
            ctx_pages_next[4] = (beyond(low) && !low[0]) || (beyond(high) && !high[0]);
          end
        end
      endcase
    end

    clock_gate u_ctx_pages_clock_gate (
      .clk     (clk),
      .enable  (ctx_pages_load),
      .scan_en (scan_en),
      .gclk    (ctx_pages_clk)
    );

    always_ff @(posedge ctx_pages_clk or negedge rst_n) begin
      if (!rst_n) ctx_pages[c] <= '0;
      else        ctx_pages[c] <= ctx_pages_next;
    end

    // iTD buffer pointers with bits 31:14 set, one flag per pointer
    always_ff @(posedge ctx_pages_clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_far[c] <= '0;
      end else if (element_arrival[c] && ctx_kind[c] == KIND_ITD) begin
        case (rsp_index)
          3'd4: ctx_far[c][0] <= beyond(high);
          3'd5: ctx_far[c][2:1] <= {beyond(high), beyond(low)};
          3'd6: ctx_far[c][4:3] <= {beyond(high), beyond(low)};
          3'd7: ctx_far[c][6:5] <= {beyond(high), beyond(low)};
          default: ;
        endcase
      end
    end

    // Endpoint word
    assign ctx_e_load = launching[c]
                        || (element_arrival[c]
                            && ((ctx_kind[c] == KIND_ITD && (rsp_index == 3'd4 || rsp_index == 3'd5))
                                || (ctx_kind[c] == KIND_SITD && rsp_index[2:1] == 2'd0)
                                || (!ctx_kind[c][1] && rsp_index == 3'd1)))
                        || (deciding[c] && ctx_kind[c][1]);

    always_comb begin
      ctx_e_next = ctx_e[c];
      if (launching[c]) begin
        ctx_e_next = '0;
      end
      if (element_arrival[c]) begin
        case (ctx_kind[c])
          KIND_ITD: begin
            case (rsp_index)
              3'd4: begin
                ctx_e_next[6:0] = high[6:0];
                ctx_e_next[10:7] = high[11:8];
              end
              3'd5: begin
                ctx_e_next[21:11] = low[10:0];
                ctx_e_next[58] = low[11];
              end
              default: ;
            endcase
          end
          KIND_SITD: begin
            case (rsp_index)
              3'd0: begin
                ctx_e_next[6:0] = high[6:0];
                ctx_e_next[10:7] = high[11:8];
                ctx_e_next[32:26] = high[22:16];
                ctx_e_next[39:33] = high[30:24];
                ctx_e_next[61:59] = high[18:16];
                ctx_e_next[58] = high[31];
              end
              3'd1: begin
                ctx_e_next[47:40] = low[7:0];
                ctx_e_next[55:48] = low[15:8];
              end
              default: ;
            endcase
          end
          default: begin
            if (rsp_index == 3'd1) ctx_e_next = endpoint_word(ctx_item[c], low, ctx_kind[c]);
          end
        endcase
      end
      if (deciding[c] && ctx_kind[c] == KIND_ITD) begin
        ctx_e_next[23:22] = 2'b10;
        ctx_e_next[57:56] = KIND_ITD;
      end
      if (deciding[c] && ctx_kind[c] == KIND_SITD) begin
        ctx_e_next[57:56] = KIND_SITD;
        ctx_e_next[23:22] = 2'b00;
      end
    end

    clock_gate u_ctx_e_clock_gate (
      .clk     (clk),
      .enable  (ctx_e_load),
      .scan_en (scan_en),
      .gclk    (ctx_e_clk)
    );

    always_ff @(posedge ctx_e_clk or negedge rst_n) begin
      if (!rst_n) ctx_e[c] <= '0;
      else        ctx_e[c] <= ctx_e_next;
    end

    // Alternate word
    assign ctx_a_load = launching[c]
                        || (element_arrival[c] && !ctx_kind[c][1]
                            && (rsp_index == 3'd1 || rsp_index == 3'd2 || rsp_index == 3'd4))
                        || (qtd_arrival[c] && (rsp_index == 3'd0 || ctx_load[c]));

    always_comb begin
      ctx_a_next = ctx_a[c];
      if (launching[c]) begin
        ctx_a_next = {55'd0, launch_addr};
      end
      if (element_arrival[c] && !ctx_kind[c][1]) begin
        case (rsp_index)
          3'd1: ctx_a_next[17:9] = high[13:5];
          3'd2: begin
            ctx_a_next[27:19] = low[13:5];
            ctx_a_next[28] = low[0];
            ctx_a_next[37:29] = high[13:5];
            ctx_a_next[38] = high[0];
          end
          3'd4: ctx_a_next[63:59] = high[4:0];
          default: ;
        endcase
      end
      if (qtd_arrival[c]) begin
        if (rsp_index == 3'd0) begin
          if (ctx_load[c]) begin
            ctx_a_next[17:9] = ctx_qtd[c];
            ctx_a_next[27:19] = low[13:5];
            ctx_a_next[28] = low[0];
            ctx_a_next[37:29] = high[13:5];
            ctx_a_next[38] = high[0];
          end else begin
            ctx_a_next[47:39] = low[13:5];
            ctx_a_next[48] = low[0];
            ctx_a_next[57:49] = high[13:5];
            ctx_a_next[58] = high[0];
          end
        end else if (ctx_load[c]) begin
          ctx_a_next[63:59] = 5'd0;
        end
      end
    end

    clock_gate u_ctx_a_clock_gate (
      .clk     (clk),
      .enable  (ctx_a_load),
      .scan_en (scan_en),
      .gclk    (ctx_a_clk)
    );

    always_ff @(posedge ctx_a_clk or negedge rst_n) begin
      if (!rst_n) ctx_a[c] <= '0;
      else        ctx_a[c] <= ctx_a_next;
    end

    // Transfer word
    assign ctx_t_load = launching[c]
                        || (element_arrival[c]
                            && ((ctx_kind[c] == KIND_SITD && rsp_index != 3'd0) || (!ctx_kind[c][1] && rsp_index == 3'd3)))
                        || (qtd_arrival[c] && rsp_index != 3'd0 && ctx_load[c])
                        || (deciding[c] && ctx_kind[c] == KIND_ITD);

    always_comb begin
      ctx_t_next = ctx_t[c];
      if (launching[c]) begin
        ctx_t_next = '0;
      end
      if (element_arrival[c] && ctx_kind[c] == KIND_SITD) begin
        case (rsp_index)
          3'd0: ;
          3'd1: ctx_t_next[31:0] = high;
          default: begin
            ctx_t_next[43:32] = low[11:0];
            ctx_t_next[45:44] = low[13:12];
            ctx_t_next[49:48] = high[13:12];
          end
        endcase
      end
      if (element_arrival[c] && !ctx_kind[c][1] && rsp_index == 3'd3) begin
        ctx_t_next[31:0] = low;
        ctx_t_next[43:32] = high[11:0];
        ctx_t_next[45:44] = high[13:12];
      end
      // Toggle stays in the QH unless DTC is set, and the ping state is kept
      if (qtd_arrival[c] && rsp_index != 3'd0 && ctx_load[c]) begin
        ctx_t_next[31] = ctx_e[c][24] ? low[31] : ctx_t[c][31];
        ctx_t_next[30:1] = low[30:1];
        ctx_t_next[0] = (ctx_e[c][23:22] == 2'b10) ? ctx_t[c][0] : low[0];
        ctx_t_next[43:32] = high[11:0];
        ctx_t_next[45:44] = high[13:12];
      end
      if (deciding[c] && ctx_kind[c] == KIND_ITD) begin
        ctx_t_next[31:0] = ctx_item[c];
        ctx_t_next[43:32] = ctx_item[c][11:0];
        ctx_t_next[45:44] = ctx_pages[c][2 * ctx_item[c][14:12] +: 2];
        ctx_t_next[49:48] = (ctx_item[c][14:12] >= 3'd6) ? 2'b00 : ctx_pages[c][2 * (ctx_item[c][14:12] + 3'd1) +: 2];
      end
    end

    clock_gate u_ctx_t_clock_gate (
      .clk     (clk),
      .enable  (ctx_t_load),
      .scan_en (scan_en),
      .gclk    (ctx_t_clk)
    );

    always_ff @(posedge ctx_t_clk or negedge rst_n) begin
      if (!rst_n) ctx_t[c] <= '0;
      else        ctx_t[c] <= ctx_t_next;
    end

    // Next word
    assign ctx_n_load = launching[c]
                        || (element_arrival[c] && !ctx_kind[c][1] && rsp_index == 3'd4)
                        || (qtd_arrival[c] && rsp_index != 3'd0)
                        || (deciding[c] && ctx_kind[c] == KIND_ITD);

    always_comb begin
      ctx_n_next = ctx_n[c];
      if (launching[c]) begin
        ctx_n_next = '0;
      end
      if (element_arrival[c] && !ctx_kind[c][1] && rsp_index == 3'd4) begin
        ctx_n_next[54:47] = low[7:0];
      end
      if (qtd_arrival[c] && rsp_index != 3'd0) begin
        if (ctx_load[c]) begin
          ctx_n_next[54:47] = 8'd0;
        end else begin
          // A next qTD with a bad next or alternate pointer is not held. It is loaded, and
          // checked, once it becomes the current qTD.
          ctx_n_next[31:0] = low;
          ctx_n_next[43:32] = high[11:0];
          ctx_n_next[45:44] = high[13:12];
          ctx_n_next[46] = low[7] && !low[6] && !(beyond(high) && page0_used(low)) && !ctx_pages[c][4]
                           && ({2'b0, high[11:0]} + {1'b0, low[28:16]} <= 14'd4096) && low[30:29] == 2'b00;
        end
      end
      if (deciding[c] && ctx_kind[c] == KIND_ITD) begin
        ctx_n_next[57:55] = ctx_uframe[c];
      end
    end

    clock_gate u_ctx_n_clock_gate (
      .clk     (clk),
      .enable  (ctx_n_load),
      .scan_en (scan_en),
      .gclk    (ctx_n_clk)
    );

    always_ff @(posedge ctx_n_clk or negedge rst_n) begin
      if (!rst_n) ctx_n[c] <= '0;
      else        ctx_n[c] <= ctx_n_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_request <= 1'b0;
    end else begin
      evict_request <= retire_fire && ctx_evict[retire_ctx];
    end
  end

  // Pointer checks on the words as they arrive

  always_comb begin
    hse_event = 1'b0;
    if (rsp_valid && rsp_source == SRC_ELEMENT && rsp_index == 3'd0) begin
      hse_event = beyond(low) && !low[0];
    end
    if (rsp_valid && rsp_source == SRC_FOLLOW) begin
      hse_event = beyond(low) && !low[0];
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      // A next pointer that is followed, the current and alternate pointers of an active overlay
      // and its page 0 pointer if its next packet uses it, and the next and alternate pointers of a
      // qTD that an overlay load brings in.
      // The slot keeps these pointers as bits 13:5 only, so they are checked here and not when
      // the write-back unit advances the queue.
      if (ctx_busy[c] && ctx_decided[c] && !ctx_kind[c][1] && retire_ctx == 2'(c)
          && ((ctx_want_qtd[c] && ctx_pages[c][1])
              || (ctx_action[c] == ACT_FILL && ctx_done_reading[c] && !ctx_load[c]
                  && (ctx_pages[c][0] || ctx_pages[c][2] || ctx_pages[c][3]))
              || (ctx_action[c] == ACT_FILL && ctx_done_reading[c] && ctx_load[c] && ctx_pages[c][4]))) begin
        hse_event = 1'b1;
      end
      if (ctx_busy[c] && ctx_decided[c] && ctx_action[c] == ACT_FILL && ctx_kind[c] == KIND_SITD
          && ctx_pages[c][0] && retire_ctx == 2'(c)) begin
        hse_event = 1'b1;
      end
      // The buffer pointers of the iTD transaction being decided, which is then dropped
      if (deciding[c] && itd_far[c]) begin
        hse_event = 1'b1;
      end
    end
    // Page 0 pointer of a qTD that an overlay load brings in, if its next packet uses it
    if (rsp_valid && rsp_source == SRC_QTD && rsp_index == 3'd1 && ctx_load[rsp_ctx] && low[7] && page0_used(low)
        && beyond(high)) begin
      hse_event = 1'b1;
    end
    if (rsp_valid && rsp_source == SRC_PAGE) begin
      if (rsp_index == 3'd2 && ((page_wanted[1] && beyond(low)) || (page_wanted[2] && beyond(high)))) hse_event = 1'b1;
      if (rsp_index == 3'd3 && ((page_wanted[3] && beyond(low)) || (page_wanted[4] && beyond(high)))) hse_event = 1'b1;
    end
    if (fl_response && entry_waiting && !fl_rdata[0] && beyond(fl_rdata)) hse_event = 1'b1;
    if (async_start_bad) hse_event = 1'b1;
  end

  assign async_start_bad = cmd_run && cmd_async_en && !async_enabled_q && beyond({async_list_addr, 5'd0});

  // Page fetch

  logic fill_page_start;
  logic page_request_load;
  logic page_request_clk;
  logic page_byte6_load;
  logic page_byte6_clk;
  logic page_byte7_load;
  logic page_byte7_clk;

  assign fill_page_start = !page_busy && page_request_from_fill && retire_fire;
  assign page_request_load = fill_page_start || (page_req_valid && page_req_ready);
  assign page_byte6_load = rsp_valid && rsp_source == SRC_PAGE && rsp_index == 3'd2;
  assign page_byte7_load = rsp_valid && rsp_source == SRC_PAGE && rsp_index != 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_busy <= 1'b0;
      page_issued2 <= 1'b0;
      page_issued3 <= 1'b0;
      page_got2 <= 1'b0;
      page_got3 <= 1'b0;
      page_wrote6 <= 1'b0;
      page_wrote7 <= 1'b0;
    end else begin
      if (page_request_load) begin
        page_busy <= 1'b1;
      end
      if (issue_fire && issue_source == SRC_PAGE) begin
        if (issue_index == 3'd2) page_issued2 <= 1'b1;
        else page_issued3 <= 1'b1;
      end
      if (page_byte6_load) page_got2 <= 1'b1;
      if (page_byte7_load) page_got3 <= 1'b1;
      if (page_write_fire) begin
        if (page_got2 && !page_wrote6 && page_need2) page_wrote6 <= 1'b1;
        else page_wrote7 <= 1'b1;
      end
      if (page_done) begin
        page_busy <= 1'b0;
        page_issued2 <= 1'b0;
        page_issued3 <= 1'b0;
        page_got2 <= 1'b0;
        page_got3 <= 1'b0;
        page_wrote6 <= 1'b0;
        page_wrote7 <= 1'b0;
      end
    end
  end

  // Page request, from a retiring fill or from the write-back unit
  clock_gate u_page_request_clock_gate (
    .clk     (clk),
    .enable  (page_request_load),
    .scan_en (scan_en),
    .gclk    (page_request_clk)
  );

  always_ff @(posedge page_request_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_slot_q <= '0;
      page_tag_q <= '0;
      page_qtd_q <= '0;
      page_need2 <= 1'b0;
      page_need3 <= 1'b0;
      page_wanted <= '0;
    end else if (fill_page_start) begin
      page_slot_q <= ctx_slot[retire_ctx];
      page_tag_q <= ctx_addr[retire_ctx];
      page_qtd_q <= ctx_a[retire_ctx][17:9];
      page_need2 <= retire_missing[0];
      page_need3 <= retire_missing[1];
      page_wanted <= retire_used;
    end else begin
      page_slot_q <= page_req_slot;
      page_tag_q <= page_req_tag;
      page_qtd_q <= page_req_qtd;
      page_need2 <= page_req_word2;
      page_need3 <= page_req_word3;
      page_wanted <= page_req_pages;
    end
  end

  // Page bytes of the slot. Only the pages that were checked are marked known, because the other
  // pointer of the word may lie at or above 0x4000 where the transfer never goes.
  clock_gate u_page_byte6_clock_gate (
    .clk     (clk),
    .enable  (page_byte6_load),
    .scan_en (scan_en),
    .gclk    (page_byte6_clk)
  );

  always_ff @(posedge page_byte6_clk or negedge rst_n) begin
    if (!rst_n) page_byte6 <= '0;
    else        page_byte6 <= {2'b00, page_wanted[2:1], high[13:12], low[13:12]};
  end

  clock_gate u_page_byte7_clock_gate (
    .clk     (clk),
    .enable  (page_byte7_load),
    .scan_en (scan_en),
    .gclk    (page_byte7_clk)
  );

  always_ff @(posedge page_byte7_clk or negedge rst_n) begin
    if (!rst_n) page_byte7 <= '0;
    else        page_byte7 <= {2'b00, page_wanted[4:3], high[13:12], low[13:12]};
  end

  // Walk sequence: frame-list entry, periodic elements, asynchronous ring

  logic       periodic_contexts;
  logic       async_contexts;

  always_comb begin
    periodic_contexts = 1'b0;
    async_contexts = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_busy[c] && ctx_periodic[c]) periodic_contexts = 1'b1;
      if (ctx_busy[c] && !ctx_periodic[c]) async_contexts = 1'b1;
    end
  end

  assign fl_walker_want = entry_pending;
  assign fl_response = fl_walker_read[2];


  // Doorbell terms
  logic iaa_ready;
  logic follow_begin;
  logic follow_response;
  logic follow_onward;

  assign iaa_ready = iaa_pending && !following && !follow_wait && !async_contexts && async_quiet && wback_async_idle
                     && !page_busy && !flush_async && !fill_end && !fill_abort;
  assign follow_begin = iaa_ready && async_enabled_q && async_valid;
  assign follow_response = rsp_valid && rsp_source == SRC_FOLLOW;
  assign follow_onward = !(rsp_data[47] || (follow_count != 10'd0 && follow_addr == follow_start)) && !low[0]
                         && !(follow_count == 10'd511 || beyond(low));

  assign link_arrived = rsp_valid && rsp_source == SRC_ELEMENT && rsp_index == 3'd0;
  assign link_word = low;
  assign link_periodic = ctx_periodic[rsp_ctx];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hse_stop <= 1'b0;
      periodic_walking <= 1'b0;
      entry_pending <= 1'b0;
      entry_waiting <= 1'b0;
      next_valid <= 1'b0;
      next_addr <= '0;
      next_type <= '0;
      next_periodic <= 1'b0;
      async_valid <= 1'b0;
      async_position <= '0;
      async_paused <= 1'b0;
      head_seen <= 1'b0;
      loaded_since_head <= 1'b0;
      rewalk_pending <= 1'b0;
      iaa_pending <= 1'b0;
      async_enabled_q <= 1'b0;
      periodic_active <= 1'b0;
      walk_table <= 1'b0;
      following <= 1'b0;
      follow_wait <= 1'b0;
      follow_issue <= 1'b0;
      sts_iaa <= 1'b0;
      flush_async <= 1'b0;
      sts_hse <= 1'b0;
    end else begin
      sts_iaa <= 1'b0;
      flush_async <= 1'b0;
      sts_hse <= hse_event && !hse_stop;
      if (hse_event) hse_stop <= 1'b1;
      if (!cmd_run) hse_stop <= 1'b0;

      // Periodic walk of the next microframe starts at each microframe start
      if (uf_start && cmd_run) begin
        periodic_active <= cmd_periodic_en;
        if (cmd_periodic_en) begin
          entry_pending <= 1'b1;
          periodic_walking <= 1'b1;
          walk_table <= !table_current;
          if (next_periodic) next_valid <= 1'b0;
        end
        async_paused <= 1'b0;
        head_seen <= 1'b0;
        rewalk_pending <= 1'b0;
      end
      if (!cmd_run) begin
        periodic_active <= 1'b0;
        periodic_walking <= 1'b0;
        entry_pending <= 1'b0;
        if (next_periodic) next_valid <= 1'b0;
      end

      if (entry_pending && !fl_req_valid) begin
        entry_pending <= 1'b0;
        entry_waiting <= 1'b1;
      end
      if (fl_response && entry_waiting) begin
        entry_waiting <= 1'b0;
        if (!fl_rdata[0] && !beyond(fl_rdata)) begin
          next_valid <= 1'b1;
          next_addr <= fl_rdata[13:5];
          next_type <= fl_rdata[2:1];
          next_periodic <= 1'b1;
        end else begin
          periodic_walking <= 1'b0;
        end
      end

      // Links as they arrive
      if (launch && launch_periodic) begin
        next_valid <= 1'b0;
      end
      if (launch && !launch_periodic) begin
        async_valid <= 1'b0;
      end
      if (link_arrived && link_periodic) begin
        if (!link_word[0] && !beyond(link_word) && link_word[2:1] != 2'b11 && periodic_walking) begin
          next_valid <= 1'b1;
          next_addr <= link_word[13:5];
          next_type <= link_word[2:1];
          next_periodic <= 1'b1;
        end else begin
          periodic_walking <= 1'b0;
        end
      end
      if (link_arrived && !link_periodic) begin
        async_position <= link_word[13:5];
        async_valid <= !link_word[0];
        if (link_word[0]) begin
          async_position <= async_list_addr[13:5];
          async_valid <= 1'b1;
        end
        // Empty ring: the head passed twice without a fill
        if (rsp_data[47]) begin
          head_seen <= 1'b1;
          loaded_since_head <= 1'b0;
          if (head_seen && !loaded_since_head) async_paused <= 1'b1;
        end
      end
      if (retire_fire && ctx_has_slot[retire_ctx] && ctx_action[retire_ctx] == ACT_FILL && !ctx_periodic[retire_ctx]) begin
        loaded_since_head <= 1'b1;
      end
      if (wake || snoop_valid) begin
        async_paused <= 1'b0;
        head_seen <= 1'b0;
      end
      if (!periodic_walking && !periodic_contexts && !next_valid) begin
        next_periodic <= 1'b0;
      end

      // Ring enable and disable
      if (cmd_run && cmd_async_en && !async_enabled_q && !iaa_pending) begin
        async_enabled_q <= 1'b1;
        async_position <= async_list_addr[13:5];
        async_valid <= 1'b1;
        head_seen <= 1'b0;
      end
      if (async_enabled_q && !(cmd_run && cmd_async_en) && !async_contexts && async_quiet && wback_async_idle
          && !page_busy && !iaa_pending && !fill_end && !fill_abort) begin
        async_enabled_q <= 1'b0;
        async_valid <= 1'b0;
        flush_async <= 1'b1;
      end

      // Re-walk of the next microframe's set
      if ((next_set_hit || (fl_req_valid && fl_req_write && fl_req_addr == walk_frame[10:3]) || mark_lost)
          && cmd_run && cmd_periodic_en) begin
        rewalk_pending <= 1'b1;
      end
      if (rewalk) begin
        rewalk_pending <= 1'b0;
        entry_pending <= 1'b1;
        periodic_walking <= 1'b1;
        next_valid <= 1'b0;
      end

      // Doorbell: drain, search the resume position, flush, then IAA
      if (doorbell) begin
        iaa_pending <= 1'b1;
      end
      if (iaa_ready) begin
        if (async_enabled_q && async_valid) begin
          following <= 1'b1;
          follow_issue <= 1'b1;
        end else begin
          flush_async <= 1'b1;
          sts_iaa <= 1'b1;
          iaa_pending <= 1'b0;
        end
      end
      if (issue_fire && issue_source == SRC_FOLLOW) begin
        follow_issue <= 1'b0;
        follow_wait <= 1'b1;
      end
      if (follow_response) begin
        follow_wait <= 1'b0;
        if (rsp_data[47] || (follow_count != 10'd0 && follow_addr == follow_start)) begin
          following <= 1'b0;
          async_position <= follow_addr;
          flush_async <= 1'b1;
          sts_iaa <= 1'b1;
          iaa_pending <= 1'b0;
        end else if (low[0]) begin
          following <= 1'b0;
          async_position <= async_list_addr[13:5];
          flush_async <= 1'b1;
          sts_iaa <= 1'b1;
          iaa_pending <= 1'b0;
        end else if (follow_count == 10'd511 || beyond(low)) begin
          following <= 1'b0;
          iaa_pending <= 1'b0;
          hse_stop <= 1'b1;
          sts_hse <= !hse_stop;
        end else begin
          follow_issue <= 1'b1;
        end
      end
      if (!cmd_run) begin
        following <= 1'b0;
        follow_issue <= 1'b0;
      end
    end
  end

  // Resume search of the doorbell
  // The gate of follow_addr opens on every response of the search, since whether the search goes
  // on is known only late from the word read, so follow_addr holds on the response that ends it.
  logic follow_start_load;
  logic follow_start_clk;
  logic follow_load;
  logic follow_clk;

  assign follow_start_load = follow_begin;
  assign follow_load = follow_begin || follow_response;

  clock_gate u_follow_start_clock_gate (
    .clk     (clk),
    .enable  (follow_start_load),
    .scan_en (scan_en),
    .gclk    (follow_start_clk)
  );

  always_ff @(posedge follow_start_clk or negedge rst_n) begin
    if (!rst_n) follow_start <= '0;
    else        follow_start <= async_position;
  end

  clock_gate u_follow_clock_gate (
    .clk     (clk),
    .enable  (follow_load),
    .scan_en (scan_en),
    .gclk    (follow_clk)
  );

  always_ff @(posedge follow_clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_addr <= '0;
      follow_count <= '0;
    end else begin
      follow_count <= follow_response ? follow_count + 10'd1 : 10'd0;
      if (follow_response && follow_onward) follow_addr <= low[13:5];
      else if (follow_begin)                follow_addr <= async_position;
    end
  end

  // A re-walk waits until no periodic context is in flight, so no mark of the old walk lands after it
  assign rewalk = rewalk_pending && !periodic_contexts && !entry_waiting && !boundary && !uf_start
                  && !mark_valid && !fill_end;
  assign async_hold = iaa_pending || !async_enabled_q;

  // Status

  assign async_active = async_enabled_q;
  assign sched_idle = !cmd_run && !periodic_contexts && !async_contexts && issue_idle && wback_idle
                      && !page_busy && !following && !follow_wait && order_count == 4'd0;

  // Performance counters of the asynchronous walk

  // Counted a cycle late from registered events, to keep the counters off the walk's own paths.
  // The carries are found by a log-depth prefix instead of a ripple.
  function automatic logic [31:0] plus_one(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int k = 1; k < 32; k = k * 2) begin
      ones = ones & ((ones << k) | ((32'd1 << k) - 32'd1));
    end
    plus_one = value ^ {ones[30:0], 1'b1};
  endfunction

  logic async_reading;
  logic async_launch_q;
  logic async_reading_q;

  always_comb begin
    async_reading = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_busy[c] && !ctx_periodic[c] && !ctx_done_reading[c]) async_reading = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_launch_q <= 1'b0;
      async_reading_q <= 1'b0;
    end else begin
      async_launch_q <= launch && !launch_periodic;
      async_reading_q <= async_reading;
    end
  end

  // QH fetch count
  logic perf_qh_fetches_load;
  logic perf_qh_fetches_clk;

  assign perf_qh_fetches_load = perf_clear || async_launch_q;

  clock_gate u_perf_qh_fetches_clock_gate (
    .clk     (clk),
    .enable  (perf_qh_fetches_load),
    .scan_en (scan_en),
    .gclk    (perf_qh_fetches_clk)
  );

  always_ff @(posedge perf_qh_fetches_clk or negedge rst_n) begin
    if (!rst_n)          perf_qh_fetches <= '0;
    else if (perf_clear) perf_qh_fetches <= '0;
    else                 perf_qh_fetches <= plus_one(perf_qh_fetches);
  end

  // Walk cycle count
  logic perf_walk_cycles_load;
  logic perf_walk_cycles_clk;

  assign perf_walk_cycles_load = perf_clear || async_reading_q;

  clock_gate u_perf_walk_cycles_clock_gate (
    .clk     (clk),
    .enable  (perf_walk_cycles_load),
    .scan_en (scan_en),
    .gclk    (perf_walk_cycles_clk)
  );

  always_ff @(posedge perf_walk_cycles_clk or negedge rst_n) begin
    if (!rst_n)          perf_walk_cycles <= '0;
    else if (perf_clear) perf_walk_cycles <= '0;
    else                 perf_walk_cycles <= plus_one(perf_walk_cycles);
  end

endmodule
