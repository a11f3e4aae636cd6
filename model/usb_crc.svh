// USB CRC5 and CRC16, computed in reflected form as the bits go on the wire

function automatic bit [4:0] usb_crc5(input bit [31:0] field, input int bits);
  bit [4:0] crc = 5'h1f;
  for (int i = 0; i < bits; i++) begin
    if (crc[0] ^ field[i])
      crc = (crc >> 1) ^ 5'h14;
    else
      crc = crc >> 1;
  end
  return ~crc;
endfunction

function automatic bit [15:0] usb_crc16(input byte unsigned data[$]);
  bit [15:0] crc = 16'hffff;
  foreach (data[i]) begin
    crc ^= 16'(data[i]);
    for (int b = 0; b < 8; b++) begin
      if (crc[0])
        crc = (crc >> 1) ^ 16'ha001;
      else
        crc = crc >> 1;
    end
  end
  return ~crc;
endfunction
