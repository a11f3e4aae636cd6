// ULPI link: pin stage, receive decoding and the crossings to the root port
//
// Every ULPI output leaves a flop and every input enters one. The data output enable is dir
// sampled at the last edge, so the link lets go of the bus in the turnaround cycle. ULPI wants the
// next byte in the cycle after nxt, so nxt (with dir) selects between two precomputed next states
// of the transmit flops, one multiplexer deep. Bytes reach the pin stage through a four-entry queue
// from the sequencer. Requests from the root port cross by toggle handshakes, and the line state
// goes back as a snapshot under a handshake. stp also has an asynchronous set, so the root port can
// wake the PHY while ulpi_clk is stopped.
module ulpi_link #(
  parameter int unsigned RESPONSE_TIMEOUT = 106,
  parameter int unsigned GAP_AFTER_TX     = 16,
  parameter int unsigned GAP_AFTER_RX     = 6,
  parameter int unsigned CHIRP_BYTES      = 3000,
  parameter int unsigned START_WORDS      = 128
) (
  input  logic        ulpi_clk,
  input  logic        ulpi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  // ULPI pins
  input  logic [7:0]  ulpi_data_in,
  output logic [7:0]  ulpi_data_out,
  output logic [7:0]  ulpi_data_oe,
  input  logic        ulpi_dir,
  input  logic        ulpi_nxt,
  output logic        ulpi_stp,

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

  // Root port, on core_clk
  output logic        link_up,
  input  logic        phy_req,
  input  logic        phy_read,
  input  logic [5:0]  phy_addr,
  input  logic [7:0]  phy_wdata,
  output logic        phy_busy,
  output logic        phy_done,
  output logic [7:0]  phy_rdata,
  input  logic        chirp_run,
  input  logic        resume_run,
  input  logic        stp_wake,
  output logic [1:0]  line_state,
  output logic        host_disconnect,
  output logic        link_busy,
  output logic        line_busy
);

  localparam logic [1:0] END_NONE = 2'd0;
  localparam logic [1:0] END_STP  = 2'd1;
  localparam logic [1:0] END_TURN = 2'd2;

  localparam int unsigned STATUS_BITS = 5;

  logic        both_rst_n;
  logic        link_rst_n;
  logic        port_side_rst_n;

  // Pin stage
  logic [7:0]  data_q;
  logic        dir_q;
  logic        dir_prev;
  logic        nxt_q;
  logic [9:0]  queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic [9:0]  queue_front;
  logic        sending;
  logic        started;
  logic [1:0]  out_end;
  logic        accept;
  logic        load;
  logic        abort;
  logic        underrun;
  logic        pop;
  logic        push;
  logic        stp_next;
  logic        stp_set_n;
  logic        wake_sync;
  logic        send_idle;
  logic        send_done;
  logic        send_abort;
  logic        send_underrun;
  logic        read_turn;

  // Sequencer side
  logic        push_valid;
  logic [9:0]  push_data;
  logic        push_ready;
  logic        reading;
  logic        low_power;
  logic        rx_cycle;
  logic        rx_cmd;
  logic        rx_start;
  logic        rx_byte_valid;
  logic        read_byte_valid;
  logic        rx_active;
  logic        rx_error;
  logic [1:0]  line_now;
  logic        disconnect_now;
  logic        sequencer_busy;
  logic        sequencer_line_busy;

  // Root port requests
  logic        request_toggle;
  logic        request_read;
  logic [5:0]  request_addr;
  logic [7:0]  request_wdata;
  logic        request_sync;
  logic        request_taken;
  logic        reg_pending;
  logic        reg_complete;
  logic [7:0]  reg_rdata;
  logic        ack_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        chirp_sync;
  logic        resume_sync;

  // Status snapshot
  logic [STATUS_BITS-1:0] status_now;
  logic [STATUS_BITS-1:0] status_held;
  logic        status_toggle;
  logic        status_ack_sync;
  logic        status_sync;
  logic        status_seen;

  // Joint reset of both sides
  assign both_rst_n = ulpi_rst_n & core_rst_n;

  sync_reset u_link_reset (
    .clk       (ulpi_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  sync_reset u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_side_rst_n)
  );

  // Input flops
  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      dir_q    <= 1'b1;
      dir_prev <= 1'b1;
      nxt_q    <= 1'b0;
    end else begin
      dir_q    <= ulpi_dir;
      dir_prev <= dir_q;
      nxt_q    <= ulpi_nxt;
    end
  end

  always_ff @(posedge ulpi_clk) begin
    data_q <= ulpi_data_in;
  end

  // Output enable
  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) ulpi_data_oe <= '0;
    else             ulpi_data_oe <= {8{!ulpi_dir}};
  end

  // Transmit queue and output flops
  assign queue_empty = queue_count == 3'd0;
  assign queue_front = queue[queue_head];
  assign push_ready  = queue_count != 3'd4;
  assign send_idle   = !sending && queue_empty;

  // accept is the one term that reads nxt and dir straight from the pins
  assign accept   = ulpi_nxt && !ulpi_dir && !dir_q && sending;
  assign load     = !sending && !queue_empty && !dir_q && !low_power;
  assign abort    = sending && started && dir_q;
  assign underrun = accept && out_end == END_NONE && queue_empty;
  assign pop      = load || (accept && out_end == END_NONE && !queue_empty);
  assign push     = push_valid && push_ready && !abort;
  assign stp_next = accept && (out_end == END_STP || (out_end == END_NONE && queue_empty));

  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ulpi_data_out <= '0;
      out_end       <= END_NONE;
      sending       <= 1'b0;
      started       <= 1'b0;
      send_done     <= 1'b0;
      send_abort    <= 1'b0;
      send_underrun <= 1'b0;
      read_turn     <= 1'b0;
    end else begin
      send_done     <= 1'b0;
      send_abort    <= 1'b0;
      send_underrun <= 1'b0;
      read_turn     <= 1'b0;
      if (abort) begin
        ulpi_data_out <= 8'h00;
        sending       <= 1'b0;
        started       <= 1'b0;
        send_abort    <= 1'b1;
      end else if (accept) begin
        started <= 1'b1;
        case (out_end)
          END_STP: begin
            ulpi_data_out <= 8'h00;
            sending       <= 1'b0;
            started       <= 1'b0;
            send_done     <= 1'b1;
          end
          END_TURN: begin
            ulpi_data_out <= 8'h00;
            sending       <= 1'b0;
            started       <= 1'b0;
            read_turn     <= 1'b1;
          end
          default: begin
            if (queue_empty) begin
              // Bit-stuff error on the bus, so the receiver drops the packet
              ulpi_data_out <= 8'hff;
              sending       <= 1'b0;
              started       <= 1'b0;
              send_underrun <= 1'b1;
            end else begin
              ulpi_data_out <= queue_front[7:0];
              out_end       <= queue_front[9:8];
            end
          end
        endcase
      end else if (load) begin
        ulpi_data_out <= queue_front[7:0];
        out_end       <= queue_front[9:8];
        sending       <= 1'b1;
        started       <= 1'b0;
      end else if (!sending) begin
        ulpi_data_out <= 8'h00;
      end
    end
  end

  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (abort || underrun) begin
      queue_head  <= queue_tail;
      queue_count <= '0;
    end else begin
      if (pop)  queue_head <= queue_head + 1'b1;
      if (push) queue_tail <= queue_tail + 1'b1;
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge ulpi_clk) begin
    if (push) queue[queue_tail] <= push_data;
  end

  // stp is set while the link is in reset and while the root port wakes the PHY. The set is
  // released through a synchronizer, so it ends on a ulpi_clk edge.
  sync_bit u_wake_sync (
    .clk   (ulpi_clk),
    .rst_n (link_rst_n),
    .d     (stp_wake),
    .q     (wake_sync)
  );

  assign stp_set_n = test_mode ? link_rst_n : link_rst_n & !(stp_wake || wake_sync);

  always_ff @(posedge ulpi_clk or negedge stp_set_n) begin
    if (!stp_set_n) ulpi_stp <= 1'b1;
    else            ulpi_stp <= stp_next;
  end

  // Receive decoding: the cycle after dir changes is a turnaround and carries nothing
  assign rx_cycle        = dir_q && dir_prev && !low_power;
  assign rx_cmd          = rx_cycle && !nxt_q && !reading;
  assign rx_byte_valid   = rx_cycle && nxt_q;
  assign rx_start        = dir_q && !dir_prev && nxt_q && !low_power;
  assign read_byte_valid = rx_cycle && !nxt_q && reading;

  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_active      <= 1'b0;
      rx_error       <= 1'b0;
      line_now       <= 2'b00;
      disconnect_now <= 1'b0;
    end else begin
      if (rx_start) begin
        rx_active <= 1'b1;
        rx_error  <= 1'b0;
      end else if (!dir_q) begin
        rx_active <= 1'b0;
      end else if (rx_cmd) begin
        rx_active      <= data_q[4];
        rx_error       <= data_q[5] & data_q[4];
        line_now       <= data_q[1:0];
        disconnect_now <= data_q[5] & !data_q[4];
      end
    end
  end

  // Transaction sequencer
  ulpi_sequencer #(
    .RESPONSE_TIMEOUT (RESPONSE_TIMEOUT),
    .GAP_AFTER_TX     (GAP_AFTER_TX),
    .GAP_AFTER_RX     (GAP_AFTER_RX),
    .CHIRP_BYTES      (CHIRP_BYTES),
    .START_WORDS      (START_WORDS)
  ) u_sequencer (
    .clk             (ulpi_clk),
    .rst_n           (link_rst_n),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_level        (tx_level),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_reserve      (rx_reserve),
    .rx_close        (rx_close),
    .rx_close_data   (rx_close_data),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_ready      (push_ready),
    .send_idle       (send_idle),
    .send_done       (send_done),
    .send_abort      (send_abort),
    .send_underrun   (send_underrun),
    .read_turn       (read_turn),
    .bus_dir         (dir_q),
    .rx_active       (rx_active),
    .rx_error        (rx_error),
    .rx_byte_valid   (rx_byte_valid),
    .rx_byte         (data_q),
    .read_byte_valid (read_byte_valid),
    .reading         (reading),
    .low_power       (low_power),
    .reg_pending     (reg_pending),
    .reg_read        (request_read),
    .reg_addr        (request_addr),
    .reg_wdata       (request_wdata),
    .reg_complete    (reg_complete),
    .reg_rdata       (reg_rdata),
    .chirp_run       (chirp_sync),
    .resume_run      (resume_sync),
    .wake            (wake_sync),
    .busy            (sequencer_busy),
    .line_busy       (sequencer_line_busy)
  );

  // PHY register request from the root port. The address and data flops stay still from the
  // toggle until the acknowledge returns.
  always_ff @(posedge core_clk or negedge port_side_rst_n) begin
    if (!port_side_rst_n) begin
      request_toggle <= 1'b0;
      request_read   <= 1'b0;
      request_addr   <= '0;
      request_wdata  <= '0;
      ack_seen       <= 1'b0;
      phy_done       <= 1'b0;
      phy_rdata      <= '0;
      link_up        <= 1'b0;
    end else begin
      link_up  <= 1'b1;
      phy_done <= 1'b0;
      if (phy_req && !phy_busy) begin
        request_toggle <= !request_toggle;
        request_read   <= phy_read;
        request_addr   <= phy_addr;
        request_wdata  <= phy_wdata;
      end
      if (ack_sync != ack_seen) begin
        ack_seen  <= ack_sync;
        phy_done  <= 1'b1;
        phy_rdata <= reg_rdata;
      end
    end
  end

  assign phy_busy = request_toggle != ack_seen;

  sync_bit u_request_sync (
    .clk   (ulpi_clk),
    .rst_n (link_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign reg_pending = request_sync != request_taken;

  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_taken <= 1'b0;
      ack_toggle    <= 1'b0;
    end else if (reg_complete) begin
      request_taken <= request_sync;
      ack_toggle    <= request_sync;
    end
  end

  sync_bit u_ack_sync (
    .clk   (core_clk),
    .rst_n (port_side_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Line signalling levels
  sync_bit u_chirp_sync (
    .clk   (ulpi_clk),
    .rst_n (link_rst_n),
    .d     (chirp_run),
    .q     (chirp_sync)
  );

  sync_bit u_resume_sync (
    .clk   (ulpi_clk),
    .rst_n (link_rst_n),
    .d     (resume_run),
    .q     (resume_sync)
  );

  // Status snapshot to the root port: a new snapshot is taken only after the last one was seen
  assign status_now = {line_now, disconnect_now, sequencer_busy, sequencer_line_busy};

  always_ff @(posedge ulpi_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      status_held   <= '0;
      status_toggle <= 1'b0;
    end else if (status_ack_sync == status_toggle && status_now != status_held) begin
      status_held   <= status_now;
      status_toggle <= !status_toggle;
    end
  end

  sync_bit u_status_sync (
    .clk   (core_clk),
    .rst_n (port_side_rst_n),
    .d     (status_toggle),
    .q     (status_sync)
  );

  always_ff @(posedge core_clk or negedge port_side_rst_n) begin
    if (!port_side_rst_n) begin
      status_seen     <= 1'b0;
      line_state      <= 2'b00;
      host_disconnect <= 1'b0;
      link_busy       <= 1'b0;
      line_busy       <= 1'b0;
    end else if (status_sync != status_seen) begin
      status_seen     <= status_sync;
      line_state      <= status_held[4:3];
      host_disconnect <= status_held[2];
      link_busy       <= status_held[1];
      line_busy       <= status_held[0];
    end
  end

  sync_bit u_status_ack_sync (
    .clk   (ulpi_clk),
    .rst_n (link_rst_n),
    .d     (status_seen),
    .q     (status_ack_sync)
  );

endmodule
