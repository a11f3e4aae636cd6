// split_errors, a part of the periodic run: complete-splits that get no answer or ERR from the translator

// A full-speed bulk queue head of one packet behind the device's hub, on the asynchronous ring
function automatic periodic_queue make_bulk_split_queue(string name, usb_device device, usb_hub hub, bit is_in,
                                                        int bytes, bit head);
  periodic_queue queue = new();
  bit [31:0] buffer = image.allocate_buffer(bytes);
  queue.name = name;
  queue.ep = device.add_endpoint(1, is_in, EP_BULK, 64);
  if (is_in)
    queue.ep.in_lengths = '{bytes};
  else
    image.fill(buffer, bytes, device.address);
  queue.qtds.push_back(builder.qtd(is_in ? 1 : 0, bytes, buffer, ehci_driver::TERMINATE, 1, 3));
  queue.buffers.push_back(buffer);
  queue.qh = builder.queue_head(device.address, 1, SPEED_FULL, 64, queue.qtds[0], head, 0, 0, 8'h00, 8'h00,
                                hub.address, 7'(device.hub_port));
  return queue;
endfunction

// Hubs 5 to 10, each with a full-speed device on port 2. The asynchronous queues run at once,
// the periodic ones in frame 1. The run starts at FRINDEX 5.
task automatic test_split_errors();
  usb_hub hubs [$];
  usb_device devices [$];
  periodic_queue bulk_in;
  periodic_queue bulk_out;
  periodic_queue bulk_err;
  periodic_queue interrupt_in;
  periodic_queue interrupt_out;
  periodic_queue queues [$];
  usb_endpoint iso_in;
  usb_action_e device_actions [$];
  bit [31:0] sitd;
  bit [31:0] sitd_buffer;
  bit [31:0] heads [$];
  bit [31:0] chain;
  bit [31:0] all_qtds [$];
  bit [31:0] value;
  bit ok;
  int first;
  ehci_model model;

  chip_reset();
  for (int i = 0; i < 6; i++) begin
    usb_hub hub = new(7'(5 + i));
    usb_device device = new(7'(30 + i), SPEED_FULL);
    hub.attach(2, device);
    bus.add_hub(hub);
    hubs.push_back(hub);
    devices.push_back(device);
  end
  port_up();

  // Asynchronous: no answer to the first complete-split of an IN and of an OUT, and an IN whose
  // device times out, which the translator reports as ERR
  bulk_in = make_bulk_split_queue("bulk IN, complete-split unanswered", devices[0], hubs[0], 1, 64, 1);
  hubs[0].complete_answers = '{SPLIT_SILENT};
  bulk_out = make_bulk_split_queue("bulk OUT, complete-split unanswered", devices[1], hubs[1], 0, 64, 0);
  hubs[1].complete_answers = '{SPLIT_SILENT};
  bulk_err = make_bulk_split_queue("bulk IN, ERR to the complete-split", devices[2], hubs[2], 1, 64, 0);
  bulk_err.ep.actions = '{ACT_TIMEOUT};
  heads = '{bulk_in.qh, bulk_out.qh, bulk_err.qh};
  builder.ring(heads);

  // Periodic: interrupt IN and OUT with S-mask uF0 and C-mask uF2 to uF4, the first
  // complete-split unanswered, and an siTD IN whose complete-split in uF2 gets ERR
  interrupt_in = make_interrupt_queue("interrupt IN, complete-split unanswered", devices[3], 1, 1, 8, 1,
                                      8'h01, 8'h1c, hubs[3]);
  hubs[3].complete_answers = '{SPLIT_SILENT};
  interrupt_out = make_interrupt_queue("interrupt OUT, complete-split unanswered", devices[4], 1, 0, 16, 1,
                                       8'h01, 8'h1c, hubs[4]);
  hubs[4].complete_answers = '{SPLIT_SILENT};
  image.write(interrupt_in.qh, ehci_driver::link(interrupt_out.qh, ehci_driver::TYPE_QH));
  image.write(interrupt_out.qh, ehci_driver::TERMINATE);
  chain = ehci_driver::link(interrupt_in.qh, ehci_driver::TYPE_QH);

  iso_in = devices[5].add_endpoint(1, 1, EP_ISOCHRONOUS, 64);
  iso_in.in_lengths = '{64};
  hubs[5].complete_answers = '{SPLIT_ERR};
  sitd_buffer = image.allocate_buffer(64);
  sitd = builder.sitd(devices[5].address, 1, 1, hubs[5].address, 2, 8'h01, 8'h0c, 64, sitd_buffer, 1);
  image.write(sitd, chain);
  for (int f = 0; f < 256; f++)
    image.write_frame(f, chain);
  image.write_frame(1, ehci_driver::link(sitd, ehci_driver::TYPE_SITD));
  flush_memory();

  // The model sees what the host sees: one transaction error, then the packet
  queues = '{bulk_in, bulk_out, bulk_err, interrupt_in, interrupt_out};
  model = new(image);
  foreach (queues[i]) begin
    device_actions = queues[i].ep.actions;
    queues[i].ep.actions = '{ACT_TIMEOUT, ACT_OK};
    queues[i].result = model.run_queue(queues[i].qh, queues[i].ep);
    queues[i].ep.actions = device_actions;
    all_qtds = {all_qtds, queues[i].qtds};
  end

  write_reg(FRINDEX, 5);
  bus.sof_base = 5;
  bus.sof_count = 0;
  write_reg(USBSTS, 32'h3f);
  write_reg(USBINTR, 32'h3f);
  write_reg(ASYNCLISTADDR, bulk_in.qh);
  write_reg(USBCMD, 32'h0001_0000 | CMD_PSE | CMD_ASE | CMD_RS);
  wait_frindex(20, 2ms);

  // EHCI 1.0, 4.12.1.2: the complete-split is asked again after no answer, and the split
  // starts over only after ERR
  uhc_report::equal(hubs[0].start_splits, 1, {bulk_in.name, ": start-splits"});
  uhc_report::equal(hubs[0].silent_completes, 1, {bulk_in.name, ": complete-splits left unanswered"});
  uhc_report::equal(bulk_in.ep.packets, 1, {bulk_in.name, ": packets the device sent"});
  uhc_report::equal(hubs[1].start_splits, 1, {bulk_out.name, ": start-splits"});
  uhc_report::equal(bulk_out.ep.toggle_mismatches, 0, {bulk_out.name, ": repeated packets at the device"});
  uhc_report::equal(hubs[2].start_splits, 2, {bulk_err.name, ": start-splits"});

  // EHCI 1.0, 4.12.2.3: the interrupt complete-split is repeated in the same microframe
  foreach (queues[i]) begin
    if (queues[i] != interrupt_in && queues[i] != interrupt_out)
      continue;
    first = queues[i].ep.token_uframes.size() > 0 ? queues[i].ep.token_uframes[0] : -1;
    uhc_report::check(first == 8 && queues[i].ep.token_uframes.size() == 3
                      && queues[i].ep.token_uframes[1] == first + 2 && queues[i].ep.token_uframes[2] == first + 2,
                      $sformatf("%s: split tokens in microframes%s, expected 8 10 10", queues[i].name,
                                uframes_image(queues[i].ep)));
  end
  uhc_report::equal(hubs[3].dropped_results + hubs[4].dropped_results, 0,
                    "interrupt results the translator dropped");
  uhc_report::equal(interrupt_out.ep.toggle_mismatches, 0, {interrupt_out.name, ": repeated packets at the device"});

  // EHCI 1.0, 3.3.3: ERR from the translator sets the siTD's ERR bit and ends it
  read_word(sitd + 12, value);
  uhc_report::equal(value[7:0], 8'h40, "siTD IN with ERR to the complete-split: status");
  uhc_report::equal(hubs[5].err_completes, 1, "siTD IN with ERR to the complete-split: ERR answers");

  // Tokens and data against the model. EHCI 1.0, 4.12.1.1 and 4.12.1.2: a start-split ACK and a
  // NYET to a complete-split of an asynchronous IN or OUT reload C_ERR, which the model of a
  // plain transaction does not know. The failing complete-split is each hub's first, so a NYET
  // or a second start-split comes after its error.
  for (int i = 0; i < 3; i++)
    if (hubs[i].early_completes > 0 || hubs[i].start_splits > 1)
      queues[i].result.qtd_token[0][11:10] = 2'd3;
  wait_qtds_done(all_qtds, 100us, "split queues", ok);
  foreach (queues[i]) begin
    check_queue(queues[i].result, queues[i].name);
    if (queues[i].ep.is_in)
      check_buffer(model, queues[i].buffers[0], queues[i].ep.max_packet, {queues[i].name, " buffer"});
    else
      check_out_stream(queues[i].ep, queues[i].result, queues[i].name);
    uhc_report::equal(queues[i].ep.toggle, queues[i].result.toggle, {queues[i].name, ": device toggle"});
  end

  foreach (hubs[i]) begin
    uhc_report::equal(hubs[i].orphan_completes, 0, $sformatf("hub %0d: complete-splits without a start-split",
                                                              hubs[i].address));
    uhc_report::equal(hubs[i].budget_violations, 0, $sformatf("hub %0d: budget violations", hubs[i].address));
  end
  write_reg(USBCMD, 32'h0008_0000);
endtask
