// Bank set index

module cmc_bank_set_index (
  input  [7:2] base,
  input  [3:0] size,
  input  [5:0] line_low,
  output [5:0] set
);

  // Build the range mask over global set bits 7 to 2
  wire [5:0] mask;

  assign mask[0] = size > 4'd2;
  assign mask[1] = size > 4'd3;
  assign mask[2] = size > 4'd4;
  assign mask[3] = size > 4'd5;
  assign mask[4] = size > 4'd6;
  assign mask[5] = size > 4'd7;

  // Take the base above the mask and the line below it
  assign set = (base[7:2] & ~mask) | (line_low & mask);

endmodule
