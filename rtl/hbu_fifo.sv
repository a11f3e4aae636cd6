// Two-clock FIFO of the host bus unit, flop storage with Gray-coded pointers
module hbu_fifo #(
  parameter int unsigned WIDTH      = 16,
  parameter int unsigned DEPTH_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int unsigned DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] write_bin;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] write_bin_next;
  logic [DEPTH_BITS:0] read_bin;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_bin_next;
  logic [DEPTH_BITS:0] write_gray_synced;
  logic [DEPTH_BITS:0] read_gray_synced;

  // Write side
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push && !full) storage[write_bin[DEPTH_BITS-1:0]] <= write_data;
  end

  assign full = write_gray == {~read_gray_synced[DEPTH_BITS:DEPTH_BITS-1],
                               read_gray_synced[DEPTH_BITS-2:0]};

  // Read side
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign read_data = storage[read_bin[DEPTH_BITS-1:0]];
  assign empty     = read_gray == write_gray_synced;

  // Pointer synchronizers, one bit changes at a time
  for (genvar i = 0; i <= DEPTH_BITS; i++) begin : g_sync
    sync_bit u_sync_write (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );

    sync_bit u_sync_read (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

endmodule
