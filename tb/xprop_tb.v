// Four-state reset testbench of the top

`timescale 1ns/1ps

module xprop_tb;

  localparam OUTPUTS = 16;

  // clocks, asynchronous to each other
  reg clk = 1'b0;
  reg pclk = 1'b0;

  always #0.472 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // inputs
  reg          rst_n = 1'b0;
  reg          preset_n = 1'b0;
  reg  [3:0]   req_valid = 4'b0;
  reg  [63:0]  req_data = 64'b0;
  reg          bs_req_ready = 1'b1;
  reg          bs_rsp_valid = 1'b0;
  reg  [5:0]   bs_rsp_tag = 6'b0;
  reg  [575:0] bs_rsp_data = 576'b0;
  reg          apb_sel = 1'b0;
  reg          apb_enable = 1'b0;
  reg          apb_write = 1'b0;
  reg  [11:0]  apb_addr = 12'b0;
  reg  [31:0]  apb_wdata = 32'b0;

  // outputs
  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  wire [15:0]  rsp0_data;
  wire [15:0]  rsp1_data;
  wire [15:0]  rsp2_data;
  wire [15:0]  rsp3_data;
  wire         bs_req_valid;
  wire         bs_req_write;
  wire [22:0]  bs_req_addr;
  wire [5:0]   bs_req_tag;
  wire [575:0] bs_req_data;
  wire         bs_rsp_ready;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [15:0]  scan_out;

  cmc_top u_top (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .preset_n     (preset_n),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_data    (req_data),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_data    (req_data),
    .req2_valid   (req_valid[2]),
    .req2_ready   (req_ready[2]),
    .req2_data    (req_data),
    .req3_valid   (req_valid[3]),
    .req3_ready   (req_ready[3]),
    .req3_data    (req_data),
    .rsp0_valid   (rsp_valid[0]),
    .rsp0_data    (rsp0_data),
    .rsp1_valid   (rsp_valid[1]),
    .rsp1_data    (rsp1_data),
    .rsp2_valid   (rsp_valid[2]),
    .rsp2_data    (rsp2_data),
    .rsp3_valid   (rsp_valid[3]),
    .rsp3_data    (rsp3_data),
    .bs_req_valid (bs_req_valid),
    .bs_req_ready (bs_req_ready),
    .bs_req_write (bs_req_write),
    .bs_req_addr  (bs_req_addr),
    .bs_req_tag   (bs_req_tag),
    .bs_req_data  (bs_req_data),
    .bs_rsp_valid (bs_rsp_valid),
    .bs_rsp_ready (bs_rsp_ready),
    .bs_rsp_tag   (bs_rsp_tag),
    .bs_rsp_data  (bs_rsp_data),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out)
  );

  // Per-output sample counts
  reg [8*24-1:0] names [0:OUTPUTS-1];
  integer        samples [0:OUTPUTS-1];
  integer        unknown [0:OUTPUTS-1];
  integer        first_unknown [0:OUTPUTS-1];
  reg            core_checking = 1'b0;
  reg            apb_checking = 1'b0;
  integer        index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  task check;
    input integer         slot;
    input [8*24-1:0]      name;
    input                 checking;
    input                 qualifier;
    input [575:0]         value;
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

  // Sample the core outputs mid-cycle. Qualified fields count only while their valid is high.
  always @(negedge clk) begin
    check(0, "req0_ready", core_checking, 1'b1, req_ready[0]);
    check(1, "req1_ready", core_checking, 1'b1, req_ready[1]);
    check(2, "req2_ready", core_checking, 1'b1, req_ready[2]);
    check(3, "req3_ready", core_checking, 1'b1, req_ready[3]);
    check(4, "rsp0_valid", core_checking, 1'b1, rsp_valid[0]);
    check(5, "rsp1_valid", core_checking, 1'b1, rsp_valid[1]);
    check(6, "rsp2_valid", core_checking, 1'b1, rsp_valid[2]);
    check(7, "rsp3_valid", core_checking, 1'b1, rsp_valid[3]);
    check(8, "bs_req_valid", core_checking, 1'b1, bs_req_valid);
    check(9, "bs_rsp_ready", core_checking, 1'b1, bs_rsp_ready);
    check(10, "scan_out", core_checking, 1'b1, scan_out);
    check(11, "rspP_data (valid)", core_checking, |rsp_valid, {rsp3_data, rsp2_data, rsp1_data, rsp0_data});
    check(12, "bs_req_write (valid)", core_checking, bs_req_valid, bs_req_write);
    check(13, "bs_req_addr/tag (valid)", core_checking, bs_req_valid, {bs_req_addr, bs_req_tag});
  end

  always @(negedge pclk) begin
    check(14, "apb_ready", apb_checking, 1'b1, apb_ready);
    check(15, "apb_slverr", apb_checking, 1'b1, apb_slverr);
  end

  // Reset sequence and report
  integer reset_cycles;
  integer preset_cycles;
  integer check_cycles;
  integer failures;
  integer ready_time;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("preset_cycles=%d", preset_cycles))
      preset_cycles = 4;
    if (!$value$plusargs("check_cycles=%d", check_cycles))
      check_cycles = 2000;

    // Drive idle data as unknown to show that no control output depends on it
    if ($test$plusargs("idle_x")) begin
      req_data = {64{1'bx}};
      bs_rsp_tag = {6{1'bx}};
      bs_rsp_data = {576{1'bx}};
      apb_write = 1'bx;
      apb_addr = {12{1'bx}};
      apb_wdata = {32{1'bx}};
    end
    $display("xprop: cmc_top, rst_n low for %0d clk cycles, preset_n low for %0d pclk cycles",
             reset_cycles, preset_cycles);
    if ($test$plusargs("idle_x"))
      $display("xprop: idle data inputs driven X");

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #0.2 rst_n = 1'b1;
        core_checking = 1'b1;
        $display("xprop: rst_n released at %0t ps", $time);
      end
      begin
        repeat (preset_cycles) @(posedge pclk);
        #1.1 preset_n = 1'b1;
        apb_checking = 1'b1;
        $display("xprop: preset_n released at %0t ps", $time);
      end
    join
    $display("xprop: checking %0d more clk cycles", check_cycles);
    ready_time = -1;
    repeat (check_cycles) begin
      @(posedge clk);
      if (ready_time < 0 && req_ready === 4'b1111)
        ready_time = $time;
    end
    core_checking = 1'b0;
    apb_checking = 1'b0;

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown[index])
        $display("xprop: %0s: %0d samples, %0d unknown, first at %0t ps", names[index], samples[index],
                 unknown[index], first_unknown[index]);
      else
        $display("xprop: %0s: %0d samples, 0 unknown", names[index], samples[index]);
      if (unknown[index])
        failures = failures + 1;
      if ((index < 11 || index > 13) && samples[index] == 0)
        failures = failures + 1;
    end
    if (ready_time >= 0)
      $display("xprop: every reqP_ready high at %0t ps", ready_time);
    else
      $display("xprop: note: reqP_ready not yet high at the end of the run");
    if (failures)
      $display("XPROP FAIL: %0d outputs unknown or unsampled", failures);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
