// Bank partition

module cmc_bank #(
  parameter FILL_ENTRIES = 4
) (
  input          clk,
  input          rst_n,

  // configuration
  input  [1:0]   cfg_bank_id,
  input  [7:0]   cfg_enable,
  input  [63:0]  cfg_base,
  input  [31:0]  cfg_size,
  input          cfg_inject_parity,
  output         cfg_parity_error,

  // requests from the crossbar
  input          req_valid,
  input  [1:0]   req_port,
  input  [1:0]   req_op,
  input  [2:0]   req_inst,
  input  [7:0]   req_id,
  input  [3:0]   req_wdata,
  input  [5:0]   req_sector,
  input  [21:0]  req_line,
  output         req_credit,

  // responses to the port merge
  output         rsp_valid,
  output [1:0]   rsp_port,
  output [7:0]   rsp_id,
  output [3:0]   rsp_status,
  output [3:0]   rsp_ctag,

  // fill bus
  input          fill_valid,
  input  [1:0]   fill_bank,
  input  [2:0]   fill_op,
  input  [2:0]   fill_entry,
  input          fill_err,
  input  [2:0]   fill_inst,
  input  [5:0]   fill_set,
  input  [1:0]   fill_way,
  input  [1:0]   fill_port,
  input  [7:0]   fill_id,
  input  [5:0]   fill_sector,
  input  [3:0]   fill_wdata,
  input          fill_read,
  input  [255:0] fill_data,
  output         fill_credit,

  // evict bus
  output         evict_valid,
  output [2:0]   evict_kind,
  output [21:0]  evict_line,
  output [2:0]   evict_entry,
  output [5:0]   evict_set,
  output [1:0]   evict_way,
  output [1:0]   evict_port,
  output [7:0]   evict_id,
  output [5:0]   evict_sector,
  output [3:0]   evict_wdata,
  output         evict_read,
  output [255:0] evict_data,
  input          evict_credit,

  // scan
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in is connected only when the chains are stitched after synthesis
  input  [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0]   scan_out
);

  // Pipeline operation kinds
  localparam KIND_LOOKUP = 3'd0;
  localparam KIND_FLUSH = 3'd1;
  localparam KIND_REPLAY = 3'd2;
  localparam KIND_INSTALL = 3'd3;
  localparam KIND_MARKER = 3'd4;

  // Response status
  localparam STATUS_READ = 4'h0;
  localparam STATUS_WRITE_ACK = 4'h1;
  localparam STATUS_ERR_OPCODE = 4'h8;
  localparam STATUS_ERR_CLEARING = 4'h9;
  localparam STATUS_ERR_DISABLED = 4'hA;
  localparam STATUS_ERR_UNCORRECTABLE = 4'hB;
  localparam STATUS_ERR_TAG_PARITY = 4'hC;

  // Evict bus kinds
  localparam EVICT_FETCH = 3'd0;
  localparam EVICT_WRITE = 3'd2;
  localparam EVICT_PARK = 3'd3;
  localparam EVICT_MARKER = 3'd4;

  // Fill bus operations
  localparam FILL_OP_FILL = 3'd0;
  localparam FILL_OP_FLUSH = 3'd1;
  localparam FILL_OP_REPLAY = 3'd2;
  localparam FILL_OP_CLEAR_BEGIN = 3'd3;
  localparam FILL_OP_HOLD = 3'd4;
  localparam FILL_OP_RELEASE = 3'd5;

  genvar g;

  // Configuration registers

  reg [7:0]  enable_q;
  reg [63:0] base_q;
  reg [31:0] size_q;
  reg        inject_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 8'd0;
      inject_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      inject_q <= cfg_inject_parity;
    end
  end

  always @(posedge clk) begin
    base_q <= cfg_base;
    size_q <= cfg_size;
  end

  // Fill bus decode and clear state

  wire fill_here = fill_valid && fill_bank == cfg_bank_id;
  wire line_beat = fill_here && fill_op == FILL_OP_FILL;
  wire flush_beat = fill_here && fill_op == FILL_OP_FLUSH;
  wire replay_beat = fill_here && fill_op == FILL_OP_REPLAY;
  wire begin_beat = fill_valid && fill_op == FILL_OP_CLEAR_BEGIN;
  wire hold_beat = fill_valid && fill_op == FILL_OP_HOLD;
  wire release_beat = fill_valid && fill_op == FILL_OP_RELEASE;

  reg       clearing;
  reg [2:0] clear_inst;
  reg       holding;
  reg       marker_due;
  reg [4:0] park_credits;

  wire park_take;
  wire park_give;
  wire marker_issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_inst <= 3'd0;
      holding <= 1'b0;
      marker_due <= 1'b0;
      park_credits <= 5'd16;
    end else begin
      if (begin_beat) begin
        clearing <= 1'b1;
        clear_inst <= fill_inst;
      end
      if (hold_beat) begin
        holding <= 1'b1;
        marker_due <= 1'b1;
      end
      if (marker_issue)
        marker_due <= 1'b0;
      if (release_beat) begin
        clearing <= 1'b0;
        holding <= 1'b0;
      end
      if (begin_beat)
        park_credits <= 5'd16;
      else
        park_credits <= park_credits - {4'd0, park_take} + {4'd0, park_give};
    end
  end

  // Queues

  wire        head_valid;
  wire [46:0] head_data;
  wire        req_issue;

  cmc_bank_input_queue #(
    .WIDTH (47)
  ) u_input_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (req_valid),
    .push_data  ({req_port, req_op, req_inst, req_id, req_wdata, req_sector, req_line}),
    .pop        (req_issue),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  wire [1:0]  head_port = head_data[46:45];
  wire [1:0]  head_op = head_data[44:43];
  wire [2:0]  head_inst = head_data[42:40];
  wire [7:0]  head_id = head_data[39:32];
  wire [3:0]  head_wdata = head_data[31:28];
  wire [5:0]  head_sector = head_data[27:22];
  wire [21:0] head_line = head_data[21:0];
  wire        head_write = head_op == 2'b01;

  wire        op_valid;
  wire [32:0] op_data;
  wire        op_pop;

  cmc_bank_op_queue #(
    .WIDTH (33)
  ) u_op_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (flush_beat || replay_beat),
    .push_data  ({replay_beat, fill_inst, fill_set, fill_way, fill_sector, fill_wdata, fill_read, fill_port, fill_id}),
    .pop        (op_pop),
    .head_valid (op_valid),
    .head_data  (op_data),
    .credit     (fill_credit)
  );

  wire       op_replay = op_data[32];
  wire [2:0] op_inst = op_data[31:29];
  wire [5:0] op_set = op_data[28:23];
  wire [1:0] op_way = op_data[22:21];
  wire [5:0] op_sector = op_data[20:15];
  wire [3:0] op_wdata = op_data[14:11];
  wire       op_read = op_data[10];
  wire [1:0] op_port = op_data[9:8];
  wire [7:0] op_id = op_data[7:0];

  // Pipeline registers

  reg        s3_valid;
  reg [2:0]  s3_kind;
  reg        s3_error;
  reg [3:0]  s3_status;
  reg        s3_write;
  reg [2:0]  s3_inst;
  reg [21:0] s3_line;
  reg [5:0]  s3_sector;
  reg [3:0]  s3_wdata;
  reg [1:0]  s3_port;
  reg [7:0]  s3_id;
  reg [5:0]  s3_set;
  reg [1:0]  s3_way;
  reg        s3_credit;
  reg [2:0]  s3_entry;
  reg        s3_final;
  reg        s3_mode;
  reg        s3_respond;
  reg [3:0]  s3_ctag;
  reg        s3_dirty;
  reg        s3_word_s4;
  reg        s3_word_s5;

  reg        s4_valid;
  reg [2:0]  s4_kind;
  reg        s4_error;
  reg [3:0]  s4_status;
  reg        s4_write;
  reg [2:0]  s4_inst;
  reg [21:0] s4_line;
  reg [5:0]  s4_sector;
  reg [3:0]  s4_wdata;
  reg [1:0]  s4_port;
  reg [7:0]  s4_id;
  reg [5:0]  s4_set;
  reg [1:0]  s4_way;
  reg        s4_credit;
  reg [2:0]  s4_entry;
  reg        s4_final;
  reg        s4_mode;
  reg        s4_respond;
  reg [3:0]  s4_ctag;
  reg        s4_dirty;
  reg [3:0]  s4_match;
  reg [3:0]  s4_own;
  reg [3:0]  s4_parity_good;
  reg [87:0] s4_tags;
  reg [3:0]  s4_state_valid;
  reg [3:0]  s4_state_dirty;
  reg [3:0]  s4_state_pinned;
  reg [2:0]  s4_state_plru;
  reg        s4_same_set_ahead;
  reg        s4_same_line_ahead;
  reg        s4_word_s5;
  reg [FILL_ENTRIES-1:0] s4_fb_match;
  reg [3:0]  s4_fb_reserved;

  // Line state read in cycle 3
  wire [3:0] state_valid;
  wire [3:0] state_dirty;
  wire [3:0] state_pinned;
  wire [2:0] state_plru;

  // What the operation one ahead wrote at the end of its cycle 4
  reg [3:0]  ahead_valid;
  reg [3:0]  ahead_dirty;
  reg [3:0]  ahead_pinned;
  reg [2:0]  ahead_plru;
  reg        ahead_alloc;
  reg        ahead_alloc_install;
  reg [2:0]  ahead_alloc_index;
  reg [1:0]  ahead_alloc_way;
  reg        ahead_release;

  reg        s5_respond;
  reg [3:0]  s5_status;
  reg [3:0]  s5_ctag;
  reg        s5_from_data;
  reg [1:0]  s5_port;
  reg [7:0]  s5_id;
  reg        s5_macro;
  reg [4:0]  s5_nibble;
  reg        s5_merge;
  reg [3:0]  s5_wdata;
  reg [5:0]  s5_set;
  reg [1:0]  s5_way;
  reg        s5_capture;
  reg        s5_swap;
  reg [3:0]  s5_drop;

  // Classify the operations in flight
  wire s3_lookup = s3_valid && s3_kind == KIND_LOOKUP && !s3_error;
  wire s4_lookup = s4_valid && s4_kind == KIND_LOOKUP && !s4_error;
  wire s3_install = s3_valid && s3_kind == KIND_INSTALL;
  wire s4_install = s4_valid && s4_kind == KIND_INSTALL;
  wire s3_pushes = s3_lookup || (s3_valid && (s3_kind == KIND_FLUSH || s3_kind == KIND_MARKER));
  wire s4_pushes = s4_lookup || (s4_valid && (s4_kind == KIND_FLUSH || s4_kind == KIND_MARKER));
  wire s3_writes = s3_write && (s3_lookup || (s3_valid && s3_kind == KIND_REPLAY));
  wire s4_writes = s4_write && (s4_lookup || (s4_valid && s4_kind == KIND_REPLAY));
  wire s3_data_free = !s3_valid || s3_kind == KIND_MARKER || (s3_kind == KIND_LOOKUP && s3_error) || (s3_kind == KIND_INSTALL && !(s3_final && s3_mode));
  wire s4_data_free = !s4_valid || s4_kind == KIND_MARKER || (s4_kind == KIND_LOOKUP && s4_error) || (s4_kind == KIND_INSTALL && !(s4_final && s4_mode));

  // Buffers

  // fill buffer
  wire [FILL_ENTRIES-1:0] fb_match_vec;
  wire [FILL_ENTRIES-1:0] fb_active;
  wire [7:0]   fb_install_wide;
  wire [3:0]   fb_reserved;
  reg          fb_match_any;
  reg  [2:0]   fb_match_index;
  wire         fb_match_install;
  wire [2:0]   fb_free_index;
  wire [2:0]   fb_free_count;
  wire         fb_head_match;
  wire [2:0]   fb_head_count;
  wire         fb_alloc;
  wire         fb_alloc_install;
  wire         fb_alloc_cancel;
  wire [1:0]   fb_alloc_way;
  wire         fb_join;
  wire [21:0]  fb_waiter_in;
  wire         fb_ready_any;
  wire [2:0]   fb_ready_index;
  wire [2:0]   inst_select;
  wire [1:0]   inst_waiter;
  wire         fb_clear_ready;
  wire [2:0]   fb_select_count;
  wire         fb_select_install;
  wire         fb_select_err;
  wire         fb_select_cancel;
  wire [2:0]   fb_select_owner;
  wire [21:0]  fb_select_line;
  wire [5:0]   fb_select_set;
  wire [1:0]   fb_select_way;
  wire [21:0]  fb_select_waiter;
  wire [255:0] fb_select_data;
  wire         fb_release;

  cmc_bank_fill_buffer #(
    .ENTRIES (FILL_ENTRIES)
  ) u_fill_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .fill_write         (line_beat),
    .fill_entry         (fill_entry),
    .fill_err           (fill_err),
    .fill_data          (fill_data),
    .clear_begin        (begin_beat),
    .clear_inst         (fill_inst),
    .lookup_inst        (s3_inst),
    .lookup_line        (s3_line),
    .lookup_set         (s3_set),
    .match_vec          (fb_match_vec),
    .reserved_ways      (fb_reserved),
    .active_vec         (fb_active),
    .install_wide       (fb_install_wide),
    .free_index         (fb_free_index),
    .free_count         (fb_free_count),
    .head_inst          (head_inst),
    .head_line          (head_line),
    .head_match         (fb_head_match),
    .head_count         (fb_head_count),
    .alloc              (fb_alloc),
    .alloc_index        (fb_free_index),
    .alloc_owner        (s4_inst),
    .alloc_line         (s4_line),
    .alloc_set          (s4_set),
    .alloc_install      (fb_alloc_install),
    .alloc_cancel       (fb_alloc_cancel),
    .alloc_way          (fb_alloc_way),
    .add_waiter         (fb_join),
    .add_index          (fb_match_index),
    .waiter_in          (fb_waiter_in),
    .ready_any          (fb_ready_any),
    .ready_index        (fb_ready_index),
    .select_index       (inst_select),
    .select_waiter      (inst_waiter),
    .clear_ready        (fb_clear_ready),
    .select_count       (fb_select_count),
    .select_install     (fb_select_install),
    .select_err         (fb_select_err),
    .select_cancel      (fb_select_cancel),
    .select_owner       (fb_select_owner),
    .select_line        (fb_select_line),
    .select_set         (fb_select_set),
    .select_way         (fb_select_way),
    .select_waiter_data (fb_select_waiter),
    .select_data        (fb_select_data),
    .release_entry      (fb_release),
    .release_index      (s4_entry)
  );

  // write buffer
  wire         wb_hit0;
  wire         wb_hit1;
  wire [127:0] wb_forward0;
  wire [127:0] wb_forward1;
  wire [127:0] merged_word;
  wire [1:0]   macro_use;
  wire [1:0]   wb_drain;
  wire [7:0]   wb_drain_addr0;
  wire [7:0]   wb_drain_addr1;
  wire [127:0] wb_drain_data0;
  wire [127:0] wb_drain_data1;
  wire [2:0]   wb_free_count;
  wire         wb_aged;
  wire         wb_merge;
  wire [1:0]   wb_pending;

  cmc_bank_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .forward_set   (s5_set),
    .forward_way   (s5_way),
    .forward_hit0  (wb_hit0),
    .forward_hit1  (wb_hit1),
    .forward_data0 (wb_forward0),
    .forward_data1 (wb_forward1),
    .write         (s5_merge),
    .write_macro   (s5_macro),
    .write_data    (merged_word),
    .write_merge   (wb_merge),
    .drop          (s5_drop != 4'b0000),
    .drop_ways     (s5_drop),
    .macro_busy    (macro_use),
    .drain         (wb_drain),
    .drain_addr0   (wb_drain_addr0),
    .drain_addr1   (wb_drain_addr1),
    .drain_data0   (wb_drain_data0),
    .drain_data1   (wb_drain_data1),
    .free_count    (wb_free_count),
    .pending       (wb_pending),
    .aged          (wb_aged)
  );

  // evict queue
  wire         eq_push;
  wire [80:0]  eq_record;
  wire         eq_claim;
  wire         eq_data_busy;
  wire [2:0]   eq_count;
  wire [255:0] evict_line_data;

  cmc_bank_evict_queue u_evict_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (eq_push),
    .push_record  (eq_record),
    .capture      (s5_capture),
    .capture_data (evict_line_data),
    .claim        (eq_claim),
    .data_busy    (eq_data_busy),
    .count        (eq_count),
    .evict_valid  (evict_valid),
    .evict_kind   (evict_kind),
    .evict_line   (evict_line),
    .evict_entry  (evict_entry),
    .evict_set    (evict_set),
    .evict_way    (evict_way),
    .evict_port   (evict_port),
    .evict_id     (evict_id),
    .evict_sector (evict_sector),
    .evict_wdata  (evict_wdata),
    .evict_read   (evict_read),
    .evict_data   (evict_data),
    .evict_credit (evict_credit)
  );

  // Cycle 2: issue and tag read

  // Derive the set and the early errors of the queue head
  wire [5:0] head_set;

  cmc_bank_set_index u_set_index (
    .base     (base_q[8*head_inst+2 +: 6]),
    .size     (size_q[4*head_inst +: 4]),
    .line_low (head_line[5:0]),
    .set      (head_set)
  );

  wire       head_bad_op = head_op[1];
  wire       head_clearing = clearing && head_inst == clear_inst;
  wire       head_disabled = !enable_q[head_inst];
  wire       head_error = head_bad_op || head_clearing || head_disabled;
  wire [3:0] head_status = head_bad_op ? STATUS_ERR_OPCODE : head_clearing ? STATUS_ERR_CLEARING : STATUS_ERR_DISABLED;

  // Check that every resource a miss may need is sure
  wire [2:0] alloc_inflight = {2'b00, s3_lookup} + {2'b00, s4_lookup};
  wire [2:0] push_inflight = {2'b00, s3_pushes} + {2'b00, s4_pushes};
  reg        head_word_s5;
  wire       head_line_s3 = s3_inst == head_inst && s3_line == head_line;
  wire       head_line_s4 = s4_inst == head_inst && s4_line == head_line;
  wire [1:0] same_inflight = {1'b0, s3_lookup && head_line_s3} + {1'b0, s4_lookup && head_line_s4};

  // Count the writes in flight that still need a write-buffer entry. A lookup
  // write with the same instance, line and sector[0] as an older write in flight
  // hits the same word and merges into that one's entry, or finds it drained
  // and takes the entry that the drain freed.
  wire       head_word_s3 = s3_lookup && s3_write && head_line_s3 && s3_sector[0] == head_sector[0];
  wire       head_word_s4 = s4_lookup && s4_write && head_line_s4 && s4_sector[0] == head_sector[0];
  wire       head_merges = head_word_s3 || head_word_s4 || (head_word_s5 && s5_merge);
  wire       s5_new = s5_merge && !wb_merge;
  wire       s4_new = s4_writes && !(s4_word_s5 && s5_merge);
  wire       s3_new = s3_writes && !(s3_word_s4 && s4_writes) && !(s3_word_s5 && s5_merge);
  wire [2:0] write_inflight = {2'b00, s3_new} + {2'b00, s4_new} + {2'b00, s5_new};
  wire       fill_room = fb_free_count > alloc_inflight;
  wire       evict_room = (eq_count + push_inflight) < 3'd4;

  // Credit the drains that are certain before the head merges. A macro with
  // a buffered word drains one entry in the next two cycles if either is free
  // of array access, except that a write merging into the draining entry keeps
  // it. A merge counted as a new entry still balances; the uncounted merges of
  // the writes in cycle 5 and the one behind it do not, so they void the credit.
  wire       merge_now = s5_merge && wb_merge;
  wire       merge_next = s4_writes && s4_word_s5 && s5_merge;
  wire       drain_credit0 = wb_pending[0] && ((s4_data_free && !(merge_now && !s5_macro)) || (s3_data_free && !(merge_next && !s5_macro)));
  wire       drain_credit1 = wb_pending[1] && ((s4_data_free && !(merge_now && s5_macro)) || (s3_data_free && !(merge_next && s5_macro)));

  wire [3:0] wb_space = {1'b0, wb_free_count} + {3'd0, drain_credit0} + {3'd0, drain_credit1};
  wire       wb_room = wb_space > {1'b0, write_inflight};
  wire       head_wb_room = wb_room || head_merges;
  wire       waiter_full = fb_head_match && ({1'b0, fb_head_count} + {2'b00, same_inflight}) >= 4'd4;
  wire       park_room = !clearing || park_credits != 5'd0;
  wire       head_room = head_error || (fill_room && evict_room && (!head_write || head_wb_room) && !waiter_full && park_room);

  // Hold one request so that an old or full write buffer drains
  wire drain_needed = wb_aged || wb_free_count == 3'd0 || (head_write && !head_wb_room);
  wire drain_hold = drain_needed && !s3_data_free && !s4_data_free;

  // Install sequencer
  reg       inst_running;
  reg [2:0] inst_entry;
  reg [1:0] inst_index;
  reg       inst_mode;
  reg       inst_fail;
  reg [3:0] inst_fail_status;
  reg       inst_dirty;

  // Start only when no lookup ahead can still join the entry
  wire inst_start = !inst_running && fb_ready_any && !s3_lookup && !s4_lookup && !s3_install && !s4_install;
  wire inst_issue = inst_running || inst_start;
  wire inst_waiting = fb_ready_any && !inst_running;
  wire inst_final = ({1'b0, inst_waiter} + 3'd1) >= fb_select_count;

  assign inst_select = inst_running ? inst_entry : fb_ready_index;
  assign inst_waiter = inst_running ? inst_index : 2'd0;

  wire       pass_mode = inst_running ? inst_mode : (fb_select_install && !fb_select_err && !fb_select_cancel);
  wire       pass_fail = inst_running ? inst_fail : (fb_select_err || fb_select_cancel);
  wire [3:0] pass_fail_status = inst_running ? inst_fail_status : (fb_select_cancel ? STATUS_ERR_CLEARING : STATUS_ERR_UNCORRECTABLE);

  wire       waiter_write = fb_select_waiter[21];
  wire       waiter_silent = fb_select_waiter[20];
  wire [1:0] waiter_port = fb_select_waiter[19:18];
  wire [7:0] waiter_id = fb_select_waiter[17:10];
  wire [5:0] waiter_sector = fb_select_waiter[9:4];
  wire [3:0] waiter_wdata = fb_select_waiter[3:0];

  // Apply the waiters to the line in arrival order
  reg  [255:0] work_line;
  wire [255:0] pass_source = inst_running ? work_line : fb_select_data;
  wire [3:0]   pass_value = pass_source[4*waiter_sector +: 4];
  wire [255:0] pass_merged;

  generate
    for (g = 0; g < 64; g = g + 1) begin : g_pass_sector
      localparam [5:0] SECTOR = g;
      assign pass_merged[4*g+3:4*g] = (waiter_write && waiter_sector == SECTOR) ? waiter_wdata : pass_source[4*g+3:4*g];
    end
  endgenerate

  wire work_clk;

  cmc_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (inst_issue),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always @(posedge work_clk) begin
    work_line <= pass_merged;
  end

  wire       pass_dirty = (inst_running && inst_dirty) || (waiter_write && pass_mode);
  wire       pass_respond = !waiter_silent;
  wire [3:0] pass_status = pass_fail ? pass_fail_status : (waiter_write ? STATUS_WRITE_ACK : STATUS_READ);
  wire [3:0] pass_ctag = (pass_fail || waiter_write) ? 4'd0 : pass_value;

  always @(posedge clk) begin
    if (!rst_n)
      inst_running <= 1'b0;
    else if (inst_issue)
      inst_running <= !inst_final;
  end

  always @(posedge clk) begin
    if (inst_issue) begin
      inst_entry <= inst_select;
      inst_index <= inst_waiter + 2'd1;
      inst_mode <= pass_mode;
      inst_fail <= pass_fail;
      inst_fail_status <= pass_fail_status;
      inst_dirty <= pass_dirty;
    end
  end

  assign fb_clear_ready = inst_issue && inst_final;

  // Flush and replay issue
  reg flush_busy;

  wire op_ready = op_valid && !flush_busy && (op_replay ? (op_read || wb_room) : evict_room);
  wire op_issue = !inst_issue && op_ready;
  wire flush_pass;
  wire flush_finish;

  assign op_pop = (op_issue && op_replay) || flush_finish;

  always @(posedge clk) begin
    if (!rst_n)
      flush_busy <= 1'b0;
    else if (op_issue && !op_replay)
      flush_busy <= 1'b1;
    else if (flush_pass)
      flush_busy <= 1'b0;
  end

  // The marker follows every request and flush already issued
  assign marker_issue = !inst_issue && !op_issue && marker_due && !op_valid && evict_room;

  assign req_issue = head_valid && !inst_issue && !op_issue && !marker_issue && !holding && !inst_waiting && !drain_hold && head_room;
  assign park_take = req_issue && !head_error && clearing;

  // Keep the head's match with the write ahead while the head waits
  always @(posedge clk) begin
    if (!rst_n)
      head_word_s5 <= 1'b0;
    else
      head_word_s5 <= head_valid && !req_issue && head_word_s4;
  end

  reg req_credit_q;

  always @(posedge clk) begin
    if (!rst_n)
      req_credit_q <= 1'b0;
    else
      req_credit_q <= req_issue;
  end

  assign req_credit = req_credit_q;

  // Drive the tag macros
  wire        tag_read = (req_issue && !head_error) || (op_issue && !op_replay);
  wire        tag_write = inst_issue && inst_final && pass_mode;
  wire [5:0]  tag_addr = inst_issue ? fb_select_set : op_issue ? op_set : head_set;
  wire        tag_parity = (^{fb_select_owner, fb_select_line}) ^ inject_q;
  wire [27:0] tag_word = {tag_parity, pass_dirty, 1'b1, fb_select_owner, fb_select_line};
  // The valid and dirty bits of the tag word are written but never read,
  // because the flops hold the live copy
  /* verilator lint_off UNUSEDSIGNAL */
  wire [111:0] tag_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_tag
      localparam [1:0] WAY = g;

      cmc_tag_ram u_tag_ram (
        .clk   (clk),
        .ce    (tag_read || (tag_write && fb_select_way == WAY)),
        .we    (tag_write),
        .addr  (tag_addr),
        .wdata (tag_word),
        .rdata (tag_rdata[28*g+27:28*g])
      );
    end
  endgenerate

  wire issue = inst_issue || op_issue || marker_issue || req_issue;

  always @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= issue;
  end

  always @(posedge clk) begin
    if (inst_issue) begin
      s3_kind <= KIND_INSTALL;
      s3_error <= 1'b0;
      s3_status <= pass_status;
      s3_write <= waiter_write;
      s3_inst <= fb_select_owner;
      s3_line <= fb_select_line;
      s3_sector <= waiter_sector;
      s3_wdata <= waiter_wdata;
      s3_port <= waiter_port;
      s3_id <= waiter_id;
      s3_set <= fb_select_set;
      s3_way <= fb_select_way;
      s3_credit <= 1'b0;
    end else if (op_issue) begin
      s3_kind <= op_replay ? KIND_REPLAY : KIND_FLUSH;
      s3_error <= 1'b0;
      s3_status <= STATUS_READ;
      s3_write <= op_replay && !op_read;
      s3_inst <= op_inst;
      s3_line <= head_line;
      s3_sector <= op_sector;
      s3_wdata <= op_wdata;
      s3_port <= op_port;
      s3_id <= op_id;
      s3_set <= op_set;
      s3_way <= op_way;
      s3_credit <= 1'b0;
    end else begin
      s3_kind <= marker_issue ? KIND_MARKER : KIND_LOOKUP;
      s3_error <= head_error;
      s3_status <= head_status;
      s3_write <= head_write;
      s3_inst <= head_inst;
      s3_line <= head_line;
      s3_sector <= head_sector;
      s3_wdata <= head_wdata;
      s3_port <= head_port;
      s3_id <= head_id;
      s3_set <= head_set;
      s3_way <= 2'd0;
      s3_credit <= park_take;
    end
    s3_entry <= inst_select;
    s3_final <= inst_final;
    s3_mode <= pass_mode;
    s3_respond <= pass_respond;
    s3_ctag <= pass_ctag;
    s3_dirty <= pass_dirty;
    s3_word_s4 <= req_issue && head_word_s3;
    s3_word_s5 <= req_issue && head_word_s4;
  end

  // Cycle 3: parity, owner and tag compare

  wire [3:0] way_match;
  wire [3:0] way_own;
  wire [3:0] way_parity_good;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_compare
      cmc_bank_way_compare u_compare (
        .tag_parity  (tag_rdata[28*g+27]),
        .tag_owner   (tag_rdata[28*g+24:28*g+22]),
        .tag_line    (tag_rdata[28*g+21:28*g]),
        .inst        (s3_inst),
        .line        (s3_line),
        .match       (way_match[g]),
        .own         (way_own[g]),
        .parity_good (way_parity_good[g])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_error <= s3_error;
    s4_status <= s3_status;
    s4_write <= s3_write;
    s4_inst <= s3_inst;
    s4_line <= s3_line;
    s4_sector <= s3_sector;
    s4_wdata <= s3_wdata;
    s4_port <= s3_port;
    s4_id <= s3_id;
    s4_set <= s3_set;
    s4_way <= s3_way;
    s4_credit <= s3_credit;
    s4_entry <= s3_entry;
    s4_final <= s3_final;
    s4_mode <= s3_mode;
    s4_respond <= s3_respond;
    s4_ctag <= s3_ctag;
    s4_dirty <= s3_dirty;
    s4_match <= way_match;
    s4_own <= way_own;
    s4_parity_good <= way_parity_good;
    s4_tags <= {tag_rdata[105:84], tag_rdata[77:56], tag_rdata[49:28], tag_rdata[21:0]};
    s4_state_valid <= state_valid;
    s4_state_dirty <= state_dirty;
    s4_state_pinned <= state_pinned;
    s4_state_plru <= state_plru;
    s4_same_set_ahead <= s4_valid && s3_set == s4_set;
    s4_same_line_ahead <= s4_valid && s3_inst == s4_inst && s3_line == s4_line;
    s4_word_s5 <= s3_word_s4;
    s4_fb_match <= fb_match_vec;
    s4_fb_reserved <= fb_reserved;
  end

  // Cycle 4: hit, victim, fill buffer and data read

  wire [3:0] next_valid;
  wire [3:0] next_dirty;
  wire [3:0] next_pinned;
  wire [2:0] next_plru;

  cmc_bank_line_state u_line_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_set      (s3_set),
    .read_valid    (state_valid),
    .read_dirty    (state_dirty),
    .read_pinned   (state_pinned),
    .read_plru     (state_plru),
    .update        (s4_valid),
    .update_set    (s4_set),
    .update_valid  (next_valid),
    .update_dirty  (next_dirty),
    .update_pinned (next_pinned),
    .update_plru   (next_plru),
    .clear_pins    (release_beat)
  );

  // Take the state read in cycle 3, or what the operation ahead just wrote
  // to the same set; a release in that cycle also clears the pins
  wire [3:0] cur_valid = s4_same_set_ahead ? ahead_valid : s4_state_valid;
  wire [3:0] cur_dirty = s4_same_set_ahead ? ahead_dirty : s4_state_dirty;
  wire [3:0] cur_pinned = (s4_same_set_ahead ? ahead_pinned : s4_state_pinned) & ~{4{ahead_release}};
  wire [2:0] cur_plru = s4_same_set_ahead ? ahead_plru : s4_state_plru;

  // Add the entry the operation ahead allocated, drop entries released since cycle 3
  wire [FILL_ENTRIES-1:0] ahead_entry_bit = {{(FILL_ENTRIES-1){1'b0}}, 1'b1} << ahead_alloc_index;
  wire [FILL_ENTRIES-1:0] match_now = (s4_fb_match & fb_active) | ((s4_same_line_ahead && ahead_alloc) ? ahead_entry_bit : {FILL_ENTRIES{1'b0}});
  wire [3:0] ahead_way_bit = 4'b0001 << ahead_alloc_way;
  wire [3:0] reserved_now = s4_fb_reserved | ((s4_same_set_ahead && ahead_alloc && ahead_alloc_install) ? ahead_way_bit : 4'b0000);
  integer e;

  always @* begin
    fb_match_any = 1'b0;
    fb_match_index = 3'd0;
    for (e = FILL_ENTRIES - 1; e >= 0; e = e - 1) begin
      if (match_now[e]) begin
        fb_match_any = 1'b1;
        fb_match_index = e[2:0];
      end
    end
  end

  assign fb_match_install = fb_install_wide[fb_match_index];

  wire s4_lookup_error = s4_valid && s4_kind == KIND_LOOKUP && s4_error;
  wire s4_flush = s4_valid && s4_kind == KIND_FLUSH;
  wire s4_replay = s4_valid && s4_kind == KIND_REPLAY;
  wire s4_marker = s4_valid && s4_kind == KIND_MARKER;
  wire s4_install_array = s4_install && s4_final && s4_mode;

  // Drop every valid way with bad parity
  wire [3:0] bad_ways = cur_valid & ~s4_parity_good;
  wire       any_bad = bad_ways != 4'b0000;
  wire       parity_drop = (s4_lookup || s4_flush) && any_bad;

  // A valid way of the same owner and tag hits, and only one can
  wire [3:0] hit_vec = cur_valid & s4_match & s4_parity_good;
  wire       hit = hit_vec != 4'b0000;
  wire [1:0] hit_way = {hit_vec[3] | hit_vec[2], hit_vec[3] | hit_vec[1]};
  wire       hit_pinned = (hit_vec & cur_pinned) != 4'b0000;

  wire       victim_found;
  wire [1:0] victim_way;
  wire       victim_dirty;

  cmc_bank_victim u_victim (
    .valid       (cur_valid),
    .dirty       (cur_dirty),
    .pinned      (cur_pinned),
    .reserved    (reserved_now),
    .own         (s4_own),
    .parity_good (s4_parity_good),
    .plru        (cur_plru),
    .data_busy   (eq_data_busy),
    .found       (victim_found),
    .way         (victim_way),
    .way_dirty   (victim_dirty)
  );

  // Lookup outcome
  wire lk_parity = s4_lookup && any_bad;
  wire lk_go = s4_lookup && !any_bad;
  wire lk_hit = lk_go && hit;
  wire lk_park = lk_hit && s4_credit && (s4_write || hit_pinned);
  wire lk_read_hit = lk_hit && !lk_park && !s4_write;
  wire lk_write_hit = lk_hit && !lk_park && s4_write;
  wire lk_miss = lk_go && !hit;
  wire lk_join = lk_miss && fb_match_any;
  wire lk_join_silent = lk_join && s4_write && !fb_match_install;
  wire lk_new = lk_miss && !fb_match_any;
  wire lk_alloc = lk_new && victim_found;
  wire lk_bypass_read = lk_new && !victim_found && !s4_write;
  wire lk_bypass_write = lk_new && !victim_found && s4_write;
  wire lk_evict = lk_alloc && victim_dirty;

  // Read a dirty victim before the fill-buffer match is known, to keep the
  // match off the macro address; the capture below uses the exact decision
  wire spec_evict = lk_miss && victim_found && victim_dirty;

  // Flush outcome, one dirty way written back per pass
  wire [3:0] flush_ways = cur_valid & s4_own & s4_parity_good;
  wire [3:0] flush_dirty = flush_ways & cur_dirty;
  wire       flush_wb = s4_flush && flush_dirty != 4'b0000 && !eq_data_busy;
  wire [1:0] flush_way = flush_dirty[0] ? 2'd0 : flush_dirty[1] ? 2'd1 : flush_dirty[2] ? 2'd2 : 2'd3;
  wire [3:0] flush_way_bit = flush_wb ? (4'b0001 << flush_way) : 4'b0000;
  wire [3:0] flush_clear = bad_ways | (flush_ways & ~cur_dirty) | flush_way_bit;
  wire       flush_done = (flush_dirty & ~flush_way_bit) == 4'b0000;

  assign flush_pass = s4_flush;
  assign flush_finish = s4_flush && flush_done;

  // Replay outcome; a way dropped since it was parked takes no write
  wire replay_live = cur_valid[s4_way];
  wire rp_write = s4_replay && s4_write && replay_live;
  wire rp_read = s4_replay && !s4_write && replay_live;

  // Update the line state of the set
  wire [3:0] victim_bit = 4'b0001 << victim_way;
  wire [3:0] way_bit = 4'b0001 << s4_way;
  wire [3:0] clear_ways = lk_parity ? bad_ways : lk_alloc ? victim_bit : s4_flush ? flush_clear : 4'b0000;
  wire [3:0] set_ways = s4_install_array ? way_bit : 4'b0000;
  wire [3:0] dirty_ways = lk_write_hit ? hit_vec : rp_write ? way_bit : (s4_install_array && s4_dirty) ? way_bit : 4'b0000;
  wire       touch = lk_read_hit || lk_write_hit || s4_install_array;
  wire [1:0] touch_way = s4_install_array ? s4_way : hit_way;

  assign next_valid = (cur_valid & ~clear_ways) | set_ways;
  assign next_dirty = (cur_dirty & ~clear_ways & ~set_ways) | dirty_ways;
  assign next_pinned = cur_pinned | (lk_park ? hit_vec : 4'b0000);
  assign next_plru[0] = touch ? !touch_way[1] : cur_plru[0];
  assign next_plru[1] = (touch && !touch_way[1]) ? !touch_way[0] : cur_plru[1];
  assign next_plru[2] = (touch && touch_way[1]) ? !touch_way[0] : cur_plru[2];

  // Allocate or join a fill-buffer entry
  assign fb_alloc = lk_alloc || lk_bypass_read;
  assign fb_alloc_install = lk_alloc;
  assign fb_alloc_way = victim_way;
  assign fb_alloc_cancel = (clearing && s4_inst == clear_inst) || (begin_beat && s4_inst == fill_inst);
  assign fb_join = lk_join;
  assign fb_waiter_in = {s4_write, lk_join_silent, s4_port, s4_id, s4_sector, s4_wdata};
  assign fb_release = s4_install && s4_final;

  // Queue the evict record in pipeline order
  wire        push_fetch = lk_alloc || lk_bypass_read;
  wire        push_write = lk_bypass_write || lk_join_silent;
  wire        push_main = push_fetch || push_write || lk_park || s4_marker;
  wire [2:0]  push_kind = push_fetch ? EVICT_FETCH : push_write ? EVICT_WRITE : lk_park ? EVICT_PARK : EVICT_MARKER;
  wire [1:0]  wb_way = lk_evict ? victim_way : flush_way;
  wire [21:0] wb_line = s4_tags[22*wb_way +: 22];

  assign eq_push = push_main || flush_wb;
  assign eq_claim = lk_evict || flush_wb;
  assign eq_record = {lk_evict || flush_wb, wb_line, push_main, push_kind, s4_line, fb_free_index, s4_set, hit_way, s4_port, s4_id, s4_sector, s4_wdata, !s4_write};

  assign park_give = s4_lookup && s4_credit && !lk_park;

  // Drive the data macros, draining the write buffer into an idle one
  wire [1:0] access_way = lk_hit ? hit_way : spec_evict ? victim_way : flush_wb ? flush_way : s4_way;
  wire       sector_macro = s4_sector[0] ^ s4_set[0] ^ access_way[0];
  wire       single_access = lk_read_hit || lk_write_hit || rp_write || rp_read;
  wire       both_read = spec_evict || flush_wb;
  wire       both_write = s4_install_array;
  wire       install_swap = s4_set[0] ^ s4_way[0];
  wire [127:0] install_word0;
  wire [127:0] install_word1;

  generate
    for (g = 0; g < 32; g = g + 1) begin : g_install_word
      assign install_word0[4*g+3:4*g] = install_swap ? work_line[8*g+7:8*g+4] : work_line[8*g+3:8*g];
      assign install_word1[4*g+3:4*g] = install_swap ? work_line[8*g+3:8*g] : work_line[8*g+7:8*g+4];
    end
  endgenerate

  assign macro_use[0] = both_read || both_write || (single_access && !sector_macro);
  assign macro_use[1] = both_read || both_write || (single_access && sector_macro);

  wire [127:0] ram_rdata0;
  wire [127:0] ram_rdata1;

  cmc_data_ram u_data_ram0 (
    .clk   (clk),
    .ce    (macro_use[0] || wb_drain[0]),
    .we    (both_write || wb_drain[0]),
    .addr  (macro_use[0] ? {s4_set, access_way} : wb_drain_addr0),
    .wdata (both_write ? install_word0 : wb_drain_data0),
    .rdata (ram_rdata0)
  );

  cmc_data_ram u_data_ram1 (
    .clk   (clk),
    .ce    (macro_use[1] || wb_drain[1]),
    .we    (both_write || wb_drain[1]),
    .addr  (macro_use[1] ? {s4_set, access_way} : wb_drain_addr1),
    .wdata (both_write ? install_word1 : wb_drain_data1),
    .rdata (ram_rdata1)
  );

  // Decide the response
  wire       respond = s4_lookup_error || lk_parity || lk_read_hit || lk_write_hit || (lk_park && s4_write) || lk_join_silent || lk_bypass_write || (s4_replay && !s4_write) || (s4_install && s4_respond);
  wire [3:0] status = s4_lookup_error ? s4_status :
                      lk_parity ? STATUS_ERR_TAG_PARITY :
                      s4_install ? s4_status :
                      (s4_replay && !replay_live) ? STATUS_ERR_TAG_PARITY :
                      s4_write ? STATUS_WRITE_ACK : STATUS_READ;

  reg parity_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      s5_respond <= 1'b0;
      s5_merge <= 1'b0;
      s5_capture <= 1'b0;
      s5_drop <= 4'b0000;
      parity_error_q <= 1'b0;
    end else begin
      s5_respond <= respond;
      s5_merge <= lk_write_hit || rp_write;
      s5_capture <= lk_evict || flush_wb;
      s5_drop <= clear_ways;
      parity_error_q <= parity_drop;
    end
  end

  always @(posedge clk) begin
    s5_status <= status;
    s5_ctag <= s4_install ? s4_ctag : 4'd0;
    s5_from_data <= lk_read_hit || rp_read;
    s5_port <= s4_port;
    s5_id <= s4_id;
    s5_macro <= sector_macro;
    s5_nibble <= s4_sector[5:1];
    s5_wdata <= s4_wdata;
    s5_set <= s4_set;
    s5_way <= access_way;
    s5_swap <= s4_set[0] ^ access_way[0];
  end

  always @(posedge clk) begin
    ahead_valid <= next_valid;
    ahead_dirty <= next_dirty;
    ahead_pinned <= next_pinned;
    ahead_plru <= next_plru;
    ahead_alloc_install <= fb_alloc_install;
    ahead_alloc_index <= fb_free_index;
    ahead_alloc_way <= victim_way;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ahead_alloc <= 1'b0;
      ahead_release <= 1'b0;
    end else begin
      ahead_alloc <= fb_alloc;
      ahead_release <= release_beat;
    end
  end

  assign cfg_parity_error = parity_error_q;

  // Cycle 5: forward, select or merge, respond

  wire [127:0] word0 = wb_hit0 ? wb_forward0 : ram_rdata0;
  wire [127:0] word1 = wb_hit1 ? wb_forward1 : ram_rdata1;
  wire [127:0] sector_word = s5_macro ? word1 : word0;
  wire [3:0]   sector_value = sector_word[4*s5_nibble +: 4];

  generate
    for (g = 0; g < 32; g = g + 1) begin : g_merge
      localparam [4:0] NIBBLE = g;
      assign merged_word[4*g+3:4*g] = (s5_nibble == NIBBLE) ? s5_wdata : sector_word[4*g+3:4*g];
      assign evict_line_data[8*g+3:8*g] = s5_swap ? word1[4*g+3:4*g] : word0[4*g+3:4*g];
      assign evict_line_data[8*g+7:8*g+4] = s5_swap ? word0[4*g+3:4*g] : word1[4*g+3:4*g];
    end
  endgenerate

  reg       rsp_valid_q;
  reg [1:0] rsp_port_q;
  reg [7:0] rsp_id_q;
  reg [3:0] rsp_status_q;
  reg [3:0] rsp_ctag_q;

  always @(posedge clk) begin
    if (!rst_n)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= s5_respond;
  end

  always @(posedge clk) begin
    rsp_port_q <= s5_port;
    rsp_id_q <= s5_id;
    rsp_status_q <= s5_status;
    rsp_ctag_q <= s5_from_data ? sector_value : s5_ctag;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_port = rsp_port_q;
  assign rsp_id = rsp_id_q;
  assign rsp_status = rsp_status_q;
  assign rsp_ctag = rsp_ctag_q;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
