// Writeback partition

module cmc_writeback (
  input           clk,
  input           rst_n,

  // clear control and error status
  input           cfg_clear_start,
  input  [2:0]    cfg_clear_inst,
  input  [7:0]    cfg_clear_base,
  input  [3:0]    cfg_clear_size,
  output          cfg_clear_busy,
  output          cfg_clear_done,
  output          cfg_fill_error,
  output          cfg_write_error,

  // backing store requests
  output          req_valid,
  output          req_write,
  output [22:0]   req_addr,
  output [5:0]    req_tag,
  output [575:0]  req_data,
  input           req_credit,

  // backing store responses
  input           rsp_valid,
  input  [5:0]    rsp_tag,
  input  [575:0]  rsp_data,
  output          rsp_credit,

  // fill bus
  output          fill_valid,
  output [1:0]    fill_bank,
  output [2:0]    fill_op,
  output [2:0]    fill_entry,
  output          fill_err,
  output [2:0]    fill_inst,
  output [5:0]    fill_set,
  output [1:0]    fill_way,
  output [1:0]    fill_port,
  output [7:0]    fill_id,
  output [5:0]    fill_sector,
  output [3:0]    fill_wdata,
  output          fill_read,
  output [255:0]  fill_data,
  input  [3:0]    fill_credit,

  // evict bus, bank b in slice b
  input  [3:0]    evict_valid,
  input  [11:0]   evict_kind,
  input  [87:0]   evict_line,
  input  [11:0]   evict_entry,
  input  [23:0]   evict_set,
  input  [7:0]    evict_way,
  input  [7:0]    evict_port,
  input  [31:0]   evict_id,
  input  [23:0]   evict_sector,
  input  [15:0]   evict_wdata,
  input  [3:0]    evict_read,
  input  [1023:0] evict_data,
  output [3:0]    evict_credit,

  // scan
  input           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in is connected only when the chains are stitched after synthesis
  input  [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [1:0]    scan_out
);

  localparam [2:0] KIND_FETCH = 3'd0;
  localparam [2:0] KIND_WRITEBACK = 3'd1;
  localparam [2:0] KIND_WRITE = 3'd2;
  localparam [2:0] KIND_PARK = 3'd3;
  localparam [2:0] KIND_MARKER = 3'd4;

  localparam [2:0] OP_FILL = 3'd0;

  localparam [5:0] FENCE_TAG = 6'd63;
  localparam [1:0] REQUEST_CREDITS = 2'd2;

  // intake heads
  wire [3:0]   head_valid;
  wire [11:0]  intake_level;
  wire [3:0]   intake_writeback;
  wire [7:0]   head_index;
  wire [11:0]  head_kind;
  wire [87:0]  head_line;
  wire [11:0]  head_entry;
  wire [23:0]  head_sector;
  wire [15:0]  head_wdata;
  wire [75:0]  head_park;
  wire [1023:0] intake_data;
  wire [3:0]   pop;

  // slots
  wire [3:0]   slot_busy;
  wire [3:0]   slot_write_pending;
  wire [91:0]  slot_pair;
  wire [3:0]   slot_half;
  wire [3:0]   slot_sector_write;
  wire [23:0]  slot_sector;
  wire [2303:0] slot_word;
  wire [3:0]   slot_allocate;
  wire [3:0]   slot_load_line;
  wire [3:0]   slot_load_merged;
  wire [3:0]   slot_write_issued;

  // dispatch
  wire [3:0]   eligible;
  reg  [1:0]   grant_bank;
  wire         grant_valid;
  wire [3:0]   head_fetch;
  wire [3:0]   head_rmw;
  wire [3:0]   head_sector_write;
  wire [3:0]   head_park_push;
  wire         grant_sector_write;
  wire [21:0]  grant_line;
  wire [22:0]  grant_pair;
  wire [2:0]   grant_entry;
  wire [5:0]   grant_sector;
  wire [3:0]   grant_wdata;
  wire [18:0]  grant_park;
  wire         grant_fetch;
  wire         grant_rmw;
  wire         grant_park_push;
  wire         slot_free;
  reg  [1:0]   free_slot;
  reg  [1:0]   last_grant;

  // backing requests
  reg  [1:0]   request_credits;
  reg          fence_sent;
  reg          fence_done;
  wire         credit_ready;
  wire         write_wanted;
  reg  [1:0]   write_slot;
  wire         fence_issue;
  wire         write_issue;
  wire         read_ok;
  wire         read_issue;
  wire         request_issue;
  wire [5:0]   next_tag;
  wire         tag_available;
  wire [5:0]   read_descriptor;
  reg          req_valid_q;
  reg          req_write_q;
  reg  [22:0]  req_addr_q;
  reg  [5:0]   req_tag_q;
  reg  [575:0] write_word;

  // line copy into a slot
  reg          copy_valid;
  reg  [1:0]   copy_slot;
  reg  [1:0]   copy_bank;
  reg  [1:0]   copy_index;
  reg          copy_sector_write;
  reg  [3:0]   copy_wdata;
  wire [255:0] copy_data;

  // response pipeline
  wire         response_valid;
  wire [5:0]   response_tag;
  wire         response_accept;
  wire [5:0]   response_descriptor;
  wire         corrected_valid;
  wire [5:0]   corrected_descriptor;
  wire [575:0] corrected_word;
  wire [7:0]   corrected_uncorrectable;
  wire         fill_beat;
  wire         merge_beat;
  wire [1:0]   merge_slot;
  wire [1:0]   fill_target_bank;
  wire [255:0] fill_half;
  wire         fill_half_error;
  reg  [255:0] merge_line;
  reg          merge_half;
  reg          merge_sector_write;
  reg  [5:0]   merge_sector;
  wire [575:0] merged_word;
  wire         merge_error;

  // walker
  wire         walker_valid;
  wire [2:0]   walker_op;
  wire [1:0]   walker_bank;
  wire [2:0]   walker_inst;
  wire [5:0]   walker_set;
  wire [1:0]   walker_way;
  wire [1:0]   walker_port;
  wire [7:0]   walker_id;
  wire [5:0]   walker_sector;
  wire [3:0]   walker_wdata;
  wire         walker_read;
  wire         park_full;
  wire [3:0]   marker;
  reg  [11:0]  bank_credits;
  reg  [3:0]   credit_returned;
  reg  [3:0]   evict_arrival;
  reg  [3:0]   channel_empty;

  // fill bus and status registers
  reg          fill_valid_q;
  reg  [1:0]   fill_bank_q;
  reg  [2:0]   fill_op_q;
  reg  [2:0]   fill_entry_q;
  reg          fill_err_q;
  reg  [2:0]   fill_inst_q;
  reg  [5:0]   fill_set_q;
  reg  [1:0]   fill_way_q;
  reg  [1:0]   fill_port_q;
  reg  [7:0]   fill_id_q;
  reg  [5:0]   fill_sector_q;
  reg  [3:0]   fill_wdata_q;
  reg          fill_read_q;
  reg          fill_error_q;
  reg          write_error_q;

  // Queue each bank's evict channel
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_intake
      cmc_wb_intake u_intake (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (evict_valid[b]),
        .in_kind     (evict_kind[3*b +: 3]),
        .in_line     (evict_line[22*b +: 22]),
        .in_entry    (evict_entry[3*b +: 3]),
        .in_set      (evict_set[6*b +: 6]),
        .in_way      (evict_way[2*b +: 2]),
        .in_port     (evict_port[2*b +: 2]),
        .in_id       (evict_id[8*b +: 8]),
        .in_sector   (evict_sector[6*b +: 6]),
        .in_wdata    (evict_wdata[4*b +: 4]),
        .in_read     (evict_read[b]),
        .in_data     (evict_data[256*b +: 256]),
        .credit      (evict_credit[b]),
        .pop         (pop[b]),
        .head_valid  (head_valid[b]),
        .level       (intake_level[3*b +: 3]),
        .writeback_held (intake_writeback[b]),
        .head_index  (head_index[2*b +: 2]),
        .head_kind   (head_kind[3*b +: 3]),
        .head_line   (head_line[22*b +: 22]),
        .head_entry  (head_entry[3*b +: 3]),
        .head_sector (head_sector[6*b +: 6]),
        .head_wdata  (head_wdata[4*b +: 4]),
        .head_park   (head_park[19*b +: 19]),
        .data_index  (copy_index),
        .data        (intake_data[256*b +: 256])
      );
    end
  endgenerate

  // Mirror each bank's evict credits
  // The evict buses carry no register in the top, so this count equals the
  // bank's own one cycle later. A bank that held a credit and sent no beat had
  // an empty evict queue.
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_channel
      always @(posedge clk) begin
        if (!rst_n) begin
          bank_credits[3*b +: 3] <= 3'd4;
          credit_returned[b] <= 1'b0;
          evict_arrival[b] <= 1'b0;
          channel_empty[b] <= 1'b0;
        end else begin
          bank_credits[3*b +: 3] <= bank_credits[3*b +: 3] - {2'd0, evict_valid[b]} + {2'd0, credit_returned[b]};
          credit_returned[b] <= evict_credit[b];
          evict_arrival[b] <= evict_valid[b];
          channel_empty[b] <= (bank_credits[3*b +: 3] != 3'd0) & ~evict_valid[b];
        end
      end
    end
  endgenerate

  // Check which heads can go this cycle
  // A read of a pair waits while a slot holds that pair, so a fetch never
  // overtakes a writeback of its own line and two slots never share a pair.
  assign credit_ready = (request_credits != 2'd0);
  assign write_wanted = slot_write_pending[write_slot];
  assign slot_free = ~slot_busy[free_slot];
  assign read_ok = fence_done & credit_ready & tag_available & ~write_wanted;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_eligible
      localparam [1:0] BANK = b;
      wire [2:0]  kind = head_kind[3*b +: 3];
      wire [22:0] pair = {head_line[22*b +: 22], BANK[1]};
      wire [3:0]  match;
      wire        conflict;
      wire        read_kind;

      assign match[0] = slot_busy[0] & (slot_pair[22:0] == pair);
      assign match[1] = slot_busy[1] & (slot_pair[45:23] == pair);
      assign match[2] = slot_busy[2] & (slot_pair[68:46] == pair);
      assign match[3] = slot_busy[3] & (slot_pair[91:69] == pair);
      assign conflict = |match;
      assign read_kind = (kind == KIND_FETCH) | (((kind == KIND_WRITEBACK) | (kind == KIND_WRITE)) & slot_free);

      assign eligible[b] = head_valid[b] & ((read_kind & read_ok & ~conflict) | ((kind == KIND_PARK) & ~park_full) | (kind >= KIND_MARKER));
    end
  endgenerate

  // Grant one bank per cycle, round robin
  always @(*) begin
    case (last_grant)
      2'd0: grant_bank = eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : eligible[3] ? 2'd3 : 2'd0;
      2'd1: grant_bank = eligible[2] ? 2'd2 : eligible[3] ? 2'd3 : eligible[0] ? 2'd0 : 2'd1;
      2'd2: grant_bank = eligible[3] ? 2'd3 : eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : 2'd2;
      default: grant_bank = eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : 2'd3;
    endcase
  end

  // Decode each head's kind ahead of the grant, so the grant only selects
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_grant
      localparam [1:0] BANK = b;
      wire [2:0] kind = head_kind[3*b +: 3];
      assign pop[b] = eligible[b] & (grant_bank == BANK);
      assign head_fetch[b] = (kind == KIND_FETCH);
      assign head_rmw[b] = (kind == KIND_WRITEBACK) | (kind == KIND_WRITE);
      assign head_sector_write[b] = (kind == KIND_WRITE);
      assign head_park_push[b] = (kind == KIND_PARK);
      assign marker[b] = pop[b] & (kind == KIND_MARKER);
    end
  endgenerate

  assign grant_valid = |eligible;
  assign grant_line = head_line[22*grant_bank +: 22];
  assign grant_pair = {grant_line, grant_bank[1]};
  assign grant_entry = head_entry[3*grant_bank +: 3];
  assign grant_sector = head_sector[6*grant_bank +: 6];
  assign grant_wdata = head_wdata[4*grant_bank +: 4];
  assign grant_park = head_park[19*grant_bank +: 19];

  assign grant_fetch = |(pop & head_fetch);
  assign grant_rmw = |(pop & head_rmw);
  assign grant_sector_write = |(pop & head_sector_write);
  assign grant_park_push = |(pop & head_park_push);

  // Remember the last grant
  always @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (grant_valid)
      last_grant <= grant_bank;
  end

  // Allocate slots and issue their writes in one rotation
  // Slots then free in allocation order, so the next slot in turn is free
  // whenever any is. Responses return in read order, so the oldest slot is
  // also the first to hold its merged word.
  always @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= 2'd0;
      write_slot <= 2'd0;
    end else begin
      if (grant_rmw)
        free_slot <= free_slot + 2'd1;
      if (write_issue)
        write_slot <= write_slot + 2'd1;
    end
  end

  // Order backing requests: fence, then slot writes, then reads
  assign fence_issue = ~fence_sent & credit_ready;
  assign write_issue = fence_sent & credit_ready & write_wanted;
  assign read_issue = grant_fetch | grant_rmw;
  assign request_issue = fence_issue | write_issue | read_issue;
  assign read_descriptor = grant_fetch ? {1'b0, grant_bank, grant_entry} : {1'b1, free_slot, 3'b000};

  // Steer slot loads and writes
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_slot_control
      localparam [1:0] SLOT = b;
      assign slot_allocate[b] = grant_rmw & (free_slot == SLOT);
      assign slot_write_issued[b] = write_issue & (write_slot == SLOT);
      assign slot_load_line[b] = copy_valid & (copy_slot == SLOT);
      assign slot_load_merged[b] = merge_beat & (merge_slot == SLOT);
    end
  endgenerate

  // Tag each read and queue what it was for
  cmc_wb_tags u_tags (
    .clk                 (clk),
    .rst_n               (rst_n),
    .allocate            (read_issue),
    .allocate_descriptor (read_descriptor),
    .next_tag            (next_tag),
    .available           (tag_available),
    .release_tag         (response_accept),
    .oldest_descriptor   (response_descriptor)
  );

  // Send the fence first after reset, and drop every response until it returns
  // Responses to reads from before the reset can still arrive, and their tags
  // would match reads issued after it.
  always @(posedge clk) begin
    if (!rst_n) begin
      fence_sent <= 1'b0;
      fence_done <= 1'b0;
      request_credits <= REQUEST_CREDITS;
    end else begin
      if (fence_issue)
        fence_sent <= 1'b1;
      if (response_valid & (response_tag == FENCE_TAG))
        fence_done <= 1'b1;
      if (request_issue & ~req_credit)
        request_credits <= request_credits - 2'd1;
      else if (~request_issue & req_credit)
        request_credits <= request_credits + 2'd1;
    end
  end

  // Register the backing request
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      req_addr_q <= 23'd0;
      req_tag_q <= 6'd0;
    end else begin
      req_valid_q <= request_issue;
      if (request_issue) begin
        req_write_q <= write_issue;
        req_addr_q <= fence_issue ? 23'd0 : write_issue ? slot_pair[23*write_slot +: 23] : grant_pair;
        req_tag_q <= fence_issue ? FENCE_TAG : write_issue ? 6'd0 : next_tag;
      end
    end
  end

  // Select the merged word to write
  always @(*) begin
    write_word = slot_word[576*write_slot +: 576];
  end

  cmc_wb_data_register #(
    .WIDTH (576)
  ) u_req_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_issue),
    .d       (write_word),
    .q       (req_data)
  );

  // Copy the new line into its slot one cycle after dispatch
  // The popped intake entry cannot be refilled before the bank sees the
  // returned credit, so its data is still there in this cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_slot <= 2'd0;
      copy_bank <= 2'd0;
      copy_index <= 2'd0;
      copy_sector_write <= 1'b0;
      copy_wdata <= 4'd0;
    end else begin
      copy_valid <= grant_rmw;
      if (grant_rmw) begin
        copy_slot <= free_slot;
        copy_bank <= grant_bank;
        copy_index <= head_index[2*grant_bank +: 2];
        copy_sector_write <= grant_sector_write;
        copy_wdata <= grant_wdata;
      end
    end
  end

  // Spread a sector write over every nibble, so the merge treats both kinds alike
  assign copy_data = copy_sector_write ? {64{copy_wdata}} : intake_data[256*copy_bank +: 256];

  // Hold four read-modify-writes
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_slot
      cmc_wb_slot u_slot (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .allocate              (slot_allocate[b]),
        .allocate_pair         (grant_pair),
        .allocate_half         (grant_bank[0]),
        .allocate_sector_write (grant_sector_write),
        .allocate_sector       (grant_sector),
        .load_line             (slot_load_line[b]),
        .line_data             (copy_data),
        .load_merged           (slot_load_merged[b]),
        .merged                (merged_word),
        .write_issued          (slot_write_issued[b]),
        .busy                  (slot_busy[b]),
        .write_pending         (slot_write_pending[b]),
        .pair                  (slot_pair[23*b +: 23]),
        .half                  (slot_half[b]),
        .sector_write          (slot_sector_write[b]),
        .sector                (slot_sector[6*b +: 6]),
        .word                  (slot_word[576*b +: 576])
      );
    end
  endgenerate

  // Correct the backing response
  assign response_accept = response_valid & fence_done & (response_tag != FENCE_TAG);

  cmc_wb_correct u_correct (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .rsp_valid               (rsp_valid),
    .rsp_tag                 (rsp_tag),
    .rsp_data                (rsp_data),
    .rsp_credit              (rsp_credit),
    .response_valid          (response_valid),
    .response_tag            (response_tag),
    .accept                  (response_accept),
    .accept_descriptor       (response_descriptor),
    .corrected_valid         (corrected_valid),
    .corrected_descriptor    (corrected_descriptor),
    .corrected_word          (corrected_word),
    .corrected_uncorrectable (corrected_uncorrectable)
  );

  // Route the corrected word to the fill bus or to its slot
  assign fill_beat = corrected_valid & ~corrected_descriptor[5];
  assign merge_beat = corrected_valid & corrected_descriptor[5];
  assign merge_slot = corrected_descriptor[4:3];
  assign fill_target_bank = corrected_descriptor[4:3];

  // Select the bank's half of the data bits
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_fill_half
      assign fill_half[64*q +: 64] = fill_target_bank[0] ? corrected_word[72*(q+4) +: 64] : corrected_word[72*q +: 64];
    end
  endgenerate

  assign fill_half_error = fill_target_bank[0] ? |corrected_uncorrectable[7:4] : |corrected_uncorrectable[3:0];

  // Merge the slot's new data and re-encode the written codewords
  always @(*) begin
    merge_line = {slot_word[576*merge_slot + 216 +: 64], slot_word[576*merge_slot + 144 +: 64], slot_word[576*merge_slot + 72 +: 64], slot_word[576*merge_slot +: 64]};
    merge_half = slot_half[merge_slot];
    merge_sector_write = slot_sector_write[merge_slot];
    merge_sector = slot_sector[6*merge_slot +: 6];
  end

  cmc_wb_merge u_merge (
    .stored        (corrected_word),
    .uncorrectable (corrected_uncorrectable),
    .line_data     (merge_line),
    .sector_write  (merge_sector_write),
    .half          (merge_half),
    .sector        (merge_sector),
    .merged        (merged_word),
    .write_error   (merge_error)
  );

  // Walk a clear and replay the park buffer
  cmc_wb_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_start       (cfg_clear_start),
    .clear_inst        (cfg_clear_inst),
    .clear_base        (cfg_clear_base),
    .clear_size        (cfg_clear_size),
    .clear_busy        (cfg_clear_busy),
    .clear_done        (cfg_clear_done),
    .bus_busy          (fill_beat),
    .fill_credit       (fill_credit),
    .beat_valid        (walker_valid),
    .beat_op           (walker_op),
    .beat_bank         (walker_bank),
    .beat_inst         (walker_inst),
    .beat_set          (walker_set),
    .beat_way          (walker_way),
    .beat_port         (walker_port),
    .beat_id           (walker_id),
    .beat_sector       (walker_sector),
    .beat_wdata        (walker_wdata),
    .beat_read         (walker_read),
    .marker            (marker),
    .park_push         (grant_park_push),
    .park_entry        ({grant_bank, grant_park, grant_sector, grant_wdata}),
    .park_full         (park_full),
    .evict_arrival     (evict_arrival),
    .channel_empty     (channel_empty),
    .intake_level      (intake_level),
    .intake_writeback  (intake_writeback),
    .intake_credit     (evict_credit),
    .slot_busy         (slot_busy),
    .slot_write_issued (slot_write_issued)
  );

  // Register the fill bus, giving a fill the beat ahead of the walker
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_bank_q <= 2'd0;
      fill_op_q <= 3'd0;
      fill_entry_q <= 3'd0;
      fill_err_q <= 1'b0;
      fill_inst_q <= 3'd0;
      fill_set_q <= 6'd0;
      fill_way_q <= 2'd0;
      fill_port_q <= 2'd0;
      fill_id_q <= 8'd0;
      fill_sector_q <= 6'd0;
      fill_wdata_q <= 4'd0;
      fill_read_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_beat | walker_valid;
      if (fill_beat) begin
        fill_op_q <= OP_FILL;
        fill_bank_q <= fill_target_bank;
        fill_entry_q <= corrected_descriptor[2:0];
        fill_err_q <= fill_half_error;
      end else if (walker_valid) begin
        fill_op_q <= walker_op;
        fill_bank_q <= walker_bank;
        fill_err_q <= 1'b0;
        fill_inst_q <= walker_inst;
        fill_set_q <= walker_set;
        fill_way_q <= walker_way;
        fill_port_q <= walker_port;
        fill_id_q <= walker_id;
        fill_sector_q <= walker_sector;
        fill_wdata_q <= walker_wdata;
        fill_read_q <= walker_read;
      end
    end
  end

  cmc_wb_data_register #(
    .WIDTH (256)
  ) u_fill_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fill_beat),
    .d       (fill_half),
    .q       (fill_data)
  );

  // Pulse the error status
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_error_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      fill_error_q <= fill_beat & fill_half_error;
      write_error_q <= merge_beat & merge_error;
    end
  end

  // Drive the outputs
  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_tag = req_tag_q;
  assign fill_valid = fill_valid_q;
  assign fill_bank = fill_bank_q;
  assign fill_op = fill_op_q;
  assign fill_entry = fill_entry_q;
  assign fill_err = fill_err_q;
  assign fill_inst = fill_inst_q;
  assign fill_set = fill_set_q;
  assign fill_way = fill_way_q;
  assign fill_port = fill_port_q;
  assign fill_id = fill_id_q;
  assign fill_sector = fill_sector_q;
  assign fill_wdata = fill_wdata_q;
  assign fill_read = fill_read_q;
  assign cfg_fill_error = fill_error_q;
  assign cfg_write_error = write_error_q;
  assign scan_out = 2'b00;

endmodule
