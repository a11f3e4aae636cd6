// Andong-UHC chip: pad ring and core
module andong_uhc (
  input  wire         core_clk,
  input  wire         ulpi_clk,
  input  wire         hb_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  input  wire         trst_n,
  output wire         tdo,
  inout  wire  [7:0]  ulpi_data,
  input  wire         ulpi_dir,
  input  wire         ulpi_nxt,
  output wire         ulpi_stp,
  output wire         phy_rst_n,
  output wire         port_pwr,
  input  wire         port_ovc_n,
  input  wire  [13:0] hb_addr,
  input  wire         hb_cs_n,
  input  wire         hb_we_n,
  input  wire  [1:0]  hb_be_n,
  inout  wire  [15:0] hb_data,
  output wire         hb_ready,
  output wire         hb_irq_n
);

  logic        core_clk_in;
  logic        ulpi_clk_in;
  logic        hb_clk_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        tck_in;
  logic        tms_in;
  logic        tdi_in;
  logic        trst_n_in;
  logic        tdo_out;
  logic        tdo_en;
  logic [7:0]  ulpi_data_in;
  logic [7:0]  ulpi_data_out;
  logic [7:0]  ulpi_data_oe;
  logic        ulpi_dir_in;
  logic        ulpi_nxt_in;
  logic        ulpi_stp_out;
  logic        phy_rst_n_out;
  logic        port_pwr_out;
  logic        port_ovc_n_in;
  logic [13:0] hb_addr_in;
  logic        hb_cs_n_in;
  logic        hb_we_n_in;
  logic [1:0]  hb_be_n_in;
  logic [15:0] hb_data_in;
  logic [15:0] hb_data_out;
  logic [15:0] hb_data_oe;
  logic [15:0] hb_data_pad_out;
  logic [15:0] hb_data_pad_en;
  logic        hb_ready_out;
  logic        hb_irq_n_out;
  logic [7:0]  scan_out;

  // North: clocks, reset, test and JTAG
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_ulpi_clk (.pad(ulpi_clk), .p2c(ulpi_clk_in));
  sg13g2_IOPadIn u_pad_hb_clk (.pad(hb_clk), .p2c(hb_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_in));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_in));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_in));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_in));
  sg13g2_IOPadTriOut16mA u_pad_tdo (.pad(tdo), .c2p(tdo_out), .c2p_en(tdo_en));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  // East: ULPI, PHY reset and port power
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_0 (.pad(ulpi_data[0]), .c2p(ulpi_data_out[0]), .c2p_en(ulpi_data_oe[0]), .p2c(ulpi_data_in[0]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_1 (.pad(ulpi_data[1]), .c2p(ulpi_data_out[1]), .c2p_en(ulpi_data_oe[1]), .p2c(ulpi_data_in[1]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_2 (.pad(ulpi_data[2]), .c2p(ulpi_data_out[2]), .c2p_en(ulpi_data_oe[2]), .p2c(ulpi_data_in[2]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_3 (.pad(ulpi_data[3]), .c2p(ulpi_data_out[3]), .c2p_en(ulpi_data_oe[3]), .p2c(ulpi_data_in[3]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_4 (.pad(ulpi_data[4]), .c2p(ulpi_data_out[4]), .c2p_en(ulpi_data_oe[4]), .p2c(ulpi_data_in[4]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_5 (.pad(ulpi_data[5]), .c2p(ulpi_data_out[5]), .c2p_en(ulpi_data_oe[5]), .p2c(ulpi_data_in[5]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_6 (.pad(ulpi_data[6]), .c2p(ulpi_data_out[6]), .c2p_en(ulpi_data_oe[6]), .p2c(ulpi_data_in[6]));
  sg13g2_IOPadInOut30mA u_pad_ulpi_data_7 (.pad(ulpi_data[7]), .c2p(ulpi_data_out[7]), .c2p_en(ulpi_data_oe[7]), .p2c(ulpi_data_in[7]));
  sg13g2_IOPadIn u_pad_ulpi_dir (.pad(ulpi_dir), .p2c(ulpi_dir_in));
  sg13g2_IOPadIn u_pad_ulpi_nxt (.pad(ulpi_nxt), .p2c(ulpi_nxt_in));
  sg13g2_IOPadOut30mA u_pad_ulpi_stp (.pad(ulpi_stp), .c2p(ulpi_stp_out));
  sg13g2_IOPadOut16mA u_pad_phy_rst_n (.pad(phy_rst_n), .c2p(phy_rst_n_out));
  sg13g2_IOPadOut16mA u_pad_port_pwr (.pad(port_pwr), .c2p(port_pwr_out));
  sg13g2_IOPadIn u_pad_port_ovc_n (.pad(port_ovc_n), .p2c(port_ovc_n_in));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // West: host address and control
  sg13g2_IOPadIn u_pad_hb_addr_0 (.pad(hb_addr[0]), .p2c(hb_addr_in[0]));
  sg13g2_IOPadIn u_pad_hb_addr_1 (.pad(hb_addr[1]), .p2c(hb_addr_in[1]));
  sg13g2_IOPadIn u_pad_hb_addr_2 (.pad(hb_addr[2]), .p2c(hb_addr_in[2]));
  sg13g2_IOPadIn u_pad_hb_addr_3 (.pad(hb_addr[3]), .p2c(hb_addr_in[3]));
  sg13g2_IOPadIn u_pad_hb_addr_4 (.pad(hb_addr[4]), .p2c(hb_addr_in[4]));
  sg13g2_IOPadIn u_pad_hb_addr_5 (.pad(hb_addr[5]), .p2c(hb_addr_in[5]));
  sg13g2_IOPadIn u_pad_hb_addr_6 (.pad(hb_addr[6]), .p2c(hb_addr_in[6]));
  sg13g2_IOPadIn u_pad_hb_addr_7 (.pad(hb_addr[7]), .p2c(hb_addr_in[7]));
  sg13g2_IOPadIn u_pad_hb_addr_8 (.pad(hb_addr[8]), .p2c(hb_addr_in[8]));
  sg13g2_IOPadIn u_pad_hb_addr_9 (.pad(hb_addr[9]), .p2c(hb_addr_in[9]));
  sg13g2_IOPadIn u_pad_hb_addr_10 (.pad(hb_addr[10]), .p2c(hb_addr_in[10]));
  sg13g2_IOPadIn u_pad_hb_addr_11 (.pad(hb_addr[11]), .p2c(hb_addr_in[11]));
  sg13g2_IOPadIn u_pad_hb_addr_12 (.pad(hb_addr[12]), .p2c(hb_addr_in[12]));
  sg13g2_IOPadIn u_pad_hb_addr_13 (.pad(hb_addr[13]), .p2c(hb_addr_in[13]));
  sg13g2_IOPadIn u_pad_hb_cs_n (.pad(hb_cs_n), .p2c(hb_cs_n_in));
  sg13g2_IOPadIn u_pad_hb_we_n (.pad(hb_we_n), .p2c(hb_we_n_in));
  sg13g2_IOPadIn u_pad_hb_be_n_0 (.pad(hb_be_n[0]), .p2c(hb_be_n_in[0]));
  sg13g2_IOPadIn u_pad_hb_be_n_1 (.pad(hb_be_n[1]), .p2c(hb_be_n_in[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // South: host data, ready and interrupt
  sg13g2_IOPadInOut30mA u_pad_hb_data_0 (.pad(hb_data[0]), .c2p(hb_data_pad_out[0]), .c2p_en(hb_data_pad_en[0]), .p2c(hb_data_in[0]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_1 (.pad(hb_data[1]), .c2p(hb_data_pad_out[1]), .c2p_en(hb_data_pad_en[1]), .p2c(hb_data_in[1]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_2 (.pad(hb_data[2]), .c2p(hb_data_pad_out[2]), .c2p_en(hb_data_pad_en[2]), .p2c(hb_data_in[2]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_3 (.pad(hb_data[3]), .c2p(hb_data_pad_out[3]), .c2p_en(hb_data_pad_en[3]), .p2c(hb_data_in[3]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_4 (.pad(hb_data[4]), .c2p(hb_data_pad_out[4]), .c2p_en(hb_data_pad_en[4]), .p2c(hb_data_in[4]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_5 (.pad(hb_data[5]), .c2p(hb_data_pad_out[5]), .c2p_en(hb_data_pad_en[5]), .p2c(hb_data_in[5]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_6 (.pad(hb_data[6]), .c2p(hb_data_pad_out[6]), .c2p_en(hb_data_pad_en[6]), .p2c(hb_data_in[6]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_7 (.pad(hb_data[7]), .c2p(hb_data_pad_out[7]), .c2p_en(hb_data_pad_en[7]), .p2c(hb_data_in[7]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_8 (.pad(hb_data[8]), .c2p(hb_data_pad_out[8]), .c2p_en(hb_data_pad_en[8]), .p2c(hb_data_in[8]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_9 (.pad(hb_data[9]), .c2p(hb_data_pad_out[9]), .c2p_en(hb_data_pad_en[9]), .p2c(hb_data_in[9]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_10 (.pad(hb_data[10]), .c2p(hb_data_pad_out[10]), .c2p_en(hb_data_pad_en[10]), .p2c(hb_data_in[10]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_11 (.pad(hb_data[11]), .c2p(hb_data_pad_out[11]), .c2p_en(hb_data_pad_en[11]), .p2c(hb_data_in[11]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_12 (.pad(hb_data[12]), .c2p(hb_data_pad_out[12]), .c2p_en(hb_data_pad_en[12]), .p2c(hb_data_in[12]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_13 (.pad(hb_data[13]), .c2p(hb_data_pad_out[13]), .c2p_en(hb_data_pad_en[13]), .p2c(hb_data_in[13]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_14 (.pad(hb_data[14]), .c2p(hb_data_pad_out[14]), .c2p_en(hb_data_pad_en[14]), .p2c(hb_data_in[14]));
  sg13g2_IOPadInOut30mA u_pad_hb_data_15 (.pad(hb_data[15]), .c2p(hb_data_pad_out[15]), .c2p_en(hb_data_pad_en[15]), .p2c(hb_data_in[15]));
  sg13g2_IOPadOut16mA u_pad_hb_ready (.pad(hb_ready), .c2p(hb_ready_out));
  sg13g2_IOPadOut16mA u_pad_hb_irq_n (.pad(hb_irq_n), .c2p(hb_irq_n_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // Host data directions follow test_mode alone in scan: [7:0] in, [15:8] out
  assign hb_data_pad_en[7:0]   = test_mode_in ? 8'h00 : hb_data_oe[7:0];
  assign hb_data_pad_en[15:8]  = test_mode_in ? 8'hff : hb_data_oe[15:8];
  assign hb_data_pad_out[7:0]  = hb_data_out[7:0];
  assign hb_data_pad_out[15:8] = test_mode_in ? scan_out : hb_data_out[15:8];

  uhc_core u_core (
    .core_clk      (core_clk_in),
    .ulpi_clk      (ulpi_clk_in),
    .hb_clk        (hb_clk_in),
    .rst_n         (rst_n_in),
    .test_mode     (test_mode_in),
    .scan_en       (scan_en_in),
    .tck           (tck_in),
    .tms           (tms_in),
    .tdi           (tdi_in),
    .trst_n        (trst_n_in),
    .tdo           (tdo_out),
    .tdo_en        (tdo_en),
    .ulpi_data_in  (ulpi_data_in),
    .ulpi_data_out (ulpi_data_out),
    .ulpi_data_oe  (ulpi_data_oe),
    .ulpi_dir      (ulpi_dir_in),
    .ulpi_nxt      (ulpi_nxt_in),
    .ulpi_stp      (ulpi_stp_out),
    .phy_rst_n     (phy_rst_n_out),
    .port_pwr      (port_pwr_out),
    .port_ovc_n    (port_ovc_n_in),
    .hb_addr       (hb_addr_in),
    .hb_cs_n       (hb_cs_n_in),
    .hb_we_n       (hb_we_n_in),
    .hb_be_n       (hb_be_n_in),
    .hb_data_in    (hb_data_in),
    .hb_data_out   (hb_data_out),
    .hb_data_oe    (hb_data_oe),
    .hb_ready      (hb_ready_out),
    .hb_irq_n      (hb_irq_n_out),
    .scan_out      (scan_out)
  );

endmodule
