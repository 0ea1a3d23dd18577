// Backing read tags

module cmc_wb_tags (
  input        clk,
  input        rst_n,

  // allocation at read issue
  input        allocate,
  input  [5:0] allocate_descriptor,
  output [5:0] next_tag,
  output       available,

  // release at response
  input        release_tag,
  output [5:0] oldest_descriptor
);

  // Tag 63 belongs to the fence read, so reads cycle through 0 to 62.
  // Responses come back in order, so the descriptors are kept in a queue and
  // a response always belongs to the oldest one. At most 28 reads can be in
  // flight (six fill entries in each of four banks and four slots), so 32
  // entries never limit the issue rate.
  localparam [5:0] LAST_TAG = 6'd62;

  reg [5:0] next_tag_q;
  reg [5:0] outstanding;
  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [5:0] descriptor [0:31];
  reg       write_pending;
  reg [5:0] write_descriptor;

  // Count tags in flight
  // An allocation is counted one cycle late, from the queue write, to keep
  // the counter off the dispatch path. The available flag adds it back.
  always @(posedge clk) begin
    if (!rst_n) begin
      next_tag_q <= 6'd0;
      outstanding <= 6'd0;
      read_pointer <= 5'd0;
    end else begin
      if (allocate)
        next_tag_q <= (next_tag_q == LAST_TAG) ? 6'd0 : next_tag_q + 6'd1;
      if (write_pending & ~release_tag)
        outstanding <= outstanding + 6'd1;
      else if (~write_pending & release_tag)
        outstanding <= outstanding - 6'd1;
      if (release_tag)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  // Queue what each read is for, one cycle after issue
  // The write is delayed to keep it off the dispatch path. A response needs
  // more than two cycles to return, so its descriptor is always written.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_descriptor <= 6'd0;
      write_pointer <= 5'd0;
    end else begin
      write_pending <= allocate;
      write_descriptor <= allocate_descriptor;
      if (write_pending)
        write_pointer <= write_pointer + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (write_pending)
      descriptor[write_pointer] <= write_descriptor;
  end

  assign next_tag = next_tag_q;
  assign available = ~outstanding[5] & ~((outstanding == 6'd31) & write_pending);
  assign oldest_descriptor = descriptor[read_pointer];

endmodule
