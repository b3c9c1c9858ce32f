// OTX order-entry transmit engine, two request ports to two XLGMII transmit ports.
`ifndef OTX_QUEUE_DEPTH
`define OTX_QUEUE_DEPTH 4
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

  // REQUEST PORTS
  logic         request_valid [2];
  logic [255:0] request_word [2];
  logic         request_hold [2];

  otx_request u_request_0 (
    .clock         (clk_host),
    .reset         (reset_host),
    .quiet         (quiet),
    .enable        (port_enable[0]),
    .hold          (request_hold[0]),
    .valid         (req0_valid),
    .ready         (req0_ready),
    .data          (req0_data),
    .request_valid (request_valid[0]),
    .request_word  (request_word[0])
  );

  otx_request u_request_1 (
    .clock         (clk_host),
    .reset         (reset_host),
    .quiet         (quiet),
    .enable        (port_enable[1]),
    .hold          (request_hold[1]),
    .valid         (req1_valid),
    .ready         (req1_ready),
    .data          (req1_data),
    .request_valid (request_valid[1]),
    .request_word  (request_word[1])
  );

  // TABLE PIPELINE
  logic         operation_valid;
  logic [3:0]   operation_kind;
  logic [255:0] operation_word;
  logic [127:0] header_row;
  logic [63:0]  sequence_row;
  logic [31:0]  token_row;
  logic [63:0]  position_row;
  logic [127:0] limits_row;
  logic [127:0] instrument_row;
  logic         writeback_sequence;
  logic         writeback_token;
  logic [7:0]   writeback_row;
  logic [63:0]  writeback_sequence_data;
  logic [31:0]  writeback_token_data;
  logic         fill_read;
  logic         fill_write;
  logic [7:0]   fill_row;
  logic [63:0]  fill_position;
  logic [63:0]  fill_read_data;
  logic [63:0]  check_position;
  logic         check_pass;
  logic         request_write [2];
  logic [255:0] request_data [2];
  logic         result_write [2];
  logic [7:0]   result_session [2];
  logic [127:0] result_header [2];
  logic [63:0]  result_sequence [2];
  logic         result_pass [2];
  logic         taken [2];

  otx_lookup u_lookup (
    .clock                   (clk_fast),
    .reset                   (reset_fast),
    .quiet                   (quiet),
    .phase                   (phase),
    .request_valid_0         (request_valid[0]),
    .request_word_0          (request_word[0]),
    .request_valid_1         (request_valid[1]),
    .request_word_1          (request_word[1]),
    .request_hold_0          (request_hold[0]),
    .request_hold_1          (request_hold[1]),
    .table_request           (table_request),
    .table_id                (table_id),
    .table_row               (table_row),
    .table_write             (table_write),
    .table_mask              (table_mask),
    .table_wdata             (table_wdata),
    .table_done              (table_done),
    .table_rdata             (table_rdata),
    .operation_valid         (operation_valid),
    .operation_kind          (operation_kind),
    .operation_word          (operation_word),
    .header_row              (header_row),
    .sequence_row            (sequence_row),
    .token_row               (token_row),
    .position_row            (position_row),
    .limits_row              (limits_row),
    .instrument_row          (instrument_row),
    .writeback_sequence      (writeback_sequence),
    .writeback_token         (writeback_token),
    .writeback_row           (writeback_row),
    .writeback_sequence_data (writeback_sequence_data),
    .writeback_token_data    (writeback_token_data),
    .fill_read               (fill_read),
    .fill_write              (fill_write),
    .fill_row                (fill_row),
    .fill_position           (fill_position),
    .fill_read_data          (fill_read_data)
  );

  otx_fill u_fill (
    .clk_host       (clk_host),
    .clk_fast       (clk_fast),
    .reset_host     (reset_host),
    .reset_fast     (reset_fast),
    .quiet          (quiet),
    .fill_enable    (fill_enable),
    .phase          (phase),
    .valid          (fill_valid),
    .ready          (fill_ready),
    .data           (fill_data),
    .fill_read      (fill_read),
    .fill_write     (fill_write),
    .fill_row       (fill_row),
    .fill_position  (fill_position),
    .fill_read_data (fill_read_data)
  );

  otx_checks u_checks (
    .clock           (clk_fast),
    .price           (operation_word[63:32]),
    .quantity        (operation_word[95:64]),
    .side            (operation_word[9]),
    .instrument_high (operation_word[31:26]),
    .limits_row      (limits_row),
    .instrument_row  (instrument_row),
    .position        (check_position),
    .pass            (check_pass)
  );

  otx_session u_session (
    .clock                   (clk_fast),
    .reset                   (reset_fast),
    .phase                   (phase),
    .token_tick              (token_tick),
    .operation_valid         (operation_valid),
    .operation_kind          (operation_kind),
    .operation_word          (operation_word),
    .header_row              (header_row),
    .sequence_row            (sequence_row),
    .token_row               (token_row),
    .position_row            (position_row),
    .check_position          (check_position),
    .check_pass              (check_pass),
    .writeback_sequence      (writeback_sequence),
    .writeback_token         (writeback_token),
    .writeback_row           (writeback_row),
    .writeback_sequence_data (writeback_sequence_data),
    .writeback_token_data    (writeback_token_data),
    .request_write_0         (request_write[0]),
    .request_data_0          (request_data[0]),
    .result_write_0          (result_write[0]),
    .result_session_0        (result_session[0]),
    .result_header_0         (result_header[0]),
    .result_sequence_0       (result_sequence[0]),
    .result_pass_0           (result_pass[0]),
    .taken_0                 (taken[0]),
    .request_write_1         (request_write[1]),
    .request_data_1          (request_data[1]),
    .result_write_1          (result_write[1]),
    .result_session_1        (result_session[1]),
    .result_header_1         (result_header[1]),
    .result_sequence_1       (result_sequence[1]),
    .result_pass_1           (result_pass[1]),
    .taken_1                 (taken[1])
  );

  // TRANSMIT PORTS
  logic [63:0] txd [2];
  logic [7:0]  txc [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         head_valid;
    logic [511:0] head_entry;

    otx_queue #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clock           (clk_line),
      .reset           (reset_line),
      .scan_en         (scan_en),
      .request_write   (request_write[p]),
      .request_data    (request_data[p]),
      .result_write    (result_write[p]),
      .result_session  (result_session[p]),
      .result_header   (result_header[p]),
      .result_sequence (result_sequence[p]),
      .result_pass     (result_pass[p]),
      .head_valid      (head_valid),
      .head_entry      (head_entry),
      .take            (taken[p])
    );

    otx_encoder u_encoder (
      .clock      (clk_line),
      .reset      (reset_line),
      .head_valid (head_valid),
      .head_entry (head_entry),
      .taken      (taken[p]),
      .dst_mac    (dst_mac[p]),
      .src_mac    (src_mac[p]),
      .src_ip     (src_ip[p]),
      .sender_id  (sender_id[p]),
      .target_id  (target_id[p]),
      .txd        (txd[p]),
      .txc        (txc[p])
    );
  end

  assign xlgmii0_txd = txd[0];
  assign xlgmii0_txc = txc[0];
  assign xlgmii1_txd = txd[1];
  assign xlgmii1_txc = txc[1];

  // SCAN
  assign scan_out = 16'h0;

endmodule
