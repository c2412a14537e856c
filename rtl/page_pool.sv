// Page pool: 32 RAM pairs of 512 x 72, written from clk_rx, read by four lanes in rotation.
module page_pool
  import normalizer_pkg::*;
#(
  parameter int POOL_READ_LATENCY = 4
) (
  // WRITE PORT
  input  logic                   clk_rx,
  input  logic                   wr_en,
  input  logic [13:0]            wr_word,
  input  logic [71:0]            wr_data,

  // READ PORTS
  input  logic                   clk_core,
  input  logic                   rst_core,
  output logic [1:0]             phase,
  input  logic [7:0]             rd_en   [LANES],
  input  logic [POOL_ADDR_W-1:0] rd_addr [LANES][PAIRS_PER_GROUP],
  output logic [71:0]            rd_data [LANES][PAIRS_PER_GROUP],
  output logic [7:0]             rd_valid[LANES]
);

  // The read path below is built for exactly four cycles: the rotated
  // address is registered next to the RAM, the RAM reads, its data is
  // registered next to the RAM, and the data rotation feeds the output
  // register. The 64 RAMs spread over the block RAM rows of the whole die
  // and every lane reaches all of them, so each way crosses the die between
  // two registers with at most one 4:1 rotation on it.
  if (POOL_READ_LATENCY != 4) begin : g_latency_check
    $error("page_pool supports POOL_READ_LATENCY = 4 only");
  end

  // WRITE PIPELINE
  // One register stage, so the write bus is not timed from the parser.
  logic        write_q;
  logic [13:0] word_q;
  logic [71:0] data_q;

  always_ff @(posedge clk_rx) begin
    write_q <= wr_en;
    word_q  <= wr_word;
    data_q  <= wr_data;
  end

  // PHASE
  always_ff @(posedge clk_core) begin
    if (rst_core)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // ROTATION
  // In phase p, group g belongs to lane (g - p) mod 4. Every RAM pair and
  // every lane's share of the data rotation counts the phase in its own
  // register, kept apart, because a single phase register drove more than
  // 2,000 muxes spread over the die and was the most congested net when the
  // whole image was first routed. All copies leave reset together and count
  // alike.
  logic [71:0] pair_data[POOL_GROUPS][PAIRS_PER_GROUP];

  for (genvar p = 0; p < POOL_PAIRS; p++) begin : g_pair
    localparam int G = p / PAIRS_PER_GROUP;
    localparam int J = p % PAIRS_PER_GROUP;

    (* keep *) logic [1:0]   pair_phase;
    logic [71:0]            memory [512];
    logic [POOL_ADDR_W-1:0] read_addr;
    logic [71:0]            read_data, read_q;

    always_ff @(posedge clk_core) begin
      if (rst_core)
        pair_phase <= 2'd0;
      else
        pair_phase <= pair_phase + 2'd1;
    end

    always_ff @(posedge clk_rx) begin
      if (write_q && word_q[4:0] == 5'(p))
        memory[word_q[13:5]] <= data_q;
    end

    always_ff @(posedge clk_core) begin
      read_addr <= rd_addr[2'(G) - pair_phase][J];
      read_data <= memory[read_addr];
      read_q    <= read_data;
    end

    assign pair_data[G][J] = read_q;
  end

  // DATA ROTATION
  // Data of a read issued in phase p leaves the RAM's data register when the
  // phase is p + 3, and lane l takes group (l + p) mod 4. The copies of the
  // read phase start three behind, at 1.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < PAIRS_PER_GROUP; j++) begin : g_word
      (* keep *) logic [1:0] read_phase;

      always_ff @(posedge clk_core) begin
        if (rst_core)
          read_phase <= 2'd1;
        else
          read_phase <= read_phase + 2'd1;
        rd_data[l][j] <= pair_data[2'(l) + read_phase][j];
      end
    end
  end

  // VALID PIPELINE
  logic [7:0] enable_q[POOL_READ_LATENCY-1][LANES];

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_core) begin
        for (int d = 0; d < POOL_READ_LATENCY - 1; d++)
          enable_q[d][l] <= '0;
        rd_valid[l] <= '0;
      end else begin
        enable_q[0][l] <= rd_en[l];
        for (int d = 1; d < POOL_READ_LATENCY - 1; d++)
          enable_q[d][l] <= enable_q[d-1][l];
        rd_valid[l] <= enable_q[POOL_READ_LATENCY-2][l];
      end
    end
  end

endmodule
