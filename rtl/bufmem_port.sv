// Requestor-side stage of one buffer memory port
//
// A pair of registers (head and skid) holds up to two accepted requests, so req_ready comes
// from a flop and the port still takes one request a cycle. The head is offered to the bank
// arbiters. Each entry also counts the entries of the two other ports that were accepted before
// it and have not yet left, which lets a read wait for an older write of another port to the
// same word. The response register sits here as well, at the requestor end of the return path.
module bufmem_port (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  output logic              req_ready,
  input  uhc_pkg::mem_req_t req,
  output logic              rsp_valid,
  output uhc_pkg::mem_rsp_t rsp,

  output logic              head_valid,
  output uhc_pkg::mem_req_t head,
  output logic [1:0][1:0]   head_older,
  output logic              skid_valid,
  output logic              skid_write,
  output logic [10:0]       skid_addr,
  input  logic              pop,
  input  logic [1:0]        other_pop,
  input  logic [1:0][1:0]   other_remaining,

  input  logic              rsp_load,
  input  uhc_pkg::mem_rsp_t rsp_next
);

  uhc_pkg::mem_req_t skid;
  logic [1:0][1:0]   skid_older;
  logic              accept;
  logic [1:0][1:0]   head_older_left;
  logic [1:0][1:0]   skid_older_left;

  assign req_ready = !skid_valid;
  assign accept    = req_valid && !skid_valid;

  assign skid_write = skid.write;
  assign skid_addr  = skid.addr;

  // Older entries of the other ports left after this cycle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_older_left[k] = head_older[k] - {1'b0, other_pop[k] && head_older[k] != 2'd0};
      skid_older_left[k] = skid_older[k] - {1'b0, other_pop[k] && skid_older[k] != 2'd0};
    end
  end

  // Head and skid registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (pop) begin
          head_valid <= 1'b1;
          skid_valid <= 1'b0;
        end
      end else if (accept) begin
        if (head_valid && !pop) begin
          skid_valid <= 1'b1;
        end else begin
          head_valid <= 1'b1;
        end
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        head       <= skid;
        head_older <= skid_older_left;
      end else begin
        head_older <= head_older_left;
        skid_older <= skid_older_left;
      end
    end else if (accept) begin
      if (head_valid && !pop) begin
        skid       <= req;
        skid_older <= other_remaining;
        head_older <= head_older_left;
      end else begin
        head       <= req;
        head_older <= other_remaining;
      end
    end else begin
      head_older <= head_older_left;
    end
  end

  // Response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rsp_valid <= 1'b0;
    else        rsp_valid <= rsp_load;
  end

  always_ff @(posedge clk) begin
    if (rsp_load) rsp <= rsp_next;
  end

endmodule
