// Read-modify-write slot

module cmc_wb_slot (
  input          clk,
  input          rst_n,
  input          scan_en,

  // allocation at dispatch
  input          allocate,
  input  [22:0]  allocate_pair,
  input          allocate_half,
  input          allocate_sector_write,
  input  [5:0]   allocate_sector,

  // new data, one cycle after allocation
  input          load_line,
  input  [255:0] line_data,

  // merged word from the response pipeline
  input          load_merged,
  input  [575:0] merged,

  // write sent to the backing store
  input          write_issued,

  output         busy,
  output         write_pending,
  output [22:0]  pair,
  output         half,
  output         sector_write,
  output [5:0]   sector,
  output [575:0] word
);

  reg        busy_q;
  reg        write_pending_q;
  reg [22:0] pair_q;
  reg        half_q;
  reg        sector_write_q;
  reg [5:0]  sector_q;

  wire [575:0] next_word;

  // Track the slot from allocation to its write
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      write_pending_q <= 1'b0;
    end else begin
      if (allocate)
        busy_q <= 1'b1;
      else if (write_issued)
        busy_q <= 1'b0;
      if (load_merged)
        write_pending_q <= 1'b1;
      else if (write_issued)
        write_pending_q <= 1'b0;
    end
  end

  // Hold the operation fields
  always @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= 23'd0;
      half_q <= 1'b0;
      sector_write_q <= 1'b0;
      sector_q <= 6'd0;
    end else if (allocate) begin
      pair_q <= allocate_pair;
      half_q <= allocate_half;
      sector_write_q <= allocate_sector_write;
      sector_q <= allocate_sector;
    end
  end

  // Park the new line in the data bits of codewords 0 to 3 until the merge
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_line
      assign next_word[72*q +: 64] = load_merged ? merged[72*q +: 64] : line_data[64*q +: 64];
      assign next_word[72*q + 64 +: 8] = merged[72*q + 64 +: 8];
    end
  endgenerate

  assign next_word[575:288] = merged[575:288];

  cmc_wb_data_register #(
    .WIDTH (576)
  ) u_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_line | load_merged),
    .d       (next_word),
    .q       (word)
  );

  assign busy = busy_q;
  assign write_pending = write_pending_q;
  assign pair = pair_q;
  assign half = half_q;
  assign sector_write = sector_write_q;
  assign sector = sector_q;

endmodule
