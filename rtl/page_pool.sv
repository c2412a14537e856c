// Page pool: 32 RAM pairs of 512 x 72, written from clk_rx, read by four lanes in rotation.
module page_pool
  import normalizer_pkg::*;
#(
  parameter int POOL_READ_LATENCY = 2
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

  // The read path below is built for exactly two cycles: the address
  // rotation feeds the RAM directly, the data rotation feeds the output
  // register.
  if (POOL_READ_LATENCY != 2) begin : g_latency_check
    $error("page_pool supports POOL_READ_LATENCY = 2 only");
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

  // ADDRESS ROTATION
  // In phase p, group g belongs to lane (g - p) mod 4. Two stages of 2:1
  // muxes rotate the four lane addresses into the four groups.
  logic [POOL_ADDR_W-1:0] addr_half [POOL_GROUPS][PAIRS_PER_GROUP];
  logic [POOL_ADDR_W-1:0] addr_group[POOL_GROUPS][PAIRS_PER_GROUP];

  always_comb begin
    for (int g = 0; g < POOL_GROUPS; g++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
        addr_half[g][j] = phase[0] ? rd_addr[(g + 3) % 4][j] : rd_addr[g][j];
      end
    end
    for (int g = 0; g < POOL_GROUPS; g++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
        addr_group[g][j] = phase[1] ? addr_half[(g + 2) % 4][j] : addr_half[g][j];
      end
    end
  end

  // RAM PAIRS
  logic [71:0] pair_data[POOL_GROUPS][PAIRS_PER_GROUP];

  for (genvar p = 0; p < POOL_PAIRS; p++) begin : g_pair
    localparam int G = p / PAIRS_PER_GROUP;
    localparam int J = p % PAIRS_PER_GROUP;

    logic [71:0] memory [512];
    logic [71:0] read_data;

    always_ff @(posedge clk_rx) begin
      if (write_q && word_q[4:0] == 5'(p))
        memory[word_q[13:5]] <= data_q;
    end

    always_ff @(posedge clk_core)
      read_data <= memory[addr_group[G][J]];

    assign pair_data[G][J] = read_data;
  end

  // DATA ROTATION
  // Data of a read issued in phase p leaves the RAM when the phase is p + 1,
  // and lane l takes group (l + p) mod 4.
  logic [1:0]  read_phase;
  logic [71:0] data_half[POOL_GROUPS][PAIRS_PER_GROUP];
  logic [71:0] data_lane[LANES][PAIRS_PER_GROUP];

  assign read_phase = phase - 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
        data_half[l][j] = read_phase[0] ? pair_data[(l + 1) % 4][j] : pair_data[l][j];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++) begin
        data_lane[l][j] = read_phase[1] ? data_half[(l + 2) % 4][j] : data_half[l][j];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < PAIRS_PER_GROUP; j++)
        rd_data[l][j] <= data_lane[l][j];
    end
  end

  // VALID PIPELINE
  logic [7:0] enable_q[LANES];

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_core) begin
        enable_q[l] <= '0;
        rd_valid[l] <= '0;
      end else begin
        enable_q[l] <= rd_en[l];
        rd_valid[l] <= enable_q[l];
      end
    end
  end

endmodule
