// Write-back unit: applies each transaction result to the descriptors and the cache
//
// We take one result at a time, read the slot's four words from the cache, compute the new
// token, overlay and queue position, write the changed dwords into buffer memory through the
// DMA port, then write the cache and release the slot. Memory is always written before the slot
// is released, so a slot that a snoop dropped meanwhile is refilled with the written-back state.
// Completions raise USBINT and USBERRINT at the interrupt threshold.
module wback (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cmd_run,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]         frindex,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                uf_start,
  input  logic [14:0]         uf_cycle,
  input  logic                table_current,
  input  logic [7:0]          irq_threshold,
  output logic                sts_usbint,
  output logic                sts_usberrint,
  output logic                sts_hse,

  // Packet DMA
  input  logic                res_valid,
  output logic                res_ready,
  input  uhc_pkg::result_t    res,
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output uhc_pkg::mem_req_t   mem_req,

  // Cache
  output logic                cache_read_valid,
  input  logic                cache_read_ready,
  output logic [5:0]          cache_read_slot,
  output logic                cache_read_word,
  input  logic                cache_read_data_valid,
  input  logic [63:0]         cache_read_data0,
  input  logic [63:0]         cache_read_data1,
  output logic                cache_write_valid,
  input  logic                cache_write_ready,
  output logic                cache_write_sram,
  output logic [6:0]          cache_write_row,
  output logic [63:0]         cache_write_data,
  output logic [7:0]          cache_write_strobe,
  output logic                done_valid,
  output logic [5:0]          done_slot,
  output logic                done_free,
  output logic                done_ready,
  output logic                done_complete,
  output logic                done_retry,

  // Walker
  output logic                page_req_valid,
  input  logic                page_req_ready,
  output logic [5:0]          page_req_slot,
  output logic [8:0]          page_req_tag,
  output logic [8:0]          page_req_qtd,
  output logic                page_req_word2,
  output logic                page_req_word3,
  output logic [4:1]          page_req_pages,
  output logic                wake,

  // Issue unit and status
  output logic                result_taken,
  output logic                wback_idle,
  output logic                wback_async_idle
);

  import uhc_pkg::*;

  localparam logic [1:0] KIND_ITD = 2'b10;
  localparam logic [1:0] KIND_SITD = 2'b11;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT,
    PREPARE,
    COMPUTE,
    CHECK,
    CHECK_END,
    CHECK_PAGES,
    MEMORY,
    CACHE,
    PAGE,
    DONE
  } state_t;

  state_t      state;
  result_t     result;
  logic        read_issued;
  logic [1:0]  read_received;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] endpoint;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] transfer;
  logic [63:0] address;
  logic [63:0] next_transfer;
  logic [3:0]  result_count;
  logic        result_load;
  logic        result_clk;
  logic        first_words_load;
  logic        first_words_clk;
  logic        second_words_load;
  logic        second_words_clk;

  assign res_ready = state == IDLE;
  assign result_taken = res_valid && res_ready;
  assign wback_idle = state == IDLE;
  assign wback_async_idle = state == IDLE || result.periodic;

  // Fields of the slot words

  logic [10:0] max_packet;
  logic [1:0]  speed;
  logic        dtc;
  logic [7:0]  c_mask;
  logic [1:0]  kind;
  logic        toggle;
  logic [14:0] bytes_left;
  logic        ioc;
  logic [2:0]  page_index;
  logic [1:0]  error_count;
  logic [1:0]  pid_code;
  logic [7:0]  status;
  logic [11:0] offset;
  logic [8:0]  current_qtd;
  logic        overlay_written;
  logic [8:0]  next_pointer;
  logic [8:0]  alternate_pointer;
  logic        alternate_terminate;
  logic        next_held;
  logic [2:0]  itd_uframe;
  logic        complete_split;
  logic        split;
  logic [14:0] length;

  assign max_packet = endpoint[21:11];
  assign speed = endpoint[23:22];
  assign dtc = endpoint[24];
  assign c_mask = endpoint[55:48];
  assign kind = endpoint[57:56];
  assign toggle = transfer[31];
  assign bytes_left = transfer[30:16];
  assign ioc = transfer[15];
  assign page_index = transfer[14:12];
  assign error_count = transfer[11:10];
  assign pid_code = transfer[9:8];
  assign status = transfer[7:0];
  assign offset = transfer[43:32];
  assign current_qtd = address[17:9];
  assign overlay_written = address[18];
  assign next_pointer = address[27:19];
  assign alternate_pointer = address[37:29];
  assign alternate_terminate = address[38];
  assign next_held = next_transfer[46];
  assign itd_uframe = next_transfer[57:55];
  assign complete_split = result.context_id[7];
  assign split = speed != 2'b10;
  assign length = (bytes_left < 15'(max_packet)) ? bytes_left : 15'(max_packet);

  // Sums and compares of the result, registered a cycle ahead of the update
  logic        short_q;
  logic        last_complete_q;
  logic [14:0] remaining_q;
  logic [14:0] position_q;
  logic        sums_load;
  logic        sums_clk;

  assign sums_load = state == PREPARE;

  clock_gate u_sums_clock_gate (
    .clk     (clk),
    .enable  (sums_load),
    .scan_en (scan_en),
    .gclk    (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_q <= 1'b0;
      last_complete_q <= 1'b0;
      remaining_q <= '0;
      position_q <= '0;
    end else begin
      short_q <= 15'(result.bytes) < length;
      last_complete_q <= result.periodic && (c_mask >> (4'd1 + {1'b0, frindex[2:0]})) == 8'd0;
      remaining_q <= bytes_left - 15'(result.bytes);
      position_q <= {page_index, offset} + 15'(result.bytes);
    end
  end

  // Room for a repeated complete-split in the result's own microframe, by the issue unit's bound
  logic [15:0] retry_end;
  logic        retry_room_q;

  assign retry_end = {1'b0, uf_cycle} + {length, 1'b0} + {1'b0, length} + 16'd1100;

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) retry_room_q <= 1'b0;
    else retry_room_q <= result.context_id[6] == table_current && retry_end <= 16'(UFRAME_CYCLES - 2);
  end

  // New state of a QH transfer

  logic [63:0] new_transfer;
  logic [63:0] new_address;
  logic        qtd_end;
  logic        halt;
  logic        promote;
  logic        free_slot;
  logic        write_overlay;
  logic        write_pointers;
  logic        write_split;
  logic        retry;
  logic        interrupt;
  logic        error_interrupt;
  logic [31:0] finished_token;

  /* verilator lint_off UNUSEDSIGNAL */
  // Pages 1 to 4 that the next packet uses: C_Page, and the following page if the packet crosses.
  // A packet of no bytes uses no page.
  function automatic logic [4:1] pages_used(input logic [63:0] word, input logic [12:0] packet_end);
    logic [2:0] page;
    logic [2:0] after;
    page = word[14:12];
    after = page + 3'd1;
    pages_used = '0;
    for (int k = 1; k <= 4; k++) begin
      pages_used[k] = word[30:16] != 15'd0 && (page == 3'(k) || (packet_end > 13'd4096 && after == 3'(k)));
    end
  endfunction

  // qTD words 2 and 3 still to fetch, for a used page that is not known yet
  function automatic logic [1:0] pages_missing(input logic [63:0] word, input logic [12:0] packet_end);
    logic [4:1] missing;
    missing = pages_used(word, packet_end) & ~{word[61], word[60], word[53], word[52]};
    pages_missing = {|missing[4:3], |missing[2:1]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic        success;
    logic        error;
    logic        short_packet;
    logic        babble;
    logic        buffer_error;
    logic        missed;
    logic        ping_state;
    logic        split_state;
    logic        flip;
    logic [14:0] position;
    logic [7:0]  new_status;
    logic [1:0]  new_errors;
    logic        use_alternate;
    logic        reload;
    logic        split_reload;

    new_transfer = transfer;
    new_address = address;
    qtd_end = 1'b0;
    halt = 1'b0;
    promote = 1'b0;
    free_slot = 1'b0;
    write_overlay = 1'b1;
    write_pointers = !overlay_written;
    write_split = 1'b0;
    retry = 1'b0;
    interrupt = 1'b0;
    error_interrupt = 1'b0;

    success = 1'b0;
    error = 1'b0;
    short_packet = 1'b0;
    babble = 1'b0;
    buffer_error = 1'b0;
    missed = 1'b0;
    ping_state = status[0];
    split_state = status[1];
    flip = 1'b0;
    new_errors = error_count;
    reload = 1'b0;
    split_reload = !result.periodic && pid_code != 2'b10;

    case (result.outcome)
      RESULT_ACK: begin
        if (split && !complete_split) begin
          split_state = 1'b1;
          reload = split_reload;
        end else if (pid_code == 2'b00 && !split && ping_state && result.bytes == 11'd0) begin
          // PING answered: the OUT follows, a zero-length one too
          ping_state = 1'b0;
        end else begin
          success = 1'b1;
          flip = 1'b1;
          reload = 1'b1;
          split_state = 1'b0;
        end
      end
      RESULT_NYET: begin
        if (split && complete_split) begin
          reload = split_reload;
          if (last_complete_q) begin
            missed = 1'b1;
            split_state = 1'b0;
          end
        end else begin
          // OUT accepted, no room for the next packet
          success = 1'b1;
          flip = 1'b1;
          reload = 1'b1;
          ping_state = 1'b1;
        end
      end
      RESULT_DATA: begin
        split_state = 1'b0;
        if (result.data_pid == (toggle ? DATA_1 : DATA_0)) begin
          success = 1'b1;
          flip = 1'b1;
          short_packet = short_q;
        end
      end
      RESULT_NAK: begin
        write_overlay = split && complete_split;
        split_state = split && complete_split ? 1'b0 : split_state;
      end
      RESULT_STALL: begin
        halt = 1'b1;
        split_state = 1'b0;
      end
      RESULT_BABBLE: begin
        halt = 1'b1;
        babble = 1'b1;
        split_state = 1'b0;
      end
      RESULT_BUFFER: begin
        buffer_error = 1'b1;
        error = 1'b1;
        split_state = 1'b0;
      end
      RESULT_ERR: begin
        error = 1'b1;
        split_state = 1'b0;
      end
      default: begin
        error = 1'b1;
        // After no valid answer the translator still holds the result, so a complete-split
        // stays in do-complete. An interrupt QH asks again in the same microframe, and without
        // room for that an IN halts and an OUT starts over.
        if (!split || !complete_split) begin
          split_state = 1'b0;
        end else if (result.periodic && !retry_room_q) begin
          halt = pid_code == 2'b01;
          split_state = 1'b0;
        end
      end
    endcase

    // A C_ERR of 0 counts nothing and is never reloaded
    if (reload && error_count != 2'd0) begin
      new_errors = 2'd3;
    end
    if (error) begin
      if (error_count == 2'd1) begin
        halt = 1'b1;
        new_errors = 2'd0;
      end else if (error_count != 2'd0) begin
        new_errors = error_count - 2'd1;
      end
    end

    position = success ? position_q : {page_index, offset};
    new_status = status;
    new_status[0] = ping_state;
    new_status[1] = split_state;
    if (missed) new_status[2] = 1'b1;
    if (error && !buffer_error) new_status[3] = 1'b1;
    if (babble) new_status[4] = 1'b1;
    if (buffer_error) new_status[5] = 1'b1;
    if (halt) begin
      new_status[6] = 1'b1;
      new_status[7] = 1'b0;
      new_status[1] = 1'b0;
    end
    retry = split && complete_split && result.periodic && split_state && error && !halt;

    if (success) begin
      qtd_end = remaining_q == 15'd0 || short_packet;
    end
    if (qtd_end) new_status[7] = 1'b0;

    new_transfer[31] = flip ? !toggle : toggle;
    new_transfer[30:16] = success ? remaining_q : bytes_left;
    new_transfer[14:12] = position[14:12];
    new_transfer[11:10] = new_errors;
    new_transfer[7:0] = new_status;
    new_transfer[43:32] = position[11:0];

    // Split state of an interrupt QH: frame tag at the start-split, progress cleared
    if (split && result.periodic) begin
      write_split = 1'b1;
      if (!complete_split && split_state) begin
        new_address[63:59] = frindex[7:3];
      end
    end

    interrupt = ((qtd_end || halt) && ioc) || short_packet;
    error_interrupt = halt;

    finished_token = new_transfer[31:0];

    // Queue advance
    use_alternate = short_packet && !alternate_terminate;
    if (halt) begin
      free_slot = 1'b1;
    end else if (qtd_end) begin
      if (next_held && !use_alternate) begin
        promote = 1'b1;
        new_transfer[63:32] = {18'd0, next_transfer[45:44], next_transfer[43:32]};
        new_transfer[31] = dtc ? next_transfer[31] : !toggle;
        new_transfer[30:1] = next_transfer[30:1];
        new_transfer[0] = (speed == 2'b10) ? ping_state : next_transfer[0];
        new_address[17:9] = next_pointer;
        new_address[18] = 1'b0;
        new_address[27:19] = address[47:39];
        new_address[28] = address[48];
        new_address[37:29] = address[57:49];
        new_address[38] = address[58];
        write_pointers = 1'b1;
      end else begin
        // The walker loads the next qTD from the overlay's next pointer
        free_slot = 1'b1;
        write_pointers = 1'b1;
        if (use_alternate) begin
          new_address[27:19] = alternate_pointer;
          new_address[28] = 1'b0;
        end
      end
    end

    new_address[18] = 1'b1;
  end

  // New state of an iTD or siTD transaction

  logic [31:0] new_item;
  logic        item_end;
  logic        item_interrupt;
  logic        item_error;

  always_comb begin
    logic [7:0] later_masks;
    later_masks = c_mask >> (4'd1 + {1'b0, frindex[2:0]});
    new_item = transfer[31:0];
    item_end = 1'b1;
    item_error = 1'b0;
    if (kind == KIND_ITD) begin
      new_item[31] = 1'b0;
      case (result.outcome)
        RESULT_ISO, RESULT_DATA, RESULT_ACK: begin
          if (endpoint[58]) new_item[27:16] = {1'b0, result.bytes};
        end
        RESULT_BABBLE: new_item[29] = 1'b1;
        RESULT_BUFFER: new_item[30] = 1'b1;
        default: new_item[28] = 1'b1;
      endcase
      item_error = new_item[30:28] != 3'b000;
    end else begin
      case (result.outcome)
        RESULT_ISO, RESULT_DATA, RESULT_ACK: begin
          if (!complete_split && endpoint[58]) begin
            new_item[1] = 1'b1;
            item_end = 1'b0;
          end else begin
            new_item[25:16] = (endpoint[58] || complete_split) ? transfer[25:16] - result.bytes[9:0] : 10'd0;
          end
        end
        RESULT_NYET: begin
          if (later_masks != 8'd0) begin
            item_end = 1'b0;
          end else begin
            new_item[2] = 1'b1;
          end
        end
        RESULT_BABBLE: new_item[4] = 1'b1;
        RESULT_BUFFER: new_item[5] = 1'b1;
        RESULT_ERR: new_item[6] = 1'b1;
        default: new_item[3] = 1'b1;
      endcase
      if (item_end) begin
        new_item[7] = 1'b0;
        new_item[1] = 1'b0;
      end
      item_error = new_item[6:2] != 5'd0 && item_end;
    end
    item_interrupt = item_end && new_item[31] && kind == KIND_SITD;
    if (kind == KIND_ITD) item_interrupt = transfer[15];
  end

  // Registered results for the memory and cache writes

  logic [63:0] out_transfer;
  logic [63:0] out_address;
  logic        out_free;
  logic        out_ready;
  logic        out_qtd_end;
  logic        out_overlay;
  logic        out_pointers;
  logic        out_split;
  logic        out_promote;
  logic        out_retry;
  logic [1:0]  out_pages;
  logic [4:1]  out_used;
  logic        out_item;
  logic [2:0]  write_index;
  logic [31:0] finished_q;
  logic [12:0] packet_end;
  logic [1:0]  cache_index;
  logic        compute_load;
  logic        compute_clk;
  logic        finished_load;
  logic        finished_clk;
  logic        packet_end_load;
  logic        packet_end_clk;

  // Memory writes in order: qTD token, current pointer, next and alternate, token, split state
  logic        write_wanted [5];
  logic [10:0] write_addr [5];
  logic [63:0] write_data [5];
  logic [7:0]  write_strobe [5];
  logic [10:0] element_word;
  logic [10:0] item_word;

  assign element_word = {out_address[8:0], 2'b00};
  assign item_word = element_word + {7'd0, ({1'b0, itd_uframe} + 4'd1) >> 1};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_wanted[i] = 1'b0;
      write_addr[i] = '0;
      write_data[i] = '0;
      write_strobe[i] = '0;
    end
    if (out_item) begin
      write_wanted[0] = 1'b1;
      if (kind == KIND_ITD) begin
        write_addr[0] = item_word;
        write_data[0] = {out_transfer[31:0], out_transfer[31:0]};
        write_strobe[0] = itd_uframe[0] ? 8'h0F : 8'hF0;
      end else begin
        write_addr[0] = element_word + 11'd1;
        write_data[0] = {out_transfer[31:0], 32'd0};
        write_strobe[0] = 8'hF0;
      end
    end else begin
      write_wanted[0] = out_qtd_end;
      write_addr[0] = {current_qtd, 2'b01};
      write_data[0] = {32'd0, finished_q};
      write_strobe[0] = 8'h0F;
      write_wanted[1] = out_pointers;
      write_addr[1] = element_word + 11'd1;
      write_data[1] = {18'd0, out_address[17:9], 5'd0, 32'd0};
      write_strobe[1] = 8'hF0;
      write_wanted[2] = out_pointers;
      write_addr[2] = element_word + 11'd2;
      write_data[2] = {18'd0, out_address[37:29], 4'd0, out_address[38], 18'd0, out_address[27:19], 4'd0, out_address[28]};
      write_strobe[2] = 8'hFF;
      write_wanted[3] = out_overlay || out_pointers;
      write_addr[3] = element_word + 11'd3;
      write_data[3] = {18'd0, out_transfer[45:44], out_transfer[43:32], out_transfer[31:0]};
      write_strobe[3] = 8'hFF;
      write_wanted[4] = out_split;
      write_addr[4] = element_word + 11'd4;
      write_data[4] = {27'd0, out_address[63:59], 32'd0};
      write_strobe[4] = 8'h11;
    end
  end


  // Sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_issued <= 1'b0;
      read_received <= '0;
      out_ready <= 1'b0;
      out_pages <= '0;
      out_used <= '0;
      write_index <= '0;
      cache_index <= '0;
      sts_hse <= 1'b0;
    end else begin
      sts_hse <= 1'b0;
      case (state)
        IDLE: begin
          if (res_valid) begin
            state <= READ;
            read_issued <= 1'b0;
            read_received <= '0;
            if (res.context_id[3:0] != result_count) begin
              sts_hse <= 1'b1;
            end
          end
        end
        READ: begin
          if (cache_read_ready) begin
            read_issued <= 1'b1;
            if (read_issued) state <= WAIT;
          end
        end
        WAIT: begin
          if (read_received == 2'd2) state <= PREPARE;
        end
        PREPARE: begin
          state <= COMPUTE;
        end
        COMPUTE: begin
          if (kind[1]) out_ready <= !item_end;
          else out_ready <= !free_slot && new_transfer[7] && !new_transfer[6];
          out_pages <= '0;
          write_index <= '0;
          state <= CHECK;
        end
        // The pages of the next packet are checked on the registered transfer, a cycle later
        CHECK: begin
          state <= CHECK_END;
        end
        CHECK_END: begin
          state <= CHECK_PAGES;
        end
        CHECK_PAGES: begin
          if (out_ready) begin
            out_pages <= pages_missing(out_transfer, packet_end);
            out_ready <= pages_missing(out_transfer, packet_end) == 2'b00;
          end
          out_used <= pages_used(out_transfer, packet_end);
          state <= MEMORY;
        end
        MEMORY: begin
          if (write_index == 3'd5) begin
            state <= CACHE;
            cache_index <= '0;
          end else if (!write_wanted[write_index] || mem_req_ready) begin
            write_index <= write_index + 3'd1;
          end
        end
        CACHE: begin
          if (cache_index == 2'd3 || !cache_write_valid || cache_write_ready) begin
            if (cache_index == 2'd3) begin
              state <= (out_pages != 2'b00) ? PAGE : DONE;
            end else begin
              cache_index <= cache_index + 2'd1;
            end
          end
        end
        PAGE: begin
          if (page_req_ready) state <= DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // Each word is taken when it comes back, in READ too: the second read can wait for the
      // issue unit's picks for longer than the first one's answer takes
      if (cache_read_data_valid) begin
        read_received <= read_received + 2'd1;
      end
    end
  end

  // Result clock
  assign result_load = (state == IDLE && res_valid);

  clock_gate u_result_clock_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      result_count <= '0;
    end else begin
      result <= res;
      result_count <= result_count + 4'd1;
    end
  end

  // Slot word clocks, one for each read answer
  assign first_words_load = (cache_read_data_valid && read_received == 2'd0);
  assign second_words_load = (cache_read_data_valid && read_received != 2'd0);

  clock_gate u_first_words_clock_gate (
    .clk     (clk),
    .enable  (first_words_load),
    .scan_en (scan_en),
    .gclk    (first_words_clk)
  );

  clock_gate u_second_words_clock_gate (
    .clk     (clk),
    .enable  (second_words_load),
    .scan_en (scan_en),
    .gclk    (second_words_clk)
  );

  always_ff @(posedge first_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      endpoint <= '0;
      transfer <= '0;
    end else begin
      endpoint <= cache_read_data0;
      transfer <= cache_read_data1;
    end
  end

  always_ff @(posedge second_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      next_transfer <= '0;
    end else begin
      address <= cache_read_data0;
      next_transfer <= cache_read_data1;
    end
  end

  // Update clock
  assign compute_load = state == COMPUTE;

  clock_gate u_compute_clock_gate (
    .clk     (clk),
    .enable  (compute_load),
    .scan_en (scan_en),
    .gclk    (compute_clk)
  );

  always_ff @(posedge compute_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_transfer <= '0;
      out_address <= '0;
      out_free <= 1'b0;
      out_qtd_end <= 1'b0;
      out_overlay <= 1'b0;
      out_pointers <= 1'b0;
      out_split <= 1'b0;
      out_promote <= 1'b0;
      out_retry <= 1'b0;
      out_item <= 1'b0;
    end else begin
      out_item <= kind[1];
      if (kind[1]) begin
        out_transfer <= {transfer[63:32], new_item};
        out_address <= address;
        out_free <= item_end;
        out_qtd_end <= 1'b0;
        out_overlay <= 1'b0;
        out_pointers <= 1'b0;
        out_split <= 1'b0;
        out_promote <= 1'b0;
        out_retry <= 1'b0;
      end else begin
        out_transfer <= new_transfer;
        out_address <= new_address;
        out_free <= free_slot;
        out_qtd_end <= qtd_end || halt;
        out_overlay <= write_overlay;
        out_pointers <= write_pointers;
        out_split <= write_split;
        out_promote <= promote;
        out_retry <= retry;
      end
    end
  end

  // Finished token clock
  assign finished_load = (state == COMPUTE && !kind[1]);

  clock_gate u_finished_clock_gate (
    .clk     (clk),
    .enable  (finished_load),
    .scan_en (scan_en),
    .gclk    (finished_clk)
  );

  always_ff @(posedge finished_clk or negedge rst_n) begin
    if (!rst_n) finished_q <= '0;
    else finished_q <= finished_token;
  end

  // The next packet's end in its page: length first, then the sum, then the compares
  assign packet_end_load = state == CHECK || state == CHECK_END;

  clock_gate u_packet_end_clock_gate (
    .clk     (clk),
    .enable  (packet_end_load),
    .scan_en (scan_en),
    .gclk    (packet_end_clk)
  );

  always_ff @(posedge packet_end_clk or negedge rst_n) begin
    if (!rst_n) packet_end <= '0;
    else if (state == CHECK) packet_end <= (out_transfer[30:16] < 15'(max_packet)) ? out_transfer[28:16] : {2'b0, max_packet};
    else packet_end <= {1'b0, out_transfer[43:32]} + packet_end;
  end

  // Outputs

  assign cache_read_valid = state == READ;
  assign cache_read_slot = result.slot;
  assign cache_read_word = read_issued;

  assign mem_req_valid = state == MEMORY && write_index != 3'd5 && write_wanted[write_index];
  assign mem_req = '{write: 1'b1, addr: write_addr[write_index], wdata: write_data[write_index],
                     wstrb: write_strobe[write_index], tag: 4'd0};

  always_comb begin
    cache_write_valid = 1'b0;
    cache_write_sram = 1'b1;
    cache_write_row = {result.slot, 1'b0};
    cache_write_data = out_transfer;
    cache_write_strobe = 8'hFF;
    if (state == CACHE && !out_free) begin
      case (cache_index)
        2'd0: begin
          cache_write_valid = 1'b1;
        end
        2'd1: begin
          cache_write_valid = !out_item;
          cache_write_sram = 1'b0;
          cache_write_row = {result.slot, 1'b1};
          cache_write_data = out_address;
        end
        2'd2: begin
          cache_write_valid = out_promote;
          cache_write_row = {result.slot, 1'b1};
          cache_write_data = {next_transfer[63:47], 1'b0, next_transfer[45:0]};
        end
        default: ;
      endcase
    end
  end

  assign done_valid = state == DONE;
  assign done_slot = result.slot;
  assign done_free = out_free;
  assign done_ready = out_ready;
  assign done_complete = out_transfer[1];
  assign done_retry = out_retry;
  assign wake = state == DONE && out_free;

  assign page_req_valid = state == PAGE;
  assign page_req_slot = result.slot;
  assign page_req_tag = out_address[8:0];
  assign page_req_qtd = out_address[17:9];
  assign page_req_word2 = out_pages[0];
  assign page_req_word3 = out_pages[1];
  assign page_req_pages = out_used;

  // Interrupts at the threshold

  logic       pending_interrupt;
  logic       pending_error;
  logic [7:0] microframes;
  logic [7:0] microframes_next;
  logic       microframes_load;
  logic       microframes_clk;
  logic       threshold_reached;
  logic       completion_interrupt;
  logic       completion_error;

  logic       interrupt_q;
  logic       error_interrupt_q;
  logic       item_interrupt_q;
  logic       item_error_q;

  assign completion_interrupt = state == DONE && (out_item ? item_interrupt_q : interrupt_q);
  assign completion_error = state == DONE && (out_item ? item_error_q : error_interrupt_q);

  // The registers post these pulses as they come, so this is the only hold. Nothing is held while
  // RS is 0, since no microframe starts come then. The count stops at 255, so its sum with this
  // start is taken in nine bits.
  assign threshold_reached = (pending_interrupt || pending_error)
                             && (!cmd_run || irq_threshold == 8'd0
                                 || (uf_start && {1'b0, microframes} + 9'd1 >= {1'b0, irq_threshold}));

  always_ff @(posedge compute_clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_q <= 1'b0;
      error_interrupt_q <= 1'b0;
      item_interrupt_q <= 1'b0;
      item_error_q <= 1'b0;
    end else begin
      interrupt_q <= interrupt;
      error_interrupt_q <= error_interrupt;
      item_interrupt_q <= item_interrupt;
      item_error_q <= item_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_interrupt <= 1'b0;
      pending_error <= 1'b0;
      sts_usbint <= 1'b0;
      sts_usberrint <= 1'b0;
    end else begin
      sts_usbint <= 1'b0;
      sts_usberrint <= 1'b0;
      if (completion_interrupt) pending_interrupt <= 1'b1;
      if (completion_error) pending_error <= 1'b1;
      if (threshold_reached) begin
        sts_usbint <= pending_interrupt;
        sts_usberrint <= pending_error;
        pending_interrupt <= 1'b0;
        pending_error <= 1'b0;
      end
    end
  end

  // Microframe count clock. The threshold term leaves out its sum, because the uf_start term
  // already covers that case.
  assign microframes_load = uf_start || !cmd_run || ((pending_interrupt || pending_error) && irq_threshold == 8'd0)
                           ;

  always_comb begin
    microframes_next = microframes;
    if (uf_start && microframes != 8'hFF) microframes_next = microframes + 8'd1;
    if (threshold_reached || !cmd_run) microframes_next = '0;
  end

  clock_gate u_microframes_clock_gate (
    .clk     (clk),
    .enable  (microframes_load),
    .scan_en (scan_en),
    .gclk    (microframes_clk)
  );

  always_ff @(posedge microframes_clk or negedge rst_n) begin
    if (!rst_n) microframes <= '0;
    else microframes <= microframes_next;
  end

endmodule
