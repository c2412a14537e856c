// Slot chains, free-slot list, hand-over of free slots to the receiver and the window slot walker.
module ingress_slots
  import normalizer_pkg::*;
#(
  parameter int HAND_DEPTH     = HAND_SLOTS,
  parameter int JOB_DEPTH_LOG2 = 4
) (
  input  logic              clk,
  input  logic              rst,
  output logic              init_done,

  // CHAIN OPERATIONS FROM THE CELL PATH
  // Append links op_last behind op_first. Push returns slot op_first to the
  // free list. Splice returns the chain op_first..op_last of op_count slots.
  input  logic              op_valid,
  input  logic [1:0]        op_kind,
  input  logic [SLOT_W-1:0] op_first,
  input  logic [SLOT_W-1:0] op_last,
  input  logic [5:0]        op_count,

  // HAND-OVER TO THE RECEIVER
  input  logic              report,        // the receiver used its oldest slot
  input  logic              unhand,        // slots held by the receiver become free again
  input  logic              hand_enable,
  output logic [SLOT_W-1:0] hand_slot,
  output logic              hand_valid,
  input  logic              hand_ready,
  output logic [SLOT_W-1:0] oldest_handed,
  output logic [6:0]        handed,
  output logic [11:0]       free_count,
  output logic              credit_add,    // one cell credit, for the slot handed over this cycle

  // LANE FREES
  input  logic              slot_free_valid[LANES],
  input  logic [SLOT_W-1:0] slot_free      [LANES],
  output logic              slot_free_ready[LANES],

  // WINDOW SLOT STREAMS
  input  logic              job_valid,
  output logic              job_ready[LANES],
  input  logic [SLOT_W-1:0] job_head,
  input  logic [5:0]        job_count,
  input  logic [1:0]        job_lane,
  output logic [SLOT_W-1:0] slot      [LANES],
  output logic              slot_valid[LANES],
  input  logic              slot_ready[LANES]
);

  localparam logic [1:0] OP_APPEND = 2'd0;
  localparam logic [1:0] OP_PUSH   = 2'd1;
  localparam logic [1:0] OP_SPLICE = 2'd2;

  // CHAIN RAM
  // One entry per slot: the next slot of its window chain or of the free
  // list. Writes use one port, and the walker and the hand-over share the
  // other. Every chain has a two-cycle loop from read to next address.
  // Synthesis keeps the read-first order of the two ports by delaying the
  // write a cycle and bypassing a read of the entry it holds, which also puts
  // registers in front of the write port. Do not mark the RAM no_rw_check,
  // because the lane-free arbiter would then run straight into the write port.
  logic [SLOT_W-1:0] chain [SLOTS];
  logic              write_enable, read_enable;
  logic [SLOT_W-1:0] write_address, write_data, read_address, read_data;

  always_ff @(posedge clk) begin
    if (write_enable)
      chain[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= chain[read_address];
  end

  logic read_phase;

  always_ff @(posedge clk) begin
    if (rst)
      read_phase <= 1'b0;
    else
      read_phase <= !read_phase;
  end

  // INITIALISATION
  // Every slot is linked to the next in order, so the list starts full.
  logic [SLOT_W-1:0] init_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_index <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 1'b1;
      if (init_index == SLOT_W'(SLOTS - 2))
        init_done <= 1'b1;
    end
  end

  // LANE FREE ARBITER
  // Lanes use the write port only in cycles that the cell path leaves free.
  // Whether a lane is granted does not depend on which one, so the turn
  // stays off the free count's adders.
  logic [1:0] lane_turn, lane_grant;
  logic       lane_found, lane_granted;

  always_comb begin
    lane_found = 1'b0;
    lane_grant = lane_turn;
    for (int i = 0; i < LANES; i++) begin
      if (!lane_found && slot_free_valid[2'(lane_turn + 2'(i))]) begin
        lane_found = 1'b1;
        lane_grant = 2'(lane_turn + 2'(i));
      end
    end
    lane_granted = 1'b0;
    for (int l = 0; l < LANES; l++)
      lane_granted |= slot_free_valid[l];
    lane_granted = lane_granted && init_done && !op_valid;
    for (int l = 0; l < LANES; l++)
      slot_free_ready[l] = lane_granted && lane_grant == 2'(l);
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_turn <= '0;
    else if (lane_granted)
      lane_turn <= lane_grant + 2'd1;
  end

  // FREE LIST
  // The free list is a chain from the oldest slot handed to the receiver
  // through hand_pointer (the next slot to hand over) to free_tail. Slots
  // handed over stay linked until reported, so a loss returns them at once
  // by moving hand_pointer back to the oldest of them.
  logic [SLOT_W-1:0] free_tail, hand_pointer;
  logic              hand_pointer_ok, hand_wait;
  logic [11:0]       unhanded;
  logic              add, add_link, hand_load;
  logic [SLOT_W-1:0] add_first, add_last;
  logic [5:0]        add_count, add_amount;


  always_comb begin
    add       = 1'b0;
    add_first = op_first;
    add_last  = op_first;
    add_count = 6'd1;
    if (op_valid && op_kind == OP_PUSH) begin
      add = 1'b1;
    end else if (op_valid && op_kind == OP_SPLICE) begin
      add       = 1'b1;
      add_last  = op_last;
      add_count = op_count;
    end else if (lane_granted) begin
      add       = 1'b1;
      add_first = slot_free[lane_grant];
      add_last  = slot_free[lane_grant];
    end
    add_link   = add && free_count != '0;
    add_amount = add ? add_count : 6'd0;
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = free_tail;
    write_data    = add_first;
    if (!init_done) begin
      write_enable  = 1'b1;
      write_address = init_index;
      write_data    = init_index + 1'b1;
    end else if (op_valid && op_kind == OP_APPEND) begin
      write_enable  = 1'b1;
      write_address = op_first;
      write_data    = op_last;
    end else if (add_link) begin
      write_enable = 1'b1;
    end
  end

  // HAND-OVER
  // The hand-over claims the read port a cycle ahead, from registers only,
  // for the odd cycles it may load in. hand_enable is registered first, so a
  // load can still start in the cycle after a loss. It is finished two cycles
  // later, before unhand, which comes five or more cycles after the loss.
  logic hand_enable_q, hand_armed, hand_claim, hand_port, hand_stage_free;

  assign hand_armed = !read_phase && hand_enable_q && init_done && (hand_pointer_ok || hand_wait);
  assign hand_claim = hand_armed && handed < 7'(HAND_DEPTH);
  assign hand_stage_free = !hand_valid || hand_ready;
  assign hand_load = hand_port && unhanded != '0 && hand_stage_free && !unhand;
  assign credit_add = hand_load;

  always_ff @(posedge clk) begin
    if (rst)
      hand_enable_q <= 1'b0;
    else
      hand_enable_q <= hand_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count      <= '0;
      free_tail       <= '0;
      handed          <= '0;
      hand_pointer    <= '0;
      hand_pointer_ok <= 1'b0;
      hand_wait       <= 1'b0;
      hand_valid      <= 1'b0;
      hand_slot       <= '0;
      unhanded        <= '0;
    end else if (!init_done) begin
      if (init_index == SLOT_W'(SLOTS - 2)) begin
        free_count      <= 12'(SLOTS);
        unhanded        <= 12'(SLOTS);
        free_tail       <= SLOT_W'(SLOTS - 1);
        hand_pointer    <= '0;
        hand_pointer_ok <= 1'b1;
      end
    end else if (unhand) begin
      free_count <= free_count + 12'(add_amount);
      unhanded   <= free_count + 12'(add_amount);
      if (add)
        free_tail <= add_last;
      handed     <= '0;
      hand_valid <= 1'b0;
      if (handed != '0) begin
        hand_pointer    <= oldest_handed;
        hand_pointer_ok <= 1'b1;
      end else if (unhanded == '0 && add) begin
        hand_pointer    <= add_first;
        hand_pointer_ok <= 1'b1;
      end
    end else begin
      free_count <= free_count + 12'(add_amount) - 12'(report);
      unhanded   <= unhanded + 12'(add_amount) - 12'(hand_load);
      handed     <= handed + 7'(hand_load) - 7'(report);
      if (add)
        free_tail <= add_last;

      if (hand_load) begin
        hand_slot  <= hand_pointer;
        hand_valid <= 1'b1;
      end else if (hand_ready) begin
        hand_valid <= 1'b0;
      end

      // Next slot to hand over
      if (hand_wait) begin
        hand_pointer    <= read_data;
        hand_pointer_ok <= 1'b1;
        hand_wait       <= 1'b0;
      end else if (hand_load && unhanded > 12'd1) begin
        hand_pointer_ok <= 1'b0;
        hand_wait       <= 1'b1;
      end else if ((unhanded == '0 || (hand_load && unhanded == 12'd1)) && add) begin
        hand_pointer    <= add_first;
        hand_pointer_ok <= 1'b1;
      end else if (hand_load) begin
        hand_pointer_ok <= 1'b0;
      end
    end
  end

  // Slots held by the receiver, oldest first
  logic [$clog2(HAND_DEPTH):0] shadow_count;
  logic                        shadow_ready, shadow_valid;

  ingress_fifo #(.WIDTH(SLOT_W), .DEPTH_LOG2($clog2(HAND_DEPTH))) shadow (
    .clk      (clk),
    .rst      (rst),
    .clear    (unhand),
    .wr_data  (hand_pointer),
    .wr_valid (hand_load),
    .wr_ready (shadow_ready),
    .rd_data  (oldest_handed),
    .rd_valid (shadow_valid),
    .rd_ready (report),
    .count    (shadow_count)
  );

  // WALKER
  // Each lane has its own job queue and walk state, so a lane whose slot
  // stream is backed up never holds back another lane. The walker serves the
  // lanes that have a slot ready and room for it in round robin, one lane per
  // read of the chain RAM. A lane's next slot is known one cycle after its
  // read, so each lane gets at most one slot every two cycles and two busy
  // lanes can interleave.
  logic [SLOT_W-1:0] job_head_q [LANES];
  logic [5:0]        job_count_q[LANES];
  logic              job_pending[LANES], job_take[LANES], job_room[LANES];
  logic [JOB_DEPTH_LOG2:0] job_fill[LANES];
  logic              walking[LANES], walk_ok[LANES], walk_wait[LANES];
  logic [SLOT_W-1:0] walk_slot[LANES];
  logic [5:0]        walk_left[LANES];
  logic [1:0]        walk_turn, walk_lane, pick_lane;
  logic              walk_emit, emit_to[LANES], walk_grant[LANES];
  logic              walk_next[LANES], pick[LANES], pick_any, pick_wait;
  logic [SLOT_W-1:0] pick_slot;
  logic              spare_valid[LANES], slot_taken[LANES];
  logic [SLOT_W-1:0] spare_slot [LANES];

  // Each queue ends in a skid buffer, so the pick below starts from the
  // head job's registers and not from the queue's LUT RAM and count. The
  // buffer's two entries add to the queue's room.
  for (genvar l = 0; l < LANES; l++) begin : lane_jobs
    logic [SLOT_W+5:0] queued_job;
    logic              queued_valid, queued_ready;

    ingress_fifo #(.WIDTH(SLOT_W + 6), .DEPTH_LOG2(JOB_DEPTH_LOG2)) jobs (
      .clk      (clk),
      .rst      (rst),
      .clear    (1'b0),
      .wr_data  ({job_head, job_count}),
      .wr_valid (job_valid && job_lane == 2'(l)),
      .wr_ready (job_room[l]),
      .rd_data  (queued_job),
      .rd_valid (queued_valid),
      .rd_ready (queued_ready),
      .count    (job_fill[l])
    );

    skid_buffer #(.WIDTH(SLOT_W + 6)) job_stage (
      .clk       (clk),
      .clear     (rst),
      .in_data   (queued_job),
      .in_valid  (queued_valid),
      .in_ready  (queued_ready),
      .out_data  ({job_head_q[l], job_count_q[l]}),
      .out_valid (job_pending[l]),
      .out_ready (job_take[l])
    );
  end

  // Job room is registered to keep it off the cell path. It leaves room for
  // one job more than the count shows, which covers a job on its way in.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst)
        job_ready[l] <= 1'b0;
      else
        job_ready[l] <= job_fill[l] < (JOB_DEPTH_LOG2 + 1)'(2 ** JOB_DEPTH_LOG2 - 1);
    end
  end

  // Lane pick for the next cycle, one-hot, from the walk state this cycle
  // leaves behind. A lane yields to every ready lane closer after the turn,
  // and the walker yields the port to the hand-over's claim. A spare that
  // empties in this cycle still counts as full, so slot_ready stays off the
  // pick.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      job_take[l]  = job_pending[l] && !walking[l];
      emit_to[l]   = walk_grant[l];
      walk_next[l] = !spare_valid[l] && (job_take[l] || (!emit_to[l] && (walk_ok[l] || walk_wait[l])));
    end
    pick_any  = 1'b0;
    pick_lane = '0;
    pick_wait = 1'b0;
    pick_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      pick[l] = walk_next[l] && !hand_claim;
      // The other lane's index is kept non-negative, because a size cast of
      // a signed int stays signed: synthesis reads 2'(l - j) of 2 or 3 as -2
      // or -1, out of range, while Verilator takes the bits.
      for (int j = 1; j < LANES; j++)
        if (walk_next[(l + LANES - j) % LANES] && 2'(l - j - walk_turn) < 2'(l - walk_turn))
          pick[l] = 1'b0;
      pick_any  |= pick[l];
      pick_lane |= pick[l] ? 2'(l) : 2'd0;
      pick_wait |= pick[l] && walk_wait[l];
      pick_slot |= pick[l] ? (job_take[l] ? job_head_q[l] : walk_slot[l]) : '0;
    end
    walk_emit = 1'b0;
    walk_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      walk_emit |= walk_grant[l];
      walk_lane |= walk_grant[l] ? 2'(l) : 2'd0;
    end
  end

  // The turn moves when the pick is made, which is final.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      walk_grant[l] <= !rst && pick[l];
    if (rst)
      walk_turn <= '0;
    else if (pick_any)
      walk_turn <= pick_lane + 2'd1;
  end

  // A lane takes its next job in the cycle after its last slot, which is no
  // later than its next slot could have gone anyway.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        walking[l]   <= 1'b0;
        walk_ok[l]   <= 1'b0;
        walk_wait[l] <= 1'b0;
        walk_slot[l] <= '0;
        walk_left[l] <= '0;
      end else begin
        walk_wait[l] <= emit_to[l] && walk_left[l] != 6'd1;
        if (job_take[l]) begin
          walking[l]   <= 1'b1;
          walk_ok[l]   <= 1'b1;
          walk_slot[l] <= job_head_q[l];
          walk_left[l] <= job_count_q[l];
        end else if (emit_to[l]) begin
          walk_left[l] <= walk_left[l] - 6'd1;
          walk_ok[l]   <= 1'b0;
          if (walk_left[l] == 6'd1)
            walking[l] <= 1'b0;
        end else if (walk_wait[l]) begin
          walk_slot[l] <= read_data;
          walk_ok[l]   <= 1'b1;
        end
      end
    end
  end

  // Output register and a spare behind it per lane. The walker emits only
  // into a lane whose spare is empty, so slot_ready never reaches the pick.
  always_comb begin
    for (int l = 0; l < LANES; l++)
      slot_taken[l] = slot_valid[l] && slot_ready[l];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        slot_valid[l]  <= 1'b0;
        slot[l]        <= '0;
        spare_valid[l] <= 1'b0;
        spare_slot[l]  <= '0;
      end else if (emit_to[l] && slot_valid[l] && !slot_taken[l]) begin
        spare_valid[l] <= 1'b1;
        spare_slot[l]  <= walk_slot[l];
      end else if (emit_to[l]) begin
        slot_valid[l] <= 1'b1;
        slot[l]       <= walk_slot[l];
      end else if (slot_taken[l]) begin
        slot_valid[l]  <= spare_valid[l];
        slot[l]        <= spare_slot[l];
        spare_valid[l] <= 1'b0;
      end
    end
  end

  // READ PORT
  // The hand-over reads in the odd cycles it claims, the walker in all other
  // cycles. The port reads in every cycle, and its data is used only after a
  // read whose address no write can hit in the same cycle (a slot of a closed
  // chain, or a free slot with a successor). The address is a register,
  // loaded with the walker's pick or else with the hand-over's pointer. A
  // pointer that the read now under way returns is taken from read_data,
  // which keeps each loop at two cycles.
  assign read_enable = 1'b1;

  always_ff @(posedge clk) begin
    if (pick_any)
      read_address <= pick_wait ? read_data : pick_slot;
    else
      read_address <= hand_wait ? read_data : hand_pointer;
  end

  // A report in the claiming cycle makes room for one more slot. It still
  // lets the hand-over in when the walker has not picked, which keeps report
  // off the pick and the hand-over quick while the receiver runs out of slots.
  always_ff @(posedge clk) begin
    if (rst)
      hand_port <= 1'b0;
    else
      hand_port <= hand_claim || (hand_armed && report && !pick_any);
  end

`ifndef SYNTHESIS
  // CHECKS
  logic read_hit, read_used;

  always_ff @(posedge clk)
    read_hit <= write_enable && write_address == read_address;

  always_comb begin
    read_used = hand_wait;
    for (int l = 0; l < LANES; l++)
      read_used |= walk_wait[l];
  end

  always_ff @(posedge clk) begin
    if (!rst && init_done) begin
      assert (!(report && handed == '0))
        else $error("ingress_slots: report with no slot handed over");
      assert (!(unhand && (hand_enable || hand_enable_q || hand_port || hand_wait)))
        else $error("ingress_slots: unhand while the hand-over runs");
      assert (!(hand_port && (walk_emit || read_address != hand_pointer)))
        else $error("ingress_slots: hand-over read at a stale address");
      for (int l = 0; l < LANES; l++)
        assert (!(emit_to[l] && !(walking[l] && walk_ok[l] && !spare_valid[l] && read_address == walk_slot[l])))
          else $error("ingress_slots: lane %0d picked without a slot ready", l);
      assert (!(read_hit && read_used))
        else $error("ingress_slots: chain read data used after a write to the same entry");
      assert (unhanded == free_count - 12'(handed))
        else $error("ingress_slots: free count out of step");
      assert (7'(shadow_count) == handed && shadow_valid == (handed != '0))
        else $error("ingress_slots: shadow list out of step");
      assert (!(hand_load && !shadow_ready))
        else $error("ingress_slots: shadow list overflow");
      for (int l = 0; l < LANES; l++)
        assert (!(job_valid && job_lane == 2'(l) && !job_room[l]))
          else $error("ingress_slots: lane %0d job queue overflow", l);
      assert (!(walk_emit && walk_left[walk_lane] == '0))
        else $error("ingress_slots: walk past the end of a window");
      assert (!(op_valid && op_kind == OP_SPLICE && op_count == '0))
        else $error("ingress_slots: empty splice");
    end
  end
`endif

endmodule
