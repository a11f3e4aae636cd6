// token_rules, a part of the errors run: token updates of the write-back unit seen at the pins

// Host packets to one endpoint after a ULPI cycle: tokens by name, data packets with their size
function automatic string host_sequence(bit [6:0] address, bit [3:0] number, longint unsigned from_cycle);
  string seen = "";
  bit mine = 0;
  foreach (u_phy.host_log[i]) begin
    usb_packet p = u_phy.host_log[i];
    if (p.cycle <= from_cycle || p.pid == PID_SOF || p.pid == PID_SPLIT)
      continue;
    if (p.is_token()) begin
      mine = p.address() == address && p.endpoint() == number;
      if (mine)
        seen = {seen, " ", p.pid == PID_PING ? "PING" : p.pid == PID_OUT ? "OUT" : p.pid == PID_IN ? "IN" : "SETUP"};
    end
    else if (p.is_data() && mine)
      seen = {seen, $sformatf(" %s(%0d)", p.pid == PID_DATA1 ? "DATA1" : "DATA0", p.payload_size())};
  end
  return seen;
endfunction

// Three OUT qTDs of 64, 0 and 10 bytes. The NYET to the first packet leaves the queue in the ping
// state, and the PING's ACK must leave the zero-length qTD to its own OUT (USB 2.0, 8.5.1).
task automatic zero_length_after_ping(usb_device device);
  string what = "zero-length OUT in the ping state";
  string expected = " OUT DATA0(64) PING OUT DATA1(0) OUT DATA0(10)";
  string seen;
  usb_endpoint ep = device.add_endpoint(1, 0, EP_BULK, 512);
  bit [31:0] buffer = image.allocate_buffer(128);
  bit [31:0] qtds [$];
  bit [31:0] qh;
  longint unsigned from_cycle;
  bit ok;
  ehci_model model;
  ehci_queue_result result;

  image.fill(buffer, 128, 17);
  qtds.push_front(builder.qtd(0, 10, buffer + 64));
  qtds.push_front(builder.qtd(0, 0, buffer + 64, qtds[0]));
  qtds.push_front(builder.qtd(0, 64, buffer, qtds[0]));
  qh = single_queue(ep, qtds[0]);
  ep.actions = '{ACT_NYET};
  model = new(image);
  result = model.run_queue(qh, ep);

  from_cycle = u_phy.cycle;
  start_single(qh);
  wait_qtds_done(qtds, 200us, what, ok);
  seen = host_sequence(device.address, 1, from_cycle);
  uhc_report::check(seen == expected, $sformatf("%s: host sent%s, expected%s", what, seen, expected));
  check_queue(result, what);
  check_out_stream(ep, result, what);
  uhc_report::equal(ep.toggle_mismatches, 0, {what, ": repeated packets the device ignored"});
  stop_single(what);
endtask

