// Host access sequencer on core_clk
//
// Bus requests are taken from the request FIFO one at a time and in order. A write to the low
// half of a dword is held in the staging register, and the high half of the same dword commits
// both halves in one write. Any write to another dword first commits the held half on its own,
// while a read of the held dword leaves it held and returns the staged bits in place of the
// stored ones, as far as they would read back once written. A low-half read keeps a copy of its
// dword, which answers a high-half read of the same dword that comes next. Every memory write is
// accepted by the buffer memory before the next request starts, which orders the doorbell behind
// earlier writes.
module hbu_access (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_empty,
  input  logic [32:0]       req_data,
  output logic              req_pop,
  output logic              rsp_push,
  output logic [15:0]       rsp_data,

  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output uhc_pkg::mem_req_t mem_req,
  input  logic              mem_rsp_valid,
  input  logic [63:0]       mem_rsp_rdata,

  output logic              fl_req_valid,
  input  logic              fl_req_ready,
  output logic              fl_req_write,
  output logic [7:0]        fl_req_addr,
  output logic [31:0]       fl_req_wdata,
  output logic [3:0]        fl_req_wstrb,
  input  logic              fl_rsp_valid,
  input  logic [31:0]       fl_rsp_rdata,

  output logic              reg_write,
  output logic              reg_read,
  output logic [5:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  output logic [3:0]        reg_wstrb,
  input  logic [31:0]       reg_rdata,
  input  logic [15:0]       reg_stored,

  input  logic              scan_en
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECIDE,
    ACCESS_WRITE,
    ACCESS_READ,
    ACCESS_RESPOND
  } access_state_t;

  typedef enum logic [1:0] {
    SPACE_NONE,
    SPACE_MEMORY,
    SPACE_FRAME_LIST,
    SPACE_REGISTER
  } space_t;

  access_state_t state;

  // Current request
  logic          cur_write;
  logic [1:0]    cur_strobe;
  logic [12:0]   cur_dword;
  logic          cur_high;
  logic [15:0]   cur_data;

  // Staged low half
  logic          held_valid;
  logic [12:0]   held_dword;
  logic [1:0]    held_strobe;
  logic [15:0]   held_data;

  // Copy of the dword of the last low-half read
  logic          copy_valid;
  logic [12:0]   copy_dword;
  logic [15:0]   copy_high;

  // Operation in progress
  space_t        op_space;
  logic          op_again;
  logic          reg_pending;
  logic [15:0]   merge_bits;
  logic [15:0]   merge_select;

  logic          same;
  logic          same_held;
  logic          same_copy;
  logic          flush;
  logic [12:0]   commit_dword;
  logic [31:0]   commit_data;
  logic [3:0]    commit_strobe;
  space_t        space;
  logic          write_done;
  logic          read_done;
  logic [31:0]   read_value;
  logic [15:0]   held_data_next;
  logic [1:0]    held_strobe_next;

  logic          request_load;
  logic          request_clk;
  logic          held_load;
  logic          held_clk;
  logic          operation_load;
  logic          operation_clk;
  logic          copy_load;
  logic          copy_clk;
  logic          response_load;
  logic          response_clk;

  // Address space from dword address bits 12:6
  function automatic space_t decode(input logic [12:6] dword);
    if (!dword[12])                             return SPACE_MEMORY;
    else if (dword[11:8] == 4'b0000)            return SPACE_FRAME_LIST;
    else if (dword[11] && dword[10:6] == 5'b0)  return SPACE_REGISTER;
    else                                        return SPACE_NONE;
  endfunction

  // Decision on the current request
  assign same  = held_valid && same_held;
  assign flush = held_valid && cur_write && !same;

  always_comb begin
    if (flush) begin
      commit_dword  = held_dword;
      commit_data   = {16'h0000, held_data};
      commit_strobe = {2'b00, held_strobe};
    end else if (same) begin
      commit_dword  = cur_dword;
      commit_data   = {cur_data, held_data};
      commit_strobe = {cur_strobe, held_strobe};
    end else begin
      commit_dword  = cur_dword;
      commit_data   = {cur_data, 16'h0000};
      commit_strobe = {cur_strobe, 2'b00};
    end
  end

  assign space = decode(commit_dword[12:6]);

  assign write_done = (!mem_req_valid || mem_req_ready) && (!fl_req_valid || fl_req_ready);

  always_comb begin
    read_done  = 1'b0;
    read_value = 32'h0000_0000;
    case (op_space)
      SPACE_MEMORY: begin
        read_done  = mem_rsp_valid;
        read_value = cur_dword[0] ? mem_rsp_rdata[63:32] : mem_rsp_rdata[31:0];
      end
      SPACE_FRAME_LIST: begin
        read_done  = fl_rsp_valid;
        read_value = fl_rsp_rdata;
      end
      SPACE_REGISTER: begin
        read_done  = reg_pending;
        read_value = reg_rdata;
      end
      default: begin
        read_done  = 1'b1;
      end
    endcase
  end

  assign merge_select = op_space == SPACE_REGISTER ? merge_bits & reg_stored : merge_bits;

  assign req_pop = state == ACCESS_IDLE && !req_empty;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ACCESS_IDLE;
      held_valid    <= 1'b0;
      copy_valid    <= 1'b0;
      mem_req_valid <= 1'b0;
      fl_req_valid  <= 1'b0;
      reg_write     <= 1'b0;
      reg_read      <= 1'b0;
      reg_pending   <= 1'b0;
      rsp_push      <= 1'b0;
      op_space      <= SPACE_NONE;
      op_again      <= 1'b0;
    end else begin
      reg_write   <= 1'b0;
      reg_read    <= 1'b0;
      reg_pending <= reg_read;
      rsp_push    <= 1'b0;
      if (mem_req_ready) mem_req_valid <= 1'b0;
      if (fl_req_ready)  fl_req_valid  <= 1'b0;

      case (state)
        ACCESS_IDLE: begin
          if (!req_empty) state <= ACCESS_DECIDE;
        end

        ACCESS_DECIDE: begin
          copy_valid <= 1'b0;
          op_space   <= space;
          op_again   <= flush;
          if (!flush && cur_write && !cur_high) begin
            held_valid <= 1'b1;
            state      <= ACCESS_IDLE;
          end else if (!flush && !cur_write && cur_high && copy_valid && same_copy) begin
            rsp_push <= 1'b1;
            state    <= ACCESS_IDLE;
          end else if (flush || cur_write) begin
            held_valid    <= 1'b0;
            mem_req_valid <= space == SPACE_MEMORY;
            fl_req_valid  <= space == SPACE_FRAME_LIST;
            reg_write     <= space == SPACE_REGISTER;
            state         <= ACCESS_WRITE;
          end else begin
            mem_req_valid <= space == SPACE_MEMORY;
            fl_req_valid  <= space == SPACE_FRAME_LIST;
            reg_read      <= space == SPACE_REGISTER;
            state         <= ACCESS_READ;
          end
        end

        ACCESS_WRITE: begin
          if (write_done) state <= op_again ? ACCESS_DECIDE : ACCESS_IDLE;
        end

        ACCESS_READ: begin
          if (read_done) begin
            copy_valid <= !cur_high;
            state      <= ACCESS_RESPOND;
          end
        end

        default: begin
          rsp_push <= 1'b1;
          state    <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Request clock
  assign request_load = req_pop;

  clock_gate u_request_clock_gate (
    .clk     (clk),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  // Address matches are taken at the pop, since the staging and copy registers only change in
  // the decision that ends a request
  always_ff @(posedge request_clk) begin
    {cur_write, cur_strobe, cur_dword, cur_high, cur_data} <= req_data;
    same_held <= req_data[29:17] == held_dword;
    same_copy <= req_data[29:17] == copy_dword;
  end

  // Staging clock, bytes without a strobe keep their staged value
  assign held_load = state == ACCESS_DECIDE && !flush && cur_write && !cur_high;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (cur_strobe[i])    held_data_next[8*i +: 8] = cur_data[8*i +: 8];
      else if (held_valid)  held_data_next[8*i +: 8] = held_data[8*i +: 8];
      else                  held_data_next[8*i +: 8] = 8'h00;
    end
  end

  assign held_strobe_next = cur_strobe | (held_valid ? held_strobe : 2'b00);

  clock_gate u_held_clock_gate (
    .clk     (clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_dword  <= cur_dword;
    held_data   <= held_data_next;
    held_strobe <= held_strobe_next;
  end

  // Operation clock
  assign operation_load = state == ACCESS_DECIDE;

  clock_gate u_operation_clock_gate (
    .clk     (clk),
    .enable  (operation_load),
    .scan_en (scan_en),
    .gclk    (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    // Staged bits that a low-half read returns, taken here to keep the merge off the read path.
    // Reserved addresses read 0 and registers pass only their stored bits.
    merge_bits <= same && !cur_high && decode(cur_dword[12:6]) != SPACE_NONE ?
                  {{8{held_strobe[1]}}, {8{held_strobe[0]}}} : 16'h0000;

    mem_req.write <= flush || cur_write;
    mem_req.addr  <= commit_dword[11:1];
    mem_req.wdata <= {commit_data, commit_data};
    mem_req.wstrb <= commit_dword[0] ? {commit_strobe, 4'h0} : {4'h0, commit_strobe};
    mem_req.tag   <= 4'h0;

    fl_req_write <= flush || cur_write;
    fl_req_addr  <= commit_dword[7:0];
    fl_req_wdata <= commit_data;
    fl_req_wstrb <= commit_strobe;

    reg_addr  <= commit_dword[5:0];
    reg_wdata <= commit_data;
    reg_wstrb <= commit_strobe;
  end

  // Copy clock
  assign copy_load = state == ACCESS_READ && read_done;

  clock_gate u_copy_clock_gate (
    .clk     (clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_dword <= cur_dword;
    copy_high  <= read_value[31:16];
  end

  // Response clock
  assign response_load = (state == ACCESS_DECIDE && !flush && !cur_write && cur_high) ||
                         (state == ACCESS_READ && read_done);

  clock_gate u_response_clock_gate (
    .clk     (clk),
    .enable  (response_load),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == ACCESS_DECIDE) rsp_data <= copy_high;
    else if (cur_high)          rsp_data <= read_value[31:16];
    else                        rsp_data <= held_data & merge_select | read_value[15:0] & ~merge_select;
  end

endmodule
