// Flow-state engine port to one SRAM bank: block commands and write data with byte parity.
module fse_bank
  import normalizer_pkg::*;
#(
  parameter int WORDS  = 8,               // words per flow block, 8 (state) or 16 (tail)
  parameter bit LOADED = 1'b0             // write data comes from load_data, not with the request
) (
  input  logic                   clk_core,
  input  logic                   rst_core,

  // REQUESTS
  input  logic                   request_valid,
  output logic                   request_ready,
  input  logic                   request_write,
  input  logic [FLOW_W-1:0]      request_flow,
  input  logic [32*WORDS-1:0]    request_data,       // word 0 in the top bits
  input  logic                   load_valid,         // while no write is in progress
  input  logic [32*WORDS-1:0]    load_data,

  output logic                   idle,               // every pair of the last write has gone

  // SRAM CONTROLLER
  output sram_cmd_t              cmd,
  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [71:0]            wdata,
  output logic                   wdata_valid,
  input  logic                   wdata_ready
);

  localparam int PAIRS  = WORDS / 2;
  localparam int SHIFT  = $clog2(WORDS);
  localparam int PAIR_W = $clog2(PAIRS);

  function automatic logic [35:0] with_parity(input logic [31:0] word);
    return {word, byte_parity(word)};
  endfunction

  // COMMAND AND WRITE DATA
  // A write holds its data until every pair has gone to the controller;
  // the next request waits for that.
  logic [32*WORDS-1:0] write_data;
  logic [PAIR_W-1:0]   write_pair;
  logic                writing;

  assign request_ready = !writing && (!cmd_valid || cmd_ready);
  assign idle          = !writing && !cmd_valid;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cmd_valid   <= 1'b0;
      writing     <= 1'b0;
      wdata_valid <= 1'b0;
      write_pair  <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;
      if (request_valid && request_ready) begin
        cmd_valid   <= 1'b1;
        cmd.write   <= request_write;
        cmd.addr    <= SRAM_ADDR_W'({request_flow, SHIFT'(0)});
        cmd.pairs   <= 4'(PAIRS);
        writing     <= request_write;
        wdata_valid <= request_write;
        write_pair  <= '0;
      end else if (wdata_valid && wdata_ready) begin
        write_pair <= write_pair + 1'b1;
        if (write_pair == PAIR_W'(PAIRS - 1)) begin
          wdata_valid <= 1'b0;
          writing     <= 1'b0;
        end
      end
    end
    if (LOADED ? load_valid : request_valid && request_ready)
      write_data <= LOADED ? load_data : request_data;
  end

  always_comb begin
    logic [63:0] pair;
    pair  = write_data[32*WORDS - 64*int'(write_pair) - 1 -: 64];
    wdata = {with_parity(pair[63:32]), with_parity(pair[31:0])};
  end

endmodule
