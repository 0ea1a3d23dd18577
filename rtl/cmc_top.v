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

  // Reset synchronizers
  wire core_rst_early_n;
  wire apb_rst_early_n;
  reg  core_rst_n;
  reg  apb_rst_n;

  cmc_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_early_n)
  );

  cmc_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (preset_n),
    .q   (apb_rst_early_n)
  );

  // Apply each reset one cycle after its early copy. The ready flops fall on
  // the early copy, so no port signals ready in a cycle whose edge resets the
  // logic behind it.
  always @(posedge clk) begin
    core_rst_n <= core_rst_early_n;
  end

  always @(posedge pclk) begin
    apb_rst_n <= apb_rst_early_n;
  end

  // APB registers (pclk)
  wire [7:0]   table_enable;
  wire [63:0]  table_base;
  wire [31:0]  table_size;
  wire         table_inject;
  wire         table_req;
  wire         table_ack;
  wire [2:0]   clear_command_inst;
  wire         clear_req;
  wire         clear_ack;
  wire         status_req;
  wire [16:0]  status_data;
  wire         status_ack;
  wire         core_wait;

  cmc_top_apb_slave u_apb (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_open      (apb_rst_early_n),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .table_enable  (table_enable),
    .table_base    (table_base),
    .table_size    (table_size),
    .table_inject  (table_inject),
    .table_req     (table_req),
    .table_ack     (table_ack),
    .clear_inst    (clear_command_inst),
    .clear_req     (clear_req),
    .clear_ack     (clear_ack),
    .core_wait     (core_wait),
    .status_req    (status_req),
    .status_data   (status_data),
    .status_ack    (status_ack)
  );

  // Core configuration (clk)
  wire [31:0]  cfg_enable;
  wire [255:0] cfg_base;
  wire [127:0] cfg_size;
  wire [3:0]   cfg_inject_parity;
  wire [3:0]   parity_error;
  wire         clear_start;
  wire [2:0]   clear_inst;
  wire [7:0]   clear_base;
  wire [3:0]   clear_size;
  wire         clear_busy;
  wire         clear_done;
  wire         fill_error;
  wire         write_error;
  wire         fences_clear;

  cmc_top_core_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .apb_pin_n         (preset_n),
    .table_enable      (table_enable),
    .table_base        (table_base),
    .table_size        (table_size),
    .table_inject      (table_inject),
    .table_req         (table_req),
    .table_ack         (table_ack),
    .clear_inst        (clear_command_inst),
    .clear_req         (clear_req),
    .clear_ack         (clear_ack),
    .status_req        (status_req),
    .status_data       (status_data),
    .status_ack        (status_ack),
    .core_wait         (core_wait),
    .both_resets       (fences_clear),
    .cfg_enable        (cfg_enable),
    .cfg_base          (cfg_base),
    .cfg_size          (cfg_size),
    .cfg_inject_parity (cfg_inject_parity),
    .cfg_parity_error  (parity_error),
    .cfg_clear_start   (clear_start),
    .cfg_clear_inst    (clear_inst),
    .cfg_clear_base    (clear_base),
    .cfg_clear_size    (clear_size),
    .cfg_clear_busy    (clear_busy),
    .cfg_clear_done    (clear_done),
    .cfg_fill_error    (fill_error),
    .cfg_write_error   (write_error)
  );

  // Request ports, closed from the early reset until the table has arrived
  wire         ports_open;
  wire [3:0]   port_pop;
  wire [3:0]   port_sent;
  wire [15:0]  port_target;
  wire [179:0] port_request;
  wire [3:0]   bank_grant0;
  wire [3:0]   bank_grant1;
  wire [3:0]   bank_grant2;
  wire [3:0]   bank_grant3;

  assign ports_open = ~core_wait & core_rst_early_n;

  // Pop a port when any bank grants it
  assign port_pop = bank_grant0 | bank_grant1 | bank_grant2 | bank_grant3;

  cmc_top_request_port u_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (ports_open),
    .in_valid      (req0_valid),
    .in_ready      (req0_ready),
    .in_data       (req0_data),
    .pop           (port_pop[0]),
    .response_sent (port_sent[0]),
    .head_target   (port_target[3:0]),
    .head_request  (port_request[44:0])
  );

  cmc_top_request_port u_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (ports_open),
    .in_valid      (req1_valid),
    .in_ready      (req1_ready),
    .in_data       (req1_data),
    .pop           (port_pop[1]),
    .response_sent (port_sent[1]),
    .head_target   (port_target[7:4]),
    .head_request  (port_request[89:45])
  );

  cmc_top_request_port u_port2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (ports_open),
    .in_valid      (req2_valid),
    .in_ready      (req2_ready),
    .in_data       (req2_data),
    .pop           (port_pop[2]),
    .response_sent (port_sent[2]),
    .head_target   (port_target[11:8]),
    .head_request  (port_request[134:90])
  );

  cmc_top_request_port u_port3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .open          (ports_open),
    .in_valid      (req3_valid),
    .in_ready      (req3_ready),
    .in_data       (req3_data),
    .pop           (port_pop[3]),
    .response_sent (port_sent[3]),
    .head_target   (port_target[15:12]),
    .head_request  (port_request[179:135])
  );

  // Bank arbiters and crossbar
  wire [3:0]   bank_req_valid;
  wire [7:0]   bank_req_port;
  wire [179:0] bank_request;
  wire [3:0]   bank_req_credit;

  cmc_top_bank_arbiter u_arbiter0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       ({port_target[12], port_target[8], port_target[4], port_target[0]}),
    .port_request  (port_request),
    .credit_return (bank_req_credit[0]),
    .grant         (bank_grant0),
    .bank_valid    (bank_req_valid[0]),
    .bank_port     (bank_req_port[1:0]),
    .bank_request  (bank_request[44:0])
  );

  cmc_top_bank_arbiter u_arbiter1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       ({port_target[13], port_target[9], port_target[5], port_target[1]}),
    .port_request  (port_request),
    .credit_return (bank_req_credit[1]),
    .grant         (bank_grant1),
    .bank_valid    (bank_req_valid[1]),
    .bank_port     (bank_req_port[3:2]),
    .bank_request  (bank_request[89:45])
  );

  cmc_top_bank_arbiter u_arbiter2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       ({port_target[14], port_target[10], port_target[6], port_target[2]}),
    .port_request  (port_request),
    .credit_return (bank_req_credit[2]),
    .grant         (bank_grant2),
    .bank_valid    (bank_req_valid[2]),
    .bank_port     (bank_req_port[5:4]),
    .bank_request  (bank_request[134:90])
  );

  cmc_top_bank_arbiter u_arbiter3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       ({port_target[15], port_target[11], port_target[7], port_target[3]}),
    .port_request  (port_request),
    .credit_return (bank_req_credit[3]),
    .grant         (bank_grant3),
    .bank_valid    (bank_req_valid[3]),
    .bank_port     (bank_req_port[7:6]),
    .bank_request  (bank_request[179:135])
  );

  // Fill bus, writeback to every bank
  wire         fill_valid;
  wire [1:0]   fill_bank;
  wire [2:0]   fill_op;
  wire [2:0]   fill_entry;
  wire         fill_err;
  wire [2:0]   fill_inst;
  wire [5:0]   fill_set;
  wire [1:0]   fill_way;
  wire [1:0]   fill_port;
  wire [7:0]   fill_id;
  wire [5:0]   fill_sector;
  wire [3:0]   fill_wdata;
  wire         fill_read;
  wire [255:0] fill_data;
  wire [3:0]   fill_credit;

  // Evict bus, bank b in slice b
  wire [3:0]    evict_valid;
  wire [11:0]   evict_kind;
  wire [87:0]   evict_line;
  wire [11:0]   evict_entry;
  wire [23:0]   evict_set;
  wire [7:0]    evict_way;
  wire [7:0]    evict_port;
  wire [31:0]   evict_id;
  wire [23:0]   evict_sector;
  wire [15:0]   evict_wdata;
  wire [3:0]    evict_read;
  wire [1023:0] evict_data;
  wire [3:0]    evict_credit;

  // Bank responses
  wire [3:0]   bank_rsp_valid;
  wire [7:0]   bank_rsp_port;
  wire [63:0]  bank_response;

  // Banks
  cmc_bank u_bank0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_bank_id       (2'd0),
    .cfg_enable        (cfg_enable[7:0]),
    .cfg_base          (cfg_base[63:0]),
    .cfg_size          (cfg_size[31:0]),
    .cfg_inject_parity (cfg_inject_parity[0]),
    .cfg_parity_error  (parity_error[0]),
    .req_valid         (bank_req_valid[0]),
    .req_port          (bank_req_port[1:0]),
    .req_op            (bank_request[44:43]),
    .req_inst          (bank_request[42:40]),
    .req_id            (bank_request[39:32]),
    .req_wdata         (bank_request[31:28]),
    .req_sector        (bank_request[27:22]),
    .req_line          (bank_request[21:0]),
    .req_credit        (bank_req_credit[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_port          (bank_rsp_port[1:0]),
    .rsp_id            (bank_response[15:8]),
    .rsp_status        (bank_response[7:4]),
    .rsp_ctag          (bank_response[3:0]),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_op           (fill_op),
    .fill_entry        (fill_entry),
    .fill_err          (fill_err),
    .fill_inst         (fill_inst),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_port         (fill_port),
    .fill_id           (fill_id),
    .fill_sector       (fill_sector),
    .fill_wdata        (fill_wdata),
    .fill_read         (fill_read),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[0]),
    .evict_valid       (evict_valid[0]),
    .evict_kind        (evict_kind[2:0]),
    .evict_line        (evict_line[21:0]),
    .evict_entry       (evict_entry[2:0]),
    .evict_set         (evict_set[5:0]),
    .evict_way         (evict_way[1:0]),
    .evict_port        (evict_port[1:0]),
    .evict_id          (evict_id[7:0]),
    .evict_sector      (evict_sector[5:0]),
    .evict_wdata       (evict_wdata[3:0]),
    .evict_read        (evict_read[0]),
    .evict_data        (evict_data[255:0]),
    .evict_credit      (evict_credit[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  cmc_bank u_bank1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_bank_id       (2'd1),
    .cfg_enable        (cfg_enable[15:8]),
    .cfg_base          (cfg_base[127:64]),
    .cfg_size          (cfg_size[63:32]),
    .cfg_inject_parity (cfg_inject_parity[1]),
    .cfg_parity_error  (parity_error[1]),
    .req_valid         (bank_req_valid[1]),
    .req_port          (bank_req_port[3:2]),
    .req_op            (bank_request[89:88]),
    .req_inst          (bank_request[87:85]),
    .req_id            (bank_request[84:77]),
    .req_wdata         (bank_request[76:73]),
    .req_sector        (bank_request[72:67]),
    .req_line          (bank_request[66:45]),
    .req_credit        (bank_req_credit[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_port          (bank_rsp_port[3:2]),
    .rsp_id            (bank_response[31:24]),
    .rsp_status        (bank_response[23:20]),
    .rsp_ctag          (bank_response[19:16]),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_op           (fill_op),
    .fill_entry        (fill_entry),
    .fill_err          (fill_err),
    .fill_inst         (fill_inst),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_port         (fill_port),
    .fill_id           (fill_id),
    .fill_sector       (fill_sector),
    .fill_wdata        (fill_wdata),
    .fill_read         (fill_read),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[1]),
    .evict_valid       (evict_valid[1]),
    .evict_kind        (evict_kind[5:3]),
    .evict_line        (evict_line[43:22]),
    .evict_entry       (evict_entry[5:3]),
    .evict_set         (evict_set[11:6]),
    .evict_way         (evict_way[3:2]),
    .evict_port        (evict_port[3:2]),
    .evict_id          (evict_id[15:8]),
    .evict_sector      (evict_sector[11:6]),
    .evict_wdata       (evict_wdata[7:4]),
    .evict_read        (evict_read[1]),
    .evict_data        (evict_data[511:256]),
    .evict_credit      (evict_credit[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  cmc_bank u_bank2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_bank_id       (2'd2),
    .cfg_enable        (cfg_enable[23:16]),
    .cfg_base          (cfg_base[191:128]),
    .cfg_size          (cfg_size[95:64]),
    .cfg_inject_parity (cfg_inject_parity[2]),
    .cfg_parity_error  (parity_error[2]),
    .req_valid         (bank_req_valid[2]),
    .req_port          (bank_req_port[5:4]),
    .req_op            (bank_request[134:133]),
    .req_inst          (bank_request[132:130]),
    .req_id            (bank_request[129:122]),
    .req_wdata         (bank_request[121:118]),
    .req_sector        (bank_request[117:112]),
    .req_line          (bank_request[111:90]),
    .req_credit        (bank_req_credit[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_port          (bank_rsp_port[5:4]),
    .rsp_id            (bank_response[47:40]),
    .rsp_status        (bank_response[39:36]),
    .rsp_ctag          (bank_response[35:32]),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_op           (fill_op),
    .fill_entry        (fill_entry),
    .fill_err          (fill_err),
    .fill_inst         (fill_inst),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_port         (fill_port),
    .fill_id           (fill_id),
    .fill_sector       (fill_sector),
    .fill_wdata        (fill_wdata),
    .fill_read         (fill_read),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[2]),
    .evict_valid       (evict_valid[2]),
    .evict_kind        (evict_kind[8:6]),
    .evict_line        (evict_line[65:44]),
    .evict_entry       (evict_entry[8:6]),
    .evict_set         (evict_set[17:12]),
    .evict_way         (evict_way[5:4]),
    .evict_port        (evict_port[5:4]),
    .evict_id          (evict_id[23:16]),
    .evict_sector      (evict_sector[17:12]),
    .evict_wdata       (evict_wdata[11:8]),
    .evict_read        (evict_read[2]),
    .evict_data        (evict_data[767:512]),
    .evict_credit      (evict_credit[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  cmc_bank u_bank3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_bank_id       (2'd3),
    .cfg_enable        (cfg_enable[31:24]),
    .cfg_base          (cfg_base[255:192]),
    .cfg_size          (cfg_size[127:96]),
    .cfg_inject_parity (cfg_inject_parity[3]),
    .cfg_parity_error  (parity_error[3]),
    .req_valid         (bank_req_valid[3]),
    .req_port          (bank_req_port[7:6]),
    .req_op            (bank_request[179:178]),
    .req_inst          (bank_request[177:175]),
    .req_id            (bank_request[174:167]),
    .req_wdata         (bank_request[166:163]),
    .req_sector        (bank_request[162:157]),
    .req_line          (bank_request[156:135]),
    .req_credit        (bank_req_credit[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_port          (bank_rsp_port[7:6]),
    .rsp_id            (bank_response[63:56]),
    .rsp_status        (bank_response[55:52]),
    .rsp_ctag          (bank_response[51:48]),
    .fill_valid        (fill_valid),
    .fill_bank         (fill_bank),
    .fill_op           (fill_op),
    .fill_entry        (fill_entry),
    .fill_err          (fill_err),
    .fill_inst         (fill_inst),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_port         (fill_port),
    .fill_id           (fill_id),
    .fill_sector       (fill_sector),
    .fill_wdata        (fill_wdata),
    .fill_read         (fill_read),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit[3]),
    .evict_valid       (evict_valid[3]),
    .evict_kind        (evict_kind[11:9]),
    .evict_line        (evict_line[87:66]),
    .evict_entry       (evict_entry[11:9]),
    .evict_set         (evict_set[23:18]),
    .evict_way         (evict_way[7:6]),
    .evict_port        (evict_port[7:6]),
    .evict_id          (evict_id[31:24]),
    .evict_sector      (evict_sector[23:18]),
    .evict_wdata       (evict_wdata[15:12]),
    .evict_read        (evict_read[3]),
    .evict_data        (evict_data[1023:768]),
    .evict_credit      (evict_credit[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // Backing store stages
  wire         store_req_valid;
  wire         store_req_write;
  wire [22:0]  store_req_addr;
  wire [5:0]   store_req_tag;
  wire [575:0] store_req_data;
  wire         store_req_credit;
  wire         store_rsp_valid;
  wire [5:0]   store_rsp_tag;
  wire [575:0] store_rsp_data;
  wire         store_rsp_credit;
  wire         store_port_valid;

  cmc_top_store_request u_store_request (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pin_rst_n  (rst_n),
    .scan_en    (scan_en),
    .in_valid   (store_req_valid),
    .in_write   (store_req_write),
    .in_addr    (store_req_addr),
    .in_tag     (store_req_tag),
    .in_data    (store_req_data),
    .in_credit  (store_req_credit),
    .bs_valid   (store_port_valid),
    .bs_ready   (bs_req_ready),
    .bs_write   (bs_req_write),
    .bs_addr    (bs_req_addr),
    .bs_tag     (bs_req_tag),
    .bs_data    (bs_req_data)
  );

  // Count a fence from the same registered handshake that the backing store sees
  assign bs_req_valid = store_port_valid;

  cmc_top_store_response u_store_response (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .open       (core_rst_early_n),
    .fence_sent (store_port_valid & bs_req_ready & ~bs_req_write & (bs_req_tag == 6'd63)),
    .fences_clear (fences_clear),
    .bs_valid   (bs_rsp_valid),
    .bs_ready   (bs_rsp_ready),
    .bs_tag     (bs_rsp_tag),
    .bs_data    (bs_rsp_data),
    .out_valid  (store_rsp_valid),
    .out_tag    (store_rsp_tag),
    .out_data   (store_rsp_data),
    .out_credit (store_rsp_credit)
  );

  // Writeback partition
  cmc_writeback u_writeback (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_clear_start (clear_start),
    .cfg_clear_inst  (clear_inst),
    .cfg_clear_base  (clear_base),
    .cfg_clear_size  (clear_size),
    .cfg_clear_busy  (clear_busy),
    .cfg_clear_done  (clear_done),
    .cfg_fill_error  (fill_error),
    .cfg_write_error (write_error),
    .req_valid       (store_req_valid),
    .req_write       (store_req_write),
    .req_addr        (store_req_addr),
    .req_tag         (store_req_tag),
    .req_data        (store_req_data),
    .req_credit      (store_req_credit),
    .rsp_valid       (store_rsp_valid),
    .rsp_tag         (store_rsp_tag),
    .rsp_data        (store_rsp_data),
    .rsp_credit      (store_rsp_credit),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_op         (fill_op),
    .fill_entry      (fill_entry),
    .fill_err        (fill_err),
    .fill_inst       (fill_inst),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_port       (fill_port),
    .fill_id         (fill_id),
    .fill_sector     (fill_sector),
    .fill_wdata      (fill_wdata),
    .fill_read       (fill_read),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .evict_valid     (evict_valid),
    .evict_kind      (evict_kind),
    .evict_line      (evict_line),
    .evict_entry     (evict_entry),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .evict_port      (evict_port),
    .evict_id        (evict_id),
    .evict_sector    (evict_sector),
    .evict_wdata     (evict_wdata),
    .evict_read      (evict_read),
    .evict_data      (evict_data),
    .evict_credit    (evict_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // Response merge, one per port
  cmc_top_response_merge #(.PORT(2'd0)) u_merge0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (bank_rsp_valid),
    .bank_port     (bank_rsp_port),
    .bank_response (bank_response),
    .sent          (port_sent[0]),
    .out_valid     (rsp0_valid),
    .out_data      (rsp0_data)
  );

  cmc_top_response_merge #(.PORT(2'd1)) u_merge1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (bank_rsp_valid),
    .bank_port     (bank_rsp_port),
    .bank_response (bank_response),
    .sent          (port_sent[1]),
    .out_valid     (rsp1_valid),
    .out_data      (rsp1_data)
  );

  cmc_top_response_merge #(.PORT(2'd2)) u_merge2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (bank_rsp_valid),
    .bank_port     (bank_rsp_port),
    .bank_response (bank_response),
    .sent          (port_sent[2]),
    .out_valid     (rsp2_valid),
    .out_data      (rsp2_data)
  );

  cmc_top_response_merge #(.PORT(2'd3)) u_merge3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bank_valid    (bank_rsp_valid),
    .bank_port     (bank_rsp_port),
    .bank_response (bank_response),
    .sent          (port_sent[3]),
    .out_valid     (rsp3_valid),
    .out_data      (rsp3_data)
  );

  // Scan chains of the top's own logic are stitched after synthesis
  assign scan_out[15:10] = 6'b0;

  // Chains 10 to 15 are connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] unused_scan_in = scan_in[15:10];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
