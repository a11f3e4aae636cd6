`timescale 1ns/1ps

// Unit testbench of the packet DMA's OUT payload path under random buffer alignment, lengths and
// port timing
module pdma_payload_tb;

  import uhc_pkg::*;

  localparam realtime PERIOD = 7.299ns;

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;
  logic        txn_valid = 1'b0;
  txn_t        txn = '0;
  logic        sof_req = 1'b0;
  logic [10:0] sof_frame = '0;
  logic        res_ready = 1'b0;
  logic        wb_req_valid = 1'b0;
  mem_req_t    wb_req = '0;
  logic        dma_req_ready = 1'b0;
  logic        dma_rsp_valid = 1'b0;
  mem_rsp_t    dma_rsp = '0;
  logic        tx_ready = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;

  logic        txn_ready;
  logic        res_valid;
  result_t     res;
  logic        wb_req_ready;
  logic        wb_rsp_valid;
  mem_rsp_t    wb_rsp;
  logic        dma_req_valid;
  mem_req_t    dma_req;
  logic        tx_valid;
  logic [31:0] tx_data;
  logic        rx_ready;
  logic        idle;

  always #(PERIOD / 2) clk = !clk;

  pdma dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .txn_valid     (txn_valid),
    .txn_ready     (txn_ready),
    .txn           (txn),
    .sof_req       (sof_req),
    .sof_frame     (sof_frame),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res           (res),
    .wb_req_valid  (wb_req_valid),
    .wb_req_ready  (wb_req_ready),
    .wb_req        (wb_req),
    .wb_rsp_valid  (wb_rsp_valid),
    .wb_rsp        (wb_rsp),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req       (dma_req),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp       (dma_rsp),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .idle          (idle)
  );

  int errors = 0;
  int cycle = 0;

  // The first ten errors are printed, and a stall always is
  function automatic void error(input string message, input logic always_print = 1'b0);
    if (errors < 10 || always_print) $display("%t cycle %0d ERROR %s", $realtime, cycle, message);
    errors++;
  endfunction

  function automatic logic chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // Buffer memory contents: every byte a function of its word and lane
  function automatic logic [7:0] memory_byte(input logic [10:0] word, input logic [2:0] lane);
    logic [31:0] mixed;
    mixed = ({21'd0, word, lane} + 32'd1) * 32'h9E37_79B1;
    return mixed[31:24];
  endfunction

  function automatic logic [63:0] memory_word(input logic [10:0] word);
    logic [63:0] data;
    for (int lane = 0; lane < 8; lane++) data[lane*8 +: 8] = memory_byte(word, 3'(lane));
    return data;
  endfunction

  // Payload byte k of a transaction, crossing to next_page at the end of the 4 KB page
  function automatic logic [7:0] payload_byte(input txn_t item, input int k);
    int          offset;
    logic [1:0]  page;
    offset = int'(item.buf_addr[11:0]) + k;
    page = item.buf_addr[13:12];
    if (offset >= 4096) begin
      offset -= 4096;
      page = item.next_page;
    end
    return memory_byte({page, 9'(offset >> 3)}, 3'(offset));
  endfunction

  function automatic txn_t random_txn();
    txn_t item;
    item = '0;
    item.token = chance(80) ? (chance(80) ? TOKEN_OUT : TOKEN_SETUP) : TOKEN_IN;
    item.buf_addr = 14'($urandom);
    if (chance(20)) item.buf_addr[11:0] = 12'(4096 - 1 - $urandom % 24);
    item.next_page = 2'($urandom);
    item.length = chance(70) ? 11'(1 + $urandom % 24) : 11'(1 + $urandom % 600);
    if (chance(5)) item.length = '0;
    item.context_id = 8'($urandom);
    return item;
  endfunction

  // The last TX word of the payload takes bytes from two memory words
  function automatic logic last_word_crosses(input txn_t item);
    int words;
    int position;
    int left;
    words = (int'(item.length) + 3) / 4;
    position = (int'(item.buf_addr[2:0]) + 4 * (words - 1)) % 8;
    left = int'(item.length) - 4 * (words - 1);
    return position + left > 8;
  endfunction

  // Memory port: in order, at least five cycles from the accept as in the buffer memory, and
  // a random wait on top
  int          read_due [$];
  logic [10:0] read_word [$];
  int          last_due = 0;

  // Transaction in hand and its payload progress
  txn_t        current = '0;
  logic        current_payload = 1'b0;
  int          sent_bytes = 0;
  int          transactions = 0;
  int          spanning_ends = 0;
  int          stall_cycles = 0;
  logic        status_sent = 1'b0;
  logic        mismatch_seen = 1'b0;
  logic [10:0] answered_word = '0;
  logic [2:0]  last_state = '0;

  // Accepted handshakes at the edge just taken, seen from the values driven before it
  logic txn_taken = 1'b0;
  logic read_taken = 1'b0;
  logic [10:0] read_taken_word = '0;
  logic payload_taken = 1'b0;
  logic [31:0] payload_word = '0;
  logic result_taken = 1'b0;
  logic status_taken = 1'b0;
  logic wb_taken = 1'b0;

  task automatic check_state();
    // Every payload read must be answered while the unit still counts the answers, and a
    // transaction must leave nothing of its payload behind
    if (dma_rsp_valid && dut.state == dut.IDLE)
      error($sformatf("payload read of word %03h answered in IDLE, where the unit does not count it",
                      answered_word));
    if (dut.state == dut.IDLE && last_state != dut.IDLE && (dut.window_count != 2'd0 || dut.read_pending != 2'd0))
      error($sformatf("back in IDLE after a transaction from %04h, %0d bytes, with %0d payload words left over and %0d reads outstanding",
                      current.buf_addr, current.length, dut.window_count, dut.read_pending));
    last_state = dut.state;
    if (dut.state == dut.IDLE || (dut.state == dut.COLLECT && !status_sent)) stall_cycles = 0;
    else stall_cycles++;
    if (stall_cycles == 5000)
      error($sformatf("no progress for 5000 cycles in state %s, %0d payload words held, %0d reads counted outstanding, %0d reads at the memory, %0d of %0d bytes sent",
                      dut.state.name(), dut.window_count, dut.read_pending, read_due.size(), sent_bytes, current.length), 1'b1);
  endtask

  task automatic drive();
    int due;

    // Transactions, held until taken
    if (txn_taken) begin
      current = txn;
      current_payload = (txn.token == TOKEN_OUT || txn.token == TOKEN_SETUP) && txn.length != '0;
      sent_bytes = 0;
      status_sent = 1'b0;
      mismatch_seen = 1'b0;
      txn_valid = 1'b0;
      if (current_payload && last_word_crosses(current)) spanning_ends++;
    end
    if (!txn_valid && chance(30)) begin
      txn_valid = 1'b1;
      txn = random_txn();
    end

    // Payload words into the TX FIFO
    if (payload_taken) begin
      for (int lane = 0; lane < 4 && sent_bytes < int'(current.length); lane++) begin
        if (payload_word[lane*8 +: 8] !== payload_byte(current, sent_bytes) && !mismatch_seen) begin
          mismatch_seen = 1'b1;
          error($sformatf("payload byte %0d of a transaction from %04h, %0d bytes: %02h, memory holds %02h",
                          sent_bytes, current.buf_addr, current.length, payload_word[lane*8 +: 8],
                          payload_byte(current, sent_bytes)));
        end
        sent_bytes++;
      end
    end

    // Buffer memory reads, and write-back writes sharing the port
    if (read_taken) begin
      due = cycle + 5 + int'($urandom % 4);
      last_due = due > last_due ? due : last_due + 1;
      read_due.push_back(last_due);
      read_word.push_back(read_taken_word);
    end
    dma_rsp_valid = 1'b0;
    if (read_due.size() != 0 && read_due[0] <= cycle) begin
      void'(read_due.pop_front());
      dma_rsp_valid = 1'b1;
      answered_word = read_word.pop_front();
      dma_rsp = '{rdata: memory_word(answered_word), tag: 4'd0};
    end
    dma_req_ready = chance(80);
    if (wb_taken || !wb_req_valid) begin
      wb_req_valid = chance(10);
      wb_req = '{write: 1'b1, addr: 11'($urandom), wdata: {$urandom, $urandom}, wstrb: 8'hFF, tag: 4'd0};
    end

    // Link: status word once the command is in, results taken at random
    if (status_taken) status_sent = 1'b1;
    if (result_taken) transactions++;
    rx_valid = dut.state == dut.COLLECT && !status_sent && chance(20);
    rx_data = {4'h4, 4'(RESULT_ACK), 2'd0, 11'd0, current.length};
    tx_ready = chance(70);
    res_ready = chance(50);
    sof_req = chance(1);
    sof_frame = 11'($urandom);
  endtask

  task automatic sample_handshakes();
    txn_taken = txn_valid && txn_ready;
    read_taken = dma_req_valid && dma_req_ready && !dma_req.write;
    read_taken_word = dma_req.addr;
    payload_taken = tx_valid && tx_ready && dut.state == dut.PAYLOAD;
    payload_word = tx_data;
    result_taken = res_valid && res_ready;
    status_taken = rx_valid && rx_ready;
    wb_taken = wb_req_valid && wb_req_ready;
  endtask

  localparam int CYCLES = 200000;

  initial begin
    repeat (3) @(posedge clk);
    #1ns;
    rst_n = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1ns;
      check_state();
      drive();
      #1ns;
      sample_handshakes();
    end

    $display("FIGURE transactions %0d, %0d whose last payload word spans two memory words, in %0d cycles",
             transactions, spanning_ends, CYCLES);
    if (transactions < CYCLES / 400 || spanning_ends < transactions / 20)
      error($sformatf("too few transactions for the run: %0d, %0d with a spanning last word", transactions, spanning_ends));
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
