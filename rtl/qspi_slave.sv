// QSPI register port slave, with SCK sampled in clk_reg.
module qspi_slave (
  input  logic        clk,             // clk_reg
  input  logic        rst,

  // PADS
  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic        io_enable,

  // REGISTER BUS
  output logic [15:0] address,
  output logic        write_valid,     // write of write_data at address
  output logic [31:0] write_data,
  output logic        read_start,      // read of address begins
  input  logic        read_data_valid,
  input  logic [31:0] read_data,
  output logic        read_commit      // host has taken the last nibble
);

  localparam logic [7:0] WRITE_COMMAND = 8'h02;
  localparam logic [7:0] READ_COMMAND  = 8'h0B;

  // Edge counts within a transaction, one per rising edge of SCK.
  localparam int LAST_COMMAND    = 2;
  localparam int LAST_ADDRESS    = 6;
  localparam int LAST_WRITE_DATA = 14;
  localparam int LAST_TURNAROUND = 10;
  localparam int LAST_READ_DATA  = 18;

  // SAMPLING
  // SCK, CS# and the data lines go through the same two-flop synchronizer,
  // so a nibble is taken in the clk_reg cycle that first sees SCK high. The
  // host changes the lines on the falling edge, 40 ns away at 12.5 MHz.
  logic       sck_seen, sck_before, cs_n_seen;
  logic [3:0] io_seen;
  logic       rising;

  cdc_sync #(.WIDTH(6)) pad_sync (.clk(clk), .d({sck, cs_n, io_in}), .q({sck_seen, cs_n_seen, io_seen}));

  always_ff @(posedge clk)
    sck_before <= sck_seen;

  assign rising = sck_seen && !sck_before;

  // TRANSACTION
  // After a reset the port waits for CS# high, so a transaction already
  // under way is ignored. A command other than read or write, and every edge
  // after the last nibble, is ignored until CS# rises.
  typedef enum logic [1:0] {WAIT_IDLE, ACTIVE, DONE} state_t;

  state_t      state;
  logic [4:0]  edges;
  logic [27:0] shift;
  logic        reading;
  logic [31:0] read_word, out_shift;
  logic [31:0] nibbles;

  assign nibbles = {shift, io_seen};

  always_ff @(posedge clk) begin
    write_valid <= 1'b0;
    read_start  <= 1'b0;
    read_commit <= 1'b0;

    if (rst) begin
      state     <= WAIT_IDLE;
      edges     <= '0;
      io_enable <= 1'b0;
    end else if (cs_n_seen) begin
      state     <= ACTIVE;
      edges     <= '0;
      io_enable <= 1'b0;
    end else if (state == ACTIVE && rising) begin
      edges <= edges + 5'd1;
      shift <= nibbles[27:0];

      case (32'(edges) + 1)
        LAST_COMMAND: begin
          reading <= nibbles[7:0] == READ_COMMAND;
          if (nibbles[7:0] != READ_COMMAND && nibbles[7:0] != WRITE_COMMAND)
            state <= DONE;
        end
        LAST_ADDRESS: begin
          address    <= nibbles[15:0];
          read_start <= reading;
        end
        LAST_TURNAROUND: begin
          if (reading) begin
            io_enable <= 1'b1;
            out_shift <= read_word;
          end
        end
        LAST_WRITE_DATA: begin
          if (!reading) begin
            write_data  <= nibbles;
            write_valid <= 1'b1;
            state       <= DONE;
          end
        end
        LAST_READ_DATA: begin
          read_commit <= 1'b1;
          io_enable   <= 1'b0;
          state       <= DONE;
        end
        default: ;
      endcase

      if (reading && 32'(edges) + 1 > LAST_TURNAROUND)
        out_shift <= {out_shift[27:0], 4'h0};
    end
  end

  always_ff @(posedge clk)
    if (read_data_valid)
      read_word <= read_data;

  assign io_out = out_shift[31:28];

endmodule
