// uframe_guard, a part of the traffic run: the end-of-microframe guard against the longest transactions, with every SOF
// timed at the pins

int guard_qtds = 12;
int guard_idle_heads = 16;
int guard_uframes = 12;

// An OUT buffer that starts 5 bytes into a memory word needs two memory words for most TX words,
// which makes the DMA start of a 512-byte OUT the longest, about 600 core cycles
int guard_out_offset = 5;

// The PHY counts this wait down from the edge that samples the host's ulpi_stp, so dir and nxt
// are first sampled high together at edge 105 after it, the last edge that the link takes
int guard_response_wait = 104;

// The TX FIFO crossing moves a SOF by up to one ULPI cycle (2.3 core cycles), so two SOFs may be
// 3 core cycles nearer or further apart than 17,125
int guard_sof_tolerance = 3;

// TX CMDs at the pins, in core cycles at the first edge that samples each
longint unsigned guard_sofs [$];
longint unsigned guard_last_token;
int guard_token_lead [$];
bit guard_watch;
bit guard_dir_before;
bit guard_in_command;
longint unsigned guard_spacing;

always @(posedge ulpi_clk) begin
  if (ulpi_dir || guard_dir_before || ulpi_stp === 1'b1)
    guard_in_command = 0;
  else if (!guard_in_command && ulpi_data !== 8'h00) begin
    guard_in_command = 1;
    if (guard_watch && ulpi_data === 8'h45) begin
      if (guard_sofs.size() > 0) begin
        guard_spacing = core_cycles - guard_sofs[$];
        if (guard_spacing > 17125 + guard_sof_tolerance || guard_spacing < 17125 - guard_sof_tolerance)
          uhc_report::fail($sformatf("SOF %0d leaves %0d core cycles after the one before, not 17,125",
                                     guard_sofs.size(), guard_spacing));
        else
          uhc_report::passed++;
        if (guard_last_token > guard_sofs[$])
          guard_token_lead.push_back(int'(core_cycles - guard_last_token));
      end
      guard_sofs.push_back(core_cycles);
    end
    else if (guard_watch && (ulpi_data === 8'h41 || ulpi_data === 8'h49))
      guard_last_token = core_cycles;
  end
  guard_dir_before = ulpi_dir;
end

// Host reads and writes of buffer memory beside the traffic. Each write is snooped and wakes the
// walker, which then walks the ring without a pause.
bit guard_host_load;

task automatic guard_host_traffic(bit [31:0] scratch);
  bit [31:0] value;
  for (int i = 0; guard_host_load; i++) begin
    read_word(scratch + 4 * (i % 16), value);
    u_host.write32(16'(scratch + 4 * ((i + 5) % 16)), value + 1);
    wait_hb(4);
  end
endtask

task automatic test_uframe_guard();
  usb_device device;
  bulk_queue queues [$];
  bit [31:0] heads [$];
  bit [31:0] all_qtds [$];
  bit [31:0] out_buffer;
  bit [31:0] in_buffer;
  bit [31:0] scratch;
  int widest = 0;
  int nearest = 17125;
  bit ok;
  ehci_model model;

  chip_reset();
  watchdog_limit = $realtime + 5ms;
  device = new(7'd3, SPEED_HIGH);
  bus.add(device);
  port_up();
  u_phy.bit_stuffing = 1;
  u_phy.response_delay_min = guard_response_wait;
  u_phy.response_delay_max = guard_response_wait;

  // All ones, one stuffed bit in every six, in both directions. Every OUT qTD sends the same
  // buffer and every IN qTD fills the same one.
  out_buffer = image.allocate_buffer(2048 + 64) + guard_out_offset;
  in_buffer = image.allocate_buffer(2048);
  scratch = image.allocate_buffer(64);
  for (int i = 0; i < 2048; i++)
    image.write_byte(out_buffer + i, 8'hff);
  for (int i = 0; i < 2048 + 8; i += 4)
    image.dirty.push_back((out_buffer & ~3) + i);

  // Three OUT queues and one IN queue. Each qTD is two 512-byte packets and a last one of 64 to
  // 512 bytes, so that the packets fall differently against the microframes.
  heads.push_back(builder.queue_head(7'd9, 4'd1, SPEED_HIGH, 512, ehci_driver::TERMINATE, 1));
  for (int q = 0; q < 4; q++) begin
    bulk_queue queue = new();
    bit is_in = q == 3;
    bit [31:0] buffer = is_in ? in_buffer : out_buffer;
    bit [31:0] next = ehci_driver::TERMINATE;
    queue.ep = device.add_endpoint(4'(1 + q), is_in, EP_BULK, 512);
    queue.ep.in_fill = 8'hff;
    for (int i = guard_qtds - 1; i >= 0; i--) begin
      int bytes = 1024 + 64 + 64 * ((i * 3 + q * 5) % 8);
      next = builder.qtd(is_in, bytes, buffer, next, i == guard_qtds - 1, 3);
      queue.qtds.push_front(next);
      queue.buffers.push_front(buffer);
      if (is_in)
        queue.ep.in_lengths = {512, 512, bytes - 1024, queue.ep.in_lengths};
    end
    queue.qh = builder.queue_head(device.address, queue.ep.number, SPEED_HIGH, 512, queue.qtds[0]);
    queues.push_back(queue);
    heads.push_back(queue.qh);
    all_qtds = {all_qtds, queue.qtds};
  end
  for (int i = 0; i < guard_idle_heads; i++)
    heads.push_back(builder.queue_head(7'(40 + i), 4'd1, SPEED_HIGH, 512, ehci_driver::TERMINATE));
  builder.ring(heads);
  flush_memory();
  model = new(image);
  foreach (queues[i])
    queues[i].result = model.run_queue(queues[i].qh, queues[i].ep);

  // Run with the host bus busy
  guard_host_load = 1;
  fork
    guard_host_traffic(scratch);
  join_none
  guard_watch = 1;
  start_async(heads[0]);
  wait_qtds_done(all_qtds, 4ms, "uframe guard", ok);
  guard_watch = 0;
  guard_host_load = 0;

  // The guard kept every microframe busy to within one transaction of its end
  foreach (guard_token_lead[i]) begin
    if (guard_token_lead[i] > widest)
      widest = guard_token_lead[i];
    if (guard_token_lead[i] < nearest)
      nearest = guard_token_lead[i];
  end
  $display("uframe guard: %0d SOFs timed, last token before a SOF %0d to %0d core cycles ahead of it",
           guard_sofs.size(), nearest, widest);
  uhc_report::check(guard_sofs.size() > guard_uframes, $sformatf("%0d SOFs timed at the pins", guard_sofs.size()));
  uhc_report::check(widest < 5000, $sformatf("every microframe busy until at most %0d cycles before its end", widest));

  foreach (queues[i]) begin
    string what = queues[i].ep.name();
    check_queue(queues[i].result, what);
    if (queues[i].ep.is_in)
      check_buffer(model, in_buffer, 512, {what, " buffer"});
    else
      check_out_stream(queues[i].ep, queues[i].result, what);
    uhc_report::equal(queues[i].ep.toggle_mismatches, 0, {what, ": toggle mismatches"});
  end
  expect_reg(USBSTS, STS_HSE | STS_HCH, 0, "no Host System Error, controller running");
  write_reg(USBCMD, 32'h0001_0000 | CMD_RS);
endtask
