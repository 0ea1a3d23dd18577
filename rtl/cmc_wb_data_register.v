// Clock-gated data register

module cmc_wb_data_register #(
  parameter WIDTH = 64
) (
  input              clk,
  input              scan_en,
  input              enable,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  wire gated_clk;
  reg  [WIDTH-1:0] value;

  cmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    value <= d;
  end

  assign q = value;

endmodule
