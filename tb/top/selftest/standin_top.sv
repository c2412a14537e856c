// Behavioural stand-in for the normalizer pins, used to run the testbench without the design.
module normalizer_top #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CLEAR_WORDS_LOG2 = 20
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,
  output logic        crd_clk,
  output logic        crd_cell,
  output logic        crd_win,
  output logic        rx_ready,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        tx0_clk,
  output logic        tx0_frame,
  output logic [7:0]  tx0_data,
  output logic        tx1_clk,
  output logic        tx1_frame,
  output logic [7:0]  tx1_data,
  input  logic [1:0]  eng_status,
  input  logic        ref_clk,
  input  logic        reset_n,
  output logic        irq_n,
  output logic        sramt_clk,
  output logic        sramt_ce_n,
  output logic        sramt_we_n,
  output logic        sramt_adv,
  output logic [20:0] sramt_addr,
  inout  wire  [35:0] sramt_dq,
  output logic        sramb_clk,
  output logic        sramb_ce_n,
  output logic        sramb_we_n,
  output logic        sramb_adv,
  output logic [20:0] sramb_addr,
  inout  wire  [35:0] sramb_dq
);
  import loop_pkg::*;

  logic        trained, word_strobe;
  logic [3:0]  word_frame;
  logic [63:0] word_data;

  assign irq_n = 1'b1;
  assign {sramt_clk, sramt_ce_n, sramt_we_n, sramt_adv, sramt_addr} = {1'b0, 1'b1, 1'b1, 1'b1, 21'd0};
  assign {sramb_clk, sramb_ce_n, sramb_we_n, sramb_adv, sramb_addr} = {1'b0, 1'b1, 1'b1, 1'b1, 21'd0};

  // INGRESS AND CREDITS
  ingress_deser deser (
    .rx_clk, .rx_frame, .rx_data, .trained, .word_strobe, .word_frame, .word_data
  );

  toy_device device (
    .trained, .word_strobe, .word_frame, .word_data, .crd_clk, .crd_cell, .crd_win, .rx_ready
  );

  // EGRESS
  // The windows of the case come from the model's plan, one after the other
  // on whichever link is free.
  egress_ser #(.LINK(0)) link0 (.tx_clk(tx0_clk), .tx_frame(tx0_frame), .tx_data(tx0_data), .status(eng_status[0]));
  egress_ser #(.LINK(1)) link1 (.tx_clk(tx1_clk), .tx_frame(tx1_frame), .tx_data(tx1_data), .status(eng_status[1]));

  initial begin
    string path, line;
    int    file;
    string by_name [string];
    if ($value$plusargs("windows=%s", path)) begin
      file = $fopen(path, "r");
      while ($fgets(line, file) > 0) begin
        int    flow, wseq, flags, tail, payload, order, channel, lane, number;
        string hex;
        if ($sscanf(line, "WINDOW %d %d %d %d %d %s", flow, wseq, flags, tail, payload, hex) == 6)
          by_name[$sformatf("%0d %0d", flow, wseq)] = hex;
        else if ($sscanf(line, "CLOSE %d %d %d %d %d %d", order, flow, wseq, channel, lane, number) == 6
                 && by_name.exists($sformatf("%0d %0d", flow, wseq)))
          standin_windows.push_back(by_name[$sformatf("%0d %0d", flow, wseq)]);
      end
      $fclose(file);
    end
  end

  // Windows are released as their credits are spent, so none leaves before
  // the host has sent its closing cell.
  always @(device.cells_seen)
    while (standin_windows.size() != 0 && window_queue.size() + windows_sent_total < device.windows_closed)
      window_queue.push_back(standin_windows.pop_front());

  // REGISTER PORT
  logic [3:0]  drive;
  logic        driving = 0;
  int          edges = 0;
  logic [23:0] request = '0;
  logic [31:0] answer = '0;

  assign qspi_io = driving ? drive : 4'bzzzz;

  always @(negedge qspi_cs_n) begin
    edges = 0;
    driving = 0;
  end

  always @(posedge qspi_cs_n) driving = 0;

  always @(posedge qspi_sck) begin
    if (!qspi_cs_n) begin
      edges++;
      if (edges <= 6) request = {request[19:0], qspi_io};
      if (edges == 10 && request[23:16] == 8'h0B) begin
        case (request[15:0])
          16'h0000: answer = 32'h4E52_4D31;
          16'h0001: answer = 32'h0000_0101;
          16'h0003: answer = {26'd0, link1.in_service, link0.in_service, 2'b01, rx_ready, trained};
          default:  answer = 32'd0;
        endcase
        #30.0;
        drive = answer[31:28];
        driving = 1;
      end else if (edges > 10 && edges < 18 && driving) begin
        answer = answer << 4;
        #30.0;
        drive = answer[31:28];
      end
    end
  end

endmodule
