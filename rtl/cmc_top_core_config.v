// Core copy of the configuration

module cmc_top_core_config (
  input          clk,
  input          rst_n,

  // from the APB registers, held while their toggle is open
  input          apb_rst_n,
  input          apb_pin_n,
  input  [7:0]   table_enable,
  input  [63:0]  table_base,
  input  [31:0]  table_size,
  input          table_inject,
  input          table_req,
  output         table_ack,
  input  [2:0]   clear_inst,
  input          clear_req,
  output         clear_ack,

  // status to the APB registers, held until acknowledged
  output         status_req,
  output [16:0]  status_data,
  input          status_ack,
  output         core_wait,
  output         both_resets,

  // partition configuration, one copy of the instance table for each bank
  output [31:0]  cfg_enable,
  output [255:0] cfg_base,
  output [127:0] cfg_size,
  output [3:0]   cfg_inject_parity,
  input  [3:0]   cfg_parity_error,
  output         cfg_clear_start,
  output [2:0]   cfg_clear_inst,
  output [7:0]   cfg_clear_base,
  output [3:0]   cfg_clear_size,
  input          cfg_clear_busy,
  input          cfg_clear_done,
  input          cfg_fill_error,
  input          cfg_write_error
);

  localparam [31:0] SIZE_RESET = {8{4'd8}};

  wire apb_up_sync;
  wire apb_pin_sync;
  wire table_req_sync;
  wire clear_req_sync;
  wire status_ack_sync;

  reg         table_ack_q;
  reg         clear_ack_q;
  reg         clear_aborted_q;
  reg         core_wait_q;
  reg         apb_down_last;
  reg [7:0]   range_lost;
  reg         full_walk_q;
  reg         busy_q;
  reg         clear_start_q;
  reg [2:0]   clear_inst_q;
  reg [7:0]   clear_base_q;
  reg [3:0]   clear_size_q;
  reg         status_req_q;
  reg [13:0]  status_sent;
  reg [2:0]   errors_sent;
  reg [2:0]   errors_pending;
  reg         status_resend;

  wire        apb_down;
  wire        status_reset;
  wire        receive_hold;
  wire        table_take;
  wire        clear_take;
  wire        clear_drop;
  wire        clear_lost;
  wire        apb_reset_begins;
  wire [2:0]  errors_now;
  wire [13:0] status_now;
  wire        status_take;

  // Synchronize the APB side
  cmc_sync u_apb_up_sync (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_up_sync)
  );

  // Take the preset_n pin into this domain as well, so that an APB reset is seen here within
  // three edges, inside the shortest core reset. The APB side's own reset takes about three pclk
  // periods to cross. The APB side counts as down from the earlier of the two and as up only once
  // its own reset has ended.
  cmc_sync u_apb_pin_sync (
    .clk (clk),
    .d   (apb_pin_n),
    .q   (apb_pin_sync)
  );

  cmc_sync u_table_req_sync (
    .clk (clk),
    .d   (table_req),
    .q   (table_req_sync)
  );

  cmc_sync u_clear_req_sync (
    .clk (clk),
    .d   (clear_req),
    .q   (clear_req_sync)
  );

  cmc_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign apb_down = ~apb_up_sync | ~apb_pin_sync;
  assign status_reset = core_wait_q & apb_down;
  assign both_resets = ~rst_n & apb_down;

  // Receivers follow the request toggle and act only outside either reset. A clear that arrives
  // while the core is in reset or waits for its table is dropped and reported as aborted, because
  // the reset has already dropped the instance's dirty lines.
  assign receive_hold = !rst_n || apb_down;
  assign table_take = ~receive_hold & (table_req_sync != table_ack_q);
  assign clear_take = ~receive_hold & ~core_wait_q & (clear_req_sync != clear_ack_q);
  assign clear_drop = ~apb_down & (!rst_n || core_wait_q) & (clear_req_sync != clear_ack_q);

  always @(posedge clk) begin
    table_ack_q <= table_req_sync;
    clear_ack_q <= clear_req_sync;
    apb_down_last <= apb_down;
  end

  // Instance table, one copy beside each bank's pins, forced to its reset value while the APB
  // side is in reset. The copies are kept apart on purpose: one set of registers drove all four
  // banks' inputs across the die, with up to 875 ps of slew.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_table
      reg [7:0]  enable_q;
      reg [63:0] base_q;
      reg [31:0] size_q;
      reg        inject_q;

      (* keep *)
      always @(posedge clk) begin
        if (receive_hold) begin
          enable_q <= 8'd0;
          base_q <= 64'd0;
          size_q <= SIZE_RESET;
          inject_q <= 1'b0;
        end else if (table_take) begin
          enable_q <= table_enable;
          base_q <= table_base;
          size_q <= table_size;
          inject_q <= table_inject;
        end
      end

      assign cfg_enable[8*bank +: 8] = enable_q;
      assign cfg_base[64*bank +: 64] = base_q;
      assign cfg_size[32*bank +: 32] = size_q;
      assign cfg_inject_parity[bank] = inject_q;
    end
  endgenerate

  // Hold the request ports until the table arrives after a core reset
  always @(posedge clk) begin
    if (!rst_n)
      core_wait_q <= 1'b1;
    else if (table_take)
      core_wait_q <= 1'b0;
  end

  // Start a clear, over the whole set range if the instance lost its range
  assign clear_lost = range_lost[clear_inst];

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_start_q <= 1'b0;
      clear_base_q <= 8'd0;
      clear_size_q <= 4'd0;
      busy_q <= 1'b0;
    end else begin
      clear_start_q <= clear_take;
      if (clear_take) begin
        clear_base_q <= clear_lost ? 8'd0 : cfg_base[8 * clear_inst +: 8];
        clear_size_q <= clear_lost ? 4'd8 : cfg_size[4 * clear_inst +: 4];
        busy_q <= 1'b1;
      end else if (cfg_clear_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Keep the last instance and its outcome through a core reset so that an abort names it
  always @(posedge clk) begin
    if (status_reset)
      clear_inst_q <= 3'd0;
    else if (clear_take | clear_drop)
      clear_inst_q <= clear_inst;
  end

  always @(posedge clk) begin
    if (status_reset)
      clear_aborted_q <= 1'b0;
    else if (clear_take)
      clear_aborted_q <= 1'b0;
    else if (clear_drop | (!rst_n & busy_q))
      clear_aborted_q <= 1'b1;
  end

  // Mark every range lost when the APB side is reset while the core may hold
  // lines, which it can only after its table has arrived
  assign apb_reset_begins = apb_down & ~apb_down_last & ~core_wait_q;

  // Only a walk of all 256 sets that no APB reset interrupted restores a lost range
  always @(posedge clk) begin
    if (!rst_n)
      full_walk_q <= 1'b0;
    else if (apb_reset_begins)
      full_walk_q <= 1'b0;
    else if (clear_take)
      full_walk_q <= clear_lost | (cfg_size[4 * clear_inst +: 4] == 4'd8);
  end

  always @(posedge clk) begin
    if (!rst_n)
      range_lost <= 8'd0;
    else if (apb_reset_begins)
      range_lost <= 8'hFF;
    else if (cfg_clear_done & full_walk_q)
      range_lost[clear_inst_q] <= 1'b0;
  end

  // Collect error pulses until a status transfer carries them
  assign errors_now = {cfg_write_error, cfg_fill_error, |cfg_parity_error};
  assign status_now = {range_lost, clear_inst_q, clear_aborted_q, clear_ack_q, busy_q | cfg_clear_busy};
  assign status_take = (status_req_q == status_ack_sync) & ((status_now != status_sent) | (errors_pending != 3'd0) | status_resend);

  always @(posedge clk) begin
    if (!rst_n)
      errors_pending <= 3'd0;
    else if (status_take)
      errors_pending <= errors_now;
    else
      errors_pending <= errors_pending | errors_now;
  end

  // Send status again once the APB side leaves reset
  always @(posedge clk) begin
    if (receive_hold)
      status_resend <= 1'b1;
    else if (status_take)
      status_resend <= 1'b0;
  end

  // Status sender. A core reset alone leaves the toggle and the data as they
  // are, because the APB side may be sampling them. Both are reset only while
  // the APB side is in reset too and the core has had no table since its own
  // reset, which also covers a core reset that ends before the APB reset level
  // has crossed.
  always @(posedge clk) begin
    if (status_reset) begin
      status_req_q <= 1'b0;
      status_sent <= 14'd0;
      errors_sent <= 3'd0;
    end else if (status_take) begin
      status_req_q <= ~status_req_q;
      status_sent <= status_now;
      errors_sent <= errors_pending;
    end
  end

  assign table_ack = table_ack_q;
  assign clear_ack = clear_ack_q;
  assign core_wait = core_wait_q;
  assign status_req = status_req_q;
  assign status_data = {errors_sent, status_sent};
  assign cfg_clear_start = clear_start_q;
  assign cfg_clear_inst = clear_inst_q;
  assign cfg_clear_base = clear_base_q;
  assign cfg_clear_size = clear_size_q;

endmodule
