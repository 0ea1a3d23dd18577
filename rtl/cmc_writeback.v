// Writeback partition

module cmc_writeback (
  input           clk,
  input           rst_n,

  // clear control and error status
  input           cfg_clear_start,
  input  [2:0]    cfg_clear_inst,
  input  [7:0]    cfg_clear_base,
  input  [3:0]    cfg_clear_size,
  output          cfg_clear_busy,
  output          cfg_clear_done,
  output          cfg_fill_error,
  output          cfg_write_error,

  // backing store requests
  output          req_valid,
  output          req_write,
  output [22:0]   req_addr,
  output [5:0]    req_tag,
  output [575:0]  req_data,
  input           req_credit,

  // backing store responses
  input           rsp_valid,
  input  [5:0]    rsp_tag,
  input  [575:0]  rsp_data,
  output          rsp_credit,

  // fill bus
  output          fill_valid,
  output [1:0]    fill_bank,
  output [2:0]    fill_op,
  output [2:0]    fill_entry,
  output          fill_err,
  output [2:0]    fill_inst,
  output [5:0]    fill_set,
  output [1:0]    fill_way,
  output [1:0]    fill_port,
  output [7:0]    fill_id,
  output [5:0]    fill_sector,
  output [3:0]    fill_wdata,
  output          fill_read,
  output [255:0]  fill_data,
  input  [3:0]    fill_credit,

  // evict bus, bank b in slice b
  input  [3:0]    evict_valid,
  input  [11:0]   evict_kind,
  input  [87:0]   evict_line,
  input  [11:0]   evict_entry,
  input  [23:0]   evict_set,
  input  [7:0]    evict_way,
  input  [7:0]    evict_port,
  input  [31:0]   evict_id,
  input  [23:0]   evict_sector,
  input  [15:0]   evict_wdata,
  input  [3:0]    evict_read,
  input  [1023:0] evict_data,
  output [3:0]    evict_credit,

  // scan
  input           scan_en,
  input  [1:0]    scan_in,
  output [1:0]    scan_out
);

endmodule
