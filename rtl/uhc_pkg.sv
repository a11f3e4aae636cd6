// Shared types of the Andong-UHC core
package uhc_pkg;

  // Microframe
  localparam int unsigned UFRAME_CYCLES = 17125;

  // Buffer memory request (one 64-bit word)
  typedef struct packed {
    logic        write;
    logic [10:0] addr;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic [3:0]  tag;
  } mem_req_t;

  typedef struct packed {
    logic [63:0] rdata;
    logic [3:0]  tag;
  } mem_rsp_t;

  // Memory BIST broadcast to every SRAM wrapper.
  // Data and expected words are the 2-bit pattern repeated over the word.
  typedef struct packed {
    logic       clk_off;
    logic       enable;
    logic       port_b;
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;
    logic [1:0] wpattern;
    logic [1:0] xpattern;
    logic       check;
    logic       clear;
  } mbist_bus_t;

  // Token PID of a transaction
  typedef enum logic [1:0] {
    TOKEN_OUT   = 2'd0,
    TOKEN_IN    = 2'd1,
    TOKEN_SETUP = 2'd2,
    TOKEN_PING  = 2'd3
  } token_t;

  // Data PID
  typedef enum logic [1:0] {
    DATA_0 = 2'd0,
    DATA_1 = 2'd1,
    DATA_2 = 2'd2,
    DATA_M = 2'd3
  } data_pid_t;

  // One bus transaction, from the issue unit to the packet DMA
  typedef struct packed {
    logic [7:0]  context_id;
    logic [5:0]  slot;
    logic        periodic;
    token_t      token;
    logic [6:0]  dev_addr;
    logic [3:0]  endpt;
    data_pid_t   data_pid;
    logic [10:0] max_packet;
    logic [10:0] length;
    logic [13:0] buf_addr;
    logic [1:0]  next_page;
    logic        split;
    logic        complete_split;
    logic [6:0]  hub_addr;
    logic [6:0]  hub_port;
    logic        low_speed;
    logic [1:0]  split_type;
    logic [1:0]  split_position;
  } txn_t;

  // Outcome of a transaction
  typedef enum logic [3:0] {
    RESULT_ACK     = 4'd0,
    RESULT_NAK     = 4'd1,
    RESULT_STALL   = 4'd2,
    RESULT_NYET    = 4'd3,
    RESULT_ERROR   = 4'd4,
    RESULT_BABBLE  = 4'd5,
    RESULT_BUFFER  = 4'd6,
    RESULT_ISO     = 4'd7,
    RESULT_DATA    = 4'd8,
    RESULT_ERR     = 4'd9
  } outcome_t;

  typedef struct packed {
    logic [7:0]  context_id;
    logic [5:0]  slot;
    logic        periodic;
    outcome_t    outcome;
    data_pid_t   data_pid;
    logic [10:0] bytes;
  } result_t;

endpackage
