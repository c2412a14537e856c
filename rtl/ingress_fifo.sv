// Small first-word-fall-through FIFO in LUT RAM with a clear input.
module ingress_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,

  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,

  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] wr_pointer, rd_pointer;
  logic                  write, read;

  assign wr_ready = count != (DEPTH_LOG2 + 1)'(DEPTH);
  assign rd_valid = count != '0;
  assign write    = wr_valid && wr_ready;
  assign read     = rd_valid && rd_ready;
  assign rd_data  = memory[rd_pointer];

  always_ff @(posedge clk) begin
    if (write)
      memory[wr_pointer] <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_pointer <= '0;
      rd_pointer <= '0;
      count      <= '0;
    end else begin
      wr_pointer <= wr_pointer + DEPTH_LOG2'(write);
      rd_pointer <= rd_pointer + DEPTH_LOG2'(read);
      count      <= count + (DEPTH_LOG2 + 1)'(write) - (DEPTH_LOG2 + 1)'(read);
    end
  end

endmodule
