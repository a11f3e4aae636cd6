// doorbell_irq, a part of the resets run: the doorbell over engine resets, and USBINT and USBERRINT against the threshold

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

// One 64-byte OUT on a ring of its own, with the threshold given; the device's script decides
// whether the qTD completes or halts
task automatic start_interrupt_case(usb_endpoint ep, bit [7:0] threshold, bit ioc, output bit [31:0] qtd,
                                    output bit [31:0] first_frame);
  bit [31:0] buffer = image.allocate_buffer(64);
  bit [31:0] qh;
  image.fill(buffer, 64, int'(threshold));
  qtd = builder.qtd(0, 64, buffer, ehci_driver::TERMINATE, ioc, 3);
  qh = single_queue(ep, qtd);
  flush_memory();
  write_reg(USBSTS, 32'h3f);
  write_reg(USBINTR, STS_USBINT | STS_USBERRINT);
  write_reg(ASYNCLISTADDR, qh);
  read_reg(FRINDEX, first_frame);
  write_reg(USBCMD, {8'h0, threshold, 16'h0} | CMD_ASE | CMD_RS);
endtask

task automatic stop_interrupt_case(bit [7:0] threshold, string what);
  write_reg(USBCMD, {8'h0, threshold, 16'h0});
  expect_poll(USBSTS, STS_HCH, STS_HCH, 50us, {what, ": halted"});
  write_reg(USBSTS, 32'h3f);
endtask

// A completion in the first microframe after RS posts at the start of microframe ITC - 1
task automatic interrupt_at_threshold(usb_endpoint ep, bit [7:0] threshold, bit [31:0] bit_mask, string what);
  bit [31:0] qtd;
  bit [31:0] first_frame;
  bit [31:0] value;
  bit ok;
  string seen = "posted in";
  start_interrupt_case(ep, threshold, bit_mask == STS_USBINT, qtd, first_frame);
  wait_qtds_done('{qtd}, 50us, what, ok);
  read_reg(FRINDEX, value);
  uhc_report::equal(14'(value - first_frame), 0, {what, ": qTD ends in the first microframe"});
  poll_reg(USBSTS, STS_USBINT | STS_USBERRINT, bit_mask, (threshold + 2) * 125us, ok, value);
  read_reg(FRINDEX, value);
  if (!ok)
    seen = "not posted by";
  uhc_report::check(ok && 14'(value - first_frame) == 14'(threshold - 1),
                    $sformatf("%s: %s microframe %0d after RS, expected in %0d", what, seen,
                              14'(value - first_frame), threshold - 1));
  stop_interrupt_case(threshold, what);
endtask

// The qTD ends and software stops the controller in the same microframe; the request is posted
// while RS is 0
task automatic interrupt_at_halt(usb_endpoint ep, bit [31:0] bit_mask, string what);
  bit [31:0] qtd;
  bit [31:0] first_frame;
  bit [31:0] value;
  bit ok;
  start_interrupt_case(ep, 8, bit_mask == STS_USBINT, qtd, first_frame);
  wait_qtds_done('{qtd}, 50us, what, ok);
  write_reg(USBCMD, 32'h0008_0000 | CMD_ASE);
  expect_poll(USBSTS, STS_HCH, STS_HCH, 50us, {what, ": halted"});
  read_reg(FRINDEX, value);
  uhc_report::check(14'(value - first_frame) < 7, $sformatf("%s: halted in microframe %0d, before the threshold",
                                                             what, 14'(value - first_frame)));
  read_reg(USBSTS, value);
  uhc_report::equal(value & (STS_USBINT | STS_USBERRINT), bit_mask, {what, ": posted while RS is 0"});
  stop_interrupt_case(8, what);
endtask

task automatic test_doorbell_irq();
  usb_device device;
  usb_endpoint out_ep;
  usb_endpoint stall_ep;
  int thresholds [$] = '{2, 3, 4, 8};

  chip_reset();
  watchdog_limit = $realtime + 8ms;
  u_jtag.reset_by_trst();
  doorbell_bist_hold();
  controller_reset();

  device = new(7'd5, SPEED_HIGH);
  out_ep = device.add_endpoint(1, 0, EP_BULK, 512);
  stall_ep = device.add_endpoint(2, 0, EP_BULK, 512);
  bus.add(device);
  image.reset_allocation(32'h0100, 32'h1000);
  port_up();

  // Interrupt threshold
  foreach (thresholds[i])
    interrupt_at_threshold(out_ep, 8'(thresholds[i]), STS_USBINT, $sformatf("USBINT with ITC %0d", thresholds[i]));
  stall_ep.actions = '{ACT_STALL};
  interrupt_at_threshold(stall_ep, 3, STS_USBERRINT, "USBERRINT with ITC 3");
  interrupt_at_halt(out_ep, STS_USBINT, "USBINT at a halt");
  stall_ep.actions = '{ACT_STALL};
  interrupt_at_halt(stall_ep, STS_USBERRINT, "USBERRINT at a halt");

  // Doorbell during and before a PHY reset, with HCRESET between so that each starts with IAAD 0
  start_doorbell_ring(device, 3);
  doorbell_during_phy_reset();
  controller_reset();
  u_phy.disconnect();
  port_up();
  doorbell_before_phy_reset(device);
  write_reg(USBCMD, 32'h0008_0000);
endtask
