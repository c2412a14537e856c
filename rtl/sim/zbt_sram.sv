// Behavioural model of a 2M x 36 pipelined ZBT SRAM, parity bits stored as data.
module zbt_sram #(
  parameter real T_CO        = 4.2,    // clock to data valid, ns, assumed
  parameter real T_DOH       = 1.5,    // data hold after the next clock, ns, assumed
  parameter real T_CLZ       = 1.5,    // clock to output driven, ns, assumed
  parameter real T_CHZ       = 3.0,    // clock to output released, ns, assumed
  parameter real T_HOLD      = 0.5,    // input hold time, ns, assumed
  parameter bit  RANDOM_INIT = 1'b0,
  parameter int  SEED        = 1
) (
  input  wire        clk,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        adv,              // ADV/LD#, low loads a new address
  input  wire [20:0] addr,
  inout  wire [35:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  // The board ties OE# and the byte writes low and selects the linear burst
  // order, so every write stores all 36 bits and a burst wraps within four.
  // Inputs are seen through a delay equal to the hold time, so a value that
  // changes at a clock edge is taken on the next edge, as on the board.
  logic [35:0] memory [2 ** 21];

  wire        ce_n_in, we_n_in, adv_in;
  wire [20:0] addr_in;
  wire [35:0] dq_in;

  assign #(T_HOLD) {ce_n_in, we_n_in, adv_in, addr_in} = {ce_n, we_n, adv, addr};
  assign #(T_HOLD) dq_in = dq;

  initial
    if (RANDOM_INIT) begin
      int unsigned state;
      state = SEED;
      for (int i = 0; i < 2 ** 21; i++)
        memory[i] = {4'($urandom(state)), $urandom(state)};
    end

  // BACKDOOR
  function automatic logic [35:0] peek(input logic [20:0] address);
    return memory[address];
  endfunction

  function automatic void poke(input logic [20:0] address, input logic [35:0] value);
    memory[address] = value;
  endfunction

  // PIPELINE
  // A command taken at edge n has its data on the bus at edge n + 2. Read
  // data is driven from T_CO after edge n + 1 until T_DOH after edge n + 2,
  // and write data is latched at edge n + 2. The last two commands are kept.
  typedef enum logic [1:0] {IDLE, READ, WRITE} operation_t;

  operation_t  operation [2];
  logic [20:0] address [2];
  logic [20:0] base;
  logic [1:0]  burst;

  always @(posedge clk) begin
    operation[1] <= operation[0];
    address[1]   <= address[0];
    if (!adv_in) begin
      if (ce_n_in)
        operation[0] <= IDLE;
      else if (we_n_in)
        operation[0] <= READ;
      else
        operation[0] <= WRITE;
      address[0]   <= addr_in;
      base         <= addr_in;
      burst        <= 2'd0;
    end else begin
      address[0] <= {base[20:2], base[1:0] + burst + 2'd1};
      burst      <= burst + 2'd1;
    end
  end

  // DATA
  // A read of the word written by the command just before it returns the
  // data being written, as the device does. The output turns on at the
  // earliest (T_CLZ) and off at the latest (T_CHZ), so the board checks of
  // the DQ hand-over see the device at its worst. They read driving.
  logic [35:0] out_data;
  logic        driving;
  logic [35:0] read_value;

  initial driving = 1'b0;

  assign dq         = driving ? out_data : 'z;
  assign read_value = (operation[1] == WRITE && address[1] == address[0]) ? dq_in : memory[address[0]];

  always @(posedge clk) begin
    if (operation[1] == WRITE)
      memory[address[1]] <= dq_in;

    if (operation[0] == READ) begin
      out_data <= #(T_DOH) 'x;
      driving  <= #(T_CLZ) 1'b1;
      out_data <= #(T_CO) read_value;
    end else if (driving) begin
      out_data <= #(T_DOH) 'x;
      driving  <= #(T_CHZ) 1'b0;
    end
  end

endmodule
