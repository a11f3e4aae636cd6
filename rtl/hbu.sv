// Host bus unit
//
// The pin side on hb_clk turns bus accesses into requests for a two-clock FIFO, and the core side
// serves them in order against the buffer memory, the frame list and the registers, then answers
// reads through a second FIFO. The core side also keeps the microframe timer, FRINDEX and the
// interrupt state. Both sides are reset by rst_n alone, and the pin side takes no access until the
// core side is out of reset.
module hbu (
  input  logic                hb_clk,
  input  logic                hb_rst_n,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // Pins
  input  logic [13:0]         hb_addr,
  input  logic                hb_cs_n,
  input  logic                hb_we_n,
  input  logic [1:0]          hb_be_n,
  input  logic [15:0]         hb_data_in,
  output logic [15:0]         hb_data_out,
  output logic [15:0]         hb_data_oe,
  output logic                hb_ready,
  output logic                hb_irq_n,

  // Buffer memory host port
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output uhc_pkg::mem_req_t   mem_req,
  input  logic                mem_rsp_valid,
  input  uhc_pkg::mem_rsp_t   mem_rsp,

  // Schedule engine
  output logic                cmd_run,
  output logic                cmd_async_en,
  output logic                cmd_periodic_en,
  output logic                doorbell,
  output logic [31:5]         async_list_addr,
  output logic [13:0]         frindex,
  output logic                uf_start,
  output logic [14:0]         uf_cycle,
  output logic [7:0]          irq_threshold,
  output logic                snoop_valid,
  output logic [10:0]         snoop_addr,
  output logic                perf_clear,
  input  logic                sched_idle,
  input  logic                async_active,
  input  logic                periodic_active,
  input  logic                sts_usbint,
  input  logic                sts_usberrint,
  input  logic                sts_iaa,
  input  logic                sts_hse,
  input  logic [31:0]         perf_qh_fetches,
  input  logic [31:0]         perf_walk_cycles,
  input  logic [3:0]          perf_hit_latency,

  // Frame list port of the walker
  output logic                fl_req_valid,
  input  logic                fl_req_ready,
  output logic                fl_req_write,
  output logic [7:0]          fl_req_addr,
  output logic [31:0]         fl_req_wdata,
  output logic [3:0]          fl_req_wstrb,
  input  logic                fl_rsp_valid,
  input  logic [31:0]         fl_rsp_rdata,

  // Root port
  output logic                portsc_write,
  output logic [31:0]         portsc_wdata,
  output logic [3:0]          portsc_wstrb,
  input  logic [31:0]         portsc_rdata,
  output logic                configflag,
  input  logic                sts_port_change,
  input  logic                port_enabled,
  input  logic                port_suspended,

  // Packet DMA
  output logic                sof_req,
  output logic [10:0]         sof_frame,

  // Resets and test
  output logic                hc_reset,
  output logic                phy_reset,
  input  logic                engine_ready,
  output logic                hc_halted
);

  logic        core_alive;
  logic        core_ready;
  logic        irq;
  logic        irq_hb;

  logic        request_push;
  logic [32:0] request_write_data;
  logic        request_full;
  logic        request_pop;
  logic [32:0] request_read_data;
  logic        request_empty;

  logic        response_push;
  logic [15:0] response_write_data;
  logic        response_full;
  logic        response_pop;
  logic [15:0] response_read_data;
  logic        response_empty;

  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic [31:0] reg_rdata;
  logic [15:0] reg_stored;

  logic        frindex_write;
  logic [13:0] frindex_wdata;
  logic        rollover;

  // Core side ready for the pin side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_alive <= 1'b0;
    else             core_alive <= 1'b1;
  end

  sync_bit u_sync_core_ready (
    .clk   (hb_clk),
    .rst_n (hb_rst_n),
    .d     (core_alive),
    .q     (core_ready)
  );

  sync_bit u_sync_irq (
    .clk   (hb_clk),
    .rst_n (hb_rst_n),
    .d     (irq),
    .q     (irq_hb)
  );

  // Pin side
  hbu_pins u_pins (
    .clk         (hb_clk),
    .rst_n       (hb_rst_n),
    .hb_addr     (hb_addr),
    .hb_cs_n     (hb_cs_n),
    .hb_we_n     (hb_we_n),
    .hb_be_n     (hb_be_n),
    .hb_data_in  (hb_data_in),
    .hb_data_out (hb_data_out),
    .hb_data_oe  (hb_data_oe),
    .hb_ready    (hb_ready),
    .hb_irq_n    (hb_irq_n),
    .core_ready  (core_ready),
    .irq         (irq_hb),
    .req_push    (request_push),
    .req_data    (request_write_data),
    .req_full    (request_full),
    .rsp_empty   (response_empty),
    .rsp_data    (response_read_data),
    .rsp_pop     (response_pop)
  );

  // Crossings
  hbu_fifo #(
    .WIDTH      (33),
    .DEPTH_BITS (2)
  ) u_request_fifo (
    .write_clk   (hb_clk),
    .write_rst_n (hb_rst_n),
    .push        (request_push),
    .write_data  (request_write_data),
    .full        (request_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .pop         (request_pop),
    .read_data   (request_read_data),
    .empty       (request_empty)
  );

  hbu_fifo #(
    .WIDTH      (16),
    .DEPTH_BITS (2)
  ) u_response_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .push        (response_push),
    .write_data  (response_write_data),
    .full        (response_full),
    .read_clk    (hb_clk),
    .read_rst_n  (hb_rst_n),
    .pop         (response_pop),
    .read_data   (response_read_data),
    .empty       (response_empty)
  );

  // Core side
  hbu_access u_access (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .req_empty     (request_empty),
    .req_data      (request_read_data),
    .req_pop       (request_pop),
    .rsp_push      (response_push),
    .rsp_data      (response_write_data),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req       (mem_req),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_rdata (mem_rsp.rdata),
    .fl_req_valid  (fl_req_valid),
    .fl_req_ready  (fl_req_ready),
    .fl_req_write  (fl_req_write),
    .fl_req_addr   (fl_req_addr),
    .fl_req_wdata  (fl_req_wdata),
    .fl_req_wstrb  (fl_req_wstrb),
    .fl_rsp_valid  (fl_rsp_valid),
    .fl_rsp_rdata  (fl_rsp_rdata),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata),
    .reg_stored    (reg_stored),
    .scan_en       (scan_en)
  );

  hbu_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_rdata        (reg_rdata),
    .reg_stored       (reg_stored),
    .cmd_run          (cmd_run),
    .cmd_async_en     (cmd_async_en),
    .cmd_periodic_en  (cmd_periodic_en),
    .doorbell         (doorbell),
    .async_list_addr  (async_list_addr),
    .irq_threshold    (irq_threshold),
    .perf_clear       (perf_clear),
    .hc_halted        (hc_halted),
    .hc_reset         (hc_reset),
    .phy_reset        (phy_reset),
    .engine_ready     (engine_ready),
    .irq              (irq),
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
    .frindex          (frindex),
    .rollover         (rollover),
    .frindex_write    (frindex_write),
    .frindex_wdata    (frindex_wdata),
    .portsc_write     (portsc_write),
    .portsc_wdata     (portsc_wdata),
    .portsc_wstrb     (portsc_wstrb),
    .portsc_rdata     (portsc_rdata),
    .configflag       (configflag),
    .sts_port_change  (sts_port_change),
    .scan_en          (scan_en)
  );

  hbu_timer u_timer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (hc_reset),
    .run            (cmd_run),
    .frindex_write  (frindex_write),
    .frindex_wdata  (frindex_wdata),
    .port_enabled   (port_enabled),
    .port_suspended (port_suspended),
    .frindex        (frindex),
    .uf_start       (uf_start),
    .uf_cycle       (uf_cycle),
    .rollover       (rollover),
    .sof_req        (sof_req),
    .sof_frame      (sof_frame),
    .scan_en        (scan_en)
  );

  // Snoop of every host memory write, in its accept cycle
  assign snoop_valid = mem_req_valid && mem_req_ready && mem_req.write;
  assign snoop_addr  = mem_req.addr;

  // The doorbell leaves only when no host memory write is waiting for the buffer memory
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(doorbell && mem_req_valid));

  // Host reads carry tag 0
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !mem_rsp_valid || mem_rsp.tag == 4'h0);

  // One read is outstanding at a time, so the response FIFO always has room
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(response_push && response_full));

endmodule
