// Write buffer

module cmc_bank_write_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,

  // forward in cycle 5
  input  [5:0]   forward_set,
  input  [1:0]   forward_way,
  output         forward_hit0,
  output         forward_hit1,
  output [127:0] forward_data0,
  output [127:0] forward_data1,

  // merged word in cycle 5
  input          write,
  input          write_macro,
  input  [127:0] write_data,

  // invalidated ways in cycle 5
  input          drop,
  input  [3:0]   drop_ways,

  // drain in cycle 4
  input  [1:0]   macro_busy,
  output [1:0]   drain,
  output [7:0]   drain_addr0,
  output [7:0]   drain_addr1,
  output [127:0] drain_data0,
  output [127:0] drain_data1,

  // occupancy
  output [2:0]   free_count,
  output         aged
);

  wire [3:0]   valid_vec;
  wire [3:0]   macro_vec;
  wire [3:0]   old_vec;
  wire [3:0]   hit0_vec;
  wire [3:0]   hit1_vec;
  wire [31:0]  addr_flat;
  wire [511:0] data_flat;

  // Pick the entry a write lands in: its own word, else the lowest free one
  wire [3:0] same_vec = write_macro ? hit1_vec : hit0_vec;
  wire       same_any = |same_vec;
  wire [3:0] free_vec = ~valid_vec;
  wire [3:0] free_first = free_vec & ~{free_vec[2:0], 1'b0} & ~{free_vec[1:0], 2'b00} & ~{free_vec[0], 3'b000};
  wire [3:0] write_vec = {4{write}} & (same_any ? same_vec : free_first);

  // Drain per macro, entries past their age first
  wire [3:0] cand0_all = valid_vec & ~macro_vec;
  wire [3:0] cand1_all = valid_vec & macro_vec;
  wire [3:0] cand0 = (|(cand0_all & old_vec)) ? (cand0_all & old_vec) : cand0_all;
  wire [3:0] cand1 = (|(cand1_all & old_vec)) ? (cand1_all & old_vec) : cand1_all;
  wire [3:0] pick0 = cand0 & ~{cand0[2:0], 1'b0} & ~{cand0[1:0], 2'b00} & ~{cand0[0], 3'b000};
  wire [3:0] pick1 = cand1 & ~{cand1[2:0], 1'b0} & ~{cand1[1:0], 2'b00} & ~{cand1[0], 3'b000};
  wire [3:0] drain_vec = ({4{!macro_busy[0]}} & pick0) | ({4{!macro_busy[1]}} & pick1);

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg         valid;
      reg         macro;
      reg [5:0]   set;
      reg [1:0]   way;
      reg [4:0]   age;
      reg [127:0] data;

      wire written = write_vec[e];
      wire drained = drain_vec[e];
      wire dropped = drop && set == forward_set && drop_ways[way];
      wire gated_clk;

      cmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (written),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= write_data;
      end

      // A write into a word that drains in the same cycle keeps the entry
      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= (valid && !drained && !dropped) || written;
        end
      end

      always @(posedge clk) begin
        if (written && !(valid && !drained)) begin
          macro <= write_macro;
          set <= forward_set;
          way <= forward_way;
          age <= 5'd0;
        end else if (age != 5'd31) begin
          age <= age + 5'd1;
        end
      end

      assign valid_vec[e] = valid;
      assign macro_vec[e] = macro;
      assign old_vec[e] = age[4];
      assign hit0_vec[e] = valid && !macro && set == forward_set && way == forward_way;
      assign hit1_vec[e] = valid && macro && set == forward_set && way == forward_way;
      assign addr_flat[8*e+7:8*e] = {set, way};
      assign data_flat[128*e+127:128*e] = data;
    end
  endgenerate

  // Merge the one-hot selections
  reg [127:0] forward_data0_r;
  reg [127:0] forward_data1_r;
  reg [127:0] drain_data0_r;
  reg [127:0] drain_data1_r;
  reg [7:0]   drain_addr0_r;
  reg [7:0]   drain_addr1_r;
  reg [2:0]   free_count_r;
  integer i;

  always @* begin
    forward_data0_r = 128'd0;
    forward_data1_r = 128'd0;
    drain_data0_r = 128'd0;
    drain_data1_r = 128'd0;
    drain_addr0_r = 8'd0;
    drain_addr1_r = 8'd0;
    free_count_r = 3'd0;
    for (i = 0; i < 4; i = i + 1) begin
      forward_data0_r = forward_data0_r | ({128{hit0_vec[i]}} & data_flat[128*i +: 128]);
      forward_data1_r = forward_data1_r | ({128{hit1_vec[i]}} & data_flat[128*i +: 128]);
      drain_data0_r = drain_data0_r | ({128{pick0[i]}} & data_flat[128*i +: 128]);
      drain_data1_r = drain_data1_r | ({128{pick1[i]}} & data_flat[128*i +: 128]);
      drain_addr0_r = drain_addr0_r | ({8{pick0[i]}} & addr_flat[8*i +: 8]);
      drain_addr1_r = drain_addr1_r | ({8{pick1[i]}} & addr_flat[8*i +: 8]);
      if (!valid_vec[i])
        free_count_r = free_count_r + 3'd1;
    end
  end

  assign forward_hit0 = |hit0_vec;
  assign forward_hit1 = |hit1_vec;
  assign forward_data0 = forward_data0_r;
  assign forward_data1 = forward_data1_r;
  assign drain[0] = !macro_busy[0] && (|pick0);
  assign drain[1] = !macro_busy[1] && (|pick1);
  assign drain_addr0 = drain_addr0_r;
  assign drain_addr1 = drain_addr1_r;
  assign drain_data0 = drain_data0_r;
  assign drain_data1 = drain_data1_r;
  assign free_count = free_count_r;
  assign aged = |(valid_vec & old_vec);

endmodule
