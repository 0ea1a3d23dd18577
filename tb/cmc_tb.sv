// Top-level testbench

`timescale 1ns/1ps

module cmc_tb;

  import cmc_tb_pkg::*;
  import cmc_ref_pkg::*;

  // clocks
  real  period_ns = 0.943;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // resets, both asserted at power-up
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // request and response ports
  logic [3:0]  req_valid = 4'd0;
  logic [63:0] req_data [4];
  wire  [3:0]  req_ready;
  wire  [3:0]  rsp_valid;
  wire  [15:0] rsp_data [4];

  // backing store
  wire         bs_req_valid;
  wire         bs_req_ready;
  wire         bs_req_write;
  wire [22:0]  bs_req_addr;
  wire [5:0]   bs_req_tag;
  wire [575:0] bs_req_data;
  wire         bs_rsp_valid;
  wire         bs_rsp_ready;
  wire [5:0]   bs_rsp_tag;
  wire [575:0] bs_rsp_data;

  // APB
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = 12'd0;
  logic [31:0] apb_wdata = 32'd0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  // scan held off
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  initial begin
    for (int p = 0; p < 4; p++)
      req_data[p] = 64'd0;
  end

  cmc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_data  (req_data[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_data  (req_data[1]),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_data  (req_data[2]),
    .req3_valid (req_valid[3]),
    .req3_ready (req_ready[3]),
    .req3_data  (req_data[3]),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_data  (rsp_data[0]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_data  (rsp_data[1]),
    .rsp2_valid (rsp_valid[2]),
    .rsp2_data  (rsp_data[2]),
    .rsp3_valid (rsp_valid[3]),
    .rsp3_data  (rsp_data[3]),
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
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  cmc_bs_model u_bs (
    .clk       (clk),
    .port_in_reset (!rst_n),
    .port_valid    (bs_req_valid),
    .req_ready     (bs_req_ready),
    .port_write    (bs_req_write),
    .port_addr     (bs_req_addr),
    .port_tag      (bs_req_tag),
    .port_data     (bs_req_data),
    .rsp_valid (bs_rsp_valid),
    .rsp_ready (bs_rsp_ready),
    .rsp_tag   (bs_rsp_tag),
    .rsp_data  (bs_rsp_data)
  );

  // run state
  cmc_ref      model;
  string       test_name = "workload";
  int          seed = 1;
  int          errors = 0;
  longint      cyc = 0;
  bit          checks_on = 0;

  // port state
  cmc_request  queue_tx [4][$];
  cmc_request  offered [4];
  cmc_request  outstanding [4][256];
  bit          id_used [4][256];
  bit [7:0]    next_id [4];
  cmc_request  accept_order [$];
  int          outstanding_count = 0;

  // counters
  longint      accepted_total = 0;
  longint      responses_total = 0;
  longint      status_count [16];
  longint      window_accepts = 0;
  bit          measuring = 0;
  longint      last_progress = 0;
  longint      held_cycles = 0;
  bit          trace_on = 0;
  longint      trace_quiet [$];

  // core reset sequencing, applied on a clock edge by the port process
  bit          core_reset_assert = 0;
  bit          core_reset_release = 0;
  int          core_reset_cycles = 0;
  int          edges_since_release = 100;
  int          apb_reset_cycles = 0;
  int          pclk_edges_since_release = 100;

  // automatic traffic
  bit          auto_on [4];
  bit [26:0]   pool [4][$];
  int unsigned write_percent = 25;
  int unsigned bad_op_percent = 0;
  int unsigned idle_percent = 0;
  bit          rotate_banks = 1;
  bit          parity_fixed = 0;
  bit          parity_value = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      offered[p] = null;
      next_id[p] = 8'd0;
      auto_on[p] = 0;
      for (int i = 0; i < 256; i++) begin
        outstanding[p][i] = null;
        id_used[p][i] = 0;
      end
    end
    for (int s = 0; s < 16; s++)
      status_count[s] = 0;
  end

  // errors end the run after a few
  function automatic void fail(string message);
    $display("ERROR %0t cycle %0d: %s", $time, cyc, message);
    errors++;
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cyc, test_name, message);
  endfunction

  // request construction
  function automatic bit [7:0] take_id(int port);
    bit [7:0] id;
    for (int n = 0; n < 256; n++) begin
      id = next_id[port] + n[7:0];
      if (!id_used[port][id]) begin
        id_used[port][id] = 1;
        next_id[port] = id + 8'd1;
        return id;
      end
    end
    fail($sformatf("port %0d has no free id", port));
    return 8'd0;
  endfunction

  function automatic cmc_request make(int port, bit [1:0] op, bit [2:0] inst, bit [23:0] line,
                                      bit [5:0] sector, bit [3:0] wdata);
    cmc_request request;
    request = new();
    request.port = port;
    request.op = op;
    request.inst = inst;
    request.line = line;
    request.sector = sector;
    request.wdata = op == OP_WRITE ? wdata : 4'd0;
    request.id = take_id(port);
    return request;
  endfunction

  function automatic cmc_request auto_request(int port);
    int bank;
    bit [26:0] target;
    bit [1:0] op;
    bit [5:0] sector;
    if (idle_percent != 0 && chance(idle_percent))
      return null;
    bank = rotate_banks ? int'((port + cyc) % 4) : rnd(4);
    for (int n = 0; n < 4 && pool[bank].size() == 0; n++)
      bank = (bank + 1) % 4;
    if (pool[bank].size() == 0)
      return null;
    target = pool[bank][rnd(pool[bank].size())];
    op = chance(write_percent) ? OP_WRITE : OP_READ;
    if (bad_op_percent != 0 && chance(bad_op_percent))
      op = 2'd2 + rnd(2);
    sector = rnd(64);
    if (parity_fixed)
      sector[0] = parity_value;
    return make(port, op, target[26:24], target[23:0], sector, rnd(16));
  endfunction

  function automatic void update_oldest();
    while (accept_order.size() > 0 && (accept_order[0].resp >= 0 || accept_order[0].dropped))
      void'(accept_order.pop_front());
    model.oldest_accept = accept_order.size() > 0 ? accept_order[0].accept : NEVER;
  endfunction

  function automatic void take_response(int port, bit [15:0] data);
    cmc_request request;
    string problem;
    request = outstanding[port][data[15:8]];
    if (request == null) begin
      fail($sformatf("response on port %0d with id %0d that has no request outstanding (status %s)",
                     port, data[15:8], status_name(data[7:4])));
      return;
    end
    request.resp = cyc;
    request.status = data[7:4];
    request.ctag = data[3:0];
    outstanding[port][data[15:8]] = null;
    id_used[port][data[15:8]] = 0;
    outstanding_count--;
    responses_total++;
    status_count[data[7:4]]++;
    last_progress = cyc;
    update_oldest();
    problem = model.check_response(request);
    if (problem != "")
      fail({problem, stale_hint(request)});
  endfunction

  // Everything in flight is lost in a core reset
  function automatic void drop_outstanding();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 256; i++)
        if (outstanding[p][i] != null) begin
          outstanding[p][i].dropped = 1;
          outstanding[p][i] = null;
          id_used[p][i] = 0;
        end
    outstanding_count = 0;
    accept_order.delete();
    model.oldest_accept = NEVER;
  endfunction

  function automatic void resync_backing();
    bit [22:0] addr;
    bit [255:0] data;
    int state;
    foreach (u_bs.stored_pairs[n]) begin
      addr = u_bs.stored_pairs[n];
      for (int half = 0; half < 2; half++) begin
        u_bs.peek_line({addr, half[0]}, data, state);
        model.set_backing({addr, half[0]}, data);
      end
    end
  endfunction

  // ports, one edge at a time
  always @(posedge clk) begin
    cmc_request request;

    cyc = cyc + 1;

    // reset bookkeeping and the rules of the ports around a core reset
    if (!rst_n) begin
      core_reset_cycles++;
      edges_since_release = 0;
    end else begin
      core_reset_cycles = 0;
      if (edges_since_release < 100)
        edges_since_release++;
    end
    if (checks_on && core_reset_cycles > 4) begin
      if (req_ready != 4'd0)
        fail($sformatf("req_ready %b during core reset", req_ready));
      if (rsp_valid != 4'd0)
        fail($sformatf("rsp_valid %b during core reset", rsp_valid));
    end
    if (checks_on && rst_n && edges_since_release <= 2 && req_ready != 4'd0)
      fail($sformatf("req_ready %b in edge %0d after core reset release", req_ready, edges_since_release));
    // requests taken at this edge
    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        request = offered[p];
        request.accept = cyc;
        model.on_accept(request);
        outstanding[p][request.id] = request;
        accept_order.push_back(request);
        outstanding_count++;
        accepted_total++;
        if (measuring)
          window_accepts++;
        offered[p] = null;
      end else if (req_valid[p] && measuring) begin
        held_cycles++;
      end
    end

    // responses sampled at this edge
    if (checks_on)
      for (int p = 0; p < 4; p++)
        if (rsp_valid[p] === 1'b1)
          take_response(p, rsp_data[p]);
    if (trace_on && rsp_valid == 4'd0)
      trace_quiet.push_back(cyc);

    // Drop what was in flight once the reset has taken hold; responses may still appear
    // until then
    if (checks_on && core_reset_cycles == 4) begin
      drop_outstanding();
      model.core_reset(cyc, cyc);
      resync_backing();
    end

    if (checks_on && outstanding_count > 0 && cyc - last_progress > 40000) begin
      fail($sformatf("%0d requests outstanding and no response for 40000 cycles", outstanding_count));
      $display("BENCH FAIL");
      $finish;
    end
    if (outstanding_count == 0)
      last_progress = cyc;

    // core reset requests from the test
    if (core_reset_assert) begin
      rst_n <= 1'b0;
      core_reset_assert = 0;
    end
    if (core_reset_release) begin
      rst_n <= 1'b1;
      core_reset_release = 0;
    end

    // next offers; a request stays on the port until it is taken
    for (int p = 0; p < 4; p++) begin
      if (offered[p] == null) begin
        request = null;
        if (queue_tx[p].size() > 0)
          request = queue_tx[p].pop_front();
        else if (auto_on[p])
          request = auto_request(p);
        offered[p] = request;
        if (request != null) begin
          req_valid[p] <= 1'b1;
          req_data[p] <= request.encode();
        end else begin
          req_valid[p] <= 1'b0;
        end
      end
    end
  end

  // APB reset rules
  always @(posedge pclk) begin
    if (!preset_n) begin
      apb_reset_cycles++;
      pclk_edges_since_release = 0;
    end else begin
      apb_reset_cycles = 0;
      if (pclk_edges_since_release < 100)
        pclk_edges_since_release++;
    end
    if (checks_on && apb_reset_cycles > 3 && apb_ready === 1'b1)
      fail("apb_ready high during APB reset");
    if (checks_on && preset_n && pclk_edges_since_release <= 2 && apb_ready === 1'b1 && apb_sel)
      fail($sformatf("apb_ready high in pclk edge %0d after APB reset release", pclk_edges_since_release));
  end

  // test tasks on the clock
  task automatic tick(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic send(cmc_request request);
    queue_tx[request.port].push_back(request);
  endtask

  task automatic wait_answer(cmc_request request, int limit = 30000);
    int waited;
    waited = 0;
    while (request.resp < 0 && !request.dropped && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (request.resp < 0 && !request.dropped)
      fail($sformatf("no response to %s", request.text()));
  endtask

  task automatic access(int port, bit [1:0] op, bit [2:0] inst, bit [23:0] line, bit [5:0] sector,
                        bit [3:0] wdata, output cmc_request request);
    request = make(port, op, inst, line, sector, wdata);
    send(request);
    wait_answer(request);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (queue_tx[p].size() > 0 || offered[p] != null)
        return 0;
    return outstanding_count == 0;
  endfunction

  task automatic auto_off();
    for (int p = 0; p < 4; p++)
      auto_on[p] = 0;
  endtask

  task automatic auto_all();
    for (int p = 0; p < 4; p++)
      auto_on[p] = 1;
  endtask

  task automatic quiesce(int limit = 60000);
    int waited;
    auto_off();
    waited = 0;
    while (!ports_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!ports_idle())
      fail($sformatf("ports not idle after %0d cycles: %0d outstanding", limit, outstanding_count));
    tick(4);
  endtask

  function automatic bit instance_idle(int inst);
    for (int p = 0; p < 4; p++) begin
      if (offered[p] != null && offered[p].inst == inst)
        return 0;
      foreach (queue_tx[p][n])
        if (queue_tx[p][n].inst == inst)
          return 0;
      for (int i = 0; i < 256; i++)
        if (outstanding[p][i] != null && outstanding[p][i].inst == inst)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_instance_idle(int inst);
    int waited;
    waited = 0;
    while (!instance_idle(inst) && waited < 60000) begin
      @(negedge clk);
      waited++;
    end
    if (!instance_idle(inst))
      fail($sformatf("instance %0d still has requests in flight", inst));
  endtask

  // traffic pools
  task automatic pool_clear();
    for (int b = 0; b < 4; b++)
      pool[b].delete();
  endtask

  task automatic pool_add(bit [2:0] inst, bit [23:0] line);
    pool[line[1:0]].push_back({inst, line});
  endtask

  task automatic pool_remove_instance(bit [2:0] inst);
    for (int b = 0; b < 4; b++)
      for (int n = pool[b].size() - 1; n >= 0; n--)
        if (pool[b][n][26:24] == inst)
          pool[b].delete(n);
  endtask

  // APB master
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;

  // One process drives every APB transfer, so that the transfer code exists once
  bit          apb_go = 0;
  bit          apb_done = 0;
  bit          apb_job_write = 0;
  bit [11:0]   apb_job_addr = 12'd0;
  bit [31:0]   apb_job_wdata = 32'd0;
  bit          apb_job_immediate = 0;
  bit [31:0]   apb_job_rdata = 32'd0;
  bit          apb_job_slverr = 0;

  initial begin
    int waited;
    forever begin
      wait (apb_go);
      if (!apb_job_immediate)
        @(negedge pclk);
      apb_start_cycle = cyc;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_job_write;
      apb_addr = apb_job_addr;
      apb_wdata = apb_job_wdata;
      @(negedge pclk);
      apb_enable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1)
          break;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("APB transfer to %h never completed", apb_job_addr));
          break;
        end
      end
      apb_job_rdata = apb_rdata;
      apb_job_slverr = apb_slverr === 1'b1;
      apb_end_cycle = cyc + 1;
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_go = 0;
      apb_done = 1;
    end
  end

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, input bit immediate = 0);
    apb_job_write = write;
    apb_job_addr = addr;
    apb_job_wdata = wdata;
    apb_job_immediate = immediate;
    apb_done = 0;
    apb_go = 1;
    wait (apb_done);
    rdata = apb_job_rdata;
    slverr = apb_job_slverr;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] value);
    bit slverr;
    apb_transfer(0, addr, 32'd0, value, slverr);
    if (slverr)
      fail($sformatf("APB read of %h answered with slverr", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value, bit refused);
    bit [31:0] rdata;
    bit slverr;
    apb_transfer(1, addr, value, rdata, slverr);
    if (slverr != refused)
      fail($sformatf("APB write of %h to %h: slverr %0d, expected %0d", value, addr, slverr, refused));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, value, expected, mask));
  endtask

  function automatic bit [31:0] inst_word(bit enable, bit [7:0] base, bit [3:0] size);
    return {12'd0, size, base, 7'd0, enable};
  endfunction

  // error bits cross from the core, so they may take a few pclk cycles to appear
  task automatic error_wait(bit [31:0] expected, bit [31:0] mask);
    bit [31:0] value;
    int reads;
    reads = 0;
    reg_read(REG_ERROR, value);
    while ((value & mask) != (expected & mask) && reads < 20) begin
      reg_read(REG_ERROR, value);
      reads++;
    end
    if ((value & mask) != (expected & mask))
      fail($sformatf("ERROR reads %h, expected %h under mask %h", value, expected, mask));
  endtask

  task automatic inst_write(int inst, bit enable, bit [7:0] base, bit [3:0] size);
    bit [31:0] value;
    bit [31:0] rdata;
    bit refused;
    bit slverr;
    value = inst_word(enable, base, size);
    refused = model.inst_refused(inst, value);
    apb_transfer(1, REG_INST + 12'(4 * inst), value, rdata, slverr);
    if (slverr != refused)
      fail($sformatf("INST[%0d] write %h: slverr %0d, expected %0d", inst, value, slverr, refused));
    if (!slverr)
      model.inst_apply(inst, value, apb_start_cycle, apb_end_cycle);
  endtask

  task automatic inst_check(int inst);
    reg_expect(REG_INST + 12'(4 * inst), model.inst_value(inst));
  endtask

  // read INST after a reset and take its base and size as the reset values
  task automatic inst_learn(int inst);
    bit [31:0] value;
    reg_read(REG_INST + 12'(4 * inst), value);
    if (value != 32'h0008_0000)
      fail($sformatf("INST[%0d] reads %h after reset, expected 00080000", inst, value));
    model.base[inst] = value[15:8];
    model.size[inst] = value[19:16];
    model.enable[inst] = 0;
  endtask

  task automatic program_instance(int inst, bit [7:0] base, bit [3:0] size);
    inst_write(inst, 0, base, size);
    inst_write(inst, 1, base, size);
    inst_check(inst);
  endtask

  task automatic disable_instance(int inst);
    inst_write(inst, 0, model.base[inst], model.size[inst]);
  endtask

  task automatic status_check();
    reg_expect(REG_STATUS, model.status_value(), 32'h0001_FF77);
  endtask

  task automatic commit_instance(int inst);
    bit [23:0] lines [$];
    bit [255:0] data;
    int state;
    string problem;
    model.lines_of(inst, lines);
    foreach (lines[n]) begin
      if (model.poisoned.exists(lines[n]))
        continue;
      u_bs.peek_line(lines[n], data, state);
      if (state == 2)
        fail($sformatf("backing line %h uncorrectable after the clear of instance %0d", lines[n], inst));
      problem = model.commit_line(inst, lines[n], data);
      if (problem != "")
        fail(problem);
    end
    model.forget_instance(inst);
  endtask

  task automatic clear_start(int inst, output bit started);
    bit [31:0] rdata;
    bit refused;
    bit slverr;
    refused = model.clear_refused(inst, !rst_n);
    apb_transfer(1, REG_CLEAR, 32'(inst), rdata, slverr);
    if (slverr != refused)
      fail($sformatf("CLEAR of instance %0d: slverr %0d, expected %0d", inst, slverr, refused));
    started = !slverr;
    if (started)
      model.clear_started(inst, apb_start_cycle, apb_end_cycle);
  endtask

  // While the clear runs, STATUS names its instance. At the first read the walk has only just
  // begun, so every range-lost flag is still as it was.
  task automatic clear_poll(output bit [31:0] status);
    bit [31:0] expected;
    int polls;
    polls = 0;
    reg_read(REG_STATUS, status);
    while (status[0] && polls < 3000) begin
      expected = model.status_value();
      if (status[6:4] != expected[6:4] || (polls == 0 && status[15:8] != expected[15:8]))
        fail($sformatf("STATUS %h while the clear of instance %0d runs, expected range lost %h and instance %0d",
                       status, model.last_inst, expected[15:8], expected[6:4]));
      repeat (4) @(negedge pclk);
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[0])
      fail("clear still busy after 3000 polls");
  endtask

  // wait for the running clear, check its status and the cleared instance's backing lines
  task automatic clear_wait();
    bit [31:0] status;
    int inst;
    inst = model.last_inst;
    clear_poll(status);
    model.clear_finished(cyc, 0);
    if ((status & 32'h0001_FF77) != (model.status_value() & 32'h0001_FF77))
      fail($sformatf("STATUS %h after the clear of instance %0d, expected %h", status, inst,
                     model.status_value()));
    commit_instance(inst);
  endtask

  task automatic clear_instance(int inst);
    bit started;
    note($sformatf("clear instance %0d", inst));
    clear_start(inst, started);
    if (started)
      clear_wait();
  endtask

  // read every sector that the model holds for the instances in the mask
  task automatic sweep(bit [7:0] instances);
    longint keys [$];
    cmc_request request;
    int port;
    foreach (model.sectors[key])
      if (instances[key[32:30]])
        keys.push_back(key);
    note($sformatf("sweep reads %0d sectors", keys.size()));
    port = 0;
    foreach (keys[n]) begin
      request = make(port, OP_READ, keys[n][32:30], keys[n][29:6], keys[n][5:0], 0);
      send(request);
      port = (port + 1) % 4;
      if (queue_tx[port].size() > 60)
        while (queue_tx[port].size() > 20)
          @(negedge clk);
    end
    quiesce();
  endtask

  // compare every stored backing word with the model where no instance holds the line
  task automatic check_backing_all();
    bit [22:0] addr;
    bit [23:0] line;
    bit [255:0] data;
    int state;
    int checked;
    checked = 0;
    foreach (u_bs.stored_pairs[n]) begin
      addr = u_bs.stored_pairs[n];
      for (int half = 0; half < 2; half++) begin
        line = {addr, half[0]};
        if (model.line_in_use(line) || model.poisoned.exists(line))
          continue;
        u_bs.peek_line(line, data, state);
        if (state == 2)
          fail($sformatf("backing line %h is uncorrectable", line));
        else if (data != model.backing_line(line))
          fail($sformatf("backing line %h holds %h, expected %h", line, data, model.backing_line(line)));
        checked++;
      end
    end
    note($sformatf("backing store checked, %0d lines", checked));
  endtask

  // core reset; the requests given are offered in the first cycle after release
  task automatic core_reset_pulse(int cycles, cmc_request first [$]);
    note($sformatf("core reset for %0d cycles", cycles));
    @(negedge clk);
    core_reset_assert = 1;
    u_bs.fence_required = 1;
    tick(cycles);
    foreach (first[n])
      send(first[n]);
    core_reset_release = 1;
    @(negedge clk);
  endtask

  task automatic core_reset_start();
    note("core reset asserted");
    @(negedge clk);
    core_reset_assert = 1;
    u_bs.fence_required = 1;
    @(negedge clk);
  endtask

  task automatic core_reset_finish(cmc_request first [$]);
    @(negedge clk);
    foreach (first[n])
      send(first[n]);
    core_reset_release = 1;
    @(negedge clk);
    note("core reset released");
  endtask

  // APB reset; a STATUS read starts in the first pclk cycle after release
  task automatic apb_reset_pulse(int pclk_cycles, output bit [31:0] status);
    bit slverr;
    note($sformatf("APB reset for %0d pclk cycles", pclk_cycles));
    @(negedge pclk);
    preset_n = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    model.apb_reset(cyc);
    repeat (pclk_cycles) @(negedge pclk);
    model.apb_reset_done(cyc + 2);
    preset_n = 1'b1;
    apb_transfer(0, REG_STATUS, 32'd0, status, slverr, 1);
    if (slverr)
      fail("STATUS read after APB reset answered with slverr");
    note($sformatf("STATUS after APB reset %h", status));
  endtask

  // power-up with both resets
  task automatic power_up();
    int waited;
    bit [31:0] value;
    note("power-up reset");
    u_bs.fence_required = 1;
    preset_n = 1'b0;
    repeat (6) @(negedge pclk);
    checks_on = 1;
    preset_n = 1'b1;
    core_reset_release = 1;
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready != 4'hF)
      fail($sformatf("req_ready %b after power-up", req_ready));
    note($sformatf("request ports ready %0d cycles after reset", waited));
    reg_expect(REG_ID, ID_VALUE);
    status_check();
    for (int i = 0; i < 8; i++)
      inst_learn(i);
  endtask

  // Power-up with the core released first, rst_n after 4 clk cycles and preset_n after 6 pclk
  // cycles. From a random power-up state the core must still wait for the APB reset and the
  // table, so nothing is range lost and a read miss is answered.
  task automatic power_up_core_first();
    cmc_request request;
    bit [31:0] status;
    bit [23:0] line;
    int unsigned reads_before;
    note("power-up reset, the core released first");
    u_bs.fence_required = 1;
    preset_n = 1'b0;

    // release rst_n, then preset_n
    repeat (4) @(negedge clk);
    checks_on = 1;
    core_reset_release = 1;
    note("rst_n released, preset_n low");
    repeat (6) @(negedge pclk);
    preset_n = 1'b1;
    note("preset_n released");
    wait_ports_ready("power-up");
    reg_expect(REG_ID, ID_VALUE);

    // read STATUS with nothing range lost
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS after power-up %h", status));
    if (status[15:8] != 8'h00)
      fail($sformatf("range lost %h after power-up with the core released first, expected 00", status[15:8]));
    status_check();
    for (int i = 0; i < 8; i++)
      inst_learn(i);

    // read a miss on instance 7 at its reset range, then disable it
    inst_write(7, 1, model.base[7], model.size[7]);
    line = 24'h007A55;
    reads_before = u_bs.reads_of(line[23:1]);
    request = make(0, OP_READ, 7, line, 6'd21, 0);
    send(request);
    wait_answer(request, 3000);
    if (request.resp < 0) begin
      show_timeline(1, u_bs.generation);
      fail($sformatf("read miss after power-up not answered, %0d backing reads of its pair",
                     u_bs.reads_of(line[23:1]) - reads_before));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (u_bs.reads_of(line[23:1]) != reads_before + 1)
      fail($sformatf("%0d backing reads for one read miss, expected 1", u_bs.reads_of(line[23:1]) - reads_before));
    note($sformatf("read miss after power-up answered %0d cycles after it was taken", request.resp - request.accept));
    disable_instance(7);
  endtask

  task automatic finish_run();
    quiesce();
    if (preset_n)
      reg_expect(REG_ERROR, 32'h0, 32'h7);
    errors = errors + u_bs.errors;
    note($sformatf("%0d requests, %0d responses, %0d reads and %0d writes checked, %0d error answers",
                   accepted_total, responses_total, model.reads_checked, model.writes_checked,
                   model.errors_answered));
    note($sformatf("%0d reads had more than one allowed value", model.reads_ambiguous));
    note($sformatf("backing store: %0d reads, %0d writes, %0d fences", u_bs.reads_total,
                   u_bs.writes_total, u_bs.fences_seen));
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // line layouts
  function automatic bit [23:0] line_of(int inst, int tag, int index);
    return 24'(((inst + 1) << 16) | (tag << 8) | index);
  endfunction

  // four instances on disjoint sixteen-set ranges, 32 lines each, one line per set
  task automatic setup_four(int lines_per_instance = 32);
    for (int i = 0; i < 4; i++)
      program_instance(i, 8'(64 * i), 4'd6);
    pool_clear();
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < lines_per_instance; n++)
        pool_add(i, line_of(i, 0, n));
  endtask

  // read every pooled line once so that later traffic hits
  task automatic warm_up();
    cmc_request request;
    int port;
    port = 0;
    for (int b = 0; b < 4; b++)
      foreach (pool[b][n]) begin
        request = make(port, OP_READ, pool[b][n][26:24], pool[b][n][23:0], rnd(64), 0);
        send(request);
        port = (port + 1) % 4;
      end
    quiesce();
    note("warm-up done");
  endtask

  task automatic clear_all_instances(int count);
    for (int i = 0; i < count; i++)
      if (model.enable[i])
        disable_instance(i);
    for (int i = 0; i < count; i++)
      clear_instance(i);
  endtask

  // measure one uncontended hit on each port
  task automatic measure_latency(output int worst);
    cmc_request request;
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      quiesce();
      tick(30);
      access(p, OP_READ, 0, line_of(0, 0, p), 6'(3 + p), 0, request);
      if (request.resp - request.accept > worst)
        worst = int'(request.resp - request.accept);
    end
  endtask

  task automatic measure_window(int cycles, output longint per_kcycle);
    window_accepts = 0;
    held_cycles = 0;
    @(negedge clk);
    measuring = 1;
    tick(cycles);
    measuring = 0;
    per_kcycle = window_accepts * 1000 / cycles;
    note($sformatf("%0d requests taken in %0d cycles, %0d port-cycles held", window_accepts, cycles,
                   held_cycles));
  endtask

  // Count lookups in back-to-back windows of 1000 cycles and keep the lowest. Every window must
  // reach the goal, also after a bank has held a request to drain its write buffer, and with
  // this mix the first such hold can take ten thousand cycles to come.
  task automatic sustained_rate(output longint lowest);
    lowest = 4000;
    @(negedge clk);
    for (int n = 0; n < 16; n++) begin
      window_accepts = 0;
      held_cycles = 0;
      measuring = 1;
      tick(1000);
      measuring = 0;
      note($sformatf("window %0d: %0d lookups, %0d port-cycles held", n, window_accepts, held_cycles));
      if (window_accepts < 3960)
        fail($sformatf("window %0d: %0d lookups in 1000 cycles, below the goal of 3960", n, window_accepts));
      if (window_accepts < lowest)
        lowest = window_accepts;
    end
  endtask

  // run: workload
  task automatic test_workload();
    int latency;
    longint rate;
    setup_four();
    warm_up();
    measure_latency(latency);
    $display("FIGURE hit_latency_cycles %0d", latency);
    write_percent = 25;
    rotate_banks = 1;
    auto_all();
    tick(400);
    sustained_rate(rate);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (rate < 3960)
      note($sformatf("%0d lookups per kcycle, below the goal of 3960", rate));
    if (latency > 9)
      note($sformatf("hit latency %0d cycles, above the bound of 9", latency));
    quiesce();
    clear_all_instances(4);
    check_backing_all();
  endtask

  // run: same_macro, one line per bank and even sectors only
  task automatic test_same_macro();
    longint rate;
    for (int i = 0; i < 4; i++)
      program_instance(i, 8'(64 * i), 4'd6);
    pool_clear();
    for (int b = 0; b < 4; b++)
      pool_add(b, line_of(b, 1, b));
    warm_up();
    write_percent = 25;
    parity_fixed = 1;
    parity_value = 0;
    rotate_banks = 1;
    auto_all();
    tick(400);
    measure_window(4000, rate);
    $display("FIGURE same_macro_lookups_per_kcycle %0d", rate);
    if (rate < 3960)
      note($sformatf("%0d lookups per kcycle with every access in one macro (stated about 3200)", rate));
    quiesce();
    parity_fixed = 0;
    clear_all_instances(4);
    check_backing_all();
  endtask

  // run: core_reset
  task automatic test_core_reset();
    cmc_request first [$];
    cmc_request request;
    cmc_request stale [$];
    bit [23:0] line_a;
    bit [23:0] line_b;
    bit started;
    longint release_cycle;
    setup_four(16);
    warm_up();
    write_percent = 40;
    auto_all();
    tick(800);

    // hold two fills in the backing store across the reset
    line_a = line_of(0, 2, 8);
    line_b = line_of(1, 2, 13);
    u_bs.hold = 1;
    request = make(0, OP_READ, 0, line_a, 5, 0);
    send(request);
    stale.push_back(request);
    request = make(1, OP_READ, 1, line_b, 9, 0);
    send(request);
    stale.push_back(request);
    while (u_bs.pending.size() < 2 || u_bs.reads_of(line_a[23:1]) == 0 || u_bs.reads_of(line_b[23:1]) == 0)
      @(negedge clk);
    tick(3);
    note("two fills held in the backing store");

    // reset in mid-traffic; instance 4 is enabled and CLEAR is refused while the core is in reset
    core_reset_start();
    auto_off();
    tick(40);
    reg_expect(REG_STATUS, 32'h0001_0000, 32'h0001_0000);
    program_instance(4, 8'd0, 4'd2);
    clear_start(5, started);
    tick(20);
    foreach (stale[n])
      if (!stale[n].dropped && stale[n].resp < 0)
        fail($sformatf("held fill %s was not dropped", stale[n].text()));

    // first cycle after release: a read of a dropped line, a read of the new instance, and the two held lines
    first.push_back(make(0, OP_READ, 1, line_b, 9, 0));
    first.push_back(make(1, OP_READ, 0, line_a, 5, 0));
    first.push_back(make(2, OP_READ, 4, line_of(4, 0, 2), 7, 0));
    first.push_back(make(3, OP_WRITE, 3, line_of(3, 0, 3), 1, 4'hD));
    core_reset_finish(first);
    release_cycle = cyc;
    tick(30);
    u_bs.hold = 0;
    foreach (first[n]) begin
      wait_answer(first[n]);
      note($sformatf("request offered at release taken %0d cycles later", first[n].accept - release_cycle));
    end
    if (u_bs.fences_seen == 0)
      fail("no fence read after the core reset");
    status_check();

    // traffic again, then every line read back
    pool_add(4, line_of(4, 0, 0));
    pool_add(4, line_of(4, 0, 1));
    pool_add(4, line_of(4, 0, 2));
    pool_add(4, line_of(4, 0, 3));
    auto_all();
    tick(1000);

    // SR-4: a core reset of the minimum four cycles, shorter than one pclk cycle
    auto_off();
    first.delete();
    first.push_back(make(0, OP_READ, 4, line_of(4, 0, 0), 1, 0));
    first.push_back(make(1, OP_READ, 0, line_of(0, 0, 1), 2, 0));
    first.push_back(make(2, OP_WRITE, 2, line_of(2, 0, 2), 5, 4'h6));
    first.push_back(make(3, OP_READ, 3, line_of(3, 0, 3), 1, 0));
    core_reset_pulse(4, first);
    release_cycle = cyc;
    foreach (first[n]) begin
      wait_answer(first[n]);
      note($sformatf("request offered at release taken %0d cycles later", first[n].accept - release_cycle));
    end
    status_check();
    auto_all();
    tick(600);
    quiesce();
    sweep(8'h1F);
    clear_all_instances(5);
    check_backing_all();
  endtask

  // run: apb_reset
  task automatic test_apb_reset();
    bit [31:0] status;
    bit [31:0] value;
    setup_four(16);
    warm_up();
    write_percent = 50;
    auto_all();
    tick(600);

    // APB reset in mid-traffic; the core keeps its lines and answers with ERR_DISABLED
    apb_reset_pulse(6, status);
    if (status[15:8] != 8'hFF)
      fail($sformatf("range lost %h after APB reset, expected ff", status[15:8]));
    if (status[0])
      fail("clear busy after APB reset with no clear running");
    tick(200);
    quiesce();
    for (int i = 0; i < 8; i++)
      inst_learn(i);
    status_check();

    // SR-1: a range-lost instance cannot be enabled or moved
    inst_write(0, 1, model.base[0], model.size[0]);
    inst_check(0);
    inst_write(1, 0, 8'd64, 4'd6);
    inst_check(1);
    reg_expect(REG_ID, ID_VALUE);

    // a clear walks every set, writes back the lines kept through the reset, then permits the instance
    for (int i = 0; i < 4; i++) begin
      clear_instance(i);
      status_check();
      program_instance(i, 8'(64 * i), 4'd6);
    end
    sweep(8'h0F);
    write_percent = 30;
    auto_all();
    tick(600);
    quiesce();
    clear_all_instances(4);
    for (int i = 4; i < 8; i++)
      clear_instance(i);
    status_check();
    check_backing_all();
    core_released_first();
  endtask

  // Both resets together, with the core released 30 ns ahead of the APB side, so that the
  // power-up fence leaves while the APB side is still in reset. A core reset after that fence has
  // returned must still give a working fence.
  task automatic core_released_first();
    cmc_request first [$];
    cmc_request request;
    bit [23:0] line;
    longint apb_release_cycle;
    int unsigned reads_before;
    int g;
    int waited;
    note("both resets, the core released 30 ns before the APB side");
    quiesce();
    u_bs.latency_min = 150;
    u_bs.latency_max = 150;

    // drop rst_n, then preset_n one half cycle later
    @(negedge clk);
    core_reset_assert = 1;
    u_bs.fence_required = 1;
    @(negedge clk);
    preset_n = 1'b0;
    model.apb_reset(cyc);
    repeat (8) @(negedge pclk);

    // release the core, then the APB side
    core_reset_release = 1;
    @(negedge clk);
    g = u_bs.generation;
    #30;
    model.apb_reset_done(cyc + 2);
    preset_n = 1'b1;
    apb_release_cycle = cyc;
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready != 4'hF)
      fail($sformatf("req_ready %b after both resets", req_ready));
    for (int i = 0; i < 8; i++)
      inst_learn(i);
    reg_expect(REG_STATUS, 32'h0, 32'h0001_FF07);

    // wait for the power-up fence
    waited = 0;
    while (!u_bs.fence_return_cycle.exists(g) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    show_timeline(g, g);
    if (!u_bs.fence_return_cycle.exists(g))
      fail($sformatf("fence of core reset %0d never returned", g));
    else if (u_bs.fence_issue_cycle[g] > apb_release_cycle)
      note("fence issued after the APB side left reset; the uncounted fence is not reached");

    // enable instance 0 over all sets, then reset the core briefly
    program_instance(0, 8'h00, 4'd8);
    core_reset_pulse(6, first);
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end

    // read a line that must miss, be fetched and be answered
    line = 24'h001234;
    reads_before = u_bs.reads_of(line[23:1]);
    request = make(0, OP_READ, 0, line, 9, 0);
    send(request);
    wait_answer(request, 3000);
    show_timeline(g + 1, g + 1);
    if (request.resp < 0) begin
      fail($sformatf("read miss after a core reset not answered, %0d backing reads of its pair",
                     u_bs.reads_of(line[23:1]) - reads_before));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (u_bs.reads_of(line[23:1]) != reads_before + 1)
      fail($sformatf("%0d backing reads for one read miss, expected 1", u_bs.reads_of(line[23:1]) - reads_before));
    note($sformatf("read miss answered %0d cycles after it was taken", request.resp - request.accept));
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
  endtask

  // run: reset_in_clear
  task automatic test_reset_in_clear();
    bit [31:0] status;
    bit started;
    int waited;
    cmc_request first [$];
    setup_four(32);
    warm_up();
    write_percent = 60;
    auto_all();
    tick(500);

    // slow backing store so that the clear of instance 0 lasts
    pool_remove_instance(0);
    wait_instance_idle(0);
    disable_instance(0);
    u_bs.latency_min = 60;
    u_bs.latency_max = 90;
    u_bs.ready_percent = 30;
    clear_start(0, started);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("clear not busy right after it started; the reset case is not reached");

    // stall the backing store so that rst_n falls under a waiting request
    u_bs.ready_percent = 0;
    waited = 0;
    while (bs_req_valid !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (bs_req_valid !== 1'b1)
      fail("no backing-store request waiting before the core reset");
    note("backing-store request waiting as the core reset asserts");
    core_reset_start();
    tick(20);
    first.push_back(make(0, OP_READ, 1, line_of(1, 0, 0), 2, 0));
    first.push_back(make(1, OP_READ, 2, line_of(2, 0, 1), 3, 0));
    core_reset_finish(first);
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    u_bs.ready_percent = 100;
    foreach (first[n])
      wait_answer(first[n]);
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS after core reset in a clear %h", status));
    status_check();
    if (status[2:1] != 2'd2)
      fail("clear result is not aborted after a core reset");

    // a new clear starts and completes
    clear_instance(0);
    program_instance(0, 8'd0, 4'd6);

    // fresh dirty lines in instance 0, then an APB reset during its clear
    pool_add(0, line_of(0, 1, 0));
    for (int n = 0; n < 32; n++)
      pool_add(0, line_of(0, 0, n));
    auto_all();
    tick(800);
    pool_remove_instance(0);
    wait_instance_idle(0);
    disable_instance(0);
    u_bs.latency_min = 60;
    u_bs.latency_max = 90;
    u_bs.ready_percent = 30;
    clear_start(0, started);
    tick(30);
    apb_reset_pulse(5, status);
    if (status[15:8] != 8'hFF)
      fail($sformatf("range lost %h after APB reset, expected ff", status[15:8]));
    if (!status[0])
      note("clear already finished when the APB reset ended");
    clear_poll(status);
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    u_bs.ready_percent = 100;
    note($sformatf("STATUS after the clear finished %h", status));
    model.clear_finished(cyc, 0);
    model.range_lost[0] = 1;
    model.result = status[2:1];
    model.last_inst = status[6:4];
    if (status[15:8] != 8'hFF)
      fail($sformatf("range lost %h after a clear that an APB reset interrupted, expected ff", status[15:8]));
    quiesce();
    commit_instance(0);
    for (int i = 0; i < 8; i++)
      inst_learn(i);
    for (int i = 0; i < 4; i++)
      clear_instance(i);
    status_check();
    sweep(8'h0F);
    clear_aborted_fill();
    apb_reset_named_clear();
    clear_around_reset();
    check_backing_all();
  endtask

  // A clear of instance 2 aborts a fill that the backing store holds and completes before the
  // fill returns. Instance 2 is enabled again on the same range and reads the line. That read
  // must not join the aborted entry, so it needs a backing read of its own and gets READ.
  task automatic clear_aborted_fill();
    cmc_request first;
    cmc_request second;
    bit [23:0] line;
    bit [31:0] status;
    int unsigned reads_before;
    int waited;
    note("read after a clear on a line whose fill the clear aborted");
    line = line_of(2, 7, 9);
    program_instance(2, 8'h00, 4'd8);
    reads_before = u_bs.reads_of(line[23:1]);

    // hold the fill in the backing store
    u_bs.hold = 1;
    u_bs.release_budget = 0;
    first = make(0, OP_READ, 2, line, 6'd9, 0);
    first.status_allowed = 16'd1 << ST_ERR_CLEARING;
    send(first);
    waited = 0;
    while (u_bs.reads_of(line[23:1]) == reads_before && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (u_bs.reads_of(line[23:1]) == reads_before)
      fail($sformatf("no backing read for the miss on line %h", line));

    // clear instance 2 while its fill is out
    disable_instance(2);
    clear_instance(2);
    reg_read(REG_STATUS, status);
    note($sformatf("STATUS after the clear %h, %0d backing responses held", status, u_bs.pending.size()));
    if (u_bs.pending.size() == 0)
      fail("aborted fill returned before the clear completed; the case is not reached");

    // enable again and read the same line, then release the store
    inst_write(2, 1, 8'h00, 4'd8);
    second = make(1, OP_READ, 2, line, 6'd9, 0);
    send(second);
    tick(60);
    u_bs.hold = 0;
    wait_answer(first);
    wait_answer(second);
    note($sformatf("first read %s, second read %s with ctag %h, %0d backing reads of the line",
                   status_name(first.status), status_name(second.status), second.ctag,
                   u_bs.reads_of(line[23:1]) - reads_before));
    if (u_bs.reads_of(line[23:1]) != reads_before + 2)
      fail($sformatf("read of line %h after the clear made %0d backing reads, expected 2 with the aborted fill",
                     line, u_bs.reads_of(line[23:1]) - reads_before));

    quiesce();
    disable_instance(2);
    clear_instance(2);
  endtask

  // An APB reset while a clear of instance 5 runs. The core finishes the clear, and until then
  // STATUS shows it busy under its own instance.
  task automatic apb_reset_named_clear();
    bit [31:0] status;
    bit started;
    note("APB reset in a clear of instance 5");
    clear_instance(5);
    program_instance(5, 8'h80, 4'd4);
    for (int n = 0; n < 16; n++)
      send(make(n % 4, OP_WRITE, 5, line_of(5, 0, n), 6'(n), 4'(n)));
    quiesce();
    disable_instance(5);
    u_bs.latency_min = 60;
    u_bs.latency_max = 90;
    u_bs.ready_percent = 30;
    clear_start(5, started);
    tick(30);
    apb_reset_pulse(5, status);
    if (!status[0])
      fail("clear of instance 5 finished before the APB reset ended; the case is not reached");
    else if (status[6:4] != 3'd5)
      fail($sformatf("STATUS %h names instance %0d while the clear of instance 5 runs", status, status[6:4]));
    clear_poll(status);
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    u_bs.ready_percent = 100;
    model.clear_finished(cyc, 0);
    model.range_lost[5] = 1;
    model.result = status[2:1];
    model.last_inst = status[6:4];
    quiesce();
    commit_instance(5);
    for (int i = 0; i < 8; i++)
      inst_learn(i);
  endtask

  // One CLEAR write whose transfer meets a core reset: the pin falls a given time before the
  // transfer's access edge and rises 6 clk cycles later. The write must be refused, or accepted
  // and reported as aborted under its own instance.
  task automatic clear_at_reset(bit [2:0] inst, real before_access);
    bit [31:0] rdata;
    bit [31:0] status;
    bit slverr;
    int polls;
    int waited;
    note($sformatf("CLEAR of instance %0d, core reset %0.1f ns before the access edge", inst, before_access));
    fork
      apb_transfer(1, REG_CLEAR, 32'(inst), rdata, slverr);
      begin
        wait (apb_sel === 1'b1);
        @(posedge pclk);
        #(10.0 - before_access);
        u_bs.fence_required = 1;
        rst_n = 1'b0;
        tick(6);
        core_reset_release = 1;
        @(negedge clk);
      end
    join

    // accept a refusal, or an abort under its own instance
    if (slverr) begin
      note("CLEAR refused");
    end else begin
      polls = 0;
      reg_read(REG_STATUS, status);
      while (status[0] && polls < 500) begin
        if (status[6:4] != inst)
          fail($sformatf("STATUS %h while the clear of instance %0d is busy", status, inst));
        repeat (2) @(negedge pclk);
        reg_read(REG_STATUS, status);
        polls++;
      end
      note($sformatf("CLEAR accepted, STATUS %h after %0d polls", status, polls));
      if (status[0] || status[2:1] != 2'd2 || status[6:4] != inst)
        fail($sformatf("STATUS %h after a CLEAR of instance %0d around a core reset, expected result 2 (aborted) with instance %0d, or the write refused",
                       status, inst, inst));
      model.result = status[2:1];
      model.last_inst = status[6:4];
    end

    // wait for the core
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready != 4'hF)
      fail($sformatf("req_ready %b long after the core reset", req_ready));
  endtask

  // CLEAR writes around core resets, each after a completed clear of instance 1 so that a stale
  // instance in STATUS shows
  task automatic clear_around_reset();
    real before_access [6] = '{5.0, 3.6, 3.9, 4.2, 4.5, 6.0};
    quiesce();
    for (int n = 0; n < 6; n++) begin
      clear_instance(1);
      clear_at_reset(n == 0 ? 3'd6 : 3'd7, before_access[n]);
    end
    status_check();
  endtask

  // run: clear, under traffic of the other instances with the park buffer full; the small
  // ranges end the walk while writes are still arriving (SR-2)
  task automatic test_clear();
    bit [3:0] sizes [3] = '{4'd6, 4'd2, 4'd4};
    setup_four(32);
    warm_up();
    write_percent = 50;
    auto_all();
    tick(600);
    for (int round = 0; round < 3; round++) begin
      pool_remove_instance(0);
      wait_instance_idle(0);
      disable_instance(0);
      write_percent = 70;
      u_bs.ready_percent = 40;
      u_bs.latency_min = 20;
      u_bs.latency_max = 40;
      window_accepts = 0;
      held_cycles = 0;
      measuring = 1;
      clear_instance(0);
      measuring = 0;
      note($sformatf("during the clear %0d requests taken, %0d port-cycles held", window_accepts, held_cycles));
      u_bs.ready_percent = 100;
      u_bs.latency_min = 4;
      u_bs.latency_max = 12;
      tick(200);
      quiesce();
      sweep(8'h0E);

      // instance 0 comes back with another range
      program_instance(0, 8'd0, sizes[round]);
      for (int n = 0; n < 16; n++)
        pool_add(0, line_of(0, round + 1, n));
      write_percent = 50;
      auto_all();
      tick(500);
    end
    quiesce();
    clear_all_instances(4);
    clear_edges();
    park_share();
    clear_ranges();
    pins_all_sets();
    clear_order();
    fill_sector_write_set();
    clear_order_banks();
    clear_evict_room();
    disable_instance(4);
    disable_instance(5);
    clear_instance(4);
    clear_instance(5);
    check_backing_all();
    enable_in_own_clear();
  endtask

  // A request whose status and comptag are given, kept out of the sector model
  function automatic cmc_request directed(int port, bit [1:0] op, bit [2:0] inst, bit [23:0] line,
                                          bit [5:0] sector, bit [3:0] wdata, bit [3:0] status);
    cmc_request request;
    request = make(port, op, inst, line, sector, wdata);
    request.untracked = 1;
    request.status_allowed = 16'd1 << status;
    return request;
  endfunction

  task automatic inst_put(int inst, bit enable, bit [7:0] base, bit [3:0] size, output bit slverr);
    bit [31:0] rdata;
    apb_transfer(1, REG_INST + 12'(4 * inst), inst_word(enable, base, size), rdata, slverr);
  endtask

  // Instance 4 enabled again while its own clear runs, written, then moved to another range.
  // The write must still be seen after the move, or the move refused.
  task automatic enable_in_own_clear();
    cmc_request request;
    bit [31:0] status;
    bit [31:0] rdata;
    bit [23:0] line;
    bit slverr;
    note("instance 4 enabled during its own clear, then moved");
    line = 24'h123456;
    program_instance(4, 8'h00, 4'd8);
    u_bs.latency_min = 30;
    u_bs.latency_max = 30;
    u_bs.ready_percent = 30;

    // dirty 48 lines so that the clear lasts, then write 3
    for (int n = 0; n < 48; n++)
      send(directed(n % 4, OP_WRITE, 4, 24'h040000 + 24'(5 * n), 6'(n), 4'(n), ST_WRITE_ACK));
    quiesce();
    request = directed(0, OP_WRITE, 4, line, 8, 4'h3, ST_WRITE_ACK);
    send(request);
    wait_answer(request);

    // start the clear and enable the same range while it runs
    disable_instance(4);
    apb_transfer(1, REG_CLEAR, 32'd4, rdata, slverr);
    if (slverr)
      fail("CLEAR of instance 4 refused");
    model.clear_started(4, apb_start_cycle, apb_end_cycle);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("clear of instance 4 not busy; the case is not reached");
    inst_put(4, 1, 8'h00, 4'd8, slverr);
    if (slverr) begin
      note("enable refused while the clear of instance 4 runs");
      clear_poll(status);
      model.clear_finished(cyc, 0);
      model.forget_instance(4);
      u_bs.latency_min = 4;
      u_bs.latency_max = 12;
      u_bs.ready_percent = 100;
      return;
    end
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("clear of instance 4 ended before the enable; the case is not reached");
    clear_poll(status);
    if ((status & 32'h77) != 32'h42)
      fail($sformatf("STATUS %h after the clear of instance 4, expected result 1 with instance 4", status));
    model.clear_finished(cyc, 0);
    model.forget_instance(4);
    model.enable[4] = 1;
    model.cleared[4] = 0;

    // write 11, then move the instance
    request = directed(1, OP_WRITE, 4, line, 8, 4'hB, ST_WRITE_ACK);
    send(request);
    wait_answer(request);
    inst_put(4, 0, 8'h00, 4'd8, slverr);
    if (slverr)
      fail("disable of instance 4 refused");
    model.enable[4] = 0;
    inst_put(4, 0, 8'h40, 4'd4, slverr);
    if (slverr) begin
      note("range change refused, instance 4 is uncleared");
      clear_start(4, slverr);
      clear_wait();
      inst_put(4, 0, 8'h40, 4'd4, slverr);
      if (slverr)
        fail("range change of instance 4 refused after a completed clear");
    end
    inst_put(4, 1, 8'h40, 4'd4, slverr);
    if (slverr)
      fail("enable of instance 4 refused");
    model.enable[4] = 1;
    model.base[4] = 8'h40;
    model.size[4] = 4'd4;
    model.cleared[4] = 0;

    // read the line back
    request = directed(2, OP_READ, 4, line, 8, 0, ST_READ);
    request.ctag_given = 1;
    request.ctag_expected = 4'hB;
    send(request);
    wait_answer(request);
    note($sformatf("read after the move returned %h", request.ctag));
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    u_bs.ready_percent = 100;
  endtask

  // one write of instance 0 in each line, to a value that the backing word does not hold
  task automatic dirty_lines(bit [23:0] lines [$]);
    bit [255:0] data;
    int state;
    bit [5:0] sector;
    foreach (lines[n]) begin
      sector = 6'(rnd(64));
      u_bs.peek_line(lines[n], data, state);
      send(make(0, OP_WRITE, 0, lines[n], sector, ~data[4*sector +: 4]));
    end
    quiesce();
  endtask

  // clear instance 0 and check the order of its writes of the given lines at the backing store
  task automatic clear_in_order(bit [23:0] lines [$], string store);
    string problem;
    disable_instance(0);
    u_bs.order_start(model.base[0], model.size[0]);
    foreach (lines[n])
      u_bs.order_watch(lines[n][23:1]);
    clear_instance(0);
    problem = u_bs.order_finish();
    note($sformatf("%s: %0d writebacks reached the backing store in global sets%s", store,
                   u_bs.order_writes.size(), u_bs.order_text()));
    if (problem != "")
      fail(problem);
  endtask

  // Clears of instance 0 (base 0, k 8) must write back in ascending global sets and in way
  // order within a set, under a store that answers late and one that takes requests in bursts
  task automatic clear_order();
    bit [23:0] lines [$];
    note("order of writebacks in a clear");

    // four lines in global set 0 and one in each of sets 1 to 3
    program_instance(0, 8'h00, 4'd8);
    lines = '{24'h001000, 24'h002000, 24'h003000, 24'h004000, 24'h001001, 24'h001002, 24'h001003};
    dirty_lines(lines);
    u_bs.latency_min = 20;
    u_bs.latency_max = 20;
    clear_in_order(lines, "store answering after 20 cycles");

    // Fill the 16 sets of bank 3 in the range, two lines a set and then four. The store's bursts
    // let several read-modify-writes wait for the port at once, and four lines a set make that
    // common, so the full sets are repeated.
    for (int round = 0; round < 7; round++) begin
      program_instance(0, 8'h00, 4'd8);
      lines.delete();
      for (int n = 0; n < 16; n++)
        for (int tag = 0; tag < (round == 0 ? 2 : 4); tag++)
          lines.push_back(24'(((16'h0110 + 4 * round + tag) << 8) | (4 * n + 3)));
      dirty_lines(lines);
      u_bs.burst_on = 1;
      u_bs.latency_min = 1;
      u_bs.latency_max = 8;
      clear_in_order(lines, "store taking requests in bursts");
      u_bs.burst_on = 0;
    end
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
  endtask

  // Instance 4 holds every way of global set 0x40, which lies in bank 0 and in the range of
  // instance 5, so writes of instance 5 to lines of that set go to the store as sector writes
  task automatic fill_sector_write_set();
    cmc_request request;
    program_instance(4, 8'h40, 4'd2);
    program_instance(5, 8'h40, 4'd6);
    for (int w = 0; w < 4; w++)
      access(w, OP_READ, 4, line_of(4, w, 0), 6'(w), 0, request);
  endtask

  // Queue requests of instance 5 for one clear: read misses in banks 1 to 3 on ports 1 to 3,
  // and sector writes into bank 0 on port 0
  task automatic queue_other_traffic(int round, int writes = 128);
    for (int n = 0; n < 96; n++)
      send(make(1 + n % 3, OP_READ, 5, line_of(5, 8 * round + n / 48, 4 * (n % 16) + 1 + n % 3), 6'(rnd(64)), 0));
    for (int n = 0; n < writes; n++)
      send(make(0, OP_WRITE, 5, line_of(5, 64 + n % 16, 0), 6'(rnd(64)), 4'(rnd(16))));
  endtask

  // Clears of instance 0 with four dirty lines in each of eight sets, two sets in each bank,
  // under a store that answers late and with requests of instance 5 queued. The writebacks of
  // one set still wait for a slot in their intake when the walk flushes the next set in the
  // next bank, and they must reach the store first.
  task automatic clear_order_banks();
    bit [23:0] lines [$];
    note("order of writebacks across banks, with traffic of instance 5");
    for (int round = 0; round < 6; round++) begin
      program_instance(0, 8'h20, 4'd3);
      lines.delete();
      for (int g = 0; g < 8; g++)
        for (int tag = 0; tag < 4; tag++)
          lines.push_back(24'(((16'h0140 + 4 * round + tag) << 8) | (8'h20 + g)));
      dirty_lines(lines);
      u_bs.latency_min = 16 + 4 * round;
      u_bs.latency_max = 24 + 4 * round;
      queue_other_traffic(round);
      clear_in_order(lines, $sformatf("store answering after %0d to %0d cycles", u_bs.latency_min,
                                      u_bs.latency_max));
      quiesce();
    end
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
  endtask

  // Clears of instance 0 with one dirty line in each of its 16 sets in bank 0, while the sector
  // writes of instance 5 stream into bank 0. They keep the bank's evict queue full, so each
  // FLUSH enters the pipeline between requests that add evict records, and the queue must not
  // take more records than it holds.
  task automatic clear_evict_room();
    bit [23:0] lines [$];
    note("flushes into bank 0 while its evict queue is full");
    for (int round = 0; round < 10; round++) begin
      program_instance(0, 8'h00, 4'd6);
      lines.delete();
      for (int g = 0; g < 16; g++)
        lines.push_back(24'(((16'h0180 + round) << 8) | (4 * g)));
      dirty_lines(lines);
      queue_other_traffic(6 + round, 192);
      clear_in_order(lines, "sector writes streaming into bank 0");
      quiesce();
    end
  endtask

  // Writes of instance 6 that hit during clears of instance 7, then reads of their sectors,
  // eight sets of every bank in each clear and all 64 sets in eight clears. Each write pins its
  // line, and the later read of it is parked and sees the write. Every line of instance 6 sits
  // in way 0, so two reads of unpinned sets of the same bank go just ahead of each of those
  // reads, and a pin that takes another set's state shows.
  task automatic pins_all_sets();
    bit [5:0] sectors [8];
    bit started;
    note("pinned lines in every set");
    program_instance(6, 8'h00, 4'd8);
    for (int g = 0; g < 256; g++)
      send(make(g % 4, OP_READ, 6, 24'((16'h0200 << 8) | g), 6'(rnd(64)), 0));
    quiesce();
    for (int round = 0; round < 8; round++) begin
      program_instance(7, 8'h00, 4'd8);
      for (int n = 0; n < 32; n++)
        send(make(n % 4, OP_WRITE, 7, 24'(((16'h0300 + round) << 8) | (8 * n + n % 4)), 6'(n), 4'(n)));
      quiesce();
      disable_instance(7);
      u_bs.ready_percent = 30;
      u_bs.latency_min = 60;
      u_bs.latency_max = 90;
      clear_start(7, started);
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 8; k++) begin
          sectors[k] = 6'(rnd(64));
          send(make(b, OP_WRITE, 6, 24'((16'h0200 << 8) | (4 * (8 * round + k) + b)), sectors[k], 4'(rnd(16))));
        end
        for (int k = 0; k < 8; k++) begin
          for (int other = 4; other < 6; other++)
            send(make(b, OP_READ, 6, 24'((16'h0200 << 8) | (4 * (8 * ((round + other) % 8) + k) + b)), 6'(rnd(64)), 0));
          send(make(b, OP_READ, 6, 24'((16'h0200 << 8) | (4 * (8 * round + k) + b)), sectors[k], 0));
        end
      end
      if (started)
        clear_wait();
      quiesce();
      u_bs.ready_percent = 100;
      u_bs.latency_min = 4;
      u_bs.latency_max = 12;
    end
    sweep(8'h40);
    disable_instance(6);
    clear_instance(6);
  endtask

  // Writes that hit stream into bank 0 alone during a long clear. The bank parks at most 16
  // of them and then holds its requests until the clear completes, so at most 16 of them are
  // answered while the clear runs.
  task automatic park_share();
    cmc_request stream [$];
    cmc_request request;
    bit [31:0] status;
    bit started;
    longint clear_cycle;
    longint seen_cycle;
    int taken;
    note("park share of one bank");
    program_instance(6, 8'h10, 4'd2);
    program_instance(7, 8'h00, 4'd8);
    for (int w = 0; w < 4; w++)
      access(w, OP_WRITE, 6, line_of(6, w, 0), 6'(w), 4'(w + 1), request);
    for (int n = 0; n < 64; n++)
      send(make(n % 4, OP_WRITE, 7, line_of(7, 0, 4 * n + n % 4), 6'(n), 4'(n)));
    quiesce();
    disable_instance(7);
    u_bs.ready_percent = 30;
    u_bs.latency_min = 60;
    u_bs.latency_max = 90;
    clear_start(7, started);
    clear_cycle = apb_end_cycle;
    for (int n = 0; n < 64; n++)
      stream.push_back(make(n % 2, OP_WRITE, 6, line_of(6, n % 4, 0), 6'(16 + n % 48), 4'(n)));
    foreach (stream[n])
      send(stream[n]);
    tick(600);
    reg_read(REG_STATUS, status);
    seen_cycle = apb_start_cycle;
    // busy takes a few pclk cycles to cross, so count the answers up to 40 cycles before the read
    taken = 0;
    foreach (stream[n])
      if (stream[n].resp >= 0 && stream[n].resp <= seen_cycle - 40)
        taken++;
    note($sformatf("%0d writes to bank 0 answered while the clear ran for %0d cycles", taken,
                   seen_cycle - clear_cycle));
    if (!status[0])
      fail("clear of instance 7 finished before its park share was checked");
    else if (taken > 16)
      fail($sformatf("bank 0 answered %0d writes during a clear, more than its 16 park credits allow", taken));
    clear_wait();
    quiesce();
    u_bs.ready_percent = 100;
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    sweep(8'h40);
    disable_instance(6);
    clear_instance(6);
  endtask

  // Clears back to back of instances whose bases and sizes differ from the clear before. Each
  // walks its own range, so its dirty lines reach the backing store, and none of its lines
  // stays in the cache: a read after the instance returns needs a backing read.
  task automatic clear_ranges();
    bit [7:0] bases [4] = '{8'h10, 8'h40, 8'hC0, 8'h80};
    bit [3:0] sizes [4] = '{4'd3, 4'd5, 4'd2, 4'd6};
    bit [23:0] lines [4][$];
    bit [23:0] line;
    cmc_request request;
    int unsigned reads_before;
    note("clears of different ranges back to back");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        program_instance(4 + i, bases[(i + round) % 4], sizes[(i + round) % 4]);
        lines[i].delete();
        for (int n = 0; n < 12; n++) begin
          line = line_of(4 + i, 4 + round, 21 * n + rnd(21));
          lines[i].push_back(line);
          send(make(n % 4, OP_WRITE, 3'(4 + i), line, 6'(rnd(64)), 4'(rnd(16))));
        end
      end
      quiesce();
      for (int i = 0; i < 4; i++)
        disable_instance(4 + i);
      for (int i = 0; i < 4; i++)
        clear_instance(4 + i);
      for (int i = 0; i < 4; i++) begin
        inst_write(4 + i, 1, bases[(i + round) % 4], sizes[(i + round) % 4]);
        foreach (lines[i][n]) begin
          reads_before = u_bs.reads_of(lines[i][n][23:1]);
          access(n % 4, OP_READ, 3'(4 + i), lines[i][n], 6'(rnd(64)), 0, request);
          if (u_bs.reads_of(lines[i][n][23:1]) == reads_before)
            fail($sformatf("line %h of instance %0d still cached after its clear", lines[i][n], 4 + i));
        end
        disable_instance(4 + i);
      end
      quiesce();
      for (int i = 0; i < 4; i++)
        clear_instance(4 + i);
    end
  endtask

  // Writes that hit stream into every bank across the start of a clear of instance 5. One of
  // them enters its bank just before the clear begins and must not take a park slot, and the
  // rest use up the bank's 16 slots, so the park buffer overflows if a bank parks more. Misses
  // into the same sets wait on the other ports while the banks hold the streams. They enter
  // right after completion and choose victims while the replays into the pinned lines land.
  task automatic clear_edges();
    cmc_request stream [$];
    bit [23:0] resident [4][4];
    bit started;
    int taken;
    int held;
    cmc_request last;
    longint clear_cycle;
    note("writes across the start and the end of a clear");
    program_instance(4, 8'h10, 4'd2);
    program_instance(5, 8'h00, 4'd8);

    // fill the set of instance 4 in every bank, and dirty lines of instance 5 along its walk
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++) begin
        resident[b][w] = line_of(4, w, b);
        send(make(b, OP_WRITE, 4, resident[b][w], 6'(w), 4'(w + 1)));
      end
    for (int n = 0; n < 32; n++)
      send(make(n % 4, OP_WRITE, 5, line_of(5, 0, 8 * n + 4 + n % 4), 6'(n), 4'(n)));
    quiesce();
    disable_instance(5);
    u_bs.ready_percent = 30;
    u_bs.latency_min = 60;
    u_bs.latency_max = 90;

    // stream writes that hit into every bank across the start
    for (int n = 0; n < 256; n++)
      stream.push_back(make(n % 2, OP_WRITE, 4, resident[(n / 2) % 4][n / 8 % 4], 6'(8 + n / 8), 4'(n)));
    foreach (stream[n])
      send(stream[n]);
    clear_start(5, started);
    clear_cycle = apb_end_cycle;
    if (!started)
      fail("clear of instance 5 refused");

    // Wait until the banks hold the streams, then queue misses into the same sets on the other
    // ports. The banks take them right after completion, next to the held writes.
    held = 0;
    last = null;
    for (int n = 0; n < 2000 && held < 40; n++) begin
      @(negedge clk);
      held = offered[0] != null && offered[0] == last ? held + 1 : 0;
      last = offered[0];
    end
    note(held >= 40 ? "streams held by the banks" : "streams not held during the clear");
    for (int t = 4; t < 10; t++)
      for (int b = 0; b < 4; b++)
        send(make(2 + t % 2, t % 2 ? OP_WRITE : OP_READ, 4, line_of(4, t, b), 6'(t), 4'(t)));
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        send(make(b % 2, OP_READ, 4, resident[b][w], 6'(8 + 31), 0));
    clear_wait();
    taken = 0;
    foreach (stream[n])
      if (stream[n].accept >= 0 && stream[n].accept < clear_cycle)
        taken++;
    note($sformatf("%0d of %0d streamed writes taken before the CLEAR transfer completed", taken,
                   stream.size()));
    quiesce();
    u_bs.ready_percent = 100;
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    sweep(8'h10);
    disable_instance(4);
    clear_instance(4);
  endtask

  // run: hazards
  task automatic test_hazards();
    cmc_request request;
    cmc_request pair [$];
    bit [23:0] lines [5];
    bit [23:0] line;
    int round;

    // instance 1 has one set per bank, instances 4 and 5 share another, instance 3 gives background traffic
    program_instance(1, 8'h10, 4'd2);
    program_instance(4, 8'h14, 4'd2);
    program_instance(5, 8'h14, 4'd2);
    program_instance(3, 8'h40, 4'd6);
    pool_clear();
    for (int n = 0; n < 32; n++)
      pool_add(3, line_of(3, 0, n));
    warm_up();

    // DR-1: two requests to one missing line on consecutive cycles
    note("DR-1 back-to-back misses");
    for (int n = 0; n < 8; n++) begin
      line = {line_of(1, 4, 0)} + 24'(n << 2) + 24'(n % 4);
      pair.delete();
      pair.push_back(make(n % 4, OP_READ, 1, line, 6'(n), 0));
      pair.push_back(make((n + (n < 4 ? 1 : 0)) % 4, n % 2 ? OP_WRITE : OP_READ, 1, line, 6'(n + 1), 4'(n + 3)));
      @(negedge clk);
      send(pair[0]);
      @(negedge clk);
      send(pair[1]);
      wait_answer(pair[0]);
      wait_answer(pair[1]);
      if (u_bs.reads_of(line[23:1]) != 1)
        fail($sformatf("line %h read %0d times from the backing store, expected once", line,
                       u_bs.reads_of(line[23:1])));
      if (pair[1].accept - pair[0].accept != 1)
        note($sformatf("DR-1 pair %0d taken %0d cycles apart", n, pair[1].accept - pair[0].accept));
    end

    // DR-5: read then write of one sector on a miss and on a hit, from one port
    note("DR-5 read then write from one port");
    for (int n = 0; n < 4; n++) begin
      line = line_of(1, 5, 0) + 24'(n << 2) + 24'(n);
      for (int hit = 0; hit < 2; hit++) begin
        pair.delete();
        pair.push_back(make(n, OP_READ, 1, line, 5, 0));
        pair.push_back(make(n, OP_WRITE, 1, line, 5, 4'(hit ? 4'h3 : 4'hA)));
        pair.push_back(make(n, OP_READ, 1, line, 5, 0));
        foreach (pair[k])
          send(pair[k]);
        foreach (pair[k])
          wait_answer(pair[k]);
      end
    end

    // DR-2: five lines through one four-way set, a write one cycle behind each miss
    note("DR-2 thrash of five lines through one set");
    for (int n = 0; n < 5; n++)
      lines[n] = line_of(1, 7, 0) + 24'(n << 2);
    for (int n = 0; n < 5; n++)
      access(n % 4, OP_WRITE, 1, lines[n], 6'(n), 4'(n), request);
    for (round = 0; round < 15; round++) begin
      pair.delete();
      pair.push_back(make(0, OP_READ, 1, lines[round % 5], 6'(round % 7), 0));
      pair.push_back(make(round % 2 ? 0 : 1, OP_WRITE, 1, lines[(round + 1) % 5], 6'(round % 11), 4'(round)));
      @(negedge clk);
      send(pair[0]);
      @(negedge clk);
      send(pair[1]);
      wait_answer(pair[0]);
      wait_answer(pair[1]);
    end
    for (int n = 0; n < 5; n++)
      for (int s = 0; s < 11; s++)
        access(s % 4, OP_READ, 1, lines[n], 6'(s), 0, request);

    // DR-3: write, same-macro read stream, eviction and refill of that way
    note("DR-3 buffered write against eviction and refill");
    u_bs.latency_min = 2;
    u_bs.latency_max = 2;
    for (int variant = 0; variant < 4; variant++) begin
      bit [23:0] y;
      bit [23:0] z;
      bit [23:0] fresh [4];
      bit [5:0] written_sector;
      y = line_of(1, 8 + variant, 2);
      z = y + 24'(1 << 2);
      for (int n = 0; n < 4; n++)
        fresh[n] = y + 24'((n + 2) << 2);
      access(0, OP_READ, 1, y, 0, 0, request);
      access(0, OP_READ, 1, z, 0, 0, request);
      access(0, OP_READ, 1, y + 24'(6 << 2), 0, 0, request);
      access(0, OP_READ, 1, y + 24'(7 << 2), 0, 0, request);
      written_sector = 6'(2 * variant + 1);
      @(negedge clk);
      send(make(0, OP_WRITE, 1, y, written_sector, 4'(9 + variant)));
      for (int n = 0; n < 24; n++) begin
        send(make(1, OP_READ, 1, z, 6'((2 * n + variant) % 64), 0));
        send(make(3, OP_READ, 1, z, 6'((2 * n + 2 + variant) % 64), 0));
      end
      tick(1 + variant / 2);
      for (int n = 0; n < 4; n++)
        send(make(2, OP_READ, 1, fresh[n], written_sector, 0));
      for (int n = 0; n < 12; n++)
        send(make(2, OP_READ, 1, fresh[n % 4], 6'(written_sector ^ 6'(n)), 0));
      quiesce();
      for (int s = 0; s < 8; s++) begin
        access(s % 4, OP_READ, 1, y, 6'(written_sector + s), 0, request);
        for (int n = 0; n < 4; n++)
          access(s % 4, OP_READ, 1, fresh[n], 6'(written_sector + s), 0, request);
      end
    end
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;

    // SR-3: two instances on one missing line
    note("two instances on one missing line");
    for (int n = 0; n < 4; n++) begin
      line = line_of(4, 6, 0) + 24'(n << 2) + 24'(n);
      pair.delete();
      pair.push_back(make(0, OP_READ, 4, line, 9, 0));
      pair.push_back(make(1, OP_READ, 5, line, 9, 0));
      @(negedge clk);
      send(pair[0]);
      @(negedge clk);
      send(pair[1]);
      wait_answer(pair[0]);
      wait_answer(pair[1]);
      if (u_bs.reads_of(line[23:1]) != 2)
        fail($sformatf("two instances on line %h gave %0d backing reads, expected 2", line,
                       u_bs.reads_of(line[23:1])));
      access(2, OP_WRITE, 4, line, 9, 4'(n + 7), request);
      access(3, OP_READ, 5, line, 9, 0, request);
      access(0, OP_READ, 4, line, 9, 0, request);
      access(1, OP_WRITE, 5, line, 10, 4'(n + 1), request);
      access(2, OP_READ, 4, line, 10, 0, request);
    end

    hazard_write_buffer();
    hazard_no_way();
    hazard_port_burst();

    // background traffic against the directed lines
    pool_add(1, lines[0]);
    pool_add(1, lines[1]);
    pool_add(5, line_of(4, 6, 0) + 24'(1 << 2) + 24'(1));
    write_percent = 40;
    auto_all();
    tick(1500);
    quiesce();
    sweep(8'h3E);
    clear_all_instances(6);
    check_backing_all();
  endtask

  // Port 2 alone sends 48 read misses, four to each of three lines in every bank, while the
  // backing store holds every fill. The fills then return together, so all four banks answer
  // port 2 in the same cycles, and every request still gets exactly one response.
  task automatic hazard_port_burst();
    cmc_request burst [$];
    int taken;
    note("one port's misses answered by every bank at once");
    u_bs.hold = 1;
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 3; n++)
        for (int b = 0; b < 4; b++)
          burst.push_back(make(2, OP_READ, 3, line_of(3, 20 + n, 4 * n + b), 6'(16 * k + 5 * n + b), 0));
    foreach (burst[n])
      send(burst[n]);
    tick(300);
    taken = 0;
    foreach (burst[n])
      if (burst[n].accept >= 0)
        taken++;
    note($sformatf("%0d of %0d requests taken while the backing store held the fills", taken, burst.size()));
    u_bs.hold = 0;
    foreach (burst[n])
      wait_answer(burst[n]);
  endtask

  // Instances 4 and 5 write their own copies of one line back to back, each pair followed by a
  // read, with every access in one data macro. The reads keep that macro busy, so four or more
  // buffered words wait for it. The ways of the two copies are not visible here, so the second
  // instance uses each sector parity in turn, and one of the two rounds has every access in
  // one macro.
  task automatic hazard_write_buffer();
    bit [23:0] line;
    bit [5:0] sector_a;
    bit [5:0] sector_b;
    note("writes of two instances to one line in one macro");
    line = line_of(4, 9, 2);
    send(make(0, OP_READ, 4, line, 0, 0));
    send(make(0, OP_READ, 5, line, 0, 0));
    quiesce();
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 8; k++) begin
        sector_a = 6'(4 * k + 32 * round);
        sector_b = 6'(4 * k + 2 + 32 * round + round);
        send(make(0, OP_WRITE, 4, line, sector_a, 4'(k + 1)));
        send(make(0, OP_WRITE, 5, line, sector_b, 4'(k + 9)));
        send(make(0, OP_READ, 4, line, sector_a, 0));
        send(make(1, OP_READ, 5, line, sector_b ^ 6'd4, 0));
        send(make(1, OP_READ, 4, line, sector_a ^ 6'd4, 0));
      end
      quiesce();
      for (int k = 0; k < 8; k++) begin
        send(make(2, OP_READ, 4, line, 6'(4 * k + 32 * round), 0));
        send(make(3, OP_READ, 5, line, 6'(4 * k + 2 + 32 * round + round), 0));
      end
      quiesce();
    end
  endtask

  // Instance 1 fills every way of its set in each bank, so instance 2, whose range maps to the
  // same sets, finds no way it may replace. Its write goes to the backing store as a sector
  // write, and the read right behind it is served from the backing store without installing.
  // The read must wait for the write of the read-modify-write.
  task automatic hazard_no_way();
    cmc_request request;
    bit [23:0] line;
    note("write and read with no replaceable way");
    program_instance(2, 8'h10, 4'd2);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        access(b, OP_READ, 1, line_of(1, 12 + w, b), 0, 0, request);
    u_bs.ready_percent = 50;
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 3; n++) begin
        line = line_of(2, 1 + n, b);
        send(make(b, OP_WRITE, 2, line, 6'(3 * n + b), 4'(5 + n + b)));
        send(make(b, OP_READ, 2, line, 6'(3 * n + b), 0));
        send(make(b, OP_WRITE, 2, line, 6'(3 * n + b), 4'(11 + n)));
        send(make(b, OP_READ, 2, line, 6'(3 * n + b), 0));
        send(make(b, OP_READ, 2, line, 6'(3 * n + b + 1), 0));
      end
    quiesce();
    u_bs.ready_percent = 100;
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 3; n++)
        access(b, OP_READ, 2, line_of(2, 1 + n, b), 6'(3 * n + b), 0, request);
  endtask

  // run: ranges, APB rules and error statuses
  task automatic test_ranges();
    cmc_request request;
    cmc_request batch [$];
    bit started;
    bit [31:0] value;
    int clearing_seen;

    // register map
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CLEAR, 32'd0);
    reg_expect(12'h014, 32'd0);
    reg_expect(12'h0FC, 32'd0);
    reg_expect(12'h120, 32'd0);
    reg_expect(12'hFFC, 32'd0);
    reg_write(12'h014, 32'h1, 1);
    reg_write(12'h200, 32'h1, 1);
    reg_write(REG_ID, 32'h0, 1);
    reg_write(REG_STATUS, 32'h0, 1);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_INJECT, 32'h1, 0);
    reg_expect(REG_INJECT, 32'h1, 32'h1);
    reg_write(REG_INJECT, 32'h0, 0);
    reg_expect(REG_INJECT, 32'h0, 32'h1);
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    reg_write(REG_ERROR, 32'h7, 0);

    // DR-6: sizes outside 2 to 8 are refused
    note("DR-6 range rules");
    inst_write(2, 0, 8'h20, 4'd1);
    inst_write(2, 0, 8'h20, 4'd9);
    inst_write(2, 0, 8'h20, 4'd0);
    inst_write(2, 1, 8'h20, 4'd15);
    inst_check(2);

    // enabled instance: base and size are locked
    program_instance(2, 8'h20, 4'd3);
    inst_write(2, 1, 8'h40, 4'd3);
    inst_write(2, 1, 8'h20, 4'd4);
    inst_write(2, 1, 8'h20, 4'd3);
    inst_check(2);
    for (int n = 0; n < 8; n++)
      access(n % 4, OP_WRITE, 2, line_of(2, 0, n), 6'(n), 4'(n + 1), request);

    // disabled but not cleared: still locked, and CLEAR of an enabled instance is refused
    clear_start(2, started);
    disable_instance(2);
    inst_write(2, 0, 8'h40, 4'd3);
    inst_write(2, 0, 8'h20, 4'd5);
    inst_check(2);

    // requests while disabled, and bad opcodes before any other check
    note("error statuses");
    for (int p = 0; p < 4; p++) begin
      batch.push_back(make(p, OP_READ, 2, line_of(2, 0, p), 1, 0));
      batch.push_back(make(p, OP_WRITE, 2, line_of(2, 0, p), 1, 4'hF));
      batch.push_back(make(p, 2'd2, 2, line_of(2, 0, p), 1, 0));
      batch.push_back(make(p, 2'd3, 6, line_of(6, 0, p), 1, 0));
    end
    foreach (batch[n])
      send(batch[n]);
    quiesce();

    // ERR_CLEARING while instance 3 is walked. The walk covers all 256 sets and meets dirty lines
    // up to its end, so the requests reach their banks before it ends. A request that a bank holds
    // until completion gets ERR_DISABLED instead, which is also allowed.
    program_instance(3, 8'h00, 4'd8);
    for (int n = 0; n < 16; n++)
      access(n % 4, OP_WRITE, 3, line_of(3, 0, 16 * n + n % 4), 6'(n), 4'(n), request);
    inst_write(3, 0, 8'h00, 4'd8);
    u_bs.latency_min = 150;
    u_bs.latency_max = 200;
    u_bs.ready_percent = 20;
    clear_start(3, started);
    batch.delete();
    for (int p = 0; p < 4; p++) begin
      request = make(p, OP_READ, 3, line_of(3, 0, 16 * p + p), 2, 0);
      request.untracked = 1;
      request.status_allowed = (16'd1 << ST_ERR_CLEARING) | (16'd1 << ST_ERR_DISABLED);
      batch.push_back(request);
      request = make(p, OP_WRITE, 3, line_of(3, 0, 16 * p + p + 4), 2, 4'h5);
      request.untracked = 1;
      request.status_allowed = (16'd1 << ST_ERR_CLEARING) | (16'd1 << ST_ERR_DISABLED);
      batch.push_back(request);
      request = make(p, 2'd3, 3, line_of(3, 0, p), 2, 0);
      batch.push_back(request);
    end
    foreach (batch[n])
      send(batch[n]);

    // only one clear at a time
    clear_start(2, started);
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail("clear of instance 3 not busy while its writebacks are held");
    foreach (batch[n])
      wait_answer(batch[n]);
    clearing_seen = 0;
    foreach (batch[n])
      if (batch[n].status == ST_ERR_CLEARING)
        clearing_seen++;
    note($sformatf("%0d of %0d requests during the clear answered ERR_CLEARING", clearing_seen, batch.size()));
    if (clearing_seen == 0)
      fail("no request answered ERR_CLEARING during a clear");
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    u_bs.ready_percent = 100;
    clear_wait();

    // the clear of instance 2 unlocks its range
    clear_instance(2);
    inst_write(2, 0, 8'h40, 4'd5);
    inst_write(2, 1, 8'h40, 4'd5);
    inst_check(2);
    for (int n = 0; n < 8; n++)
      access(n % 4, OP_READ, 2, line_of(2, 0, n), 6'(n), 0, request);

    // enabling marks the instance uncleared again
    disable_instance(2);
    inst_write(2, 0, 8'h60, 4'd5);
    inst_check(2);

    // DR-9: table updates in quick succession each reach the core before the write completes
    note("table updates in quick succession");
    program_instance(5, 8'hC0, 4'd2);
    for (int n = 0; n < 6; n++) begin
      inst_write(5, n % 2 == 1, 8'hC0, 4'd2);
      batch.delete();
      for (int p = 0; p < 4; p++)
        batch.push_back(make(p, OP_READ, 5, line_of(5, 0, p), 6'(n), 0));
      foreach (batch[n2])
        send(batch[n2]);
      foreach (batch[n2])
        wait_answer(batch[n2]);
    end
    reg_expect(REG_STATUS, 32'd0, 32'h0001_0000);
    status_check();
    for (int i = 0; i < 8; i++)
      inst_check(i);
    clear_all_instances(8);
    check_backing_all();
  endtask

  // run: ecc
  task automatic test_ecc();
    cmc_request request;
    bit [23:0] line;
    bit [23:0] other;
    bit [22:0] addr;
    bit [255:0] data;
    bit [575:0] planted;
    bit [575:0] current;
    bit [575:0] mask;
    int offsets [6] = '{1, 8, 63, 67, 70, 71};
    bit [31:0] value;
    int state;
    int writes_before;

    program_instance(0, 8'h20, 4'd2);
    program_instance(1, 8'h40, 4'd6);
    program_instance(2, 8'h80, 4'd2);
    program_instance(3, 8'h80, 4'd2);
    reg_write(REG_ERROR, 32'h7, 0);

    // single-bit errors in stored data and check bits are corrected on the fill
    note("single-bit errors corrected");
    for (int n = 0; n < 6; n++) begin
      line = line_of(1, 1, n);
      addr = line[23:1];
      u_bs.flip_stored(addr, 72 * (4 * line[0] + n % 4) + offsets[n]);
      access(n % 4, OP_READ, 1, line, 6'(5 * n), 0, request);
      access(n % 4, OP_READ, 1, line, 6'(5 * n + 17), 0, request);
    end
    line = line_of(1, 1, 8);
    mask = '0;
    mask[72 * (4 * line[0] + 2) + 33] = 1'b1;
    u_bs.flip_returned(line[23:1], mask);
    access(0, OP_READ, 1, line, 40, 0, request);
    reg_expect(REG_ERROR, 32'h0, 32'h7);

    // a double-bit error on the way back fails the fill, which is not installed
    note("uncorrectable fill");
    line = line_of(1, 1, 9);
    mask = '0;
    mask[72 * (4 * line[0] + 1) + 3] = 1'b1;
    mask[72 * (4 * line[0] + 1) + 40] = 1'b1;
    u_bs.flip_returned(line[23:1], mask);
    request = make(1, OP_READ, 1, line, 20, 0);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_ERR_UNCORRECTABLE;
    send(request);
    wait_answer(request);
    error_wait(32'h2, 32'h7);
    reg_write(REG_ERROR, 32'h2, 0);
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    access(1, OP_READ, 1, line, 20, 0, request);
    line = line_of(1, 1, 10);
    mask = '0;
    mask[72 * (4 * line[0] + 3) + 10] = 1'b1;
    mask[72 * (4 * line[0] + 3) + 11] = 1'b1;
    u_bs.flip_returned(line[23:1], mask);
    request = make(2, OP_WRITE, 1, line, 7, 4'hC);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_ERR_UNCORRECTABLE;
    send(request);
    wait_answer(request);
    access(2, OP_READ, 1, line, 7, 0, request);
    reg_write(REG_ERROR, 32'h7, 0);

    // DR-8: a double-bit error in the odd line of a pair survives the writeback of the even line
    note("DR-8 uncorrectable codeword kept through a read-modify-write");
    line = line_of(0, 1, 0);
    other = line + 24'd1;
    addr = line[23:1];
    u_bs.flip_stored(addr, 72 * 5 + 12);
    u_bs.flip_stored(addr, 72 * 5 + 50);
    planted = u_bs.peek_word(addr);
    model.poisoned[other] = 1;
    for (int s = 0; s < 8; s++)
      access(s % 4, OP_WRITE, 0, line, 6'(8 * s + 3), 4'(s + 2), request);
    writes_before = u_bs.writes_of(addr);
    for (int n = 1; n < 9 && u_bs.writes_of(addr) == writes_before; n++)
      access(n % 4, OP_READ, 0, line + 24'(n << 2), 0, 0, request);
    if (u_bs.writes_of(addr) == writes_before) begin
      note("eviction did not reach the pair, clearing instance 0 instead");
      disable_instance(0);
      clear_instance(0);
      program_instance(0, 8'h20, 4'd2);
    end
    current = u_bs.peek_word(addr);
    if (current[72 * 4 +: 288] != planted[72 * 4 +: 288])
      fail("codewords of the odd line changed by the writeback of the even line");
    u_bs.peek_line(line, data, state);
    if (state != 0)
      fail("even line not written back with good codewords");
    request = make(3, OP_READ, 1, other, 6'd3, 0);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_ERR_UNCORRECTABLE;
    send(request);
    wait_answer(request);
    access(0, OP_READ, 0, line, 3, 0, request);
    error_wait(32'h2, 32'h6);
    reg_write(REG_ERROR, 32'h7, 0);

    // write with no replaceable way: instance 3 owns every way of the set that instance 2 maps to
    note("writes with no replaceable way");
    for (int n = 0; n < 4; n++)
      access(n, OP_READ, 3, line_of(3, 1, n << 2), 0, 0, request);
    line = line_of(2, 1, 0);
    access(0, OP_WRITE, 2, line, 6, 4'h9, request);
    access(1, OP_READ, 2, line, 6, 0, request);
    access(2, OP_READ, 2, line, 7, 0, request);
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    ecc_sector_writes();
    ecc_written_corrected();
    line = line_of(2, 1, 4);
    addr = line[23:1];
    u_bs.flip_stored(addr, 72 * 1 + 5);
    u_bs.flip_stored(addr, 72 * 1 + 6);
    planted = u_bs.peek_word(addr);
    model.poisoned[line] = 1;
    request = make(3, OP_WRITE, 2, line, 6'd20, 4'h6);
    request.untracked = 1;
    request.status_allowed = (16'd1 << ST_WRITE_ACK) | (16'd1 << ST_ERR_UNCORRECTABLE);
    send(request);
    wait_answer(request);
    tick(200);
    error_wait(32'h4, 32'h4);
    current = u_bs.peek_word(addr);
    if (current[72 +: 72] != planted[72 +: 72])
      fail("uncorrectable codeword changed by a sector write");
    reg_write(REG_ERROR, 32'h7, 0);

    ecc_single_sweep();
    ecc_double();
    ecc_writeback_covers();

    // SR-5: a tag word with bad parity is dropped and never written back
    note("tag parity");
    line = line_of(0, 2, 1);
    access(1, OP_READ, 0, line + 24'(1 << 2), 0, 0, request);
    reg_write(REG_INJECT, 32'h1, 0);
    reg_expect(REG_INJECT, 32'h1, 32'h1);
    tick(20);
    writes_before = u_bs.writes_total;
    request = make(1, OP_WRITE, 0, line, 6'd33, 4'h7);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_WRITE_ACK;
    send(request);
    wait_answer(request);
    reg_write(REG_INJECT, 32'h0, 0);
    reg_expect(REG_INJECT, 32'h0, 32'h1);
    tick(100);
    request = make(2, OP_READ, 0, line, 6'd33, 0);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_ERR_TAG_PARITY;
    send(request);
    wait_answer(request);
    error_wait(32'h1, 32'h7);
    reg_write(REG_ERROR, 32'h1, 0);
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    if (u_bs.writes_total != writes_before)
      fail("backing store written while a line with bad tag parity was dropped");
    data = model.backing_line(line);
    request = make(3, OP_READ, 0, line, 6'd33, 0);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_READ;
    request.ctag_given = 1;
    request.ctag_expected = data[4 * 33 +: 4];
    send(request);
    wait_answer(request);
    access(0, OP_READ, 0, line + 24'(1 << 2), 0, 0, request);

    quiesce();
    clear_all_instances(4);
    check_backing_all();
  endtask


  // Sector writes with no replaceable way into every sector of both lines of one pair. Instance
  // 3 owns every way of the sets of instance 2 in banks 0 and 1.
  task automatic ecc_sector_writes();
    cmc_request request;
    bit [23:0] line;
    note("sector writes into every sector of a pair");
    for (int n = 0; n < 4; n++)
      access(n, OP_READ, 3, line_of(3, 1, (n << 2) | 1), 0, 0, request);
    for (int half = 0; half < 2; half++) begin
      line = line_of(2, 2, half);
      for (int s = 0; s < 64; s++)
        send(make(half, OP_WRITE, 2, line, 6'(s), 4'(s * 7 + half * 3 + 1)));
    end
    quiesce();
    for (int half = 0; half < 2; half++)
      for (int s = 0; s < 64; s += 9)
        send(make(2 + half, OP_READ, 2, line_of(2, 2, half), 6'(s), 0));
    quiesce();
    reg_expect(REG_ERROR, 32'h0, 32'h7);
  endtask

  // A sector write writes every codeword that it does not change back corrected. Each of 72
  // pairs gets a single-bit error in each of its eight codewords, at every position in turn,
  // and a sector write of instance 2, which has no replaceable way in banks 0 and 1.
  task automatic ecc_written_corrected();
    cmc_request request;
    bit [23:0] line;
    bit [22:0] addr;
    bit [575:0] word;
    bit [511:0] data;
    bit [575:0] expected;
    bit [5:0] sector;
    int state_even;
    int state_odd;
    note("codewords written back corrected by sector writes");
    for (int round = 0; round < 72; round++) begin
      line = line_of(2, 16 + round, 0);
      addr = line[23:1];
      for (int j = 0; j < 8; j++)
        u_bs.flip_stored(addr, 72 * j + (round + 9 * j) % 72);
      pair_decode(u_bs.peek_word(addr), data, state_even, state_odd);
      sector = 6'(16 * (round % 4) + rnd(16));
      data[4 * sector +: 4] = 4'(round + 1);
      expected = pair_encode(data);
      access(round % 2, OP_WRITE, 2, line, sector, 4'(round + 1), request);
      access(2 + round % 2, OP_READ, 2, line, sector, 0, request);
      word = u_bs.peek_word(addr);
      for (int j = 0; j < 8; j++)
        if (word[72 * j +: 72] != expected[72 * j +: 72])
          fail($sformatf("pair %h codeword %d written back as %h, expected %h", addr, j, word[72 * j +: 72],
                         expected[72 * j +: 72]));
    end
    reg_expect(REG_ERROR, 32'h0, 32'h7);
  endtask

  // A single-bit error at every one of the 72 positions of every codeword: instance 4 reads all
  // 64 sectors of both lines of 72 pairs, each with one flipped bit in each of its eight codewords
  task automatic ecc_single_sweep();
    bit [23:0] line;
    bit [22:0] addr;
    note("single-bit errors at every position of every codeword");
    program_instance(4, 8'hC0, 4'd6);
    for (int round = 0; round < 72; round++)
      for (int pair = 0; pair < 2; pair++) begin
        line = 24'(((16'h5000 + round) << 8) | (4 * (round % 16)) | (pair << 1));
        addr = line[23:1];
        for (int j = 0; j < 8; j++)
          u_bs.flip_stored(addr, 72 * j + (round + 9 * j + 36 * pair) % 72);
      end
    for (int round = 0; round < 72; round++) begin
      for (int pair = 0; pair < 2; pair++)
        for (int half = 0; half < 2; half++) begin
          line = 24'(((16'h5000 + round) << 8) | (4 * (round % 16)) | (pair << 1) | half);
          for (int s = 0; s < 64; s++)
            send(make(line[1:0], OP_READ, 4, line, 6'(s), 0));
        end
      while (queue_tx[0].size() + queue_tx[1].size() + queue_tx[2].size() + queue_tx[3].size() > 256)
        @(negedge clk);
    end
    quiesce();
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    disable_instance(4);
    clear_instance(4);
  endtask

  // Two flipped bits in each codeword in turn fail the fill of that line only
  task automatic ecc_double();
    cmc_request request;
    bit [23:0] line;
    bit [22:0] addr;
    int first;
    int second;
    note("double-bit errors in every codeword");
    program_instance(5, 8'hC0, 4'd6);
    for (int j = 0; j < 8; j++) begin
      line = 24'(((16'h6000 + j) << 8) | (4 * j));
      addr = line[23:1];
      first = rnd(72);
      second = (first + 1 + rnd(71)) % 72;
      u_bs.flip_stored(addr, 72 * j + first);
      u_bs.flip_stored(addr, 72 * j + second);
      model.poisoned[{addr, j[2]}] = 1;
      request = make(j % 4, OP_READ, 5, {addr, j[2]}, 6'(16 * (j % 4) + rnd(16)), 0);
      request.untracked = 1;
      request.status_allowed = 16'd1 << ST_ERR_UNCORRECTABLE;
      send(request);
      wait_answer(request);
      error_wait(32'h2, 32'h7);
      reg_write(REG_ERROR, 32'h2, 0);
      access((j + 1) % 4, OP_READ, 5, {addr, !j[2]}, 6'(rnd(64)), 0, request);
      access((j + 1) % 4, OP_READ, 5, {addr, !j[2]}, 6'(16 * (j % 4) + rnd(16)), 0, request);
    end
    reg_expect(REG_ERROR, 32'h0, 32'h7);
    disable_instance(5);
    clear_instance(5);
  endtask

  // The writeback of a whole line gives its four codewords new check bits, so an uncorrectable
  // codeword of that line planted after the fill is replaced and reports no error
  task automatic ecc_writeback_covers();
    cmc_request request;
    bit [23:0] line;
    bit [22:0] addr;
    bit [255:0] data;
    int state;
    note("writeback over an uncorrectable codeword of its own line");
    program_instance(6, 8'h10, 4'd2);
    for (int n = 0; n < 4; n++) begin
      line = line_of(6, 3, n);
      addr = line[23:1];
      for (int s = 0; s < 64; s += 5)
        access(n, OP_WRITE, 6, line, 6'(s), 4'(s + n), request);
      u_bs.flip_stored(addr, 72 * (4 * line[0] + n) + 7);
      u_bs.flip_stored(addr, 72 * (4 * line[0] + n) + 60);
    end
    disable_instance(6);
    clear_instance(6);
    for (int n = 0; n < 4; n++) begin
      u_bs.peek_line(line_of(6, 3, n), data, state);
      if (state != 0)
        fail($sformatf("line %h written back whole still has a bad codeword", line_of(6, 3, n)));
    end
    tick(100);
    reg_expect(REG_ERROR, 32'h0, 32'h7);
  endtask

  // run: random traffic with back-pressure and latency jitter
  task automatic test_random();
    int phases;
    int victim;
    bit [3:0] size;
    u_bs.ready_percent = 70;
    u_bs.latency_min = 2;
    u_bs.latency_max = 40;
    for (int i = 0; i < 6; i++) begin
      size = 4'(2 + rnd(4));
      program_instance(i, 8'(32 * i), size);
    end
    pool_clear();
    for (int i = 0; i < 6; i++)
      for (int n = 0; n < 24; n++)
        pool_add(i, line_of(i, rnd(4), rnd(64)));
    for (int phase = 0; phase < 5; phase++) begin
      write_percent = 10 + rnd(60);
      idle_percent = rnd(3) == 0 ? 0 : rnd(50);
      bad_op_percent = rnd(3);
      rotate_banks = rnd(2);
      note($sformatf("phase %0d: %0d%% writes, %0d%% idle", phase, write_percent, idle_percent));
      auto_all();
      tick(1200);

      // one instance leaves, is cleared and comes back with a new range
      victim = rnd(6);
      pool_remove_instance(victim);
      wait_instance_idle(victim);
      disable_instance(victim);
      clear_instance(victim);
      size = 4'(2 + rnd(4));
      program_instance(victim, 8'(32 * victim), size);
      for (int n = 0; n < 24; n++)
        pool_add(victim, line_of(victim, rnd(4), rnd(64)));
    end
    quiesce();
    bad_op_percent = 0;
    sweep(8'h3F);
    clear_all_instances(6);
    check_backing_all();
  endtask


  // run: replacement

  function automatic bit [23:0] victim_line(int bank, int set, int tag);
    return 24'(((8'h40 + 16 * bank + tag) << 8) | (4 * set + bank));
  endfunction

  // One bank's share of the victim test. Every set of the bank gets four lines of instance 4,
  // which all stay because invalid ways are used first. Then the lines are touched and a miss
  // follows. A pseudo-LRU choice never evicts the line used last, and a way held for the
  // outstanding fill never hides a resident line, so reads of that line from the miss until
  // after its install need no backing read.
  task automatic victim_bank(int bank);
    bit [23:0] lines [4];
    bit [23:0] touch [2];
    bit [23:0] incoming;
    cmc_request batch [$];
    int unsigned reads_before [4];
    int unsigned before_incoming;
    int unsigned before_recent;
    int order [4];
    int swap;
    int pick;
    for (int set = 0; set < 64; set++) begin
      for (int t = 0; t < 4; t++)
        lines[t] = victim_line(bank, set, t);

      // fill the four ways
      batch.delete();
      for (int t = 0; t < 4; t++)
        batch.push_back(make(bank, OP_READ, 4, lines[t], 6'(rnd(64)), 0));
      foreach (batch[n])
        send(batch[n]);
      foreach (batch[n])
        wait_answer(batch[n]);

      // touch all four in a random order; each must hit
      for (int t = 0; t < 4; t++) begin
        order[t] = t;
        reads_before[t] = u_bs.reads_of(lines[t][23:1]);
      end
      for (int t = 3; t > 0; t--) begin
        pick = rnd(t + 1);
        swap = order[t];
        order[t] = order[pick];
        order[pick] = swap;
      end
      batch.delete();
      for (int t = 0; t < 4; t++)
        batch.push_back(make(bank, OP_READ, 4, lines[order[t]], 6'(rnd(64)), 0));
      foreach (batch[n])
        send(batch[n]);
      foreach (batch[n])
        wait_answer(batch[n]);
      for (int t = 0; t < 4; t++)
        if (u_bs.reads_of(lines[t][23:1]) != reads_before[t])
          fail($sformatf("bank %0d set %0d: line %h of a set filled through invalid ways was read again",
                         bank, set, lines[t]));
      touch[0] = lines[order[2]];
      touch[1] = lines[order[3]];

      // misses, each with a read of the line used last right behind it
      for (int round = 0; round < 3; round++) begin
        if (round > 0) begin
          batch.delete();
          batch.push_back(make(bank, OP_READ, 4, touch[0], 6'(rnd(64)), 0));
          batch.push_back(make(bank, OP_READ, 4, touch[1], 6'(rnd(64)), 0));
          foreach (batch[n])
            send(batch[n]);
          foreach (batch[n])
            wait_answer(batch[n]);
        end
        incoming = victim_line(bank, set, 4 + round);
        before_incoming = u_bs.reads_of(incoming[23:1]);
        before_recent = u_bs.reads_of(touch[1][23:1]);
        batch.delete();
        batch.push_back(make(bank, OP_READ, 4, incoming, 6'(rnd(64)), 0));
        for (int n = 0; n < 24; n++)
          batch.push_back(make(bank, OP_READ, 4, touch[1], 6'(rnd(64)), 0));
        foreach (batch[n])
          send(batch[n]);
        foreach (batch[n])
          wait_answer(batch[n]);
        if (u_bs.reads_of(incoming[23:1]) != before_incoming + 1)
          fail($sformatf("bank %0d set %0d: miss of line %h gave %0d backing reads, expected 1", bank, set,
                         incoming, u_bs.reads_of(incoming[23:1]) - before_incoming));
        if (u_bs.reads_of(touch[1][23:1]) != before_recent)
          fail($sformatf("bank %0d set %0d: line %h, used last, was evicted or missed behind the miss of %h",
                         bank, set, touch[1], incoming));
        if (rnd(2)) begin
          touch[0] = touch[1];
          touch[1] = incoming;
        end else begin
          touch[0] = incoming;
        end
      end
    end
  endtask

  task automatic victim_all_sets();
    note("victim choice in every set of every bank");
    program_instance(4, 8'h00, 4'd8);
    run_workers(1);
    quiesce();
    disable_instance(4);
    clear_instance(4);
  endtask

  // A write to one word of a data macro, then requests to that macro from all four ports keep
  // the bank busy in every cycle. The word can then drain only when its age of 16 cycles
  // forces it, by holding one request, which shows as one cycle without a response. Later
  // writes to the word join it, and after the drain a write starts a new entry, so forced
  // drains come at least 16 cycles apart.
  task automatic buffer_age();
    bit [23:0] line;
    cmc_request request;
    cmc_request write;
    cmc_request stream [$];
    longint last;
    longint previous;
    int quiet_after [$];
    int gap;
    int single_first;
    note("write buffer age under a stream to its macro");
    program_instance(4, 8'h00, 4'd8);
    line = victim_line(0, 9, 9);
    access(0, OP_READ, 4, line, 0, 0, request);
    for (int variant = 0; variant < 5; variant++) begin
      quiesce();
      trace_quiet.delete();
      stream.delete();
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 16; n++)
          stream.push_back(make(p, OP_READ, 4, line, 6'(2 * rnd(32)), 0));
      write = make(0, OP_WRITE, 4, line, 6'(2 * variant + 2), 4'(variant + 3));
      stream.push_back(write);
      for (int p = 0; p < 4; p++)
        for (int n = 0; n < 40; n++) begin
          if ((variant == 2 && p == 0 && n % 3 == 2) || (variant == 3 && n % 2 == 1) || (variant == 4 && n % 3 == p % 3))
            stream.push_back(make(p, OP_WRITE, 4, line, 6'(2 * rnd(32)), 4'(rnd(16))));
          else
            stream.push_back(make(p, OP_READ, 4, line, 6'(2 * rnd(32)), 0));
        end
      foreach (stream[n])
        send(stream[n]);
      trace_on = 1;
      quiesce();
      trace_on = 0;
      last = 0;
      foreach (stream[n])
        if (stream[n].resp > last)
          last = stream[n].resp;
      quiet_after.delete();
      foreach (trace_quiet[n])
        if (trace_quiet[n] > write.resp && trace_quiet[n] < last)
          quiet_after.push_back(int'(trace_quiet[n] - write.resp));
      note($sformatf("variant %0d, cycles without a response after the write's: %p", variant, quiet_after));
      if (variant == 0 && quiet_after.size() > 0)
        single_first = quiet_after[0];
      if (quiet_after.size() == 0)
        fail("a buffered write under a stream to its macro never forced a drain");
      else if (quiet_after[0] < 16 || quiet_after[0] > 32)
        fail($sformatf("first forced drain %0d cycles after the write was acknowledged, expected 16 to 32",
                       quiet_after[0]));
      for (int n = 1; n < quiet_after.size(); n++)
        if (quiet_after[n] - quiet_after[n - 1] < 16)
          fail($sformatf("forced drains %0d and %0d cycles after the write, less than 16 apart",
                         quiet_after[n - 1], quiet_after[n]));
    end
    buffer_words(line, single_first);
    disable_instance(4);
    clear_instance(4);
  endtask

  // Send a stream to the write buffer's macro and list the cycles without a response after the
  // first of the given writes was answered, up to the last write of the stream
  task automatic buffer_stream(cmc_request stream [$], cmc_request first [$], output int quiet_after [$],
                               output int writes_end);
    longint first_ack;
    longint last;
    longint last_write;
    quiet_after.delete();
    quiesce();
    trace_quiet.delete();
    foreach (stream[n])
      send(stream[n]);
    trace_on = 1;
    quiesce();
    trace_on = 0;
    first_ack = NEVER;
    foreach (first[n])
      if (first[n].resp < first_ack)
        first_ack = first[n].resp;
    last = 0;
    last_write = 0;
    foreach (stream[n]) begin
      if (stream[n].resp > last)
        last = stream[n].resp;
      if (stream[n].op == OP_WRITE && stream[n].resp > last_write)
        last_write = stream[n].resp;
    end
    foreach (trace_quiet[n])
      if (trace_quiet[n] > first_ack && trace_quiet[n] < last)
        quiet_after.push_back(int'(trace_quiet[n] - first_ack));
    writes_end = int'(last_write - first_ack);
  endtask

  // Words of one macro in several entries of the write buffer under a read stream to that macro.
  // Five words written together must wait as long as a single word before the first is forced
  // out. Then three words are written one after another, and the third keeps taking writes that
  // join it. Its entry is forced out at the same age, so forced drains never stop for more than
  // 32 cycles while those writes arrive.
  task automatic buffer_words(bit [23:0] line, int single_first);
    bit [23:0] words [5];
    bit [5:0] sector;
    cmc_request request;
    cmc_request first [$];
    cmc_request stream [$];
    int quiet_after [$];
    int writes_end;
    note("several buffered words of one macro");

    // one line at way 0 of each of five fresh sets, written in the sector parity of the stream's macro
    for (int n = 0; n < 5; n++) begin
      words[n] = victim_line(0, 10 + n, 9);
      access(n % 4, OP_READ, 4, words[n], 0, 0, request);
    end

    // Five words together, then reads only. Every port writes its own word and then the fifth,
    // so the fifth word enters right behind the first four and the later writes join it.
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 2; n++) begin
        sector = 6'(2 * rnd(32));
        sector[0] = ~words[n == 0 ? p : 4][2];
        first.push_back(make(p, OP_WRITE, 4, words[n == 0 ? p : 4], sector, 4'(rnd(16))));
        stream.push_back(first[first.size() - 1]);
      end
      for (int n = 0; n < 40; n++)
        stream.push_back(make(p, OP_READ, 4, line, 6'(2 * rnd(32)), 0));
    end
    buffer_stream(stream, first, quiet_after, writes_end);
    note($sformatf("five words, cycles without a response after the first write's: %p", quiet_after));
    if (quiet_after.size() < 5)
      fail($sformatf("five buffered words under a stream to their macro forced %0d drains", quiet_after.size()));
    else if (quiet_after[0] < single_first)
      fail($sformatf("first forced drain of five words %0d cycles after the first write, a single word waits %0d",
                     quiet_after[0], single_first));

    // three words one after another, writes joining the third
    stream.delete();
    first.delete();
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 16; n++)
        stream.push_back(make(p, OP_READ, 4, line, 6'(2 * rnd(32)), 0));
    for (int n = 0; n < 3; n++) begin
      sector = 6'(2 * rnd(32));
      sector[0] = ~words[n][2];
      first.push_back(make(0, OP_WRITE, 4, words[n], sector, 4'(n + 6)));
      stream.push_back(first[n]);
    end
    for (int n = 0; n < 40; n++) begin
      sector = 6'(2 * rnd(32));
      if (n % 2 == 1)
        sector[0] = ~words[2][2];
      stream.push_back(make(0, n % 2 ? OP_WRITE : OP_READ, 4, n % 2 ? words[2] : line, sector, 4'(rnd(16))));
    end
    for (int p = 1; p < 4; p++)
      for (int n = 0; n < 44; n++)
        stream.push_back(make(p, OP_READ, 4, line, 6'(2 * rnd(32)), 0));
    buffer_stream(stream, first, quiet_after, writes_end);
    note($sformatf("writes joining the third of three words, cycles without a response: %p, writes end at %0d",
                   quiet_after, writes_end));
    if (quiet_after.size() == 0)
      fail("three buffered words under a stream to their macro never forced a drain");
    for (int n = 1; n < quiet_after.size(); n++)
      if (quiet_after[n] - quiet_after[n - 1] > 32 && quiet_after[n - 1] < writes_end)
        fail($sformatf("no forced drain from %0d to %0d cycles after the first write, while writes joined a buffered word",
                       quiet_after[n - 1], quiet_after[n]));
    if (quiet_after.size() > 0 && quiet_after[quiet_after.size() - 1] < writes_end - 32)
      fail($sformatf("no forced drain after %0d cycles, while writes joined a buffered word until %0d",
                     quiet_after[quiet_after.size() - 1], writes_end));
    for (int n = 0; n < 5; n++)
      for (int s = 0; s < 4; s++)
        access(s, OP_READ, 4, words[n], 6'(rnd(64)), 0, request);
  endtask

  // Misses with dirty victims from every bank, back to back, while the backing store holds its
  // answers, so every writeback intake entry is in use
  task automatic evict_burst();
    bit [23:0] line;
    int sets [4][3];
    int next_tag;
    note("dirty evictions from every bank back to back");
    program_instance(5, 8'h00, 4'd8);
    next_tag = 0;
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 3; k++) begin
          sets[b][k] = rnd(64);
          for (int w = 0; w < 4; w++) begin
            line = 24'((16'h8000 + rnd(16'h7FFF)) << 8 | (4 * sets[b][k] + b));
            send(make(b, OP_WRITE, 5, line, 6'(rnd(64)), 4'(rnd(16))));
          end
        end
      quiesce();
      u_bs.hold = 1;
      for (int b = 0; b < 4; b++)
        for (int n = 0; n < 6; n++) begin
          line = 24'((16'h8000 + rnd(16'h7FFF)) << 8 | (4 * sets[b][n % 3] + b));
          send(make(b, n % 2 ? OP_WRITE : OP_READ, 5, line, 6'(rnd(64)), 4'(rnd(16))));
        end
      tick(300);
      u_bs.hold = 0;
      quiesce();
    end
    sweep(8'h20);
    disable_instance(5);
    clear_instance(5);
  endtask

  // Instance 7 holds one way of a set, filled first to fourth, and instance 6 the other three.
  // Instance 6 misses, and
  // from 1 to 32 cycles later, while its fill is outstanding or installs, instance 7 misses on
  // a new line. Only its own way is replaceable, so its line is installed there and a second
  // read needs no backing read.
  task automatic reserved_bank(int bank);
    bit [23:0] line;
    bit [23:0] own_line;
    cmc_request request;
    cmc_request miss;
    int unsigned reads_before;
    for (int set = 0; set < 16; set++) begin
      for (int t = 0; t < 4; t++)
        if (t == set % 4)
          access(bank, OP_READ, 7, 24'(((16'h100 + 32 * bank + 2 * set) << 8) | (4 * set + bank)), 6'(rnd(64)),
                 0, request);
        else
          access(bank, OP_READ, 6, 24'(((16'h110 + 32 * bank + 3 * set + t - (t > set % 4)) << 8) |
                                       (4 * set + bank)), 6'(rnd(64)), 0, request);
      line = 24'(((16'h110 + 32 * bank + 3 * set + 3) << 8) | (4 * set + bank));
      own_line = 24'(((16'h101 + 32 * bank + 2 * set) << 8) | (4 * set + bank));
      miss = make(bank, OP_READ, 6, line, 6'(rnd(64)), 0);
      send(miss);
      tick(1 + set + 16 * (bank % 2));
      access(bank, OP_READ, 7, own_line, 6'(rnd(64)), 0, request);
      wait_answer(miss);
      reads_before = u_bs.reads_of(own_line[23:1]);
      access(bank, OP_READ, 7, own_line, 6'(rnd(64)), 0, request);
      if (u_bs.reads_of(own_line[23:1]) != reads_before)
        fail($sformatf("bank %0d set %0d: line %h of instance 7 not installed in its own way", bank, set,
                       own_line));
    end
  endtask

  task automatic reserved_ways();
    note("a miss next to another instance's outstanding fill");
    program_instance(6, 8'h00, 4'd8);
    program_instance(7, 8'h00, 4'd8);
    run_workers(2);
    quiesce();
    disable_instance(6);
    disable_instance(7);
    clear_instance(6);
    clear_instance(7);
  endtask

  // One worker process per bank. A fork in a run breaks the bench when Verilator splits its
  // C++ into many routines, so the banks run in processes of their own.
  int worker_job = 0;
  int worker_round = 0;
  int workers_done = 0;

  for (genvar b = 0; b < 4; b++) begin : g_worker
    initial begin
      int seen;
      seen = 0;
      forever begin
        wait (worker_round != seen);
        seen = worker_round;
        if (worker_job == 1)
          victim_bank(b);
        else if (worker_job == 2)
          reserved_bank(b);
        workers_done++;
      end
    end
  end

  task automatic run_workers(int job);
    worker_job = job;
    workers_done = 0;
    worker_round++;
    wait (workers_done == 4);
  endtask

  // A read whose fill is uncorrectable, with the next read of the pair
  function automatic cmc_request failing_read(int port, bit [2:0] inst, bit [23:0] line, bit [5:0] sector);
    cmc_request request;
    bit [575:0] mask;
    mask = '0;
    mask[72 * (4 * line[0] + 1) + 4] = 1'b1;
    mask[72 * (4 * line[0] + 1) + 41] = 1'b1;
    u_bs.flip_returned(line[23:1], mask);
    request = make(port, OP_READ, inst, line, sector, 0);
    request.untracked = 1;
    request.status_allowed = 16'd1 << ST_ERR_UNCORRECTABLE;
    return request;
  endfunction

  // Instances 6 and 7 share set 8 of bank 0. Two failed fills of instance 6 leave ways 0 and 1
  // invalid and its lines in ways 2 and 3. Instance 6 then misses twice, into ways 0 and 1, and
  // the first fill fails while the second is held. Way 0 is then free, so the next miss of
  // instance 7 is installed there, and a second read of that line needs no backing read. Misses
  // of instance 5 in other sets place the held fill in fill-buffer entry 0 to 3 in turn.
  task automatic reserved_after_error();
    cmc_request batch [$];
    cmc_request others [$];
    cmc_request request;
    cmc_request failing;
    cmc_request held;
    bit [23:0] own_line;
    int unsigned reads_before;
    note("a way freed by a failed fill while another fill of the set is outstanding");
    program_instance(5, 8'h00, 4'd8);
    for (int entry = 0; entry < 4; entry++) begin
      program_instance(6, 8'h20, 4'd2);
      program_instance(7, 8'h20, 4'd2);
      batch.delete();
      batch.push_back(failing_read(0, 6, line_of(6, 1, 0), 3));
      batch.push_back(failing_read(0, 6, line_of(6, 2, 0), 3));
      batch.push_back(make(0, OP_READ, 6, line_of(6, 3, 0), 3, 0));
      batch.push_back(make(0, OP_READ, 6, line_of(6, 4, 0), 3, 0));
      foreach (batch[n])
        send(batch[n]);
      foreach (batch[n])
        wait_answer(batch[n]);
      quiesce();

      // fills held in the order: other (entry 0 only), failing, others, held
      u_bs.hold = 1;
      others.delete();
      for (int n = 0; n < (entry == 0 ? 1 : entry - 1); n++)
        others.push_back(make(0, OP_READ, 5, victim_line(0, 20 + n, 20 + entry), 6'(n), 0));
      failing = failing_read(0, 6, line_of(6, 5 + 2 * entry, 0), 7);
      held = make(0, OP_READ, 6, line_of(6, 6 + 2 * entry, 0), 7, 0);
      if (entry == 0) begin
        send(others[0]);
        send(failing);
        wait_fill_read(others[0].line);
        wait_fill_read(failing.line);
        u_bs.release_budget = 1;
        wait_answer(others[0]);
      end else begin
        send(failing);
        foreach (others[n])
          send(others[n]);
        wait_fill_read(failing.line);
        foreach (others[n])
          wait_fill_read(others[n].line);
      end
      send(held);
      wait_fill_read(held.line);
      tick(4);
      u_bs.release_budget = 1;
      wait_answer(failing);
      tick(4);

      // the other instance misses while the held fill is outstanding
      own_line = line_of(7, 1 + entry, 0);
      request = make(1, OP_READ, 7, own_line, 9, 0);
      send(request);
      tick(40);
      u_bs.hold = 0;
      wait_answer(request);
      wait_answer(held);
      foreach (others[n])
        wait_answer(others[n]);
      reads_before = u_bs.reads_of(own_line[23:1]);
      access(2, OP_READ, 7, own_line, 10, 0, request);
      if (u_bs.reads_of(own_line[23:1]) != reads_before)
        fail($sformatf("line %h of instance 7 not installed in the way that a failed fill left free (held fill in entry %0d)",
                       own_line, entry));
      error_wait(32'h2, 32'h7);
      reg_write(REG_ERROR, 32'h2, 0);
      disable_instance(6);
      disable_instance(7);
      clear_instance(6);
      clear_instance(7);
    end
    disable_instance(5);
    clear_instance(5);
  endtask

  task automatic wait_fill_read(bit [23:0] line);
    int waited;
    waited = 0;
    while (u_bs.reads_of(line[23:1]) == 0 && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (u_bs.reads_of(line[23:1]) == 0)
      fail($sformatf("no backing read of line %h", line));
  endtask

  // Writes to twelve words of one macro in each bank, one a cycle from all four ports. Every
  // write needs a read of that macro to merge, so no word can drain until the buffer holds
  // further writes. Every written sector is read back.
  task automatic buffer_full();
    bit [23:0] line;
    bit [5:0] sector;
    cmc_request written [$];
    note("writes to more words of one macro than the write buffer holds");
    program_instance(5, 8'h00, 4'd8);
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 12; n++)
        send(make(n % 4, OP_READ, 5, victim_line(b, 30 + n, 11), 0, 0));
    quiesce();
    for (int b = 0; b < 4; b++)
      for (int n = 0; n < 12; n++) begin
        line = victim_line(b, 30 + n, 11);
        sector = 6'(2 * rnd(32));
        sector[0] = line[2];
        written.push_back(make(n % 4, OP_WRITE, 5, line, sector, 4'(rnd(16))));
      end
    foreach (written[n])
      send(written[n]);
    quiesce();
    foreach (written[n])
      send(make(n % 4, OP_READ, 5, written[n].line, written[n].sector, 0));
    quiesce();
    disable_instance(5);
    clear_instance(5);
  endtask

  // The fourth line of set 41 and of set 57 of bank 0 goes into the last invalid way, with the
  // miss from 0 to 3 cycles behind the third line's answer, so none of the four is evicted
  task automatic last_way();
    bit [23:0] lines [4];
    cmc_request request;
    int unsigned reads_before [4];
    bit [5:0] sets [2] = '{6'd41, 6'd57};
    note("the last invalid way of a set");
    for (int k = 0; k < 2; k++)
      for (int offset = 0; offset < 4; offset++) begin
        program_instance(5, 8'h00, 4'd8);
        for (int t = 0; t < 4; t++)
          lines[t] = victim_line(0, sets[k], 8 + 4 * offset + t);
        for (int t = 0; t < 3; t++)
          access(t, OP_READ, 5, lines[t], 6'(rnd(64)), 0, request);
        tick(offset);
        access(3, OP_READ, 5, lines[3], 6'(rnd(64)), 0, request);
        for (int t = 0; t < 4; t++)
          reads_before[t] = u_bs.reads_of(lines[t][23:1]);
        for (int t = 0; t < 4; t++)
          access(t, OP_READ, 5, lines[t], 6'(rnd(64)), 0, request);
        for (int t = 0; t < 4; t++)
          if (u_bs.reads_of(lines[t][23:1]) != reads_before[t])
            fail($sformatf("set %0d of bank 0: line %h evicted although the set had an invalid way", sets[k],
                           lines[t]));
        disable_instance(5);
        clear_instance(5);
      end
  endtask

  task automatic test_replacement();
    victim_all_sets();
    buffer_age();
    evict_burst();
    reserved_ways();
    reserved_after_error();
    buffer_full();
    last_way();
    check_backing_all();
  endtask

  // run: double_reset

  // Contents of repainted pairs from before their last repaint, to name stale data in a failure
  bit [255:0]  prior_line [bit [23:0]];
  int          paint_count = 0;
  longint      ready_cycle = 0;

  // Give both lines of a pair new contents while the core is in reset, so that a response to a
  // read issued before the reset differs from the pair's current word
  task automatic repaint(bit [23:0] line);
    bit [255:0] halves [2];
    bit [22:0] addr;
    paint_count++;
    addr = line[23:1];
    for (int h = 0; h < 2; h++) begin
      prior_line[{addr, h[0]}] = model.backing_line({addr, h[0]});
      halves[h] = initial_line({addr, h[0]} ^ 24'(paint_count * 24'h9E3779));
    end
    u_bs.put_word(addr, pair_encode({halves[1], halves[0]}));
    for (int h = 0; h < 2; h++)
      model.set_backing({addr, h[0]}, halves[h]);
  endtask

  function automatic string stale_hint(cmc_request request);
    bit [255:0] data;
    if (request.op != OP_READ || request.status != ST_READ || !prior_line.exists(request.line))
      return "";
    data = prior_line[request.line];
    if (data[4 * request.sector +: 4] != request.ctag)
      return "";
    return $sformatf("; %h is the sector's value before the last core reset, so a stale backing response was taken as data",
                     request.ctag);
  endfunction

  // the lines whose reads are held in the backing store across the resets, one per bank
  function automatic bit [23:0] held_line(int round, int bank);
    return line_of(bank, 3 + round, 4 * round + bank);
  endfunction

  // Read misses, one per bank, whose responses the backing store holds
  task automatic hold_reads(int round);
    bit [23:0] line;
    int waited;
    u_bs.hold = 1;
    for (int b = 0; b < 4; b++)
      send(make(b, OP_READ, 3'(b), held_line(round, b), 6'(5 + b), 0));
    waited = 0;
    for (int b = 0; b < 4; b++) begin
      line = held_line(round, b);
      while (u_bs.reads_of(line[23:1]) == 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (u_bs.reads_of(line[23:1]) == 0)
        fail($sformatf("read of line %h never reached the backing store", line));
    end
    note($sformatf("%0d responses held in the backing store", u_bs.pending.size()));
  endtask

  // Requests for the first cycle after a release: four sectors of every held line, and a write
  // with a read of the same sector on a line of each instance
  function automatic void first_requests(int round, ref cmc_request first [$]);
    first.delete();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        first.push_back(make(b, OP_READ, 3'(b), held_line(round, b), 6'(5 + b + 13 * k), 0));
    for (int b = 0; b < 4; b++) begin
      first.push_back(make((b + 1) % 4, OP_WRITE, 3'(b), line_of(b, 0, 4 * round + b), 6'(9 + b), 4'(round + b)));
      first.push_back(make((b + 1) % 4, OP_READ, 3'(b), line_of(b, 0, 4 * round + b), 6'(9 + b), 0));
    end
  endfunction

  // Reset the core and give the held lines new contents, with the requests waiting at the ports
  task automatic reset_and_repaint(int round, cmc_request first [$]);
    core_reset_start();
    tick(8);
    for (int b = 0; b < 4; b++) begin
      repaint(held_line(round, b));
      repaint(line_of(b, 0, 4 * round + b));
    end
    core_reset_finish(first);
  endtask

  // Wait for the first cycle with every port ready, then let the backing store answer, either
  // fully or up to a number of responses
  task automatic release_at_ready(int budget);
    int waited;
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready != 4'hF)
      fail($sformatf("req_ready %b long after the core reset", req_ready));
    ready_cycle = cyc;
    if (budget < 0) begin
      u_bs.hold = 0;
      note("ports ready, backing store released");
    end else begin
      u_bs.release_budget = budget;
      note($sformatf("ports ready, backing store releases %0d responses", budget));
    end
  endtask

  // Requests that the ports have taken and that wait on a held fence
  task automatic wait_taken(cmc_request first [$]);
    int waited;
    foreach (first[n]) begin
      waited = 0;
      while (first[n].accept < 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (first[n].accept < 0)
        fail($sformatf("%s not taken while the fence is held", first[n].text()));
    end
  endtask

  task automatic wait_fence_issued(int reset_number);
    int waited;
    waited = 0;
    while (!u_bs.fence_issue_cycle.exists(reset_number) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!u_bs.fence_issue_cycle.exists(reset_number))
      fail($sformatf("no fence read after core reset %0d", reset_number));
  endtask

  // Answers to the requests offered at the release, the first of each port in the first ready cycle
  task automatic check_first(cmc_request first [$]);
    bit seen [4];
    foreach (first[n]) begin
      wait_answer(first[n]);
      if (!seen[first[n].port] && !first[n].dropped && first[n].accept > ready_cycle + 1)
        fail($sformatf("%s not taken in the first cycle with its port ready (%0d)", first[n].text(), ready_cycle + 1));
      seen[first[n].port] = 1;
    end
  endtask

  function automatic string cycle_text(longint cycles [int], int reset_number);
    if (!cycles.exists(reset_number))
      return "-";
    return $sformatf("%0d", cycles[reset_number]);
  endfunction

  // one line per core reset of the variant
  task automatic show_timeline(int from, int to);
    for (int g = from; g <= to; g++)
      note($sformatf("core reset %0d: asserted %s, released %s, fence issued %s, fence returned %s%s, first read %s",
                     g, cycle_text(u_bs.reset_cycle, g), cycle_text(u_bs.release_cycle, g),
                     cycle_text(u_bs.fence_issue_cycle, g), cycle_text(u_bs.fence_return_cycle, g),
                     u_bs.fence_return_generation.exists(g) && u_bs.fence_return_generation[g] != g ?
                       $sformatf(" (after core reset %0d)", u_bs.fence_return_generation[g]) : "",
                     cycle_text(u_bs.first_read_cycle, g)));
  endtask

  // The old fence must come back after the later reset has ended, or the case is not reached
  task automatic expect_old_fence(int old_reset, int new_reset);
    if (!u_bs.fence_return_generation.exists(old_reset))
      fail($sformatf("fence of core reset %0d never returned", old_reset));
    else if (u_bs.fence_return_generation[old_reset] != new_reset ||
             u_bs.fence_return_cycle[old_reset] <= u_bs.release_cycle[new_reset])
      fail($sformatf("fence of core reset %0d returned before core reset %0d ended; the case is not reached",
                     old_reset, new_reset));
  endtask

  // traffic and a read of every touched sector after each case
  task automatic settle();
    auto_all();
    tick(300);
    quiesce();
    sweep(8'h0F);
    status_check();
    note($sformatf("%0d stale responses taken after a reset so far, %0d reads issued on an old fence",
                   u_bs.stale_taken, u_bs.reads_on_old_fence));
  endtask

  // Two resets, the second before the first one's fence has returned. With a gap, the backing
  // store answers up to the old fence and holds the new one for that many cycles, so reads that
  // the design issues on the old fence show.
  task automatic double_held(int round, int gap);
    cmc_request first [$];
    int g;
    int reads_before;
    note($sformatf("second core reset before the first fence returned, new fence %0d cycles behind the old", gap));
    hold_reads(round);
    g = u_bs.generation + 1;
    first_requests(round, first);
    reset_and_repaint(round, first);
    wait_fence_issued(g);
    wait_taken(first);
    note("first fence held, second core reset");
    first_requests(round, first);
    reset_and_repaint(round, first);
    reads_before = u_bs.reads_on_old_fence;
    if (gap > 0) begin
      wait_fence_issued(g + 1);
      release_at_ready(u_bs.responses_through_fence(g));
      tick(gap);
      note($sformatf("%0d reads issued on the old fence while the new one was held", u_bs.reads_on_old_fence - reads_before));
      u_bs.hold = 0;
    end else begin
      release_at_ready(-1);
    end
    check_first(first);
    show_timeline(g, g + 1);
    expect_old_fence(g, g + 1);
    if (!u_bs.fence_return_cycle.exists(g + 1))
      fail($sformatf("fence of core reset %0d never returned", g + 1));
    settle();
  endtask

  // Three resets, each before the fence of the one before has returned
  task automatic triple_held(int round);
    cmc_request first [$];
    int g;
    note("three core resets before the first fence returned");
    hold_reads(round);
    g = u_bs.generation + 1;
    for (int r = 0; r < 3; r++) begin
      first_requests(round, first);
      reset_and_repaint(round, first);
      if (r < 2) begin
        wait_fence_issued(g + r);
        wait_taken(first);
      end
    end
    release_at_ready(-1);
    check_first(first);
    show_timeline(g, g + 2);
    expect_old_fence(g, g + 2);
    expect_old_fence(g + 1, g + 2);
    settle();
  endtask

  // The second reset on the fence's handshake: with taken set, the pin falls on the edge at which
  // the backing store takes the fence, otherwise bs_req_ready rises on the edge after the first
  // edge that sees the pin low, so the fence is withdrawn
  task automatic reset_on_handshake(int round, bit taken);
    cmc_request first [$];
    int g;
    int waited;
    note(taken ? "second core reset on the edge that takes the first fence" :
                 "second core reset on the edge before the first fence is taken");
    hold_reads(round);
    g = u_bs.generation + 1;
    u_bs.ready_percent = 0;
    first_requests(round, first);
    reset_and_repaint(round, first);
    waited = 0;
    while (!(bs_req_valid === 1'b1 && bs_req_tag == FENCE_TAG) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (bs_req_valid !== 1'b1)
      fail("fence not waiting at the backing-store port");
    wait_taken(first);
    tick(3);
    if (taken) begin
      u_bs.ready_percent = 100;
      @(negedge clk);
      u_bs.ready_percent = 0;
    end
    note("core reset asserted");
    core_reset_assert = 1;
    @(negedge clk);
    u_bs.ready_percent = 100;
    tick(8);
    if (taken && !(u_bs.fence_issue_cycle.exists(g) && u_bs.fence_issue_cycle[g] == u_bs.reset_cycle[g + 1] - 1))
      fail("first fence not taken on the edge at which the pin fell");
    if (!taken && u_bs.fence_issue_cycle.exists(g))
      fail("first fence taken although the pin fell before its handshake");
    for (int b = 0; b < 4; b++) begin
      repaint(held_line(round, b));
      repaint(line_of(b, 0, 4 * round + b));
    end
    first_requests(round, first);
    core_reset_finish(first);
    release_at_ready(-1);
    check_first(first);
    show_timeline(g, g + 1);
    if (taken)
      expect_old_fence(g, g + 1);
    else
      note($sformatf("fence of core reset %0d withdrawn, never issued", g));
    settle();
  endtask

  // Held responses offered to the design as the second reset begins (at_fall) or once it has
  // taken hold, so they wait on bs_rsp_ready through the reset
  task automatic responses_in_reset(int round, bit at_fall);
    cmc_request first [$];
    int g;
    int held_before;
    note(at_fall ? "held responses released as the second core reset begins" :
                   "held responses waiting on bs_rsp_ready through the second core reset");
    hold_reads(round);
    g = u_bs.generation + 1;
    first_requests(round, first);
    reset_and_repaint(round, first);
    wait_fence_issued(g);
    wait_taken(first);
    held_before = u_bs.responses_held_in_reset;
    @(negedge clk);
    note("core reset asserted");
    core_reset_assert = 1;
    if (at_fall)
      u_bs.hold = 0;
    @(negedge clk);
    tick(5);
    u_bs.hold = 0;
    tick(8);
    for (int b = 0; b < 4; b++) begin
      repaint(held_line(round, b));
      repaint(line_of(b, 0, 4 * round + b));
    end
    first_requests(round, first);
    core_reset_finish(first);
    release_at_ready(-1);
    check_first(first);
    show_timeline(g, g + 1);
    note($sformatf("%0d cycles with a response waiting on bs_rsp_ready in reset",
                   u_bs.responses_held_in_reset - held_before));
    if (!at_fall && u_bs.responses_held_in_reset == held_before)
      fail("no response waited on bs_rsp_ready during the core reset");
    settle();
  endtask

  // Three resets in a chain. After the second, the backing store returns the first fence and
  // holds the second, so a design that takes the first fence for its own issues reads behind the
  // second. The third reset comes before the second fence returns, and after it the second fence
  // and the responses to any such reads are all from before the reset.
  task automatic chained(int round);
    cmc_request first [$];
    int g;
    int budget;
    int waited;
    note("third core reset before the second fence returned");
    hold_reads(round);
    g = u_bs.generation + 1;
    first_requests(round, first);
    reset_and_repaint(round, first);
    wait_fence_issued(g);
    wait_taken(first);
    first_requests(round, first);
    reset_and_repaint(round, first);
    wait_fence_issued(g + 1);
    budget = u_bs.responses_through_fence(g);
    release_at_ready(budget);
    waited = 0;
    while ((u_bs.pending.size() < 3 || !u_bs.first_read_cycle.exists(g + 1)) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    tick(4);
    if (!u_bs.fence_waiting(g + 1))
      fail($sformatf("fence of core reset %0d returned early; the case is not reached", g + 1));
    if (!u_bs.first_read_cycle.exists(g + 1))
      note($sformatf("no read issued on the old fence while the fence of core reset %0d was held", g + 1));
    note($sformatf("%0d responses held behind the fence of core reset %0d", u_bs.pending.size(), g + 1));
    first_requests(round, first);
    reset_and_repaint(round, first);
    release_at_ready(-1);
    check_first(first);
    show_timeline(g, g + 2);
    expect_old_fence(g + 1, g + 2);
    settle();
  endtask

  task automatic test_double_reset();
    setup_four(16);
    warm_up();
    write_percent = 40;
    auto_all();
    tick(300);
    quiesce();
    u_bs.trace_fences = 1;
    double_held(0, 0);
    double_held(1, 40);
    reset_on_handshake(2, 1);
    reset_on_handshake(3, 0);
    triple_held(4);
    responses_in_reset(5, 1);
    responses_in_reset(6, 0);
    chained(7);
    late_store_sample(8);
    clear_all_instances(4);
    check_backing_all();
    both_resets_store_reset();
  endtask

  // Read misses after a core reset must reach the backing store and be answered
  task automatic miss_after_reset(int round, int reset_number);
    cmc_request request;
    bit [23:0] line;
    int unsigned reads_before;
    line = line_of(round % 4, 12, 3 * round + reset_number);
    reads_before = u_bs.reads_of(line[23:1]);
    request = make(0, OP_READ, 3'(round % 4), line, 6'(reset_number), 0);
    send(request);
    wait_answer(request, 3000);
    if (request.resp < 0) begin
      show_timeline(u_bs.generation - 2, u_bs.generation);
      fail($sformatf("read miss after core reset %0d not answered, %0d backing reads of its pair, fence %s",
                     u_bs.generation, u_bs.reads_of(line[23:1]) - reads_before,
                     u_bs.fence_return_cycle.exists(u_bs.generation) ? "returned" : "not returned"));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (u_bs.reads_of(line[23:1]) != reads_before + 1)
      fail($sformatf("%0d backing reads for one read miss, expected 1", u_bs.reads_of(line[23:1]) - reads_before));
    if (!u_bs.fence_return_cycle.exists(u_bs.generation))
      fail($sformatf("read answered after core reset %0d although its fence never returned", u_bs.generation));
  endtask

  // The store's input flop samples the request port 400 ps after the top's flops. The second
  // reset's pin falls 200 ps before the edge at which the store takes the first reset's fence,
  // so the store sees the fence taken while the pin has already masked it at the top.
  task automatic late_store_sample(int round);
    cmc_request first [$];
    int unsigned early_reads;
    int g;
    int waited;
    note("store samples the port 400 ps late, core reset as it takes a fence");
    quiesce();
    early_reads = u_bs.reads_on_old_fence;
    u_bs.late_inputs = 1;
    u_bs.latency_min = 20;
    u_bs.latency_max = 20;

    // hold the fence of the first reset at the port
    u_bs.ready_percent = 0;
    core_reset_pulse(6, first);
    g = u_bs.generation;
    waited = 0;
    while (!(bs_req_valid === 1'b1 && bs_req_tag == FENCE_TAG) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (bs_req_valid !== 1'b1)
      fail("fence not waiting at the backing-store port");
    tick(3);

    // raise ready for one edge and drop the pin 200 ps before it
    u_bs.ready_percent = 100;
    @(posedge clk);
    #(period_ns - 0.2);
    u_bs.ready_percent = 0;
    u_bs.fence_required = 1;
    rst_n = 1'b0;
    note("core reset asserted 200 ps before the handshake edge");
    tick(6);
    u_bs.ready_percent = 100;
    core_reset_release = 1;
    @(negedge clk);
    if (!(u_bs.fence_issue_cycle.exists(g) && u_bs.fence_issue_cycle[g] == u_bs.reset_cycle[g + 1] - 1))
      fail("store did not take the first fence on the edge after the pin fell; the case is not reached");
    miss_after_reset(round, 1);
    if (u_bs.reads_on_old_fence != early_reads)
      fail($sformatf("%0d reads issued after core reset %0d before its own fence returned",
                     u_bs.reads_on_old_fence - early_reads, g + 1));
    early_reads = u_bs.reads_on_old_fence;

    // run traffic, then reset a third time
    auto_all();
    tick(500);
    auto_off();
    core_reset_pulse(6, first);
    miss_after_reset(round, 2);
    show_timeline(g, g + 2);
    if (u_bs.reads_on_old_fence != early_reads)
      fail($sformatf("%0d reads issued after core reset %0d before its own fence returned",
                     u_bs.reads_on_old_fence - early_reads, g + 2));
    u_bs.late_inputs = 0;
    u_bs.latency_min = 4;
    u_bs.latency_max = 12;
    settle();
  endtask

  task automatic wait_ports_ready(string after);
    int waited;
    waited = 0;
    while (req_ready != 4'hF && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready != 4'hF)
      fail($sformatf("req_ready %b %0d cycles after %s", req_ready, waited, after));
    else
      note($sformatf("request ports ready %0d cycles after %s", waited, after));
  endtask

  // A read miss of instance 0 that must be answered with the comptag that the store holds
  task automatic miss_from_store(bit [23:0] line, bit [5:0] sector, string when);
    cmc_request request;
    bit [255:0] data;
    int state;
    int unsigned reads_before;
    reads_before = u_bs.reads_of(line[23:1]);
    u_bs.peek_line(line, data, state);
    request = make(0, OP_READ, 0, line, sector, 0);
    send(request);
    wait_answer(request, 3000);
    if (request.resp < 0) begin
      show_timeline(u_bs.generation - 2, u_bs.generation);
      fail($sformatf("read miss %s not answered, %0d backing reads of its pair", when,
                     u_bs.reads_of(line[23:1]) - reads_before));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (request.status != ST_READ || request.ctag != data[4*sector +: 4])
      fail($sformatf("read miss %s answered with status %s and comptag %h, expected %s and %h", when,
                     status_name(request.status), request.ctag, status_name(ST_READ), data[4*sector +: 4]));
    if (u_bs.reads_of(line[23:1]) != reads_before + 1)
      fail($sformatf("%0d backing reads for one read miss %s, expected 1", u_bs.reads_of(line[23:1]) - reads_before, when));
    note($sformatf("read miss %s answered %0d cycles after it was taken", when, request.resp - request.accept));
  endtask

  // Both resets fall on one edge while the store owes the fence of the core reset before, and
  // the store is reset with the block, so that fence never returns. Asserted together, the two
  // resets must clear the count of owed fences although rst_n is far shorter than the APB reset.
  task automatic both_resets_store_reset();
    cmc_request first [$];
    int g;
    note("both resets on one edge with the store reset, after a core reset whose fence it holds");
    quiesce();

    // answer a miss
    program_instance(0, 8'h00, 4'd8);
    miss_from_store(24'h001234, 6'd9, "before the resets");

    // hold the fence of a core reset
    u_bs.hold = 1;
    core_reset_pulse(6, first);
    g = u_bs.generation;
    wait_fence_issued(g);
    tick(20);
    if (!u_bs.fence_waiting(g))
      fail($sformatf("fence of core reset %0d not held by the store; the case is not reached", g));

    // drop both pins together and reset the store
    @(negedge clk);
    rst_n = 1'b0;
    preset_n = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    u_bs.fence_required = 1;
    u_bs.forget_reads();
    model.apb_reset(cyc);
    note("rst_n and preset_n asserted together, backing store reset");

    // release rst_n after 6 clk edges and preset_n after 5 pclk edges
    fork
      begin
        tick(5);
        core_reset_release = 1;
      end
      begin
        repeat (5) @(posedge pclk);
        @(negedge pclk);
        model.apb_reset_done(cyc + 2);
        preset_n = 1'b1;
      end
    join
    note("both resets released");
    wait_ports_ready("both resets");
    for (int i = 0; i < 8; i++)
      inst_learn(i);

    // read STATUS at its reset value, nothing range lost
    reg_expect(REG_STATUS, 32'h0, 32'h0001_FF77);
    model.last_inst = 0;

    // read a miss after both resets, then after a core reset alone
    program_instance(0, 8'h00, 4'd8);
    miss_from_store(24'h002234, 6'd9, "after both resets");
    core_reset_pulse(6, first);
    wait_ports_ready("the core reset");
    miss_from_store(24'h003234, 6'd9, "after a core reset alone");
    show_timeline(g, u_bs.generation);
  endtask

  // main
  int run_index = -1;

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    // Power up the apb_reset run with the core released first. Gate-level runs start from random
    // and all-ones flop states, and only a power-up sequence meets those states.
    if (test_name == "apb_reset")
      power_up_core_first();
    else
      power_up();
    case (test_name)
      "workload":       run_index = 0;
      "same_macro":     run_index = 1;
      "core_reset":     run_index = 2;
      "apb_reset":      run_index = 3;
      "reset_in_clear": run_index = 4;
      "clear":          run_index = 5;
      "hazards":        run_index = 6;
      "ranges":         run_index = 7;
      "ecc":            run_index = 8;
      "random":         run_index = 9;
      "replacement":    run_index = 10;
      "double_reset":   run_index = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Give every run its own process. Verilator inlines each task into the process that calls it,
  // and a single process holding all the runs compiled to one C++ routine that took minutes.
  initial begin
    wait (run_index == 0);
    test_workload();
    finish_run();
  end

  initial begin
    wait (run_index == 1);
    test_same_macro();
    finish_run();
  end

  initial begin
    wait (run_index == 2);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (run_index == 3);
    test_apb_reset();
    finish_run();
  end

  initial begin
    wait (run_index == 4);
    test_reset_in_clear();
    finish_run();
  end

  initial begin
    wait (run_index == 5);
    test_clear();
    finish_run();
  end

  initial begin
    wait (run_index == 6);
    test_hazards();
    finish_run();
  end

  initial begin
    wait (run_index == 7);
    test_ranges();
    finish_run();
  end

  initial begin
    wait (run_index == 8);
    test_ecc();
    finish_run();
  end

  initial begin
    wait (run_index == 9);
    test_random();
    finish_run();
  end

  initial begin
    wait (run_index == 10);
    test_replacement();
    finish_run();
  end

  initial begin
    wait (run_index == 11);
    test_double_reset();
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
