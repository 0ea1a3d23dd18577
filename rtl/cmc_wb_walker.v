// Clear walker and park buffer

module cmc_wb_walker (
  input         clk,
  input         rst_n,

  // clear command
  input         clear_start,
  input  [2:0]  clear_inst,
  input  [7:0]  clear_base,
  input  [3:0]  clear_size,
  output        clear_busy,
  output        clear_done,

  // fill bus operations
  input         bus_busy,
  input  [3:0]  fill_credit,
  output        beat_valid,
  output [2:0]  beat_op,
  output [1:0]  beat_bank,
  output [2:0]  beat_inst,
  output [5:0]  beat_set,
  output [1:0]  beat_way,
  output [1:0]  beat_port,
  output [7:0]  beat_id,
  output [5:0]  beat_sector,
  output [3:0]  beat_wdata,
  output        beat_read,

  // evict bus events
  input  [3:0]  marker,
  input         park_push,
  input  [30:0] park_entry,
  output        park_full,

  // evict channels, for the order of the walk
  input  [3:0]  evict_arrival,
  input  [3:0]  channel_empty,
  input  [11:0] intake_level,
  input  [3:0]  intake_writeback,
  input  [3:0]  intake_credit,

  // read-modify-write slots
  input  [3:0]  slot_busy,
  input  [3:0]  slot_write_issued
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_BEGIN = 3'd1;
  localparam [2:0] STATE_FLUSH = 3'd2;
  localparam [2:0] STATE_FLUSH_WAIT = 3'd3;
  localparam [2:0] STATE_HOLD = 3'd4;
  localparam [2:0] STATE_REPLAY = 3'd5;
  localparam [2:0] STATE_RELEASE = 3'd6;

  localparam [2:0] OP_FLUSH = 3'd1;
  localparam [2:0] OP_REPLAY = 3'd2;
  localparam [2:0] OP_CLEAR_BEGIN = 3'd3;
  localparam [2:0] OP_HOLD = 3'd4;
  localparam [2:0] OP_RELEASE = 3'd5;

  localparam [2:0] ORDER_IDLE = 3'd0;
  localparam [2:0] ORDER_CREDIT = 3'd1;
  localparam [2:0] ORDER_SETTLE = 3'd2;
  localparam [2:0] ORDER_DRAIN = 3'd3;
  localparam [2:0] ORDER_POP = 3'd4;

  localparam [1:0] FILL_CREDITS = 2'd2;

  reg  [2:0]  state;
  reg  [2:0]  inst_q;
  reg  [7:0]  base_q;
  reg  [7:0]  mask_q;
  reg  [7:0]  offset;
  reg         busy_q;
  reg         done_q;
  reg  [3:0]  markers;
  reg  [3:0]  drain;
  reg  [7:0]  credits;
  reg  [5:0]  park_write_pointer;
  reg  [5:0]  park_read_pointer;
  reg  [6:0]  park_count;
  reg         push_pending;
  reg  [30:0] push_entry;
  reg         read_pending;
  reg         staging_valid;
  reg  [30:0] staging;
  reg  [2:0]  order_state;
  reg  [1:0]  order_bank;
  reg  [2:0]  order_beats;
  reg  [2:0]  order_remaining;
  reg         order_credit;

  wire [7:0]  start_mask;
  wire [7:0]  global_set;
  wire [1:0]  flush_bank;
  wire [1:0]  replay_bank;
  wire [3:0]  credit_free;
  wire        credits_full;
  wire        park_empty;
  wire        send_begin;
  wire        send_flush;
  wire        send_hold;
  wire        send_replay;
  wire        send_release;
  wire        finish;
  wire        replay_read;
  wire [3:0]  sent;
  wire        order_idle;
  wire        order_drained;
  wire [2:0]  order_level;
  wire        order_writeback;
  // The macro is 64 bits wide and an entry uses the low 31
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] park_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Decode the range of 2^k global sets
  assign start_mask = ~(8'hFF << clear_size);
  assign global_set = base_q | offset;
  assign flush_bank = global_set[1:0];
  assign replay_bank = staging[30:29];

  // Check the fill credits of each bank
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      localparam [1:0] BANK = b;
      assign credit_free[b] = (credits[2*b +: 2] != 2'd0);
      assign sent[b] = (send_flush & (flush_bank == BANK)) | (send_replay & (replay_bank == BANK));
    end
  endgenerate

  assign credits_full = (credits == {4{FILL_CREDITS}});
  assign park_empty = (park_count == 7'd0) & ~push_pending & ~read_pending & ~staging_valid;

  // Choose the beat of this cycle, after any fill on the bus
  assign send_begin = (state == STATE_BEGIN) & ~bus_busy;
  assign send_flush = (state == STATE_FLUSH) & ~bus_busy & credit_free[flush_bank] & order_idle;
  assign send_hold = (state == STATE_HOLD) & ~bus_busy;
  assign send_replay = (state == STATE_REPLAY) & staging_valid & ~bus_busy & credit_free[replay_bank];
  assign send_release = (state == STATE_RELEASE) & ~bus_busy;
  assign finish = (state == STATE_REPLAY) & (&markers) & park_empty & credits_full & (drain == 4'd0);

  // Read the next parked operation once every marker is in
  assign replay_read = (state == STATE_REPLAY) & (&markers) & (park_count != 7'd0) & ~read_pending & (~staging_valid | send_replay);

  // Step through the clear
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      inst_q <= 3'd0;
      base_q <= 8'd0;
      mask_q <= 8'd0;
      offset <= 8'd0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (clear_start) begin
            state <= STATE_BEGIN;
            inst_q <= clear_inst;
            base_q <= clear_base & ~start_mask;
            mask_q <= start_mask;
            offset <= 8'd0;
            busy_q <= 1'b1;
          end
        end
        STATE_BEGIN: begin
          if (send_begin)
            state <= STATE_FLUSH;
        end
        STATE_FLUSH: begin
          if (send_flush) begin
            offset <= offset + 8'd1;
            if (offset == mask_q)
              state <= STATE_FLUSH_WAIT;
          end
        end
        STATE_FLUSH_WAIT: begin
          if (credits_full)
            state <= STATE_HOLD;
        end
        STATE_HOLD: begin
          if (send_hold)
            state <= STATE_REPLAY;
        end
        STATE_REPLAY: begin
          if (finish)
            state <= STATE_RELEASE;
        end
        STATE_RELEASE: begin
          if (send_release) begin
            state <= STATE_IDLE;
            busy_q <= 1'b0;
            done_q <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold each FLUSH until the writebacks of the one before it are taken
  // The intake serves the banks round-robin, so writebacks of two sets in
  // flight together could reach the slots out of walk order. A FLUSH has
  // ended at its bank when its fill credit returns, and its writebacks are
  // then in the bank's evict queue, which holds at most eight beats. They
  // have left it once the channel shows an empty queue or eight beats have
  // arrived, and are taken once the intake has popped what it held then or
  // holds no writeback at all.
  assign order_idle = (order_state == ORDER_IDLE);
  assign order_drained = channel_empty[order_bank] | ((order_beats == 3'd7) & evict_arrival[order_bank]);
  assign order_level = intake_level[3*order_bank +: 3];
  assign order_writeback = intake_writeback[order_bank];

  // Register the FLUSH's returning credit before the state logic. The fill credit comes from the
  // bank late in the cycle, and through the state logic it missed setup by 68 ps at the global
  // route (run 049). Waiting a cycle more only delays the drain check.
  always @(posedge clk) begin
    if (!rst_n)
      order_credit <= 1'b0;
    else
      order_credit <= (order_state == ORDER_CREDIT) & fill_credit[order_bank];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      order_state <= ORDER_IDLE;
      order_bank <= 2'd0;
      order_beats <= 3'd0;
      order_remaining <= 3'd0;
    end else begin
      case (order_state)
        ORDER_IDLE: begin
          if (send_flush) begin
            order_state <= ORDER_CREDIT;
            order_bank <= flush_bank;
          end
        end
        ORDER_CREDIT: begin
          order_beats <= 3'd0;
          if (order_credit)
            order_state <= ORDER_SETTLE;
        end
        ORDER_SETTLE: begin
          order_state <= ORDER_DRAIN;
        end
        ORDER_DRAIN: begin
          order_beats <= order_beats + {2'd0, evict_arrival[order_bank]};
          order_remaining <= order_level;
          if (order_drained)
            order_state <= ((order_level == 3'd0) | ~order_writeback) ? ORDER_IDLE : ORDER_POP;
        end
        ORDER_POP: begin
          order_remaining <= order_remaining - {2'd0, intake_credit[order_bank]};
          if (((order_remaining == 3'd1) & intake_credit[order_bank]) | ~order_writeback)
            order_state <= ORDER_IDLE;
        end
        default: begin
          order_state <= ORDER_IDLE;
        end
      endcase
    end
  end

  // Collect the markers and the slots that hold walk writebacks
  // A slot busy when a marker is taken may hold a writeback from before that
  // marker, so the release waits until each such slot has sent its write.
  always @(posedge clk) begin
    if (!rst_n) begin
      markers <= 4'd0;
      drain <= 4'd0;
    end else begin
      if ((state == STATE_IDLE) & clear_start)
        markers <= 4'd0;
      else
        markers <= markers | marker;
      drain <= (drain | (slot_busy & {4{|marker}})) & ~slot_write_issued;
    end
  end

  // Count fill credits per bank
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_credit
      always @(posedge clk) begin
        if (!rst_n)
          credits[2*b +: 2] <= FILL_CREDITS;
        else if (fill_credit[b] & ~sent[b])
          credits[2*b +: 2] <= credits[2*b +: 2] + 2'd1;
        else if (~fill_credit[b] & sent[b])
          credits[2*b +: 2] <= credits[2*b +: 2] - 2'd1;
      end
    end
  endgenerate

  // Append parks and read them back in order
  // A park is written one cycle after dispatch, to keep the count update off
  // the dispatch path, so the full flag counts the write in flight.
  always @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      push_entry <= 31'd0;
    end else begin
      push_pending <= park_push;
      push_entry <= park_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      park_write_pointer <= 6'd0;
      park_read_pointer <= 6'd0;
      park_count <= 7'd0;
      read_pending <= 1'b0;
      staging_valid <= 1'b0;
      staging <= 31'd0;
    end else begin
      if (push_pending)
        park_write_pointer <= park_write_pointer + 6'd1;
      if (replay_read)
        park_read_pointer <= park_read_pointer + 6'd1;
      if (push_pending & ~replay_read)
        park_count <= park_count + 7'd1;
      else if (~push_pending & replay_read)
        park_count <= park_count - 7'd1;
      read_pending <= replay_read;
      if (read_pending) begin
        staging_valid <= 1'b1;
        staging <= park_read_data[30:0];
      end else if (send_replay) begin
        staging_valid <= 1'b0;
      end
    end
  end

  cmc_park_ram u_park (
    .clk   (clk),
    .wen   (push_pending),
    .waddr (park_write_pointer),
    .wdata ({33'd0, push_entry}),
    .ren   (replay_read),
    .raddr (park_read_pointer),
    .rdata (park_read_data)
  );

  assign park_full = park_count[6] | ((park_count == 7'd63) & push_pending);

  // Form the beat
  assign beat_valid = send_begin | send_flush | send_hold | send_replay | send_release;
  assign beat_op = send_flush ? OP_FLUSH : send_replay ? OP_REPLAY : send_begin ? OP_CLEAR_BEGIN : send_hold ? OP_HOLD : OP_RELEASE;
  assign beat_bank = send_replay ? replay_bank : flush_bank;
  assign beat_inst = inst_q;
  assign beat_set = send_replay ? staging[28:23] : global_set[7:2];
  assign beat_way = staging[22:21];
  assign beat_port = staging[20:19];
  assign beat_id = staging[18:11];
  assign beat_read = staging[10];
  assign beat_sector = staging[9:4];
  assign beat_wdata = staging[3:0];

  assign clear_busy = busy_q;
  assign clear_done = done_q;

endmodule
