// Behaviour of one device endpoint: transfer type, responses in order, IN packet lengths

typedef enum int {
  ACT_OK,        // data, ACK or the normal answer
  ACT_NAK,
  ACT_STALL,
  ACT_NYET,      // OUT data taken, NYET returned
  ACT_TIMEOUT,   // no answer at all
  ACT_CRC,       // IN data with a bad CRC16
  ACT_BABBLE,    // IN data longer than the packet size
  ACT_RXERROR,   // the PHY reports RxError inside the packet
  ACT_BADPID     // answer with a broken PID check field
} usb_action_e;

typedef enum bit [1:0] {
  EP_CONTROL   = 2'b00,
  EP_ISOCHRONOUS = 2'b01,
  EP_BULK      = 2'b10,
  EP_INTERRUPT = 2'b11
} usb_ep_type_e;

typedef enum bit [1:0] {
  SPEED_FULL = 2'b00,
  SPEED_LOW  = 2'b01,
  SPEED_HIGH = 2'b10
} usb_speed_e;

class usb_endpoint;
  bit [6:0] address;
  bit [3:0] number;
  bit is_in;
  usb_ep_type_e kind;
  usb_speed_e speed;
  int max_packet;
  int in_fill = -1;

  // Script, consumed one entry per transaction
  usb_action_e actions[$];
  int in_lengths[$];

  // Device state
  bit toggle;
  int in_offset;
  int pending_length;
  byte unsigned received[$];
  int packets;
  int toggle_mismatches;
  int setups;
  int tokens;
  int token_uframes[$];
  byte unsigned setup_data[$];

  function new(bit [6:0] address, bit [3:0] number, bit is_in, usb_ep_type_e kind,
               usb_speed_e speed, int max_packet);
    this.address = address;
    this.number = number;
    this.is_in = is_in;
    this.kind = kind;
    this.speed = speed;
    this.max_packet = max_packet;
    this.pending_length = -1;
  endfunction

  function usb_action_e next_action();
    if (actions.size() == 0)
      return ACT_OK;
    return actions.pop_front();
  endfunction

  // IN payload pattern, a function of the endpoint and the byte's place in its stream, or the
  // one byte in_fill where that is set
  function byte unsigned pattern(int index);
    if (in_fill >= 0)
      return byte'(in_fill);
    return byte'((index * 7) + (index >> 8) + address * 16 + number * 3 + 8'h5a);
  endfunction

  function string name();
    return $sformatf("device %0d ep %0d %s", address, number, is_in ? "IN" : "OUT");
  endfunction
endclass
