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

  // Depth, equal to the credits of the top's bank arbiter
  localparam DEPTH = 7;

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [2:0]       count;

  // Place a new request behind the ones that stay
  wire [2:0] slot = count - {2'b00, pop};

  integer i;

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (push && slot == i[2:0])
        entry[i] <= push_data;
      else if (pop && i < DEPTH - 1)
        entry[i] <= entry[i + 1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= slot + {2'b00, push};
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[0];

endmodule
