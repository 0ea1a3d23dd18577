// Backing store response stage

module cmc_top_store_response (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          open,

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

  wire       accept;
  wire       advance;
  wire       input_valid_next;
  wire       output_valid_next;
  wire [1:0] credits_next;
  wire       input_clk;
  wire       output_clk;

  // Two entries in series, the port register and then the output register
  assign accept = bs_valid & ready_q;

  // A presented beat is always taken, so it leaves at the end of the cycle
  assign advance = input_valid & (~output_valid | present);
  assign input_valid_next = accept | (input_valid & ~advance);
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

  // Gate the clocks of both entries
  cmc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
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
