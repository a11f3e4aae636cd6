// One USB packet as the PHY sends or receives it, PID and the bytes after it

typedef bit [3:0] usb_pid_e;

localparam usb_pid_e PID_OUT   = 4'b0001;
localparam usb_pid_e PID_IN    = 4'b1001;
localparam usb_pid_e PID_SOF   = 4'b0101;
localparam usb_pid_e PID_SETUP = 4'b1101;
localparam usb_pid_e PID_DATA0 = 4'b0011;
localparam usb_pid_e PID_DATA1 = 4'b1011;
localparam usb_pid_e PID_DATA2 = 4'b0111;
localparam usb_pid_e PID_MDATA = 4'b1111;
localparam usb_pid_e PID_ACK   = 4'b0010;
localparam usb_pid_e PID_NAK   = 4'b1010;
localparam usb_pid_e PID_STALL = 4'b1110;
localparam usb_pid_e PID_NYET  = 4'b0110;
localparam usb_pid_e PID_ERR   = 4'b1100;
localparam usb_pid_e PID_SPLIT = 4'b1000;
localparam usb_pid_e PID_PING  = 4'b0100;
localparam usb_pid_e PID_NONE  = 4'b0000;

class usb_packet;
  usb_pid_e pid;
  byte unsigned bytes[$];
  bit bad_pid_check;
  bit rx_error;
  longint unsigned cycle;

  function new(usb_pid_e pid = PID_NONE);
    this.pid = pid;
  endfunction

  // Classification
  // The PID's two low bits give its group
  function bit is_token();
    return pid[1:0] == 2'b01 || pid == PID_SPLIT || pid == PID_PING;
  endfunction

  function bit is_data();
    return pid[1:0] == 2'b11;
  endfunction

  function bit is_handshake();
    return pid[1:0] == 2'b10 || pid == PID_ERR;
  endfunction

  // Builders
  static function usb_packet token(usb_pid_e pid, bit [6:0] address, bit [3:0] endpoint);
    usb_packet p = new(pid);
    bit [10:0] field = {endpoint, address};
    bit [4:0] crc = usb_crc5(32'(field), 11);
    p.bytes.push_back(field[7:0]);
    p.bytes.push_back({crc, field[10:8]});
    return p;
  endfunction

  static function usb_packet sof(bit [10:0] frame);
    usb_packet p = new(PID_SOF);
    bit [4:0] crc = usb_crc5(32'(frame), 11);
    p.bytes.push_back(frame[7:0]);
    p.bytes.push_back({crc, frame[10:8]});
    return p;
  endfunction

  static function usb_packet split(bit complete, bit [6:0] hub, bit [6:0] port, bit speed_or_start,
                                   bit end_or_u, bit [1:0] endpoint_type);
    usb_packet p = new(PID_SPLIT);
    bit [18:0] field = {endpoint_type, end_or_u, speed_or_start, port, complete, hub};
    bit [4:0] crc = usb_crc5(32'(field), 19);
    p.bytes.push_back(field[7:0]);
    p.bytes.push_back(field[15:8]);
    p.bytes.push_back({crc, field[18:16]});
    return p;
  endfunction

  static function usb_packet data(usb_pid_e pid, byte unsigned payload[$]);
    usb_packet p = new(pid);
    bit [15:0] crc = usb_crc16(payload);
    p.bytes = payload;
    p.bytes.push_back(crc[7:0]);
    p.bytes.push_back(crc[15:8]);
    return p;
  endfunction

  static function usb_packet handshake(usb_pid_e pid);
    usb_packet p = new(pid);
    return p;
  endfunction

  // Field access
  function bit [10:0] token_field();
    return {bytes[1][2:0], bytes[0]};
  endfunction

  function bit [6:0] address();
    return bytes[0][6:0];
  endfunction

  function bit [3:0] endpoint();
    return {bytes[1][2:0], bytes[0][7]};
  endfunction

  function bit [18:0] split_field();
    return {bytes[2][2:0], bytes[1], bytes[0]};
  endfunction

  function bit crc_ok();
    bit good = 0;
    byte unsigned payload[$];
    bit [15:0] crc;
    if (pid == PID_SPLIT)
      good = bytes.size() == 3 && usb_crc5(32'(split_field()), 19) == bytes[2][7:3];
    else if (is_token())
      good = bytes.size() == 2 && usb_crc5(32'(token_field()), 11) == bytes[1][7:3];
    else if (is_data()) begin
      if (bytes.size() >= 2) begin
        for (int i = 0; i + 2 < bytes.size(); i++)
          payload.push_back(bytes[i]);
        crc = usb_crc16(payload);
        good = crc[7:0] == bytes[bytes.size() - 2] && crc[15:8] == bytes[bytes.size() - 1];
      end
    end
    else
      good = bytes.size() == 0;
    return good;
  endfunction

  function void payload(ref byte unsigned out[$]);
    out = {};
    for (int i = 0; i + 2 < bytes.size(); i++)
      out.push_back(bytes[i]);
  endfunction

  function int payload_size();
    return bytes.size() >= 2 ? bytes.size() - 2 : 0;
  endfunction

  function string image();
    string s;
    case (pid)
      PID_OUT:   s = "OUT";
      PID_IN:    s = "IN";
      PID_SOF:   s = "SOF";
      PID_SETUP: s = "SETUP";
      PID_DATA0: s = "DATA0";
      PID_DATA1: s = "DATA1";
      PID_DATA2: s = "DATA2";
      PID_MDATA: s = "MDATA";
      PID_ACK:   s = "ACK";
      PID_NAK:   s = "NAK";
      PID_STALL: s = "STALL";
      PID_NYET:  s = "NYET";
      PID_ERR:   s = "ERR";
      PID_SPLIT: s = "SPLIT";
      PID_PING:  s = "PING";
      default:   s = $sformatf("PID %h", pid);
    endcase
    if (pid == PID_SPLIT)
      s = {s, $sformatf(" %s hub %0d port %0d", split_field()[7] ? "CSPLIT" : "SSPLIT",
                        split_field()[6:0], split_field()[14:8])};
    else if (pid == PID_SOF)
      s = {s, $sformatf(" frame %0d", token_field())};
    else if (is_token())
      s = {s, $sformatf(" addr %0d ep %0d", address(), endpoint())};
    else if (is_data())
      s = {s, $sformatf(" %0d bytes", payload_size())};
    if (!crc_ok()) begin
      s = {s, " bytes"};
      foreach (bytes[i])
        s = {s, $sformatf(" %02h", bytes[i])};
    end
    return s;
  endfunction
endclass
