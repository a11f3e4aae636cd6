// Root port: PORTSC and the port state machine
//
// We keep the EHCI port register and walk the port through power, attach, bus reset with the
// high-speed chirp, enable, suspend and resume. The PHY is set up through register writes that
// the ULPI link carries out, and the line is watched through the link's RX CMD snapshot. While the
// PHY is in low-power mode its clock is stopped, so the line state is then taken straight from
// ulpi_data[1:0] through synchronizers, and the PHY is woken by the link's stp, which has an
// asynchronous set. Everything here runs on core_clk, so no register access waits on the PHY.
module port_ctrl #(
  parameter int unsigned FILTER_CYCLES      = 343,
  parameter int unsigned CHIRP_END_CYCLES   = 27401,
  parameter int unsigned RESUME_CYCLES      = 2740102,
  parameter int unsigned REVERT_CYCLES      = 548021,
  parameter int unsigned QUIET_CYCLES       = 274,
  parameter int unsigned OVERCURRENT_CYCLES = 137
) (
  input  logic        clk,
  input  logic        rst_n,

  // Host bus unit
  input  logic        portsc_write,
  input  logic [31:0] portsc_wdata,
  input  logic [3:0]  portsc_wstrb,
  output logic [31:0] portsc_rdata,
  input  logic        configflag,
  output logic        sts_port_change,
  output logic        port_enabled,
  output logic        port_suspended,

  // Pins
  output logic        port_pwr,
  input  logic        port_ovc_n,
  input  logic [1:0]  pin_line_state,
  input  logic        pin_dir,

  // Packet DMA
  input  logic        dma_idle,

  // ULPI link, core side
  input  logic        link_up,
  output logic        phy_req,
  output logic        phy_read,
  output logic [5:0]  phy_addr,
  output logic [7:0]  phy_wdata,
  input  logic        phy_busy,
  input  logic        phy_done,
  input  logic [7:0]  phy_rdata,
  output logic        chirp_run,
  output logic        resume_run,
  output logic        stp_wake,
  input  logic [1:0]  line_state,
  input  logic        host_disconnect,
  input  logic        link_busy,
  input  logic        line_busy
);

  // PHY registers and the values we write
  localparam logic [5:0] REG_FUNCTION = 6'h04;
  localparam logic [5:0] REG_OTG      = 6'h0a;
  localparam logic [7:0] OTG_HOST     = 8'h06;
  localparam logic [7:0] FC_FS_IDLE   = 8'h45;
  localparam logic [7:0] FC_FS_DRIVE  = 8'h55;
  localparam logic [7:0] FC_HS_RESET  = 8'h50;
  localparam logic [7:0] FC_HS        = 8'h40;
  localparam logic [7:0] FC_SUSPEND   = 8'h05;

  // ULPI line states
  localparam logic [1:0] LINE_SE0 = 2'b00;
  localparam logic [1:0] LINE_K   = 2'b10;

  localparam int unsigned TIMER_BITS  = 22;
  localparam int unsigned FILTER_BITS = 10;

  typedef enum logic [4:0] {
    OFF,
    INIT_WAKE,
    INIT_OTG,
    INIT_FUNCTION,
    INIT_CHECK,
    DETACHED,
    ATTACHED,
    RESET_START,
    RESET_WAIT_CHIRP,
    RESET_DEVICE_CHIRP,
    RESET_HOST_CHIRP,
    RESET_CHIRP_STOP,
    RESET_SE0,
    RESET_HS,
    RESET_FS,
    ENABLED,
    DISABLE,
    SUSPEND_QUIET,
    SUSPEND_FS,
    SUSPEND_REVERT,
    SUSPEND_ENTER,
    SUSPEND_SLEEP,
    SUSPENDED,
    WAKE,
    RESUME_START,
    RESUME_DRIVE,
    RESUME_STOP,
    RESUME_HS,
    DETACH
  } state_t;

  state_t      state;
  state_t      wake_target;

  // PORTSC fields
  logic        connect;
  logic        connect_change;
  logic        enable;
  logic        enable_change;
  logic        overcurrent;
  logic        overcurrent_change;
  logic        force_resume;
  logic        resume_hold;
  logic        suspend;
  logic        reset_hold;
  logic        resetting;
  logic        port_reset;
  logic        detach_pending;
  logic        power;
  logic [2:0]  wake_enable;

  // Write decode
  logic        write_low;
  logic        write_high;
  logic        write_wake;
  logic        clear_connect_change;
  logic        clear_enable_change;
  logic        clear_overcurrent_change;
  logic        write_disable;
  logic        write_resume_set;
  logic        write_resume_clear;
  logic        write_suspend;
  logic        write_reset_set;
  logic        write_reset_clear;
  logic        power_off;

  // Line observation
  logic [1:0]  pin_line_sync;
  logic        pin_dir_sync;
  logic [1:0]  line_now;
  logic [1:0]  line_seen;
  logic [FILTER_BITS-1:0] line_count;
  logic        line_stable;
  logic        line_restart;
  logic        low_power;
  logic        line_busy_seen;

  // Over-current
  logic        overcurrent_pin;
  logic        overcurrent_seen;
  logic [7:0]  overcurrent_count;

  // Timer and PHY requests
  logic [TIMER_BITS-1:0] timer;
  logic        timer_done;
  logic        request_sent;
  logic        change_pulse;
  logic        link_was_up;
  logic        unused_inputs;

  // Read-only bits take no writes, and with no companion controller CONFIGFLAG changes nothing
  assign unused_inputs = ^{configflag, portsc_wstrb[3], portsc_wdata[31:23], portsc_wdata[19:13],
                           portsc_wdata[11:9], portsc_wdata[4], portsc_wdata[0]};

  // Synchronizers
  sync_bit u_line0_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pin_line_state[0]),
    .q     (pin_line_sync[0])
  );

  sync_bit u_line1_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pin_line_state[1]),
    .q     (pin_line_sync[1])
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_dir_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pin_dir),
    .q     (pin_dir_sync)
  );

  sync_bit u_overcurrent_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (!port_ovc_n),
    .q     (overcurrent_pin)
  );

  // Line state, from the pins while the PHY sleeps. The two pin bits are synchronized apart, so
  // a change of both can show a third state for a cycle, which the filter below rejects.
  assign low_power = state == SUSPENDED;
  assign line_now  = low_power ? pin_line_sync : line_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_seen  <= LINE_SE0;
      line_count <= '0;
    end else if (line_now != line_seen) begin
      line_seen  <= line_now;
      line_count <= '0;
    end else if (line_restart) begin
      line_count <= '0;
    end else if (!line_stable) begin
      line_count <= line_count + 1'b1;
    end
  end

  assign line_stable = line_count == FILTER_BITS'(FILTER_CYCLES);

  // The SE0 of our own bus reset is no detach: once the reset of a full- or low-speed device ends,
  // the line must hold a state for the whole filter time again before the port judges it
  assign line_restart = state == RESET_FS && phy_done;

  // Over-current filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overcurrent_seen  <= 1'b0;
      overcurrent_count <= '0;
    end else if (overcurrent_pin == overcurrent_seen) begin
      overcurrent_count <= '0;
    end else if (overcurrent_count == 8'(OVERCURRENT_CYCLES)) begin
      overcurrent_seen  <= overcurrent_pin;
      overcurrent_count <= '0;
    end else begin
      overcurrent_count <= overcurrent_count + 1'b1;
    end
  end

  // Register writes
  assign write_low  = portsc_write && portsc_wstrb[0];
  assign write_high = portsc_write && portsc_wstrb[1];
  assign write_wake = portsc_write && portsc_wstrb[2];

  assign clear_connect_change     = write_low && portsc_wdata[1];
  assign clear_enable_change      = write_low && portsc_wdata[3];
  assign clear_overcurrent_change = write_low && portsc_wdata[5];
  assign write_disable            = write_low && !portsc_wdata[2] && enable;
  assign write_resume_set         = write_low && portsc_wdata[6] && enable && suspend;
  assign write_resume_clear       = write_low && !portsc_wdata[6];
  assign write_suspend            = write_low && portsc_wdata[7] && enable;
  assign write_reset_set          = write_high && portsc_wdata[8] && power;
  assign write_reset_clear        = write_high && !portsc_wdata[8];

  // Port Reset and Force Port Resume read 1 until the port has finished, whatever software
  // wrote since, so the software's own value is kept apart
  assign resetting  = state == RESET_START || state == RESET_WAIT_CHIRP
                      || state == RESET_DEVICE_CHIRP || state == RESET_HOST_CHIRP
                      || state == RESET_CHIRP_STOP || state == RESET_SE0 || state == RESET_HS
                      || state == RESET_FS;
  assign port_reset = reset_hold || resetting;
  assign power_off                = (write_high && !portsc_wdata[12]) || overcurrent_seen;

  assign timer_done = timer == '0;

  // Port state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= OFF;
      wake_target        <= OFF;
      connect            <= 1'b0;
      connect_change     <= 1'b0;
      enable             <= 1'b0;
      enable_change      <= 1'b0;
      overcurrent        <= 1'b0;
      overcurrent_change <= 1'b0;
      force_resume       <= 1'b0;
      resume_hold        <= 1'b0;
      suspend            <= 1'b0;
      reset_hold         <= 1'b0;
      detach_pending     <= 1'b0;
      power              <= 1'b0;
      wake_enable        <= '0;
      timer              <= '0;
      request_sent       <= 1'b0;
      phy_req            <= 1'b0;
      phy_read           <= 1'b0;
      phy_addr           <= '0;
      phy_wdata          <= '0;
      chirp_run          <= 1'b0;
      resume_run         <= 1'b0;
      stp_wake           <= 1'b0;
      line_busy_seen     <= 1'b0;
      change_pulse       <= 1'b0;
      link_was_up        <= 1'b0;
    end else begin
      phy_req      <= 1'b0;
      change_pulse <= 1'b0;
      link_was_up  <= link_up;
      if (!timer_done) timer <= timer - 1'b1;
      if (line_busy) line_busy_seen <= 1'b1;

      // Software side of the register
      if (clear_connect_change)     connect_change     <= 1'b0;
      if (clear_enable_change)      enable_change      <= 1'b0;
      if (clear_overcurrent_change) overcurrent_change <= 1'b0;
      if (write_wake)               wake_enable        <= portsc_wdata[22:20];
      if (write_high && portsc_wdata[12] && !overcurrent_seen) power <= 1'b1;
      if (write_resume_set) begin
        force_resume <= 1'b1;
        resume_hold  <= 1'b1;
      end
      if (write_resume_clear)       resume_hold        <= 1'b0;
      if (write_suspend)            suspend            <= 1'b1;
      if (write_reset_set) begin
        reset_hold <= 1'b1;
        enable     <= 1'b0;
      end
      if (write_reset_clear)        reset_hold         <= 1'b0;

      // Over-current: the port is switched off and disabled
      if (overcurrent_seen != overcurrent) begin
        overcurrent        <= overcurrent_seen;
        overcurrent_change <= 1'b1;
        change_pulse       <= 1'b1;
      end

      case (state)
        OFF: begin
          chirp_run  <= 1'b0;
          resume_run <= 1'b0;
          timer      <= TIMER_BITS'(REVERT_CYCLES);
          if (power && link_up) state <= INIT_WAKE;
        end

        // A PHY that still holds dir after its start-up time is taken to be asleep and woken
        INIT_WAKE: begin
          stp_wake <= pin_dir_sync && timer_done;
          if (!pin_dir_sync) begin
            stp_wake     <= 1'b0;
            request_sent <= 1'b0;
            state        <= INIT_OTG;
          end
        end

        INIT_OTG: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_OTG;
            phy_wdata    <= OTG_HOST;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= INIT_FUNCTION;
          end
        end

        INIT_FUNCTION: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_FS_IDLE;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= INIT_CHECK;
          end
        end

        // A PHY that is still settling can drop a write, so the first setting is read back
        INIT_CHECK: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b1;
            phy_addr     <= REG_FUNCTION;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= phy_rdata == FC_FS_IDLE ? DETACHED : INIT_OTG;
          end
        end

        DETACHED: begin
          if (line_stable && line_seen != LINE_SE0) begin
            connect        <= 1'b1;
            connect_change <= 1'b1;
            change_pulse   <= 1'b1;
            state          <= ATTACHED;
          end
        end

        ATTACHED: begin
          if (reset_hold) begin
            request_sent <= 1'b0;
            state        <= RESET_START;
          end else if (line_stable && line_seen == LINE_SE0) begin
            state <= DETACH;
          end
        end

        // Bus reset: SE0 through the high-speed terminations, then the chirp handshake
        RESET_START: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_HS_RESET;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= RESET_WAIT_CHIRP;
          end
        end

        RESET_WAIT_CHIRP: begin
          if (!reset_hold) begin
            state <= RESET_FS;
          end else if (line_stable && line_seen == LINE_K) begin
            state <= RESET_DEVICE_CHIRP;
          end
        end

        RESET_DEVICE_CHIRP: begin
          if (!reset_hold) begin
            state <= RESET_FS;
          end else if (line_seen != LINE_K) begin
            chirp_run      <= 1'b1;
            line_busy_seen <= 1'b0;
            state          <= RESET_HOST_CHIRP;
          end
        end

        RESET_HOST_CHIRP: begin
          if (!reset_hold) begin
            chirp_run <= 1'b0;
            state     <= RESET_CHIRP_STOP;
          end
        end

        RESET_CHIRP_STOP: begin
          if (line_busy_seen && !line_busy) begin
            timer <= TIMER_BITS'(CHIRP_END_CYCLES);
            state <= RESET_SE0;
          end
        end

        RESET_SE0: begin
          if (timer_done) state <= RESET_HS;
        end

        RESET_HS: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_HS;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            enable       <= 1'b1;
            state        <= ENABLED;
          end
        end

        // No chirp from the device: a full- or low-speed device stays disabled
        RESET_FS: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_FS_IDLE;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= ATTACHED;
          end
        end

        ENABLED: begin
          if (host_disconnect) begin
            enable         <= 1'b0;
            detach_pending <= 1'b1;
            state          <= DISABLE;
          end else if (reset_hold) begin
            request_sent <= 1'b0;
            state        <= RESET_START;
          end else if (suspend) begin
            timer <= TIMER_BITS'(QUIET_CYCLES);
            state <= SUSPEND_QUIET;
          end else if (!enable) begin
            state <= DISABLE;
          end
        end

        // Back to full-speed terminations, then wait for the device to leave high speed
        DISABLE: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_FS_IDLE;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            timer        <= TIMER_BITS'(REVERT_CYCLES);
            state        <= detach_pending ? DETACH : SUSPEND_REVERT;
          end
        end

        // Suspend: no SOF and no transaction may still be on its way to the bus
        SUSPEND_QUIET: begin
          if (!dma_idle || link_busy) begin
            timer <= TIMER_BITS'(QUIET_CYCLES);
          end else if (timer_done) begin
            state <= SUSPEND_FS;
          end
        end

        SUSPEND_FS: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_FS_IDLE;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            timer        <= TIMER_BITS'(REVERT_CYCLES);
            state        <= SUSPEND_REVERT;
          end
        end

        // The device shows its full-speed pull-up again within 3.125 ms, or it has gone
        SUSPEND_REVERT: begin
          if (reset_hold) begin
            suspend      <= 1'b0;
            request_sent <= 1'b0;
            state        <= RESET_START;
          end else if (suspend && force_resume) begin
            request_sent <= 1'b0;
            state        <= RESUME_START;
          end else if (timer_done) begin
            if (line_seen == LINE_SE0) state <= DETACH;
            else if (!enable)          state <= ATTACHED;
            else                       state <= SUSPEND_ENTER;
          end
        end

        SUSPEND_ENTER: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_SUSPEND;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            state        <= SUSPEND_SLEEP;
          end
        end

        SUSPEND_SLEEP: begin
          if (pin_dir_sync) state <= SUSPENDED;
        end

        // Low-power mode: the PHY clock may be stopped
        SUSPENDED: begin
          if (reset_hold) begin
            suspend     <= 1'b0;
            wake_target <= RESET_START;
            state       <= WAKE;
          end else if (!enable) begin
            suspend     <= 1'b0;
            wake_target <= ATTACHED;
            state       <= WAKE;
          end else if (force_resume) begin
            wake_target <= RESUME_START;
            state       <= WAKE;
          end else if (line_stable && line_seen == LINE_K) begin
            force_resume <= 1'b1;
            resume_hold  <= 1'b1;
            change_pulse <= 1'b1;
            wake_target  <= RESUME_START;
            state        <= WAKE;
          end else if (line_stable && line_seen == LINE_SE0) begin
            wake_target <= DETACH;
            state       <= WAKE;
          end
        end

        // stp wakes the PHY, and is held until the PHY gives the bus back
        WAKE: begin
          stp_wake <= 1'b1;
          if (stp_wake && !pin_dir_sync) begin
            stp_wake     <= 1'b0;
            request_sent <= 1'b0;
            state        <= wake_target;
          end
        end

        // Resume: K for at least RESUME_CYCLES, and until software clears Force Port Resume
        RESUME_START: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_FS_DRIVE;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent   <= 1'b0;
            resume_run     <= 1'b1;
            line_busy_seen <= 1'b0;
            timer          <= TIMER_BITS'(RESUME_CYCLES);
            state          <= RESUME_DRIVE;
          end
        end

        RESUME_DRIVE: begin
          if (timer_done && !resume_hold) begin
            resume_run <= 1'b0;
            state      <= RESUME_STOP;
          end
        end

        RESUME_STOP: begin
          if (line_busy_seen && !line_busy) state <= RESUME_HS;
        end

        RESUME_HS: begin
          if (!request_sent && !phy_busy) begin
            phy_req      <= 1'b1;
            phy_read     <= 1'b0;
            phy_addr     <= REG_FUNCTION;
            phy_wdata    <= FC_HS;
            request_sent <= 1'b1;
          end
          if (phy_done) begin
            request_sent <= 1'b0;
            force_resume <= 1'b0;
            suspend      <= 1'b0;
            state        <= ENABLED;
          end
        end

        DETACH: begin
          detach_pending <= 1'b0;
          connect        <= 1'b0;
          connect_change <= 1'b1;
          change_pulse   <= 1'b1;
          enable         <= 1'b0;
          suspend        <= 1'b0;
          force_resume   <= 1'b0;
          state          <= DETACHED;
        end

        default: state <= OFF;
      endcase

      // Software disable
      if (write_disable) enable <= 1'b0;

      // Power off and loss of the PHY end everything; the PHY is woken first if it sleeps
      if (power_off && (power || state != OFF) || (link_was_up && !link_up)) begin
        if (power_off) power <= 1'b0;
        if (enable && overcurrent_seen) begin
          enable_change <= 1'b1;
          change_pulse  <= 1'b1;
        end
        if (connect) begin
          connect_change <= 1'b1;
          change_pulse   <= 1'b1;
        end
        connect      <= 1'b0;
        enable       <= 1'b0;
        suspend      <= 1'b0;
        force_resume <= 1'b0;
        resume_hold  <= 1'b0;
        reset_hold   <= 1'b0;
        chirp_run    <= 1'b0;
        resume_run   <= 1'b0;
        request_sent <= 1'b0;
        if (state == SUSPENDED || state == SUSPEND_SLEEP) begin
          wake_target <= OFF;
          state       <= WAKE;
        end else if (state != WAKE) begin
          stp_wake <= 1'b0;
          state    <= OFF;
        end else begin
          wake_target <= OFF;
        end
      end
    end
  end

  // Register read
  assign portsc_rdata = {9'd0, wake_enable, 4'd0, 2'd0, 1'b0, power, line_seen[0], line_seen[1],
                         1'b0, port_reset, suspend, force_resume, overcurrent_change, overcurrent,
                         enable_change, enable, connect_change, connect};

  assign sts_port_change = change_pulse;
  assign port_enabled    = enable;
  assign port_suspended  = suspend;
  assign port_pwr        = power;

endmodule
