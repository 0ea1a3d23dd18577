// Victim choice

module cmc_bank_victim (
  input  [3:0] valid,
  input  [3:0] dirty,
  input  [3:0] pinned,
  input  [3:0] reserved,
  input  [3:0] own,
  input  [3:0] parity_good,
  input  [2:0] plru,
  input        data_busy,
  output       found,
  output [1:0] way,
  output       way_dirty
);

  // Collect the ways that may be replaced
  wire [3:0] free_ways = ~valid & ~reserved & ~pinned;
  wire [3:0] own_ways = valid & own & parity_good & ~pinned & ~(dirty & {4{data_busy}});
  wire       any_free = |free_ways;
  wire       any_own = |own_ways;

  // Take the lowest invalid way
  wire [1:0] free_way = free_ways[0] ? 2'd0 : free_ways[1] ? 2'd1 : free_ways[2] ? 2'd2 : 2'd3;

  // Follow the tree bits, turning away from a half with no candidate
  wire left_ok = own_ways[0] | own_ways[1];
  wire right_ok = own_ways[2] | own_ways[3];
  wire take_right = (plru[0] & right_ok) | ~left_ok;
  wire left_pick = (plru[1] & own_ways[1]) | ~own_ways[0];
  wire right_pick = (plru[2] & own_ways[3]) | ~own_ways[2];
  wire [1:0] own_way = take_right ? {1'b1, right_pick} : {1'b0, left_pick};

  assign found = any_free | any_own;
  assign way = any_free ? free_way : own_way;
  assign way_dirty = !any_free && dirty[own_way];

endmodule
