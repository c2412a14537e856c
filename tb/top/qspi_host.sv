// Register port master: mode 0, all phases on four lines.
module qspi_host (
  output logic       qspi_sck,
  output logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io
);

  localparam real HALF = 40.0;        // 12.5 MHz SCK
  localparam real GAP  = 120.0;       // chip select high between transactions

  logic [3:0] drive;
  logic       drive_enable;
  realtime    address_end = 0.0;      // rising SCK edge that carried the last address nibble
  realtime    data_end = 0.0;         // rising SCK edge that carried the last data nibble of a write

  assign qspi_io = drive_enable ? drive : 4'bzzzz;

  initial begin
    qspi_sck     = 1'b0;
    qspi_cs_n    = 1'b1;
    drive        = 4'h0;
    drive_enable = 1'b0;
  end

  // One nibble out: set up on the falling edge, taken by the device on the rising edge.
  task automatic put_nibble(logic [3:0] nibble);
    drive = nibble;
    #(HALF);
    qspi_sck = 1'b1;
    #(HALF);
    qspi_sck = 1'b0;
  endtask

  task automatic start(logic [7:0] command, logic [15:0] address);
    qspi_cs_n    = 1'b0;
    drive_enable = 1'b1;
    for (int n = 1; n >= 0; n--)
      put_nibble(command[4 * n +: 4]);
    for (int n = 3; n >= 0; n--) begin
      if (n == 0) address_end = $realtime + HALF;
      put_nibble(address[4 * n +: 4]);
    end
  endtask

  task automatic finish();
    drive_enable = 1'b0;
    #(HALF);
    qspi_cs_n = 1'b1;
    #(GAP);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] value);
    start(8'h02, address);
    for (int n = 7; n >= 0; n--) begin
      if (n == 0) data_end = $realtime + HALF;
      put_nibble(value[4 * n +: 4]);
    end
    finish();
  endtask

  // The device drives the first data nibble after the last turnaround edge and
  // each later one after the edge at which the host took the one before.
  task automatic read(logic [15:0] address, output logic [31:0] value);
    start(8'h0B, address);
    drive_enable = 1'b0;
    for (int n = 0; n < 4; n++) begin
      #(HALF);
      qspi_sck = 1'b1;
      #(HALF);
      qspi_sck = 1'b0;
    end
    for (int n = 7; n >= 0; n--) begin
      #(HALF);
      qspi_sck = 1'b1;
      value[4 * n +: 4] = qspi_io;
      #(HALF);
      qspi_sck = 1'b0;
    end
    finish();
  endtask

endmodule
