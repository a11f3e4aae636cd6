// doorbell_irq run: the doorbell over engine resets

// The engine runs again a few microseconds after phy_rst_n rises, once ulpi_clk has come through
localparam realtime ENGINE_BACK = 5us;

// Doorbell with RS, ASE and ITC as given; IAA must come and IAAD clear with it
task automatic expect_doorbell(bit [31:0] command, string what);
  write_reg(USBCMD, command | CMD_IAAD);
  expect_poll(USBSTS, STS_IAA, STS_IAA, 100us, {what, ": IAA after a doorbell"});
  expect_reg(USBCMD, CMD_IAAD, 0, {what, ": IAAD cleared with IAA"});
  write_reg(USBSTS, STS_IAA);
endtask

// A doorbell written during the march is refused, and the next one is answered
task automatic doorbell_bist_hold();
  bit [31:0] status;
  mbist_start(status);
  #(10us);
  mbist_read(status);
  uhc_report::check(status[0] == 1, $sformatf("march running before the doorbell, status %08h", status));
  write_reg(USBCMD, 32'h0008_0000 | CMD_IAAD);
  expect_reg(USBCMD, CMD_IAAD, 0, "doorbell during the BIST hold not taken");
  mbist_wait(300us, status);
  #(ENGINE_BACK);
  expect_reg(USBSTS, STS_IAA, 0, "no IAA for a refused doorbell");
  expect_doorbell(32'h0008_0000, "after the BIST hold");
endtask

// Ring of two QHs on endpoints of their own, a 2 KB OUT and an IN that the device NAKs, started
// with ITC 1
task automatic start_doorbell_ring(usb_device device, bit [3:0] number);
  usb_endpoint out_ep = device.add_endpoint(number, 0, EP_BULK, 512);
  usb_endpoint in_ep = device.add_endpoint(number + 1, 1, EP_BULK, 512);
  bit [31:0] buffer = image.allocate_buffer(2048);
  bit [31:0] in_buffer = image.allocate_buffer(512);
  bit [31:0] out_qh;
  bit [31:0] in_qh;
  image.fill(buffer, 2048, int'(number));
  out_qh = builder.queue_head(device.address, number, SPEED_HIGH, 512,
                              builder.qtd(0, 2048, buffer, ehci_driver::TERMINATE, 1, 3), 1);
  in_qh = builder.queue_head(device.address, number + 1, SPEED_HIGH, 512,
                             builder.qtd(1, 512, in_buffer, ehci_driver::TERMINATE, 1, 3));
  builder.ring('{out_qh, in_qh});
  flush_memory();
  write_reg(USBSTS, 32'h3f);
  start_async(out_qh);
endtask

// The doorbell is rung while an OUT packet is on the bus, so the engine cannot answer it before
// the PHY reset
task automatic doorbell_before_phy_reset(usb_device device);
  bit [31:0] value;
  bit ok;
  start_doorbell_ring(device, 5);
  forever begin
    @(posedge ulpi_clk);
    if (u_phy.tx_state == u_phy.TX_BYTES && u_phy.tx_packet != null)
      if (u_phy.tx_packet.pid[1:0] == 2'b11 && u_phy.tx_packet.bytes.size() >= 64)
        break;
  end
  write_reg(USBCMD, 32'h0001_0000 | CMD_IAAD | CMD_ASE | CMD_RS);
  write_reg(CHIPCTL, 1);
  read_reg(USBSTS, value);
  uhc_report::equal(value & STS_IAA, 0, "doorbell before a PHY reset: no IAA before the reset");
  wait_core(2000);
  write_reg(CHIPCTL, 0);
  wait (phy_rst_n === 1'b1);
  #(ENGINE_BACK);

  // IAA, or IAAD cleared without it
  poll_reg(USBCMD, CMD_IAAD, 0, 200us, ok, value);
  if (!ok) begin
    read_reg(USBSTS, value);
    ok = value[5];
  end
  read_reg(USBCMD, value);
  uhc_report::check(ok, $sformatf("doorbell before a PHY reset: no IAA and IAAD still set, USBCMD %08h", value));
  write_reg(USBSTS, STS_IAA);
  expect_doorbell(32'h0001_0000 | CMD_ASE | CMD_RS, "after a doorbell lost to a PHY reset");
endtask

// Doorbell written while the PHY reset holds the engine, at three points of the reset
task automatic doorbell_during_phy_reset();
  int delays [$] = '{200, 900, 1700};
  foreach (delays[i]) begin
    string what = $sformatf("doorbell %0d core cycles into a PHY reset", delays[i]);
    write_reg(CHIPCTL, 1);
    wait_core(delays[i]);
    write_reg(USBCMD, 32'h0001_0000 | CMD_IAAD | CMD_ASE | CMD_RS);
    expect_reg(USBCMD, CMD_IAAD, 0, {what, ": not taken"});
    wait_core(300);
    write_reg(CHIPCTL, 0);
    wait (phy_rst_n === 1'b1);
    #(ENGINE_BACK);
    expect_reg(USBCMD, CMD_IAAD, 0, {what, ": IAAD after the reset"});
    expect_reg(USBSTS, STS_IAA, 0, {what, ": no IAA after the reset"});
    expect_doorbell(32'h0001_0000 | CMD_ASE | CMD_RS, what);
  end
endtask

task automatic test_doorbell_irq();
  usb_device device;

  chip_reset();
  watchdog_limit = 8ms;
  u_jtag.reset_by_trst();
  doorbell_bist_hold();
  controller_reset();

  device = new(7'd5, SPEED_HIGH);
  bus.add(device);
  image.reset_allocation(32'h0100, 32'h1000);
  port_up();

  // Doorbell during and before a PHY reset, with HCRESET between so that each starts with IAAD 0
  start_doorbell_ring(device, 3);
  doorbell_during_phy_reset();
  controller_reset();
  u_phy.disconnect();
  port_up();
  doorbell_before_phy_reset(device);
  write_reg(USBCMD, 32'h0008_0000);
endtask
