// pointers, a part of the errors run: buffer pointers that a transfer never reaches, and next and alternate qTD pointers
// at or above 0x4000

localparam bit [31:0] POINTER_DECOY = 32'h0000_2000;
localparam bit [31:0] POINTER_DECOY_BUFFER = 32'h0000_2040;

// A qTD that starts in the last 512 bytes of the page at 0x2000 and ends in the page at 0x3000.
// Buffer pointers 2 to 4 hold 0x4000, 0x5000 and 0x6000, as a driver leaves them when it fills
// all five with consecutive pages. The transfer never reaches them.
task automatic unused_pages_case(string what, usb_endpoint ep, bit [31:0] buffer, int bytes);
  bit [31:0] qtd;
  bit [31:0] qh;
  bit ok;
  ehci_model model;
  ehci_queue_result result;

  if (ep.is_in)
    ep.in_lengths = '{512, bytes - 512};
  else
    image.fill(buffer, bytes, bytes);
  qtd = builder.qtd(ep.is_in, bytes, buffer, ehci_driver::TERMINATE, 1, 3);
  for (int i = 1; i < 5; i++)
    image.write(qtd + 12 + 4 * i, {buffer[31:12] + 20'(i), 12'h000});
  run_unused_pointers(what, ep, single_queue(ep, qtd), '{qtd}, buffer, bytes);
endtask

// The queue runs to its end with no Host System Error, and its tokens, data and bus traffic are
// those of the model
task automatic run_unused_pointers(string what, usb_endpoint ep, bit [31:0] qh, bit [31:0] qtds [$],
                                   bit [31:0] buffer, int bytes);
  bit ok;
  ehci_model model = new(image);
  ehci_queue_result result = model.run_queue(qh, ep);

  start_single(qh);
  wait_qtds_done(qtds, 200us, what, ok);
  expect_no_hse(what);
  check_queue(result, what);
  if (ep.is_in)
    check_buffer(model, buffer, bytes, what);
  else
    check_out_stream(ep, result, what);
  stop_single(what);
endtask

// A qTD whose next packet does not use buffer pointer 0, which holds 0x757A or 0x41F3. With no
// bytes, pointers 1 to 4 hold 0x8000 onwards. With bytes, C_Page is 1 and the data lies at 0x21F3
// onwards, in the page of pointer 1 (0x2000), and pointers 2 to 4 hold 0x5000 onwards. The
// bytes around the data are filled first, so that an IN is seen to write no byte outside it.
function automatic bit [31:0] page0_unused_qtd(usb_endpoint ep, int bytes);
  bit [31:0] qtd = builder.qtd(ep.is_in, bytes, 32'h0000_2000, ehci_driver::TERMINATE, 1, 3);
  if (bytes == 0) begin
    image.write(qtd + 12, 32'h0000_757A);
    for (int i = 1; i < 5; i++)
      image.write(qtd + 12 + 4 * i, 32'h0000_4000 + 32'h0000_4000 * i);
  end else begin
    image.write(qtd + 8, builder.qtd_token(ep.is_in, bytes, 1, 3) | 32'h0000_1000);
    image.write(qtd + 12, 32'h0000_41F3);
    image.write(qtd + 16, 32'h0000_2000);
    for (int i = 2; i < 5; i++)
      image.write(qtd + 12 + 4 * i, 32'h0000_3000 + 32'h0000_1000 * i);
  end
  image.fill(32'h0000_21F0, bytes + 8, bytes);
  if (ep.is_in) begin
    ep.in_lengths.push_back(bytes < 512 ? bytes : 512);
    for (int left = bytes - 512; left > 0; left -= 512)
      ep.in_lengths.push_back(left < 512 ? left : 512);
  end
  return qtd;
endfunction

// An active qTD at 0x2000 that software never links, where a pointer cut to its low 14 bits
// would lead. Returns its token.
function automatic bit [31:0] place_decoy(usb_endpoint ep);
  bit [31:0] token = builder.qtd_token(ep.is_in, 64, 1, 3);
  image.fill(POINTER_DECOY_BUFFER, 64, 77);
  image.write(POINTER_DECOY + 0, ehci_driver::TERMINATE);
  image.write(POINTER_DECOY + 4, ehci_driver::TERMINATE);
  image.write(POINTER_DECOY + 8, token);
  image.write(POINTER_DECOY + 12, POINTER_DECOY_BUFFER);
  for (int i = 1; i < 5; i++)
    image.write(POINTER_DECOY + 12 + 4 * i, 32'h0);
  if (ep.is_in)
    ep.in_lengths.push_back(64);
  return token;
endfunction

// A queue head whose overlay software made active on the current qTD, with its own next and
// alternate pointers
function automatic bit [31:0] active_queue(usb_endpoint ep, bit [31:0] qtd, bit [31:0] next, bit [31:0] alternate);
  bit [31:0] qh = single_queue(ep, ehci_driver::TERMINATE);
  image.write(qh + 12, qtd);
  image.write(qh + 16, next);
  image.write(qh + 20, alternate);
  for (int i = 6; i < 12; i++)
    image.write(qh + 4 * i, image.read(qtd + 4 * i - 16));
  return qh;
endfunction

// Host System Error, and the qTD at 0x2000 left alone: its token and buffer as software wrote
// them, no byte of it on the bus, and no overlay pointing at it
task automatic bad_link_case(string what, usb_endpoint ep, bit [31:0] qh, bit [31:0] decoy_token, int legal_bytes);
  bit [31:0] value;
  int moved;

  start_single(qh);
  expect_poll(USBSTS, STS_HSE | STS_HCH, STS_HSE | STS_HCH, 200us, {"Host System Error for ", what});
  expect_reg(USBCMD, CMD_RS, 0, {what, ": RS cleared"});
  #(20us);

  read_word(POINTER_DECOY + 8, value);
  uhc_report::equal(value, decoy_token, {what, ": token of the unlinked qTD at 0x2000"});
  for (int i = 0; i < 64; i += 4) begin
    read_word(POINTER_DECOY_BUFFER + i, value);
    if (value != image.read(POINTER_DECOY_BUFFER + i)) begin
      uhc_report::fail($sformatf("%s: buffer of the qTD at 0x2000 changed at %04h, %08h", what,
                                 POINTER_DECOY_BUFFER + i, value));
      break;
    end
  end
  moved = ep.is_in ? ep.in_offset : ep.received.size();
  uhc_report::check(moved <= legal_bytes, $sformatf("%s: %0d bytes on the bus, at most %0d belong to linked qTDs",
                                                    what, moved, legal_bytes));
  read_word(qh + 16, value);
  uhc_report::check(value != POINTER_DECOY, $sformatf("%s: overlay next qTD pointer %08h", what, value));
  read_word(qh + 20, value);
  uhc_report::check(value != POINTER_DECOY, $sformatf("%s: overlay alternate pointer %08h", what, value));

  // Halted with the ring off in any case, so that the next case starts at its own queue head
  write_reg(USBCMD, 32'h0001_0000);
  expect_poll(USBSTS, STS_HCH | STS_ASS, STS_HCH, 50us, {what, ": halted with the ring off"});
  write_reg(USBSTS, 32'h3f);
endtask

task automatic test_pointers();
  usb_device device;
  usb_endpoint ep;
  bit [31:0] decoy_token;
  bit [31:0] buffer;
  bit [31:0] first;
  bit [31:0] second;
  bit [31:0] qh;
  bit [31:0] value;
  int bytes;
  string what;

  chip_reset();
  device = new(7'd5, SPEED_HIGH);
  bus.add(device);
  port_up();
  image.reset_allocation(32'h0040, 32'h2100);

  // The OUT crosses into the page at 0x3000 in its first packet, so the fill fetches the page.
  // The IN starts at 0x2E00, and its second packet takes the page through the write-back unit.
  bytes = $urandom_range(1011, 612);
  buffer = 32'h2E00 + $urandom_range(255, 1);
  unused_pages_case($sformatf("OUT of %0d bytes from %04h", bytes, buffer), device.add_endpoint(1, 0, EP_BULK, 512),
                    buffer, bytes);
  bytes = $urandom_range(1011, 612);
  unused_pages_case($sformatf("IN of %0d bytes from 2E00", bytes), device.add_endpoint(2, 1, EP_BULK, 512),
                    32'h2E00, bytes);

  // Next pointer 0x0001_6000 of the qTD that the overlay load brings in
  ep = device.add_endpoint(3, 0, EP_BULK, 512);
  decoy_token = place_decoy(ep);
  buffer = image.allocate_buffer(64);
  image.fill(buffer, 64, 3);
  first = builder.qtd(0, 64, buffer, 32'h0001_6000, 1, 3);
  bad_link_case("OUT qTD with next pointer 0x00016000", ep, single_queue(ep, first), decoy_token, 64);

  // Alternate pointer 0x0001_2000, taken after a short packet
  ep = device.add_endpoint(4, 1, EP_BULK, 512);
  ep.in_lengths = '{100};
  decoy_token = place_decoy(ep);
  first = builder.qtd(1, 512, image.allocate_buffer(512), ehci_driver::TERMINATE, 1, 3, 0, 32'h0001_2000);
  bad_link_case("IN qTD with alternate pointer 0x00012000", ep, single_queue(ep, first), decoy_token, 100);

  // The same alternate pointer in an overlay that software made active
  ep = device.add_endpoint(5, 1, EP_BULK, 512);
  ep.in_lengths = '{100};
  decoy_token = place_decoy(ep);
  first = builder.qtd(1, 512, image.allocate_buffer(512), ehci_driver::TERMINATE, 1, 3, 0, 32'h0001_2000);
  qh = active_queue(ep, first, ehci_driver::TERMINATE, 32'h0001_2000);
  bad_link_case("active overlay with alternate pointer 0x00012000", ep, qh, decoy_token, 100);

  // Next pointer 0x0001_6000 of the next qTD, which the walker reads ahead behind an active overlay
  ep = device.add_endpoint(6, 0, EP_BULK, 512);
  decoy_token = place_decoy(ep);
  buffer = image.allocate_buffer(128);
  image.fill(buffer, 128, 6);
  second = builder.qtd(0, 64, buffer + 64, 32'h0001_6000, 1, 3);
  first = builder.qtd(0, 64, buffer, second, 1, 3);
  qh = active_queue(ep, first, second, ehci_driver::TERMINATE);
  bad_link_case("next qTD read ahead with next pointer 0x00016000", ep, qh, decoy_token, 128);
  read_word(first + 8, value);
  uhc_report::check(value[7] == 0 && value[30:16] == 0,
                    $sformatf("qTD ahead of the next pointer 0x00016000 completes, token %08h", value));

  // Buffer pointer 0 that the next packet does not use, in a qTD that the overlay load brings in
  for (int in = 0; in < 2; in++) begin
    ep = device.add_endpoint(7, in, EP_BULK, 512);
    first = page0_unused_qtd(ep, 0);
    run_unused_pointers($sformatf("%s of 0 bytes, pointer 0 at 757A", in ? "IN" : "OUT"), ep,
                        single_queue(ep, first), '{first}, 32'h0000_21F0, 0);
    ep = device.add_endpoint(8, in, EP_BULK, 512);
    bytes = $urandom_range(1738, 254);
    first = page0_unused_qtd(ep, bytes);
    run_unused_pointers($sformatf("%s of %0d bytes at C_Page 1, pointer 0 at 41F3", in ? "IN" : "OUT", bytes), ep,
                        single_queue(ep, first), '{first}, 32'h0000_21F0, bytes + 3);
  end

  // The same transfer from an overlay that software made active, and a zero-length packet at
  // C_Page 1 whose pointer 1 holds 0x4000
  ep = device.add_endpoint(9, 1, EP_BULK, 512);
  bytes = $urandom_range(1738, 254);
  first = page0_unused_qtd(ep, bytes);
  run_unused_pointers($sformatf("active overlay, IN of %0d bytes at C_Page 1, pointer 0 at 41F3", bytes), ep,
                      active_queue(ep, first, ehci_driver::TERMINATE, ehci_driver::TERMINATE), '{first},
                      32'h0000_21F0, bytes + 3);
  ep = device.add_endpoint(12, 1, EP_BULK, 512);
  first = builder.qtd(1, 0, 32'h0000_3FC0, ehci_driver::TERMINATE, 1, 3);
  image.write(first + 8, builder.qtd_token(1, 0, 1, 3) | 32'h0000_1000);
  image.write(first + 16, 32'h0000_4000);
  ep.in_lengths.push_back(0);
  run_unused_pointers("IN of 0 bytes at C_Page 1, pointer 1 at 4000", ep, single_queue(ep, first), '{first},
                      32'h0000_3FC0, 0);

  // A buffer that ends at the top of memory, with a zero-length packet in a second qTD whose
  // pointer 0 holds 0x4000. The second qTD is loaded after the first, and read ahead behind an
  // active overlay.
  for (int ahead = 0; ahead < 2; ahead++) begin
    ep = device.add_endpoint(10 + ahead, 0, EP_BULK, 512);
    image.fill(32'h0000_3FC0, 64, 10 + ahead);
    second = builder.qtd(0, 0, 32'h0000_4000, ehci_driver::TERMINATE, 1, 3);
    first = builder.qtd(0, 64, 32'h0000_3FC0, second, 0, 3);
    qh = ahead ? active_queue(ep, first, second, ehci_driver::TERMINATE) : single_queue(ep, first);
    what = ahead ? "read ahead" : "loaded";
    run_unused_pointers({"OUT of 64 bytes to the top of memory and a zero-length qTD at 4000, ", what}, ep, qh,
                        '{first, second}, 32'h0000_3FC0, 64);
  end
endtask
