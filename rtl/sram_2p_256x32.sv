// 256 x 32 two-port SRAM with its BIST access and compare
//
// Each port runs on its own clock and keeps its own read data flop. In BIST
// both ports take core_clk through their BIST clock pins, and bist.port_b
// selects the port under test. The clock enables are synchronized into each
// port's domain and reset to off, so a port clock stays stopped while its
// domain is held in reset.
module sram_2p_256x32 (
  input  logic                a_clk,
  input  logic                a_rst_n,
  input  logic                a_en,
  input  logic                a_we,
  input  logic [7:0]          a_addr,
  input  logic [31:0]         a_wdata,
  input  logic [31:0]         a_wmask,
  output logic [31:0]         a_rdata,
  input  logic                b_clk,
  input  logic                b_rst_n,
  input  logic                b_en,
  input  logic                b_we,
  input  logic [7:0]          b_addr,
  input  logic [31:0]         b_wdata,
  input  logic [31:0]         b_wmask,
  output logic [31:0]         b_rdata,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  uhc_pkg::mbist_bus_t bist,
  output logic                bist_fail,
  input  logic                scan_en
);

  logic        a_clock_on;
  logic        b_clock_on;
  logic        a_macro_clk;
  logic        b_macro_clk;
  logic        bist_clk;
  logic        a_bist_men;
  logic        b_bist_men;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        bist_read_pending;
  logic [31:0] bist_rdata;
  logic        a_rdata_clk;
  logic        b_rdata_clk;
  logic        bist_rdata_clk;

  // Clock enables
  sync_bit u_a_clock_sync (
    .clk   (a_clk),
    .rst_n (a_rst_n),
    .d     (!bist.clk_off),
    .q     (a_clock_on)
  );

  sync_bit u_b_clock_sync (
    .clk   (b_clk),
    .rst_n (b_rst_n),
    .d     (!bist.clk_off),
    .q     (b_clock_on)
  );

  // Macro clocks
  clock_gate u_a_macro_clock_gate (
    .clk     (a_clk),
    .enable  (a_clock_on),
    .scan_en (scan_en),
    .gclk    (a_macro_clk)
  );

  clock_gate u_b_macro_clock_gate (
    .clk     (b_clk),
    .enable  (b_clock_on),
    .scan_en (scan_en),
    .gclk    (b_macro_clk)
  );

  clock_gate u_bist_clock_gate (
    .clk     (core_clk),
    .enable  (!bist.clk_off),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  // Port under test
  assign a_bist_men = bist.men & !bist.port_b;
  assign b_bist_men = bist.men & bist.port_b;

  // Read enables are tied high, so every write is a write-through. This keeps
  // logic off the write enables, and rdata does not load after a write.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_macro_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  ({16{bist.wpattern}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_macro_clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist.enable),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist.wen),
    .B_BIST_REN  (bist.ren),
    .B_BIST_ADDR (bist.addr),
    .B_BIST_DIN  ({16{bist.wpattern}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Port A read data
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) a_read_pending <= 1'b0;
    else          a_read_pending <= a_en & !a_we;
  end

  // Clock gates rather than load muxes hold the read data, so that nothing
  // sits between DOUT and the capture flops
  clock_gate u_a_rdata_clock_gate (
    .clk     (a_clk),
    .enable  (a_read_pending),
    .scan_en (scan_en),
    .gclk    (a_rdata_clk)
  );

  always_ff @(posedge a_rdata_clk) begin
    a_rdata <= a_dout;
  end

  // Port B read data
  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) b_read_pending <= 1'b0;
    else          b_read_pending <= b_en & !b_we;
  end

  clock_gate u_b_rdata_clock_gate (
    .clk     (b_clk),
    .enable  (b_read_pending),
    .scan_en (scan_en),
    .gclk    (b_rdata_clk)
  );

  always_ff @(posedge b_rdata_clk) begin
    b_rdata <= b_dout;
  end

  // BIST read data, on core_clk for either port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) bist_read_pending <= 1'b0;
    else             bist_read_pending <= bist.enable & bist.men & bist.ren & !bist.wen;
  end

  clock_gate u_bist_rdata_clock_gate (
    .clk     (core_clk),
    .enable  (bist_read_pending),
    .scan_en (scan_en),
    .gclk    (bist_rdata_clk)
  );

  always_ff @(posedge bist_rdata_clk) begin
    bist_rdata <= bist.port_b ? b_dout : a_dout;
  end

  // BIST compare
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bist_fail <= 1'b0;
    else if (bist.clear)
      bist_fail <= 1'b0;
    else if (bist.check && bist_rdata != {16{bist.xpattern}})
      bist_fail <= 1'b1;
  end

endmodule
