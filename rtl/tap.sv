// JTAG test access port
//
// An IEEE 1149.1 controller with a 4-bit instruction register and three data
// registers: BYPASS, IDCODE and MBIST. The MBIST register starts a memory
// BIST run on Update-DR and captures the BIST controller's status, which the
// controller holds still while the TAP passes Select-DR and Capture-DR.
// TDO changes on the falling edge of TCK and is driven in Shift-IR and
// Shift-DR only. The TAP has its own reset (trst_n) and is not scanned.
module tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  output logic        start_toggle,
  output logic        tap_active,
  output logic        status_hold,
  input  logic        status_running,
  input  logic        status_done,
  input  logic        status_refused,
  input  logic [12:0] status_fail,
  input  logic [15:0] status_cycles
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // Every other opcode, 1111 among them, selects BYPASS
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST  = 4'b1000;

  // Version 1, part number 5548h. The manufacturer field is a placeholder
  // until chip integration assigns the JEDEC code.
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h5548, 11'h000, 1'b1};

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        bypass;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) state <= TEST_LOGIC_RESET;
    else         state <= next_state;
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data registers. The MBIST register, shifted least significant bit first:
  //   bit 0       start on update, running on capture
  //   bit 1       done
  //   bit 2       refused
  //   bits 15:3   fail, one bit per memory (0 to 7 banks, 8 and 9 cache,
  //               10 frame list, 11 TX FIFO, 12 RX FIFO)
  //   bits 31:16  core cycles of the last run
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift     <= 32'd0;
      bypass       <= 1'b0;
      start_toggle <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          bypass <= 1'b0;
          if (instruction == IDCODE)     dr_shift <= IDCODE_VALUE;
          else if (instruction == MBIST) dr_shift <= {status_cycles, status_fail, status_refused,
                                                      status_done, status_running};
        end
        SHIFT_DR: begin
          bypass   <= tdi;
          dr_shift <= {tdi, dr_shift[31:1]};
        end
        UPDATE_DR: begin
          if (instruction == MBIST && dr_shift[0]) start_toggle <= !start_toggle;
        end
        default: ;
      endcase
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR)
        tdo <= ir_shift[0];
      else if (instruction == IDCODE || instruction == MBIST)
        tdo <= dr_shift[0];
      else
        tdo <= bypass;
    end
  end

  // Status hold for the BIST controller, from Select-DR to the capture two
  // TCK cycles later. The controller stops changing its status within three
  // core cycles of the hold, so the status is still when it is captured and a
  // read shows it as it was when the scan began, even after TCK was stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) status_hold <= 1'b0;
    else         status_hold <= next_state == SELECT_DR || next_state == CAPTURE_DR;
  end

  // Tells the BIST controller that the TAP is out of reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_active <= 1'b0;
    else         tap_active <= 1'b1;
  end

endmodule
