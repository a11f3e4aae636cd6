// Reset generation for the four clock domains
//
// Every domain takes rst_n through its own synchronizer. HCRESET and the memory BIST also reset
// the port, the schedule engine and the ULPI side, and the PHY reset holds the ULPI side as well.
// The ULPI crossing is reset as a unit: the ULPI side is requested into reset from a core flop,
// and the same flop clears link_ready at once, so the core side (engine_rst_n) is in reset with
// it. link_ready rises again only when a flag set by the running ULPI side has come through a
// synchronizer. In test mode every reset output follows rst_n.
module reset_ctrl (
  input  logic core_clk,
  input  logic ulpi_clk,
  input  logic hb_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hc_reset,
  input  logic phy_reset,
  input  logic mbist_hold,
  output logic hb_rst_n,
  output logic core_rst_n,
  output logic engine_rst_n,
  output logic engine_ready,
  output logic port_rst_n,
  output logic ulpi_rst_n,
  output logic link_ready,
  output logic phy_rst_n
);

  // PHY reset stretch, in core cycles
  localparam int unsigned PHY_RESET_BITS = 10;

  logic                      phy_run;
  logic [PHY_RESET_BITS-1:0] phy_count;
  logic                      ulpi_run_next;
  logic                      ulpi_run;
  logic                      ulpi_request_n;
  logic                      ulpi_alive;
  logic                      engine_run;
  logic                      port_run;

  // Domain synchronizers
  sync_reset u_sync_hb (
    .clk       (hb_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hb_rst_n)
  );

  sync_reset u_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // PHY reset pin
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phy_count <= '0;
      phy_run   <= 1'b0;
    end else if (phy_reset) begin
      phy_count <= '0;
      phy_run   <= 1'b0;
    end else begin
      if (!(&phy_count)) phy_count <= phy_count + 1'b1;
      phy_run <= &phy_count;
    end
  end

  assign phy_rst_n = phy_run;

  // ULPI side reset request
  assign ulpi_run_next = !(hc_reset || mbist_hold || phy_reset || !phy_run);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) ulpi_run <= 1'b0;
    else             ulpi_run <= ulpi_run_next;
  end

  reset_mux u_bypass_ulpi (
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_func (ulpi_run),
    .rst_n_out  (ulpi_request_n)
  );

  sync_reset u_sync_ulpi (
    .clk       (ulpi_clk),
    .rst_n_in  (ulpi_request_n),
    .test_mode (test_mode),
    .rst_n_out (ulpi_rst_n)
  );

  // ULPI side running
  always_ff @(posedge ulpi_clk or negedge ulpi_rst_n) begin
    if (!ulpi_rst_n) ulpi_alive <= 1'b0;
    else             ulpi_alive <= 1'b1;
  end

  // The request flop also clears this synchronizer, so a stale flag from before the
  // ULPI reset can never raise link_ready.
  sync_bit u_sync_link_ready (
    .clk   (core_clk),
    .rst_n (ulpi_request_n),
    .d     (ulpi_alive),
    .q     (link_ready)
  );

  // Core-side resets of the engine and the port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_run <= 1'b0;
      port_run   <= 1'b0;
    end else begin
      engine_run <= ulpi_run_next && link_ready;
      port_run   <= !(hc_reset || mbist_hold);
    end
  end

  // Engine out of reset, as a level for the registers
  assign engine_ready = engine_run;

  reset_mux u_bypass_engine (
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_func (engine_run),
    .rst_n_out  (engine_rst_n)
  );

  reset_mux u_bypass_port (
    .test_mode  (test_mode),
    .rst_n_test (rst_n),
    .rst_n_func (port_run),
    .rst_n_out  (port_rst_n)
  );

endmodule
