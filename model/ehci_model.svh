// Reference model: what the controller must write back for each queue, and what the device must
// see, from the descriptors in memory and the endpoint's script

class ehci_queue_result;
  bit [31:0] qtd_address [$];
  bit [31:0] qtd_token [$];
  bit [31:0] last_qtd;
  bit halted;
  bit toggle;
  int usbint;
  int usberrint;
  int transactions;
  bit stuck;
  byte unsigned out_stream [$];
endclass

class ehci_model;
  ehci_memory memory;

  // C_ERR reloads to 3 after an acknowledged OUT unless it was programmed 0. An IN with data
  // leaves it alone.
  bit reload_on_out_ack = 1;
  bit reload_on_in_data = 0;
  int stuck_limit = 4000;

  function new(ehci_memory image);
    memory = image.copy();
  endfunction

  // Copy of an endpoint's script and state, so that the device keeps its own
  static function usb_endpoint clone(usb_endpoint ep);
    usb_endpoint c = new(ep.address, ep.number, ep.is_in, ep.kind, ep.speed, ep.max_packet);
    c.actions = ep.actions;
    c.in_lengths = ep.in_lengths;
    c.toggle = ep.toggle;
    c.in_offset = ep.in_offset;
    c.in_fill = ep.in_fill;
    return c;
  endfunction

  // Walk one queue head's qTD list the way EHCI 4.10 executes it, one transaction at a time
  function ehci_queue_result run_queue(bit [31:0] qh, usb_endpoint device_ep);
    ehci_queue_result result = new();
    usb_endpoint ep = clone(device_ep);
    bit [31:0] characteristics = memory.read(qh + 4);
    int max_packet = characteristics[26:16];
    bit dtc = characteristics[14];
    int speed = characteristics[13:12];
    bit high_speed = speed == 2;
    bit [31:0] overlay_token = memory.read(qh + 24);
    bit overlay_toggle = overlay_token[31];
    bit [31:0] qtd;
    bit [31:0] next;
    bit [31:0] alternate;
    ehci_token token;
    int limit = 0;

    // Fresh overlay: start at the next qTD pointer
    if (overlay_token[7])
      qtd = memory.read(qh + 12);
    else
      qtd = memory.read(qh + 16);
    while (!qtd[0] && limit < 64) begin
      bit short_packet = 0;
      bit halt = 0;
      bit toggle;
      int remaining;
      int moved = 0;
      int cerr_start;
      int tries = 0;
      bit [31:0] buffer;
      limit++;
      qtd = qtd & 32'hffff_ffe0;
      token = ehci_token::from_word(memory.read(qtd + 8));
      if (!(token.status & ehci_token::ACTIVE))
        break;
      toggle = dtc ? token.toggle : overlay_toggle;
      remaining = token.total;
      cerr_start = token.cerr;
      buffer = memory.read(qtd + 12);

      do begin
        usb_action_e action;
        int length = remaining < max_packet ? remaining : max_packet;
        tries++;
        if (tries > stuck_limit) begin
          result.stuck = 1;
          break;
        end
        result.transactions++;

        // SETUP: the device takes it whatever its script says
        if (token.pid == 2) begin
          for (int i = 0; i < length; i++)
            result.out_stream.push_back(memory.read_byte(address_at(qtd, moved + i)));
          moved += length;
          remaining -= length;
          toggle ^= 1;
          continue;
        end

        // PING before an OUT in the ping state
        if (token.pid == 0 && high_speed && (token.status & ehci_token::PING)) begin
          action = ep.next_action();
          case (action)
            ACT_OK: token.status &= ~ehci_token::PING;
            ACT_NAK: ;
            ACT_NYET: ;
            ACT_STALL: halt = 1;
            default: transaction_error(token, halt);
          endcase
          continue;
        end

        action = ep.next_action();
        if (token.pid == 0) begin
          case (action)
            ACT_OK, ACT_NYET: begin
              for (int i = 0; i < length; i++)
                result.out_stream.push_back(memory.read_byte(address_at(qtd, moved + i)));
              moved += length;
              remaining -= length;
              toggle ^= 1;
              if (action == ACT_NYET && high_speed)
                token.status |= ehci_token::PING;
              if (reload_on_out_ack && token.cerr != 0)
                token.cerr = 3;
              if (length == 0)
                break;
            end
            ACT_NAK: ;
            ACT_STALL: halt = 1;
            default: transaction_error(token, halt);
          endcase
        end
        else begin
          case (action)
            ACT_NAK, ACT_NYET: ;
            ACT_STALL: halt = 1;
            ACT_BABBLE: begin
              token.status |= ehci_token::BABBLE;
              halt = 1;
            end
            ACT_OK: begin
              if (ep.in_lengths.size() == 0) begin
                result.stuck = 1;
                break;
              end
              if (ep.in_lengths[0] > length) begin
                token.status |= ehci_token::BABBLE;
                halt = 1;
              end
              else begin
                int got = ep.in_lengths.pop_front();
                for (int i = 0; i < got; i++)
                  memory.write_byte(address_at(qtd, moved + i), ep.pattern(ep.in_offset + i));
                ep.in_offset += got;
                moved += got;
                remaining -= got;
                toggle ^= 1;
                if (reload_on_in_data && token.cerr != 0)
                  token.cerr = 3;
                if (got < max_packet)
                  short_packet = 1;
                if (got == 0)
                  break;
              end
            end
            default: transaction_error(token, halt);
          endcase
        end
      end while (!halt && !short_packet && !result.stuck && remaining > 0);

      if (result.stuck)
        break;
      token.total = remaining;
      token.toggle = toggle;
      token.page += (buffer[11:0] + moved) >> 12;
      token.status &= ~ehci_token::ACTIVE;
      if (halt)
        token.status |= ehci_token::HALTED;
      overlay_toggle = toggle;
      memory.write(qtd + 8, token.word());
      result.qtd_address.push_back(qtd);
      result.qtd_token.push_back(token.word());
      result.last_qtd = qtd;
      if (halt) begin
        result.halted = 1;
        result.usberrint++;
        if (token.ioc)
          result.usbint++;
        break;
      end
      if (token.ioc || short_packet)
        result.usbint++;
      next = memory.read(qtd);
      alternate = memory.read(qtd + 4);
      if (short_packet && !alternate[0])
        next = alternate;
      qtd = next;
    end
    result.toggle = overlay_toggle;
    return result;
  endfunction

  // C_ERR counts down and zero halts the qTD; the Transaction Error bit is set on every error
  // as in EHCI 4.15.1.1
  function void transaction_error(ehci_token token, ref bit halt);
    token.status |= ehci_token::XACT_ERROR;
    if (token.cerr == 0)
      return;
    token.cerr--;
    if (token.cerr == 0)
      halt = 1;
  endfunction

  // Byte address of a transfer offset through the qTD's five page pointers, from the page that
  // C_Page names as software left it
  function bit [31:0] address_at(bit [31:0] qtd, int offset);
    bit [31:0] first = memory.read(qtd + 12);
    bit [31:0] token = memory.read(qtd + 8);
    int position = 4096 * token[14:12] + first[11:0] + offset;
    int page = position >> 12;
    bit [31:0] pointer = memory.read(qtd + 12 + 4 * page);
    return {pointer[31:12], 12'h000} + position[11:0];
  endfunction
endclass
