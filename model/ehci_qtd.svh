// Fields of a qTD token and the queue head words, EHCI 1.0 section 3.5 and 3.6

class ehci_token;
  bit toggle;
  int total;
  bit ioc;
  int page;
  int cerr;
  int pid;
  bit [7:0] status;

  localparam bit [7:0] ACTIVE = 8'h80;
  localparam bit [7:0] HALTED = 8'h40;
  localparam bit [7:0] BUFFER_ERROR = 8'h20;
  localparam bit [7:0] BABBLE = 8'h10;
  localparam bit [7:0] XACT_ERROR = 8'h08;
  localparam bit [7:0] MISSED = 8'h04;
  localparam bit [7:0] SPLIT_STATE = 8'h02;
  localparam bit [7:0] PING = 8'h01;

  static function ehci_token from_word(bit [31:0] word);
    ehci_token t = new();
    t.toggle = word[31];
    t.total = word[30:16];
    t.ioc = word[15];
    t.page = word[14:12];
    t.cerr = word[11:10];
    t.pid = word[9:8];
    t.status = word[7:0];
    return t;
  endfunction

  function bit [31:0] word();
    return {toggle, 15'(total), ioc, 3'(page), 2'(cerr), 2'(pid), status};
  endfunction

  function string image();
    return $sformatf("dt %0d bytes %0d ioc %0d page %0d cerr %0d pid %0d status %02h",
                     toggle, total, ioc, page, cerr, pid, status);
  endfunction
endclass
