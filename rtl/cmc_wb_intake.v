// Evict intake queue of one bank

module cmc_wb_intake (
  input          clk,
  input          rst_n,
  input          scan_en,

  // evict bus slice
  input          in_valid,
  input  [2:0]   in_kind,
  input  [21:0]  in_line,
  input  [2:0]   in_entry,
  input  [5:0]   in_set,
  input  [1:0]   in_way,
  input  [1:0]   in_port,
  input  [7:0]   in_id,
  input  [5:0]   in_sector,
  input  [3:0]   in_wdata,
  input          in_read,
  input  [255:0] in_data,
  output         credit,

  // queue head
  input          pop,
  output         head_valid,
  output [2:0]   level,
  output         writeback_held,
  output [1:0]   head_index,
  output [2:0]   head_kind,
  output [21:0]  head_line,
  output [2:0]   head_entry,
  output [5:0]   head_sector,
  output [3:0]   head_wdata,
  output [18:0]  head_park,

  // line data of an entry already popped
  input  [1:0]   data_index,
  output [255:0] data
);

  localparam [2:0] KIND_WRITEBACK = 3'd1;
  localparam [2:0] KIND_PARK = 3'd3;

  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg  [2:0] count;
  reg        credit_q;
  reg  [2:0] writebacks;
  reg  [37:0] head_control;

  wire [21:0]  in_address;
  wire [37:0]  in_control;
  wire [151:0] control;
  wire [1023:0] payload;
  wire [1:0]   next_pointer;
  wire [37:0]  stay_control;
  wire [37:0]  advance_control;
  wire         in_writeback;
  wire         pop_writeback;

  // Pack the park fields into the unused line field
  assign in_address = (in_kind == KIND_PARK) ? {3'b000, in_set, in_way, in_port, in_id, in_read} : in_line;
  assign in_control = {in_kind, in_entry, in_sector, in_wdata, in_address};

  // Store entries, line data only for a writeback
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      localparam [1:0] INDEX = i;
      wire load = in_valid & (write_pointer == INDEX);

      cmc_wb_data_register #(
        .WIDTH (38)
      ) u_control (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (in_control),
        .q       (control[38*i +: 38])
      );

      cmc_wb_data_register #(
        .WIDTH (256)
      ) u_payload (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load & (in_kind == KIND_WRITEBACK)),
        .d       (in_data),
        .q       (payload[256*i +: 256])
      );
    end
  endgenerate

  // Count the writebacks held
  assign in_writeback = in_valid & (in_kind == KIND_WRITEBACK);
  assign pop_writeback = pop & (head_kind == KIND_WRITEBACK);

  // Advance the pointers and return a credit per popped entry
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit_q <= 1'b0;
      writebacks <= 3'd0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (in_valid & ~pop)
        count <= count + 3'd1;
      else if (~in_valid & pop)
        count <= count - 3'd1;
      credit_q <= pop;
      if (in_writeback & ~pop_writeback)
        writebacks <= writebacks + 3'd1;
      else if (~in_writeback & pop_writeback)
        writebacks <= writebacks - 3'd1;
    end
  end

  // Keep a copy of the head entry in flops
  // The dispatch compares the head against every slot and arbitrates in the
  // same cycle, so the head must not wait for a pointer decode and mux.
  assign next_pointer = read_pointer + 2'd1;
  assign stay_control = (count == 3'd0) ? in_control : control[38*read_pointer +: 38];
  assign advance_control = (count == 3'd1) ? in_control : control[38*next_pointer +: 38];

  always @(posedge clk) begin
    if (!rst_n)
      head_control <= 38'd0;
    else
      head_control <= pop ? advance_control : stay_control;
  end

  assign head_valid = (count != 3'd0);
  assign level = count;
  assign writeback_held = (writebacks != 3'd0);
  assign head_index = read_pointer;
  assign head_kind = head_control[37:35];
  assign head_entry = head_control[34:32];
  assign head_sector = head_control[31:26];
  assign head_wdata = head_control[25:22];
  assign head_line = head_control[21:0];
  assign head_park = head_control[18:0];

  assign data = payload[256*data_index +: 256];
  assign credit = credit_q;

endmodule
