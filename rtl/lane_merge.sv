// Window builder: header, tail and rotated payload merged into 128-bit beats, CRC appended, new tail kept.
module lane_merge
  import normalizer_pkg::*;
#(
  parameter int CONTEXT_W = 2            // tail RAM slots, log2
) (
  input  logic                  clk_core,
  input  logic                  rst_core,

  // WINDOW START
  input  logic                  start_valid,
  output logic                  start_ready,
  input  logic [FLOW_W-1:0]     start_flow,
  input  logic [CHANNEL_W-1:0]  start_channel,
  input  logic                  start_cont,
  input  logic                  start_last,
  input  logic                  start_disc,
  input  logic [10:0]           start_payload_len,
  input  logic [5:0]            start_charge,
  input  logic [31:0]           start_wseq,
  input  logic [6:0]            start_tail_len,      // 0 when the window takes no tail
  input  logic [CONTEXT_W-1:0]  start_tail_slot,
  input  logic [CONTEXT_W-1:0]  start_new_slot,

  // PAYLOAD BEATS
  input  logic [127:0]          payload_data,
  input  logic                  payload_valid,
  output logic                  payload_ready,

  // TAIL READ, ASYNCHRONOUS RAM
  output logic [CONTEXT_W+1:0]  tail_read_addr,
  input  logic [127:0]          tail_read_data,

  // NEW TAIL WRITE
  output logic                  new_tail_write,
  output logic [CONTEXT_W+1:0]  new_tail_addr,
  output logic [127:0]          new_tail_data,
  output logic                  new_tail_done,       // new tail complete after this cycle

  // OUTPUT BUFFER
  input  logic                  out_space,           // room for one more beat
  output logic                  out_reserve,
  input  logic                  out_window_space,    // room for one more window record
  output logic                  out_window,
  output ready_window_t         out_record,
  output logic                  out_write,
  output logic [127:0]          out_data,
  output logic                  out_header
);

  // BYTE HELPERS
  // Byte t of a beat sits in bits [127-8t -: 8]; masks carry byte t in bit t.
  function automatic logic [127:0] rotate_bytes(input logic [127:0] data, input int bytes);
    return (data >> (8 * bytes)) | (data << (128 - 8 * bytes));
  endfunction

  function automatic logic [15:0] below(input logic [4:0] count);
    logic [15:0] m;
    for (int t = 0; t < 16; t++)
      m[t] = 5'(t) < count;
    return m;
  endfunction

  // BEAT RECORD
  typedef struct packed {
    logic                 valid;
    logic                 header;
    logic                 spill;         // beat that holds only CRC bytes
    logic                 last_data;
    logic                 last;
    logic                 has_payload;
    logic [3:0]           rotate;        // tail length mod 16
    logic [3:0]           pad;           // regrid shift
    logic [15:0]          use_tail;
    logic [15:0]          use_prev;
    logic [15:0]          keep;
    logic                 tail_write;
    logic                 tail_regrid;
    logic [1:0]           tail_beat;
    logic [CONTEXT_W-1:0] new_slot;
    logic [4:0]           crc_at;        // first CRC byte in the last data beat, 1 to 16
    logic [1:0]           read_beat;
    logic [CONTEXT_W-1:0] read_slot;
  } beat_t;

  // WINDOW REGISTERS
  logic                  active;
  logic [7:0]            beat;
  logic [FLOW_W-1:0]     win_flow;
  logic [127:0]          win_header;
  logic [3:0]            win_rotate, win_pad;
  logic [7:0]            win_q1, win_last_data, win_last, win_tail_from;
  logic                  win_spill, win_big;
  logic [15:0]           win_rotate_mask, win_end_mask;
  logic [4:0]            win_crc_at;
  logic [7:0]            payload_left;
  logic [CONTEXT_W-1:0]  win_tail_slot, win_new_slot;
  logic [11:0]           win_bytes;
  logic [5:0]            win_charge;

  // Derived sizes, worked out in the cycle after the start from the
  // registered lengths, so the start decision does not feed the adders.
  logic        preparing;
  logic [6:0]  raw_tail_len;
  logic [10:0] raw_payload_len;
  logic [11:0] tp, data_len;
  logic [7:0]  last_data_beat, last_beat;

  assign tp             = 12'(raw_tail_len) + 12'(raw_payload_len);
  assign data_len       = tp + 12'd16;
  assign last_data_beat = 8'((data_len - 12'd1) >> 4);
  assign last_beat      = 8'((data_len + 12'd3) >> 4);

  // BEAT ISSUE
  beat_t issue_beat;
  logic  need_payload, issue;

  always_comb begin
    issue_beat             = '0;
    issue_beat.valid       = 1'b1;
    issue_beat.header      = beat == 8'd0;
    issue_beat.spill       = win_spill && beat == win_last;
    issue_beat.last_data   = beat == win_last_data;
    issue_beat.last        = beat == win_last;
    issue_beat.rotate      = win_rotate;
    issue_beat.pad         = win_pad;
    issue_beat.new_slot    = win_new_slot;
    issue_beat.crc_at      = win_crc_at;
    issue_beat.read_beat   = 2'(beat - 8'd1);
    issue_beat.read_slot   = win_tail_slot;

    if (issue_beat.header || beat < win_q1)
      issue_beat.use_tail = '1;
    else if (beat == win_q1)
      issue_beat.use_tail = win_rotate_mask;
    if (beat > win_q1)
      issue_beat.use_prev = win_rotate_mask;

    if (issue_beat.spill)
      issue_beat.keep = '0;
    else if (issue_beat.last_data)
      issue_beat.keep = win_end_mask;
    else
      issue_beat.keep = '1;

    need_payload = beat >= win_q1 && payload_left != 8'd0 && !issue_beat.spill;
    issue_beat.has_payload = need_payload;

    if (win_big) begin
      issue_beat.tail_write  = beat >= win_tail_from && beat <= win_last_data;
      issue_beat.tail_regrid = 1'b1;
      issue_beat.tail_beat   = 2'(beat - win_tail_from);
    end else begin
      issue_beat.tail_write  = !issue_beat.header && beat <= win_last_data;
      issue_beat.tail_beat   = 2'(beat - 8'd1);
    end
  end

  assign issue = active && !preparing && out_space && (!need_payload || payload_valid)
                 && (beat != 8'd0 || out_window_space);

  assign payload_ready = issue && need_payload;
  assign out_reserve   = issue;
  assign out_window    = issue && beat == 8'd0;
  assign start_ready   = !active;

  always_comb begin
    out_record        = '0;
    out_record.flow   = win_flow;
    out_record.bytes  = win_bytes;
    out_record.charge = win_charge;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      active    <= 1'b0;
      preparing <= 1'b0;
    end else begin
      preparing <= start_valid && start_ready;
      if (start_valid && start_ready)
        active <= 1'b1;
      else if (issue && beat == win_last)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_valid && start_ready) begin
      beat            <= 8'd0;
      win_flow        <= start_flow;
      win_header      <= {4'd0, start_last, start_cont, 1'b0, start_disc,
                          2'd0, start_channel,
                          5'd0, start_payload_len,
                          15'd0, start_flow,
                          start_wseq,
                          1'b0, start_tail_len,
                          8'd0,
                          16'd0};
      raw_tail_len    <= start_tail_len;
      raw_payload_len <= start_payload_len;
      win_tail_slot   <= start_tail_slot;
      win_new_slot    <= start_new_slot;
      win_charge      <= start_charge;
    end else if (preparing) begin
      win_rotate      <= raw_tail_len[3:0];
      win_rotate_mask <= below({1'b0, raw_tail_len[3:0]});
      win_q1          <= 8'(raw_tail_len[6:4]) + 8'd1;
      win_pad         <= 4'(5'd16 - {1'b0, tp[3:0]});
      win_last_data   <= last_data_beat;
      win_last        <= last_beat;
      win_spill       <= last_beat != last_data_beat;
      win_crc_at      <= 5'(data_len - {last_data_beat, 4'd0});
      win_end_mask    <= below(5'(data_len - {last_data_beat, 4'd0}));
      win_big         <= tp >= 12'd64;
      win_tail_from   <= last_data_beat - 8'd3;
      payload_left    <= 8'((12'(raw_payload_len) + 12'd15) >> 4);
      win_bytes       <= data_len + 12'd4;
    end else if (issue) begin
      beat <= beat + 8'd1;
      if (need_payload)
        payload_left <= payload_left - 8'd1;
    end
  end

  // PIPELINE
  // Every stage carries the whole record; each reads only its own fields.
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t        s1, s2, s3, s4, s5, s6, s7, s8, s9, s10;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] payload_1, payload_2, payload_3, rotated_prev;
  logic [127:0] header_1, tail_2, tail_3;
  logic [127:0] natural_4, natural_5, natural_6, natural_7, natural_8, natural_9;
  logic [127:0] regrid_5, regrid_6, regrid_prev, regrid_7;
  logic [127:0] merged, regridded, patched, out_10;
  logic         crc_valid;
  logic [31:0]  crc;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      s1  <= '0;
      s2  <= '0;
      s3  <= '0;
      s4  <= '0;
      s5  <= '0;
      s6  <= '0;
      s7  <= '0;
      s8  <= '0;
      s9  <= '0;
      s10 <= '0;
    end else begin
      s1  <= issue ? issue_beat : '0;
      s2  <= s1;
      s3  <= s2;
      s4  <= s3;
      s5  <= s4;
      s6  <= s5;
      s7  <= s6;
      s8  <= s7;
      s9  <= s8;
      s10 <= s9;
    end
  end

  // Payload rotation by the tail length, two bits per stage, each bit its
  // own 2:1 rank because that takes fewer LUT4s than a 4:1 rank. The head
  // beat is latched in every cycle to keep the issue decision off 128
  // enables; a beat that took no payload never selects these bytes.
  always_ff @(posedge clk_core) begin
    payload_1 <= payload_data;
    header_1  <= win_header;
    payload_2 <= rotate_bytes(rotate_bytes(payload_1, 8 * int'(s1.rotate[3])), 4 * int'(s1.rotate[2]));
    payload_3 <= rotate_bytes(rotate_bytes(payload_2, 2 * int'(s2.rotate[1])), int'(s2.rotate[0]));
  end

  // Tail beats, with the header riding in the tail path
  assign tail_read_addr = {s1.read_slot, s1.read_beat};

  always_ff @(posedge clk_core) begin
    tail_2 <= s1.header ? header_1 : tail_read_data;
    tail_3 <= tail_2;
  end

  // Merge
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (!s3.keep[t])
        merged[127 - 8*t -: 8] = 8'd0;
      else if (s3.use_tail[t])
        merged[127 - 8*t -: 8] = tail_3[127 - 8*t -: 8];
      else if (s3.use_prev[t])
        merged[127 - 8*t -: 8] = rotated_prev[127 - 8*t -: 8];
      else
        merged[127 - 8*t -: 8] = payload_3[127 - 8*t -: 8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (s3.valid && s3.has_payload)
      rotated_prev <= payload_3;
    natural_4 <= merged;
  end

  // Regrid so that the window ends on a beat boundary, for the CRC and the
  // new tail; the pad bytes ahead of the header are zero.
  always_ff @(posedge clk_core) begin
    regrid_5  <= rotate_bytes(rotate_bytes(natural_4, 8 * int'(s4.pad[3])), 4 * int'(s4.pad[2]));
    regrid_6  <= rotate_bytes(rotate_bytes(regrid_5, 2 * int'(s5.pad[1])), int'(s5.pad[0]));
    natural_5 <= natural_4;
    natural_6 <= natural_5;
  end

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (4'(t) >= s6.pad)
        regridded[127 - 8*t -: 8] = regrid_6[127 - 8*t -: 8];
      else if (s6.header)
        regridded[127 - 8*t -: 8] = 8'd0;
      else
        regridded[127 - 8*t -: 8] = regrid_prev[127 - 8*t -: 8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (s6.valid && !s6.spill)
      regrid_prev <= regrid_6;
    regrid_7  <= regridded;
    natural_7 <= natural_6;
    natural_8 <= natural_7;
    natural_9 <= natural_8;
  end

  // CRC
  lane_crc crc_unit (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .beat_valid(s7.valid && !s7.spill),
    .beat_first(s7.header),
    .beat_last (s7.last_data),
    .beat_pad  (s7.pad),
    .beat_data (regrid_7),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  // New tail
  assign new_tail_write = s7.valid && s7.tail_write;
  assign new_tail_addr  = {s7.new_slot, s7.tail_beat};
  assign new_tail_data  = s7.tail_regrid ? regrid_7 : natural_7;
  assign new_tail_done  = s7.valid && s7.last_data;

  // CRC patch
  // The CRC takes window bytes D to D+3; crc_at is D mod 16 counted from 1,
  // so the bytes past the last data beat land in the spill beat.
  always_comb begin
    patched = natural_9;
    for (int t = 0; t < 16; t++) begin
      for (int i = 0; i < 4; i++) begin
        if (s9.last_data && 5'(t) == s9.crc_at + 5'(i))
          patched[127 - 8*t -: 8] = crc[8*i +: 8];
        if (s9.spill && 6'(t) + 6'd16 == {1'b0, s9.crc_at} + 6'(i))
          patched[127 - 8*t -: 8] = crc[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk_core)
    out_10 <= patched;

  assign out_write  = s10.valid;
  assign out_data   = out_10;
  assign out_header = s10.header;

  // The CRC of a window must be ready when its last data beat is patched.
  /* verilator lint_off UNUSEDSIGNAL */
  logic crc_in_time;
  /* verilator lint_on UNUSEDSIGNAL */
  assign crc_in_time = !(s9.valid && s9.last_data) || crc_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk_core)
    if (!rst_core && !crc_in_time)
      $error("lane_merge: CRC not ready for the last data beat");
`endif

endmodule
