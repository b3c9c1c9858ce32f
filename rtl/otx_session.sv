// Sequence, token and position forwarding, verdict, write-back and token refill.
module otx_session (
  input  logic         clk_fast,
  input  logic         reset_fast,
  input  logic [1:0]   phase,
  input  logic         scan_en,
  input  logic [15:0]  token_tick,

  input  logic         stage1_request,          // operation kinds, one-hot, for one cycle
  input  logic         stage1_backup,
  input  logic         stage1_apb_sequence,
  input  logic         stage1_apb_token,
  input  logic         stage1_sweep,
  input  logic         stage1_port,
  input  logic [7:0]   stage1_session,
  input  logic [63:0]  stage1_sequence_row,     // read registers, held until the next read
  input  logic [127:0] stage1_header_row,
  input  logic [31:0]  stage1_token_row,
  input  logic [127:0] stage1_limits_row,
  input  logic [63:0]  stage1_position_row,
  input  logic [127:0] stage1_instrument_row,
  input  logic [31:0]  stage1_price,
  input  logic [31:0]  stage1_quantity,
  input  logic         stage1_side,
  input  logic [5:0]   stage1_instrument_high,

  input  logic         table_write,             // held by the bridge until done
  input  logic [1:0]   table_mask,
  input  logic [63:0]  table_wdata,
  output logic         writeback_apb,           // the writeback is an APB access
  output logic [63:0]  table_rdata,

  input  logic         fill_latest_valid,
  input  logic [7:0]   fill_latest_row,
  input  logic [63:0]  fill_latest_value,
  input  logic         fill_previous_valid,
  input  logic [7:0]   fill_previous_row,
  input  logic [63:0]  fill_previous_value,

  output logic         writeback_sequence,      // taken at the next even edge
  output logic         writeback_token,
  output logic [7:0]   writeback_row,
  output logic [63:0]  writeback_sequence_data,
  output logic [31:0]  writeback_token_data,

  output logic         sweep_due,
  output logic         sweep_urgent,
  output logic [7:0]   sweep_row,
  input  logic         sweep_taken,

  output logic [1:0]   result_write,            // held for a line cycle
  output logic [7:0]   result_session,
  output logic [127:0] result_header,
  output logic [63:0]  result_sequence,
  output logic         result_pass,
  output logic [1:0]   verdict                  // request verdict of each port registered
);

  // An operation's read edge is R. Read slots are odd-phase edges, so stages
  // R+1, R+3 and R+5 are even edges, and every stage register holds its data
  // for two cycles until the next operation arrives.
  logic line_edge_next;

  assign line_edge_next = phase[0];

  // HISTORY OF WRITE-BACKS
  // history0 holds the result of the operation two slots back until its write
  // at R+7, history1 the one before it. The operation three slots back is taken
  // from history1 in stage 2, before it moves on.
  logic        history0_sequence_valid;
  logic        history0_token_valid;
  logic        history0_apb;
  logic [7:0]  history0_row;
  logic [63:0] history0_sequence;
  logic [31:0] history0_token;
  logic        history0_token_nonzero;
  logic        history1_sequence_valid;
  logic        history1_token_valid;
  logic [7:0]  history1_row;
  logic [63:0] history1_sequence;
  logic [31:0] history1_token;
  logic        history1_token_nonzero;

  // TICK AND SWEEP
  // The prescaler counts up to TOKEN_TICK, so a new value takes effect within
  // one of its own periods. It moves only at host edges, so its end flag is
  // registered and is settled three cycles before it is used.
  logic [15:0] prescale;
  logic        prescale_done;
  logic [15:0] tick;
  logic        tick_event;

  assign tick_event = (phase == 2'd3) & prescale_done;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      prescale      <= 16'd0;
      prescale_done <= 1'b1;
      tick          <= 16'd0;
      sweep_due    <= 1'b0;
      sweep_urgent <= 1'b0;
      sweep_row    <= 8'd0;
    end else begin
      if (phase == 2'd3) begin
        prescale <= tick_event ? 16'd0 : prescale + 16'd1;
      end
      prescale_done <= prescale >= token_tick;
      if (tick_event) begin
        tick <= tick + 16'd1;
      end
      sweep_due    <= tick_event | (sweep_due & ~sweep_taken);
      sweep_urgent <= (tick_event & sweep_due & ~sweep_taken) | (sweep_urgent & ~sweep_taken);
      if (sweep_taken) begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

  // STAGE 2: MATCHES, ELAPSED TICKS AND ROOM
  logic stage1_valid;

  assign stage1_valid = stage1_request | stage1_backup | stage1_apb_sequence | stage1_apb_token | stage1_sweep;

  logic        stage3_request;
  logic        stage3_backup;
  logic        stage3_apb_sequence;
  logic        stage3_apb_token;
  logic        stage3_sweep;
  logic [7:0]  stage3_session;

  logic        stage3_writes_sequence;
  logic        stage3_writes_token;
  logic        near_same_row;
  logic        middle_same_row;
  logic        far_same_row;

  assign stage3_writes_sequence = stage3_request | stage3_backup | stage3_apb_sequence;
  assign stage3_writes_token    = stage3_request | stage3_apb_token | stage3_sweep;
  assign near_same_row          = stage3_session == stage1_session;
  assign middle_same_row        = history0_row == stage1_session;
  assign far_same_row           = history1_row == stage1_session;

  logic [15:0] elapsed;
  logic [16:0] room;

  otx_adder #(
    .WIDTH (16)
  ) u_elapsed (
    .a        (tick),
    .b        (~stage1_token_row[31:16]),
    .carry_in (1'b1),
    .sum      (elapsed)
  );

  otx_adder #(
    .WIDTH (17)
  ) u_room (
    .a        ({1'b0, stage1_limits_row[127:112]}),
    .b        ({1'b1, ~stage1_token_row[15:0]}),
    .carry_in (1'b1),
    .sum      (room)
  );

  logic        stage2_request;
  logic        stage2_backup;
  logic        stage2_apb_sequence;
  logic        stage2_apb_token;
  logic        stage2_sweep;
  logic        stage2_port;
  logic [7:0]  stage2_session;
  logic        stage2_enable;
  logic        stage2_format;
  logic        stage2_sequence_near;
  logic        stage2_sequence_middle;
  logic        stage2_sequence_far;
  logic        stage2_token_near;
  logic        stage2_token_middle;
  logic        stage2_token_far;
  logic [15:0] stage2_elapsed;
  logic [16:0] stage2_room;
  logic [15:0] stage2_tokens;
  logic [15:0] stage2_burst;
  logic [7:0]  stage2_rate;
  logic [15:0] stage2_stamp;
  logic        stage2_tokens_nonzero;
  logic        stage2_burst_nonzero;
  logic        stage2_rate_nonzero;
  logic        stage2_clock;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      stage2_request      <= 1'b0;
      stage2_backup       <= 1'b0;
      stage2_apb_sequence <= 1'b0;
      stage2_apb_token    <= 1'b0;
      stage2_sweep        <= 1'b0;
    end else begin
      stage2_request      <= stage1_request;
      stage2_backup       <= stage1_backup;
      stage2_apb_sequence <= stage1_apb_sequence;
      stage2_apb_token    <= stage1_apb_token;
      stage2_sweep        <= stage1_sweep;
    end
  end

  otx_clock_gate u_stage2_gate (
    .clock       (clk_fast),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_port            <= stage1_port;
    stage2_session         <= stage1_session;
    stage2_enable          <= stage1_header_row[120];
    stage2_format          <= stage1_header_row[121];
    stage2_sequence_near   <= stage3_writes_sequence & near_same_row;
    stage2_sequence_middle <= history0_sequence_valid & middle_same_row;
    stage2_sequence_far    <= history1_sequence_valid & far_same_row;
    stage2_token_near      <= stage3_writes_token & near_same_row;
    stage2_token_middle    <= history0_token_valid & middle_same_row;
    stage2_token_far       <= history1_token_valid & far_same_row;
    stage2_elapsed         <= elapsed;
    stage2_room            <= room;
    stage2_tokens          <= stage1_token_row[15:0];
    stage2_burst           <= stage1_limits_row[127:112];
    stage2_rate            <= stage1_limits_row[111:104];
    stage2_stamp           <= tick;
    stage2_tokens_nonzero  <= |stage1_token_row[15:0];
    stage2_burst_nonzero   <= |stage1_limits_row[127:112];
    stage2_rate_nonzero    <= |stage1_limits_row[111:104];
  end

  // STAGE 3: OLDER HISTORY, POSITION AND PRODUCT ROWS
  logic        stage2_valid;
  logic [63:0] sequence_older;
  logic [31:0] token_older;
  logic        token_older_nonzero;
  logic        token_older_memory;

  assign stage2_valid        = stage2_request | stage2_backup | stage2_apb_sequence | stage2_apb_token | stage2_sweep;
  assign sequence_older      = stage2_sequence_middle ? history0_sequence : (stage2_sequence_far ? history1_sequence : stage1_sequence_row);
  assign token_older         = stage2_token_middle ? history0_token : history1_token;
  assign token_older_nonzero = stage2_token_middle ? history0_token_nonzero : history1_token_nonzero;
  assign token_older_memory  = ~stage2_token_middle & ~stage2_token_far;

  // A port 0 request finds the fill from before its host edge in the latest
  // entry, and must not see the one registered at that edge. A port 1 request
  // sees that one in the latest entry and the older one in the previous entry,
  // because both are written after its read.
  logic        fill_latest_hit;
  logic        fill_previous_hit;
  logic [63:0] position;

  assign fill_latest_hit   = fill_latest_valid & (fill_latest_row == stage2_session);
  assign fill_previous_hit = stage2_port & fill_previous_valid & (fill_previous_row == stage2_session);
  assign position          = fill_latest_hit ? fill_latest_value : (fill_previous_hit ? fill_previous_value : stage1_position_row);

  // Elapsed ticks times rate in carry-save form, eight rows reduced to two.
  logic [23:0] product_rows [8];
  logic [23:0] level1 [6];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];
  logic [23:0] product_sum;
  logic [23:0] product_carry;

  for (genvar j = 0; j < 8; j++) begin : g_rows
    assign product_rows[j] = stage2_rate[j] ? (24'(stage2_elapsed) << j) : 24'd0;
  end

  assign level1[0]     = product_rows[0] ^ product_rows[1] ^ product_rows[2];
  assign level1[1]     = ((product_rows[0] & product_rows[1]) | (product_rows[0] & product_rows[2]) | (product_rows[1] & product_rows[2])) << 1;
  assign level1[2]     = product_rows[3] ^ product_rows[4] ^ product_rows[5];
  assign level1[3]     = ((product_rows[3] & product_rows[4]) | (product_rows[3] & product_rows[5]) | (product_rows[4] & product_rows[5])) << 1;
  assign level1[4]     = product_rows[6];
  assign level1[5]     = product_rows[7];
  assign level2[0]     = level1[0] ^ level1[1] ^ level1[2];
  assign level2[1]     = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
  assign level2[2]     = level1[3] ^ level1[4] ^ level1[5];
  assign level2[3]     = ((level1[3] & level1[4]) | (level1[3] & level1[5]) | (level1[4] & level1[5])) << 1;
  assign level3[0]     = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1]     = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
  assign level3[2]     = level2[3];
  assign product_sum   = level3[0] ^ level3[1] ^ level3[2];
  assign product_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;

  logic        stage3_port;
  logic        stage3_enable;
  logic        stage3_format;
  logic        stage3_sequence_near;
  logic        stage3_token_near;
  logic [63:0] stage3_sequence_older;
  logic [31:0] stage3_token_older;
  logic        stage3_token_older_nonzero;
  logic        stage3_token_older_memory;
  logic [63:0] stage3_position;
  logic [23:0] stage3_product_sum;
  logic [23:0] stage3_product_carry;
  logic [15:0] stage3_tokens;
  logic [15:0] stage3_burst;
  logic [16:0] stage3_room;
  logic [15:0] stage3_stamp;
  logic        stage3_tokens_nonzero;
  logic        stage3_burst_nonzero;
  logic        stage3_product_nonzero;
  logic [127:0] header_hold;
  logic        stage3_clock;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      stage3_request      <= 1'b0;
      stage3_backup       <= 1'b0;
      stage3_apb_sequence <= 1'b0;
      stage3_apb_token    <= 1'b0;
      stage3_sweep        <= 1'b0;
    end else begin
      stage3_request      <= stage2_request;
      stage3_backup       <= stage2_backup;
      stage3_apb_sequence <= stage2_apb_sequence;
      stage3_apb_token    <= stage2_apb_token;
      stage3_sweep        <= stage2_sweep;
    end
  end

  otx_clock_gate u_stage3_gate (
    .clock       (clk_fast),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_port                <= stage2_port;
    stage3_session             <= stage2_session;
    stage3_enable              <= stage2_enable;
    stage3_format              <= stage2_format;
    stage3_sequence_near       <= stage2_sequence_near;
    stage3_token_near          <= stage2_token_near;
    stage3_sequence_older      <= sequence_older;
    stage3_token_older         <= token_older;
    stage3_token_older_nonzero <= token_older_nonzero;
    stage3_token_older_memory  <= token_older_memory;
    stage3_position            <= position;
    stage3_product_sum         <= product_sum;
    stage3_product_carry       <= product_carry;
    stage3_tokens              <= stage2_tokens;
    stage3_burst               <= stage2_burst;
    stage3_room                <= stage2_room;
    stage3_stamp               <= stage2_stamp;
    stage3_tokens_nonzero      <= stage2_tokens_nonzero;
    stage3_burst_nonzero       <= stage2_burst_nonzero;
    stage3_product_nonzero     <= stage2_rate_nonzero & (|stage2_elapsed);
    header_hold                <= stage1_header_row;
  end

  // CHECKS
  logic checks_pass;

  otx_checks u_checks (
    .clock           (clk_fast),
    .price           (stage1_price),
    .quantity        (stage1_quantity),
    .side            (stage1_side),
    .instrument_high (stage1_instrument_high),
    .limits_row      (stage1_limits_row),
    .instrument_row  (stage1_instrument_row),
    .position        (stage3_position),
    .pass            (checks_pass)
  );

  // STAGE 4: NEAREST HISTORY, ADVANCE AND REFILL
  // This mux closes the one-cycle forwarding loop: the operation one slot back
  // registered its result into history0 at this stage's start. The advanced
  // sequence is added here too, so that each half of the loop has one adder
  // or the verdict, not both.
  logic        stage3_valid;
  logic [63:0] sequence_forward;
  logic [31:0] token_forward;
  logic        token_forward_nonzero;
  logic        token_forward_memory;

  assign stage3_valid          = stage3_request | stage3_backup | stage3_apb_sequence | stage3_apb_token | stage3_sweep;
  assign sequence_forward      = stage3_sequence_near ? history0_sequence : stage3_sequence_older;
  assign token_forward         = stage3_token_near ? history0_token : stage3_token_older;
  assign token_forward_nonzero = stage3_token_near ? history0_token_nonzero : stage3_token_older_nonzero;
  assign token_forward_memory  = ~stage3_token_near & stage3_token_older_memory;

  logic [31:0] tcp_next;
  logic [31:0] message_next;

  otx_adder #(
    .WIDTH (32)
  ) u_tcp (
    .a        (sequence_forward[31:0]),
    .b        (stage3_format ? 32'd142 : 32'd70),
    .carry_in (1'b0),
    .sum      (tcp_next)
  );

  otx_adder #(
    .WIDTH (32)
  ) u_message (
    .a        (sequence_forward[63:32]),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (message_next)
  );

  // Refill: tokens + product, or burst when the product reaches burst - tokens.
  // Only the low half of the refill sum and the sign of the comparison are
  // used.
  logic [24:0] refill_sum_bits;
  logic [24:0] refill_carry_bits;
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] refill_total;
  logic [25:0] over_total;
  // verilator lint_on UNUSEDSIGNAL
  logic [25:0] room_extended;
  logic [25:0] over_sum_bits;
  logic [25:0] over_carry_bits;
  logic        refill_over;
  logic [15:0] refill_tokens;
  logic        refill_nonzero;

  assign refill_sum_bits   = {1'b0, stage3_product_sum} ^ {1'b0, stage3_product_carry} ^ 25'(stage3_tokens);
  assign refill_carry_bits = (({1'b0, stage3_product_sum} & {1'b0, stage3_product_carry}) | ({1'b0, stage3_product_sum} & 25'(stage3_tokens)) | ({1'b0, stage3_product_carry} & 25'(stage3_tokens))) << 1;

  otx_adder #(
    .WIDTH (25)
  ) u_refill (
    .a        (refill_sum_bits),
    .b        (refill_carry_bits),
    .carry_in (1'b0),
    .sum      (refill_total)
  );

  assign room_extended   = ~{{9{stage3_room[16]}}, stage3_room};
  assign over_sum_bits   = {2'b0, stage3_product_sum} ^ {2'b0, stage3_product_carry} ^ room_extended;
  assign over_carry_bits = (({2'b0, stage3_product_sum} & {2'b0, stage3_product_carry}) | ({2'b0, stage3_product_sum} & room_extended) | ({2'b0, stage3_product_carry} & room_extended)) << 1;

  otx_adder #(
    .WIDTH (26)
  ) u_over (
    .a        (over_sum_bits),
    .b        (over_carry_bits),
    .carry_in (1'b1),
    .sum      (over_total)
  );

  assign refill_over    = ~over_total[25];
  assign refill_tokens  = refill_over ? stage3_burst : refill_total[15:0];
  assign refill_nonzero = refill_over ? stage3_burst_nonzero : (stage3_tokens_nonzero | stage3_product_nonzero);

  logic        stage4_request;
  logic        stage4_backup;
  logic        stage4_apb_sequence;
  logic        stage4_apb_token;
  logic        stage4_sweep;
  logic        stage4_port;
  logic [7:0]  stage4_session;
  logic        stage4_enable;
  logic [63:0] stage4_sequence;
  logic [63:0] stage4_advanced;
  logic [31:0] stage4_token;
  logic        stage4_token_nonzero;
  logic        stage4_token_memory;
  logic [31:0] stage4_refill;
  logic        stage4_refill_nonzero;
  logic        stage4_clock;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      stage4_request      <= 1'b0;
      stage4_backup       <= 1'b0;
      stage4_apb_sequence <= 1'b0;
      stage4_apb_token    <= 1'b0;
      stage4_sweep        <= 1'b0;
    end else begin
      stage4_request      <= stage3_request;
      stage4_backup       <= stage3_backup;
      stage4_apb_sequence <= stage3_apb_sequence;
      stage4_apb_token    <= stage3_apb_token;
      stage4_sweep        <= stage3_sweep;
    end
  end

  otx_clock_gate u_stage4_gate (
    .clock       (clk_fast),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clock (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_port           <= stage3_port;
    stage4_session        <= stage3_session;
    stage4_enable         <= stage3_enable;
    stage4_sequence       <= sequence_forward;
    stage4_advanced       <= {message_next, tcp_next};
    stage4_token          <= token_forward;
    stage4_token_nonzero  <= token_forward_nonzero;
    stage4_token_memory   <= token_forward_memory;
    stage4_refill         <= {stage3_stamp, refill_tokens};
    stage4_refill_nonzero <= refill_nonzero;
  end

  // STAGE 5: VERDICT AND UPDATE
  logic        stage4_valid;
  logic [31:0] token_input;
  logic        token_input_nonzero;
  logic [1:0]  primary_pass;
  logic        request_pass;
  logic        pass;
  logic        advance;
  logic        take;

  assign stage4_valid        = stage4_request | stage4_backup | stage4_apb_sequence | stage4_apb_token | stage4_sweep;
  assign token_input         = stage4_token_memory ? stage4_refill : stage4_token;
  assign token_input_nonzero = stage4_token_memory ? stage4_refill_nonzero : stage4_token_nonzero;
  assign request_pass        = checks_pass & stage4_enable & token_input_nonzero;
  assign pass                = stage4_request ? request_pass : primary_pass[stage4_port];
  assign advance             = (stage4_request | stage4_backup) & pass;
  assign take                = stage4_request & request_pass;

  logic [15:0] tokens_next;

  otx_adder #(
    .WIDTH (16)
  ) u_tokens (
    .a        (token_input[15:0]),
    .b        (16'hffff),
    .carry_in (1'b0),
    .sum      (tokens_next)
  );

  // APB word mask, merged after forwarding
  logic [63:0] sequence_base;
  logic [31:0] token_base;
  logic        token_base_nonzero;
  logic        token_written;

  assign sequence_base[31:0]  = (stage4_apb_sequence & table_write & table_mask[0]) ? table_wdata[31:0] : stage4_sequence[31:0];
  assign sequence_base[63:32] = (stage4_apb_sequence & table_write & table_mask[1]) ? table_wdata[63:32] : stage4_sequence[63:32];
  assign token_written        = stage4_apb_token & table_write & table_mask[0];
  assign token_base           = token_written ? table_wdata[31:0] : token_input;
  assign token_base_nonzero   = token_written ? (|table_wdata[15:0]) : token_input_nonzero;

  logic [63:0] sequence_result;
  logic [31:0] token_result;
  logic        token_result_nonzero;

  assign sequence_result      = advance ? stage4_advanced : sequence_base;
  assign token_result         = take ? {token_input[31:16], tokens_next} : token_base;
  assign token_result_nonzero = take ? (|token_input[15:1]) : token_base_nonzero;

  // HISTORY REGISTERS
  logic history0_clock;
  logic history1_clock;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      history0_sequence_valid <= 1'b0;
      history0_token_valid    <= 1'b0;
      history0_apb            <= 1'b0;
      history1_sequence_valid <= 1'b0;
      history1_token_valid    <= 1'b0;
    end else if (line_edge_next) begin
      history0_sequence_valid <= stage4_request | stage4_backup | stage4_apb_sequence;
      history0_token_valid    <= stage4_request | stage4_apb_token | stage4_sweep;
      history0_apb            <= stage4_apb_sequence | stage4_apb_token;
      history1_sequence_valid <= history0_sequence_valid;
      history1_token_valid    <= history0_token_valid;
    end
  end

  otx_clock_gate u_history0_gate (
    .clock       (clk_fast),
    .enable      (line_edge_next & stage4_valid),
    .test_enable (scan_en),
    .gated_clock (history0_clock)
  );

  always_ff @(posedge history0_clock) begin
    history0_row           <= stage4_session;
    history0_sequence      <= sequence_result;
    history0_token         <= token_result;
    history0_token_nonzero <= token_result_nonzero;
  end

  otx_clock_gate u_history1_gate (
    .clock       (clk_fast),
    .enable      (line_edge_next & (history0_sequence_valid | history0_token_valid)),
    .test_enable (scan_en),
    .gated_clock (history1_clock)
  );

  always_ff @(posedge history1_clock) begin
    history1_row           <= history0_row;
    history1_sequence      <= history0_sequence;
    history1_token         <= history0_token;
    history1_token_nonzero <= history0_token_nonzero;
  end

  assign writeback_sequence      = history0_sequence_valid;
  assign writeback_token         = history0_token_valid;
  assign writeback_row           = history0_row;
  assign writeback_sequence_data = history0_sequence;
  assign writeback_token_data    = history0_token;

  // RESULT PART AND VERDICT
  logic produces_result;
  logic result_clock;

  assign produces_result = stage4_request | stage4_backup;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      result_write <= 2'b00;
      verdict      <= 2'b00;
      primary_pass <= 2'b00;
    end else begin
      if (line_edge_next) begin
        result_write[0] <= (stage4_request & ~stage4_port) | (stage4_backup & stage4_port);
        result_write[1] <= (stage4_request & stage4_port) | (stage4_backup & ~stage4_port);
        verdict[0]      <= stage4_request & ~stage4_port;
        verdict[1]      <= stage4_request & stage4_port;
      end
      if (stage4_request) begin
        primary_pass[stage4_port] <= request_pass;
      end
    end
  end

  otx_clock_gate u_result_gate (
    .clock       (clk_fast),
    .enable      (line_edge_next & produces_result),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_session  <= stage4_session;
    result_header   <= header_hold;
    result_sequence <= stage4_sequence;
    result_pass     <= pass;
  end

  // APB COMPLETION
  // A read returns the forwarded row, the refill included, which is also what
  // it writes back. The access is done when that writeback reaches the memory.
  logic apb_operation;

  assign apb_operation = stage4_apb_sequence | stage4_apb_token;
  assign writeback_apb = history0_apb;

  always_ff @(posedge clk_fast) begin
    if (apb_operation) begin
      table_rdata <= stage4_apb_sequence ? stage4_sequence : {32'd0, token_input};
    end
  end

endmodule
