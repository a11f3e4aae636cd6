// Buffer memory: eight 256x64 banks interleaved by 64-bit word, three requestor ports
//
// Each port offers its head request to the bank it addresses, and a fixed priority picks one
// per bank each cycle (walker, then DMA, then host). A read waits while another port still
// holds an older write to the same word. The winner is registered in the bank channel, straight
// into the macro, and its read data reaches the port's response register a fixed three cycles
// later, so every port gets its responses in order. With no wait a read accepted in cycle t
// gives rsp_valid in cycle t+5.
module bufmem (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                walker_req_valid,
  output logic                walker_req_ready,
  input  uhc_pkg::mem_req_t   walker_req,
  output logic                walker_rsp_valid,
  output uhc_pkg::mem_rsp_t   walker_rsp,

  input  logic                dma_req_valid,
  output logic                dma_req_ready,
  input  uhc_pkg::mem_req_t   dma_req,
  output logic                dma_rsp_valid,
  output uhc_pkg::mem_rsp_t   dma_rsp,

  input  logic                host_req_valid,
  output logic                host_req_ready,
  input  uhc_pkg::mem_req_t   host_req,
  output logic                host_rsp_valid,
  output uhc_pkg::mem_rsp_t   host_rsp,

  input  uhc_pkg::mbist_bus_t bist,
  output logic [7:0]          bist_fail,
  input  logic                scan_en
);

  localparam int unsigned PORTS = 3;
  localparam int unsigned BANKS = 8;

  // Port 0 is the walker, 1 the DMA and 2 the host, in order of priority
  logic              [PORTS-1:0]      req_valid;
  logic              [PORTS-1:0]      req_ready;
  uhc_pkg::mem_req_t [PORTS-1:0]      req;
  logic              [PORTS-1:0]      rsp_valid;
  uhc_pkg::mem_rsp_t [PORTS-1:0]      rsp;

  logic              [PORTS-1:0]      head_valid;
  uhc_pkg::mem_req_t [PORTS-1:0]      head;
  logic              [PORTS-1:0][7:0] head_bank;
  logic              [PORTS-1:0]      head_blocked;
  logic              [PORTS-1:0]      skid_valid;
  logic              [PORTS-1:0]      skid_write;
  logic              [PORTS-1:0][10:0] skid_addr;
  logic              [PORTS-1:0]      issue;
  logic              [PORTS-1:0]      grant;
  logic              [PORTS-1:0]      rsp_load;
  uhc_pkg::mem_rsp_t [PORTS-1:0]      rsp_next;
  logic              [2:0]            same_bank;
  logic              [BANKS-1:0][PORTS-1:0] request;

  // Per-bank pipeline. Each bank loads its slice of the channel registers on its own gated
  // clock, which Verilator's lint reports as several drivers of one signal.
  logic              [BANKS-1:0]      bank_en;
  /* verilator lint_off MULTIDRIVEN */
  logic              [BANKS-1:0]      bank_we;
  logic              [BANKS-1:0][7:0] bank_row;
  logic              [BANKS-1:0][63:0] bank_wdata;
  logic              [BANKS-1:0][7:0] bank_wstrb;
  logic              [BANKS-1:0][PORTS-1:0] bank_port;
  logic              [BANKS-1:0][3:0] bank_tag;
  /* verilator lint_on MULTIDRIVEN */
  logic              [BANKS-1:0]      read_c;
  logic              [BANKS-1:0][PORTS-1:0] port_c;
  logic              [BANKS-1:0][3:0] tag_c;
  logic              [BANKS-1:0]      read_d;
  logic              [BANKS-1:0][PORTS-1:0] port_d;
  logic              [BANKS-1:0][3:0] tag_d;
  logic              [BANKS-1:0][63:0] bank_rdata;

  assign req_valid = {host_req_valid, dma_req_valid, walker_req_valid};
  assign req       = {host_req, dma_req, walker_req};

  assign walker_req_ready = req_ready[0];
  assign dma_req_ready    = req_ready[1];
  assign host_req_ready   = req_ready[2];
  assign walker_rsp_valid = rsp_valid[0];
  assign dma_rsp_valid    = rsp_valid[1];
  assign host_rsp_valid   = rsp_valid[2];
  assign walker_rsp       = rsp[0];
  assign dma_rsp          = rsp[1];
  assign host_rsp         = rsp[2];

  // Requestor-side stages
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0]       other_pop;
    logic [1:0]       other_head_valid;
    logic [1:0]       other_head_write;
    logic [1:0][10:0] other_head_addr;
    logic [1:0]       other_skid_valid;
    logic [1:0]       other_skid_write;
    logic [1:0][10:0] other_skid_addr;

    // Other ports, k = 0 is the next port and k = 1 the one after
    for (genvar k = 0; k < 2; k++) begin : g_other
      assign other_pop[k]        = grant[(p + k + 1) % PORTS];
      assign other_head_valid[k] = head_valid[(p + k + 1) % PORTS];
      assign other_head_write[k] = head[(p + k + 1) % PORTS].write;
      assign other_head_addr[k]  = head[(p + k + 1) % PORTS].addr;
      assign other_skid_valid[k] = skid_valid[(p + k + 1) % PORTS];
      assign other_skid_write[k] = skid_write[(p + k + 1) % PORTS];
      assign other_skid_addr[k]  = skid_addr[(p + k + 1) % PORTS];
    end

    bufmem_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .req_valid        (req_valid[p]),
      .req_ready        (req_ready[p]),
      .req              (req[p]),
      .rsp_valid        (rsp_valid[p]),
      .rsp              (rsp[p]),
      .head_valid       (head_valid[p]),
      .head             (head[p]),
      .head_bank        (head_bank[p]),
      .head_blocked     (head_blocked[p]),
      .skid_valid       (skid_valid[p]),
      .skid_write       (skid_write[p]),
      .skid_addr        (skid_addr[p]),
      .pop              (grant[p]),
      .other_pop        (other_pop),
      .other_head_valid (other_head_valid),
      .other_head_write (other_head_write),
      .other_head_addr  (other_head_addr),
      .other_skid_valid (other_skid_valid),
      .other_skid_write (other_skid_write),
      .other_skid_addr  (other_skid_addr),
      .rsp_load         (rsp_load[p]),
      .rsp_next         (rsp_next[p]),
      .scan_en          (scan_en)
    );
  end

  // Fixed priority per bank, on requests whose bank is decoded in the port
  assign issue = head_valid & ~head_blocked;

  assign same_bank[0] = |(head_bank[0] & head_bank[1]);
  assign same_bank[1] = |(head_bank[0] & head_bank[2]);
  assign same_bank[2] = |(head_bank[1] & head_bank[2]);

  assign grant[0] = issue[0];
  assign grant[1] = issue[1] && !(issue[0] && same_bank[0]);
  assign grant[2] = issue[2] && !(issue[0] && same_bank[1]) && !(issue[1] && same_bank[2]);

  // Each bank repeats the priority on its own request lines, which keeps the select of its
  // 85-bit register short
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) request[b][p] = issue[p] && head_bank[p][b];
    end
  end

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic [63:0] wmask;
    logic        channel_load;
    logic        channel_clk;

    // Bank channel register, straight into the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) bank_en[b] <= 1'b0;
      else        bank_en[b] <= |request[b];
    end

    // Bank channel clock
    assign channel_load = |request[b];

    clock_gate u_channel_clock_gate (
      .clk     (clk),
      .enable  (channel_load),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (request[b][0]) begin
        bank_port[b]  <= 3'b001;
        bank_we[b]    <= head[0].write;
        bank_row[b]   <= head[0].addr[10:3];
        bank_wdata[b] <= head[0].wdata;
        bank_wstrb[b] <= head[0].wstrb;
        bank_tag[b]   <= head[0].tag;
      end else if (request[b][1]) begin
        bank_port[b]  <= 3'b010;
        bank_we[b]    <= head[1].write;
        bank_row[b]   <= head[1].addr[10:3];
        bank_wdata[b] <= head[1].wdata;
        bank_wstrb[b] <= head[1].wstrb;
        bank_tag[b]   <= head[1].tag;
      end else begin
        bank_port[b]  <= 3'b100;
        bank_we[b]    <= head[2].write;
        bank_row[b]   <= head[2].addr[10:3];
        bank_wdata[b] <= head[2].wdata;
        bank_wstrb[b] <= head[2].wstrb;
        bank_tag[b]   <= head[2].tag;
      end
    end

    // Byte strobes fan out to the bit mask without logic
    for (genvar i = 0; i < 64; i++) begin : g_mask
      assign wmask[i] = bank_wstrb[b][i / 8];
    end

    sram_1p_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .en        (bank_en[b]),
      .we        (bank_we[b]),
      .addr      (bank_row[b]),
      .wdata     (bank_wdata[b]),
      .wmask     (wmask),
      .rdata     (bank_rdata[b]),
      .bist      (bist),
      .bist_fail (bist_fail[b]),
      .scan_en   (scan_en)
    );

    // Read tags, in step with the wrapper's read data
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_c[b] <= 1'b0;
        read_d[b] <= 1'b0;
      end else begin
        read_c[b] <= bank_en[b] && !bank_we[b];
        read_d[b] <= read_c[b];
      end
    end

    always_ff @(posedge clk) begin
      port_c[b] <= bank_port[b];
      tag_c[b]  <= bank_tag[b];
      port_d[b] <= port_c[b];
      tag_d[b]  <= tag_c[b];
    end
  end

  // Return path to the requestor-side response registers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rsp_load[p] = 1'b0;
      rsp_next[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_d[b] && port_d[b][p]) begin
          rsp_load[p] = 1'b1;
          rsp_next[p] = rsp_next[p] | {bank_rdata[b], tag_d[b]};
        end
      end
    end
  end

  // Grants go to distinct banks, so a port sees at most one bank answer a cycle
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    logic [BANKS-1:0] answering;
    for (genvar b = 0; b < BANKS; b++) begin : g_answer
      assign answering[b] = read_d[b] && port_d[b][p];
    end
    assert property (@(posedge clk) disable iff (!rst_n) (answering & (answering - 1'b1)) == '0);
  end

endmodule
