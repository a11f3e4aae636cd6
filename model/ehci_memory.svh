// Image of the buffer memory and the frame list as software wrote them, with the dwords to send

class ehci_memory;
  localparam int DWORDS = 4096;

  bit [31:0] words [DWORDS];
  bit [31:0] frame_list [256];
  bit [31:0] dirty [$];
  bit [31:0] dirty_frames [$];
  int next_free;
  int buffer_free;

  function new();
    foreach (words[i])
      words[i] = 0;
    foreach (frame_list[i])
      frame_list[i] = 32'h1;
    next_free = 32'h0040;
    buffer_free = 32'h2000;
  endfunction

  function void write(bit [31:0] address, bit [31:0] value);
    words[address[13:2]] = value;
    dirty.push_back(address & 32'h3ffc);
  endfunction

  function bit [31:0] read(bit [31:0] address);
    return words[address[13:2]];
  endfunction

  function void write_byte(bit [31:0] address, byte unsigned value);
    bit [31:0] word = words[address[13:2]];
    word[address[1:0] * 8 +: 8] = value;
    words[address[13:2]] = word;
  endfunction

  function byte unsigned read_byte(bit [31:0] address);
    bit [31:0] word = words[address[13:2]];
    return word[address[1:0] * 8 +: 8];
  endfunction

  function void write_frame(int entry, bit [31:0] value);
    frame_list[entry] = value;
    dirty_frames.push_back(entry);
  endfunction

  // Descriptor space grows up from 0x40, payload down from the top of the region given
  function bit [31:0] allocate(int bytes, int align = 32);
    bit [31:0] address = (next_free + align - 1) / align * align;
    next_free = address + bytes;
    if (next_free > buffer_free)
      $fatal(1, "descriptor space full");
    return address;
  endfunction

  function bit [31:0] allocate_buffer(int bytes, int align = 64);
    bit [31:0] address = (buffer_free + align - 1) / align * align;
    buffer_free = address + bytes;
    if (buffer_free > 32'h4000)
      $fatal(1, "buffer space full");
    return address;
  endfunction

  function void reset_allocation(int descriptors_from, int buffers_from);
    next_free = descriptors_from;
    buffer_free = buffers_from;
  endfunction

  function void fill(bit [31:0] address, int bytes, int seed);
    for (int i = 0; i < bytes; i++)
      write_byte(address + i, byte'(seed + i * 13 + (i >> 7)));
    for (int i = address & ~3; i < address + bytes; i += 4)
      dirty.push_back(i);
  endfunction

  function ehci_memory copy();
    ehci_memory c = new();
    c.words = words;
    c.frame_list = frame_list;
    return c;
  endfunction
endclass
