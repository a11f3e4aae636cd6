// The four engine units wired as in the core
module engine_harness #(
  parameter int unsigned QH_SLOTS = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_run,
  input  logic                cmd_async_en,
  input  logic                cmd_periodic_en,
  input  logic                doorbell,
  input  logic [31:5]         async_list_addr,
  input  logic [13:0]         frindex,
  input  logic                uf_start,
  input  logic [14:0]         uf_cycle,
  input  logic                perf_clear,
  input  logic [7:0]          irq_threshold,
  input  logic                port_enabled,
  input  logic                snoop_valid,
  input  logic [10:0]         snoop_addr,
  input  logic                fl_req_valid,
  output logic                fl_req_ready,
  input  logic                fl_req_write,
  input  logic [7:0]          fl_req_addr,
  input  logic [31:0]         fl_req_wdata,
  input  logic [3:0]          fl_req_wstrb,
  output logic                fl_rsp_valid,
  output logic [31:0]         fl_rsp_rdata,
  output logic                walker_req_valid,
  input  logic                walker_req_ready,
  output uhc_pkg::mem_req_t   walker_req,
  input  logic                walker_rsp_valid,
  input  uhc_pkg::mem_rsp_t   walker_rsp,
  output logic                dma_req_valid,
  input  logic                dma_req_ready,
  output uhc_pkg::mem_req_t   dma_req,
  output logic                txn_valid,
  input  logic                txn_ready,
  output uhc_pkg::txn_t       txn,
  input  logic                res_valid,
  output logic                res_ready,
  input  uhc_pkg::result_t    res,
  output logic                sched_idle,
  output logic                async_active,
  output logic                periodic_active,
  output logic                sts_usbint,
  output logic                sts_usberrint,
  output logic                sts_iaa,
  output logic                sts_hse,
  output logic [31:0]         perf_qh_fetches,
  output logic [31:0]         perf_walk_cycles,
  output logic [3:0]          perf_hit_latency,
  input  uhc_pkg::mbist_bus_t bist
);
  logic engine_rst_n;
  logic core_rst_n;
  logic core_clk;
  logic scan_en;
  logic port_suspended;
  logic bist_fail_frame_list;
  logic [1:0] bist_fail_cache;
  logic wb_req_valid;
  logic wb_req_ready;
  uhc_pkg::mem_req_t wb_req;

  assign engine_rst_n = rst_n;
  assign core_rst_n = rst_n;
  assign core_clk = clk;
  assign scan_en = 1'b0;
  assign port_suspended = 1'b0;
  assign dma_req_valid = wb_req_valid;
  assign dma_req = wb_req;
  assign wb_req_ready = dma_req_ready;

`include "engine_region.svh"

endmodule
