// Request port register and skid entry

module cmc_top_request_port (
  input         clk,
  input         rst_n,
  input         open,
  input         in_valid,
  output        in_ready,
  input  [63:0] in_data,
  input         pop,
  input         response_sent,
  output [3:0]  head_target,
  output [44:0] head_request
);

  localparam [3:0] OUTSTANDING_LIMIT = 4'd12;

  reg        ready_q;
  reg        write_entry;
  reg        read_entry;
  reg [1:0]  count;
  reg [3:0]  target0;
  reg [3:0]  target1;
  reg [44:0] request0;
  reg [44:0] request1;
  reg [3:0]  outstanding;

  wire        accept;
  wire [3:0]  target_in;
  wire [1:0]  count_next;
  wire [3:0]  outstanding_next;
  wire        ready_next;
  wire        load0;
  wire        load1;

  // Two entries used in turn, so that a pop moves only the read pointer
  assign accept = in_valid & ready_q;

  // Decode the bank, line[1:0], ahead of arbitration
  assign target_in[0] = (in_data[18:17] == 2'd0);
  assign target_in[1] = (in_data[18:17] == 2'd1);
  assign target_in[2] = (in_data[18:17] == 2'd2);
  assign target_in[3] = (in_data[18:17] == 2'd3);

  // Count requests until their response reaches the port register
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign outstanding_next = outstanding + {3'd0, accept} - {3'd0, response_sent};

  // Take a request only with a free entry and room in the response queue
  assign ready_next = open & (count_next != 2'd2) & (outstanding_next < OUTSTANDING_LIMIT);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      count <= 2'd0;
      target0 <= 4'd0;
      target1 <= 4'd0;
      outstanding <= 4'd0;
    end else begin
      ready_q <= ready_next;
      count <= count_next;
      outstanding <= outstanding_next;
      if (accept)
        write_entry <= ~write_entry;
      if (pop)
        read_entry <= ~read_entry;
      if (accept & ~write_entry)
        target0 <= target_in;
      else if (pop & ~read_entry)
        target0 <= 4'd0;
      if (accept & write_entry)
        target1 <= target_in;
      else if (pop & read_entry)
        target1 <= 4'd0;
    end
  end

  // Load the entry under the write pointer in every cycle while it is free, so
  // that the request data needs no enable from req_valid. The entry keeps op
  // down to line[23:2], because line[1:0] is held in the target.
  assign load0 = ~write_entry & (count != 2'd2);
  assign load1 = write_entry & (count != 2'd2);

  always @(posedge clk) begin
    if (load0)
      request0 <= in_data[63:19];
    if (load1)
      request1 <= in_data[63:19];
  end

  assign in_ready = ready_q;
  assign head_target = read_entry ? target1 : target0;
  assign head_request = read_entry ? request1 : request0;

  // Reserved request bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] unused_reserved = in_data[16:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
