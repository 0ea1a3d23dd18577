// Tag compare of one way

module cmc_bank_way_compare (
  input         tag_parity,
  input  [2:0]  tag_owner,
  input  [21:0] tag_line,
  input  [2:0]  inst,
  input  [21:0] line,
  output        match,
  output        own,
  output        parity_good
);

  // Compare owner and tag
  assign own = tag_owner == inst;
  assign match = own && tag_line == line;

  // Check even parity over owner and tag
  assign parity_good = tag_parity == ^{tag_owner, tag_line};

endmodule
