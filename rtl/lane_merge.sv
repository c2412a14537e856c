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
  input  logic                  start_bypass,        // header flag BYPASS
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

  // Bytes 0 to count - 1, for a count of 0 to 16
  function automatic logic [15:0] below(input logic [4:0] count);
    return ~(16'hFFFF << count);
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
  logic [7:0]            data_left;     // beats to the last data beat, all ones in the spill beat
  logic [FLOW_W-1:0]     win_flow;
  logic [127:0]          win_header;
  logic [3:0]            win_rotate, win_pad;
  logic [2:0]            win_q1;        // first beat with payload
  logic                  win_spill, win_big;
  logic [15:0]           win_rotate_mask, win_end_mask;
  logic [4:0]            win_crc_at;
  logic [7:0]            payload_left;
  logic [CONTEXT_W-1:0]  win_tail_slot, win_new_slot;
  logic [11:0]           win_bytes;
  logic [5:0]            win_charge;
  logic                  win_bypass;

  // Derived sizes, worked out in the cycle after the start from the
  // registered lengths, so the start decision does not feed the adders.
  logic        preparing;
  logic [6:0]  raw_tail_len;
  logic [10:0] raw_payload_len;
  logic [11:0] tp;
  logic [4:0]  end_bytes;                // data bytes in the last data beat, 1 to 16

  assign tp        = 12'(raw_tail_len) + 12'(raw_payload_len);
  assign end_bytes = {tp[3:0] == 4'd0, tp[3:0]};

  // BEAT ISSUE
  beat_t issue_beat;
  logic  need_payload, issue, before_q1, at_q1;

  assign before_q1 = beat[7:3] == '0 && beat[2:0] < win_q1;
  assign at_q1     = beat == 8'(win_q1);

  always_comb begin
    issue_beat             = '0;
    issue_beat.valid       = 1'b1;
    issue_beat.header      = beat == 8'd0;
    issue_beat.spill       = win_spill && data_left == 8'hFF;
    issue_beat.last_data   = data_left == 8'd0;
    issue_beat.last        = win_spill ? issue_beat.spill : issue_beat.last_data;
    issue_beat.rotate      = win_rotate;
    issue_beat.pad         = win_pad;
    issue_beat.new_slot    = win_new_slot;
    issue_beat.crc_at      = win_crc_at;
    issue_beat.read_beat   = 2'(beat - 8'd1);
    issue_beat.read_slot   = win_tail_slot;

    if (before_q1)
      issue_beat.use_tail = '1;
    else if (at_q1)
      issue_beat.use_tail = win_rotate_mask;
    else
      issue_beat.use_prev = win_rotate_mask;

    if (issue_beat.spill)
      issue_beat.keep = '0;
    else if (issue_beat.last_data)
      issue_beat.keep = win_end_mask;
    else
      issue_beat.keep = '1;

    need_payload = !before_q1 && payload_left != 8'd0 && !issue_beat.spill;
    issue_beat.has_payload = need_payload;

    // A big window keeps its last four data beats, the others all of theirs
    if (win_big) begin
      issue_beat.tail_write  = data_left[7:2] == '0;
      issue_beat.tail_regrid = 1'b1;
      issue_beat.tail_beat   = ~data_left[1:0];
    end else begin
      issue_beat.tail_write  = !issue_beat.header && !issue_beat.spill;
      issue_beat.tail_beat   = 2'(beat - 8'd1);
    end
  end

  assign issue = active && !preparing && out_space && (!need_payload || payload_valid)
                 && (beat != 8'd0 || out_window_space);

  assign payload_ready = issue && need_payload;
  assign out_reserve   = issue;
  assign start_ready   = !active;

  // The window record is pushed in the cycle after the header issues,
  // because the output buffer sits far from the issue logic. Its fields are
  // window registers that hold until the next start, and the next header
  // issues four cycles later at the earliest (after a last beat, the start
  // and the preparing cycle), so the buffer's record space has counted the
  // push by then.
  always_ff @(posedge clk_core) begin
    if (rst_core)
      out_window <= 1'b0;
    else
      out_window <= issue && issue_beat.header;
  end

  always_comb begin
    out_record        = '0;
    out_record.flow   = win_flow;
    out_record.bytes  = win_bytes;
    out_record.charge = win_charge;
    out_record.bypass = win_bypass;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      active    <= 1'b0;
      preparing <= 1'b0;
    end else begin
      preparing <= start_valid && start_ready;
      if (start_valid && start_ready)
        active <= 1'b1;
      else if (issue && issue_beat.last)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_valid && start_ready) begin
      beat            <= 8'd0;
      win_flow        <= start_flow;
      win_header      <= {4'd0, start_last, start_cont, start_bypass, start_disc,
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
      win_bypass      <= start_bypass;
    end else if (preparing) begin
      data_left       <= 8'(tp[11:4]) + 8'(tp[3:0] != 4'd0);
      win_rotate      <= raw_tail_len[3:0];
      win_rotate_mask <= below({1'b0, raw_tail_len[3:0]});
      win_q1          <= raw_tail_len[6:4] + 3'd1;
      win_pad         <= 4'(5'd16 - {1'b0, tp[3:0]});
      win_spill       <= end_bytes > 5'd12;
      win_crc_at      <= end_bytes;
      win_end_mask    <= below(end_bytes);
      win_big         <= tp[11:6] != '0;
      payload_left    <= 8'(raw_payload_len[10:4]) + 8'(raw_payload_len[3:0] != 4'd0);
      win_bytes       <= tp + 12'd20;
    end else if (issue) begin
      beat      <= beat + 8'd1;
      data_left <= data_left - 8'd1;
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

  logic [15:0] regrid_keep;              // bytes at or past the pad

  assign regrid_keep = 16'hFFFF << s6.pad;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      if (regrid_keep[t])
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
  // so the bytes past the last data beat land in the spill beat. Byte t can
  // only take CRC byte (t - crc_at) mod 4, and the bytes the CRC lands on are
  // zero in natural_9, so the CRC turned by crc_at mod 4 is ORed in.
  logic [15:0] crc_bytes_9;              // bytes of the beat that take the CRC
  logic [19:0] crc_span;                 // CRC bytes, from byte 0 of the last data beat
  logic [31:0] crc_turned;               // CRC byte i in byte (crc_at + i) mod 4

  assign crc_span = 20'hF << s8.crc_at;

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 16; t++)
      crc_bytes_9[t] <= (s8.last_data && crc_span[t]) || (s8.spill && t < 4 && crc_span[16 + t % 4]);
  end

  always_comb begin
    case (s9.crc_at[1:0])
      2'd0:    crc_turned = crc;
      2'd1:    crc_turned = {crc[23:0], crc[31:24]};
      2'd2:    crc_turned = {crc[15:0], crc[31:16]};
      default: crc_turned = {crc[7:0], crc[31:8]};
    endcase
  end

  always_comb begin
    for (int t = 0; t < 16; t++)
      patched[127 - 8*t -: 8] = natural_9[127 - 8*t -: 8]
                                | (crc_bytes_9[t] ? crc_turned[8*(t % 4) +: 8] : 8'd0);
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

  // The record space seen by a header must count the last push, and the
  // record must not change between its header and its push.
  always_ff @(posedge clk_core)
    if (!rst_core && issue && issue_beat.header && (out_window || (start_valid && start_ready)))
      $error("lane_merge: header issued while a window record push is pending or a window starts");
`endif

endmodule
