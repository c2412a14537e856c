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
  // address is registered next to the RAM, the RAM reads, the first half of
  // the data rotation is registered next to the RAMs, and the second half
  // feeds the output register. The 64 RAMs spread over the block RAM rows of the whole die
  // and every lane reaches all of them, so each way crosses the die between
  // two registers with at most one 4:1 rotation on it.
  if (POOL_READ_LATENCY != 4) begin : g_latency_check
    $error("page_pool supports POOL_READ_LATENCY = 4 only");
  end

  // WRITE PIPELINE
  // Two register stages, so the write bus is not timed from the parser and
  // each stage crosses at most half the die. Each group of eight RAM pairs
  // has its own copy of the second stage, kept apart, because a single
  // register fanned out to all 64 RAMs across the die and its bits were
  // among the most congested nets when the whole image was first routed.
  // The receiver holds each descriptor for one clk_rx edge ahead of its
  // crossing FIFO, so that the FIFO publishes it on the edge that writes the
  // cell's last word here. A cell whose descriptor reaches clk_core has
  // therefore been written whole, even when rx_clk stops.
  logic                         write_a;
  logic [13:0]                  word_a;
  logic [71:0]                  data_a;
  logic [POOL_GROUPS-1:0]       write_q;
  logic [POOL_GROUPS-1:0][13:0] word_q;
  logic [POOL_GROUPS-1:0][71:0] data_q;

  always_ff @(posedge clk_rx) begin
    write_a <= wr_en;
    word_a  <= wr_word;
    data_a  <= wr_data;
  end

  for (genvar g = 0; g < POOL_GROUPS; g++) begin : g_write
    (* keep *)
    always_ff @(posedge clk_rx) begin
      write_q[g] <= write_a;
      word_q[g]  <= word_a;
      data_q[g]  <= data_a;
    end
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
  // every register of the data rotation counts the phase in a register of
  // its own, kept apart, because a single phase register drove more than
  // 2,000 muxes spread over the die and was the most congested net when the
  // whole image was first routed. All copies leave reset together and count
  // alike, each offset by its distance from the address.
  logic [71:0] pair_data[POOL_GROUPS][PAIRS_PER_GROUP];

  for (genvar p = 0; p < POOL_PAIRS; p++) begin : g_pair
    localparam int G = p / PAIRS_PER_GROUP;
    localparam int J = p % PAIRS_PER_GROUP;

    (* keep *) logic [1:0]   pair_phase;
    logic [71:0]            memory [512];
    logic [POOL_ADDR_W-1:0] read_addr;
    logic [71:0]            read_data;

    always_ff @(posedge clk_core) begin
      if (rst_core)
        pair_phase <= 2'd0;
      else
        pair_phase <= pair_phase + 2'd1;
    end

    always_ff @(posedge clk_rx) begin
      if (write_q[G] && word_q[G][4:0] == 5'(p))
        memory[word_q[G][13:5]] <= data_q[G];
    end

    always_ff @(posedge clk_core) begin
      read_addr <= rd_addr[2'(G) - pair_phase][J];
      read_data <= memory[read_addr];
    end

    assign pair_data[G][J] = read_data;
  end

  // DATA ROTATION
  // Data of a read issued in phase p leaves the RAM in phase p + 2 and lane
  // l takes group (l + p) mod 4, in two steps of 2:1 muxes. The first step
  // is registered next to the RAMs and selects by bit 0 of the issue
  // phase, the second feeds the output register and selects by bit 1, so
  // each half-rotated word serves two lanes.
  logic [71:0] half_data[POOL_GROUPS][PAIRS_PER_GROUP];

  for (genvar h = 0; h < POOL_GROUPS; h++) begin : g_half
    for (genvar j = 0; j < PAIRS_PER_GROUP; j++) begin : g_word
      (* keep *) logic [1:0] half_phase;

      always_ff @(posedge clk_core) begin
        if (rst_core)
          half_phase <= 2'd2;
        else
          half_phase <= half_phase + 2'd1;
        half_data[h][j] <= half_phase[0] ? pair_data[(h + 1) % 4][j] : pair_data[h][j];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < PAIRS_PER_GROUP; j++) begin : g_word
      (* keep *) logic [1:0] lane_phase;

      always_ff @(posedge clk_core) begin
        if (rst_core)
          lane_phase <= 2'd1;
        else
          lane_phase <= lane_phase + 2'd1;
        rd_data[l][j] <= lane_phase[1] ? half_data[(l + 2) % 4][j] : half_data[l][j];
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
