// Backing store response stage

module cmc_top_store_response (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          open,

  // fences sent to the backing store, and both resets asserted together
  input          fence_sent,
  input          fences_clear,

  // backing store port
  input          bs_valid,
  output         bs_ready,
  input  [5:0]   bs_tag,
  input  [575:0] bs_data,

  // to the writeback partition
  output         out_valid,
  output [5:0]   out_tag,
  output [575:0] out_data,
  input          out_credit
);

  reg         ready_q;
  reg         input_valid;
  reg         output_valid;
  reg         present;
  reg [1:0]   credits;
  reg [5:0]   input_tag;
  reg [5:0]   output_tag;
  reg [575:0] input_data;
  reg [575:0] output_data;
  reg [5:0]   fences_out;
  reg [5:0]   fences_stale;
  reg         fence_sent_q;
  reg         fence_back_q;
  reg         dropped_q;
  reg         clear_q;

  wire       accept;
  wire       advance;
  wire       input_valid_next;
  wire       output_valid_next;
  wire [1:0] credits_next;
  wire       input_clk;
  wire       output_clk;
  wire [5:0] stale_left;
  wire       dropping;
  wire       take;
  wire       fence_owed;

  // Two entries in series, the port register and then the output register
  assign accept = bs_valid & ready_q;

  // Drop every response up to the last fence sent before a core reset. The writeback partition
  // takes the first fence response as its own, and after a chain of resets a stale fence could
  // otherwise let the reads issued behind it pass as new data. A returned fence is counted a cycle
  // after it passes the response port, to keep the port's input delay off the counters, so a
  // stale fence that was dropped in the last cycle is taken off here. A sent fence is counted a
  // cycle after it leaves, for the same reason.
  assign stale_left = fences_stale - {5'd0, fence_back_q & dropped_q};
  assign dropping = (stale_left != 6'd0);
  assign take = accept & ~dropping;

  // A presented beat is always taken, so it leaves at the end of the cycle
  assign advance = input_valid & (~output_valid | present);
  assign input_valid_next = take | (input_valid & ~advance);
  assign output_valid_next = advance | (output_valid & ~present);

  // Present a beat only against a writeback intake slot
  assign credits_next = credits - {1'b0, present} + {1'b0, out_credit};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      input_valid <= 1'b0;
      output_valid <= 1'b0;
      present <= 1'b0;
      credits <= 2'd2;
    end else begin
      ready_q <= open & ~(input_valid_next & output_valid_next);
      input_valid <= input_valid_next;
      output_valid <= output_valid_next;
      present <= output_valid_next & (credits_next != 2'd0);
      credits <= credits_next;
    end
  end

  // Count the fences the backing store still owes. Only both resets asserted together clear the
  // count, since a core reset alone leaves the backing store's queue as it is. A fence response
  // that finds the count at zero was sent before such a clear and leaves the count at zero.
  // Take the clear through a register of its own. It comes from the configuration logic, and on
  // the early-view trial it pulled the counters out of the strip into the channel between banks 1
  // and 2, 120 um from the ports whose handshakes they count.
  always @(posedge clk) begin
    clear_q <= fences_clear;
  end

  assign fence_owed = (fences_out != 6'd0);

  always @(posedge clk) begin
    if (clear_q) begin
      fences_out <= 6'd0;
      fences_stale <= 6'd0;
      fence_back_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      fence_back_q <= accept & (bs_tag == 6'd63);
      dropped_q <= dropping;
      fences_out <= fences_out + {5'd0, fence_sent_q} - {5'd0, fence_back_q & fence_owed};
      fences_stale <= rst_n ? stale_left : fences_out;
    end
  end

  // Register the sent fence
  always @(posedge clk) begin
    fence_sent_q <= fence_sent;
  end

  // Gate the clocks of both entries
  cmc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  cmc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge input_clk) begin
    input_tag <= bs_tag;
    input_data <= bs_data;
  end

  always @(posedge output_clk) begin
    output_tag <= input_tag;
    output_data <= input_data;
  end

  assign bs_ready = ready_q;
  assign out_valid = present;
  assign out_tag = output_tag;
  assign out_data = output_data;

endmodule
