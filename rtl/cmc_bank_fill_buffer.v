// Fill buffer

module cmc_bank_fill_buffer #(
  parameter ENTRIES = 4
) (
  input            clk,
  input            rst_n,
  input            scan_en,

  // line data from the fill bus
  input            fill_write,
  input  [2:0]     fill_entry,
  input            fill_err,
  input  [255:0]   fill_data,

  // start of a clear
  input            clear_begin,
  input  [2:0]     clear_inst,

  // lookup in cycle 3
  input  [2:0]         lookup_inst,
  input  [21:0]        lookup_line,
  input  [5:0]         lookup_set,
  output [ENTRIES-1:0] match_vec,
  output [3:0]         reserved_ways,

  // entry state in cycle 4
  output [ENTRIES-1:0] active_vec,
  output [7:0]         install_wide,
  output [2:0]         free_index,
  output [2:0]         free_count,

  // waiter room check in cycle 2
  input  [2:0]     head_inst,
  input  [21:0]    head_line,
  output           head_match,
  output [2:0]     head_count,

  // allocation and join at the end of cycle 4
  input            alloc,
  input  [2:0]     alloc_index,
  input  [2:0]     alloc_owner,
  input  [21:0]    alloc_line,
  input  [5:0]     alloc_set,
  input            alloc_install,
  input            alloc_cancel,
  input  [1:0]     alloc_way,
  input            add_waiter,
  input  [2:0]     add_index,
  input  [21:0]    waiter_in,

  // install passes
  output           ready_any,
  output [2:0]     ready_index,
  input  [2:0]     select_index,
  input  [1:0]     select_waiter,
  input            clear_ready,
  output [2:0]     select_count,
  output           select_install,
  output           select_err,
  output           select_cancel,
  output [2:0]     select_owner,
  output [21:0]    select_line,
  output [5:0]     select_set,
  output [1:0]     select_way,
  output [21:0]    select_waiter_data,
  output [255:0]   select_data,
  input            release_entry,
  input  [2:0]     release_index
);

  wire [ENTRIES-1:0]     ready_vec;
  wire [ENTRIES-1:0]     install_vec;
  wire [ENTRIES-1:0]     err_vec;
  wire [ENTRIES-1:0]     cancel_vec;
  wire [ENTRIES-1:0]     head_vec;
  wire [3*ENTRIES-1:0]   owner_flat;
  wire [22*ENTRIES-1:0]  line_flat;
  wire [6*ENTRIES-1:0]   set_flat;
  wire [2*ENTRIES-1:0]   way_flat;
  wire [3*ENTRIES-1:0]   count_flat;
  wire [88*ENTRIES-1:0]  waiter_flat;
  wire [256*ENTRIES-1:0] data_flat;
  wire [4*ENTRIES-1:0]   reserved_flat;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [2:0] INDEX = e;

      reg         active;
      reg         ready;
      reg         install;
      reg         err;
      reg         cancel;
      reg [2:0]   owner;
      reg [21:0]  line;
      reg [5:0]   set;
      reg [1:0]   way;
      reg [2:0]   count;
      reg [21:0]  waiter0;
      reg [21:0]  waiter1;
      reg [21:0]  waiter2;
      reg [21:0]  waiter3;
      reg [255:0] data;

      wire load = fill_write && fill_entry == INDEX;
      wire take = alloc && alloc_index == INDEX;
      wire add = add_waiter && add_index == INDEX;
      wire gated_clk;

      // Capture the line straight from the fill bus
      cmc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= fill_data;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          active <= 1'b0;
          ready <= 1'b0;
        end else begin
          if (take)
            active <= 1'b1;
          if (take)
            ready <= 1'b0;
          if (load && active)
            ready <= 1'b1;
          if (clear_ready && select_index == INDEX)
            ready <= 1'b0;
          if (release_entry && release_index == INDEX)
            active <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (take) begin
          install <= alloc_install;
          err <= 1'b0;
          cancel <= alloc_cancel;
          owner <= alloc_owner;
          line <= alloc_line;
          set <= alloc_set;
          way <= alloc_way;
          count <= 3'd1;
          waiter0 <= waiter_in;
        end
        if (load)
          err <= fill_err;
        if (clear_begin && active && owner == clear_inst)
          cancel <= 1'b1;
        if (add) begin
          count <= count + 3'd1;
          if (count == 3'd1)
            waiter1 <= waiter_in;
          if (count == 3'd2)
            waiter2 <= waiter_in;
          if (count == 3'd3)
            waiter3 <= waiter_in;
        end
      end

      // Match on owner and line, and mark the way held for the fill. A
      // cancelled entry matches nothing, so a request after the clear starts
      // a fill of its own in another entry.
      assign match_vec[e] = active && !cancel && owner == lookup_inst && line == lookup_line;
      assign head_vec[e] = active && !cancel && owner == head_inst && line == head_line;
      assign reserved_flat[4*e+3:4*e] = {4{active && install && set == lookup_set}} & (4'b0001 << way);

      assign active_vec[e] = active;
      assign ready_vec[e] = active && ready;
      assign install_vec[e] = install;
      assign err_vec[e] = err;
      assign cancel_vec[e] = cancel;
      assign owner_flat[3*e+2:3*e] = owner;
      assign line_flat[22*e+21:22*e] = line;
      assign set_flat[6*e+5:6*e] = set;
      assign way_flat[2*e+1:2*e] = way;
      assign count_flat[3*e+2:3*e] = count;
      assign waiter_flat[88*e+87:88*e] = {waiter3, waiter2, waiter1, waiter0};
      assign data_flat[256*e+255:256*e] = data;
    end
  endgenerate

  // Encode the lowest entries and merge the one-hot selections
  reg [2:0] free_index_r;
  reg [2:0] ready_index_r;
  reg [2:0] free_count_r;
  reg [2:0] head_count_r;
  reg [3:0] reserved_r;
  integer i;

  always @* begin
    free_index_r = 3'd0;
    ready_index_r = 3'd0;
    free_count_r = 3'd0;
    head_count_r = 3'd0;
    reserved_r = 4'b0000;
    for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
      if (!active_vec[i])
        free_index_r = i[2:0];
      if (ready_vec[i])
        ready_index_r = i[2:0];
      if (!active_vec[i])
        free_count_r = free_count_r + 3'd1;
      if (head_vec[i])
        head_count_r = head_count_r | count_flat[3*i +: 3];
      reserved_r = reserved_r | reserved_flat[4*i +: 4];
    end
  end

  // Widen the flag vectors so that a 3-bit index always fits
  assign install_wide = {{(8-ENTRIES){1'b0}}, install_vec};
  wire [7:0] err_wide = {{(8-ENTRIES){1'b0}}, err_vec};
  wire [7:0] cancel_wide = {{(8-ENTRIES){1'b0}}, cancel_vec};

  assign reserved_ways = reserved_r;
  assign free_index = free_index_r;
  assign free_count = free_count_r;
  assign head_match = |head_vec;
  assign head_count = head_count_r;
  assign ready_any = |ready_vec;
  assign ready_index = ready_index_r;

  // Read the entry that is being installed
  assign select_count = count_flat[3*select_index +: 3];
  assign select_install = install_wide[select_index];
  assign select_err = err_wide[select_index];
  assign select_cancel = cancel_wide[select_index];
  assign select_owner = owner_flat[3*select_index +: 3];
  assign select_line = line_flat[22*select_index +: 22];
  assign select_set = set_flat[6*select_index +: 6];
  assign select_way = way_flat[2*select_index +: 2];
  assign select_waiter_data = waiter_flat[88*select_index + 22*select_waiter +: 22];
  assign select_data = data_flat[256*select_index +: 256];

endmodule
