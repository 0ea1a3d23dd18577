// Flush and replay queue

module cmc_bank_op_queue #(
  parameter WIDTH = 33
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output reg         credit
);

  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [1:0]       count;

  wire [1:0] slot = count - {1'b0, pop};

  always @(posedge clk) begin
    if (pop)
      entry0 <= entry1;
    if (push && slot == 2'd0)
      entry0 <= push_data;
    if (push && slot == 2'd1)
      entry1 <= push_data;
  end

  // Return one credit for every slot that frees
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      credit <= 1'b0;
    end else begin
      count <= slot + {1'b0, push};
      credit <= pop;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry0;

endmodule
