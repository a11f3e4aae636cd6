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
  output logic [10:0] sof_frame,
  input  logic        scan_en
);

  localparam logic [14:0] LAST_CYCLE = 15'(uhc_pkg::UFRAME_CYCLES - 1);

  logic        running;
  logic        first;
  logic        boundary;
  logic [13:0] frindex_step;
  logic        frindex_load;
  logic        frindex_clk;
  logic        sof_frame_load;
  logic        sof_frame_clk;

  assign first        = run && !running;
  assign boundary     = run && running && uf_cycle == LAST_CYCLE;
  assign frindex_step = frindex + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      uf_cycle <= '0;
      uf_start <= 1'b0;
      rollover <= 1'b0;
      sof_req  <= 1'b0;
    end else if (clear) begin
      running  <= 1'b0;
      uf_cycle <= '0;
      uf_start <= 1'b0;
      rollover <= 1'b0;
      sof_req  <= 1'b0;
    end else begin
      running  <= run;
      uf_start <= first || boundary;
      rollover <= boundary && frindex[10:0] == 11'h7ff;
      sof_req  <= (first || boundary) && port_enabled && !port_suspended;

      if (first || boundary) uf_cycle <= '0;
      else if (running)      uf_cycle <= uf_cycle + 1'b1;
    end
  end

  // FRINDEX clock
  assign frindex_load = clear || boundary || (!run && frindex_write);

  clock_gate u_frindex_clock_gate (
    .clk     (clk),
    .enable  (frindex_load),
    .scan_en (scan_en),
    .gclk    (frindex_clk)
  );

  always_ff @(posedge frindex_clk or negedge rst_n) begin
    if (!rst_n)                     frindex <= '0;
    else if (clear)                 frindex <= '0;
    else if (!run && frindex_write) frindex <= frindex_wdata;
    else                            frindex <= frindex_step;
  end

  // SOF frame clock
  assign sof_frame_load = clear || first || boundary;

  clock_gate u_sof_frame_clock_gate (
    .clk     (clk),
    .enable  (sof_frame_load),
    .scan_en (scan_en),
    .gclk    (sof_frame_clk)
  );

  always_ff @(posedge sof_frame_clk or negedge rst_n) begin
    if (!rst_n)     sof_frame <= '0;
    else if (clear) sof_frame <= '0;
    else            sof_frame <= boundary ? frindex_step[13:3] : frindex[13:3];
  end

endmodule
