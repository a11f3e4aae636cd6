// Andong-UHC core: every unit and the wiring between them
module uhc_core #(
  parameter int unsigned QH_SLOTS = 24
) (
  input  logic        core_clk,
  input  logic        ulpi_clk,
  input  logic        hb_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,

  input  logic [7:0]  ulpi_data_in,
  output logic [7:0]  ulpi_data_out,
  output logic [7:0]  ulpi_data_oe,
  input  logic        ulpi_dir,
  input  logic        ulpi_nxt,
  output logic        ulpi_stp,
  output logic        phy_rst_n,
  output logic        port_pwr,
  input  logic        port_ovc_n,

  input  logic [13:0] hb_addr,
  input  logic        hb_cs_n,
  input  logic        hb_we_n,
  input  logic [1:0]  hb_be_n,
  input  logic [15:0] hb_data_in,
  output logic [15:0] hb_data_out,
  output logic [15:0] hb_data_oe,
  output logic        hb_ready,
  output logic        hb_irq_n,

  output logic [7:0]  scan_out
);

  // Resets
  logic                hb_rst_n;
  logic                core_rst_n;
  logic                engine_rst_n;
  logic                engine_ready;
  logic                port_rst_n;
  logic                ulpi_rst_n;
  logic                link_ready;
  logic                hc_reset;
  logic                phy_reset;
  logic                mbist_hold;

  // Buffer memory ports
  logic                host_req_valid;
  logic                host_req_ready;
  uhc_pkg::mem_req_t   host_req;
  logic                host_rsp_valid;
  uhc_pkg::mem_rsp_t   host_rsp;
  logic                walker_req_valid;
  logic                walker_req_ready;
  uhc_pkg::mem_req_t   walker_req;
  logic                walker_rsp_valid;
  uhc_pkg::mem_rsp_t   walker_rsp;
  logic                dma_req_valid;
  logic                dma_req_ready;
  uhc_pkg::mem_req_t   dma_req;
  logic                dma_rsp_valid;
  uhc_pkg::mem_rsp_t   dma_rsp;

  // Host bus unit to the engine
  logic                cmd_run;
  logic                cmd_async_en;
  logic                cmd_periodic_en;
  logic                doorbell;
  logic [31:5]         async_list_addr;
  logic [13:0]         frindex;
  logic                uf_start;
  logic [14:0]         uf_cycle;
  logic [7:0]          irq_threshold;
  logic                snoop_valid;
  logic [10:0]         snoop_addr;
  logic                perf_clear;

  // Engine to the host bus unit
  logic                sched_idle;
  logic                async_active;
  logic                periodic_active;
  logic                sts_usbint;
  logic                sts_usberrint;
  logic                sts_iaa;
  logic                sts_hse;
  logic [31:0]         perf_qh_fetches;
  logic [31:0]         perf_walk_cycles;
  logic [3:0]          perf_hit_latency;

  // Frame list port
  logic                fl_req_valid;
  logic                fl_req_ready;
  logic                fl_req_write;
  logic [7:0]          fl_req_addr;
  logic [31:0]         fl_req_wdata;
  logic [3:0]          fl_req_wstrb;
  logic                fl_rsp_valid;
  logic [31:0]         fl_rsp_rdata;

  // Root port
  logic                portsc_write;
  logic [31:0]         portsc_wdata;
  logic [3:0]          portsc_wstrb;
  logic [31:0]         portsc_rdata;
  logic                configflag;
  logic                sts_port_change;
  logic                port_enabled;
  logic                port_suspended;

  // Start of frame
  logic                sof_req;
  logic [10:0]         sof_frame;

  // Engine and link side
  logic                txn_valid;
  logic                txn_ready;
  uhc_pkg::txn_t       txn;
  logic                res_valid;
  logic                res_ready;
  uhc_pkg::result_t    res;
  logic                wb_req_valid;
  logic                wb_req_ready;
  uhc_pkg::mem_req_t   wb_req;
  logic                wb_rsp_valid;
  uhc_pkg::mem_rsp_t   wb_rsp;

  // Test
  logic                hc_halted;
  uhc_pkg::mbist_bus_t bist;
  logic [12:0]         bist_fail;
  logic [7:0]          bist_fail_bank;
  logic [1:0]          bist_fail_cache;
  logic                bist_fail_frame_list;
  logic                bist_fail_tx_fifo;
  logic                bist_fail_rx_fifo;
  logic                start_toggle;
  logic                tap_active;
  logic                status_hold;
  logic                status_running;
  logic                status_done;
  logic                status_refused;
  logic [12:0]         status_fail;
  logic [15:0]         status_cycles;

  // The scan stitcher drives these from the chain tails
  assign scan_out = 8'h00;

  reset_ctrl u_reset (
    .core_clk     (core_clk),
    .ulpi_clk     (ulpi_clk),
    .hb_clk       (hb_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .hc_reset     (hc_reset),
    .phy_reset    (phy_reset),
    .mbist_hold   (mbist_hold),
    .hb_rst_n     (hb_rst_n),
    .core_rst_n   (core_rst_n),
    .engine_rst_n (engine_rst_n),
    .engine_ready (engine_ready),
    .port_rst_n   (port_rst_n),
    .ulpi_rst_n   (ulpi_rst_n),
    .link_ready   (link_ready),
    .phy_rst_n    (phy_rst_n)
  );

  hbu u_hbu (
    .hb_clk           (hb_clk),
    .hb_rst_n         (hb_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .hb_addr          (hb_addr),
    .hb_cs_n          (hb_cs_n),
    .hb_we_n          (hb_we_n),
    .hb_be_n          (hb_be_n),
    .hb_data_in       (hb_data_in),
    .hb_data_out      (hb_data_out),
    .hb_data_oe       (hb_data_oe),
    .hb_ready         (hb_ready),
    .hb_irq_n         (hb_irq_n),
    .mem_req_valid    (host_req_valid),
    .mem_req_ready    (host_req_ready),
    .mem_req          (host_req),
    .mem_rsp_valid    (host_rsp_valid),
    .mem_rsp          (host_rsp),
    .cmd_run          (cmd_run),
    .cmd_async_en     (cmd_async_en),
    .cmd_periodic_en  (cmd_periodic_en),
    .doorbell         (doorbell),
    .async_list_addr  (async_list_addr),
    .frindex          (frindex),
    .uf_start         (uf_start),
    .uf_cycle         (uf_cycle),
    .irq_threshold    (irq_threshold),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .perf_clear       (perf_clear),
    .sched_idle       (sched_idle),
    .async_active     (async_active),
    .periodic_active  (periodic_active),
    .sts_usbint       (sts_usbint),
    .sts_usberrint    (sts_usberrint),
    .sts_iaa          (sts_iaa),
    .sts_hse          (sts_hse),
    .perf_qh_fetches  (perf_qh_fetches),
    .perf_walk_cycles (perf_walk_cycles),
    .perf_hit_latency (perf_hit_latency),
    .fl_req_valid     (fl_req_valid),
    .fl_req_ready     (fl_req_ready),
    .fl_req_write     (fl_req_write),
    .fl_req_addr      (fl_req_addr),
    .fl_req_wdata     (fl_req_wdata),
    .fl_req_wstrb     (fl_req_wstrb),
    .fl_rsp_valid     (fl_rsp_valid),
    .fl_rsp_rdata     (fl_rsp_rdata),
    .portsc_write     (portsc_write),
    .portsc_wdata     (portsc_wdata),
    .portsc_wstrb     (portsc_wstrb),
    .portsc_rdata     (portsc_rdata),
    .configflag       (configflag),
    .sts_port_change  (sts_port_change),
    .port_enabled     (port_enabled),
    .port_suspended   (port_suspended),
    .sof_req          (sof_req),
    .sof_frame        (sof_frame),
    .hc_reset         (hc_reset),
    .phy_reset        (phy_reset),
    .engine_ready     (engine_ready),
    .hc_halted        (hc_halted)
  );

  bufmem u_bufmem (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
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
    .bist_fail        (bist_fail_bank),
    .scan_en          (scan_en)
  );

  // engine units
  logic [8:0]          lookup_tag;
  logic                lookup_hit;
  logic [5:0]          lookup_slot;
  logic                alloc_valid;
  logic [5:0]          alloc_slot;
  logic                evict_request;
  logic                fill_start;
  logic                fill_end;
  logic                fill_abort;
  logic [5:0]          fill_slot;
  logic [8:0]          fill_tag;
  logic [1:0]          fill_kind;
  logic                fill_ready;
  logic                fill_split;
  logic                fill_complete;
  logic                fill_mark_start;
  logic                fill_mark_complete;
  logic                fill_table;
  logic                mark_valid;
  logic [5:0]          mark_slot;
  logic [8:0]          mark_tag;
  logic                mark_start;
  logic                mark_complete;
  logic                mark_table;
  logic                mark_lost;
  logic                page_valid;
  logic [5:0]          page_slot;
  logic [8:0]          page_tag;
  logic                page_slot_ok;
  logic                flush_async;
  logic                next_set_hit;
  logic                walker_write_valid;
  logic                walker_write_ready;
  logic                walker_write_sram;
  logic [6:0]          walker_write_row;
  logic [63:0]         walker_write_data;
  logic [7:0]          walker_write_strobe;
  logic [QH_SLOTS-1:0] ready_current;
  logic [QH_SLOTS-1:0] ready_next;
  logic [QH_SLOTS-1:0] ready_async;
  logic                pick_valid;
  logic [5:0]          pick_slot;
  logic [QH_SLOTS-1:0] pick_onehot;
  logic                pick_periodic;
  logic                pick_table;
  logic [QH_SLOTS-1:0] release_slots;
  logic [63:0]         read_endpoint;
  logic [63:0]         read_transfer;
  logic                table_current;
  logic                boundary;
  logic                rewalk;
  logic                async_hold;
  logic                async_quiet;
  logic                issue_idle;
  logic                result_taken;
  logic                wback_idle;
  logic                wback_async_idle;
  logic                wake;
  logic                wb_read_valid;
  logic                wb_read_ready;
  logic [5:0]          wb_read_slot;
  logic                wb_read_word;
  logic                wb_read_data_valid;
  logic [63:0]         wb_read_data0;
  logic [63:0]         wb_read_data1;
  logic                wb_write_valid;
  logic                wb_write_ready;
  logic                wb_write_sram;
  logic [6:0]          wb_write_row;
  logic [63:0]         wb_write_data;
  logic [7:0]          wb_write_strobe;
  logic                done_valid;
  logic [5:0]          done_slot;
  logic                done_free;
  logic                done_ready;
  logic                done_complete;
  logic                done_retry;
  logic                page_req_valid;
  logic                page_req_ready;
  logic [5:0]          page_req_slot;
  logic [8:0]          page_req_tag;
  logic [8:0]          page_req_qtd;
  logic                page_req_word2;
  logic                page_req_word3;
  logic [4:1]          page_req_pages;
  logic                sts_hse_walker;
  logic                sts_hse_wback;

  walker #(
    .QH_SLOTS (QH_SLOTS)
  ) u_walker (
    .clk                (core_clk),
    .rst_n              (engine_rst_n),
    .fl_rst_n           (core_rst_n),
    .cmd_run            (cmd_run),
    .cmd_async_en       (cmd_async_en),
    .cmd_periodic_en    (cmd_periodic_en),
    .doorbell           (doorbell),
    .async_list_addr    (async_list_addr),
    .frindex            (frindex),
    .uf_start           (uf_start),
    .snoop_valid        (snoop_valid),
    .perf_clear         (perf_clear),
    .sched_idle         (sched_idle),
    .async_active       (async_active),
    .periodic_active    (periodic_active),
    .sts_iaa            (sts_iaa),
    .sts_hse            (sts_hse_walker),
    .perf_qh_fetches    (perf_qh_fetches),
    .perf_walk_cycles   (perf_walk_cycles),
    .fl_req_valid       (fl_req_valid),
    .fl_req_ready       (fl_req_ready),
    .fl_req_write       (fl_req_write),
    .fl_req_addr        (fl_req_addr),
    .fl_req_wdata       (fl_req_wdata),
    .fl_req_wstrb       (fl_req_wstrb),
    .fl_rsp_valid       (fl_rsp_valid),
    .fl_rsp_rdata       (fl_rsp_rdata),
    .mem_req_valid      (walker_req_valid),
    .mem_req_ready      (walker_req_ready),
    .mem_req            (walker_req),
    .mem_rsp_valid      (walker_rsp_valid),
    .mem_rsp            (walker_rsp),
    .lookup_tag         (lookup_tag),
    .lookup_hit         (lookup_hit),
    .lookup_slot        (lookup_slot),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .evict_request      (evict_request),
    .fill_start         (fill_start),
    .fill_end           (fill_end),
    .fill_abort         (fill_abort),
    .fill_slot          (fill_slot),
    .fill_tag           (fill_tag),
    .fill_kind          (fill_kind),
    .fill_ready         (fill_ready),
    .fill_split         (fill_split),
    .fill_complete      (fill_complete),
    .fill_mark_start    (fill_mark_start),
    .fill_mark_complete (fill_mark_complete),
    .fill_table         (fill_table),
    .mark_valid         (mark_valid),
    .mark_slot          (mark_slot),
    .mark_tag           (mark_tag),
    .mark_start         (mark_start),
    .mark_complete      (mark_complete),
    .mark_table         (mark_table),
    .mark_lost          (mark_lost),
    .page_valid         (page_valid),
    .page_slot          (page_slot),
    .page_tag           (page_tag),
    .page_slot_ok       (page_slot_ok),
    .flush_async        (flush_async),
    .next_set_hit       (next_set_hit),
    .cache_write_valid  (walker_write_valid),
    .cache_write_ready  (walker_write_ready),
    .cache_write_sram   (walker_write_sram),
    .cache_write_row    (walker_write_row),
    .cache_write_data   (walker_write_data),
    .cache_write_strobe (walker_write_strobe),
    .table_current      (table_current),
    .boundary           (boundary),
    .rewalk             (rewalk),
    .async_hold         (async_hold),
    .async_quiet        (async_quiet),
    .issue_idle         (issue_idle),
    .wback_idle         (wback_idle),
    .wback_async_idle   (wback_async_idle),
    .wake               (wake),
    .page_req_valid     (page_req_valid),
    .page_req_ready     (page_req_ready),
    .page_req_slot      (page_req_slot),
    .page_req_tag       (page_req_tag),
    .page_req_qtd       (page_req_qtd),
    .page_req_word2     (page_req_word2),
    .page_req_word3     (page_req_word3),
    .page_req_pages     (page_req_pages),
    .bist               (bist),
    .bist_fail          (bist_fail_frame_list),
    .scan_en            (scan_en)
  );

  qcache #(
    .QH_SLOTS (QH_SLOTS)
  ) u_qcache (
    .clk                 (core_clk),
    .rst_n               (engine_rst_n),
    .sram_rst_n          (core_rst_n),
    .snoop_valid         (snoop_valid),
    .snoop_addr          (snoop_addr),
    .table_current       (table_current),
    .boundary            (boundary),
    .rewalk              (rewalk),
    .next_set_hit        (next_set_hit),
    .lookup_tag          (lookup_tag),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .evict_request       (evict_request),
    .fill_start          (fill_start),
    .fill_end            (fill_end),
    .fill_abort          (fill_abort),
    .fill_slot           (fill_slot),
    .fill_tag            (fill_tag),
    .fill_kind           (fill_kind),
    .fill_ready          (fill_ready),
    .fill_split          (fill_split),
    .fill_complete       (fill_complete),
    .fill_mark_start     (fill_mark_start),
    .fill_mark_complete  (fill_mark_complete),
    .fill_table          (fill_table),
    .mark_valid          (mark_valid),
    .mark_slot           (mark_slot),
    .mark_tag            (mark_tag),
    .mark_start          (mark_start),
    .mark_complete       (mark_complete),
    .mark_table          (mark_table),
    .mark_lost           (mark_lost),
    .page_valid          (page_valid),
    .page_slot           (page_slot),
    .page_tag            (page_tag),
    .page_slot_ok        (page_slot_ok),
    .flush_async         (flush_async),
    .walker_write_valid  (walker_write_valid),
    .walker_write_ready  (walker_write_ready),
    .walker_write_sram   (walker_write_sram),
    .walker_write_row    (walker_write_row),
    .walker_write_data   (walker_write_data),
    .walker_write_strobe (walker_write_strobe),
    .ready_current       (ready_current),
    .ready_next          (ready_next),
    .ready_async         (ready_async),
    .pick_valid          (pick_valid),
    .pick_slot           (pick_slot),
    .pick_onehot         (pick_onehot),
    .pick_periodic       (pick_periodic),
    .pick_table          (pick_table),
    .release_slots       (release_slots),
    .read_endpoint       (read_endpoint),
    .read_transfer       (read_transfer),
    .wb_read_valid       (wb_read_valid),
    .wb_read_ready       (wb_read_ready),
    .wb_read_slot        (wb_read_slot),
    .wb_read_word        (wb_read_word),
    .wb_read_data_valid  (wb_read_data_valid),
    .wb_read_data0       (wb_read_data0),
    .wb_read_data1       (wb_read_data1),
    .wb_write_valid      (wb_write_valid),
    .wb_write_ready      (wb_write_ready),
    .wb_write_sram       (wb_write_sram),
    .wb_write_row        (wb_write_row),
    .wb_write_data       (wb_write_data),
    .wb_write_strobe     (wb_write_strobe),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_free           (done_free),
    .done_ready          (done_ready),
    .done_complete       (done_complete),
    .done_retry          (done_retry),
    .bist                (bist),
    .bist_fail           (bist_fail_cache),
    .scan_en             (scan_en)
  );

  issue #(
    .QH_SLOTS (QH_SLOTS)
  ) u_issue (
    .clk              (core_clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .cmd_run          (cmd_run),
    .uf_cycle         (uf_cycle),
    .perf_clear       (perf_clear),
    .perf_hit_latency (perf_hit_latency),
    .ready_current    (ready_current),
    .ready_next       (ready_next),
    .ready_async      (ready_async),
    .pick_valid       (pick_valid),
    .pick_slot        (pick_slot),
    .pick_onehot      (pick_onehot),
    .pick_periodic    (pick_periodic),
    .pick_table       (pick_table),
    .release_slots    (release_slots),
    .read_endpoint    (read_endpoint),
    .read_transfer    (read_transfer),
    .table_current    (table_current),
    .boundary         (boundary),
    .rewalk           (rewalk),
    .async_hold       (async_hold),
    .async_quiet      (async_quiet),
    .issue_idle       (issue_idle),
    .port_usable      (port_enabled && !port_suspended),
    .txn_valid        (txn_valid),
    .txn_ready        (txn_ready),
    .txn              (txn),
    .result_taken     (result_taken)
  );

  wback u_wback (
    .clk                   (core_clk),
    .rst_n                 (engine_rst_n),
    .scan_en               (scan_en),
    .cmd_run               (cmd_run),
    .frindex               (frindex),
    .uf_start              (uf_start),
    .uf_cycle              (uf_cycle),
    .table_current         (table_current),
    .irq_threshold         (irq_threshold),
    .sts_usbint            (sts_usbint),
    .sts_usberrint         (sts_usberrint),
    .sts_hse               (sts_hse_wback),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .res                   (res),
    .mem_req_valid         (wb_req_valid),
    .mem_req_ready         (wb_req_ready),
    .mem_req               (wb_req),
    .cache_read_valid      (wb_read_valid),
    .cache_read_ready      (wb_read_ready),
    .cache_read_slot       (wb_read_slot),
    .cache_read_word       (wb_read_word),
    .cache_read_data_valid (wb_read_data_valid),
    .cache_read_data0      (wb_read_data0),
    .cache_read_data1      (wb_read_data1),
    .cache_write_valid     (wb_write_valid),
    .cache_write_ready     (wb_write_ready),
    .cache_write_sram      (wb_write_sram),
    .cache_write_row       (wb_write_row),
    .cache_write_data      (wb_write_data),
    .cache_write_strobe    (wb_write_strobe),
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
    .page_req_pages        (page_req_pages),
    .wake                  (wake),
    .result_taken          (result_taken),
    .wback_idle            (wback_idle),
    .wback_async_idle      (wback_async_idle)
  );

  assign sts_hse = sts_hse_walker || sts_hse_wback;
  // end of engine units

  // link-side units
  logic                tx_write_valid;
  logic                tx_write_ready;
  logic [31:0]         tx_write_data;
  logic                tx_read_valid;
  logic                tx_read_ready;
  logic [31:0]         tx_read_data;
  logic [8:0]          tx_read_level;
  logic                rx_write_valid;
  logic                rx_write_ready;
  logic [31:0]         rx_write_data;
  logic                rx_write_reserve;
  logic                rx_write_close;
  logic [31:0]         rx_write_close_data;
  logic                rx_read_valid;
  logic                rx_read_ready;
  logic [31:0]         rx_read_data;
  logic [8:0]          rx_read_level;
  logic                dma_idle;
  logic                link_up;
  logic                phy_req;
  logic                phy_read;
  logic [5:0]          phy_addr;
  logic [7:0]          phy_wdata;
  logic                phy_busy;
  logic                phy_done;
  logic [7:0]          phy_rdata;
  logic                chirp_run;
  logic                resume_run;
  logic                stp_wake;
  logic [1:0]          line_state;
  logic                host_disconnect;
  logic                link_busy;
  logic                line_busy;
  logic                unused_rx_level;

  pdma u_pdma (
    .clk           (core_clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .txn_valid     (txn_valid),
    .txn_ready     (txn_ready),
    .txn           (txn),
    .sof_req       (sof_req),
    .sof_frame     (sof_frame),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res           (res),
    .wb_req_valid  (wb_req_valid),
    .wb_req_ready  (wb_req_ready),
    .wb_req        (wb_req),
    .wb_rsp_valid  (wb_rsp_valid),
    .wb_rsp        (wb_rsp),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req       (dma_req),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp       (dma_rsp),
    .tx_valid      (tx_write_valid),
    .tx_ready      (tx_write_ready),
    .tx_data       (tx_write_data),
    .rx_valid      (rx_read_valid),
    .rx_ready      (rx_read_ready),
    .rx_data       (rx_read_data),
    .idle          (dma_idle)
  );

  ulpi_fifo #(.WRITE_PORT_A(1'b0)) u_tx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (core_clk),
    .wr_rst_n      (engine_rst_n),
    .wr_valid      (tx_write_valid),
    .wr_ready      (tx_write_ready),
    .wr_data       (tx_write_data),
    .wr_reserve    (1'b0),
    .wr_close      (1'b0),
    .wr_close_data (32'h0),
    .rd_clk        (ulpi_clk),
    .rd_rst_n      (ulpi_rst_n),
    .rd_valid      (tx_read_valid),
    .rd_ready      (tx_read_ready),
    .rd_data       (tx_read_data),
    .rd_level      (tx_read_level),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bist          (bist),
    .bist_fail     (bist_fail_tx_fifo),
    .scan_en       (scan_en)
  );

  ulpi_fifo #(.WRITE_PORT_A(1'b1)) u_rx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (ulpi_clk),
    .wr_rst_n      (ulpi_rst_n),
    .wr_valid      (rx_write_valid),
    .wr_ready      (rx_write_ready),
    .wr_data       (rx_write_data),
    .wr_reserve    (rx_write_reserve),
    .wr_close      (rx_write_close),
    .wr_close_data (rx_write_close_data),
    .rd_clk        (core_clk),
    .rd_rst_n      (engine_rst_n),
    .rd_valid      (rx_read_valid),
    .rd_ready      (rx_read_ready),
    .rd_data       (rx_read_data),
    .rd_level      (rx_read_level),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bist          (bist),
    .bist_fail     (bist_fail_rx_fifo),
    .scan_en       (scan_en)
  );

  // The packet DMA reads the RX FIFO by its words, not by its level
  assign unused_rx_level = ^rx_read_level;

  ulpi_link u_link (
    .ulpi_clk        (ulpi_clk),
    .ulpi_rst_n      (ulpi_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (port_rst_n),
    .test_mode       (test_mode),
    .ulpi_data_in    (ulpi_data_in),
    .ulpi_data_out   (ulpi_data_out),
    .ulpi_data_oe    (ulpi_data_oe),
    .ulpi_dir        (ulpi_dir),
    .ulpi_nxt        (ulpi_nxt),
    .ulpi_stp        (ulpi_stp),
    .tx_valid        (tx_read_valid),
    .tx_ready        (tx_read_ready),
    .tx_data         (tx_read_data),
    .tx_level        (tx_read_level),
    .rx_valid        (rx_write_valid),
    .rx_ready        (rx_write_ready),
    .rx_data         (rx_write_data),
    .rx_reserve      (rx_write_reserve),
    .rx_close        (rx_write_close),
    .rx_close_data   (rx_write_close_data),
    .link_up         (link_up),
    .phy_req         (phy_req),
    .phy_read        (phy_read),
    .phy_addr        (phy_addr),
    .phy_wdata       (phy_wdata),
    .phy_busy        (phy_busy),
    .phy_done        (phy_done),
    .phy_rdata       (phy_rdata),
    .chirp_run       (chirp_run),
    .resume_run      (resume_run),
    .stp_wake        (stp_wake),
    .line_state      (line_state),
    .host_disconnect (host_disconnect),
    .link_busy       (link_busy),
    .line_busy       (line_busy)
  );

  port_ctrl u_port (
    .clk             (core_clk),
    .rst_n           (port_rst_n),
    .portsc_write    (portsc_write),
    .portsc_wdata    (portsc_wdata),
    .portsc_wstrb    (portsc_wstrb),
    .portsc_rdata    (portsc_rdata),
    .configflag      (configflag),
    .sts_port_change (sts_port_change),
    .port_enabled    (port_enabled),
    .port_suspended  (port_suspended),
    .port_pwr        (port_pwr),
    .port_ovc_n      (port_ovc_n),
    .pin_line_state  (ulpi_data_in[1:0]),
    .pin_dir         (ulpi_dir),
    .dma_idle        (dma_idle),
    .link_up         (link_up),
    .phy_req         (phy_req),
    .phy_read        (phy_read),
    .phy_addr        (phy_addr),
    .phy_wdata       (phy_wdata),
    .phy_busy        (phy_busy),
    .phy_done        (phy_done),
    .phy_rdata       (phy_rdata),
    .chirp_run       (chirp_run),
    .resume_run      (resume_run),
    .stp_wake        (stp_wake),
    .line_state      (line_state),
    .host_disconnect (host_disconnect),
    .link_busy       (link_busy),
    .line_busy       (line_busy)
  );
  // end of link-side units

  // Fail bits: banks 0 to 7, cache 0 and 1, frame list, TX FIFO, RX FIFO
  assign bist_fail = {bist_fail_rx_fifo, bist_fail_tx_fifo, bist_fail_frame_list,
                      bist_fail_cache, bist_fail_bank};

  tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .start_toggle   (start_toggle),
    .tap_active     (tap_active),
    .status_hold    (status_hold),
    .status_running (status_running),
    .status_done    (status_done),
    .status_refused (status_refused),
    .status_fail    (status_fail),
    .status_cycles  (status_cycles)
  );

  mbist u_mbist (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hc_halted      (hc_halted),
    .port_enabled   (port_enabled),
    .start_toggle   (start_toggle),
    .tap_active     (tap_active),
    .status_hold    (status_hold),
    .status_running (status_running),
    .status_done    (status_done),
    .status_refused (status_refused),
    .status_fail    (status_fail),
    .status_cycles  (status_cycles),
    .mbist_hold     (mbist_hold),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

endmodule
