// APB registers

module cmc_top_apb_slave (
  input          pclk,
  input          apb_rst_n,
  input          apb_open,

  input          apb_sel,
  input          apb_enable,
  input          apb_write,
  input  [11:0]  apb_addr,
  input  [31:0]  apb_wdata,
  output [31:0]  apb_rdata,
  output         apb_ready,
  output         apb_slverr,

  // instance table and clear command, held while their toggle is open
  output [7:0]   table_enable,
  output [63:0]  table_base,
  output [31:0]  table_size,
  output         table_inject,
  output         table_req,
  input          table_ack,
  output [2:0]   clear_inst,
  output         clear_req,
  input          clear_ack,

  // status from the core
  input          core_wait,
  input          status_req,
  input  [16:0]  status_data,
  output         status_ack
);

  localparam [31:0] ID_VALUE = 32'h434D_4301;
  localparam [31:0] SIZE_RESET = {8{4'd8}};

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] TABLE_WAIT = 2'd1;
  localparam [1:0] CLEAR_WAIT = 2'd2;

  wire core_wait_sync;
  wire table_ack_sync;
  wire clear_ack_sync;
  wire status_req_sync;

  reg         late_rst_n;
  reg [1:0]   state;
  reg         ready_q;
  reg         slverr_q;
  reg [31:0]  rdata_q;
  reg [7:0]   enable_q;
  reg [63:0]  base_q;
  reg [31:0]  size_q;
  reg         inject_q;
  reg         table_req_q;
  reg [2:0]   clear_inst_q;
  reg         clear_req_q;
  reg         status_ack_q;
  reg         status_valid;
  reg         status_ready;
  reg         snap_busy;
  reg         snap_clear_ack;
  reg         snap_aborted;
  reg [2:0]   snap_inst;
  reg [7:0]   snap_range_lost;
  reg [2:0]   error_q;
  reg         busy_q;
  reg [1:0]   result_q;
  reg [7:0]   cleared_q;
  reg [31:0]  read_value;
  integer     entry;

  wire        access;
  wire        read_access;
  wire        write_access;
  wire        hit_id;
  wire        hit_status;
  wire        hit_clear;
  wire        hit_error;
  wire        hit_inject;
  wire        hit_inst;
  wire [2:0]  index;
  wire        new_enable;
  wire [7:0]  new_base;
  wire [3:0]  new_size;
  wire [7:0]  range_lost;
  wire        size_bad;
  wire        own_clear;
  wire        range_change;
  wire        inst_refused;
  wire        clear_refused;
  wire        table_pending;
  wire        clear_pending;
  wire        inst_go;
  wire        inject_go;
  wire        table_go;
  wire        table_send;
  wire        clear_go;
  wire        error_write;
  wire        write_refused;
  wire        write_done;
  wire        table_done;
  wire        clear_done;
  wire        status_arrives;
  wire        command_newer;
  wire        busy_view;
  wire        busy_fall;
  wire [2:0]  status_inst;
  wire [2:0]  error_clear;

  // Synchronize the core side
  cmc_sync u_core_wait_sync (
    .clk (pclk),
    .d   (core_wait),
    .q   (core_wait_sync)
  );

  cmc_sync u_table_ack_sync (
    .clk (pclk),
    .d   (table_ack),
    .q   (table_ack_sync)
  );

  cmc_sync u_clear_ack_sync (
    .clk (pclk),
    .d   (clear_ack),
    .q   (clear_ack_sync)
  );

  cmc_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  // Registers seen by the core leave reset one cycle late. The core sees the
  // APB reset level before they change, so it never takes a reset value as a
  // transfer.
  always @(posedge pclk) begin
    late_rst_n <= apb_rst_n;
  end

  // Decode the access
  assign access = (state == IDLE) & apb_sel & apb_enable & ~ready_q & status_ready & apb_open;
  assign read_access = access & ~apb_write;
  assign write_access = access & apb_write;
  assign hit_id = (apb_addr == 12'h000);
  assign hit_status = (apb_addr == 12'h004);
  assign hit_clear = (apb_addr == 12'h008);
  assign hit_error = (apb_addr == 12'h00C);
  assign hit_inject = (apb_addr == 12'h010);
  assign hit_inst = (apb_addr[11:5] == 7'h08) & (apb_addr[1:0] == 2'd0);
  assign index = apb_addr[4:2];

  // Check an instance write. An instance may not be enabled during its own clear, because it
  // could then install lines that the clear has already walked past and still count as cleared.
  assign new_enable = apb_wdata[0];
  assign new_base = apb_wdata[15:8];
  assign new_size = apb_wdata[19:16];
  assign range_lost = core_wait_sync ? 8'd0 : snap_range_lost;
  assign own_clear = new_enable & busy_q & (status_inst == index);
  assign size_bad = (new_size < 4'd2) | (new_size > 4'd8);
  assign range_change = (new_base != base_q[8 * index +: 8]) | (new_size != size_q[4 * index +: 4]);
  assign inst_refused = size_bad | (range_lost[index] & (new_enable | range_change)) | (range_change & (enable_q[index] | ~cleared_q[index])) | own_clear;

  // Check a clear command
  assign clear_refused = busy_q | enable_q[apb_wdata[2:0]] | core_wait_sync | clear_pending;

  // Transfers in flight
  assign table_pending = (table_req_q != table_ack_sync);
  assign clear_pending = (clear_req_q != clear_ack_sync);

  // Table writes wait for the previous transfer so that its data stays put
  assign inst_go = write_access & hit_inst & ~inst_refused & ~table_pending;
  assign inject_go = write_access & hit_inject & ~table_pending;
  assign table_go = inst_go | inject_go;
  assign clear_go = write_access & hit_clear & ~clear_refused;
  assign error_write = write_access & hit_error;
  assign write_refused = write_access & ((hit_inst & inst_refused) | (hit_clear & clear_refused) | ~(hit_inst | hit_clear | hit_error | hit_inject));

  // While the core waits for its table, writes complete at once and the
  // whole table is sent again until the core has taken it
  assign table_send = ~table_pending & (table_go | core_wait_sync);

  // Complete a transfer
  assign write_done = error_write | (table_go & core_wait_sync) | write_refused;
  assign table_done = (state == TABLE_WAIT) & (~table_pending | core_wait_sync);
  assign clear_done = (state == CLEAR_WAIT) & ~clear_pending;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= apb_open & (read_access | write_done | table_done | clear_done);
      slverr_q <= write_refused;
      rdata_q <= read_access ? read_value : 32'd0;
      if (table_go & ~core_wait_sync)
        state <= TABLE_WAIT;
      else if (clear_go)
        state <= CLEAR_WAIT;
      else if (table_done | clear_done)
        state <= IDLE;
    end
  end

  // Instance table and INJECT
  always @(posedge pclk) begin
    if (!late_rst_n) begin
      enable_q <= 8'd0;
      base_q <= 64'd0;
      size_q <= SIZE_RESET;
      inject_q <= 1'b0;
      table_req_q <= 1'b0;
    end else begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (inst_go && index == entry[2:0]) begin
          enable_q[entry] <= new_enable;
          base_q[8 * entry +: 8] <= new_base;
          size_q[4 * entry +: 4] <= new_size;
        end
      end
      if (inject_go)
        inject_q <= apb_wdata[0];
      if (table_send)
        table_req_q <= ~table_req_q;
    end
  end

  // Clear command
  always @(posedge pclk) begin
    if (!late_rst_n) begin
      clear_inst_q <= 3'd0;
      clear_req_q <= 1'b0;
    end else if (clear_go) begin
      clear_inst_q <= apb_wdata[2:0];
      clear_req_q <= ~clear_req_q;
    end
  end

  // Receive core status
  assign status_arrives = (status_req_sync != status_ack_q);

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_ack_q <= status_req_sync;
      status_valid <= 1'b0;
      snap_busy <= 1'b0;
      snap_clear_ack <= 1'b0;
      snap_aborted <= 1'b0;
      snap_inst <= 3'd0;
      snap_range_lost <= 8'd0;
    end else if (status_arrives) begin
      status_ack_q <= status_req_sync;
      status_valid <= 1'b1;
      snap_busy <= status_data[0];
      snap_clear_ack <= status_data[1];
      snap_aborted <= status_data[2];
      snap_inst <= status_data[5:3];
      snap_range_lost <= status_data[13:6];
    end
  end

  // Sticky errors
  assign error_clear = error_write ? apb_wdata[2:0] : 3'd0;

  always @(posedge pclk) begin
    if (!apb_rst_n)
      error_q <= 3'd0;
    else if (status_arrives)
      error_q <= (error_q & ~error_clear) | status_data[16:14];
    else
      error_q <= error_q & ~error_clear;
  end

  // Open the slave one cycle after the first status, once busy has followed it
  always @(posedge pclk) begin
    if (!apb_rst_n)
      status_ready <= 1'b0;
    else
      status_ready <= status_valid;
  end

  // Busy and result follow the core's status word alone, which carries each clear's busy,
  // outcome and instance together, unless a command is newer than that word
  assign command_newer = (clear_req_q != snap_clear_ack);
  assign busy_view = status_valid & (snap_busy | command_newer);
  assign busy_fall = busy_q & ~busy_view;
  assign status_inst = command_newer ? clear_inst_q : snap_inst;

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy_q <= 1'b0;
      result_q <= 2'd0;
    end else begin
      busy_q <= busy_view;
      if (busy_view & ~busy_q)
        result_q <= 2'd0;
      else if (busy_fall)
        result_q <= snap_aborted ? 2'd2 : 2'd1;
    end
  end

  // Instances cleared since they were last enabled
  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      cleared_q <= 8'hFF;
    end else begin
      if (core_wait_sync)
        cleared_q <= ~enable_q;
      if (busy_fall & ~snap_aborted)
        cleared_q[snap_inst] <= 1'b1;
      if (inst_go & new_enable & ~enable_q[index])
        cleared_q[index] <= 1'b0;
    end
  end

  // Read data
  always @(*) begin
    read_value = 32'd0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_status)
      read_value = {15'd0, table_pending | core_wait_sync, range_lost, 1'b0, status_inst, 1'b0, result_q, busy_q};
    if (hit_error)
      read_value = {29'd0, error_q};
    if (hit_inject)
      read_value = {31'd0, inject_q};
    if (hit_inst)
      read_value = {12'd0, size_q[4 * index +: 4], base_q[8 * index +: 8], 7'd0, enable_q[index]};
  end

  // Write data bits outside every field
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] unused_wdata = {apb_wdata[31:20], apb_wdata[7:3]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign apb_rdata = rdata_q;
  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign table_enable = enable_q;
  assign table_base = base_q;
  assign table_size = size_q;
  assign table_inject = inject_q;
  assign table_req = table_req_q;
  assign clear_inst = clear_inst_q;
  assign clear_req = clear_req_q;
  assign status_ack = status_ack_q;

endmodule
