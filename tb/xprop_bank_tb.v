// Four-state reset testbench of the bank partition

`timescale 1ns/1ps

module xprop_bank_tb;

  localparam OUTPUTS = 8;

  reg clk = 1'b0;

  always #0.472 clk = ~clk;

  // inputs
  reg          rst_n = 1'b0;
  reg          req_valid = 1'b0;
  reg  [1:0]   req_port = 2'b0;
  reg  [1:0]   req_op = 2'b0;
  reg  [2:0]   req_inst = 3'b0;
  reg  [7:0]   req_id = 8'b0;
  reg  [3:0]   req_wdata = 4'b0;
  reg  [5:0]   req_sector = 6'b0;
  reg  [21:0]  req_line = 22'b0;
  reg          fill_valid = 1'b0;
  reg  [1:0]   fill_bank = 2'b0;
  reg  [2:0]   fill_op = 3'b0;
  reg  [2:0]   fill_entry = 3'b0;
  reg          fill_err = 1'b0;
  reg  [2:0]   fill_inst = 3'b0;
  reg  [5:0]   fill_set = 6'b0;
  reg  [1:0]   fill_way = 2'b0;
  reg  [1:0]   fill_port = 2'b0;
  reg  [7:0]   fill_id = 8'b0;
  reg  [5:0]   fill_sector = 6'b0;
  reg  [3:0]   fill_wdata = 4'b0;
  reg          fill_read = 1'b0;
  reg  [255:0] fill_data = 256'b0;

  // outputs
  wire         cfg_parity_error;
  wire         req_credit;
  wire         rsp_valid;
  wire [1:0]   rsp_port;
  wire [7:0]   rsp_id;
  wire [3:0]   rsp_status;
  wire [3:0]   rsp_ctag;
  wire         fill_credit;
  wire         evict_valid;
  wire [2:0]   evict_kind;
  wire [21:0]  evict_line;
  wire [2:0]   evict_entry;
  wire [5:0]   evict_set;
  wire [1:0]   evict_way;
  wire [1:0]   evict_port;
  wire [7:0]   evict_id;
  wire [5:0]   evict_sector;
  wire [3:0]   evict_wdata;
  wire         evict_read;
  wire [255:0] evict_data;
  wire [1:0]   scan_out;

  cmc_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_bank_id       (2'd1),
    .cfg_enable        (8'b0),
    .cfg_base          (64'b0),
    .cfg_size          ({8{4'd8}}),
    .cfg_inject_parity (1'b0),
    .cfg_parity_error  (cfg_parity_error),
    .req_valid         (req_valid),
    .req_port          (req_port),
    .req_op            (req_op),
    .req_inst          (req_inst),
    .req_id            (req_id),
    .req_wdata         (req_wdata),
    .req_sector        (req_sector),
    .req_line          (req_line),
    .req_credit        (req_credit),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_id            (rsp_id),
    .rsp_status        (rsp_status),
    .rsp_ctag          (rsp_ctag),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_op           (fill_op),
    .fill_entry        (fill_entry),
    .fill_err          (fill_err),
    .fill_inst         (fill_inst),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_port         (fill_port),
    .fill_id           (fill_id),
    .fill_sector       (fill_sector),
    .fill_wdata        (fill_wdata),
    .fill_read         (fill_read),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .evict_valid       (evict_valid),
    .evict_kind        (evict_kind),
    .evict_line        (evict_line),
    .evict_entry       (evict_entry),
    .evict_set         (evict_set),
    .evict_way         (evict_way),
    .evict_port        (evict_port),
    .evict_id          (evict_id),
    .evict_sector      (evict_sector),
    .evict_wdata       (evict_wdata),
    .evict_read        (evict_read),
    .evict_data        (evict_data),
    .evict_credit      (1'b0),
    .scan_en           (1'b0),
    .scan_in           (2'b0),
    .scan_out          (scan_out)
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
    input [255:0]    value;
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
    check(0, "cfg_parity_error", 1'b1, cfg_parity_error);
    check(1, "req_credit", 1'b1, req_credit);
    check(2, "rsp_valid", 1'b1, rsp_valid);
    check(3, "fill_credit", 1'b1, fill_credit);
    check(4, "evict_valid", 1'b1, evict_valid);
    check(5, "scan_out", 1'b1, scan_out);
    check(6, "rsp_* (valid)", rsp_valid, {rsp_port, rsp_id, rsp_status, rsp_ctag});
    check(7, "evict_kind (valid)", evict_valid, evict_kind);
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
      {req_port, req_op, req_inst, req_id, req_wdata, req_sector, req_line} = {47{1'bx}};
      {fill_bank, fill_op, fill_entry, fill_err, fill_inst, fill_set, fill_way} = {20{1'bx}};
      {fill_port, fill_id, fill_sector, fill_wdata, fill_read, fill_data} = {277{1'bx}};
    end
    $display("xprop: cmc_bank, rst_n low for %0d clk cycles", reset_cycles);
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
      if (unknown[index] || (index < 6 && samples[index] == 0))
        failures = failures + 1;
    end
    if (failures)
      $display("XPROP FAIL: %0d outputs unknown or unsampled", failures);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
