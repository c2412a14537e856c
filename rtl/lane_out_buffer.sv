// Lane output buffer: 512 beats of 128 bits and the window records offered to egress.
module lane_out_buffer
  import normalizer_pkg::*;
#(
  parameter int RECORDS_LOG2 = 4
) (
  input  logic          clk_core,
  input  logic          rst_core,

  // WRITER
  output logic          space,            // one more beat may be reserved
  input  logic          reserve,
  output logic          window_space,     // one more window record may be pushed
  input  logic          window_push,
  input  ready_window_t window_record,
  input  logic          write,
  input  logic [127:0]  write_data,
  input  logic          write_header,

  // EGRESS
  output ready_window_t head,
  output logic          head_valid,
  input  logic          grant,
  output logic [127:0]  beat_data,
  output logic          beat_valid,
  output logic          beat_last,
  output logic [3:0]    beat_bytes_m1,
  input  logic          beat_ready
);

  localparam int ADDR_W = 9;
  localparam int RECORDS = 2 ** RECORDS_LOG2;

  // SPACE
  // Beats are counted from reservation at issue until egress takes them.
  logic [ADDR_W:0] held;
  logic            beat_taken;

  assign beat_taken = beat_valid && beat_ready;
  assign space      = !held[ADDR_W];

  always_ff @(posedge clk_core) begin
    if (rst_core)
      held <= '0;
    else
      held <= held + (ADDR_W+1)'(reserve) - (ADDR_W+1)'(beat_taken);
  end

  // BEAT RAM
  // Pointers carry one bit more than the address, so a full buffer is not
  // taken for an empty one.
  logic [127:0]      memory [2**ADDR_W];
  logic [ADDR_W:0]   write_addr, read_addr;
  logic [127:0]      read_data;
  logic              read_issue;

  always_ff @(posedge clk_core) begin
    if (write)
      memory[write_addr[ADDR_W-1:0]] <= write_data;
  end

  always_ff @(posedge clk_core) begin
    if (read_issue)
      read_data <= memory[read_addr[ADDR_W-1:0]];
  end

  // WINDOW RECORDS
  ready_window_t           records [RECORDS];
  logic [RECORDS_LOG2:0]   record_in, record_out;
  logic [RECORDS_LOG2:0]   headers;          // windows whose header is written, not yet granted

  // Room for a record, registered. Both outcomes of this cycle's push are
  // worked out ahead, so the push only selects; a grant counts a cycle late.
  logic [RECORDS_LOG2:0] records_held;
  logic                  room_after_push, room_without_push;

  assign records_held      = record_in - record_out;
  assign room_after_push   = records_held < (RECORDS_LOG2+1)'(RECORDS - 1);
  assign room_without_push = records_held != (RECORDS_LOG2+1)'(RECORDS);

  always_ff @(posedge clk_core) begin
    if (rst_core)
      window_space <= 1'b0;
    else
      window_space <= window_push ? room_after_push : room_without_push;
  end

  always_ff @(posedge clk_core) begin
    if (window_push)
      records[record_in[RECORDS_LOG2-1:0]] <= window_record;
  end

  assign head = records[record_out[RECORDS_LOG2-1:0]];

  // WRITE SIDE
  // head_valid is registered from the next values of headers and sending,
  // so the scheduler's grant logic starts from a register; it equals
  // headers != 0 && !sending in every cycle.
  logic                  sending, sending_next;
  logic [RECORDS_LOG2:0] headers_next;

  assign headers_next = headers + (RECORDS_LOG2+1)'(write && write_header)
                                - (RECORDS_LOG2+1)'(grant && head_valid);
  assign sending_next = (beat_taken && beat_last) ? 1'b0 : (grant && head_valid) ? 1'b1 : sending;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_addr <= '0;
      record_in  <= '0;
      record_out <= '0;
      headers    <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write)
        write_addr <= write_addr + 1'b1;
      if (window_push)
        record_in <= record_in + 1'b1;
      if (grant && head_valid)
        record_out <= record_out + 1'b1;
      headers    <= headers_next;
      head_valid <= headers_next != '0 && !sending_next;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_core)
    if (!rst_core && head_valid != (headers != '0 && !sending))
      $fatal(1, "lane_out_buffer: registered head_valid out of step");
`endif

  // READ SIDE
  // Reads run ahead into a four-entry queue, so a beat per cycle can leave
  // through the registered RAM output.
  logic [7:0]   fetch_left;                 // beats of the granted window still to read
  logic [3:0]   last_bytes;
  logic         read_pending, read_last;
  logic [127:0] queue_data [4];
  logic [3:0]   queue_last;                 // a vector, so that beat_last stays the register after its mux
  logic [1:0]   queue_in, queue_out;
  logic [2:0]   queue_count, queue_count_next;
  logic         pending_last;

  assign read_issue = sending && fetch_left != 8'd0 && read_addr != write_addr
                      && (queue_count + 3'(read_pending)) < 3'd4;
  assign read_last  = fetch_left == 8'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sending      <= 1'b0;
      fetch_left   <= '0;
      read_addr    <= '0;
      read_pending <= 1'b0;
      queue_in     <= '0;
      queue_out    <= '0;
      queue_count  <= '0;
    end else begin
      if (grant && head_valid) begin
        sending    <= 1'b1;
        fetch_left <= 8'((head.bytes + 12'd15) >> 4);
      end else if (read_issue) begin
        fetch_left <= fetch_left - 8'd1;
      end
      if (beat_taken && beat_last)
        sending <= 1'b0;

      if (read_issue)
        read_addr <= read_addr + 1'b1;
      read_pending <= read_issue;

      if (read_pending)
        queue_in <= queue_in + 1'b1;
      if (beat_taken)
        queue_out <= queue_out + 1'b1;
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant && head_valid)
      last_bytes <= 4'(head.bytes - 12'd1);
    pending_last <= read_last;
    if (read_pending) begin
      queue_data[queue_in] <= read_data;
      queue_last[queue_in] <= pending_last;
    end
  end

  // beat_valid and beat_last are registered from the queue's next state, so
  // the scheduler's copy control starts from registers; they equal
  // queue_count != 0 and queue_last[queue_out] in every cycle. The entry
  // written in this cycle is the next head when the queue is left empty.
  // Both outcomes of a take are worked out ahead from the lane's own
  // registers, so beat_ready from the scheduler only selects.
  logic       valid_if_taken, valid_if_kept, last_if_taken, last_if_kept;
  logic [1:0] after_out;

  assign queue_count_next = queue_count + 3'(read_pending) - 3'(beat_taken);
  assign after_out        = queue_out + 2'd1;
  assign valid_if_taken   = queue_count > 3'd1 || read_pending;
  assign valid_if_kept    = queue_count != '0 || read_pending;
  assign last_if_taken    = (read_pending && queue_in == after_out) ? pending_last : queue_last[after_out];
  assign last_if_kept     = (read_pending && queue_in == queue_out) ? pending_last : queue_last[queue_out];

  always_ff @(posedge clk_core) begin
    if (rst_core)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_taken ? valid_if_taken : valid_if_kept;
    beat_last <= beat_taken ? last_if_taken : last_if_kept;
  end

  assign beat_data     = queue_data[queue_out];
  assign beat_bytes_m1 = last_bytes;

`ifndef SYNTHESIS
  always @(posedge clk_core)
    if (!rst_core && (beat_valid != (queue_count != '0) || (beat_valid && beat_last != queue_last[queue_out])))
      $fatal(1, "lane_out_buffer: registered beat_valid or beat_last out of step");
`endif

endmodule
