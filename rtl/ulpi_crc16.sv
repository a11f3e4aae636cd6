// USB CRC16 update by one byte, in bus bit order
module ulpi_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  // The register is kept bit-reversed, so the bus sends ~crc_out[7:0] and then ~crc_out[15:8]
  // after the last byte, and a good packet leaves 16'hb001 over data and CRC.
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++) begin
      if (data[i] ^ crc_out[0]) crc_out = (crc_out >> 1) ^ 16'ha001;
      else                      crc_out = crc_out >> 1;
    end
  end

endmodule
