// Requestor-side stage of one buffer memory port
//
// A pair of registers (head and skid) holds up to two accepted requests, so req_ready comes
// from a flop and the port still takes one request a cycle. The head is offered to the bank
// arbiters with its bank already decoded. When a read is accepted we note which entries of the
// two other ports are older writes to the same word, and the read is held back until those have
// left, so the arbiters see a ready-made flag instead of comparing addresses themselves.
module bufmem_port (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  uhc_pkg::mem_req_t      req,
  output logic                   rsp_valid,
  output uhc_pkg::mem_rsp_t      rsp,

  output logic                   head_valid,
  output uhc_pkg::mem_req_t      head,
  output logic [7:0]             head_bank,
  output logic                   head_blocked,
  output logic                   skid_valid,
  output logic                   skid_write,
  output logic [10:0]            skid_addr,
  input  logic                   pop,

  input  logic [1:0]             other_pop,
  input  logic [1:0]             other_head_valid,
  input  logic [1:0]             other_head_write,
  input  logic [1:0][10:0]       other_head_addr,
  input  logic [1:0]             other_skid_valid,
  input  logic [1:0]             other_skid_write,
  input  logic [1:0][10:0]       other_skid_addr,

  input  logic                   rsp_load,
  input  uhc_pkg::mem_rsp_t      rsp_next,

  input  logic                   scan_en
);

  uhc_pkg::mem_req_t skid;
  logic [7:0]        skid_bank;
  logic [7:0]        req_bank;

  // Older writes of the other ports to the same word: bit 0 is that port's head, bit 1 its skid
  logic [1:0][1:0]   head_match;
  logic [1:0][1:0]   skid_match;
  logic [1:0][1:0]   req_match;
  logic [1:0][1:0]   head_match_left;
  logic [1:0][1:0]   skid_match_left;
  logic              accept;
  logic              alive;
  logic              response_load;
  logic              response_clk;

  // No request is taken while the port is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else        alive <= 1'b1;
  end

  assign req_ready = alive && !skid_valid;
  assign accept    = req_valid && req_ready;

  assign skid_write = skid.write;
  assign skid_addr  = skid.addr;

  always_comb begin
    for (int b = 0; b < 8; b++) req_bank[b] = req.addr[2:0] == 3'(b);
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic on_head;
      logic on_skid;
      on_head = other_head_valid[k] && other_head_write[k] && other_head_addr[k] == req.addr;
      on_skid = other_skid_valid[k] && other_skid_write[k] && other_skid_addr[k] == req.addr;
      req_match[k]       = other_pop[k] ? {1'b0, on_skid} : {on_skid, on_head};
      head_match_left[k] = other_pop[k] ? {1'b0, head_match[k][1]} : head_match[k];
      skid_match_left[k] = other_pop[k] ? {1'b0, skid_match[k][1]} : skid_match[k];
    end
  end

  assign head_blocked = !head.write && (|head_match);

  // Head and skid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_match <= '0;
      skid_match <= '0;
    end else begin
      if (skid_valid) begin
        if (pop) begin
          head_valid <= 1'b1;
          skid_valid <= 1'b0;
          head_match <= skid_match_left;
        end else begin
          head_match <= head_match_left;
          skid_match <= skid_match_left;
        end
      end else if (accept) begin
        if (head_valid && !pop) begin
          skid_valid <= 1'b1;
          skid_match <= req.write ? '0 : req_match;
          head_match <= head_match_left;
        end else begin
          head_valid <= 1'b1;
          head_match <= req.write ? '0 : req_match;
        end
      end else begin
        if (pop) head_valid <= 1'b0;
        head_match <= head_match_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        head      <= skid;
        head_bank <= skid_bank;
      end
    end else if (accept) begin
      if (head_valid && !pop) begin
        skid      <= req;
        skid_bank <= req_bank;
      end else begin
        head      <= req;
        head_bank <= req_bank;
      end
    end
  end

  // Response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rsp_valid <= 1'b0;
    else        rsp_valid <= rsp_load;
  end

  // Response clock
  assign response_load = rsp_load;

  clock_gate u_response_clock_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp <= rsp_next;
  end

endmodule