// One IN qTD with IOC that halts. USBINT must come with USBERRINT (EHCI 1.0, 2.3.2), and both
// are posted at the same microframe start.
task automatic ioc_on_error(usb_device device, string what, bit [3:0] number, usb_action_e actions [$]);
  usb_endpoint ep = device.add_endpoint(number, 1, EP_BULK, 512);
  bit [31:0] buffer = image.allocate_buffer(512);
  bit [31:0] qtd = builder.qtd(1, 512, buffer, ehci_driver::TERMINATE, 1, 3);
  bit [31:0] qh = single_queue(ep, qtd);
  bit [31:0] value;
  bit ok;

  ep.actions = actions;
  ep.in_lengths = '{512};
  write_reg(USBSTS, 32'h3f);
  start_single(qh);
  wait_qtds_done('{qtd}, 200us, what, ok);
  read_word(qtd + 8, value);
  uhc_report::check(value[6], $sformatf("%s: qTD halted, token %08h", what, value));

  poll_reg(USBSTS, STS_USBERRINT, STS_USBERRINT, 500us, ok, value);
  uhc_report::equal(value & (STS_USBINT | STS_USBERRINT), STS_USBINT | STS_USBERRINT,
                    {what, ": USBINT and USBERRINT in USBSTS"});
  stop_single(what);
endtask

// An OUT qTD of 192 bytes with C_ERR 0. The ACK of the first packet must leave C_ERR at 0, so
// the four timeouts after it are retried without a halt (EHCI 1.0, 3.5.3).
task automatic unlimited_retries(usb_device device);
  string what = "OUT with C_ERR 0";
  usb_endpoint ep = device.add_endpoint(2, 0, EP_BULK, 64);
  bit [31:0] buffer = image.allocate_buffer(192);
  bit [31:0] qtd;
  bit [31:0] qh;
  bit ok;
  ehci_model model;
  ehci_queue_result result;

  image.fill(buffer, 192, 33);
  qtd = builder.qtd(0, 192, buffer, ehci_driver::TERMINATE, 1, 0);
  qh = builder.queue_head(device.address, 2, SPEED_HIGH, 64, qtd, 1);
  builder.set_link(qh, qh);
  ep.actions = '{ACT_OK, ACT_TIMEOUT, ACT_TIMEOUT, ACT_TIMEOUT, ACT_TIMEOUT};
  model = new(image);
  result = model.run_queue(qh, ep);

  start_single(qh);
  wait_qtds_done('{qtd}, 200us, what, ok);
  check_queue(result, what);
  check_out_stream(ep, result, what);
  uhc_report::check(!result.halted, $sformatf("%s: the model retires the qTD without a halt", what));
  stop_single(what);
endtask

// A full-speed bulk IN behind hub 6 port 3 whose first start-split is lost. The ACK to the
// second reloads C_ERR (EHCI 1.0, 4.12.1.1), and the complete-split brings a short packet.
task automatic split_start_reload(usb_hub hub, usb_device fs_device);
  string what = "start-split ACK after a lost start-split";
  usb_endpoint ep = fs_device.add_endpoint(1, 1, EP_BULK, 64);
  bit [31:0] buffer = image.allocate_buffer(64);
  bit [31:0] qtd = builder.qtd(1, 64, buffer, ehci_driver::TERMINATE, 1, 3);
  bit [31:0] qh;
  bit [31:0] value;
  int starts = hub.start_splits;
  bit ok;

  qh = builder.queue_head(fs_device.address, 1, SPEED_FULL, 64, qtd, 1, 0, 0, 8'h00, 8'h00, hub.address, 7'd3);
  builder.set_link(qh, qh);
  ep.in_lengths = '{10};
  hub.lost_starts = 1;

  start_single(qh);
  wait_qtds_done('{qtd}, 200us, what, ok);
  uhc_report::equal(hub.start_splits - starts, 2, {what, ": start-splits"});
  read_word(qtd + 8, value);
  uhc_report::equal(value, {1'b1, 15'd54, 1'b1, 3'd0, 2'd3, 2'd1, ehci_token::XACT_ERROR}, {what, ": qTD token"});
  check_split_data(ep, buffer, 10, what);
  stop_single(what);
endtask

// A split IN in the do-complete state with C_ERR 1, whose data the translator already holds. A
// NYET to the complete-split reloads C_ERR (EHCI 1.0, 4.12.1.2), and the data that follows leaves
// it at 3. We seed the overlay because the only way into the do-complete state is a start-split
// ACK, which reloads C_ERR itself.
task automatic split_nyet_reload(usb_hub hub, usb_device fs_device);
  string what = "NYET to a complete-split";
  usb_endpoint ep = fs_device.add_endpoint(2, 1, EP_BULK, 64);
  bit [31:0] buffer = image.allocate_buffer(64);
  bit [31:0] qtd = builder.qtd(1, 64, buffer, ehci_driver::TERMINATE, 1, 1);
  bit [31:0] qh;
  bit [31:0] value;
  usb_split_entry entry;
  int nyets;
  realtime start;
  bit ok;

  qh = builder.queue_head(fs_device.address, 2, SPEED_FULL, 64, ehci_driver::TERMINATE, 1, 0, 0, 8'h00, 8'h00,
                          hub.address, 7'd3);
  builder.set_link(qh, qh);
  image.write(qh + 12, qtd);
  image.write(qh + 24, builder.qtd_token(1, 64, 1, 1) | ehci_token::SPLIT_STATE);
  image.write(qh + 28, buffer);
  ep.in_lengths = '{10};
  entry = hub.hold_in(fs_device, ep, 32'h7fff_ffff);
  nyets = hub.early_completes;

  // Two NYETs, then the data
  start_single(qh);
  start = $realtime;
  while (hub.early_completes < nyets + 2 && $realtime - start < 100us)
    #(1us);
  uhc_report::check(hub.early_completes >= nyets + 2,
                    $sformatf("%s: %0d NYETs to complete-splits", what, hub.early_completes - nyets));
  entry.ready_uframe = bus.current_uframe();
  wait_qtds_done('{qtd}, 200us, what, ok);
  read_word(qtd + 8, value);
  uhc_report::equal(value, {1'b1, 15'd54, 1'b1, 3'd0, 2'd3, 2'd1, 8'h00}, {what, ": qTD token"});
  check_split_data(ep, buffer, 10, what);
  stop_single(what);
endtask

// IN payload of a split endpoint against the device's pattern
task automatic check_split_data(usb_endpoint ep, bit [31:0] buffer, int bytes, string what);
  bit [31:0] value;
  int mismatches = 0;
  for (int i = 0; i < bytes; i++) begin
    read_word(buffer + (i & ~3), value);
    if (value[8 * (i % 4) +: 8] != ep.pattern(i))
      mismatches++;
  end
  uhc_report::equal(mismatches, 0, {what, ": IN bytes that differ from the device's"});
endtask

task automatic test_token_rules();
  usb_device device;
  usb_device fs_device;
  usb_hub hub;

  chip_reset();
  device = new(7'd5, SPEED_HIGH);
  hub = new(7'd6);
  fs_device = new(7'd9, SPEED_FULL);
  bus.add(device);
  bus.add_hub(hub);
  hub.attach(3, fs_device);
  port_up();
  write_reg(USBSTS, 32'h3f);

  zero_length_after_ping(device);
  ioc_on_error(device, "IN with IOC answered STALL", 3, '{ACT_STALL});
  ioc_on_error(device, "IN with IOC answered with babble", 4, '{ACT_BABBLE});
  ioc_on_error(device, "IN with IOC never answered", 5, '{ACT_TIMEOUT, ACT_TIMEOUT, ACT_TIMEOUT});
  unlimited_retries(device);

  // The translator times its answers by the microframe number, which the bus knows once it has
  // seen a whole frame
  while (bus.current_uframe() < 0)
    #(10us);
  split_start_reload(hub, fs_device);
  split_nyet_reload(hub, fs_device);
endtask
