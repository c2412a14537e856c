// Behavioural egress link transmitter that sends known windows.
module egress_ser #(
  parameter int LINK = 0
) (
  output logic       tx_clk,
  output logic       tx_frame,
  output logic [7:0] tx_data,
  input  logic       status
);
  import tb_pkg::*;
  import loop_pkg::*;

  localparam real UI = 10.0 / 6.0;
  localparam real LAUNCH = 0.15;      // clock to data at the pins

  int          status_edges = 0;
  realtime     last_status_edge = 0.0;
  bit          in_service = 0;
  int unsigned lseq = 0;
  bit          training_phase = 0;
  bit [31:0]   words [$];
  bit          gap = 0;

  // SERVICE STATE
  always @(status) begin
    status_edges++;
    last_status_edge = $realtime;
  end

  initial forever begin
    #100.0;
    if ($realtime - last_status_edge > 2000.0) begin
      status_edges = 0;
      in_service = 0;
    end else if (status_edges >= 8 && !in_service) begin
      in_service = 1;
      lseq = 0;
    end
  end

  // WINDOW WORDS
  function automatic void load_window();
    bit [7:0]  bytes [$];
    string     hex = window_queue.pop_front();
    int        index = windows_sent_total++;
    bit [31:0] crc = 32'hFFFF_FFFF;
    int        length = hex.len() / 2 - 4;
    for (int i = 0; i < length; i++)
      bytes.push_back(8'(hex.substr(2 * i, 2 * i + 1).atohex()));
    bytes[14] = 8'(lseq >> 8);
    bytes[15] = 8'(lseq);
    lseq = (lseq + 1) & 16'hFFFF;
    if (index == wrong_byte_window) bytes[length - 1] ^= 8'h01;
    foreach (bytes[i]) crc = crc32_step(crc, bytes[i]);
    crc = ~crc;
    if (index == bad_crc_window) crc ^= 32'h0000_0100;
    for (int b = 0; b < 4; b++) bytes.push_back(crc[8 * b +: 8]);
    while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
    for (int i = 0; i < bytes.size(); i += 4)
      words.push_back({bytes[i], bytes[i + 1], bytes[i + 2], bytes[i + 3]});
  endfunction

  // SERIALIZER
  initial begin
    real edge_time;
    tx_clk   = 0;
    tx_frame = 0;
    tx_data  = 0;
    #3;
    edge_time = $realtime;
    forever begin
      automatic logic [3:0]  frame = 4'b0000;
      automatic logic [31:0] data = '0;
      if (!in_service || training_phase) begin
        words.delete();
        training_phase = ~training_phase;
        frame = training_phase ? 4'b1111 : 4'b0000;
        data  = training_phase ? '1 : '0;
      end else if (words.size() != 0) begin
        frame = 4'b1111;
        data  = words.pop_front();
        gap   = (words.size() == 0);
      end else if (gap)
        gap = 0;
      else if (window_queue.size() != 0) begin
        load_window();
        frame = 4'b1111;
        data  = words.pop_front();
      end

      for (int t = 0; t < 4; t++) begin
        tx_clk = ~tx_clk;
        #(LAUNCH);
        tx_frame = frame[3 - t];
        for (int p = 0; p < 8; p++)
          tx_data[p] = data[8 * (3 - t) + p];
        edge_time += UI;
        #(edge_time - $realtime);
      end
    end
  end

endmodule
