// legal_asserts, a part of the port run: legal input that reaches two RTL assertions, a detach while asynchronous
// picks are in the issue pipeline and a PHY reset while the packet DMA reads OUT payload

// The detach follows an OUT's handshake by 5 to 8 ULPI cycles, one more in each trial. The port
// clears PE a few dozen core cycles after the RX CMD, through the link's status handshake, and in
// one of the trials that falls within the three cycles after the pick that follows the next take.
int legal_detach_first = 5;
int legal_detach_trials = 4;

// Three bulk queues of one device, an OUT and two INs of four 512-byte packets each
task automatic legal_start_queues(usb_device device, int trial, output bit [31:0] qtds [$]);
  bit [31:0] heads [$];
  heads.push_back(builder.queue_head(7'd9, 4'd1, SPEED_HIGH, 512, ehci_driver::TERMINATE, 1));
  qtds = {};
  for (int q = 0; q < 3; q++) begin
    bit is_in = q != 0;
    usb_endpoint ep = device.add_endpoint(4'(1 + q), is_in, EP_BULK, 512);
    bit [31:0] buffer = image.allocate_buffer(2048);
    bit [31:0] qtd;
    if (is_in)
      repeat (4) ep.in_lengths.push_back(512);
    else
      image.fill(buffer, 2048, trial * 3 + q);
    qtd = builder.qtd(is_in, 2048, buffer, ehci_driver::TERMINATE, 1, 3);
    heads.push_back(builder.queue_head(device.address, ep.number, SPEED_HIGH, 512, qtd));
    qtds.push_back(qtd);
  end
  builder.ring(heads);
  flush_memory();
  start_async(heads[0]);
endtask

// The device leaves while the queues run, and the PHY sends the HostDisconnect RX CMD wait_cycles
// after the handshake of an OUT
task automatic legal_detach(int trial, int wait_cycles);
  usb_device device;
  bit [31:0] qtds [$];
  bit ok;
  bit [31:0] value;
  string what = $sformatf("detach %0d cycles after a handshake", wait_cycles);

  image.reset_allocation(32'h0100, 32'h2000);
  device = new(7'(20 + trial), SPEED_HIGH);
  bus.add(device);
  port_up();
  legal_start_queues(device, trial, qtds);
  repeat (3) @(u_phy.response_started);
  do
    @(u_phy.response_started);
  while (u_phy.responding_to.pid != PID_OUT);
  wait (u_phy.script.size() == 0);
  repeat (wait_cycles) @(posedge ulpi_clk);
  u_phy.disconnect();
  poll_reg(PORTSC, PORT_CCS | PORT_PE | PORT_CSC, PORT_CSC, 100us, ok, value);
  uhc_report::check(ok, $sformatf("%s: CCS and PE clear, CSC set, PORTSC %08h", what, value));
  expect_reg(USBSTS, STS_HSE | STS_HCH, 0, {what, ": no Host System Error, controller running"});

  // The ring stops although its entries never reached the port
  write_reg(USBCMD, 32'h0001_0000 | CMD_RS);
  expect_poll(USBSTS, STS_ASS, 0, 50us, {what, ": asynchronous schedule off"});
  write_reg(PORTSC, PORT_PP | PORT_CSC);
  write_reg(USBSTS, 32'h3f);
endtask

// CHIPCTL.PHY_RESET lands while the packet DMA reads the payload of the second packet of an OUT.
// Its buffer starts 3 bytes into a memory word, which keeps the reads going for about 600 cycles
// before the token.
task automatic legal_phy_reset();
  usb_device device;
  usb_endpoint out_ep;
  usb_endpoint in_ep;
  bit [31:0] qtd;
  bit [31:0] qh;
  bit [31:0] buffer;
  string what = "PHY reset while the packet DMA reads";

  image.reset_allocation(32'h0100, 32'h2000);
  device = new(7'd30, SPEED_HIGH);
  out_ep = device.add_endpoint(2, 0, EP_BULK, 512);
  in_ep = device.add_endpoint(1, 1, EP_BULK, 512);
  bus.add(device);
  u_phy.disconnect();
  port_up();
  write_reg(USBCMD, 32'h0001_0000 | CMD_RS);
  buffer = image.allocate_buffer(4096 + 64) + 3;
  image.fill(buffer, 4096, 17);
  qtd = builder.qtd(0, 4096, buffer, ehci_driver::TERMINATE, 1, 3);
  qh = builder.queue_head(device.address, 2, SPEED_HIGH, 512, qtd, 1);
  builder.set_link(qh, qh);
  flush_memory();
  start_async(qh);
  do
    @(u_phy.response_started);
  while (u_phy.responding_to.pid != PID_OUT);
  #(1us);
  write_reg(CHIPCTL, 1);
  #(1us);
  write_reg(CHIPCTL, 0);
  wait (phy_rst_n === 1'b1);

  // One packet went out, so the reset came before the second token
  uhc_report::equal(out_ep.received.size(), 512, {what, ": bytes sent before the reset"});
  check_prefix(out_ep, buffer, what);
  expect_reg(USBSTS, STS_HSE, 0, {what, ": no Host System Error"});

  // The link comes back clean
  write_reg(USBCMD, 32'h0001_0000 | CMD_RS);
  expect_poll(USBSTS, STS_ASS, 0, 50us, {what, ": asynchronous schedule off"});
  port_up();
  check_link_clean(out_ep, in_ep, what);
endtask

task automatic test_legal_asserts();
  chip_reset();
  watchdog_limit = $realtime + 8ms;
  write_reg(USBCMD, 32'h0001_0000 | CMD_RS);
  for (int trial = 0; trial < legal_detach_trials; trial++)
    legal_detach(trial, legal_detach_first + trial);
  write_reg(USBCMD, 32'h0008_0000);
  expect_poll(USBSTS, STS_HCH, STS_HCH, 50us, "controller halted after the detaches");
  legal_phy_reset();
endtask
