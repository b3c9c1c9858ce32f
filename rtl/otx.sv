// OTX order-entry transmit engine, two request ports to two XLGMII transmit ports.
`ifndef OTX_QUEUE_DEPTH
`define OTX_QUEUE_DEPTH 3
`endif

module otx #(
  parameter int QUEUE_DEPTH = `OTX_QUEUE_DEPTH
) (
  input  logic         clk_fast,
  input  logic         div_rst_n,
  input  logic         rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [255:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [255:0] req1_data,
  output logic         phase_req,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  output logic         phase_fill,

  output logic [63:0]  xlgmii0_txd,
  output logic [7:0]   xlgmii0_txc,
  output logic [63:0]  xlgmii1_txd,
  output logic [7:0]   xlgmii1_txc,
  output logic         phase_tx,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,         // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic       clk_line;
  logic       clk_host;
  logic [1:0] phase;
  logic       reset_fast;
  logic       reset_line;
  logic       reset_host;
  logic       quiet;
  logic       closing;
  logic       fill_enable;

  otx_clocks u_clocks (
    .clk_fast    (clk_fast),
    .div_rst_n   (div_rst_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk_line    (clk_line),
    .clk_host    (clk_host),
    .phase       (phase),
    .reset_fast  (reset_fast),
    .reset_line  (reset_line),
    .reset_host  (reset_host),
    .quiet       (quiet),
    .closing     (closing),
    .fill_enable (fill_enable),
    .phase_req   (phase_req),
    .phase_fill  (phase_fill),
    .phase_tx    (phase_tx)
  );

  // APB BRIDGE AND PORT CONFIGURATION
  logic [1:0]   port_enable;
  logic [15:0]  token_tick;
  logic [47:0]  dst_mac [2];
  logic [47:0]  src_mac [2];
  logic [31:0]  src_ip [2];
  logic [63:0]  sender_id [2];
  logic [63:0]  target_id [2];
  logic         table_request;
  logic [2:0]   table_id;
  logic [9:0]   table_row;
  logic         table_write;
  logic [3:0]   table_mask;
  logic [127:0] table_wdata;
  logic         table_done;
  logic [127:0] table_rdata;

  otx_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_fast      (clk_fast),
    .reset_fast    (reset_fast),
    .port_enable   (port_enable),
    .token_tick    (token_tick),
    .dst_mac_0     (dst_mac[0]),
    .src_mac_0     (src_mac[0]),
    .src_ip_0      (src_ip[0]),
    .sender_id_0   (sender_id[0]),
    .target_id_0   (target_id[0]),
    .dst_mac_1     (dst_mac[1]),
    .src_mac_1     (src_mac[1]),
    .src_ip_1      (src_ip[1]),
    .sender_id_1   (sender_id[1]),
    .target_id_1   (target_id[1]),
    .table_request (table_request),
    .table_id      (table_id),
    .table_row     (table_row),
    .table_write   (table_write),
    .table_mask    (table_mask),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

  // TABLE PIPELINE
  // otx_lookup carries the request ports, fills, session and checks.
  logic         request_write [2];
  logic         request_backup [2];
  logic [255:0] request_data [2];
  logic         result_write [2];
  logic [7:0]   result_session [2];
  logic [127:0] result_header [2];
  logic [63:0]  result_sequence [2];
  logic         result_pass [2];
  logic         taken [2];
  logic         taken_backup [2];

  otx_lookup #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_lookup (
    .clk_fast          (clk_fast),
    .clk_host          (clk_host),
    .reset_fast        (reset_fast),
    .reset_host        (reset_host),
    .quiet             (quiet),
    .closing           (closing),
    .fill_enable       (fill_enable),
    .phase             (phase),
    .scan_en           (scan_en),
    .req0_valid        (req0_valid),
    .req0_ready        (req0_ready),
    .req0_data         (req0_data),
    .req1_valid        (req1_valid),
    .req1_ready        (req1_ready),
    .req1_data         (req1_data),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .port_enable       (port_enable),
    .token_tick        (token_tick),
    .table_request     (table_request),
    .table_id          (table_id),
    .table_row         (table_row),
    .table_write       (table_write),
    .table_mask        (table_mask),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .request_write_0   (request_write[0]),
    .request_backup_0  (request_backup[0]),
    .request_data_0    (request_data[0]),
    .result_write_0    (result_write[0]),
    .result_session_0  (result_session[0]),
    .result_header_0   (result_header[0]),
    .result_sequence_0 (result_sequence[0]),
    .result_pass_0     (result_pass[0]),
    .taken_0           (taken[0]),
    .taken_backup_0    (taken_backup[0]),
    .request_write_1   (request_write[1]),
    .request_backup_1  (request_backup[1]),
    .request_data_1    (request_data[1]),
    .result_write_1    (result_write[1]),
    .result_session_1  (result_session[1]),
    .result_header_1   (result_header[1]),
    .result_sequence_1 (result_sequence[1]),
    .result_pass_1     (result_pass[1]),
    .taken_1           (taken[1]),
    .taken_backup_1    (taken_backup[1])
  );

  // TRANSMIT PORTS
  logic [63:0] txd [2];
  logic [7:0]  txc [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         head_valid;
    logic [255:0] head_request;
    logic         take;
    logic         result_wait;
    logic         result_load;
    logic [7:0]   load_session;
    logic [111:0] load_header;
    logic         load_format;
    logic [63:0]  load_sequence;
    logic         load_pass;

    otx_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clock           (clk_line),
      .reset           (reset_line),
      .scan_enable     (scan_en),
      .request_write   (request_write[p]),
      .request_backup  (request_backup[p]),
      .request_data    (request_data[p]),
      .result_write    (result_write[p]),
      .result_session  (result_session[p]),
      .result_header   (result_header[p]),
      .result_sequence (result_sequence[p]),
      .result_pass     (result_pass[p]),
      .taken           (taken[p]),
      .taken_backup    (taken_backup[p]),
      .head_valid      (head_valid),
      .head_request    (head_request),
      .take            (take),
      .result_wait     (result_wait),
      .result_load     (result_load),
      .load_session    (load_session),
      .load_header     (load_header),
      .load_format     (load_format),
      .load_sequence   (load_sequence),
      .load_pass       (load_pass)
    );

    otx_encoder u_encoder (
      .clock         (clk_line),
      .reset         (reset_line),
      .scan_enable   (scan_en),
      .dst_mac       (dst_mac[p]),
      .src_mac       (src_mac[p]),
      .src_ip        (src_ip[p]),
      .sender_id     (sender_id[p]),
      .target_id     (target_id[p]),
      .head_valid    (head_valid),
      .head_request  (head_request),
      .take          (take),
      .result_wait   (result_wait),
      .result_load   (result_load),
      .load_session  (load_session),
      .load_header   (load_header),
      .load_format   (load_format),
      .load_sequence (load_sequence),
      .load_pass     (load_pass),
      .txd           (txd[p]),
      .txc           (txc[p])
    );
  end

  assign xlgmii0_txd = txd[0];
  assign xlgmii0_txc = txc[0];
  assign xlgmii1_txd = txd[1];
  assign xlgmii1_txc = txc[1];

  // SCAN
  assign scan_out = 16'h0;

endmodule
