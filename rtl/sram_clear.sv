// Start-up clear of the flow-state words in SRAM T.
module sram_clear #(
  parameter int WORDS_LOG2 = 20       // 8 state words for each of 131,072 flows
) (
  input  logic                  clk_sram,
  input  logic                  rst_sram,
  input  logic                  advance,   // the write of addr was issued
  output logic                  active,
  output logic [WORDS_LOG2-1:0] addr,
  output logic                  done
);

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      addr <= '0;
      done <= 1'b0;
    end else if (active && advance) begin
      addr <= addr + 1'b1;
      if (&addr)
        done <= 1'b1;
    end
  end

  assign active = !done;

endmodule
