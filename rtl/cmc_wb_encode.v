// SEC-DED (72,64) check bit encoder

module cmc_wb_encode (
  input  [63:0] data,
  output [7:0]  check
);

  // Return the data bits covered by one check bit
  // Check bit 7 is folded onto the data: a data bit reaches it once directly
  // and once through each of c[6:0] that covers it, so only positions of even
  // weight remain.
  function [63:0] check_mask;
    input integer check_index;
    integer position;
    integer index;
    integer weight;
    integer bit_number;
    begin
      check_mask = 64'd0;
      index = 0;
      for (position = 3; position < 72; position = position + 1) begin
        if ((position & (position - 1)) != 0) begin
          weight = 0;
          for (bit_number = 0; bit_number < 7; bit_number = bit_number + 1) begin
            weight = weight + ((position >> bit_number) & 1);
          end
          if (check_index == 7)
            check_mask[index] = ((weight & 1) == 0);
          else
            check_mask[index] = (((position >> check_index) & 1) == 1);
          index = index + 1;
        end
      end
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_check
      localparam [63:0] MASK = check_mask(i);
      assign check[i] = ^(data & MASK);
    end
  endgenerate

endmodule
