// Memory BIST controller
//
// A start from the TAP runs March C- with a solid and a checkerboard
// background over all 13 SRAM wrappers, first on the single ports and port A
// of the two-port memories, then on port B, while mbist_hold keeps the core
// and ULPI logic in reset. We accept a start only while the controller is
// halted and the port disabled. Around the march the memory clocks are
// stopped while the macros' BIST enable changes.
module mbist (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                hc_halted,
  input  logic                port_enabled,

  input  logic                start_toggle,
  input  logic                tap_active,
  input  logic                status_hold,
  output logic                status_running,
  output logic                status_done,
  output logic                status_refused,
  output logic [12:0]         status_fail,
  output logic [15:0]         status_cycles,

  output logic                mbist_hold,
  output uhc_pkg::mbist_bus_t bist,
  input  logic [12:0]         bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    SWITCH_ON,
    WAKE,
    MARCH,
    DRAIN,
    STOP_END,
    SWITCH_OFF,
    RESUME
  } state_t;

  // Waits in core cycles. The stop waits let the clock enables reach the
  // ulpi_clk domain through their synchronizers before BIST enable moves.
  localparam logic [3:0] STOP_WAIT  = 4'd15;
  localparam logic [3:0] SHORT_WAIT = 4'd3;

  state_t      state;
  logic [3:0]  wait_count;
  logic        wait_done;

  logic        start_sync;
  logic        start_delay;
  logic        start_last;
  logic        active_sync;
  logic [2:0]  active_age;
  logic        start_request;
  logic        accept;

  logic        hold_sync;
  logic        result_done;
  logic        result_refused;
  logic [12:0] result_fail;
  logic [15:0] result_cycles;
  logic [15:0] cycles;
  logic [15:0] cycles_next;

  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        step;
  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        data_bit;
  logic [7:0]  op_address;
  logic [1:0]  op_pattern;
  logic        element_end;
  logic        phase_end;

  logic        clk_off;
  logic        enable;
  logic        port_b;
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  bus_address;
  logic [1:0]  wpattern;
  logic        read_delay;
  logic [1:0]  pattern_delay;
  logic [1:0]  xpattern;
  logic        check;
  logic        clear;

  // Start request from the TAP
  sync_bit u_start_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  sync_bit u_active_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tap_active),
    .q     (active_sync)
  );

  // The start toggle takes one flop more than tap_active, so a TAP reset that
  // clears the toggle is seen as inactive first and starts nothing. After our
  // own reset the toggle is tracked for a few cycles before requests count.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_delay <= 1'b0;
      start_last  <= 1'b0;
      active_age  <= 3'd0;
    end else begin
      start_delay <= start_sync;
      start_last  <= start_delay;
      if (!active_sync)        active_age <= 3'd0;
      else if (!active_age[2]) active_age <= active_age + 3'd1;
    end
  end

  assign start_request = (start_delay != start_last) && active_sync && active_age[2];
  assign accept        = start_request && state == IDLE && hc_halted && !port_enabled;

  // Wait timer
  assign wait_done = wait_count == 4'd0;

  // March element decode
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign op_write    = element == 3'd0 || (two_ops && step);
  assign data_bit    = two_ops && (step ? element[0] : !element[0]);
  assign op_address  = descending ? ~address : address;
  assign element_end = address == 8'hff && (!two_ops || step);
  assign phase_end   = element_end && element == 3'd5 && background;

  // The checkerboard inverts the pattern on odd words
  assign op_pattern = {2{data_bit}} ^ (background ? {op_address[0], !op_address[0]} : 2'b00);

  // Sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state       <= IDLE;
      wait_count  <= 4'd0;
      clk_off     <= 1'b1;
      enable      <= 1'b0;
      port_b      <= 1'b0;
      clear       <= 1'b0;
      mbist_hold  <= 1'b0;
      background  <= 1'b0;
      element     <= 3'd0;
      address     <= 8'd0;
      step        <= 1'b0;
      result_fail <= 13'd0;
    end else begin
      clear <= 1'b0;
      if (!wait_done) wait_count <= wait_count - 4'd1;

      case (state)
        IDLE: begin
          clk_off <= 1'b0;
          if (accept) begin
            state       <= STOP;
            wait_count  <= STOP_WAIT;
            clk_off     <= 1'b1;
            clear       <= 1'b1;
            mbist_hold  <= 1'b1;
            port_b      <= 1'b0;
            background  <= 1'b0;
            element     <= 3'd0;
            address     <= 8'd0;
            step        <= 1'b0;
            result_fail <= 13'd0;
          end
        end

        STOP: begin
          if (wait_done) begin
            state      <= SWITCH_ON;
            wait_count <= STOP_WAIT;
            enable     <= 1'b1;
          end
        end

        SWITCH_ON: begin
          if (wait_done) begin
            state      <= WAKE;
            wait_count <= SHORT_WAIT;
            clk_off    <= 1'b0;
          end
        end

        WAKE: begin
          if (wait_done) state <= MARCH;
        end

        MARCH: begin
          if (two_ops) step <= !step;
          if (!two_ops || step) address <= address + 8'd1;
          if (element_end) begin
            if (element == 3'd5) begin
              element    <= 3'd0;
              background <= !background;
            end else begin
              element <= element + 3'd1;
            end
          end
          if (phase_end) begin
            state      <= DRAIN;
            wait_count <= SHORT_WAIT;
          end
        end

        // Let the last compares reach the fail flops
        DRAIN: begin
          if (wait_done) begin
            if (!port_b) begin
              state  <= MARCH;
              port_b <= 1'b1;
            end else begin
              state       <= STOP_END;
              wait_count  <= STOP_WAIT;
              clk_off     <= 1'b1;
              result_fail <= bist_fail;
            end
          end
        end

        STOP_END: begin
          if (wait_done) begin
            state      <= SWITCH_OFF;
            wait_count <= STOP_WAIT;
            enable     <= 1'b0;
          end
        end

        SWITCH_OFF: begin
          if (wait_done) begin
            state      <= RESUME;
            wait_count <= SHORT_WAIT;
            clk_off    <= 1'b0;
          end
        end

        RESUME: begin
          if (wait_done) begin
            state      <= IDLE;
            port_b     <= 1'b0;
            mbist_hold <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Operations to the wrappers, and the compare two cycles after each read
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      men           <= 1'b0;
      wen           <= 1'b0;
      ren           <= 1'b0;
      bus_address   <= 8'd0;
      wpattern      <= 2'b00;
      read_delay    <= 1'b0;
      pattern_delay <= 2'b00;
      check         <= 1'b0;
      xpattern      <= 2'b00;
    end else begin
      men           <= state == MARCH;
      wen           <= state == MARCH && op_write;
      ren           <= state == MARCH && !op_write;
      bus_address   <= op_address;
      wpattern      <= op_pattern;
      read_delay    <= men && ren;
      pattern_delay <= wpattern;
      check         <= read_delay;
      xpattern      <= pattern_delay;
    end
  end

  assign bist = '{
    clk_off:  clk_off,
    enable:   enable,
    port_b:   port_b,
    men:      men,
    wen:      wen,
    ren:      ren,
    addr:     bus_address,
    wpattern: wpattern,
    xpattern: xpattern,
    check:    check,
    clear:    clear
  };

  // Cycle count of the run, about 10,300 so it never wraps
  assign cycles_next = cycles + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)        cycles <= 16'd0;
    else if (accept)        cycles <= 16'd0;
    else if (state != IDLE) cycles <= cycles_next;
  end

  // Result of the last start
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_done    <= 1'b0;
      result_refused <= 1'b0;
      result_cycles  <= 16'd0;
    end else if (accept) begin
      result_done    <= 1'b0;
      result_refused <= 1'b0;
      result_cycles  <= 16'd0;
    end else if (start_request) begin
      result_refused <= 1'b1;
    end else if (state == RESUME && wait_done) begin
      result_done   <= 1'b1;
      result_cycles <= cycles_next;
    end
  end

  // Status to the TAP, held still while the TAP captures it
  sync_bit u_hold_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_hold),
    .q     (hold_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_running <= 1'b0;
      status_done    <= 1'b0;
      status_refused <= 1'b0;
      status_fail    <= 13'd0;
      status_cycles  <= 16'd0;
    end else if (!hold_sync) begin
      status_running <= state != IDLE;
      status_done    <= result_done;
      status_refused <= result_refused;
      status_fail    <= result_fail;
      status_cycles  <= result_cycles;
    end
  end

endmodule
