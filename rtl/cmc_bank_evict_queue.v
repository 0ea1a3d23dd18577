// Evict queue and bus register

module cmc_bank_evict_queue (
  input          clk,
  input          rst_n,
  input          scan_en,

  // record pushed at the end of cycle 4
  input          push,
  input  [80:0]  push_record,

  // victim line captured at the end of cycle 5
  input          capture,
  input  [255:0] capture_data,
  input          claim,
  output reg     data_busy,
  output [2:0]   count,

  // evict bus
  output reg         evict_valid,
  output reg [2:0]   evict_kind,
  output reg [21:0]  evict_line,
  output reg [2:0]   evict_entry,
  output reg [5:0]   evict_set,
  output reg [1:0]   evict_way,
  output reg [1:0]   evict_port,
  output reg [7:0]   evict_id,
  output reg [5:0]   evict_sector,
  output reg [3:0]   evict_wdata,
  output reg         evict_read,
  output     [255:0] evict_data,
  input              evict_credit
);

  localparam KIND_WRITEBACK = 3'd1;

  reg [80:0]  entry0;
  reg [80:0]  entry1;
  reg [80:0]  entry2;
  reg [80:0]  entry3;
  reg [2:0]   fill;
  reg [2:0]   credits;
  reg [255:0] line_data;

  // Record fields of the head
  wire        head_has_wb = entry0[80];
  wire [21:0] head_wb_line = entry0[79:58];
  wire        head_has_main = entry0[57];
  wire [2:0]  head_kind = entry0[56:54];
  wire [21:0] head_line = entry0[53:32];
  wire [2:0]  head_entry = entry0[31:29];
  wire [5:0]  head_set = entry0[28:23];
  wire [1:0]  head_way = entry0[22:21];
  wire [1:0]  head_port = entry0[20:19];
  wire [7:0]  head_id = entry0[18:11];
  wire [5:0]  head_sector = entry0[10:5];
  wire [3:0]  head_wdata = entry0[4:1];
  wire        head_read = entry0[0];

  // Send one beat a cycle while a credit is held
  wire send = fill != 3'd0 && credits != 3'd0;
  wire send_wb = send && head_has_wb;
  wire pop = send && !(head_has_wb && head_has_main);
  wire [2:0] slot = fill - {2'b00, pop};

  always @(posedge clk) begin
    if (pop) begin
      entry0 <= entry1;
      entry1 <= entry2;
      entry2 <= entry3;
    end
    if (send_wb && !pop)
      entry0[80] <= 1'b0;
    if (push && slot == 3'd0)
      entry0 <= push_record;
    if (push && slot == 3'd1)
      entry1 <= push_record;
    if (push && slot == 3'd2)
      entry2 <= push_record;
    if (push && slot == 3'd3)
      entry3 <= push_record;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
      credits <= 3'd4;
      evict_valid <= 1'b0;
      data_busy <= 1'b0;
    end else begin
      fill <= slot + {2'b00, push};
      credits <= credits - {2'b00, send} + {2'b00, evict_credit};
      evict_valid <= send;
      if (evict_valid && evict_kind == KIND_WRITEBACK)
        data_busy <= 1'b0;
      if (claim)
        data_busy <= 1'b1;
    end
  end

  // Load the bus register, the writeback of a victim ahead of its fetch
  always @(posedge clk) begin
    if (send) begin
      evict_kind <= send_wb ? KIND_WRITEBACK : head_kind;
      evict_line <= send_wb ? head_wb_line : head_line;
      evict_entry <= head_entry;
      evict_set <= head_set;
      evict_way <= head_way;
      evict_port <= head_port;
      evict_id <= head_id;
      evict_sector <= head_sector;
      evict_wdata <= head_wdata;
      evict_read <= head_read;
    end
  end

  // Hold the victim line until its beat has been sent
  wire gated_clk;

  cmc_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    line_data <= capture_data;
  end

  assign evict_data = line_data;
  assign count = fill;

endmodule
