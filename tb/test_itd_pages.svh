// itd_pages, a part of the periodic run: iTD buffer pointers at or above 0x4000, used and unused

// Transaction word of microframe u of an iTD, active
function automatic void itd_transaction(bit [31:0] itd, int u, int length, int page, int offset);
  image.write(itd + 4 + 4 * u, {4'b1000, 12'(length), 1'b0, 3'(page), 12'(offset)});
endfunction

// Buffer pointer i of an iTD; the low 12 bits, which pointers 0 to 2 use for the endpoint,
// direction, max packet and Mult, are kept
function automatic void itd_pointer(bit [31:0] itd, int i, bit [31:0] pointer);
  bit [31:0] word = image.read(itd + 36 + 4 * i);
  image.write(itd + 36 + 4 * i, {pointer[31:12], word[11:0]});
endfunction

// An iTD with no active transaction; the caller sets the transactions and pointers
function automatic bit [31:0] itd_empty(usb_endpoint ep);
  return builder.itd(ep.address, ep.number, ep.is_in, ep.max_packet, 1, 32'h2000, 8'h00, 0, 0);
endfunction

// Run the periodic schedule from FRINDEX 3, with frame 1 at the iTD given
task automatic start_itd_frames(bit [31:0] frame1, bit [31:0] frame3);
  for (int f = 0; f < 256; f++)
    image.write_frame(f, ehci_driver::TERMINATE);
  image.write_frame(1, frame1);
  image.write_frame(3, frame3);
  flush_memory();
  write_reg(FRINDEX, 3);
  bus.sof_base = 3;
  bus.sof_count = 0;
  write_reg(USBSTS, 32'h3f);
  write_reg(USBINTR, 32'h3f);
  write_reg(USBCMD, 32'h0001_0000 | CMD_PSE | CMD_RS);
endtask

// The Host System Error of an iTD transaction whose buffer pointer is at or above 0x4000: the
// controller halts, hb_irq_n is low, the transaction stays active with its length and the device
// sees no token. The words from first to last must stay as they were written.
task automatic expect_itd_hse(string what, bit [31:0] itd, int u, usb_endpoint ep, bit [31:0] first,
                              bit [31:0] last, realtime limit);
  bit [31:0] value;
  expect_poll(USBSTS, STS_HSE | STS_HCH, STS_HSE | STS_HCH, limit, {"Host System Error for ", what});
  expect_reg(USBCMD, CMD_RS, 0, {what, ": RS cleared"});
  uhc_report::equal(hb_irq_n, 1'b0, {what, ": hb_irq_n asserted"});
  read_word(itd + 4 + 4 * u, value);
  uhc_report::equal(value, image.read(itd + 4 + 4 * u), {what, ": transaction word unchanged"});
  uhc_report::equal(ep.tokens, 0, {what, ": tokens at the device"});
  for (bit [31:0] a = first; a <= last; a += 4) begin
    read_word(a, value);
    if (value != image.read(a)) begin
      uhc_report::fail($sformatf("%s: word at %04h changed to %08h from %08h", what, a, value, image.read(a)));
      break;
    end
  end
  write_reg(USBCMD, 32'h0001_0000);
  expect_poll(USBSTS, STS_HCH | STS_PSS, STS_HCH, 50us, {what, ": halted with the schedule off"});
  write_reg(USBSTS, 32'h3f);
endtask

task automatic test_itd_pages();
  usb_device good_device;
  usb_device bad_device;
  usb_endpoint good_in;
  usb_endpoint good_out;
  usb_endpoint bad_in;
  usb_endpoint bad_out;
  bit [31:0] itd_in;
  bit [31:0] itd_out;
  bit [31:0] itd_bad_in;
  bit [31:0] itd_bad_out;
  bit [31:0] value;
  string what;

  chip_reset();
  watchdog_limit = $realtime + 10ms;
  good_device = new(7'd50, SPEED_HIGH);
  bad_device = new(7'd51, SPEED_HIGH);
  bus.add(good_device);
  bus.add(bad_device);
  port_up();

  // Frame 1: two iTDs whose transactions use pointer 0 and, for the OUT, pointer 6. Every other
  // pointer is 0x4000 or above. The IN of microframe 2 ends on the last byte of its page (offset
  // plus length is 4096), and the OUT of microframe 3 has no bytes and names page 4.
  good_in = good_device.add_endpoint(1, 1, EP_ISOCHRONOUS, 256);
  good_in.in_lengths = '{256, 256};
  good_out = good_device.add_endpoint(2, 0, EP_ISOCHRONOUS, 256);
  itd_in = itd_empty(good_in);
  itd_transaction(itd_in, 0, 256, 0, 12'h000);
  itd_transaction(itd_in, 2, 256, 0, 12'hF00);
  itd_pointer(itd_in, 0, 32'h0000_2000);
  itd_pointer(itd_in, 1, 32'h0000_4000);
  itd_pointer(itd_in, 2, 32'h0000_5000);
  itd_pointer(itd_in, 3, 32'h0001_0000);
  itd_pointer(itd_in, 4, 32'h8000_0000);
  itd_pointer(itd_in, 5, 32'h0000_C000);
  itd_pointer(itd_in, 6, 32'hFFFF_F000);
  itd_out = itd_empty(good_out);
  itd_transaction(itd_out, 1, 200, 0, 12'h400);
  itd_transaction(itd_out, 3, 0, 4, 12'h000);
  itd_transaction(itd_out, 5, 100, 6, 12'h800);
  itd_pointer(itd_out, 0, 32'h0000_3000);
  itd_pointer(itd_out, 1, 32'h0000_4000);
  itd_pointer(itd_out, 2, 32'h0002_0000);
  itd_pointer(itd_out, 3, 32'h0000_7000);
  itd_pointer(itd_out, 4, 32'h4000_0000);
  itd_pointer(itd_out, 5, 32'h0000_4000);
  itd_pointer(itd_out, 6, 32'h0000_3000);
  image.write(itd_in, ehci_driver::link(itd_out, ehci_driver::TYPE_ITD));

  // Frame 3: an IN at page 1, offset 0x100, whose pointer 1 is 0x0001_3000. Its low 14 bits
  // name 0x3000. The OUT data of frame 1 lie in 0x3000 to 0x3BFF, which holds a known pattern.
  bad_in = bad_device.add_endpoint(1, 1, EP_ISOCHRONOUS, 256);
  bad_in.in_lengths = '{200};
  itd_bad_in = itd_empty(bad_in);
  itd_transaction(itd_bad_in, 3, 200, 1, 12'h100);
  itd_pointer(itd_bad_in, 0, 32'h0000_2000);
  itd_pointer(itd_bad_in, 1, 32'h0001_3000);
  for (int i = 2; i < 7; i++)
    itd_pointer(itd_bad_in, i, 32'h0000_2000);
  image.fill(32'h3000, 32'hC00, 41);
  start_itd_frames(ehci_driver::link(itd_in, ehci_driver::TYPE_ITD),
                   ehci_driver::link(itd_bad_in, ehci_driver::TYPE_ITD));

  // Frame 1 runs to its end with no Host System Error
  wait_frindex(16, 2ms);
  expect_no_hse("iTDs with unused buffer pointers at 0x4000 and above");
  what = "iTD IN with pointers 1 to 6 at 0x4000 and above";
  for (int u = 0; u < 4; u += 2) begin
    read_word(itd_in + 4 + 4 * u, value);
    uhc_report::equal(value[31:16], 16'h0100, $sformatf("%s: microframe %0d status and length", what, u));
  end
  uhc_report::check(good_in.token_uframes.size() == 2 && good_in.token_uframes[0] == 8
                    && good_in.token_uframes[1] == 10, $sformatf("%s: tokens in%s", what, uframes_image(good_in)));
  check_in_bytes(good_in, 32'h2000, 0, 256, {what, ", microframe 0"});
  check_in_bytes(good_in, 32'h2F00, 256, 256, {what, ", microframe 2"});
  what = "iTD OUT with pointers 1 to 5 at 0x4000 and above";
  read_word(itd_out + 8, value);
  uhc_report::equal(value[31:16], 16'h00C8, {what, ": microframe 1 status and length"});
  read_word(itd_out + 16, value);
  uhc_report::equal(value[31:16], 16'h0000, {what, ": microframe 3 (no bytes, page 4) status and length"});
  read_word(itd_out + 24, value);
  uhc_report::equal(value[31:16], 16'h0064, {what, ": microframe 5 (page 6) status and length"});
  uhc_report::check(good_out.token_uframes.size() == 3 && good_out.token_uframes[0] == 9
                    && good_out.token_uframes[1] == 11 && good_out.token_uframes[2] == 13,
                    $sformatf("%s: tokens in%s", what, uframes_image(good_out)));
  uhc_report::equal(good_out.received.size(), 300, {what, ": bytes at the device"});
  foreach (good_out.received[i])
    if (good_out.received[i] != image.read_byte(i < 200 ? 32'h3400 + i : 32'h3800 + i - 200)) begin
      uhc_report::fail($sformatf("%s: byte %0d is %02h", what, i, good_out.received[i]));
      break;
    end

  // Frame 3: the IN that reaches pointer 1
  expect_itd_hse("iTD IN at page 1 with pointer 1 at 0x0001_3000", itd_bad_in, 3, bad_in, 32'h3000, 32'h3BFC,
                 2500us);

  // An OUT from offset 0xF80 of page 0 that runs 72 bytes into page 1, whose pointer is 0x4000.
  // Its low 14 bits name 0x0000.
  bad_out = bad_device.add_endpoint(2, 0, EP_ISOCHRONOUS, 256);
  itd_bad_out = itd_empty(bad_out);
  itd_transaction(itd_bad_out, 0, 200, 0, 12'hF80);
  itd_pointer(itd_bad_out, 0, 32'h0000_2000);
  itd_pointer(itd_bad_out, 1, 32'h0000_4000);
  for (int i = 2; i < 7; i++)
    itd_pointer(itd_bad_out, i, 32'h0000_2000);
  image.fill(32'h2F80, 128, 47);
  start_itd_frames(ehci_driver::link(itd_bad_out, ehci_driver::TYPE_ITD), ehci_driver::TERMINATE);
  expect_itd_hse("iTD OUT from 0x2F80 into pointer 1 at 0x4000", itd_bad_out, 0, bad_out, 32'h2F80, 32'h2FFC,
                 1500us);
  uhc_report::equal(bad_out.received.size(), 0, "iTD OUT into pointer 1 at 0x4000: bytes at the device");
endtask
