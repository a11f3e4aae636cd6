// Host bus pin side on hb_clk
//
// Every bus input is sampled into a flop and every output comes from one. An access that is
// seen in the sampled inputs goes into the request FIFO. A write is acknowledged with hb_ready
// in the next cycle, and a read once its response has come back from the core. After hb_ready
// the sampled inputs of two more cycles still belong to the finished access, so we skip them.
module hbu_pins (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [13:0] hb_addr,
  input  logic        hb_cs_n,
  input  logic        hb_we_n,
  input  logic [1:0]  hb_be_n,
  input  logic [15:0] hb_data_in,
  output logic [15:0] hb_data_out,
  output logic [15:0] hb_data_oe,
  output logic        hb_ready,
  output logic        hb_irq_n,

  input  logic        core_ready,
  input  logic        irq,

  output logic        req_push,
  output logic [32:0] req_data,
  input  logic        req_full,
  input  logic        rsp_empty,
  input  logic [15:0] rsp_data,
  output logic        rsp_pop
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_ACK,
    BUS_GAP
  } bus_state_t;

  bus_state_t  state;
  logic [13:0] addr_q;
  logic        select_q;
  logic        write_q;
  logic [1:0]  strobe_q;
  logic [15:0] data_q;
  logic        start;

  // Input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      write_q  <= 1'b0;
      strobe_q <= 2'b00;
      addr_q   <= '0;
      data_q   <= '0;
    end else begin
      select_q <= !hb_cs_n;
      write_q  <= !hb_we_n;
      strobe_q <= ~hb_be_n;
      addr_q   <= hb_addr;
      data_q   <= hb_data_in;
    end
  end

  // Access sequence
  assign start    = state == BUS_IDLE && select_q && core_ready && !req_full;
  assign req_push = start;
  assign req_data = {write_q, strobe_q, addr_q, data_q};
  assign rsp_pop  = state == BUS_READ && !rsp_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= BUS_IDLE;
      hb_ready    <= 1'b0;
      hb_data_oe  <= '0;
      hb_data_out <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          if (start) begin
            state    <= write_q ? BUS_ACK : BUS_READ;
            hb_ready <= write_q;
          end
        end
        BUS_READ: begin
          if (!rsp_empty) begin
            state       <= BUS_ACK;
            hb_ready    <= 1'b1;
            hb_data_oe  <= '1;
            hb_data_out <= rsp_data;
          end
        end
        BUS_ACK: begin
          state      <= BUS_GAP;
          hb_ready   <= 1'b0;
          hb_data_oe <= '0;
        end
        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Interrupt pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) hb_irq_n <= 1'b1;
    else        hb_irq_n <= !irq;
  end

endmodule
