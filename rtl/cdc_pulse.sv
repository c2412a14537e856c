// Pulse crossing by a four-phase request and acknowledge.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic request, pending, ack_seen;
  logic request_seen, ack;

  // SOURCE
  // A pulse that arrives while a crossing is in flight is held and sent
  // next, so pulses closer than one round trip merge into one.
  cdc_sync ack_sync (.clk(src_clk), .d(ack), .q(ack_seen));

  assign src_busy = request | ack_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (request && ack_seen)
        request <= 1'b0;
      else if (!src_busy && (pending || src_pulse))
        request <= 1'b1;

      if (!src_busy)
        pending <= 1'b0;
      else if (src_pulse)
        pending <= 1'b1;
    end
  end

  // DESTINATION
  // The acknowledge is not reset, so a destination reset in mid-handshake
  // never repeats a pulse that was already delivered.
  cdc_sync request_sync (.clk(dst_clk), .d(request), .q(request_seen));

  always_ff @(posedge dst_clk)
    ack <= request_seen;

  assign dst_pulse = request_seen && !ack && !dst_rst;

endmodule
