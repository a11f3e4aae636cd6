// Stuck cell inserted into a copy of the SRAM model, chosen by plusargs:
// +stuck_path=INSTANCE +stuck_address=N +stuck_bit=N +stuck_value=0|1
// +stuck_port=0|1 (port A or B of a two-port model, both if absent)
string stuck_path    = "";
int    stuck_address = 0;
int    stuck_bit     = 0;
int    stuck_value   = 0;
int    stuck_port    = 2;
bit    stuck_on      = 1'b0;

initial begin
  if ($value$plusargs("stuck_path=%s", stuck_path)) stuck_on = stuck_path == $sformatf("%m");
  void'($value$plusargs("stuck_address=%d", stuck_address));
  void'($value$plusargs("stuck_bit=%d", stuck_bit));
  void'($value$plusargs("stuck_value=%d", stuck_value));
  void'($value$plusargs("stuck_port=%d", stuck_port));
  if (stuck_on)
    $display("stuck cell in %m: word %0d bit %0d reads %0d", stuck_address, stuck_bit, stuck_value);
end

function automatic [P_DATA_WIDTH-1:0] stuck_read(input [P_DATA_WIDTH-1:0] word,
                                                 input [P_ADDR_WIDTH-1:0] address, input int port);
  stuck_read = word;
  if (stuck_on && 32'(address) == stuck_address && (stuck_port == 2 || stuck_port == port))
    stuck_read[stuck_bit] = stuck_value[0];
endfunction
