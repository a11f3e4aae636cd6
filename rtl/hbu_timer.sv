// Microframe timer and FRINDEX
//
// While USBCMD.RS is set the timer counts 17,125 core cycles per microframe. The first
// microframe starts in the cycle after RS is set, at the FRINDEX that software left, and each
// later start increments FRINDEX. uf_start, uf_cycle and the SOF request change together.
module hbu_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic        frindex_write,
  input  logic [13:0] frindex_wdata,
  input  logic        port_enabled,
  input  logic        port_suspended,
  output logic [13:0] frindex,
  output logic        uf_start,
  output logic [14:0] uf_cycle,
  output logic        rollover,
  output logic        sof_req,
  output logic [10:0] sof_frame
);

  localparam logic [14:0] LAST_CYCLE = 15'(uhc_pkg::UFRAME_CYCLES - 1);

  logic        running;
  logic        first;
  logic        boundary;
  logic [13:0] frindex_next;

  assign first        = run && !running;
  assign boundary     = run && running && uf_cycle == LAST_CYCLE;
  assign frindex_next = boundary ? frindex + 1'b1 : frindex;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      frindex   <= '0;
      uf_cycle  <= '0;
      uf_start  <= 1'b0;
      rollover  <= 1'b0;
      sof_req   <= 1'b0;
      sof_frame <= '0;
    end else if (clear) begin
      running   <= 1'b0;
      frindex   <= '0;
      uf_cycle  <= '0;
      uf_start  <= 1'b0;
      rollover  <= 1'b0;
      sof_req   <= 1'b0;
      sof_frame <= '0;
    end else begin
      running  <= run;
      uf_start <= first || boundary;
      rollover <= boundary && frindex[10:0] == 11'h7ff;
      sof_req  <= (first || boundary) && port_enabled && !port_suspended;

      if (first || boundary) begin
        uf_cycle  <= '0;
        sof_frame <= frindex_next[13:3];
      end else if (running) begin
        uf_cycle <= uf_cycle + 1'b1;
      end

      if (!run && frindex_write) frindex <= frindex_wdata;
      else                       frindex <= frindex_next;
    end
  end

endmodule
