// Two-clock FIFO of 256 words on a two-port SRAM
//
// The write side appends words and publishes its pointer in Gray code in the cycle the word lands in
// the SRAM. The read side reads ahead into a buffer of two words and publishes its pointer in the
// cycle the SRAM samples the read. A writer can reserve a slot and fill it later (wr_reserve, then
// wr_close): publication stops in front of the reserved slot until it is filled, so a header can be
// written after the words behind it. A reset of either side resets both sides, and each side leaves
// reset two of its own clock edges after both reset inputs are released.
module ulpi_fifo #(
  parameter bit WRITE_PORT_A = 1'b1
) (
  input  logic                test_mode,

  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [31:0]         wr_data,
  input  logic                wr_reserve,
  input  logic                wr_close,
  input  logic [31:0]         wr_close_data,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [31:0]         rd_data,
  output logic [8:0]          rd_level,

  input  logic                core_clk,
  input  logic                core_rst_n,
  input  uhc_pkg::mbist_bus_t bist,
  output logic                bist_fail,
  input  logic                scan_en
);

  localparam int unsigned BUFFER_WORDS = 2;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic        both_rst_n;
  logic        wr_side_rst_n;
  logic        rd_side_rst_n;

  // Write side state
  logic        wr_alive;
  logic [8:0]  tail;
  logic [8:0]  head;
  logic        head_open;
  logic [8:0]  published;
  logic [8:0]  published_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_bin;
  logic        full;
  logic        append;
  logic [8:0]  publish_limit;
  logic        wr_mem_en;
  logic [7:0]  wr_mem_addr;
  logic [31:0] wr_mem_data;

  // Read side state
  logic [8:0]  write_gray_sync;
  logic [8:0]  write_bin;
  logic [8:0]  issue_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  read_gray;
  logic [8:0]  pop_ptr;
  logic [8:0]  pop_ptr_next;
  logic        rd_mem_en;
  logic [7:0]  rd_mem_addr;
  logic        stage_sram;
  logic        stage_data;
  logic [1:0]  buffer_count;
  logic [1:0]  pending_words;
  logic [31:0] buffer_word [BUFFER_WORDS];
  logic [31:0] read_word;
  logic        issue;
  logic        pop;

  // SRAM port wiring
  logic        a_clk;
  logic        a_rst_n;
  logic        a_en;
  logic        a_we;
  logic [7:0]  a_addr;
  logic [31:0] a_wdata;
  logic [31:0] a_wmask;
  logic [31:0] a_rdata;
  logic        b_clk;
  logic        b_rst_n;
  logic        b_en;
  logic        b_we;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;
  logic [31:0] b_wmask;
  logic [31:0] b_rdata;

  // Joint reset
  assign both_rst_n = wr_rst_n & rd_rst_n;

  sync_reset u_wr_reset (
    .clk       (wr_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (wr_side_rst_n)
  );

  sync_reset u_rd_reset (
    .clk       (rd_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rd_side_rst_n)
  );

  // Read pointer into the write domain
  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) read_bin <= '0;
    else                read_bin <= from_gray(read_gray_sync);
  end

  // Append and close
  assign full     = (tail[8] != read_bin[8]) && (tail[7:0] == read_bin[7:0]);
  assign wr_ready = wr_alive & !full;
  assign append   = wr_valid & wr_ready & !wr_close;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_alive  <= 1'b0;
      tail      <= '0;
      head      <= '0;
      head_open <= 1'b0;
      wr_mem_en <= 1'b0;
    end else begin
      wr_alive  <= 1'b1;
      wr_mem_en <= append | (wr_close & head_open);
      if (wr_close) begin
        head_open <= 1'b0;
      end else if (append) begin
        tail <= tail + 1'b1;
        if (wr_reserve) begin
          head      <= tail;
          head_open <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_close) begin
      wr_mem_addr <= head[7:0];
      wr_mem_data <= wr_close_data;
    end else if (append) begin
      wr_mem_addr <= tail[7:0];
      wr_mem_data <= wr_data;
    end
  end

  // Publication, one word a cycle up to the reserved slot or the tail. A word counts once its
  // write flops are loaded, so the Gray pointer moves on the edge that writes the SRAM.
  assign publish_limit = head_open ? head : tail;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      published      <= '0;
      published_gray <= '0;
    end else if (published != publish_limit) begin
      published      <= published + 1'b1;
      published_gray <= to_gray(published + 1'b1);
    end
  end

  // Write pointer into the read domain
  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (published_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) write_bin <= '0;
    else                write_bin <= from_gray(write_gray_sync);
  end

  // Read ahead
  assign pending_words = buffer_count + {1'b0, rd_mem_en} + {1'b0, stage_sram} + {1'b0, stage_data};
  assign issue         = (issue_ptr != write_bin) && (pending_words < 2'(BUFFER_WORDS));

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      issue_ptr  <= '0;
      rd_mem_en  <= 1'b0;
      stage_sram <= 1'b0;
      stage_data <= 1'b0;
      read_ptr   <= '0;
      read_gray  <= '0;
    end else begin
      rd_mem_en  <= issue;
      stage_sram <= rd_mem_en;
      stage_data <= stage_sram;
      if (issue) issue_ptr <= issue_ptr + 1'b1;
      if (rd_mem_en) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (issue) rd_mem_addr <= issue_ptr[7:0];
  end

  // Output buffer
  assign rd_valid = buffer_count != 2'd0;
  assign rd_data  = buffer_word[0];
  assign pop      = rd_valid & rd_ready;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) buffer_count <= '0;
    else                buffer_count <= buffer_count + {1'b0, stage_data} - {1'b0, pop};
  end

  always_ff @(posedge rd_clk) begin
    if (pop) buffer_word[0] <= buffer_word[1];
    if (stage_data) begin
      if (buffer_count == 2'd0 || (buffer_count == 2'd1 && pop)) buffer_word[0] <= read_word;
      else                                                     buffer_word[1] <= read_word;
    end
  end

  // Fill level seen by the reader
  assign pop_ptr_next = pop_ptr + {8'd0, pop};

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      pop_ptr  <= '0;
      rd_level <= '0;
    end else begin
      pop_ptr  <= pop_ptr_next;
      rd_level <= write_bin - pop_ptr_next;
    end
  end

  // SRAM ports
  if (WRITE_PORT_A) begin : g_write_a
    assign a_clk     = wr_clk;
    assign a_rst_n   = wr_side_rst_n;
    assign a_en      = wr_mem_en;
    assign a_we      = 1'b1;
    assign a_addr    = wr_mem_addr;
    assign a_wdata   = wr_mem_data;
    assign a_wmask   = '1;
    assign b_clk     = rd_clk;
    assign b_rst_n   = rd_side_rst_n;
    assign b_en      = rd_mem_en;
    assign b_we      = 1'b0;
    assign b_addr    = rd_mem_addr;
    assign b_wdata   = '0;
    assign b_wmask   = '0;
    assign read_word = b_rdata;
    logic unused_rdata;
    assign unused_rdata = ^a_rdata;
  end else begin : g_write_b
    assign b_clk     = wr_clk;
    assign b_rst_n   = wr_side_rst_n;
    assign b_en      = wr_mem_en;
    assign b_we      = 1'b1;
    assign b_addr    = wr_mem_addr;
    assign b_wdata   = wr_mem_data;
    assign b_wmask   = '1;
    assign a_clk     = rd_clk;
    assign a_rst_n   = rd_side_rst_n;
    assign a_en      = rd_mem_en;
    assign a_we      = 1'b0;
    assign a_addr    = rd_mem_addr;
    assign a_wdata   = '0;
    assign a_wmask   = '0;
    assign read_word = a_rdata;
    logic unused_rdata;
    assign unused_rdata = ^b_rdata;
  end

  sram_2p_256x32 u_sram (
    .a_clk      (a_clk),
    .a_rst_n    (a_rst_n),
    .a_en       (a_en),
    .a_we       (a_we),
    .a_addr     (a_addr),
    .a_wdata    (a_wdata),
    .a_wmask    (a_wmask),
    .a_rdata    (a_rdata),
    .b_clk      (b_clk),
    .b_rst_n    (b_rst_n),
    .b_en       (b_en),
    .b_we       (b_we),
    .b_addr     (b_addr),
    .b_wdata    (b_wdata),
    .b_wmask    (b_wmask),
    .b_rdata    (b_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bist       (bist),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en)
  );

  // Writer rules
  assert property (@(posedge wr_clk) disable iff (!wr_alive) !(wr_close && wr_valid));
  assert property (@(posedge wr_clk) disable iff (!wr_alive) !wr_close || head_open);
  assert property (@(posedge wr_clk) disable iff (!wr_alive) !(wr_valid && wr_reserve) || !head_open);

endmodule
