// Table pipeline: request ports, slot schedule, table memories and the fill port.
module otx_lookup #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk_fast,
  input  logic         clk_host,
  input  logic         reset_fast,
  input  logic         reset_host,
  input  logic         quiet,
  input  logic         closing,
  input  logic         fill_enable,
  input  logic [1:0]   phase,
  input  logic         scan_en,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [255:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [255:0] req1_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  input  logic [1:0]   port_enable,
  input  logic [15:0]  token_tick,

  input  logic         table_request,
  input  logic [2:0]   table_id,
  input  logic [9:0]   table_row,
  input  logic         table_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   table_mask,        // words 2 and 3 belong to rows written whole
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] table_wdata,
  output logic         table_done,
  output logic [127:0] table_rdata,

  output logic         request_write_0,
  output logic         request_backup_0,
  output logic [255:0] request_data_0,
  output logic         result_write_0,
  output logic [7:0]   result_session_0,
  output logic [127:0] result_header_0,
  output logic [63:0]  result_sequence_0,
  output logic         result_pass_0,
  input  logic         taken_0,
  input  logic         taken_backup_0,

  output logic         request_write_1,
  output logic         request_backup_1,
  output logic [255:0] request_data_1,
  output logic         result_write_1,
  output logic [7:0]   result_session_1,
  output logic [127:0] result_header_1,
  output logic [63:0]  result_sequence_1,
  output logic         result_pass_1,
  input  logic         taken_1,
  input  logic         taken_backup_1
);

  // REQUEST PORTS
  logic [1:0]   transfer;
  logic [1:0]   transfer_copy;
  logic [1:0]   ready_next;
  logic [1:0]   request_valid;
  logic [255:0] request_word [2];
  logic [1:0]   request_copy;
  logic [1:0]   hold;

  otx_request u_request_0 (
    .clk_host      (clk_host),
    .reset_host    (reset_host),
    .scan_en       (scan_en),
    .valid         (req0_valid),
    .ready         (req0_ready),
    .data          (req0_data),
    .transfer      (transfer[0]),
    .transfer_copy (transfer_copy[0]),
    .ready_next    (ready_next[0]),
    .request_valid (request_valid[0]),
    .request_word  (request_word[0])
  );

  otx_request u_request_1 (
    .clk_host      (clk_host),
    .reset_host    (reset_host),
    .scan_en       (scan_en),
    .valid         (req1_valid),
    .ready         (req1_ready),
    .data          (req1_data),
    .transfer      (transfer[1]),
    .transfer_copy (transfer_copy[1]),
    .ready_next    (ready_next[1]),
    .request_valid (request_valid[1]),
    .request_word  (request_word[1])
  );

  assign request_copy = {request_word[1][8], request_word[0][8]};

  otx_reserve #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_reserve (
    .clk_fast      (clk_fast),
    .reset_fast    (reset_fast),
    .closing       (closing),
    .phase         (phase),
    .port_enable   (port_enable),
    .request_valid (request_valid),
    .request_copy  (request_copy),
    .transfer      (transfer),
    .transfer_copy (transfer_copy),
    .taken         ({taken_1, taken_0}),
    .taken_backup  ({taken_backup_1, taken_backup_0}),
    .hold          (hold),
    .ready_next    (ready_next)
  );

  // COPIES
  // A copy registered at host edge H owns its port's slot in the next host
  // cycle, which is free because the ready was low for that cycle.
  logic [1:0] backup_due;
  logic [7:0] backup_session [2];

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      backup_due <= 2'b00;
    end else if (phase == 2'd3) begin
      backup_due <= request_valid & request_copy;
    end
  end

  // SLOT SCHEDULE
  // Even phases decide the read slot taken at the next edge: phase 0 for
  // port 0, phase 2 for port 1. The memory selects start from a local copy of
  // the phase, placed with them, which is the last phase plus one because the
  // counter only counts up. It differs only while the divider is in reset,
  // when the core is in reset too.
  logic [1:0] slot_phase;

  always_ff @(posedge clk_fast) begin
    slot_phase <= phase + 2'd1;
  end

  logic         slot_open;
  logic         slot_port;
  logic [7:0]   own_session;
  logic [9:0]   own_instrument;
  logic         own_copy;
  logic         own_request;
  logic         own_backup;
  logic         slot_free;
  logic         apb_armed;
  logic         apb_sequence;            // registered decodes of a waiting access
  logic         apb_token;
  logic         apb_pipeline;
  logic         apb_write_slot;
  logic         apb_position;
  logic         sweep_due;
  logic         sweep_urgent;
  logic [7:0]   sweep_row;

  assign slot_open   = ~slot_phase[0];
  assign slot_port   = slot_phase[1];
  assign own_session    = slot_port ? request_word[1][7:0] : request_word[0][7:0];
  assign own_instrument = slot_port ? request_word[1][25:16] : request_word[0][25:16];
  assign own_copy       = slot_port ? request_word[1][8] : request_word[0][8];
  assign own_request = slot_port ? request_valid[1] : request_valid[0];
  assign own_backup  = slot_port ? backup_due[1] : backup_due[0];
  assign slot_free   = slot_open & ~own_request & ~own_backup & ~quiet;

  assign apb_pipeline = apb_sequence | apb_token;

  logic       issue_request;
  logic       issue_backup;
  logic       issue_apb_sequence;
  logic       issue_apb_token;
  logic       issue_sweep;
  logic [7:0] issue_row;
  logic [1:0] issue_bank;

  assign issue_request      = slot_open & own_request;
  assign issue_backup       = slot_open & ~own_request & own_backup;
  assign issue_apb_sequence = slot_free & apb_sequence;
  assign issue_apb_token    = slot_free & apb_token;
  assign issue_sweep        = slot_free & ~apb_pipeline & sweep_due;
  assign issue_bank         = own_instrument[9:8];

  always_comb begin
    if (own_request) begin
      issue_row = own_session;
    end else if (own_backup) begin
      issue_row = backup_session[slot_port];
    end else if (apb_pipeline) begin
      issue_row = table_row[7:0];
    end else begin
      issue_row = sweep_row;
    end
  end

  // SLOT TAKEN FROM A PORT
  // An APB access that found no free slot in a whole host cycle, or a sweep
  // step left over from the last tick, drops one port's ready for the next host
  // cycle. The cooldown covers the two host cycles until that slot comes.
  logic       apb_waited;
  logic       steal;
  logic       steal_turn;
  logic [1:0] steal_cooldown;

  assign steal = (phase == 2'd2) & (steal_cooldown == 2'd0) & ((apb_pipeline & apb_waited & ~issue_apb_sequence & ~issue_apb_token) | (sweep_urgent & ~issue_sweep));

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      apb_waited     <= 1'b0;
      hold           <= 2'b00;
      steal_turn     <= 1'b0;
      steal_cooldown <= 2'd0;
    end else begin
      if (phase == 2'd3) begin
        apb_waited <= apb_pipeline;
      end
      if (phase == 2'd2) begin
        hold <= {steal & steal_turn, steal & ~steal_turn};
        if (steal) begin
          steal_turn     <= ~steal_turn;
          steal_cooldown <= 2'd2;
        end else if (steal_cooldown != 2'd0) begin
          steal_cooldown <= steal_cooldown - 2'd1;
        end
      end
    end
  end

  // APB ACCESS TAKEN
  // A request is taken once, and the next one only after the line has been
  // seen low, so a request still high in its done cycle is never run twice.
  // Nothing is taken while quiet is high, so the bridge ends such an access
  // itself when the core goes into reset. The table decodes are registered
  // with the armed flag, which keeps them out of the memory address paths, and
  // fall together with it when the access is taken.
  logic apb_slot_issue;
  logic fill_claim;
  logic apb_armed_next;

  assign apb_slot_issue = slot_phase[0] & apb_write_slot & ~quiet;
  assign apb_armed_next = ~table_request | (apb_armed & ~(issue_apb_sequence | issue_apb_token | apb_slot_issue | fill_claim));

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      apb_armed      <= 1'b0;
      apb_sequence   <= 1'b0;
      apb_token      <= 1'b0;
      apb_write_slot <= 1'b0;
      apb_position   <= 1'b0;
    end else begin
      apb_armed      <= apb_armed_next;
      apb_sequence   <= apb_armed_next & table_request & (table_id == 3'd0);
      apb_token      <= apb_armed_next & table_request & (table_id == 3'd2);
      apb_write_slot <= apb_armed_next & table_request & ((table_id == 3'd1) | (table_id == 3'd3) | (table_id == 3'd5));
      apb_position   <= apb_armed_next & table_request & (table_id == 3'd4);
    end
  end

  // ISSUE REGISTERS, EDGE R
  logic       issued_request;
  logic       issued_backup;
  logic       issued_apb_sequence;
  logic       issued_apb_token;
  logic       issued_sweep;
  logic       issued_port;
  logic [7:0] issued_row;
  logic [1:0] issued_bank;
  logic       issued_copy;
  logic       issued_slot_read;
  logic [2:0] issued_slot_table;
  logic [1:0] issued_slot_bank;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      issued_request      <= 1'b0;
      issued_backup       <= 1'b0;
      issued_apb_sequence <= 1'b0;
      issued_apb_token    <= 1'b0;
      issued_sweep        <= 1'b0;
      issued_slot_read    <= 1'b0;
    end else begin
      issued_request      <= issue_request;
      issued_backup       <= issue_backup;
      issued_apb_sequence <= issue_apb_sequence;
      issued_apb_token    <= issue_apb_token;
      issued_sweep        <= issue_sweep;
      issued_slot_read    <= apb_slot_issue;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (slot_open) begin
      issued_port <= slot_port;
      issued_row  <= issue_row;
      issued_bank <= issue_bank;
      issued_copy <= own_copy;
    end
    if (apb_slot_issue) begin
      issued_slot_table <= table_write ? 3'd0 : table_id;
      issued_slot_bank  <= table_row[9:8];
    end
  end

  // TABLE MEMORIES
  logic         session_writeback_sequence;
  logic         session_writeback_token;
  logic [7:0]   session_writeback_row;
  logic [63:0]  session_writeback_sequence_data;
  logic [31:0]  session_writeback_token_data;
  logic         fill_memory_enable;
  logic         fill_memory_write;
  logic [7:0]   fill_memory_address;
  logic [63:0]  fill_memory_write_data;

  logic [63:0]  sequence_read;
  logic [127:0] header_read;
  logic [31:0]  token_read;
  logic [127:0] limits_read;
  logic [63:0]  position_read;
  logic [127:0] instrument_read [4];

  logic [7:0]   slot_address;

  assign slot_address = slot_open ? issue_row : table_row[7:0];

  otx_sram_256x64 u_sequence (
    .clock      (clk_fast),
    .reset      (quiet),
    .enable     (slot_open ? (issue_request | issue_backup | issue_apb_sequence) : session_writeback_sequence),
    .write      (~slot_open),
    .address    (slot_open ? issue_row : session_writeback_row),
    .write_data (session_writeback_sequence_data),
    .read_data  (sequence_read)
  );

  otx_sram_256x128 u_header (
    .clock      (clk_fast),
    .reset      (quiet),
    .enable     (slot_open ? (issue_request | issue_backup) : (apb_slot_issue & (table_id == 3'd1))),
    .write      (~slot_open & table_write),
    .address    (slot_address),
    .write_data (table_wdata),
    .read_data  (header_read)
  );

  otx_sram_256x32 u_token (
    .clock      (clk_fast),
    .reset      (quiet),
    .enable     (slot_open ? (issue_request | issue_sweep | issue_apb_token) : session_writeback_token),
    .write      (~slot_open),
    .address    (slot_open ? issue_row : session_writeback_row),
    .write_data (session_writeback_token_data),
    .read_data  (token_read)
  );

  otx_sram_256x128 u_limits (
    .clock      (clk_fast),
    .reset      (quiet),
    .enable     (slot_open ? (issue_request | issue_sweep | issue_apb_token) : (apb_slot_issue & (table_id == 3'd3))),
    .write      (~slot_open & table_write),
    .address    (slot_address),
    .write_data (table_wdata),
    .read_data  (limits_read)
  );

  otx_sram_256x64 u_position (
    .clock      (clk_fast),
    .reset      (quiet),
    .enable     (slot_open ? issue_request : fill_memory_enable),
    .write      (~slot_open & fill_memory_write),
    .address    (slot_open ? issue_row : fill_memory_address),
    .write_data (fill_memory_write_data),
    .read_data  (position_read)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_instrument
    otx_sram_256x128 u_instrument (
      .clock      (clk_fast),
      .reset      (quiet),
      .enable     (slot_open ? (issue_request & (issue_bank == 2'(bank))) : (apb_slot_issue & (table_id == 3'd5) & (table_row[9:8] == 2'(bank)))),
      .write      (~slot_open & table_write),
      .address    (slot_open ? own_instrument[7:0] : table_row[7:0]),
      .write_data (table_wdata),
      .read_data  (instrument_read[bank])
    );
  end

  // READ REGISTERS, EDGE R+1
  // Each table's register loads only after that table was read, because the
  // memory output is undefined in other cycles.
  logic         stage1_request;
  logic         stage1_backup;
  logic         stage1_apb_sequence;
  logic         stage1_apb_token;
  logic         stage1_sweep;
  logic         stage1_port;
  logic [7:0]   stage1_session;
  logic         stage1_copy;
  logic [31:0]  stage1_price;
  logic [31:0]  stage1_quantity;
  logic         stage1_side;
  logic [5:0]   stage1_instrument_high;
  logic [63:0]  stage1_sequence_row;
  logic [127:0] stage1_header_row;
  logic [31:0]  stage1_token_row;
  logic [127:0] stage1_limits_row;
  logic [63:0]  stage1_position_row;
  logic [127:0] stage1_instrument_row;

  logic         issued_any;
  logic         issued_sequence;
  logic         issued_header;
  logic         issued_token;
  logic [31:0]  issued_price;
  logic [31:0]  issued_quantity;
  logic         issued_side;
  logic [5:0]   issued_instrument_high;

  assign issued_any      = issued_request | issued_backup | issued_apb_sequence | issued_apb_token | issued_sweep;
  assign issued_sequence = issued_request | issued_backup | issued_apb_sequence;
  assign issued_header   = issued_request | issued_backup;
  assign issued_token    = issued_request | issued_sweep | issued_apb_token;
  assign issued_price           = issued_port ? request_word[1][63:32] : request_word[0][63:32];
  assign issued_quantity        = issued_port ? request_word[1][95:64] : request_word[0][95:64];
  assign issued_side            = issued_port ? request_word[1][9] : request_word[0][9];
  assign issued_instrument_high = issued_port ? request_word[1][31:26] : request_word[0][31:26];

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      stage1_request      <= 1'b0;
      stage1_backup       <= 1'b0;
      stage1_apb_sequence <= 1'b0;
      stage1_apb_token    <= 1'b0;
      stage1_sweep        <= 1'b0;
    end else begin
      stage1_request      <= issued_request;
      stage1_backup       <= issued_backup;
      stage1_apb_sequence <= issued_apb_sequence;
      stage1_apb_token    <= issued_apb_token;
      stage1_sweep        <= issued_sweep;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (issued_any) begin
      stage1_port    <= issued_port;
      stage1_session <= issued_row;
      stage1_copy    <= issued_copy;
    end
  end

  logic request_clock;
  logic sequence_clock;
  logic header_clock;
  logic token_clock;
  logic position_clock;

  otx_clock_gate u_request_gate (
    .clock       (clk_fast),
    .enable      (issued_request),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    stage1_price           <= issued_price;
    stage1_quantity        <= issued_quantity;
    stage1_side            <= issued_side;
    stage1_instrument_high <= issued_instrument_high;
    stage1_instrument_row  <= instrument_read[issued_bank];
  end

  otx_clock_gate u_sequence_gate (
    .clock       (clk_fast),
    .enable      (issued_sequence),
    .test_enable (scan_en),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    stage1_sequence_row <= sequence_read;
  end

  otx_clock_gate u_header_gate (
    .clock       (clk_fast),
    .enable      (issued_header),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    stage1_header_row <= header_read;
  end

  otx_clock_gate u_token_gate (
    .clock       (clk_fast),
    .enable      (issued_token),
    .test_enable (scan_en),
    .gated_clock (token_clock)
  );

  always_ff @(posedge token_clock) begin
    stage1_token_row  <= token_read;
    stage1_limits_row <= limits_read;
  end

  otx_clock_gate u_position_gate (
    .clock       (clk_fast),
    .enable      (issued_request),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    stage1_position_row <= position_read;
  end

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      backup_session[0] <= 8'd0;
      backup_session[1] <= 8'd0;
    end else if (stage1_request & stage1_copy) begin
      backup_session[stage1_port] <= stage1_header_row[119:112];
    end
  end

  // SESSION PIPELINE
  logic        session_apb;
  logic        session_done;
  logic [63:0] session_rdata;
  logic        sweep_taken;
  logic        fill_latest_valid;
  logic [7:0]  fill_latest_row;
  logic [63:0] fill_latest_value;
  logic        fill_previous_valid;
  logic [7:0]  fill_previous_row;
  logic [63:0] fill_previous_value;
  logic [1:0]  result_write;
  logic [7:0]  result_session;
  logic [127:0] result_header;
  logic [63:0] result_sequence;
  logic        result_pass;
  logic [1:0]  verdict;

  assign sweep_taken = issue_sweep;

  otx_session u_session (
    .clk_fast                (clk_fast),
    .reset_fast              (reset_fast),
    .phase                   (phase),
    .scan_en                 (scan_en),
    .token_tick              (token_tick),
    .stage1_request          (stage1_request),
    .stage1_backup           (stage1_backup),
    .stage1_apb_sequence     (stage1_apb_sequence),
    .stage1_apb_token        (stage1_apb_token),
    .stage1_sweep            (stage1_sweep),
    .stage1_port             (stage1_port),
    .stage1_session          (stage1_session),
    .stage1_sequence_row     (stage1_sequence_row),
    .stage1_header_row       (stage1_header_row),
    .stage1_token_row        (stage1_token_row),
    .stage1_limits_row       (stage1_limits_row),
    .stage1_position_row     (stage1_position_row),
    .stage1_instrument_row   (stage1_instrument_row),
    .stage1_price            (stage1_price),
    .stage1_quantity         (stage1_quantity),
    .stage1_side             (stage1_side),
    .stage1_instrument_high  (stage1_instrument_high),
    .table_write             (table_write),
    .table_mask              (table_mask[1:0]),
    .table_wdata             (table_wdata[63:0]),
    .writeback_apb           (session_apb),
    .table_rdata             (session_rdata),
    .fill_latest_valid       (fill_latest_valid),
    .fill_latest_row         (fill_latest_row),
    .fill_latest_value       (fill_latest_value),
    .fill_previous_valid     (fill_previous_valid),
    .fill_previous_row       (fill_previous_row),
    .fill_previous_value     (fill_previous_value),
    .writeback_sequence      (session_writeback_sequence),
    .writeback_token         (session_writeback_token),
    .writeback_row           (session_writeback_row),
    .writeback_sequence_data (session_writeback_sequence_data),
    .writeback_token_data    (session_writeback_token_data),
    .sweep_due               (sweep_due),
    .sweep_urgent            (sweep_urgent),
    .sweep_row               (sweep_row),
    .sweep_taken             (sweep_taken),
    .result_write            (result_write),
    .result_session          (result_session),
    .result_header           (result_header),
    .result_sequence         (result_sequence),
    .result_pass             (result_pass),
    .verdict                 (verdict)
  );

  // FILL PORT
  logic        fill_done;
  logic [63:0] fill_rdata;

  otx_fill u_fill (
    .clk_fast            (clk_fast),
    .clk_host            (clk_host),
    .reset_fast          (reset_fast),
    .reset_host          (reset_host),
    .quiet               (quiet),
    .closing             (closing),
    .fill_enable         (fill_enable),
    .phase               (phase),
    .scan_en             (scan_en),
    .valid               (fill_valid),
    .ready               (fill_ready),
    .data                (fill_data),
    .table_position      (apb_position),
    .table_row           (table_row[7:0]),
    .table_write         (table_write),
    .table_mask          (table_mask[1:0]),
    .table_wdata         (table_wdata[63:0]),
    .table_claim         (fill_claim),
    .table_done          (fill_done),
    .table_rdata         (fill_rdata),
    .memory_enable       (fill_memory_enable),
    .memory_write        (fill_memory_write),
    .memory_address      (fill_memory_address),
    .memory_write_data   (fill_memory_write_data),
    .memory_read_data    (position_read),
    .latest_valid        (fill_latest_valid),
    .latest_row          (fill_latest_row),
    .latest_value        (fill_latest_value),
    .previous_valid      (fill_previous_valid),
    .previous_row        (fill_previous_row),
    .previous_value      (fill_previous_value)
  );

  // APB COMPLETION
  // Every access is done at the edge at which its memory takes it, with quiet
  // low, so a write that the core reset blocks is never answered as done.
  // Header, limits and instrument accesses answer at the odd edge after their
  // even-phase access. A write answers with zero data.
  logic [127:0] slot_rdata;

  assign session_done = session_apb & ~slot_open & ~quiet;

  always_comb begin
    case (issued_slot_table)
      3'd1:    slot_rdata = header_read;
      3'd3:    slot_rdata = limits_read;
      3'd5:    slot_rdata = instrument_read[issued_slot_bank];
      default: slot_rdata = 128'd0;
    endcase
  end

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      table_done <= 1'b0;
    end else begin
      table_done <= session_done | fill_done | issued_slot_read;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (session_done) begin
      table_rdata <= {64'd0, session_rdata};
    end else if (fill_done) begin
      table_rdata <= {64'd0, fill_rdata};
    end else if (issued_slot_read) begin
      table_rdata <= slot_rdata;
    end
  end

  // QUEUE REQUEST PARTS
  // Each queue takes request parts in read-slot order: queue 0 at the line edge
  // after the slot, queue 1 at the line edge before it. The other port's word is
  // selected in phases 2 and 3, where only backup parts are taken.
  logic word_select;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      request_write_0 <= 1'b0;
      request_write_1 <= 1'b0;
      word_select     <= 1'b0;
    end else begin
      request_write_0 <= ((phase == 2'd0) & request_valid[0]) | ((phase == 2'd2) & backup_due[1]);
      request_write_1 <= ((phase == 2'd0) & request_valid[1]) | ((phase == 2'd2) & request_valid[0] & request_copy[0]);
      word_select     <= (phase == 2'd1) | (phase == 2'd2);
    end
  end

  assign request_data_0   = word_select ? request_word[1] : request_word[0];
  assign request_data_1   = word_select ? request_word[0] : request_word[1];
  assign request_backup_0 = word_select;
  assign request_backup_1 = word_select;

  // QUEUE RESULT PARTS
  assign result_write_0    = result_write[0];
  assign result_session_0  = result_session;
  assign result_header_0   = result_header;
  assign result_sequence_0 = result_sequence;
  assign result_pass_0     = result_pass;
  assign result_write_1    = result_write[1];
  assign result_session_1  = result_session;
  assign result_header_1   = result_header;
  assign result_sequence_1 = result_sequence;
  assign result_pass_1     = result_pass;

  // VERDICT LATENCY
  // The shift register only feeds the assertions and is removed in synthesis.
  logic [1:0] registered;
  logic [7:0] registered_delay [2];

  assign registered = {2{phase == 2'd0}} & request_valid;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      registered_delay[0] <= 8'd0;
      registered_delay[1] <= 8'd0;
    end else begin
      registered_delay[0] <= {registered_delay[0][6:0], registered[0]};
      registered_delay[1] <= {registered_delay[1][6:0], registered[1]};
    end
  end

  always_ff @(posedge clk_fast) begin
    if (!reset_fast) begin
      verdict_port0 : assert (!registered_delay[0][5] || verdict[0]);
      verdict_port1 : assert (!registered_delay[1][7] || verdict[1]);
    end
  end

endmodule
