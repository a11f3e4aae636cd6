// Packet DMA between the buffer memory and the ULPI FIFOs
//
// We take one transaction at a time from the issue unit, write its two command words into the TX
// FIFO and, for OUT and SETUP, the payload read from buffer memory and realigned to the FIFO's
// 32-bit words. Then we read the RX FIFO: data groups are written to buffer memory with byte
// strobes, and the status word that closes every transaction becomes the result for the
// write-back unit. A SOF request goes into the TX FIFO between command blocks, ahead of any
// transaction not yet started. The DMA port of the buffer memory is shared with the write-back
// unit, and our own requests go first.
module pdma (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Issue unit
  input  logic                txn_valid,
  output logic                txn_ready,
  input  uhc_pkg::txn_t       txn,

  // Microframe start
  input  logic                sof_req,
  input  logic [10:0]         sof_frame,

  // Write-back unit
  output logic                res_valid,
  input  logic                res_ready,
  output uhc_pkg::result_t    res,
  input  logic                wb_req_valid,
  output logic                wb_req_ready,
  input  uhc_pkg::mem_req_t   wb_req,
  output logic                wb_rsp_valid,
  output uhc_pkg::mem_rsp_t   wb_rsp,

  // Buffer memory DMA port
  output logic                dma_req_valid,
  input  logic                dma_req_ready,
  output uhc_pkg::mem_req_t   dma_req,
  input  logic                dma_rsp_valid,
  input  uhc_pkg::mem_rsp_t   dma_rsp,

  // TX FIFO write side
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [31:0]         tx_data,

  // RX FIFO read side
  input  logic                rx_valid,
  output logic                rx_ready,
  input  logic [31:0]         rx_data,

  // Root port
  output logic                idle
);

  import uhc_pkg::*;

  // FIFO word kinds
  localparam logic [3:0] KIND_SOF    = 4'h1;
  localparam logic [3:0] KIND_TXN    = 4'h2;
  localparam logic [3:0] KIND_GROUP  = 4'h3;
  localparam logic [3:0] KIND_STATUS = 4'h4;

  // Outstanding reads on the DMA port, for routing the responses
  localparam int unsigned ORDER_DEPTH = 8;

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    PAYLOAD,
    COLLECT,
    FINISH,
    REPORT
  } state_t;

  function automatic logic [10:0] next_word(input logic [10:0] word, input logic [1:0] page);
    if (&word[8:0]) return {page, 9'd0};
    return word + 1'b1;
  endfunction

  state_t      state;
  txn_t        current;
  logic        sof_pending;
  logic [10:0] sof_number;
  logic        sof_push;
  logic        header_push;
  logic [31:0] header_word0;
  logic [31:0] header_word1;
  logic        has_payload;
  logic        sof_number_load;
  logic        sof_number_clk;
  logic        current_load;
  logic        current_clk;

  // Shared request register of the DMA port
  logic        own_req_valid;
  mem_req_t    own_req;
  logic        port_load;
  logic        own_take;
  logic        wb_take;
  logic        order_room;
  logic [ORDER_DEPTH-1:0] order_owner;
  logic [3:0]  order_count;
  logic [2:0]  order_last;
  logic        order_push;
  logic        order_pop;
  logic        order_bit;
  logic        rsp_valid_q;
  logic        rsp_owner_q;
  mem_rsp_t    rsp_q;
  logic        own_rsp_valid;
  logic        order_load;
  logic        order_clk;
  logic        response_load;
  logic        response_clk;

  // OUT payload
  logic [10:0] read_word;
  logic [9:0]  read_left;
  logic [1:0]  read_pending;
  logic [1:0]  window_count;
  logic [63:0] window [2];
  logic [2:0]  out_position;
  logic [10:0] out_left;
  logic [11:0] out_span;
  logic        out_emit;
  logic        out_pop;
  logic [127:0] window_pair;
  logic        out_read;
  logic        own_read;
  logic        read_load;
  logic        read_clk;
  logic        out_load;
  logic        out_clk;
  logic        out_span_load;
  logic        out_span_clk;
  logic        window_first;
  logic [63:0] window_next [2];
  logic        window_load;
  logic        window_clk;

  // IN payload
  logic [6:0]  group_left;
  logic [95:0] stage_data;
  logic [11:0] stage_strobe;
  logic [3:0]  in_position;
  logic [10:0] in_word;
  logic        flush_pending;
  logic        flush_final;
  logic        in_insert;
  logic [2:0]  in_bytes;
  logic [3:0]  in_mask;
  logic [95:0] in_shifted;
  logic [11:0] in_strobe;
  logic        in_write;
  logic        status_seen;
  logic        group_start;
  logic        in_take;
  logic        group_left_load;
  logic        group_left_clk;
  logic        stage_load;
  logic        stage_clk;
  logic [95:0] stage_next;
  logic [11:0] stage_strobe_next;
  logic        in_word_load;
  logic        in_word_clk;
  result_t     result;
  logic        result_load;
  logic        result_clk;
  logic        unused_fields;

  // Command words
  assign header_word0 = {KIND_TXN, current.token, current.data_pid, 1'b0, current.dev_addr,
                         current.endpt, 1'b0, current.length};
  assign header_word1 = {current.split, current.complete_split, current.low_speed,
                         current.split_type, current.split_position, 2'b00, current.hub_addr,
                         1'b0, current.hub_port, 8'h00};
  assign has_payload  = (current.token == TOKEN_OUT || current.token == TOKEN_SETUP)
                        && !(current.split && current.complete_split) && current.length != '0;

  // The issue unit has already checked these
  assign unused_fields = ^{current.max_packet, current.buf_addr};

  // SOF request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                    sof_pending <= 1'b0;
    else if (sof_req)              sof_pending <= 1'b1;
    else if (sof_push && tx_ready) sof_pending <= 1'b0;
  end

  // Frame number clock
  assign sof_number_load = sof_req;

  clock_gate u_sof_number_clock_gate (
    .clk     (clk),
    .enable  (sof_number_load),
    .scan_en (scan_en),
    .gclk    (sof_number_clk)
  );

  always_ff @(posedge sof_number_clk or negedge rst_n) begin
    if (!rst_n) sof_number <= '0;
    else        sof_number <= sof_frame;
  end

  // TX FIFO writer
  assign sof_push    = sof_pending && (state == IDLE || state == COLLECT || state == FINISH
                                       || state == REPORT);
  assign header_push = state == HEADER0 || state == HEADER1;
  assign txn_ready   = state == IDLE && !sof_pending && !sof_req;

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = window_pair[out_position*8 +: 32];
    if (sof_push) begin
      tx_valid = 1'b1;
      tx_data  = {KIND_SOF, 17'd0, sof_number};
    end else if (header_push) begin
      tx_valid = 1'b1;
      tx_data  = state == HEADER0 ? header_word0 : header_word1;
    end else if (out_emit) begin
      tx_valid = 1'b1;
    end
  end

  // Transaction sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (txn_valid && txn_ready) state <= HEADER0;
        HEADER0: if (tx_ready) state <= HEADER1;
        HEADER1: if (tx_ready) state <= has_payload ? PAYLOAD : COLLECT;
        PAYLOAD: if (out_emit && tx_ready && out_left <= 11'd4) state <= COLLECT;
        COLLECT: if (status_seen) state <= FINISH;
        FINISH:  if (!flush_pending && !dma_req_valid) state <= REPORT;
        REPORT:  if (res_ready) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // Transaction fields load in every idle cycle, which keeps the handshake off their enables
  assign current_load = state == IDLE;

  clock_gate u_current_clock_gate (
    .clk     (clk),
    .enable  (current_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= txn;
  end

  // OUT payload: read memory words ahead into a window of two and cut 32-bit words from it
  assign window_pair = {window[1], window[0]};
  // out_span is out_left + out_position, so the last bytes fit the first window word when it is
  // at most 8
  assign out_emit    = state == PAYLOAD && window_count != 2'd0
                       && (out_position <= 3'd4 || window_count == 2'd2 || out_span <= 12'd8);
  assign out_pop     = out_emit && tx_ready
                       && ({1'b0, out_position} + 4'd4 >= 4'd8 || out_left <= 11'd4);
  assign out_read    = state == PAYLOAD && read_left != '0
                       && {1'b0, window_count} + {1'b0, read_pending} < 3'd2;
  assign own_read    = own_take && !own_req.write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      window_count <= '0;
    end else if (state != IDLE) begin
      read_pending <= read_pending + {1'b0, own_read} - {1'b0, own_rsp_valid};
      // The last word out can take bytes of both window words, and every read has been
      // answered by then, so the window empties here rather than by one pop
      if (out_emit && tx_ready && out_left <= 11'd4) window_count <= 2'd0;
      else window_count <= window_count + {1'b0, own_rsp_valid} - {1'b0, out_pop};
    end
  end

  // Read address clock
  assign read_load = state == IDLE || own_read;

  clock_gate u_read_clock_gate (
    .clk     (clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_left <= '0;
    end else if (state == IDLE) begin
      read_word <= txn.buf_addr[13:3];
      read_left <= 10'(({9'd0, txn.buf_addr[2:0]} + {1'b0, txn.length} + 12'd7) >> 3);
    end else begin
      read_word <= next_word(read_word, current.next_page);
      read_left <= read_left - 1'b1;
    end
  end

  // TX word position clock
  assign out_load = state == IDLE || (out_emit && tx_ready);

  clock_gate u_out_clock_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= '0;
      out_left     <= '0;
    end else if (state == IDLE) begin
      out_position <= txn.buf_addr[2:0];
      out_left     <= txn.length;
    end else begin
      out_position <= out_position + 3'd4;
      out_left     <= out_left <= 11'd4 ? 11'd0 : out_left - 11'd4;
    end
  end

  // Span clock
  assign out_span_load = state == IDLE || (out_emit && tx_ready && out_position[2]);

  clock_gate u_out_span_clock_gate (
    .clk     (clk),
    .enable  (out_span_load),
    .scan_en (scan_en),
    .gclk    (out_span_clk)
  );

  always_ff @(posedge out_span_clk or negedge rst_n) begin
    if (!rst_n)             out_span <= '0;
    else if (state == IDLE) out_span <= {1'b0, txn.length} + {9'd0, txn.buf_addr[2:0]};
    else                    out_span <= out_span - 12'd8;
  end

  // Window clock
  assign window_first = window_count == 2'd0 || (window_count == 2'd1 && out_pop);
  assign window_load  = out_pop || own_rsp_valid;

  always_comb begin
    window_next = window;
    if (out_pop) window_next[0] = window[1];
    if (own_rsp_valid) begin
      if (window_first) window_next[0] = rsp_q.rdata;
      else              window_next[1] = rsp_q.rdata;
    end
  end

  clock_gate u_window_clock_gate (
    .clk     (clk),
    .enable  (window_load),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  // RX FIFO reader: group headers, data words and the closing status word
  assign in_bytes   = group_left >= 7'd4 ? 3'd4 : group_left[2:0];
  assign in_insert  = state == COLLECT && rx_valid && group_left != '0 && !flush_pending;
  assign rx_ready   = state == COLLECT && !flush_pending;
  assign status_seen = state == COLLECT && rx_valid && !flush_pending && group_left == '0
                       && rx_data[31:28] == KIND_STATUS;

  always_comb begin
    case (in_bytes)
      3'd1:    in_mask = 4'b0001;
      3'd2:    in_mask = 4'b0011;
      3'd3:    in_mask = 4'b0111;
      default: in_mask = 4'b1111;
    endcase
  end

  // A word lands at most seven bytes into the stage, so twelve bytes hold any write
  assign in_shifted  = {64'd0, rx_data} << (in_position[2:0] * 8);
  assign in_strobe   = {8'd0, in_mask} << in_position[2:0];
  assign group_start = state == COLLECT && rx_valid && !flush_pending && group_left == '0
                       && rx_data[31:28] == KIND_GROUP;
  assign in_take     = in_write && own_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_final   <= 1'b0;
    end else begin
      if (in_insert && in_position + {1'b0, in_bytes} >= 4'd8) flush_pending <= 1'b1;

      if (status_seen && stage_strobe[7:0] != '0) begin
        flush_pending <= 1'b1;
        flush_final   <= 1'b1;
      end

      if (in_take) begin
        flush_pending <= flush_final && stage_strobe[11:8] != '0;
        if (stage_strobe[11:8] == '0) flush_final <= 1'b0;
      end
    end
  end

  // Group count clock
  assign group_left_load = group_start || in_insert;

  clock_gate u_group_left_clock_gate (
    .clk     (clk),
    .enable  (group_left_load),
    .scan_en (scan_en),
    .gclk    (group_left_clk)
  );

  always_ff @(posedge group_left_clk or negedge rst_n) begin
    if (!rst_n)         group_left <= '0;
    else if (in_insert) group_left <= group_left - {4'd0, in_bytes};
    else                group_left <= rx_data[6:0];
  end

  // Stage clock
  assign stage_load = state == IDLE || in_insert || in_take;

  always_comb begin
    stage_next        = stage_data;
    stage_strobe_next = stage_strobe;
    if (state == IDLE) begin
      stage_next        = '0;
      stage_strobe_next = '0;
    end
    if (in_insert) begin
      for (int i = 0; i < 12; i++) begin
        if (in_strobe[i]) stage_next[i*8 +: 8] = in_shifted[i*8 +: 8];
      end
      stage_strobe_next = stage_strobe | in_strobe;
    end
    if (in_take) begin
      stage_next        = {64'd0, stage_data[95:64]};
      stage_strobe_next = {8'd0, stage_strobe[11:8]};
    end
  end

  clock_gate u_stage_clock_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= stage_next;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_strobe <= '0;
      in_position  <= '0;
    end else begin
      stage_strobe <= stage_strobe_next;
      if (in_take)        in_position <= in_position - 4'd8;
      else if (in_insert) in_position <= in_position + {1'b0, in_bytes};
      else                in_position <= {1'b0, txn.buf_addr[2:0]};
    end
  end

  // Memory word clock
  assign in_word_load = state == IDLE || in_take;

  clock_gate u_in_word_clock_gate (
    .clk     (clk),
    .enable  (in_word_load),
    .scan_en (scan_en),
    .gclk    (in_word_clk)
  );

  always_ff @(posedge in_word_clk or negedge rst_n) begin
    if (!rst_n)       in_word <= '0;
    else if (in_take) in_word <= next_word(in_word, current.next_page);
    else              in_word <= txn.buf_addr[13:3];
  end

  // Result clock
  assign result_load = status_seen;

  clock_gate u_result_clock_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result.context_id <= current.context_id;
    result.slot       <= current.slot;
    result.periodic   <= current.periodic;
    result.outcome    <= outcome_t'(rx_data[27:24]);
    result.data_pid   <= data_pid_t'(rx_data[23:22]);
    result.bytes      <= rx_data[10:0];
  end

  assign res_valid = state == REPORT;
  assign idle      = state == IDLE && !sof_pending;
  assign res       = result;

  // Own memory requests: payload reads, then IN data writes
  assign in_write = flush_pending;

  always_comb begin
    own_req_valid = out_read || in_write;
    own_req       = '0;
    if (in_write) begin
      own_req.write = 1'b1;
      own_req.addr  = in_word;
      own_req.wdata = stage_data[63:0];
      own_req.wstrb = stage_strobe[7:0];
    end else begin
      own_req.write = 1'b0;
      own_req.addr  = read_word;
    end
  end

  // DMA port: one request register, loaded from us first, then from the write-back unit
  assign port_load    = !dma_req_valid || dma_req_ready;
  assign order_room   = order_count < 4'(ORDER_DEPTH);
  assign own_take     = port_load && own_req_valid && (own_req.write || order_room);
  assign wb_take      = port_load && !own_req_valid && wb_req_valid
                        && (wb_req.write || order_room);
  assign wb_req_ready = port_load && !own_req_valid && (wb_req.write || order_room);
  assign order_push   = own_read || (wb_take && !wb_req.write);
  assign order_pop    = dma_rsp_valid;
  assign order_bit    = wb_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_req_valid <= 1'b0;
    end else if (port_load) begin
      dma_req_valid <= own_take || wb_take;
    end
  end

  // The data flops load whenever the register is free; dma_req_valid says whether they count
  always_ff @(posedge clk) begin
    if (port_load) dma_req <= own_req_valid ? own_req : wb_req;
  end

  // Owner of each outstanding read, oldest in bit 0
  assign order_last = order_count[2:0] - 3'd1;
  assign order_load = order_push || order_pop;

  clock_gate u_order_clock_gate (
    .clk     (clk),
    .enable  (order_load),
    .scan_en (scan_en),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      order_owner <= '0;
    end else begin
      order_count <= order_count + {3'd0, order_push} - {3'd0, order_pop};
      if (order_pop) begin
        order_owner <= order_owner >> 1;
        if (order_push) order_owner[order_last] <= order_bit;
      end else begin
        order_owner[order_count[2:0]] <= order_bit;
      end
    end
  end

  // Responses, registered and routed to their owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_owner_q <= 1'b0;
    end else begin
      rsp_valid_q <= dma_rsp_valid;
      rsp_owner_q <= order_owner[0];
    end
  end

  assign response_load = dma_rsp_valid;

  clock_gate u_response_clock_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_q <= dma_rsp;
  end

  assign own_rsp_valid = rsp_valid_q && !rsp_owner_q;
  assign wb_rsp_valid  = rsp_valid_q && rsp_owner_q;
  assign wb_rsp        = rsp_q;

  // Port rules. An engine reset empties the order queue while reads may still be answered, so the
  // rules hold only out of reset.
  assert property (@(posedge clk) disable iff (!rst_n) !(order_pop && order_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(state == COLLECT && rx_valid && !flush_pending
                                                         && group_left == '0
                                                         && rx_data[31:28] != KIND_GROUP
                                                         && rx_data[31:28] != KIND_STATUS));

endmodule
