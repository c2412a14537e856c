// Pipelined ZBT SRAM controller with its clock-crossing FIFOs.
module sram_ctrl
  import normalizer_pkg::*;
#(
  parameter bit CLEAR        = 1'b0,   // clear the flow-state words after reset
  parameter int CLEAR_WORDS_LOG2 = 20, // words cleared, shortened only in simulation
  parameter int READ_LATENCY = 4,      // address at the pins to retimed read data, clk_sram cycles
  parameter int PIN_STAGES   = 2,      // registers between the issue stage and the pin registers
  parameter int CORE_STAGES  = 2,      // clk_core registers each way between the engine and the FIFOs
  parameter int RETURN_STAGES = 2,     // registers between the retimed read data and the controller
  parameter int WRITE_READ_IDLE = 1,   // idle cycles from a write to a following read
  parameter int READ_WRITE_IDLE = 1,   // idle cycles from a read to a following write
  parameter int DATA_TAPS    = 106,    // capture delay of DQ[31:0], DELAYF taps
  parameter int PARITY_TAPS  = 106,    // capture delay of DQ[35:32]
  parameter logic [71:0] DQ_GROUP = '0, // pin reset group of each DQ pin, two bits per pin
  parameter logic [1:0] CONTROL_GROUP = '0
) (
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   clk_sram,
  input  logic                   rst_sram,
  input  logic                   rst_pins,       // sets the pin registers without a clock

  // ENGINE SIDE, clk_core
  input  sram_cmd_t              cmd,
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [71:0]            wdata,
  input  logic                   wdata_valid,
  output logic                   wdata_ready,
  output logic [71:0]            rdata,
  output logic                   rdata_valid,
  output logic                   clear_done,

  // PINS
  output logic                   sram_clk,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_adv,
  output logic [SRAM_ADDR_W-1:0] sram_addr,
  inout  wire  [35:0]            sram_dq
);

  localparam int CMD_W = $bits(sram_cmd_t);

  // CLOCK CROSSINGS
  sram_cmd_t   cmd_s;
  logic        cmd_s_valid, cmd_s_ready;
  logic [71:0] wdata_s;
  logic        wdata_s_valid, wdata_s_ready;
  logic [71:0] rdata_s;
  logic        rdata_s_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rdata_s_ready;            // the engine side always reads, see below
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clear_done_s;

  // ENGINE SIDE STAGES
  // The engine sits with the lanes and SRAM B's controller by its pins, so
  // commands, write data and read data pass CORE_STAGES registers each way
  // in clk_core, and the engine's ready comes through as many registers.
  // A write FIFO reports no room while fewer than SPARE + 1 entries are
  // free. After room runs out, at most 2 CORE_STAGES + 1 entries still
  // arrive: those in the stages, those the engine sends while the ready
  // registers catch up, and one for the FIFO's own register.
  localparam int SPARE = 2 * CORE_STAGES + 1;

  sram_cmd_t   cmd_f;
  logic        cmd_f_valid, cmd_f_room;
  logic [71:0] wdata_f;
  logic        wdata_f_valid, wdata_f_room;
  logic [71:0] rdata_f;
  logic        rdata_f_valid;

  if (CORE_STAGES == 0) begin : g_no_core_stages
    assign cmd_f         = cmd;
    assign cmd_f_valid   = cmd_valid;
    assign cmd_ready     = cmd_f_room;
    assign wdata_f       = wdata;
    assign wdata_f_valid = wdata_valid;
    assign wdata_ready   = wdata_f_room;
    assign rdata         = rdata_f;
    assign rdata_valid   = rdata_f_valid;
  end else begin : g_core_stages
    sram_cmd_t   cmd_q       [CORE_STAGES];
    logic [71:0] wdata_q     [CORE_STAGES];
    logic [71:0] rdata_q     [CORE_STAGES];
    logic        cmd_valid_q [CORE_STAGES];
    logic        wdata_valid_q [CORE_STAGES];
    logic        rdata_valid_q [CORE_STAGES];
    logic        cmd_room_q  [CORE_STAGES];
    logic        wdata_room_q [CORE_STAGES];

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        for (int s = 0; s < CORE_STAGES; s++) begin
          cmd_valid_q[s]   <= 1'b0;
          wdata_valid_q[s] <= 1'b0;
          rdata_valid_q[s] <= 1'b0;
          cmd_room_q[s]    <= 1'b0;
          wdata_room_q[s]  <= 1'b0;
        end
      end else begin
        cmd_valid_q[0]   <= cmd_valid && cmd_ready;
        wdata_valid_q[0] <= wdata_valid && wdata_ready;
        rdata_valid_q[0] <= rdata_f_valid;
        cmd_room_q[0]    <= cmd_f_room;
        wdata_room_q[0]  <= wdata_f_room;
        for (int s = 1; s < CORE_STAGES; s++) begin
          cmd_valid_q[s]   <= cmd_valid_q[s-1];
          wdata_valid_q[s] <= wdata_valid_q[s-1];
          rdata_valid_q[s] <= rdata_valid_q[s-1];
          cmd_room_q[s]    <= cmd_room_q[s-1];
          wdata_room_q[s]  <= wdata_room_q[s-1];
        end
      end
      cmd_q[0]   <= cmd;
      wdata_q[0] <= wdata;
      rdata_q[0] <= rdata_f;
      for (int s = 1; s < CORE_STAGES; s++) begin
        cmd_q[s]   <= cmd_q[s-1];
        wdata_q[s] <= wdata_q[s-1];
        rdata_q[s] <= rdata_q[s-1];
      end
    end

    assign cmd_f         = cmd_q[CORE_STAGES-1];
    assign cmd_f_valid   = cmd_valid_q[CORE_STAGES-1];
    assign cmd_ready     = cmd_room_q[CORE_STAGES-1];
    assign wdata_f       = wdata_q[CORE_STAGES-1];
    assign wdata_f_valid = wdata_valid_q[CORE_STAGES-1];
    assign wdata_ready   = wdata_room_q[CORE_STAGES-1];
    assign rdata         = rdata_q[CORE_STAGES-1];
    assign rdata_valid   = rdata_valid_q[CORE_STAGES-1];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(CMD_W), .DEPTH_LOG2(4), .SPARE(CORE_STAGES == 0 ? 0 : SPARE)) cmd_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_data(cmd_f), .wr_valid(cmd_f_valid), .wr_ready(cmd_f_room),
    .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_data(cmd_s), .rd_valid(cmd_s_valid), .rd_ready(cmd_s_ready),
    .rd_stamp_now(1'b0), .rd_stamp(), .rd_visible(), .rd_index()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(4), .SPARE(CORE_STAGES == 0 ? 0 : SPARE)) wdata_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_data(wdata_f), .wr_valid(wdata_f_valid), .wr_ready(wdata_f_room),
    .rd_clk(clk_sram), .rd_rst(rst_sram), .rd_data(wdata_s), .rd_valid(wdata_s_valid), .rd_ready(wdata_s_ready),
    .rd_stamp_now(1'b0), .rd_stamp(), .rd_visible(), .rd_index()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The engine side drains a pair every clk_core cycle and the SRAM fills at
  // most one every two clk_sram cycles, so this FIFO never fills.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(4)) rdata_fifo (
    .wr_clk(clk_sram), .wr_rst(rst_sram), .wr_data(rdata_s), .wr_valid(rdata_s_valid), .wr_ready(rdata_s_ready),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_data(rdata_f), .rd_valid(rdata_f_valid), .rd_ready(1'b1),
    .rd_stamp_now(1'b0), .rd_stamp(), .rd_visible(), .rd_index()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_sync clear_done_sync (.clk(clk_core), .d(clear_done_s), .q(clear_done));

  // CLEAR ENGINE
  logic        clear_active;
  logic [19:0] clear_addr;

  if (CLEAR) begin : g_clear
    logic                        done;
    logic [CLEAR_WORDS_LOG2-1:0] clear_word;

    assign clear_addr = 20'(clear_word);

    sram_clear #(.WORDS_LOG2(CLEAR_WORDS_LOG2)) clear (
      .clk_sram(clk_sram),
      .rst_sram(rst_sram),
      .advance (1'b1),
      .active  (clear_active),
      .addr    (clear_word),
      .done    (done)
    );

    // Done is reported once the last clear write has left the pipeline.
    logic [3+PIN_STAGES:0] drained;

    always_ff @(posedge clk_sram) begin
      if (rst_sram)
        drained <= '0;
      else
        drained <= {drained[2+PIN_STAGES:0], done};
    end

    assign clear_done_s = drained[3+PIN_STAGES];
  end else begin : g_no_clear
    logic out_of_reset;

    always_ff @(posedge clk_sram)
      out_of_reset <= !rst_sram;

    assign clear_active = 1'b0;
    assign clear_addr   = '0;
    assign clear_done_s = out_of_reset;
  end

  // COMMAND IN PROGRESS
  // What the issue decision needs of the command in progress is registered
  // from its next state (issue_ready, last_ready and wants_data), so issue
  // and the command FIFO's ready are one gate from registers and the
  // write-data FIFO's valid. The clear is left out of issue because it never
  // overlaps a command. No command is taken while the clear runs, and only
  // a reset, which also ends the command, starts the clear again.
  logic                   act_valid, act_valid_next;
  logic                   act_write, act_write_next;
  logic [SRAM_ADDR_W-1:0] act_addr;
  logic [4:0]             act_left;      // words still to issue
  logic                   act_last, act_last_next;  // act_left is 1
  logic                   pair_half, pair_half_next;  // second word of a write pair is held
  logic [35:0]            pair_low;
  logic                   issue_ready;   // act_valid and the turnaround done
  logic                   last_ready;    // issue_ready and act_last
  logic                   wants_data;    // act_write and no word held
  logic                   issue, take;
  logic                   turn_ready_kept, turn_ready_next;

  assign issue         = issue_ready && (!wants_data || wdata_s_valid);
  assign cmd_s_ready   = !clear_active && (!act_valid || (last_ready && (!wants_data || wdata_s_valid)));
  assign take          = cmd_s_ready && cmd_s_valid;
  assign wdata_s_ready = issue && wants_data;

  assign act_valid_next = take ? cmd_s.pairs != 4'd0 : act_valid && !(issue && act_last);
  assign act_write_next = take ? cmd_s.write : act_write;
  assign pair_half_next = pair_half ^ (issue && act_write);
  assign act_last_next  = take ? 1'b0 : issue ? act_left == 5'd2 : act_last;

  always_ff @(posedge clk_sram) begin
    // The address is cleared too, so the address pins are known from the
    // reset on rather than from the first access.
    if (rst_sram) begin
      act_valid   <= 1'b0;
      act_write   <= 1'b0;
      act_addr    <= '0;
      pair_half   <= 1'b0;
      issue_ready <= 1'b0;
      last_ready  <= 1'b0;
      wants_data  <= 1'b0;
    end else begin
      act_valid   <= act_valid_next;
      act_write   <= act_write_next;
      pair_half   <= pair_half_next;
      issue_ready <= act_valid_next && turn_ready_next;
      last_ready  <= !take && act_valid && !(issue && act_last) && turn_ready_kept && act_last_next;
      wants_data  <= act_write_next && !pair_half_next;

      if (take) begin
        act_addr <= cmd_s.addr;
        act_left <= {cmd_s.pairs, 1'b0};
      end else if (issue) begin
        act_addr <= act_addr + 1'b1;
        act_left <= act_left - 1'b1;
      end
      act_last <= act_last_next;
    end

    if (wdata_s_ready && wdata_s_valid)
      pair_low <= wdata_s[35:0];
  end

  // BUS TURNAROUND
  // A read waits WRITE_READ_IDLE cycles after a write, and a write waits
  // READ_WRITE_IDLE cycles after a read, with the SRAM deselected in
  // between. Without these cycles the FPGA and the SRAM drive DQ at once,
  // for up to 2.25 ns at the SRAM after a write and up to 1.65 ns at the
  // FPGA pads after a read. The gap is made here because every later stage
  // keeps the spacing of the issue stage.
  localparam int TURN_MAX = WRITE_READ_IDLE > READ_WRITE_IDLE ? WRITE_READ_IDLE : READ_WRITE_IDLE;
  localparam int TURN_W   = TURN_MAX > 1 ? $clog2(TURN_MAX + 1) : 1;

  logic [TURN_W-1:0] read_wait, read_wait_next;    // cycles before a read may issue
  logic [TURN_W-1:0] write_wait, write_wait_next;  // cycles before a write may issue

  always_comb begin
    read_wait_next  = read_wait == '0 ? '0 : read_wait - 1'b1;
    write_wait_next = write_wait == '0 ? '0 : write_wait - 1'b1;
    if (clear_active || (issue && act_write))
      read_wait_next = TURN_W'(WRITE_READ_IDLE);
    if (issue && !act_write)
      write_wait_next = TURN_W'(READ_WRITE_IDLE);
  end

  // A command just taken has two words or more to go, so last_ready is made
  // without the command FIFO's data.
  assign turn_ready_kept = act_write ? write_wait_next == '0 : read_wait_next == '0;
  assign turn_ready_next = take ? (cmd_s.write ? write_wait_next == '0 : read_wait_next == '0) : turn_ready_kept;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      read_wait  <= '0;
      write_wait <= '0;
    end else begin
      read_wait  <= read_wait_next;
      write_wait <= write_wait_next;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  always @(posedge clk_sram)
    if (!rst_sram) begin
      if (act_valid && clear_active)
        $fatal(1, "sram_ctrl: a command is in progress while the clear runs");
      if (issue_ready != (act_valid && (act_write ? write_wait == '0 : read_wait == '0))
          || wants_data != (act_write && !pair_half) || last_ready != (issue_ready && act_last)
          || (act_valid && act_last != (act_left == 5'd1)))
        $fatal(1, "sram_ctrl: registered issue inputs out of step with the command");
    end
`endif

  // ISSUE STAGE
  // An access leaves these registers for the pin registers in the next
  // cycle; its write data reaches the pins two cycles after it.
  logic                   op_access;
  logic                   op_write;
  logic [SRAM_ADDR_W-1:0] op_addr;
  logic [35:0]            op_word;
  logic [35:0]            word_1, word_2;
  logic                   drive_1, drive_2;

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      op_access <= 1'b0;
      op_write  <= 1'b0;
      drive_1   <= 1'b0;
      drive_2   <= 1'b0;
    end else begin
      op_access <= clear_active || issue;
      op_write  <= clear_active || act_write;
      drive_1   <= op_access && op_write;
      drive_2   <= drive_1;
    end

    op_addr <= clear_active ? {1'b0, clear_addr} : act_addr;
    op_word <= clear_active ? 36'd0 : (pair_half ? pair_low : wdata_s[71:36]);
    word_1  <= op_word;
    word_2  <= word_1;
  end

  // PIN STAGES
  // SRAM B's pins lie on three edges of the die, so every access passes
  // PIN_STAGES registers on its way from the issue stage to the pin
  // registers, and the read data passes RETURN_STAGES on its way back. The
  // floorplan spreads them along the way. Everything bound for the pins moves
  // through the same number of stages, so the order of accesses and the
  // distance between an address and its write data are those of the issue
  // stage. The stages carry the pin levels themselves (active-low select and
  // write, and a hold flag for the DQ pins), so that every pin register is
  // fed by a stage register alone.
  logic                   pin_select_n, pin_write_n;
  logic [SRAM_ADDR_W-1:0] pin_addr;
  logic [35:0]            pin_word;
  logic [35:0]            pin_hold;

  if (PIN_STAGES == 0) begin : g_no_pin_stages
    assign pin_select_n = !op_access;
    assign pin_write_n  = !(op_access && op_write);
    assign pin_addr     = op_addr;
    assign pin_word     = word_2;
    assign pin_hold     = {36{!drive_2}};
  end else begin : g_pin_stages
    logic                   select_n_q [PIN_STAGES];
    logic                   write_n_q  [PIN_STAGES];
    logic                   hold_q     [PIN_STAGES];
    logic [SRAM_ADDR_W-1:0] addr_q     [PIN_STAGES];
    logic [35:0]            word_q     [PIN_STAGES];

    always_ff @(posedge clk_sram) begin
      if (rst_sram) begin
        for (int s = 0; s < PIN_STAGES; s++) begin
          select_n_q[s] <= 1'b1;
          write_n_q[s]  <= 1'b1;
          hold_q[s]     <= 1'b1;
        end
      end else begin
        select_n_q[0] <= !op_access;
        write_n_q[0]  <= !(op_access && op_write);
        hold_q[0]     <= !drive_2;
        for (int s = 1; s < PIN_STAGES; s++) begin
          select_n_q[s] <= select_n_q[s-1];
          write_n_q[s]  <= write_n_q[s-1];
          hold_q[s]     <= hold_q[s-1];
        end
      end
      addr_q[0] <= op_addr;
      word_q[0] <= word_2;
      for (int s = 1; s < PIN_STAGES; s++) begin
        addr_q[s] <= addr_q[s-1];
        word_q[s] <= word_q[s-1];
      end
    end

    assign pin_select_n = select_n_q[PIN_STAGES-1];
    assign pin_write_n  = write_n_q[PIN_STAGES-1];
    assign pin_addr     = addr_q[PIN_STAGES-1];
    assign pin_word     = word_q[PIN_STAGES-1];
    assign pin_hold     = {36{hold_q[PIN_STAGES-1]}};
  end

  // PINS
  // Interface words are {data, parity}; the pins carry data on DQ[31:0] and
  // byte parity on DQ[35:32].
  logic [35:0] pin_rdata;

  sram_phy #(
    .DATA_TAPS  (DATA_TAPS),
    .PARITY_TAPS  (PARITY_TAPS),
    .DQ_GROUP     (DQ_GROUP),
    .CONTROL_GROUP(CONTROL_GROUP)
  ) phy (
    .clk_sram    (clk_sram),
    .rst_pins    (rst_pins),
    .select_n    (pin_select_n),
    .write_n     (pin_write_n),
    .addr        (pin_addr),
    .wdata       ({pin_word[3:0], pin_word[35:4]}),
    .hold        ({pin_hold[3:0], pin_hold[35:4]}),
    .rdata       (pin_rdata),
    .sram_clk    (sram_clk),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv    (sram_adv),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq)
  );

  // RETURN STAGES
  logic [35:0] return_rdata;

  if (RETURN_STAGES == 0) begin : g_no_return_stages
    assign return_rdata = pin_rdata;
  end else begin : g_return_stages
    logic [35:0] rdata_q [RETURN_STAGES];

    always_ff @(posedge clk_sram) begin
      rdata_q[0] <= pin_rdata;
      for (int s = 1; s < RETURN_STAGES; s++)
        rdata_q[s] <= rdata_q[s-1];
    end

    assign return_rdata = rdata_q[RETURN_STAGES-1];
  end

  // READ RETURN
  // read_due[i] marks a read that left the issue stage i cycles ago.
  localparam int DUE = READ_LATENCY + PIN_STAGES + RETURN_STAGES;
  logic [DUE:0] read_due;
  logic                  read_half;
  logic [35:0]           read_high;
  logic [35:0]           read_word;

  assign read_word = {return_rdata[31:0], return_rdata[35:32]};

  always_ff @(posedge clk_sram) begin
    if (rst_sram) begin
      read_due  <= '0;
      read_half <= 1'b0;
    end else begin
      read_due <= {read_due[DUE-1:0], op_access && !op_write};
      if (read_due[DUE])
        read_half <= !read_half;
    end

    if (read_due[DUE] && !read_half)
      read_high <= read_word;
  end

  assign rdata_s       = {read_high, read_word};
  assign rdata_s_valid = read_due[DUE] && read_half;

endmodule
