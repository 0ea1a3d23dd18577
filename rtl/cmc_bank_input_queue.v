// Request input queue

module cmc_bank_input_queue #(
  parameter WIDTH = 47
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [WIDTH-1:0] entry3;
  reg [2:0]       count;

  // Place a new request behind the ones that stay
  wire [2:0] slot = count - {2'b00, pop};

  always @(posedge clk) begin
    if (pop) begin
      entry0 <= entry1;
      entry1 <= entry2;
      entry2 <= entry3;
    end
    if (push && slot == 3'd0)
      entry0 <= push_data;
    if (push && slot == 3'd1)
      entry1 <= push_data;
    if (push && slot == 3'd2)
      entry2 <= push_data;
    if (push && slot == 3'd3)
      entry3 <= push_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= slot + {2'b00, push};
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry0;

endmodule
