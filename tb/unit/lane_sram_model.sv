// In-order SRAM controller model with random delays for the lane testbenches.
module sram_model
  import normalizer_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  sram_cmd_t   cmd,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [71:0] wdata,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  output logic [71:0] rdata,
  output logic        rdata_valid
);

  // Writes take their pairs from the data stream, reads return pairs in
  // command order.
  logic [35:0] memory [logic [SRAM_ADDR_W-1:0]];
  logic [71:0] read_queue[$];
  int          read_due[$];
  int          now = 0;
  bit          hold = 1'b0;          // a bench can stop taking commands
  sram_cmd_t   active;
  int          active_left = 0;
  logic [SRAM_ADDR_W-1:0] active_addr;

  function automatic logic [35:0] read_word(input logic [SRAM_ADDR_W-1:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return 36'd0;
  endfunction

  initial begin
    cmd_ready   = 1'b0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      active_left = 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        active      = cmd;
        active_addr = cmd.addr;
        active_left = int'(cmd.pairs);
      end else if (active_left != 0 && active.write && wdata_valid && wdata_ready) begin
        memory[active_addr]     = wdata[71:36];
        memory[active_addr + 1] = wdata[35:0];
        active_addr += 2;
        active_left--;
      end else if (active_left != 0 && !active.write) begin
        read_queue.push_back({read_word(active_addr), read_word(active_addr + 1)});
        read_due.push_back(now + $urandom_range(4, 30));
        active_addr += 2;
        active_left--;
      end
    end
    #1;
    now++;
    cmd_ready   = active_left == 0 && !hold && $urandom_range(0, 3) != 0;
    wdata_ready = active_left != 0 && active.write && $urandom_range(0, 2) != 0;
    rdata_valid = 1'b0;
    if (read_queue.size() != 0 && read_due[0] <= now) begin
      rdata = read_queue.pop_front();
      void'(read_due.pop_front());
      rdata_valid = 1'b1;
    end
  end

endmodule
