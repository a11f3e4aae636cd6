// 256 x 32 single-port SRAM with its BIST access and compare
module sram_1p_256x32 (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [31:0]         wdata,
  input  logic [31:0]         wmask,
  output logic [31:0]         rdata,
  input  uhc_pkg::mbist_bus_t bist,
  output logic                bist_fail,
  input  logic                scan_en
);

  logic        macro_clk;
  logic        rdata_clk;
  logic        bist_men;
  logic [31:0] dout;
  logic        read_pending;

  // Macro clock, stopped while BIST enable changes
  clock_gate u_macro_clock_gate (
    .clk     (clk),
    .enable  (!bist.clk_off),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // Phase B of the march is for two-port memories only
  assign bist_men = bist.men & !bist.port_b;

  // Read enable is tied high, so every write is a write-through. This keeps
  // logic off the write enable, and rdata does not load after a write.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  ({16{bist.wpattern}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read data capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           read_pending <= 1'b0;
    else if (bist.enable) read_pending <= bist_men & bist.ren & !bist.wen;
    else                  read_pending <= en & !we;
  end

  // A clock gate rather than a load mux holds rdata, so that nothing sits
  // between DOUT and the capture flops
  clock_gate u_rdata_clock_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

  // BIST compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist.clear)
      bist_fail <= 1'b0;
    else if (bist.check && !bist.port_b && rdata != {16{bist.xpattern}})
      bist_fail <= 1'b1;
  end

endmodule
