// EHCI capability and operational registers, CHIPCTL and the performance counters
//
// Writes arrive as whole dwords with byte strobes from the access sequencer, reads return the
// dword one cycle after reg_read, with a mask of the low-half bits that read back as written.
// USBCMD.HCRESET holds the operational registers, the engine and the port in reset for a fixed 32
// core cycles and then clears itself, with no handshake to the ULPI domain. The doorbell is taken
// only while the engine is out of reset, and a request that the engine loses to a reset is dropped.
// Every status bit is set in the cycle after its source reports it (the write-back unit holds
// USBINT and USBERRINT for the interrupt threshold), and hb_irq_n follows (USBSTS & USBINTR) over
// bits 5:0.
module hbu_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [3:0]  reg_wstrb,
  output logic [31:0] reg_rdata,
  output logic [15:0] reg_stored,

  output logic        cmd_run,
  output logic        cmd_async_en,
  output logic        cmd_periodic_en,
  output logic        doorbell,
  output logic [31:5] async_list_addr,
  output logic [7:0]  irq_threshold,
  output logic        perf_clear,
  output logic        hc_halted,
  output logic        hc_reset,
  output logic        phy_reset,
  input  logic        engine_ready,
  output logic        irq,

  input  logic        sched_idle,
  input  logic        async_active,
  input  logic        periodic_active,
  input  logic        sts_usbint,
  input  logic        sts_usberrint,
  input  logic        sts_iaa,
  input  logic        sts_hse,
  input  logic [31:0] perf_qh_fetches,
  input  logic [31:0] perf_walk_cycles,
  input  logic [3:0]  perf_hit_latency,

  input  logic [13:0] frindex,
  input  logic        rollover,
  output logic        frindex_write,
  output logic [13:0] frindex_wdata,

  output logic        portsc_write,
  output logic [31:0] portsc_wdata,
  output logic [3:0]  portsc_wstrb,
  input  logic [31:0] portsc_rdata,
  output logic        configflag,
  input  logic        sts_port_change,

  input  logic        scan_en
);

  // Dword index from 0x6000
  localparam logic [5:0] ADDR_CAPLENGTH    = 6'h00;
  localparam logic [5:0] ADDR_HCSPARAMS    = 6'h01;
  localparam logic [5:0] ADDR_HCCPARAMS    = 6'h02;
  localparam logic [5:0] ADDR_USBCMD       = 6'h08;
  localparam logic [5:0] ADDR_USBSTS       = 6'h09;
  localparam logic [5:0] ADDR_USBINTR      = 6'h0a;
  localparam logic [5:0] ADDR_FRINDEX      = 6'h0b;
  localparam logic [5:0] ADDR_PERIODICBASE = 6'h0d;
  localparam logic [5:0] ADDR_ASYNCLIST    = 6'h0e;
  localparam logic [5:0] ADDR_CONFIGFLAG   = 6'h18;
  localparam logic [5:0] ADDR_PORTSC       = 6'h19;
  localparam logic [5:0] ADDR_CHIPCTL      = 6'h20;
  localparam logic [5:0] ADDR_PERFCTL      = 6'h21;
  localparam logic [5:0] ADDR_PERF_FETCHES = 6'h22;
  localparam logic [5:0] ADDR_PERF_CYCLES  = 6'h23;
  localparam logic [5:0] ADDR_PERF_LATENCY = 6'h24;

  // HCIVERSION 1.00, CAPLENGTH 0x20
  localparam logic [31:0] VALUE_CAPLENGTH = 32'h0100_0020;
  // one port, port power control
  localparam logic [31:0] VALUE_HCSPARAMS = 32'h0000_0011;
  // isochronous scheduling threshold 2 microframes, programmable frame list flag
  localparam logic [31:0] VALUE_HCCPARAMS = 32'h0000_0022;

  localparam logic [7:0] ITC_DEFAULT     = 8'h08;
  localparam int unsigned HCRESET_CYCLES = 32;

  logic [4:0] reset_count;
  logic       op_clear;
  logic       write_enable;
  logic       write_cmd;
  logic       write_sts;
  logic       write_intr;
  logic       write_async;
  logic       write_config;

  logic       iaa_request;
  logic       ring;
  logic [7:0] itc;
  logic [5:0] usbintr;
  logic       sts_int;
  logic       sts_err;
  logic       sts_pcd;
  logic       sts_flr;
  logic       sts_hse_bit;
  logic       sts_iaa_bit;
  logic [5:0] sts_clear;
  logic [31:0] usbcmd_value;
  logic [31:0] usbsts_value;
  logic [31:5] async_list_next;

  logic        reset_count_load;
  logic        reset_count_clk;
  logic        itc_load;
  logic        itc_clk;
  logic        usbintr_load;
  logic        usbintr_clk;
  logic        async_list_load;
  logic        async_list_clk;
  logic        portsc_load;
  logic        portsc_clk;
  logic        read_load;
  logic        read_clk;

  // HCRESET sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hc_reset <= 1'b0;
    end else if (hc_reset) begin
      if (reset_count == 5'(HCRESET_CYCLES - 1)) hc_reset <= 1'b0;
    end else if (write_cmd && reg_wstrb[0] && reg_wdata[1]) begin
      hc_reset <= 1'b1;
    end
  end

  // HCRESET count clock
  assign reset_count_load = hc_reset || (write_cmd && reg_wstrb[0] && reg_wdata[1]);

  clock_gate u_reset_count_clock_gate (
    .clk     (clk),
    .enable  (reset_count_load),
    .scan_en (scan_en),
    .gclk    (reset_count_clk)
  );

  always_ff @(posedge reset_count_clk or negedge rst_n) begin
    if (!rst_n)        reset_count <= '0;
    else if (hc_reset) reset_count <= reset_count + 1'b1;
    else               reset_count <= '0;
  end

  assign op_clear     = hc_reset;
  assign write_enable = reg_write && !hc_reset;
  assign write_cmd    = write_enable && reg_addr == ADDR_USBCMD;
  assign write_sts    = write_enable && reg_addr == ADDR_USBSTS;
  assign write_intr   = write_enable && reg_addr == ADDR_USBINTR;
  assign write_async  = write_enable && reg_addr == ADDR_ASYNCLIST;
  assign write_config = write_enable && reg_addr == ADDR_CONFIGFLAG;

  // Doorbell, not while a reset is asked for in the same write or the engine is held in reset
  assign ring = write_cmd && reg_wstrb[0] && reg_wdata[6] && !reg_wdata[1] && !iaa_request && engine_ready;

  // USBCMD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_run         <= 1'b0;
      cmd_periodic_en <= 1'b0;
      cmd_async_en    <= 1'b0;
      iaa_request     <= 1'b0;
      doorbell        <= 1'b0;
    end else if (op_clear) begin
      cmd_run         <= 1'b0;
      cmd_periodic_en <= 1'b0;
      cmd_async_en    <= 1'b0;
      iaa_request     <= 1'b0;
      doorbell        <= 1'b0;
    end else begin
      doorbell <= ring;

      if (write_cmd && reg_wstrb[0]) begin
        cmd_run         <= reg_wdata[0];
        cmd_periodic_en <= reg_wdata[4];
        cmd_async_en    <= reg_wdata[5];
      end

      // A system error stops the schedule
      if (sts_hse) cmd_run <= 1'b0;

      // The walker forgets the doorbell in an engine reset, and no IAA will follow
      if (sts_iaa || !engine_ready) iaa_request <= 1'b0;
      else if (ring)                iaa_request <= 1'b1;
    end
  end

  // Interrupt threshold control clock
  assign itc_load = op_clear || (write_cmd && reg_wstrb[2]);

  clock_gate u_itc_clock_gate (
    .clk     (clk),
    .enable  (itc_load),
    .scan_en (scan_en),
    .gclk    (itc_clk)
  );

  always_ff @(posedge itc_clk or negedge rst_n) begin
    if (!rst_n)        itc <= ITC_DEFAULT;
    else if (op_clear) itc <= ITC_DEFAULT;
    else               itc <= reg_wdata[23:16];
  end

  assign irq_threshold = itc;

  // HCHalted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          hc_halted <= 1'b1;
    else if (op_clear)   hc_halted <= 1'b1;
    else if (cmd_run)    hc_halted <= 1'b0;
    else if (sched_idle) hc_halted <= 1'b1;
  end

  // USBSTS
  assign sts_clear = write_sts && reg_wstrb[0] ? reg_wdata[5:0] : 6'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_int     <= 1'b0;
      sts_err     <= 1'b0;
      sts_pcd     <= 1'b0;
      sts_flr     <= 1'b0;
      sts_hse_bit <= 1'b0;
      sts_iaa_bit <= 1'b0;
    end else if (op_clear) begin
      sts_int     <= 1'b0;
      sts_err     <= 1'b0;
      sts_pcd     <= 1'b0;
      sts_flr     <= 1'b0;
      sts_hse_bit <= 1'b0;
      sts_iaa_bit <= 1'b0;
    end else begin
      sts_int     <= (sts_int && !sts_clear[0]) || sts_usbint;
      sts_err     <= (sts_err && !sts_clear[1]) || sts_usberrint;
      sts_pcd     <= (sts_pcd && !sts_clear[2]) || sts_port_change;
      sts_flr     <= (sts_flr && !sts_clear[3]) || rollover;
      sts_hse_bit <= (sts_hse_bit && !sts_clear[4]) || sts_hse;
      sts_iaa_bit <= (sts_iaa_bit && !sts_clear[5]) || sts_iaa;
    end
  end

  // USBINTR clock
  assign usbintr_load = op_clear || (write_intr && reg_wstrb[0]);

  clock_gate u_usbintr_clock_gate (
    .clk     (clk),
    .enable  (usbintr_load),
    .scan_en (scan_en),
    .gclk    (usbintr_clk)
  );

  always_ff @(posedge usbintr_clk or negedge rst_n) begin
    if (!rst_n)        usbintr <= '0;
    else if (op_clear) usbintr <= '0;
    else               usbintr <= reg_wdata[5:0];
  end

  // ASYNCLISTADDR clock, bytes without a strobe keep their value
  assign async_list_load = op_clear || write_async;

  assign async_list_next = {reg_wstrb[3] ? reg_wdata[31:24] : async_list_addr[31:24],
                            reg_wstrb[2] ? reg_wdata[23:16] : async_list_addr[23:16],
                            reg_wstrb[1] ? reg_wdata[15:8]  : async_list_addr[15:8],
                            reg_wstrb[0] ? reg_wdata[7:5]   : async_list_addr[7:5]};

  clock_gate u_async_list_clock_gate (
    .clk     (clk),
    .enable  (async_list_load),
    .scan_en (scan_en),
    .gclk    (async_list_clk)
  );

  always_ff @(posedge async_list_clk or negedge rst_n) begin
    if (!rst_n)        async_list_addr <= '0;
    else if (op_clear) async_list_addr <= '0;
    else               async_list_addr <= async_list_next;
  end

  // CONFIGFLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                            configflag <= 1'b0;
    else if (op_clear)                     configflag <= 1'b0;
    else if (write_config && reg_wstrb[0]) configflag <= reg_wdata[0];
  end

  // FRINDEX is written only while halted
  assign frindex_write = write_enable && reg_addr == ADDR_FRINDEX && hc_halted &&
                         reg_wstrb[1:0] != 2'b00;
  assign frindex_wdata = {reg_wstrb[1] ? reg_wdata[13:8] : frindex[13:8],
                          reg_wstrb[0] ? reg_wdata[7:0]  : frindex[7:0]};

  // PORTSC goes to the port controller, CHIPCTL and PERFCTL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      portsc_write <= 1'b0;
      phy_reset    <= 1'b0;
      perf_clear   <= 1'b0;
    end else begin
      portsc_write <= write_enable && reg_addr == ADDR_PORTSC;
      if (reg_write && reg_addr == ADDR_CHIPCTL && reg_wstrb[0]) phy_reset <= reg_wdata[0];
      perf_clear <= reg_write && reg_addr == ADDR_PERFCTL && reg_wstrb[0] && reg_wdata[0];
    end
  end

  // PORTSC write data clock
  assign portsc_load = write_enable && reg_addr == ADDR_PORTSC;

  clock_gate u_portsc_clock_gate (
    .clk     (clk),
    .enable  (portsc_load),
    .scan_en (scan_en),
    .gclk    (portsc_clk)
  );

  always_ff @(posedge portsc_clk or negedge rst_n) begin
    if (!rst_n) begin
      portsc_wdata <= '0;
      portsc_wstrb <= '0;
    end else begin
      portsc_wdata <= reg_wdata;
      portsc_wstrb <= reg_wstrb;
    end
  end

  // Interrupt level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) irq <= 1'b0;
    else        irq <= |({sts_iaa_bit, sts_hse_bit, sts_flr, sts_pcd, sts_err, sts_int} & usbintr);
  end

  // Read data
  assign usbcmd_value = {8'h00, itc, 8'h00, 1'b0, iaa_request, cmd_async_en, cmd_periodic_en,
                         2'b10, hc_reset, cmd_run};
  assign usbsts_value = {16'h0000, async_active, periodic_active, 1'b0, hc_halted, 6'h00,
                         sts_iaa_bit, sts_hse_bit, sts_flr, sts_pcd, sts_err, sts_int};

  assign read_load = reg_read;

  clock_gate u_read_clock_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (reg_addr)
      ADDR_CAPLENGTH:    reg_rdata <= VALUE_CAPLENGTH;
      ADDR_HCSPARAMS:    reg_rdata <= VALUE_HCSPARAMS;
      ADDR_HCCPARAMS:    reg_rdata <= VALUE_HCCPARAMS;
      ADDR_USBCMD:       reg_rdata <= usbcmd_value;
      ADDR_USBSTS:       reg_rdata <= usbsts_value;
      ADDR_USBINTR:      reg_rdata <= {26'h0, usbintr};
      ADDR_FRINDEX:      reg_rdata <= {18'h0, frindex};
      ADDR_PERIODICBASE: reg_rdata <= 32'h0000_4000;
      ADDR_ASYNCLIST:    reg_rdata <= {async_list_addr, 5'h00};
      ADDR_CONFIGFLAG:   reg_rdata <= {31'h0, configflag};
      ADDR_PORTSC:       reg_rdata <= portsc_rdata;
      ADDR_CHIPCTL:      reg_rdata <= {31'h0, phy_reset};
      ADDR_PERF_FETCHES: reg_rdata <= perf_qh_fetches;
      ADDR_PERF_CYCLES:  reg_rdata <= perf_walk_cycles;
      ADDR_PERF_LATENCY: reg_rdata <= {28'h0, perf_hit_latency};
      default:           reg_rdata <= 32'h0000_0000;
    endcase

    // Low-half bits that read back as written, for reads of a staged low half
    case (reg_addr)
      ADDR_USBCMD:     reg_stored <= 16'h0031;
      ADDR_USBINTR:    reg_stored <= 16'h003f;
      ADDR_FRINDEX:    reg_stored <= hc_halted ? 16'h3fff : 16'h0000;
      ADDR_ASYNCLIST:  reg_stored <= 16'hffe0;
      ADDR_CONFIGFLAG: reg_stored <= 16'h0001;
      ADDR_CHIPCTL:    reg_stored <= 16'h0001;
      default:         reg_stored <= 16'h0000;
    endcase
  end

endmodule
