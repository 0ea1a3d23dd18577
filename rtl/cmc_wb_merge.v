// Read-modify-write merge and re-encode

module cmc_wb_merge (
  input  [575:0] stored,
  input  [7:0]   uncorrectable,
  input  [255:0] line_data,
  input          sector_write,
  input          half,
  input  [5:0]   sector,
  output [575:0] merged,
  output         write_error
);

  wire [7:0] error;

  genvar j;
  genvar n;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_codeword
      localparam         HALF = (j >= 4);
      localparam integer QUARTER = j % 4;

      wire        covered;
      wire        recompute;
      wire [63:0] data;
      wire [7:0]  check;

      // Find the codewords that the operation writes
      assign covered = (half == HALF) & (~sector_write | (sector[5:4] == QUARTER[1:0]));
      assign recompute = covered & ~(sector_write & uncorrectable[j]);
      assign error[j] = covered & sector_write & uncorrectable[j];

      // Take new nibbles over the corrected stored ones
      for (n = 0; n < 16; n = n + 1) begin : g_nibble
        localparam [3:0] NIBBLE = n;
        wire take = ~sector_write | (sector[3:0] == NIBBLE);
        assign data[4*n +: 4] = take ? line_data[64*QUARTER + 4*n +: 4] : stored[72*j + 4*n +: 4];
      end

      cmc_wb_encode u_encode (
        .data  (data),
        .check (check)
      );

      // Keep an unwritten codeword as it was corrected, or raw when uncorrectable
      assign merged[72*j +: 72] = recompute ? {check, data} : stored[72*j +: 72];
    end
  endgenerate

  assign write_error = |error;

endmodule
