// A FIFO RAM read through port A, which runs on the write clock.
module link_fifo_read_doa (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic [17:0] write_data,
  input  logic [8:0]  write_address,
  input  logic        write,
  output logic [17:0] read_data
);

  logic [17:0] out, out_tx;

  for (genvar b = 0; b < 1; b++) begin : g_ram
    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A   ("OUTREG")
    ) ram (
      .CLKA(clk_core), .CEA(1'b1), .WEA(write), .OCEA(1'b1), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(write_address[0]), .ADA5(write_address[1]), .ADA6(write_address[2]), .ADA7(write_address[3]),
      .ADA8(write_address[4]), .ADA9(write_address[5]), .ADA10(write_address[6]), .ADA11(write_address[7]),
      .ADA12(write_address[8]), .ADA13(1'b0),
      .DIA0(write_data[0]), .DIA1(write_data[1]), .DIA2(write_data[2]), .DIA3(write_data[3]),
      .DIA4(write_data[4]), .DIA5(write_data[5]), .DIA6(write_data[6]), .DIA7(write_data[7]),
      .DIA8(write_data[8]), .DIA9(write_data[9]), .DIA10(write_data[10]), .DIA11(write_data[11]),
      .DIA12(write_data[12]), .DIA13(write_data[13]), .DIA14(write_data[14]), .DIA15(write_data[15]),
      .DIA16(write_data[16]), .DIA17(write_data[17]),
      .DOA0(out[0]), .DOA1(out[1]), .DOA2(out[2]), .DOA3(out[3]), .DOA4(out[4]), .DOA5(out[5]),
      .DOA6(out[6]), .DOA7(out[7]), .DOA8(out[8]), .DOA9(out[9]), .DOA10(out[10]), .DOA11(out[11]),
      .DOA12(out[12]), .DOA13(out[13]), .DOA14(out[14]), .DOA15(out[15]), .DOA16(out[16]), .DOA17(out[17]),
      .CLKB(clk_tx), .CEB(1'b0), .WEB(1'b0), .OCEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0)
    );
  end

  always_ff @(posedge clk_tx) begin
    out_tx    <= out;
    read_data <= out_tx;
  end

endmodule
