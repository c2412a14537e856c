// Timing case: the four lanes' output buffers and the egress scheduler, as they meet in the image.
module egress_grant_path
  import normalizer_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,

  // LANE WRITERS
  output logic          space [LANES],
  input  logic          reserve [LANES],
  output logic          window_space [LANES],
  input  logic          window_push [LANES],
  input  ready_window_t window_record [LANES],
  input  logic          write [LANES],
  input  logic [127:0]  write_data [LANES],
  input  logic          write_header [LANES],

  // LINKS
  input  logic          in_service [LINKS],
  input  logic          link_enable [LINKS],
  input  logic          leaving [LINKS],
  input  logic          tx_serving [LINKS],
  input  logic [5:0]    windows_started [LINKS],
  input  logic [5:0]    windows_sent [LINKS],
  output logic [127:0]  fifo_data [LINKS],
  output logic          fifo_last [LINKS],
  output logic [3:0]    fifo_bytes_m1 [LINKS],
  output logic          fifo_write [LINKS],
  input  logic          fifo_ready [LINKS],
  input  logic [9:0]    fifo_wr_ptr [LINKS],
  input  logic [9:0]    fifo_done_ptr [LINKS],
  input  logic [9:0]    fifo_done_next [LINKS],

  // CREDITS, STATISTICS, INGRESS
  output logic [1:0]    unit_return_count,
  output logic          stat_discard [LINKS],
  input  logic [31:0]   stamp_now,
  output logic          latency_valid [LINKS],
  output logic [15:0]   latency [LINKS],
  output logic          flush_req,
  output logic          cleanup_hold,
  output logic          log_inval_valid,
  output logic [FLOW_W-1:0] log_inval_flow,
  input  logic          log_inval_ready
);

  ready_window_t head [LANES];
  logic          head_valid [LANES];
  logic          grant [LANES];
  logic [127:0]  beat_data [LANES];
  logic          beat_valid [LANES];
  logic          beat_last [LANES];
  logic [3:0]    beat_bytes_m1 [LANES];
  logic          beat_ready [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane_buffer
    lane_out_buffer buffer (
      .clk_core, .rst_core,
      .space(space[l]), .reserve(reserve[l]), .window_space(window_space[l]),
      .window_push(window_push[l]), .window_record(window_record[l]), .write(write[l]),
      .write_data(write_data[l]), .write_header(write_header[l]),
      .head(head[l]), .head_valid(head_valid[l]), .grant(grant[l]), .beat_data(beat_data[l]),
      .beat_valid(beat_valid[l]), .beat_last(beat_last[l]), .beat_bytes_m1(beat_bytes_m1[l]),
      .beat_ready(beat_ready[l])
    );
  end

  egress_sched scheduler (
    .clk_core, .rst_core,
    .head, .head_valid, .grant, .beat_data, .beat_valid, .beat_last, .beat_bytes_m1, .beat_ready,
    .in_service, .link_enable, .leaving, .tx_serving, .windows_started, .windows_sent, .fifo_data, .fifo_last, .fifo_bytes_m1, .fifo_write, .fifo_ready,
    .fifo_wr_ptr, .fifo_done_ptr, .fifo_done_next, .unit_return_count, .stat_discard, .stamp_now, .latency_valid,
    .latency, .flush_req, .cleanup_hold,
    .log_inval_valid, .log_inval_flow, .log_inval_ready
  );

endmodule
