// Response merge for one port

module cmc_top_response_merge #(
  parameter [1:0] PORT = 2'd0
) (
  input         clk,
  input         rst_n,
  input  [3:0]  bank_valid,
  input  [7:0]  bank_port,
  input  [63:0] bank_response,
  output        sent,
  output        out_valid,
  output [15:0] out_data
);

  // Twelve slots in three rows of four columns, addressed {row, column}
  reg [191:0] queue;
  reg [1:0]   head_row;
  reg [1:0]   head_column;
  reg [1:0]   tail_row;
  reg [1:0]   tail_column;
  reg [3:0]   count;
  reg         empty;
  reg         out_valid_q;
  reg [15:0]  out_data_q;
  reg [15:0]  bypass_data;
  reg [63:0]  column_data;
  reg [3:0]   column_write;
  reg [11:0]  slot_write;

  wire [3:0]  valid;
  wire [3:0]  count_next;
  wire [3:0]  first_valid;
  wire [3:0]  bypass;
  wire [3:0]  write;
  wire [1:0]  offset1;
  wire [1:0]  offset2;
  wire [1:0]  offset3;
  wire [7:0]  position;
  wire [2:0]  written;
  wire [2:0]  tail_sum;
  wire [1:0]  tail_row_next;
  wire [1:0]  head_row_next;
  wire [7:0]  column_row;
  wire [3:0]  head_slot;
  wire [15:0] next_data;
  wire        next_valid;

  integer b;
  integer c;
  integer e;

  // Pick this port's responses
  assign valid[0] = bank_valid[0] & (bank_port[1:0] == PORT);
  assign valid[1] = bank_valid[1] & (bank_port[3:2] == PORT);
  assign valid[2] = bank_valid[2] & (bank_port[5:4] == PORT);
  assign valid[3] = bank_valid[3] & (bank_port[7:6] == PORT);

  // Send the lowest bank straight through when nothing is queued
  assign first_valid = valid & (~valid + 4'd1);
  assign bypass = empty ? first_valid : 4'd0;
  assign write = valid & ~bypass;

  // Pack the queued responses into consecutive slots from the tail
  assign offset1 = {1'b0, write[0]};
  assign offset2 = {1'b0, write[0]} + {1'b0, write[1]};
  assign offset3 = {1'b0, write[0]} + {1'b0, write[1]} + {1'b0, write[2]};
  assign position[1:0] = tail_column;
  assign position[3:2] = tail_column + offset1;
  assign position[5:4] = tail_column + offset2;
  assign position[7:6] = tail_column + offset3;
  assign written = {2'd0, write[0]} + {2'd0, write[1]} + {2'd0, write[2]} + {2'd0, write[3]};

  // Step a row pointer, wrapping after row 2
  assign tail_row_next = (tail_row == 2'd2) ? 2'd0 : tail_row + 2'd1;
  assign head_row_next = (head_row == 2'd2) ? 2'd0 : head_row + 2'd1;

  // A column left of the tail column is written in the next row
  assign column_row[1:0] = (2'd0 < tail_column) ? tail_row_next : tail_row;
  assign column_row[3:2] = (2'd1 < tail_column) ? tail_row_next : tail_row;
  assign column_row[5:4] = (2'd2 < tail_column) ? tail_row_next : tail_row;
  assign column_row[7:6] = tail_row;

  // Route each written response to its column
  always @(*) begin
    column_data = 64'd0;
    column_write = 4'd0;
    for (c = 0; c < 4; c = c + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (write[b] && (position[2 * b +: 2] == c[1:0])) begin
          column_write[c] = 1'b1;
          column_data[16 * c +: 16] = column_data[16 * c +: 16] | bank_response[16 * b +: 16];
        end
      end
    end
  end

  always @(*) begin
    for (e = 0; e < 12; e = e + 1)
      slot_write[e] = column_write[e % 4] && (column_row[2 * (e % 4) +: 2] == e[3:2]);
  end

  always @(*) begin
    bypass_data = 16'd0;
    for (b = 0; b < 4; b = b + 1)
      bypass_data = bypass_data | (bank_response[16 * b +: 16] & {16{first_valid[b]}});
  end

  // Load the port register from the queue head, else from a bank
  assign head_slot = {head_row, head_column};
  assign next_valid = ~empty | (|valid);
  assign next_data = empty ? bypass_data : queue[16 * head_slot +: 16];
  assign sent = next_valid;
  assign tail_sum = {1'b0, tail_column} + written;
  assign count_next = count + {1'b0, written} - {3'd0, ~empty};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_row <= 2'd0;
      head_column <= 2'd0;
      tail_row <= 2'd0;
      tail_column <= 2'd0;
      count <= 4'd0;
      empty <= 1'b1;
      out_valid_q <= 1'b0;
      out_data_q <= 16'd0;
    end else begin
      if (!empty) begin
        head_column <= head_column + 2'd1;
        if (head_column == 2'd3)
          head_row <= head_row_next;
      end
      tail_column <= tail_sum[1:0];
      if (tail_sum[2])
        tail_row <= tail_row_next;
      count <= count_next;
      empty <= (count_next == 4'd0);
      out_valid_q <= next_valid;
      out_data_q <= next_valid ? next_data : 16'd0;
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < 12; e = e + 1) begin
      if (slot_write[e])
        queue[16 * e +: 16] <= column_data[16 * (e % 4) +: 16];
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
