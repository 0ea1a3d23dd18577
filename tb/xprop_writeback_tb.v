// Four-state reset testbench of the writeback partition

`timescale 1ns/1ps

module xprop_writeback_tb;

  localparam OUTPUTS = 12;

  reg clk = 1'b0;

  always #0.472 clk = ~clk;

  // inputs
  reg           rst_n = 1'b0;
  reg           rsp_valid = 1'b0;
  reg  [5:0]    rsp_tag = 6'b0;
  reg  [575:0]  rsp_data = 576'b0;
  reg  [3:0]    evict_valid = 4'b0;
  reg  [11:0]   evict_kind = 12'b0;
  reg  [87:0]   evict_line = 88'b0;
  reg  [11:0]   evict_entry = 12'b0;
  reg  [23:0]   evict_set = 24'b0;
  reg  [7:0]    evict_way = 8'b0;
  reg  [7:0]    evict_port = 8'b0;
  reg  [31:0]   evict_id = 32'b0;
  reg  [23:0]   evict_sector = 24'b0;
  reg  [15:0]   evict_wdata = 16'b0;
  reg  [3:0]    evict_read = 4'b0;
  reg  [1023:0] evict_data = 1024'b0;

  // outputs
  wire          cfg_clear_busy;
  wire          cfg_clear_done;
  wire          cfg_fill_error;
  wire          cfg_write_error;
  wire          req_valid;
  wire          req_write;
  wire [22:0]   req_addr;
  wire [5:0]    req_tag;
  wire [575:0]  req_data;
  wire          rsp_credit;
  wire          fill_valid;
  wire [1:0]    fill_bank;
  wire [2:0]    fill_op;
  wire [2:0]    fill_entry;
  wire          fill_err;
  wire [2:0]    fill_inst;
  wire [5:0]    fill_set;
  wire [1:0]    fill_way;
  wire [1:0]    fill_port;
  wire [7:0]    fill_id;
  wire [5:0]    fill_sector;
  wire [3:0]    fill_wdata;
  wire          fill_read;
  wire [255:0]  fill_data;
  wire [3:0]    evict_credit;
  wire [1:0]    scan_out;

  cmc_writeback u_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clear_start (1'b0),
    .cfg_clear_inst  (3'b0),
    .cfg_clear_base  (8'b0),
    .cfg_clear_size  (4'd8),
    .cfg_clear_busy  (cfg_clear_busy),
    .cfg_clear_done  (cfg_clear_done),
    .cfg_fill_error  (cfg_fill_error),
    .cfg_write_error (cfg_write_error),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_data        (req_data),
    .req_credit      (1'b0),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .rsp_credit      (rsp_credit),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_op         (fill_op),
    .fill_entry      (fill_entry),
    .fill_err        (fill_err),
    .fill_inst       (fill_inst),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_port       (fill_port),
    .fill_id         (fill_id),
    .fill_sector     (fill_sector),
    .fill_wdata      (fill_wdata),
    .fill_read       (fill_read),
    .fill_data       (fill_data),
    .fill_credit     (4'b0),
    .evict_valid     (evict_valid),
    .evict_kind      (evict_kind),
    .evict_line      (evict_line),
    .evict_entry     (evict_entry),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .evict_port      (evict_port),
    .evict_id        (evict_id),
    .evict_sector    (evict_sector),
    .evict_wdata     (evict_wdata),
    .evict_read      (evict_read),
    .evict_data      (evict_data),
    .evict_credit    (evict_credit),
    .scan_en         (1'b0),
    .scan_in         (2'b0),
    .scan_out        (scan_out)
  );

  // Per-output sample counts
  reg [8*24-1:0] names [0:OUTPUTS-1];
  integer        samples [0:OUTPUTS-1];
  integer        unknown [0:OUTPUTS-1];
  integer        first_unknown [0:OUTPUTS-1];
  reg            checking = 1'b0;
  integer        index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  task check;
    input integer    slot;
    input [8*24-1:0] name;
    input            qualifier;
    input [63:0]     value;
    begin
      names[slot] = name;
      if (checking && qualifier === 1'b1) begin
        samples[slot] = samples[slot] + 1;
        if (^value === 1'bx) begin
          unknown[slot] = unknown[slot] + 1;
          if (first_unknown[slot] < 0)
            first_unknown[slot] = $time;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    check(0, "cfg_clear_busy", 1'b1, cfg_clear_busy);
    check(1, "cfg_clear_done", 1'b1, cfg_clear_done);
    check(2, "cfg_fill_error", 1'b1, cfg_fill_error);
    check(3, "cfg_write_error", 1'b1, cfg_write_error);
    check(4, "req_valid", 1'b1, req_valid);
    check(5, "rsp_credit", 1'b1, rsp_credit);
    check(6, "fill_valid", 1'b1, fill_valid);
    check(7, "evict_credit", 1'b1, evict_credit);
    check(8, "scan_out", 1'b1, scan_out);
    check(9, "req_write (valid)", req_valid, req_write);
    check(10, "req_addr/tag (valid)", req_valid, {req_addr, req_tag});
    check(11, "fill_op/bank (valid)", fill_valid, {fill_op, fill_bank});
  end

  // Reset sequence and report
  integer reset_cycles;
  integer check_cycles;
  integer failures;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 500;

    // Drive idle data as unknown to show that no control output depends on it
    if ($test$plusargs("idle_x")) begin
      {rsp_tag, rsp_data} = {582{1'bx}};
      {evict_kind, evict_line, evict_entry, evict_set, evict_way, evict_port} = {152{1'bx}};
      {evict_id, evict_sector, evict_wdata, evict_read, evict_data} = {1100{1'bx}};
    end
    $display("xprop: cmc_writeback, rst_n low for %0d clk cycles", reset_cycles);
    if ($test$plusargs("idle_x"))
      $display("xprop: idle data inputs driven X");

    repeat (reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: rst_n released at %0t ps, checking %0d clk cycles", $time, check_cycles);
    repeat (check_cycles) @(posedge clk);
    checking = 1'b0;

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown[index])
        $display("xprop: %0s: %0d samples, %0d unknown, first at %0t ps", names[index], samples[index],
                 unknown[index], first_unknown[index]);
      else
        $display("xprop: %0s: %0d samples, 0 unknown", names[index], samples[index]);
      if (unknown[index] || (index < 9 && samples[index] == 0))
        failures = failures + 1;
    end
    if (failures)
      $display("XPROP FAIL: %0d outputs unknown or unsampled", failures);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
