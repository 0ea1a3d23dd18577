// Backing store request stage

module cmc_top_store_request (
  input          clk,
  input          rst_n,
  input          pin_rst_n,
  input          scan_en,

  // from the writeback partition
  input          in_valid,
  input          in_write,
  input  [22:0]  in_addr,
  input  [5:0]   in_tag,
  input  [575:0] in_data,
  output         in_credit,

  // backing store port
  output         bs_valid,
  input          bs_ready,
  output         bs_write,
  output [22:0]  bs_addr,
  output [5:0]   bs_tag,
  output [575:0] bs_data
);

  reg         input_valid;
  reg         port_valid;
  reg         credit_q;
  reg         input_write;
  reg [22:0]  input_addr;
  reg [5:0]   input_tag;
  reg         port_write;
  reg [22:0]  port_addr;
  reg [5:0]   port_tag;
  reg [575:0] input_data;
  reg [575:0] port_data;

  wire pop;
  wire advance;
  wire port_load;
  wire input_clk;
  wire port_clk;

  // Two entries in series, the input register and then the port register. The
  // writeback sends only with a credit, so the input register is always free
  // or advancing when a beat arrives.
  // The port's valid also takes the rst_n pin, so that a waiting request is
  // withdrawn at the first edge after the pin falls rather than three edges
  // later with the synchronized reset.
  assign pop = port_valid & bs_ready;
  assign advance = input_valid & (~port_valid | pop);

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      port_valid <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      input_valid <= in_valid | (input_valid & ~advance);
      port_valid <= (advance | (port_valid & ~pop)) & pin_rst_n;
      credit_q <= pop;
    end
  end

  // Gate the clocks of both entries. The port register is also clocked in
  // reset to clear its control fields, so that no output is unknown.
  assign port_load = advance | ~rst_n;

  cmc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  cmc_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge input_clk) begin
    input_write <= in_write;
    input_addr <= in_addr;
    input_tag <= in_tag;
    input_data <= in_data;
  end

  always @(posedge port_clk) begin
    port_write <= input_write & rst_n;
    port_addr <= input_addr & {23{rst_n}};
    port_tag <= input_tag & {6{rst_n}};
    port_data <= input_data;
  end

  assign in_credit = credit_q;
  assign bs_valid = port_valid;
  assign bs_write = port_write;
  assign bs_addr = port_addr;
  assign bs_tag = port_tag;
  assign bs_data = port_data;

endmodule
