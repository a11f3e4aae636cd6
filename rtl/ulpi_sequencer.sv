// Transaction sequencer of the ULPI link
//
// We take commands from the TX FIFO and run them on the bus one at a time: SOF tokens, and
// transactions made of an optional split token, the token, an OUT data packet, and the wait for
// a handshake or IN data, followed by an ACK where USB asks for one. IN payload goes to the RX
// FIFO in groups of up to 64 bytes, each behind a header slot that is filled when the group
// closes, and every transaction ends with one status word there. Between commands we also serve
// PHY register accesses and the chirp and resume signalling that the root port asks for. Bytes
// go out through the link's transmit queue, and every wait on the bus is counted in ulpi cycles.
module ulpi_sequencer #(
  parameter int unsigned RESPONSE_TIMEOUT = 106,
  parameter int unsigned GAP_AFTER_TX     = 16,
  parameter int unsigned GAP_AFTER_RX     = 6,
  parameter int unsigned CHIRP_BYTES      = 3000,
  parameter int unsigned START_WORDS      = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // TX FIFO read side
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic [8:0]  tx_level,

  // RX FIFO write side
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_reserve,
  output logic        rx_close,
  output logic [31:0] rx_close_data,

  // Transmit queue of the pin stage
  output logic        push_valid,
  output logic [9:0]  push_data,
  input  logic        push_ready,
  input  logic        send_idle,
  input  logic        send_done,
  input  logic        send_abort,
  input  logic        send_underrun,
  input  logic        read_turn,

  // Receive side of the pin stage
  input  logic        bus_dir,
  input  logic        rx_active,
  input  logic        rx_error,
  input  logic        rx_byte_valid,
  input  logic [7:0]  rx_byte,
  input  logic        read_byte_valid,
  output logic        reading,
  output logic        low_power,

  // Root port requests, already in this clock domain
  input  logic        reg_pending,
  input  logic        reg_read,
  input  logic [5:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic        reg_complete,
  output logic [7:0]  reg_rdata,
  input  logic        chirp_run,
  input  logic        resume_run,
  input  logic        wake,
  output logic        busy,
  output logic        line_busy
);

  import uhc_pkg::*;

  // FIFO word kinds
  localparam logic [3:0] KIND_SOF    = 4'h1;
  localparam logic [3:0] KIND_TXN    = 4'h2;
  localparam logic [3:0] KIND_GROUP  = 4'h3;
  localparam logic [3:0] KIND_STATUS = 4'h4;

  // Ends of a queued byte
  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_STP  = 2'd1;
  localparam logic [1:0] END_TURN = 2'd2;

  // PIDs
  localparam logic [3:0] PID_OUT   = 4'b0001;
  localparam logic [3:0] PID_IN    = 4'b1001;
  localparam logic [3:0] PID_SOF   = 4'b0101;
  localparam logic [3:0] PID_SETUP = 4'b1101;
  localparam logic [3:0] PID_PING  = 4'b0100;
  localparam logic [3:0] PID_SPLIT = 4'b1000;
  localparam logic [3:0] PID_ACK   = 4'b0010;
  localparam logic [3:0] PID_NAK   = 4'b1010;
  localparam logic [3:0] PID_STALL = 4'b1110;
  localparam logic [3:0] PID_NYET  = 4'b0110;
  localparam logic [3:0] PID_ERR   = 4'b1100;

  // PHY registers
  localparam logic [5:0] REG_FUNCTION       = 6'h04;
  localparam logic [5:0] REG_FUNCTION_CLEAR = 6'h06;

  localparam int unsigned READ_TIMEOUT = 8;

  typedef enum logic [3:0] {
    IDLE,
    WORD1,
    WAIT_DATA,
    SEND,
    SENT,
    GAP,
    RESPONSE,
    RECEIVE,
    FLUSH,
    DRAIN,
    STATUS,
    READ_WAIT,
    LINE,
    LINE_END
  } state_t;

  typedef enum logic [2:0] {
    STEP_SPLIT,
    STEP_TOKEN,
    STEP_DATA,
    STEP_ACK,
    STEP_SOF,
    STEP_REGISTER
  } step_t;

  state_t      state;
  step_t       step;

  // Command
  token_t      token;
  data_pid_t   data_pid;
  logic [6:0]  dev_addr;
  logic [3:0]  endpt;
  logic [10:0] length;
  logic        split;
  logic        complete_split;
  logic        low_speed;
  logic [1:0]  split_type;
  logic [1:0]  split_position;
  logic [6:0]  hub_addr;
  logic [6:0]  hub_port;
  logic [10:0] short_field;
  logic [8:0]  payload_words;
  logic [8:0]  words_left;
  logic        data_out;
  logic        expect_data;
  logic        no_handshake;
  logic        send_ack;
  logic        isochronous;
  logic        periodic_start;
  logic [3:0]  token_pid;
  logic [3:0]  out_data_pid;
  logic        split_speed;
  logic        split_end;
  logic [18:0] split_field;
  logic [4:0]  short_crc;
  logic [4:0]  split_crc;

  // Packet being sent
  logic [7:0]  send_byte [4];
  logic [2:0]  send_count;
  logic [2:0]  send_index;
  logic        send_payload;
  logic [1:0]  send_end;
  logic [10:0] payload_left;
  logic [1:0]  byte_index;
  logic [1:0]  crc_phase;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  crc_data;
  logic [7:0]  payload_byte;
  logic        header_push;
  logic        payload_push;
  logic        crc_push;
  logic        send_failed;

  // Timers
  logic [6:0]  response_timer;
  logic [4:0]  gap_timer;
  logic [2:0]  read_timer;
  logic [11:0] line_count;
  logic        line_level;

  // Receive
  logic        rx_first;
  logic [7:0]  rx_pid;
  logic [7:0]  delay_byte [2];
  logic [1:0]  delay_count;
  logic [10:0] payload_count;
  logic [10:0] rx_after_pid;
  logic        babble;
  logic        rx_failed;
  logic        rx_data_packet;
  logic        payload_valid;
  logic        pid_good;
  logic [15:0] rx_crc;

  // Result
  outcome_t    outcome;
  data_pid_t   result_pid;
  logic [10:0] result_bytes;

  // RX FIFO writer
  logic [31:0] assemble_word;
  logic [1:0]  assemble_count;
  logic [31:0] hold_word;
  logic [2:0]  hold_bytes;
  logic        hold_valid;
  logic        group_open;
  logic [4:0]  group_words;
  logic [6:0]  group_bytes;
  logic        close_due;
  logic        overrun;
  logic        flush_word;
  logic        write_status;
  logic        writer_idle;

  // Low-power tracking: 1 after the write that clears SuspendM, 2 once the PHY holds dir
  logic [1:0]  power_state;
  logic        suspend_write;

  // Transaction kind
  assign data_out       = (token == TOKEN_OUT || token == TOKEN_SETUP) && !(split && complete_split);
  assign isochronous    = split_type == 2'b01;
  assign periodic_start = split && !complete_split && (split_type == 2'b01 || split_type == 2'b11);
  assign no_handshake   = (data_out && ((!split && isochronous) || periodic_start))
                          || (token == TOKEN_IN && periodic_start);
  assign expect_data    = token == TOKEN_IN && !(split && !complete_split);
  assign send_ack       = expect_data && !split && !isochronous;
  assign payload_words  = data_out ? 9'((12'(length) + 12'd3) >> 2) : 9'd0;

  always_comb begin
    case (token)
      TOKEN_OUT:   token_pid = PID_OUT;
      TOKEN_IN:    token_pid = PID_IN;
      TOKEN_SETUP: token_pid = PID_SETUP;
      default:     token_pid = PID_PING;
    endcase
  end

  assign out_data_pid = {data_pid[0], data_pid[1], 2'b11};

  // Split token S and E bits
  always_comb begin
    split_speed = low_speed;
    split_end   = 1'b0;
    if (isochronous) begin
      split_speed = 1'b0;
      if (!complete_split && data_out) begin
        split_speed = split_position[1];
        split_end   = split_position[0];
      end
    end
  end

  assign split_field = {split_type[1], split_type[0], split_end, split_speed, hub_port,
                        complete_split, hub_addr};

  ulpi_crc5 #(.WIDTH(11)) u_short_crc (
    .data  (short_field),
    .field (short_crc)
  );

  ulpi_crc5 #(.WIDTH(19)) u_split_crc (
    .data  (split_field),
    .field (split_crc)
  );

  // Bytes into the transmit queue: the header bytes, then payload and CRC16
  assign payload_byte = tx_data[byte_index*8 +: 8];
  assign send_failed  = send_abort || send_underrun;
  assign header_push  = state == SEND && send_index < send_count && push_ready && !send_failed;
  assign payload_push = state == SEND && send_index == send_count && send_payload
                        && crc_phase == 2'd0 && payload_left != '0 && tx_valid && push_ready
                        && !send_failed;
  assign crc_push     = state == SEND && send_index == send_count && send_payload
                        && (crc_phase != 2'd0 || payload_left == '0) && push_ready
                        && !send_failed;
  assign crc_data     = payload_push ? payload_byte : rx_byte;

  ulpi_crc16 u_crc16 (
    .crc_in  (state == SEND ? crc : rx_crc),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_comb begin
    push_valid = 1'b0;
    push_data  = {END_NONE, 8'h00};
    if (header_push) begin
      push_valid = 1'b1;
      push_data  = {(send_index == send_count - 3'd1 && !send_payload) ? send_end : END_NONE,
                    send_byte[send_index[1:0]]};
    end else if (payload_push) begin
      push_valid = 1'b1;
      push_data  = {END_NONE, payload_byte};
    end else if (crc_push) begin
      push_valid = 1'b1;
      push_data  = crc_phase == 2'd1 ? {END_STP, ~crc[15:8]} : {END_NONE, ~crc[7:0]};
    end else if (state == LINE && push_ready && !send_failed) begin
      push_valid = 1'b1;
      push_data  = {(chirp_run || resume_run) ? END_NONE : END_STP, {8{line_level}}};
    end
  end

  // FIFO reads: command words, payload words as their last byte goes out, and drained words
  always_comb begin
    tx_ready = 1'b0;
    case (state)
      IDLE:      tx_ready = tx_valid && !reg_pending && !chirp_run && !resume_run
                            && gap_timer == '0 && send_idle && power_state == 2'd0 && !wake;
      WORD1:     tx_ready = tx_valid;
      SEND:      tx_ready = payload_push && (byte_index == 2'd3 || payload_left == 11'd1);
      DRAIN:     tx_ready = tx_valid && words_left != '0;
      default:   tx_ready = 1'b0;
    endcase
  end

  // Receive: PID, then data bytes through a two-byte delay so the CRC never reaches the FIFO
  assign pid_good       = rx_pid[7:4] == ~rx_pid[3:0];
  assign rx_data_packet = rx_pid[1:0] == 2'b11;
  assign payload_valid  = state == RECEIVE && rx_byte_valid && !rx_first && delay_count == 2'd2
                          && expect_data && rx_data_packet && !babble
                          && payload_count != length;

  // Main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= STEP_SOF;
      send_count     <= '0;
      send_index     <= '0;
      send_payload   <= 1'b0;
      send_end       <= END_STP;
      payload_left   <= '0;
      byte_index     <= '0;
      crc_phase      <= '0;
      crc            <= '1;
      words_left     <= '0;
      response_timer <= '0;
      gap_timer      <= '0;
      read_timer     <= '0;
      line_count     <= '0;
      line_level     <= 1'b0;
      rx_first       <= 1'b1;
      delay_count    <= '0;
      payload_count  <= '0;
      rx_after_pid   <= '0;
      babble         <= 1'b0;
      rx_failed      <= 1'b0;
      rx_crc         <= '1;
      outcome        <= RESULT_ERROR;
      result_pid     <= DATA_0;
      result_bytes   <= '0;
      reg_complete   <= 1'b0;
      reg_rdata      <= '0;
      rx_pid         <= '0;
      flush_word     <= 1'b0;
      write_status   <= 1'b0;
    end else begin
      reg_complete <= 1'b0;
      flush_word   <= 1'b0;
      write_status <= 1'b0;
      if (gap_timer != '0) gap_timer <= gap_timer - 1'b1;

      case (state)
        IDLE: begin
          if (gap_timer == '0 && send_idle && power_state == 2'd0 && !wake) begin
            if (reg_pending) begin
              step         <= STEP_REGISTER;
              send_byte[0] <= {reg_read ? 2'b11 : 2'b10, reg_addr};
              send_byte[1] <= reg_wdata;
              send_count   <= reg_read ? 3'd1 : 3'd2;
              send_end     <= reg_read ? END_TURN : END_STP;
              send_payload <= 1'b0;
              send_index   <= '0;
              state        <= SEND;
            end else if (chirp_run || resume_run) begin
              step         <= STEP_SOF;
              send_byte[0] <= 8'h40;
              send_count   <= 3'd1;
              send_end     <= END_NONE;
              send_payload <= 1'b0;
              send_index   <= '0;
              line_level   <= 1'b0;
              line_count   <= '0;
              state        <= SEND;
            end else if (tx_valid) begin
              if (tx_data[31:28] == KIND_SOF) begin
                step        <= STEP_SOF;
                short_field <= tx_data[10:0];
                state       <= GAP;
              end else if (tx_data[31:28] == KIND_TXN) begin
                token       <= token_t'(tx_data[27:26]);
                data_pid    <= data_pid_t'(tx_data[25:24]);
                dev_addr    <= tx_data[22:16];
                endpt       <= tx_data[15:12];
                length      <= tx_data[10:0];
                short_field <= {tx_data[15:12], tx_data[22:16]};
                state       <= WORD1;
              end
            end
          end
        end

        WORD1: begin
          if (tx_valid) begin
            split          <= tx_data[31];
            complete_split <= tx_data[30];
            low_speed      <= tx_data[29];
            split_type     <= tx_data[28:27];
            split_position <= tx_data[26:25];
            hub_addr       <= tx_data[22:16];
            hub_port       <= tx_data[14:8];
            state          <= WAIT_DATA;
          end
        end

        // Payload words must be in the FIFO before the token goes out, or at least enough of
        // them that the DMA keeps ahead of the bus.
        WAIT_DATA: begin
          words_left    <= payload_words;
          payload_count <= '0;
          result_bytes  <= '0;
          result_pid    <= data_pid;
          if (tx_level >= payload_words || tx_level >= 9'(START_WORDS)) begin
            step  <= split ? STEP_SPLIT : STEP_TOKEN;
            state <= GAP;
          end
        end

        // Packet build once the gap has passed
        GAP: begin
          if (gap_timer == '0) begin
            send_index   <= '0;
            send_payload <= 1'b0;
            send_end     <= END_STP;
            state        <= SEND;
            case (step)
              STEP_SPLIT: begin
                send_byte[0] <= {4'h4, PID_SPLIT};
                send_byte[1] <= {complete_split, hub_addr};
                send_byte[2] <= {split_speed, hub_port};
                send_byte[3] <= {split_crc, split_type[1], split_type[0], split_end};
                send_count   <= 3'd4;
              end
              STEP_TOKEN: begin
                send_byte[0] <= {4'h4, token_pid};
                send_byte[1] <= {endpt[0], dev_addr};
                send_byte[2] <= {short_crc, endpt[3:1]};
                send_count   <= 3'd3;
              end
              STEP_DATA: begin
                send_byte[0] <= {4'h4, out_data_pid};
                send_count   <= 3'd1;
                send_payload <= 1'b1;
                payload_left <= length;
                byte_index   <= '0;
                crc_phase    <= '0;
                crc          <= '1;
              end
              STEP_ACK: begin
                send_byte[0] <= {4'h4, PID_ACK};
                send_count   <= 3'd1;
              end
              default: begin
                send_byte[0] <= {4'h4, PID_SOF};
                send_byte[1] <= short_field[7:0];
                send_byte[2] <= {short_crc, short_field[10:8]};
                send_count   <= 3'd3;
              end
            endcase
          end
        end

        SEND: begin
          if (send_failed) begin
            gap_timer <= 5'(GAP_AFTER_TX);
            if (step == STEP_REGISTER || step == STEP_SOF) begin
              state <= IDLE;
            end else begin
              outcome <= send_underrun ? RESULT_BUFFER : RESULT_ERROR;
              state   <= DRAIN;
            end
          end
          if (header_push) begin
            send_index <= send_index + 1'b1;
            if (send_index == send_count - 3'd1 && !send_payload && send_end == END_NONE) begin
              state <= LINE;
            end else if (send_index == send_count - 3'd1 && !send_payload) begin
              state <= SENT;
            end
          end
          if (payload_push) begin
            crc          <= crc_next;
            payload_left <= payload_left - 1'b1;
            byte_index   <= byte_index + 1'b1;
            if (byte_index == 2'd3 || payload_left == 11'd1) begin
              words_left <= words_left - 1'b1;
              byte_index <= '0;
            end
          end
          if (crc_push) begin
            crc_phase <= crc_phase + 1'b1;
            if (crc_phase == 2'd1) state <= SENT;
          end
        end

        // Packet finished on the bus
        SENT: begin
          if (send_done || send_abort || send_underrun || read_turn) begin
            gap_timer <= 5'(GAP_AFTER_TX);
            case (step)
              STEP_REGISTER: begin
                if (send_done) begin
                  reg_complete <= 1'b1;
                  state        <= IDLE;
                end else if (read_turn) begin
                  read_timer <= 3'(READ_TIMEOUT - 1);
                  state      <= READ_WAIT;
                end else begin
                  state <= IDLE;
                end
              end
              STEP_SOF: state <= IDLE;
              default: begin
                if (!send_done) begin
                  outcome <= send_underrun ? RESULT_BUFFER : RESULT_ERROR;
                  state   <= DRAIN;
                end else if (step == STEP_ACK) begin
                  state <= STATUS;
                end else if (step == STEP_SPLIT) begin
                  step  <= STEP_TOKEN;
                  state <= GAP;
                end else if (step == STEP_TOKEN && data_out) begin
                  step  <= STEP_DATA;
                  state <= GAP;
                end else if (no_handshake) begin
                  outcome      <= isochronous ? RESULT_ISO : RESULT_ACK;
                  result_bytes <= data_out ? length : 11'd0;
                  state        <= STATUS;
                end else begin
                  response_timer <= 7'(RESPONSE_TIMEOUT);
                  rx_first       <= 1'b1;
                  delay_count    <= '0;
                  payload_count  <= '0;
                  rx_after_pid   <= '0;
                  babble         <= 1'b0;
                  rx_failed      <= 1'b0;
                  rx_crc         <= '1;
                  state          <= RESPONSE;
                end
              end
            endcase
          end
        end

        // Bus turnaround: the response must start before the timer runs out
        RESPONSE: begin
          if (rx_byte_valid) begin
            rx_first <= 1'b0;
            rx_pid   <= rx_byte;
          end
          if (rx_active || rx_byte_valid) begin
            state <= RECEIVE;
          end else if (response_timer == '0) begin
            outcome <= RESULT_ERROR;
            state   <= STATUS;
          end else begin
            response_timer <= response_timer - 1'b1;
          end
        end

        RECEIVE: begin
          if (rx_error) rx_failed <= 1'b1;
          if (rx_byte_valid) begin
            if (rx_first) begin
              rx_first <= 1'b0;
              rx_pid   <= rx_byte;
            end else begin
              rx_crc        <= crc_next;
              delay_byte[0] <= rx_byte;
              delay_byte[1] <= delay_byte[0];
              if (rx_after_pid != '1) rx_after_pid <= rx_after_pid + 1'b1;
              if (delay_count != 2'd2) delay_count <= delay_count + 1'b1;
              if (delay_count == 2'd2 && expect_data && rx_data_packet) begin
                if (payload_count == length) babble <= 1'b1;
                else                         payload_count <= payload_count + 1'b1;
              end
            end
          end
          if (!rx_active) begin
            gap_timer  <= 5'(GAP_AFTER_RX);
            flush_word <= 1'b1;
            state      <= FLUSH;
          end
        end

        // Payload written out, then the outcome
        FLUSH: begin
          if (writer_idle && !flush_word) begin
            result_bytes <= payload_count;
            result_pid   <= data_pid_t'({rx_pid[2], rx_pid[3]});
            state        <= STATUS;
            if (rx_failed || !pid_good || rx_first) begin
              outcome <= RESULT_ERROR;
            end else if (rx_data_packet) begin
              if (!expect_data || rx_after_pid < 11'd2 || rx_crc != 16'hb001) begin
                outcome <= RESULT_ERROR;
              end else if (babble) begin
                outcome <= RESULT_BABBLE;
              end else if (overrun) begin
                outcome <= RESULT_BUFFER;
              end else if (send_ack) begin
                outcome <= RESULT_DATA;
                step    <= STEP_ACK;
                state   <= GAP;
              end else begin
                outcome <= isochronous ? RESULT_ISO : RESULT_DATA;
              end
            end else if (rx_after_pid != '0) begin
              outcome <= RESULT_ERROR;
            end else begin
              case (rx_pid[3:0])
                PID_ACK:   outcome <= RESULT_ACK;
                PID_NAK:   outcome <= RESULT_NAK;
                PID_STALL: outcome <= RESULT_STALL;
                PID_NYET:  outcome <= RESULT_NYET;
                PID_ERR:   outcome <= split && complete_split ? RESULT_ERR : RESULT_ERROR;
                default:   outcome <= RESULT_ERROR;
              endcase
              if ((token == TOKEN_OUT || token == TOKEN_SETUP)
                  && (rx_pid[3:0] == PID_ACK || (rx_pid[3:0] == PID_NYET && !complete_split))) begin
                result_bytes <= length;
              end
            end
          end
        end

        // Unsent payload still in the TX FIFO is read and dropped to keep the commands aligned
        DRAIN: begin
          if (words_left == '0) state <= STATUS;
          else if (tx_valid)    words_left <= words_left - 1'b1;
        end

        STATUS: begin
          if (writer_idle && !write_status) begin
            write_status <= 1'b1;
            state        <= IDLE;
          end
        end

        READ_WAIT: begin
          if (read_byte_valid) begin
            reg_rdata    <= rx_byte;
            reg_complete <= 1'b1;
            state        <= IDLE;
          end else if (rx_active || read_timer == '0) begin
            state <= IDLE;
          end else begin
            read_timer <= read_timer - 1'b1;
          end
        end

        // Chirp J and K alternate every CHIRP_BYTES bytes, resume K stays K
        LINE: begin
          if (send_failed) begin
            state <= IDLE;
          end else if (push_ready) begin
            if (!(chirp_run || resume_run)) begin
              state <= LINE_END;
            end else if (chirp_run && line_count == 12'(CHIRP_BYTES - 1)) begin
              line_count <= '0;
              line_level <= !line_level;
            end else begin
              line_count <= line_count + 1'b1;
            end
          end
        end

        LINE_END: begin
          if (send_idle) begin
            gap_timer <= 5'(GAP_AFTER_TX);
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // RX FIFO writer
  assign writer_idle = !hold_valid && !close_due && assemble_count == '0 && !group_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble_count <= '0;
      hold_valid     <= 1'b0;
      hold_bytes     <= '0;
      group_open     <= 1'b0;
      group_words    <= '0;
      group_bytes    <= '0;
      close_due      <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      if (state == RESPONSE) overrun <= 1'b0;

      // Each byte lane compares the count with its own constant. A select at assemble_count*8
      // comes back from synthesis as a part-select at a negative index, which reads as zero.
      if (payload_valid) begin
        for (int i = 0; i < 4; i++) begin
          if (assemble_count == 2'(i)) assemble_word[i*8 +: 8] <= delay_byte[1];
        end
        assemble_count <= assemble_count + 1'b1;
        if (assemble_count == 2'd3) begin
          if (hold_valid) overrun <= 1'b1;
        end
      end

      if (close_due) begin
        if (group_open) group_open <= 1'b0;
        close_due <= 1'b0;
      end else if (hold_valid && !group_open) begin
        if (rx_ready) begin
          group_open  <= 1'b1;
          group_words <= '0;
          group_bytes <= '0;
        end
      end else if (hold_valid) begin
        if (rx_ready) begin
          hold_valid  <= 1'b0;
          group_words <= group_words + 1'b1;
          group_bytes <= group_bytes + {4'd0, hold_bytes};
          if (group_words == 5'd15) close_due <= 1'b1;
        end
      end else if (state == FLUSH && !flush_word && assemble_count == '0 && group_open) begin
        close_due <= 1'b1;
      end

      // Full words and the last partial word move to the hold register
      if (payload_valid && assemble_count == 2'd3 && !hold_valid) begin
        hold_word      <= {delay_byte[1], assemble_word[23:0]};
        hold_bytes     <= 3'd4;
        hold_valid     <= 1'b1;
      end else if (state == FLUSH && assemble_count != '0 && !hold_valid) begin
        hold_word      <= assemble_word;
        hold_bytes     <= {1'b0, assemble_count};
        hold_valid     <= 1'b1;
        assemble_count <= '0;
      end
    end
  end

  always_comb begin
    rx_valid      = 1'b0;
    rx_reserve    = 1'b0;
    rx_data       = hold_word;
    rx_close      = close_due && group_open;
    rx_close_data = {KIND_GROUP, 21'd0, group_bytes};
    if (!close_due && hold_valid) begin
      rx_valid   = 1'b1;
      rx_reserve = !group_open;
    end else if (write_status) begin
      rx_valid = 1'b1;
      rx_data  = {KIND_STATUS, outcome, result_pid, 11'd0, result_bytes};
    end
  end

  // Low power follows a write that clears SuspendM, and ends when the PHY drops dir
  assign suspend_write = state == SENT && step == STEP_REGISTER && send_done
                         && ((reg_addr == REG_FUNCTION && !reg_wdata[6])
                             || (reg_addr == REG_FUNCTION_CLEAR && reg_wdata[6]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_state <= '0;
    end else begin
      case (power_state)
        2'd0:    if (suspend_write) power_state <= 2'd1;
        2'd1:    if (bus_dir) power_state <= 2'd2;
        2'd2:    if (!bus_dir) power_state <= 2'd0;
        default: power_state <= 2'd0;
      endcase
    end
  end

  assign low_power = power_state != 2'd0;
  assign reading   = state == READ_WAIT;
  assign busy      = state != IDLE || tx_valid || !send_idle;
  assign line_busy = state == LINE || state == LINE_END
                     || (state == SEND && send_end == END_NONE && !send_payload);

  // The status word waits for the writer, so it never passes a group
  assert property (@(posedge clk) disable iff (!rst_n) !(write_status && (hold_valid || close_due)));

endmodule
