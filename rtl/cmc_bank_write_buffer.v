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
  output         write_merge,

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
  output [1:0]   pending,
  output         aged
);

  // Entries and the width of free_count, which must hold ENTRIES
  localparam ENTRIES = 6;
  localparam COUNT_WIDTH = 3;

  wire [ENTRIES-1:0]     valid_vec;
  wire [ENTRIES-1:0]     macro_vec;
  wire [ENTRIES-1:0]     old_vec;
  wire [ENTRIES-1:0]     half_vec;
  wire [ENTRIES-1:0]     hit0_vec;
  wire [ENTRIES-1:0]     hit1_vec;
  wire [8*ENTRIES-1:0]   addr_flat;
  wire [128*ENTRIES-1:0] data_flat;

  // Pick the entry a write lands in: its own word, else the lowest free one
  wire [ENTRIES-1:0] same_vec = write_macro ? hit1_vec : hit0_vec;
  wire               same_any = |same_vec;
  wire [ENTRIES-1:0] free_vec = ~valid_vec;
  wire [ENTRIES-1:0] free_first = free_vec & (~free_vec + 1'b1);
  wire [ENTRIES-1:0] write_vec = {ENTRIES{write}} & (same_any ? same_vec : free_first);

  // Drain per macro, entries past their age first, then those past half of it.
  // The second tier keeps the lowest entries, which take most new writes, from
  // starving the others until they force a drain.
  wire [ENTRIES-1:0] cand0_all = valid_vec & ~macro_vec;
  wire [ENTRIES-1:0] cand1_all = valid_vec & macro_vec;
  wire [ENTRIES-1:0] cand0_old = cand0_all & old_vec;
  wire [ENTRIES-1:0] cand1_old = cand1_all & old_vec;
  wire [ENTRIES-1:0] cand0_half = cand0_all & half_vec;
  wire [ENTRIES-1:0] cand1_half = cand1_all & half_vec;
  wire [ENTRIES-1:0] cand0 = (|cand0_old) ? cand0_old : (|cand0_half) ? cand0_half : cand0_all;
  wire [ENTRIES-1:0] cand1 = (|cand1_old) ? cand1_old : (|cand1_half) ? cand1_half : cand1_all;
  wire [ENTRIES-1:0] pick0 = cand0 & (~cand0 + 1'b1);
  wire [ENTRIES-1:0] pick1 = cand1 & (~cand1 + 1'b1);
  wire [ENTRIES-1:0] drain_vec = ({ENTRIES{!macro_busy[0]}} & pick0) | ({ENTRIES{!macro_busy[1]}} & pick1);

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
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
      assign half_vec[e] = age[3];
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
  reg [COUNT_WIDTH-1:0] free_count_r;
  integer i;

  always @* begin
    forward_data0_r = 128'd0;
    forward_data1_r = 128'd0;
    drain_data0_r = 128'd0;
    drain_data1_r = 128'd0;
    drain_addr0_r = 8'd0;
    drain_addr1_r = 8'd0;
    free_count_r = {COUNT_WIDTH{1'b0}};
    for (i = 0; i < ENTRIES; i = i + 1) begin
      forward_data0_r = forward_data0_r | ({128{hit0_vec[i]}} & data_flat[128*i +: 128]);
      forward_data1_r = forward_data1_r | ({128{hit1_vec[i]}} & data_flat[128*i +: 128]);
      drain_data0_r = drain_data0_r | ({128{pick0[i]}} & data_flat[128*i +: 128]);
      drain_data1_r = drain_data1_r | ({128{pick1[i]}} & data_flat[128*i +: 128]);
      drain_addr0_r = drain_addr0_r | ({8{pick0[i]}} & addr_flat[8*i +: 8]);
      drain_addr1_r = drain_addr1_r | ({8{pick1[i]}} & addr_flat[8*i +: 8]);
      if (!valid_vec[i])
        free_count_r = free_count_r + 1'b1;
    end
  end

  assign write_merge = same_any;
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
  assign pending[0] = |cand0_all;
  assign pending[1] = |cand1_all;
  assign aged = |(valid_vec & old_vec);

endmodule
