// Bank partition

module cmc_bank #(
  parameter FILL_ENTRIES = 4
) (
  input          clk,
  input          rst_n,

  // configuration
  input  [1:0]   cfg_bank_id,
  input  [7:0]   cfg_enable,
  input  [63:0]  cfg_base,
  input  [31:0]  cfg_size,
  input          cfg_inject_parity,
  output         cfg_parity_error,

  // requests from the crossbar
  input          req_valid,
  input  [1:0]   req_port,
  input  [1:0]   req_op,
  input  [2:0]   req_inst,
  input  [7:0]   req_id,
  input  [3:0]   req_wdata,
  input  [5:0]   req_sector,
  input  [21:0]  req_line,
  output         req_credit,

  // responses to the port merge
  output         rsp_valid,
  output [1:0]   rsp_port,
  output [7:0]   rsp_id,
  output [3:0]   rsp_status,
  output [3:0]   rsp_ctag,

  // fill bus
  input          fill_valid,
  input  [1:0]   fill_bank,
  input  [2:0]   fill_op,
  input  [2:0]   fill_entry,
  input          fill_err,
  input  [2:0]   fill_inst,
  input  [5:0]   fill_set,
  input  [1:0]   fill_way,
  input  [1:0]   fill_port,
  input  [7:0]   fill_id,
  input  [5:0]   fill_sector,
  input  [3:0]   fill_wdata,
  input          fill_read,
  input  [255:0] fill_data,
  output         fill_credit,

  // evict bus
  output         evict_valid,
  output [2:0]   evict_kind,
  output [21:0]  evict_line,
  output [2:0]   evict_entry,
  output [5:0]   evict_set,
  output [1:0]   evict_way,
  output [1:0]   evict_port,
  output [7:0]   evict_id,
  output [5:0]   evict_sector,
  output [3:0]   evict_wdata,
  output         evict_read,
  output [255:0] evict_data,
  input          evict_credit,

  // scan
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out
);

endmodule
