// sitd_pages, a part of the periodic run: siTD buffer pointer 1 at 0x4000, used and unused

// An siTD whose pointer 1 holds page 0x4000, as a driver leaves it when it fills pointer 1 with
// the page after the buffer
function automatic bit [31:0] sitd_next_page(usb_device device, usb_endpoint ep, usb_hub hub, bit [7:0] s_mask,
                                             bit [7:0] c_mask, int bytes, bit [31:0] buffer);
  bit [31:0] sitd = builder.sitd(device.address, ep.number, ep.is_in, hub.address, 7'(device.hub_port), s_mask,
                                 c_mask, bytes, buffer, 1);
  image.write(sitd + 20, {20'h00004, 7'b0, 2'b00, 3'd1});
  return sitd;
endfunction

// Run the periodic schedule from FRINDEX 5, so the frame 1 items go out in microframes 8 to 15
task automatic start_sitd_frame(bit [31:0] sitd);
  for (int f = 0; f < 256; f++)
    image.write_frame(f, ehci_driver::TERMINATE);
  image.write_frame(1, ehci_driver::link(sitd, ehci_driver::TYPE_SITD));
  flush_memory();
  write_reg(FRINDEX, 5);
  bus.sof_base = 5;
  bus.sof_count = 0;
  write_reg(USBSTS, 32'h3f);
  write_reg(USBINTR, 32'h3f);
  write_reg(USBCMD, 32'h0001_0000 | CMD_PSE | CMD_RS);
endtask

// Wait for FRINDEX to reach target, or for the controller to halt on its own
task automatic wait_frame_or_halt(int target, realtime limit);
  realtime start = $realtime;
  bit [31:0] frame;
  bit [31:0] status;
  do begin
    read_reg(FRINDEX, frame);
    read_reg(USBSTS, status);
    if (frame[13:0] >= 14'(target) || (status & STS_HCH) != 0)
      return;
    wait_hb(20);
  end while ($realtime - start < limit);
  uhc_report::fail($sformatf("FRINDEX reaches %0d (reads %0d, USBSTS %08h)", target, frame[13:0], status));
endtask

task automatic test_sitd_pages();
  usb_hub hub;
  usb_hub cross_hub;
  usb_device in_device;
  usb_device out_device;
  usb_device cross_device;
  usb_endpoint iso_in;
  usb_endpoint iso_out;
  usb_endpoint iso_cross;
  bit [31:0] in_buffer;
  bit [31:0] out_buffer;
  bit [31:0] cross_buffer;
  bit [31:0] sitd_in;
  bit [31:0] sitd_out;
  bit [31:0] sitd_cross;
  bit [31:0] value;
  string what;

  chip_reset();
  hub = new(7'd6);
  in_device = new(7'd40, SPEED_FULL);
  out_device = new(7'd41, SPEED_FULL);
  cross_device = new(7'd42, SPEED_FULL);
  hub.attach(1, in_device);
  hub.attach(2, out_device);
  bus.add_hub(hub);

  // The third device has a translator of its own, so the two runs from FRINDEX 5 do not add
  // up in the budget of microframe 8
  cross_hub = new(7'd7);
  cross_hub.attach(1, cross_device);
  bus.add_hub(cross_hub);
  port_up();

  // Both buffers end in the page at 0x3000. The IN ends on its last byte, 0x3FFF, so offset plus
  // total is exactly 4096 and pointer 1 is still not reached.
  iso_in = in_device.add_endpoint(1, 1, EP_ISOCHRONOUS, 128);
  iso_in.in_lengths = '{128};
  iso_out = out_device.add_endpoint(2, 0, EP_ISOCHRONOUS, 128);
  in_buffer = 32'h3F80;
  out_buffer = 32'h3F00;
  image.fill(out_buffer, 128, 29);
  sitd_in = sitd_next_page(in_device, iso_in, hub, 8'h01, 8'h0c, 128, in_buffer);
  sitd_out = sitd_next_page(out_device, iso_out, hub, 8'h02, 8'h00, 128, out_buffer);
  image.write(sitd_in, ehci_driver::link(sitd_out, ehci_driver::TYPE_SITD));
  start_sitd_frame(sitd_in);
  wait_frame_or_halt(16, 2ms);
  expect_no_hse("siTDs in page 0 with pointer 1 at 0x4000");

  // IN: retired with all 128 bytes in memory
  what = "siTD IN of 128 bytes from 3F80, pointer 1 at 0x4000";
  read_word(sitd_in + 12, value);
  uhc_report::equal(value[7:0], 8'h00, {what, ": status"});
  uhc_report::equal(value[25:16], 0, {what, ": bytes left"});
  uhc_report::equal(iso_in.packets, 1, {what, ": packets the device sent"});
  check_in_bytes(iso_in, in_buffer, 0, 128, what);

  // OUT: retired with all 128 bytes at the device
  what = "siTD OUT of 128 bytes from 3F00, pointer 1 at 0x4000";
  read_word(sitd_out + 12, value);
  uhc_report::equal(value[7:0], 8'h00, {what, ": status"});
  uhc_report::equal(value[25:16], 0, {what, ": bytes left"});
  uhc_report::equal(iso_out.received.size(), 128, {what, ": bytes at the device"});
  foreach (iso_out.received[i])
    if (iso_out.received[i] != image.read_byte(out_buffer + i)) begin
      uhc_report::fail($sformatf("%s: byte %0d is %02h", what, i, iso_out.received[i]));
      break;
    end
  uhc_report::equal(hub.orphan_completes + hub.budget_violations, 0, {what, ": translator errors"});

  write_reg(USBCMD, 32'h0008_0000);
  expect_poll(USBSTS, STS_HCH | STS_PSS, STS_HCH, 50us, "halted after the siTDs in page 0");

  // An IN from 0x3FC0 whose last 64 bytes fall in page 0x4000. Page 1 of the 14-bit buffer
  // memory would wrap to 0x0000, so those words are filled and must stay as written.
  what = "siTD IN of 128 bytes from 3FC0, pointer 1 at 0x4000";
  iso_cross = cross_device.add_endpoint(3, 1, EP_ISOCHRONOUS, 128);
  iso_cross.in_lengths = '{128};
  cross_buffer = 32'h3FC0;
  image.fill(32'h0000, 64, 61);
  sitd_cross = sitd_next_page(cross_device, iso_cross, cross_hub, 8'h01, 8'h0c, 128, cross_buffer);
  start_sitd_frame(sitd_cross);
  expect_poll(USBSTS, STS_HSE | STS_HCH, STS_HSE | STS_HCH, 1500us, {"Host System Error for ", what});
  expect_reg(USBCMD, CMD_RS, 0, {what, ": RS cleared"});
  for (int i = 0; i < 64; i += 4) begin
    read_word(i, value);
    if (value != image.read(i)) begin
      uhc_report::fail($sformatf("%s: word at %04h changed to %08h", what, i, value));
      break;
    end
  end

  // Halted with the periodic schedule off, so that the next part starts clean
  write_reg(USBCMD, 32'h0001_0000);
  expect_poll(USBSTS, STS_HCH | STS_PSS, STS_HCH, 50us, {what, ": halted with the schedule off"});
  write_reg(USBSTS, 32'h3f);
endtask
