// USB CRC5 of a token field, as the five bits that follow it on the bus
module ulpi_crc5 #(
  parameter int unsigned WIDTH = 11
) (
  input  logic [WIDTH-1:0] data,
  output logic [4:0]       field
);

  logic [4:0] crc;

  // Bit 0 goes first on the bus, and the inverted remainder follows MSB first
  always_comb begin
    crc = 5'h1f;
    for (int i = 0; i < WIDTH; i++) begin
      if (data[i] ^ crc[4]) crc = {crc[3:0], 1'b0} ^ 5'h05;
      else                  crc = {crc[3:0], 1'b0};
    end
    for (int i = 0; i < 5; i++) begin
      field[i] = !crc[4-i];
    end
  end

endmodule
