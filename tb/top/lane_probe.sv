// Simulation-only probe of every lane's window events, for the full-length breakdown.
module lane_probe;

  import normalizer_pkg::*;

  int probe_file = 0;

  initial begin
    string path;
    if ($value$plusargs("probe=%s", path)) begin
      probe_file = $fopen(path, "w");
      if (probe_file == 0) $fatal(1, "lane_probe: cannot open %s", path);
    end
  end

  final if (probe_file != 0) $fclose(probe_file);

  function automatic void event_line(int lane, string kind, int unsigned flow, int unsigned extra);
    if (probe_file != 0)
      $fdisplay(probe_file, "%0d %s %0d %0.0f %0d", lane, kind, flow, $realtime * 1000.0, extra);
  endfunction

  // EVENTS PER LANE
  // entry: window enters the lane queue (extra: cells)
  // fetch: context fetch pushed (extra: tag), answer: fetch answered (extra: tag)
  // start: window starts in the merger (extra: 1 when forwarded)
  // slot: slot handed to the pool reader
  // header: header beat written to the output buffer
  // done: last data beat through the merger
  // writeback: write-back pushed, take: engine takes a request (extra: 1 for a write-back)
  // grant: egress takes the window
  for (genvar l = 0; l < 4; l++) begin : lanes
    always @(posedge tb_top.dut.clk_core) begin
      if (probe_file != 0 && !tb_top.dut.rst_core) begin
        if (tb_top.dut.lanes[l].merger.entry_push && tb_top.dut.lanes[l].merger.entry.kind == ENTRY_WINDOW)
          event_line(l, "entry", tb_top.dut.lanes[l].merger.entry.flow, tb_top.dut.lanes[l].merger.entry.cells);
        if (tb_top.dut.lanes[l].merger.push_fetch)
          event_line(l, "fetch", tb_top.dut.lanes[l].merger.request_new.flow,
                     tb_top.dut.lanes[l].merger.fetch_slot_pick);
        if (tb_top.dut.lanes[l].merger.response_last)
          event_line(l, "answer", 0, tb_top.dut.lanes[l].merger.response_tag);
        if (tb_top.dut.lanes[l].merger.start_window)
          event_line(l, "start", tb_top.dut.lanes[l].merger.q_item[2].entry.flow,
                     tb_top.dut.lanes[l].merger.start_forward);
        if (tb_top.dut.lanes[l].merger.slot_valid && tb_top.dut.lanes[l].merger.slot_ready)
          event_line(l, "slot", 0, 0);
        if (tb_top.dut.lanes[l].merger.out_write && tb_top.dut.lanes[l].merger.out_header)
          event_line(l, "header", 0, 0);
        if (tb_top.dut.lanes[l].merger.merge_tail_done)
          event_line(l, "done", 0, 0);
        if (tb_top.dut.lanes[l].merger.send && tb_top.dut.lanes[l].merger.w_request)
          event_line(l, "writeback", tb_top.dut.lanes[l].merger.w_flow, 0);
        if (tb_top.dut.lanes[l].merger.request_valid && tb_top.dut.lanes[l].merger.request_ready)
          event_line(l, "take", tb_top.dut.lanes[l].merger.request_flow, tb_top.dut.lanes[l].merger.request_write);
        if (tb_top.dut.lanes[l].merger.grant && tb_top.dut.lanes[l].merger.head_valid)
          event_line(l, "grant", tb_top.dut.lanes[l].merger.head.flow, 0);
      end
    end
  end

endmodule
