`timescale 1ns/1ps

// Unit testbench of the TAP, the memory BIST controller and the SRAM wrappers
//
// Runs the march over the 13 wrappers on the library's SRAM models, driven
// through the TAP. The run is chosen with +test=NAME: basic, stuck, refuse,
// abort, trst or stopped (each status read after a wait with TCK stopped). The stuck run needs a model with a stuck cell (see run.sh)
// and +expect_fail=N, the memory that must fail.
module mbist_tb;

  import uhc_pkg::*;

  localparam realtime CORE_PERIOD = 7.299ns;
  localparam realtime ULPI_PERIOD = 16.667ns;
  localparam realtime TCK_PERIOD  = 50ns;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1554_8001;

  // Clocks and pins
  logic core_clk     = 1'b0;
  logic ulpi_clk     = 1'b0;
  logic tck          = 1'b0;
  logic rst_n        = 1'b1;
  logic trst_n       = 1'b1;
  logic tms          = 1'b1;
  logic tdi          = 1'b0;
  logic hc_halted    = 1'b1;
  logic port_enabled = 1'b0;
  logic tdo;
  logic tdo_en;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(ULPI_PERIOD / 2) ulpi_clk = !ulpi_clk;

  // Resets as the reset controller makes them
  logic core_rst_n;
  logic engine_rst_n;
  logic ulpi_rst_n;
  logic mbist_hold;

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  sync_reset u_engine_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n && !mbist_hold),
    .test_mode (1'b0),
    .rst_n_out (engine_rst_n)
  );

  sync_reset u_ulpi_reset (
    .clk       (ulpi_clk),
    .rst_n_in  (rst_n && !mbist_hold),
    .test_mode (1'b0),
    .rst_n_out (ulpi_rst_n)
  );

  // TAP and BIST controller
  logic        start_toggle;
  logic        tap_active;
  logic        status_hold;
  logic        status_running;
  logic        status_done;
  logic        status_refused;
  logic [12:0] status_fail;
  logic [15:0] status_cycles;
  mbist_bus_t  bist;
  logic [12:0] bist_fail;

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

  // Functional access to bank 0 and the TX FIFO
  logic        bank_en    = 1'b0;
  logic        bank_we    = 1'b0;
  logic [7:0]  bank_addr  = 8'd0;
  logic [63:0] bank_wdata = 64'd0;
  logic [63:0] bank_wmask = 64'd0;
  logic [63:0] bank_rdata;
  logic        tx_read_en    = 1'b0;
  logic [7:0]  tx_read_addr  = 8'd0;
  logic [31:0] tx_rdata;
  logic        tx_write_en   = 1'b0;
  logic [7:0]  tx_write_addr = 8'd0;
  logic [31:0] tx_wdata      = 32'd0;

  // Memories, in the order of the fail bits
  for (genvar i = 0; i < 8; i++) begin : u_bank
    logic [63:0] rdata;

    sram_1p_256x64 u_sram (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .en        (i == 0 ? bank_en : 1'b0),
      .we        (bank_we),
      .addr      (bank_addr),
      .wdata     (bank_wdata),
      .wmask     (bank_wmask),
      .rdata     (rdata),
      .bist      (bist),
      .bist_fail (bist_fail[i]),
      .scan_en   (1'b0)
    );
  end

  assign bank_rdata = u_bank[0].rdata;

  for (genvar i = 0; i < 2; i++) begin : u_cache
    logic [63:0] rdata;

    sram_1p_256x64 u_sram (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .en        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wdata     (64'd0),
      .wmask     (64'd0),
      .rdata     (rdata),
      .bist      (bist),
      .bist_fail (bist_fail[8 + i]),
      .scan_en   (1'b0)
    );
  end

  logic [31:0] frame_list_rdata;

  sram_1p_256x32 u_frame_list (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .en        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (32'd0),
    .wmask     (32'd0),
    .rdata     (frame_list_rdata),
    .bist      (bist),
    .bist_fail (bist_fail[10]),
    .scan_en   (1'b0)
  );

  // TX FIFO: the link reads on port A, the DMA writes on port B
  logic [31:0] tx_b_rdata;

  sram_2p_256x32 u_tx_fifo (
    .a_clk      (ulpi_clk),
    .a_rst_n    (ulpi_rst_n),
    .a_en       (tx_read_en),
    .a_we       (1'b0),
    .a_addr     (tx_read_addr),
    .a_wdata    (32'd0),
    .a_wmask    (32'd0),
    .a_rdata    (tx_rdata),
    .b_clk      (core_clk),
    .b_rst_n    (engine_rst_n),
    .b_en       (tx_write_en),
    .b_we       (1'b1),
    .b_addr     (tx_write_addr),
    .b_wdata    (tx_wdata),
    .b_wmask    ({32{1'b1}}),
    .b_rdata    (tx_b_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist       (bist),
    .bist_fail  (bist_fail[11]),
    .scan_en    (1'b0)
  );

  // RX FIFO: the link writes on port A, the DMA reads on port B
  logic [31:0] rx_a_rdata;
  logic [31:0] rx_b_rdata;

  sram_2p_256x32 u_rx_fifo (
    .a_clk      (ulpi_clk),
    .a_rst_n    (ulpi_rst_n),
    .a_en       (1'b0),
    .a_we       (1'b1),
    .a_addr     (8'd0),
    .a_wdata    (32'd0),
    .a_wmask    ({32{1'b1}}),
    .a_rdata    (rx_a_rdata),
    .b_clk      (core_clk),
    .b_rst_n    (engine_rst_n),
    .b_en       (1'b0),
    .b_we       (1'b0),
    .b_addr     (8'd0),
    .b_wdata    (32'd0),
    .b_wmask    (32'd0),
    .b_rdata    (rx_b_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist       (bist),
    .bist_fail  (bist_fail[12]),
    .scan_en    (1'b0)
  );

  // Error count
  int errors = 0;

  function automatic void error(input string message);
    $display("%t ERROR %s", $realtime, message);
    errors++;
  endfunction

  // TDO may change only on a falling edge of TCK, or while trst_n resets it
  realtime last_tck_fall = 0;

  always @(negedge tck) last_tck_fall = $realtime;

  always @(tdo or tdo_en) begin
    if (trst_n === 1'b1 && $realtime != last_tck_fall && $realtime > 0)
      error("TDO changed away from a falling TCK edge");
  end

  // No macro clock edge may come within two core cycles of a BIST enable
  // change. A reset abort is allowed a clock edge just before it. The checks
  // start once the first reset is over.
  logic [15:0] macro_clocks;
  logic [15:0] macro_clocks_last = '0;
  realtime     last_macro_edge   = 0;
  realtime     last_switch       = -1us;
  logic        abort_switch      = 1'b0;
  logic        checks_on         = 1'b0;

  assign macro_clocks = {
    u_rx_fifo.bist_clk, u_rx_fifo.b_macro_clk, u_rx_fifo.a_macro_clk,
    u_tx_fifo.bist_clk, u_tx_fifo.b_macro_clk, u_tx_fifo.a_macro_clk,
    u_frame_list.macro_clk, u_cache[1].u_sram.macro_clk, u_cache[0].u_sram.macro_clk,
    u_bank[7].u_sram.macro_clk, u_bank[6].u_sram.macro_clk, u_bank[5].u_sram.macro_clk,
    u_bank[4].u_sram.macro_clk, u_bank[3].u_sram.macro_clk, u_bank[2].u_sram.macro_clk,
    u_bank[1].u_sram.macro_clk
  };

  always @(macro_clocks) begin
    if (checks_on && |(macro_clocks & ~macro_clocks_last)) begin
      last_macro_edge = $realtime;
      if ($realtime - last_switch < 2 * CORE_PERIOD)
        error("macro clock edge right after a BIST enable change");
    end
    macro_clocks_last = macro_clocks;
  end

  always @(bist.enable) begin
    last_switch = $realtime;
    if (checks_on && !abort_switch && $realtime - last_macro_edge < 2 * CORE_PERIOD)
      error("BIST enable changed right after a macro clock edge");
  end

  // Every enable change and every march operation happens under mbist_hold
  always @(posedge core_clk) begin
    if (core_rst_n && (bist.enable || bist.men) && !mbist_hold)
      error("BIST active without mbist_hold");
  end

  // Core cycles under mbist_hold
  int hold_cycles = 0;
  int hold_starts = 0;

  always @(posedge core_clk) if (mbist_hold) hold_cycles++;
  always @(posedge mbist_hold) begin
    hold_starts++;
    hold_cycles = 0;
  end

  // JTAG access. TCK runs only for the edges a task needs and rests low, so
  // the TAP sees no spare edges between scans.
  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic jtag_reset;
    logic unused;
    repeat (6) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_shift(input bit ir, input int bits, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    logic unused;
    jtag_clock(1'b1, 1'b0, unused);
    if (ir) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      #(TCK_PERIOD / 4);
      if (!tdo_en) error("TDO not driven in a shift state");
      jtag_clock(i == bits - 1, data_in[i], data_out[i]);
    end
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    if (tdo_en) error("TDO driven outside the shift states");
  endtask

  task automatic set_instruction(input logic [3:0] opcode);
    logic [31:0] captured;
    jtag_shift(1'b1, 4, {28'd0, opcode}, captured);
    if (captured[3:0] !== 4'b0001) error($sformatf("IR capture %b", captured[3:0]));
  endtask

  task automatic read_status(output logic [31:0] status);
    jtag_shift(1'b0, 32, 32'd0, status);
  endtask

  task automatic request_start;
    logic [31:0] status;
    jtag_shift(1'b0, 32, 32'd1, status);
  endtask

  task automatic wait_done(output logic [31:0] status);
    realtime begun = $realtime;
    do begin
      read_status(status);
      if ($realtime - begun > 500us) begin
        error("march did not finish");
        return;
      end
    end while (status[1] !== 1'b1);
  endtask

  function automatic string show(input logic [31:0] status);
    return $sformatf("running %0d done %0d refused %0d fail %013b cycles %0d",
                     status[0], status[1], status[2], status[15:3], status[31:16]);
  endfunction

  task automatic expect_status(input logic [31:0] status, input bit running, input bit done,
                               input bit refused, input logic [12:0] fail);
    $display("%t status: %s", $realtime, show(status));
    if (status[0] !== running || status[1] !== done || status[2] !== refused || status[15:3] !== fail)
      error($sformatf("expected running %0d done %0d refused %0d fail %013b",
                      running, done, refused, fail));
  endtask

  // Full march with its checks
  task automatic march(input logic [12:0] fail);
    logic [31:0] status;
    int starts = hold_starts;
    request_start();
    wait_done(status);
    expect_status(status, 1'b0, 1'b1, 1'b0, fail);
    if (hold_starts != starts + 1) error("march did not start exactly once");
    if (status[31:16] !== 16'(hold_cycles))
      error($sformatf("cycle count %0d, mbist_hold was high for %0d", status[31:16], hold_cycles));
    if (status[31:16] >= 20000) error("march longer than 20,000 cycles");
    $display("FIGURE mbist_cycles %0d", status[31:16]);
  endtask

  // Functional writes and reads on bank 0 and the TX FIFO
  task automatic functional_check;
    logic [63:0] expected [8];
    logic [31:0] tx_expected [4];

    // Inputs change 1 ns after the clock edge, as if from flops
    for (int i = 0; i < 8; i++) begin
      expected[i] = {$urandom, $urandom};
      @(posedge core_clk);
      #1;
      bank_en    = 1'b1;
      bank_we    = 1'b1;
      bank_addr  = 8'(i * 37);
      bank_wdata = expected[i];
      bank_wmask = '1;
    end

    // Byte write through the mask
    @(posedge core_clk);
    #1;
    bank_addr  = 8'(3 * 37);
    bank_wdata = 64'h00aa_0000_0000_0000;
    bank_wmask = 64'h00ff_0000_0000_0000;
    expected[3][55:48] = 8'haa;

    // Back-to-back reads, each valid two edges after its request edge
    for (int i = 0; i < 10; i++) begin
      @(posedge core_clk);
      #1;
      if (i >= 2 && bank_rdata !== expected[i - 2])
        error($sformatf("bank read %0d: %h, expected %h", i - 2, bank_rdata, expected[i - 2]));
      bank_en   = i < 8;
      bank_we   = 1'b0;
      bank_addr = 8'(i * 37);
    end

    // rdata holds through idle cycles and writes
    @(posedge core_clk);
    #1;
    bank_en    = 1'b1;
    bank_we    = 1'b1;
    bank_addr  = 8'd1;
    bank_wdata = ~expected[7];
    @(posedge core_clk);
    #1;
    bank_en = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    if (bank_rdata !== expected[7]) error("bank rdata not held");

    // TX FIFO, written on core_clk and read on ulpi_clk
    for (int i = 0; i < 4; i++) begin
      tx_expected[i] = $urandom;
      @(posedge core_clk);
      #1;
      tx_write_en   = 1'b1;
      tx_write_addr = 8'(200 + i);
      tx_wdata      = tx_expected[i];
    end
    @(posedge core_clk);
    #1;
    tx_write_en = 1'b0;

    for (int i = 0; i < 6; i++) begin
      @(posedge ulpi_clk);
      #1;
      if (i >= 2 && tx_rdata !== tx_expected[i - 2])
        error($sformatf("TX FIFO read %0d: %h, expected %h", i - 2, tx_rdata, tx_expected[i - 2]));
      tx_read_en   = i < 4;
      tx_read_addr = 8'(200 + i);
    end
  endtask

  // Test sequences
  string       test_name;
  logic [31:0] value;
  logic [31:0] status;
  int          expect_fail;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    $display("test %s", test_name);

    // Both resets fall once, so asynchronous resets see an edge
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    #(2 * CORE_PERIOD);
    rst_n = 1'b1;
    #(4 * CORE_PERIOD);
    checks_on = 1'b1;
    jtag_reset();

    case (test_name)
      "basic": begin
        // IDCODE is selected after reset
        jtag_shift(1'b0, 32, 32'd0, value);
        if (value !== IDCODE_VALUE) error($sformatf("IDCODE %h", value));

        // BYPASS delays TDI by one bit and captures 0
        set_instruction(IR_BYPASS);
        jtag_shift(1'b0, 8, 32'h0000_00b5, value);
        if (value[7:0] !== 8'h6a) error($sformatf("BYPASS %h", value[7:0]));

        set_instruction(IR_IDCODE);
        jtag_shift(1'b0, 32, 32'd0, value);
        if (value !== IDCODE_VALUE) error($sformatf("IDCODE %h", value));

        functional_check();
        set_instruction(IR_MBIST);
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b0, 13'd0);
        march(13'd0);
        functional_check();
      end

      "stuck": begin
        if (!$value$plusargs("expect_fail=%d", expect_fail)) error("no +expect_fail");
        set_instruction(IR_MBIST);
        march(13'd1 << expect_fail);
      end

      "refuse": begin
        set_instruction(IR_MBIST);

        port_enabled = 1'b1;
        request_start();
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b1, 13'd0);

        port_enabled = 1'b0;
        hc_halted    = 1'b0;
        request_start();
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b1, 13'd0);
        if (hold_starts != 0) error("refused start held the core");

        // A start while the march runs is refused, and the march goes on
        hc_halted = 1'b1;
        request_start();
        read_status(status);
        expect_status(status, 1'b1, 1'b0, 1'b0, 13'd0);
        request_start();
        read_status(status);
        expect_status(status, 1'b1, 1'b0, 1'b1, 13'd0);
        wait_done(status);
        expect_status(status, 1'b0, 1'b1, 1'b1, 13'd0);
        if (hold_starts != 1) error("march did not start exactly once");
      end

      "abort": begin
        set_instruction(IR_MBIST);
        request_start();
        #30us;
        if (!bist.enable || !mbist_hold) error("march not running before the abort");
        abort_switch = 1'b1;
        rst_n = 1'b0;
        #1;
        if (bist.enable || mbist_hold) error("reset did not stop the march");
        #100ns;
        rst_n = 1'b1;
        #100ns;
        abort_switch = 1'b0;
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b0, 13'd0);
        if (mbist_hold) error("march resumed after the reset");

        functional_check();
        march(13'd0);
      end

      "trst": begin
        set_instruction(IR_MBIST);
        march(13'd0);

        // A TAP reset clears the start toggle and must start nothing
        trst_n = 1'b0;
        #(2 * TCK_PERIOD);
        trst_n = 1'b1;
        #10us;
        if (hold_starts != 1) error("TAP reset started a march");
        jtag_reset();
        set_instruction(IR_MBIST);
        read_status(status);
        expect_status(status, 1'b0, 1'b1, 1'b0, 13'd0);

        // TAP reset just after a start request
        request_start();
        trst_n = 1'b0;
        #(2 * TCK_PERIOD);
        trst_n = 1'b1;
        jtag_reset();
        set_instruction(IR_MBIST);
        wait_done(status);
        expect_status(status, 1'b0, 1'b1, 1'b0, 13'd0);
        if (hold_starts != 2) error($sformatf("%0d marches instead of 2", hold_starts));
      end

      "stopped": begin
        // Each read must show the status as it was when the scan began
        set_instruction(IR_MBIST);
        port_enabled = 1'b1;
        request_start();
        #1us;
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b1, 13'd0);

        port_enabled = 1'b0;
        request_start();
        #200ns;
        read_status(status);
        expect_status(status, 1'b1, 1'b0, 1'b0, 13'd0);
        #100us;
        read_status(status);
        expect_status(status, 1'b0, 1'b1, 1'b0, 13'd0);
        if (status[31:16] !== 16'(hold_cycles))
          error($sformatf("cycle count %0d, mbist_hold was high for %0d", status[31:16], hold_cycles));
      end

      default: error($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) $display("UNIT PASS %s", test_name);
    else             $display("UNIT FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("UNIT FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
