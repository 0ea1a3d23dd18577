// Valid, dirty, pin and pseudo-LRU state

module cmc_bank_line_state (
  input        clk,
  input        rst_n,

  // read in cycle 4
  input  [5:0] read_set,
  output [3:0] read_valid,
  output [3:0] read_dirty,
  output [3:0] read_pinned,
  output [2:0] read_plru,

  // write at the end of cycle 4
  input        update,
  input  [5:0] update_set,
  input  [3:0] update_valid,
  input  [3:0] update_dirty,
  input  [3:0] update_pinned,
  input  [2:0] update_plru,

  // release of a clear
  input        clear_pins
);

  wire [255:0] valid_flat;
  wire [255:0] dirty_flat;
  wire [255:0] pinned_flat;
  wire [191:0] plru_flat;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_set
      localparam [5:0] SET = s;

      reg [3:0] valid;
      reg [3:0] dirty;
      reg [3:0] pinned;
      reg [2:0] plru;

      wire hit = update && update_set == SET;

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 4'b0000;
          dirty <= 4'b0000;
          pinned <= 4'b0000;
          plru <= 3'b000;
        end else begin
          if (hit) begin
            valid <= update_valid;
            dirty <= update_dirty;
            pinned <= update_pinned;
            plru <= update_plru;
          end
          if (clear_pins)
            pinned <= 4'b0000;
        end
      end

      assign valid_flat[4*s+3:4*s] = valid;
      assign dirty_flat[4*s+3:4*s] = dirty;
      assign pinned_flat[4*s+3:4*s] = pinned;
      assign plru_flat[3*s+2:3*s] = plru;
    end
  endgenerate

  assign read_valid = valid_flat[4*read_set +: 4];
  assign read_dirty = dirty_flat[4*read_set +: 4];
  assign read_pinned = pinned_flat[4*read_set +: 4];
  assign read_plru = plru_flat[3*read_set +: 3];

endmodule
