// Backing response intake and SEC-DED correction

module cmc_wb_correct (
  input          clk,
  input          rst_n,
  input          scan_en,

  // backing store response
  input          rsp_valid,
  input  [5:0]   rsp_tag,
  input  [575:0] rsp_data,
  output         rsp_credit,

  // response register, for the tag lookup
  output         response_valid,
  output [5:0]   response_tag,
  input          accept,
  input  [5:0]   accept_descriptor,

  // corrected word
  output         corrected_valid,
  output [5:0]   corrected_descriptor,
  output [575:0] corrected_word,
  output [7:0]   corrected_uncorrectable
);

  reg        response_valid_q;
  reg [5:0]  response_tag_q;
  reg        credit_q;
  reg        corrected_valid_q;
  reg [5:0]  corrected_descriptor_q;
  reg [7:0]  corrected_uncorrectable_q;

  wire [575:0] response_word;
  wire [575:0] fixed_word;
  wire [7:0]   fixed_uncorrectable;

  // Register the response and return its credit at once
  // The intake never stalls, because both consumers of a corrected word (the
  // fill bus, where a fill has priority, and its slot buffer) are always free.
  // Every beat leaves the register one cycle after it arrived, before a beat
  // sent on the returned credit can reach it.
  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
      response_tag_q <= 6'd0;
      credit_q <= 1'b0;
    end else begin
      response_valid_q <= rsp_valid;
      response_tag_q <= rsp_tag;
      credit_q <= rsp_valid;
    end
  end

  cmc_wb_data_register #(
    .WIDTH (576)
  ) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rsp_valid),
    .d       (rsp_data),
    .q       (response_word)
  );

  // Decode and correct each codeword
  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_codeword
      cmc_wb_decode u_decode (
        .codeword      (response_word[72*j +: 72]),
        .corrected     (fixed_word[72*j +: 72]),
        .uncorrectable (fixed_uncorrectable[j])
      );
    end
  endgenerate

  // Register the corrected word ahead of merge and encode
  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid_q <= 1'b0;
      corrected_descriptor_q <= 6'd0;
      corrected_uncorrectable_q <= 8'd0;
    end else begin
      corrected_valid_q <= accept;
      if (accept) begin
        corrected_descriptor_q <= accept_descriptor;
        corrected_uncorrectable_q <= fixed_uncorrectable;
      end
    end
  end

  cmc_wb_data_register #(
    .WIDTH (576)
  ) u_corrected (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (fixed_word),
    .q       (corrected_word)
  );

  assign rsp_credit = credit_q;
  assign response_valid = response_valid_q;
  assign response_tag = response_tag_q;
  assign corrected_valid = corrected_valid_q;
  assign corrected_descriptor = corrected_descriptor_q;
  assign corrected_uncorrectable = corrected_uncorrectable_q;

endmodule
