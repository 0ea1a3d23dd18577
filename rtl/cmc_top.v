// porpoise-cmc top level

module cmc_top (
  input           clk,
  input           rst_n,
  input           pclk,
  input           preset_n,

  // request ports
  input           req0_valid,
  output          req0_ready,
  input  [63:0]   req0_data,
  input           req1_valid,
  output          req1_ready,
  input  [63:0]   req1_data,
  input           req2_valid,
  output          req2_ready,
  input  [63:0]   req2_data,
  input           req3_valid,
  output          req3_ready,
  input  [63:0]   req3_data,

  // response ports
  output          rsp0_valid,
  output [15:0]   rsp0_data,
  output          rsp1_valid,
  output [15:0]   rsp1_data,
  output          rsp2_valid,
  output [15:0]   rsp2_data,
  output          rsp3_valid,
  output [15:0]   rsp3_data,

  // backing store requests
  output          bs_req_valid,
  input           bs_req_ready,
  output          bs_req_write,
  output [22:0]   bs_req_addr,
  output [5:0]    bs_req_tag,
  output [575:0]  bs_req_data,

  // backing store responses
  input           bs_rsp_valid,
  output          bs_rsp_ready,
  input  [5:0]    bs_rsp_tag,
  input  [575:0]  bs_rsp_data,

  // APB
  input           apb_sel,
  input           apb_enable,
  input           apb_write,
  input  [11:0]   apb_addr,
  input  [31:0]   apb_wdata,
  output [31:0]   apb_rdata,
  output          apb_ready,
  output          apb_slverr,

  // scan
  input           scan_en,
  input  [15:0]   scan_in,
  output [15:0]   scan_out
);

endmodule
