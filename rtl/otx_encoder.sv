// Cut-through frame encoder of one XLGMII transmit port.
module otx_encoder (
  input  logic         clock,            // clk_line
  input  logic         reset,            // reset_line
  input  logic         scan_enable,

  // PORT CONFIGURATION, clk_fast registers
  input  logic [47:0]  dst_mac,
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ip,
  input  logic [63:0]  sender_id,
  input  logic [63:0]  target_id,

  // QUEUE
  input  logic         head_valid,
  input  logic [255:0] head_request,
  output logic         take,
  output logic         result_wait,
  input  logic         result_load,
  input  logic [7:0]   load_session,
  input  logic [111:0] load_header,
  input  logic         load_format,      // 1 for a FIX frame
  input  logic [63:0]  load_sequence,
  input  logic         load_pass,

  // XLGMII
  output logic [63:0]  txd,
  output logic [7:0]   txc
);

  // CONTROL CHARACTERS
  localparam logic [71:0] START = {8'h01, 64'hD5555555555555FB};
  localparam logic [71:0] TERMINATE = {8'hFF, 64'h07070707070707FD};
  localparam logic [71:0] IDLE = {8'hFF, 64'h0707070707070707};
  localparam logic [71:0] ERROR = {8'hFF, 64'hFEFEFEFEFEFEFEFE};

  // FIX LAYOUT
  // Lower-case letters mark the variable bytes: n MsgSeqNum, x SenderCompID,
  // y TargetCompID, h ClOrdID, i SecurityID, u Side, q OrderQty, o OrdType,
  // p Price, f TimeInForce, c CheckSum. The vertical bar stands for SOH.
  localparam int FIX_LENGTH = 142;
  localparam logic [8*FIX_LENGTH-1:0] FIX_LAYOUT =
    {"8=FIX.4.4|9=119|35=D|34=nnnnnnnnnn|49=xxxxxxxx|56=yyyyyyyy|",
     "11=hhhhhhhhhhhhhhhh|48=iiii|22=8|54=u|38=qqqqqqqqqq|40=o|",
     "44=pppppppppp|59=f|10=ccc|"};

  function automatic logic [7:0] layout_byte(int position);
    return FIX_LAYOUT[8*(FIX_LENGTH-1-position) +: 8];
  endfunction

  function automatic int layout_position(logic [7:0] symbol);
    for (int i = 0; i < FIX_LENGTH; i++) begin
      if (layout_byte(i) == symbol) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Template value of a byte for the checksums: the field's value is added to it.
  function automatic logic [7:0] base_byte(logic [7:0] symbol);
    case (symbol)
      "|":                               return 8'h01;
      "n", "q", "p", "c", "h", "i", "f": return "0";
      "u", "o":                          return "1";
      "x", "y":                          return 8'h00;
      default:                           return symbol;
    endcase
  endfunction

  // Template value of a byte on the wire: the field's bits are ORed into it.
  function automatic logic [7:0] image_byte(logic [7:0] symbol);
    case (symbol)
      "|":                                    return 8'h01;
      "n", "q", "p", "c", "u", "o", "f":      return "0";
      "h", "i", "x", "y":                     return 8'h00;
      default:                                return symbol;
    endcase
  endfunction

  function automatic logic [8*FIX_LENGTH-1:0] fix_image();
    logic [8*FIX_LENGTH-1:0] image;
    for (int i = 0; i < FIX_LENGTH; i++) begin
      image[8*(FIX_LENGTH-1-i) +: 8] = image_byte(layout_byte(i));
    end
    return image;
  endfunction

  // Ones' complement word sum of the whole template, before folding.
  function automatic logic [23:0] fix_word_base();
    logic [23:0] sum;
    sum = '0;
    for (int i = 0; i < FIX_LENGTH; i += 2) begin
      sum += {8'h00, base_byte(layout_byte(i)), base_byte(layout_byte(i + 1))};
    end
    return sum;
  endfunction

  // Byte sum of the template up to the SOH before "10=", modulo 256.
  function automatic logic [7:0] fix_byte_base();
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < layout_position("c") - 3; i++) begin
      sum += base_byte(layout_byte(i));
    end
    return sum;
  endfunction

  localparam logic [8*FIX_LENGTH-1:0] FIX_IMAGE = fix_image();
  localparam int MSGSEQ_AT = layout_position("n");
  localparam int SENDER_AT = layout_position("x");
  localparam int TARGET_AT = layout_position("y");
  localparam int CLORDID_AT = layout_position("h");
  localparam int SECURITY_AT = layout_position("i");
  localparam int SIDE_AT = layout_position("u");
  localparam int QUANTITY_AT = layout_position("q");
  localparam int ORDTYPE_AT = layout_position("o");
  localparam int PRICE_AT = layout_position("p");
  localparam int TIF_AT = layout_position("f");
  localparam int CHECKSUM_AT = layout_position("c");

  // HEADER CONSTANTS
  // Lengths follow from the payloads: 70 binary bytes, 142 FIX bytes.
  localparam logic [15:0] BINARY_IP_LENGTH = 16'd110;
  localparam logic [15:0] FIX_IP_LENGTH = 16'd182;
  localparam logic [23:0] IP_BASE = 24'h4500 + 24'h4000 + 24'h4006;
  localparam logic [23:0] TCP_BASE = 24'h0006 + 24'h5018;
  localparam logic [23:0] BINARY_TCP_BASE = TCP_BASE + 24'd90 + 24'h0046 + 24'h4F00;
  localparam logic [23:0] FIX_TCP_BASE = TCP_BASE + 24'd162 + fix_word_base();
  localparam logic [7:0]  FIX_BYTE_BASE = fix_byte_base();

  function automatic logic [15:0] fold(logic [23:0] sum);
    logic [16:0] partial;
    partial = 17'(sum[15:0]) + 17'(sum[23:16]);
    return partial[15:0] + 16'(partial[16]);
  endfunction

  function automatic logic [63:0] lanes(logic [63:0] wire_order);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = wire_order[8*(7-i) +: 8];
    end
    return word;
  endfunction

  function automatic logic [7:0] hex_ascii(logic [3:0] nibble);
    return (nibble > 4'd9) ? 8'h37 + 8'(nibble) : 8'h30 + 8'(nibble);
  endfunction

  // Value added to the template's "0" by a hexadecimal digit.
  function automatic logic [7:0] hex_delta(logic [3:0] nibble);
    return (nibble > 4'd9) ? 8'd7 + 8'(nibble) : 8'(nibble);
  endfunction

  // SEQUENCER
  // The take is registered one cycle after the head is seen, so a frame starts
  // at the earliest two line edges after its request part is written.
  logic       starting;
  logic       sending;                   // txd holds Start or a data word
  logic [4:0] next_word;                 // index of the word built in this cycle
  logic       format;
  logic       fcs_word;
  logic       frame_end;
  logic       crc_run;

  // Written as selects so that a format still unknown in the first cycles of
  // a frame cannot make them unknown in a four-state simulation.
  assign fcs_word = format ? (next_word == 5'd25) : (next_word == 5'd16);
  assign frame_end = format ? (next_word == 5'd26) : (next_word == 5'd17);
  assign crc_run = (next_word >= 5'd2) & (format ? (next_word < 5'd25) : (next_word < 5'd16));
  assign take = starting;

  always_ff @(posedge clock) begin
    if (reset) begin
      starting <= 1'b0;
      sending <= 1'b0;
      next_word <= '0;
    end else begin
      starting <= head_valid & ~starting & ~sending;
      if (starting) begin
        sending <= 1'b1;
        next_word <= 5'd1;
      end else if (sending) begin
        sending <= ~frame_end;
        next_word <= next_word + 5'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      result_wait <= 1'b0;
    end else if (starting) begin
      result_wait <= ~result_load;
    end else if (result_load) begin
      result_wait <= 1'b0;
    end
  end

  // FRAME IN FLIGHT
  logic request_clock;
  logic result_clock;

  otx_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (starting),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  otx_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (result_load),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  logic [255:0] request;
  logic [47:0]  frame_dst_mac;
  logic [47:0]  frame_src_mac;
  logic [31:0]  frame_src_ip;
  logic [63:0]  frame_sender;
  logic [63:0]  frame_target;

  always_ff @(posedge request_clock) begin
    request <= head_request;
    frame_dst_mac <= dst_mac;
    frame_src_mac <= src_mac;
    frame_src_ip <= src_ip;
    frame_sender <= sender_id;
    frame_target <= target_id;
  end

  logic [7:0]   session;
  logic [111:0] header;
  logic [63:0]  sequence_row;
  logic         pass;

  always_ff @(posedge result_clock) begin
    session <= load_session;
    header <= load_header;
    format <= load_format;
    sequence_row <= load_sequence;
    pass <= load_pass;
  end

  // The result is first needed while word 3 is built (format, destination).
  always_ff @(posedge clock) begin
    if (!reset) begin
      result_in_time : assert (!(sending && next_word == 5'd3 && result_wait));
    end
  end

  // FIELDS
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [31:0] ack_number;
  logic [15:0] window;
  logic [31:0] tcp_sequence;
  logic [31:0] message_sequence;
  logic [31:0] price;
  logic [31:0] quantity;
  logic [15:0] instrument;
  logic [63:0] clordid;

  assign dst_ip = header[31:0];
  assign src_port = header[47:32];
  assign dst_port = header[63:48];
  assign ack_number = header[95:64];
  assign window = header[111:96];
  assign tcp_sequence = sequence_row[31:0];
  assign message_sequence = sequence_row[63:32];
  assign instrument = request[31:16];
  assign price = request[63:32];
  assign quantity = request[95:64];
  assign clordid = request[159:96];

  // DECIMAL CONVERSION
  // One converter serves the three numbers. Each is converted once for the
  // checksums and again just before its digits are sent, so only one set of
  // digits is held. A number fed while next_word is k is out while it is k + 3.
  logic [31:0] convert_value;
  logic [39:0] digits;
  logic [5:0]  digits_even;
  logic [5:0]  digits_odd;

  logic select_price;
  logic select_quantity;

  // The select is registered a cycle ahead, for the next value of next_word.
  always_ff @(posedge clock) begin
    select_price <= starting | (sending & (next_word == 5'd18 || next_word == 5'd19));
    select_quantity <= sending & (next_word == 5'd1 || next_word == 5'd16 || next_word == 5'd17);
  end

  assign convert_value = select_price ? price : (select_quantity ? quantity : message_sequence);

  otx_decimal u_decimal (
    .clock  (clock),
    .value  (convert_value),
    .digits (digits)
  );

  // Digits 0, 2, 4, 6 and 8 counted from the first, and 1, 3, 5, 7 and 9.
  always_comb begin
    digits_even = '0;
    digits_odd = '0;
    for (int i = 0; i < 5; i++) begin
      digits_even += 6'(digits[36-8*i +: 4]);
      digits_odd += 6'(digits[32-8*i +: 4]);
    end
  end

  // IPV4 CHECKSUM
  // Built while word 3 is, from the result that must be present by then.
  localparam logic [15:0] BINARY_IP_WORD = fold(IP_BASE + 24'(BINARY_IP_LENGTH));
  localparam logic [15:0] FIX_IP_WORD = fold(IP_BASE + 24'(FIX_IP_LENGTH));

  logic [15:0] ip_checksum;
  logic [15:0] ip_save;
  logic [15:0] ip_carry;

  otx_carry_save #(
    .OPERANDS   (5),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_ip_sum (
    .operands ({frame_src_ip, dst_ip, format ? FIX_IP_WORD : BINARY_IP_WORD}),
    .sum      (ip_save),
    .carry    (ip_carry)
  );

  logic [15:0] ip_total;

  otx_ones_adder u_ip_total (
    .a   (ip_save),
    .b   (ip_carry),
    .sum (ip_total)
  );

  always_ff @(posedge clock) begin
    ip_checksum <= ~ip_total;
  end

  // TCP CHECKSUM
  // Eight words a cycle enter one accumulator, in the cycles where their fields
  // are present: configuration while next_word is 1, then, once the format is
  // known, request fields, digit sums and result fields while it is 3 to 6.
  // Ports 0 to 4 also feed the FIX payload words to a byte sum for the
  // CheckSum, which runs while next_word is 1 to 5 and so can take the
  // TargetCompID and the single characters while the format is still unknown.
  // Those words reach the word sum later through ports 5 to 7.
  function automatic logic [15:0] at_offset(int position, logic [7:0] value);
    return (position % 2 == 0) ? {value, 8'h00} : {8'h00, value};
  endfunction

  function automatic logic [15:0] digit_word(int position, logic [5:0] even, logic [5:0] odd);
    return (position % 2 == 0) ? {2'b00, even, 2'b00, odd} : {2'b00, odd, 2'b00, even};
  endfunction

  // ClOrdID and SecurityID start at even offsets, so each word holds two digits.
  function automatic logic [15:0] hex_word(logic [7:0] pair);
    return {hex_delta(pair[7:4]), hex_delta(pair[3:0])};
  endfunction

  localparam logic [15:0] BINARY_TCP_WORD = fold(BINARY_TCP_BASE);
  localparam logic [15:0] FIX_TCP_WORD = fold(FIX_TCP_BASE);

  logic [15:0] characters;               // Side, OrdType and TimeInForce
  logic [15:0] word_in [8];
  logic [4:0]  payload_word;             // port carries a FIX payload word

  assign characters = at_offset(SIDE_AT, 8'(request[9])) + at_offset(ORDTYPE_AT, 8'(request[11:10]))
                    + at_offset(TIF_AT, 8'(request[13:12]));

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      word_in[p] = '0;
    end
    payload_word = '0;
    case (next_word)
      5'd1: begin
        word_in[0] = frame_sender[63:48];
        word_in[1] = frame_sender[47:32];
        word_in[2] = frame_sender[31:16];
        word_in[3] = frame_sender[15:0];
        word_in[5] = frame_src_ip[31:16];
        word_in[6] = frame_src_ip[15:0];
        payload_word = 5'b01111;
      end
      5'd2: begin
        word_in[0] = frame_target[63:48];
        word_in[1] = frame_target[47:32];
        word_in[2] = frame_target[31:16];
        word_in[3] = frame_target[15:0];
        word_in[4] = characters;
        payload_word = 5'b11111;
      end
      5'd3: begin
        if (format) begin
          for (int p = 0; p < 5; p++) begin
            word_in[p] = hex_word(clordid[8*(7-p) +: 8]);
          end
          word_in[5] = frame_target[63:48];
          word_in[6] = frame_target[47:32];
          word_in[7] = frame_target[31:16];
          payload_word = 5'b11111;
        end else begin
          for (int p = 0; p < 8; p++) begin
            word_in[p] = request[16*(15-p) +: 16];
          end
        end
      end
      5'd4: begin
        if (format) begin
          for (int p = 0; p < 3; p++) begin
            word_in[p] = hex_word(clordid[8*(2-p) +: 8]);
          end
          word_in[3] = digit_word(PRICE_AT, digits_even, digits_odd);
          word_in[4] = hex_word(instrument[15:8]);
          word_in[5] = frame_target[15:0];
          word_in[6] = characters;
          word_in[7] = dst_ip[31:16];
          payload_word = 5'b11111;
        end else begin
          for (int p = 0; p < 7; p++) begin
            word_in[p] = request[16*(7-p) +: 16];
          end
          word_in[7] = {8'h00, request[15:8]};
        end
      end
      5'd5: begin
        if (format) begin
          word_in[0] = hex_word(instrument[7:0]);
          word_in[1] = digit_word(QUANTITY_AT, digits_even, digits_odd);
          payload_word = 5'b00011;
        end else begin
          word_in[0] = dst_ip[31:16];
          word_in[1] = ack_number[15:0];
        end
        word_in[2] = dst_ip[15:0];
        word_in[3] = src_port;
        word_in[4] = dst_port;
        word_in[5] = tcp_sequence[31:16];
        word_in[6] = tcp_sequence[15:0];
        word_in[7] = ack_number[31:16];
      end
      5'd6: begin
        word_in[1] = window;
        if (format) begin
          word_in[0] = ack_number[15:0];
          word_in[2] = digit_word(MSGSEQ_AT, digits_even, digits_odd);
          word_in[7] = FIX_TCP_WORD;
        end else begin
          word_in[2] = message_sequence[31:16];
          word_in[3] = message_sequence[15:0];
          word_in[4] = {session, request[7:0]};
          word_in[7] = BINARY_TCP_WORD;
        end
      end
      default: begin
      end
    endcase
  end

  // Both sums stay in carry-save form until the end, the word sum modulo
  // 0xFFFF with end-around carries and the byte sum modulo 256.
  logic [15:0] word_save;
  logic [15:0] word_carry;
  logic [15:0] word_save_next;
  logic [15:0] word_carry_next;
  logic [7:0]  byte_save;
  logic [7:0]  byte_carry;
  logic [7:0]  byte_save_next;
  logic [7:0]  byte_carry_next;
  logic        first_word;
  logic [16*10-1:0] word_operands;
  logic [8*12-1:0]  byte_operands;

  assign first_word = (next_word == 5'd1);

  always_comb begin
    word_operands[16*8 +: 16] = first_word ? 16'd0 : word_save;
    word_operands[16*9 +: 16] = first_word ? 16'd0 : word_carry;
    byte_operands[8*10 +: 8] = first_word ? 8'd0 : byte_save;
    byte_operands[8*11 +: 8] = first_word ? 8'd0 : byte_carry;
    for (int p = 0; p < 8; p++) begin
      word_operands[16*p +: 16] = word_in[p];
    end
    for (int p = 0; p < 5; p++) begin
      byte_operands[16*p +: 16] = payload_word[p] ? word_in[p] : 16'd0;
    end
  end

  otx_carry_save #(
    .OPERANDS   (10),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_word_sum (
    .operands (word_operands),
    .sum      (word_save_next),
    .carry    (word_carry_next)
  );

  otx_carry_save #(
    .OPERANDS   (12),
    .WIDTH      (8),
    .END_AROUND (1'b0)
  ) u_byte_sum (
    .operands (byte_operands),
    .sum      (byte_save_next),
    .carry    (byte_carry_next)
  );

  always_ff @(posedge clock) begin
    if (next_word == 5'd1 || (next_word >= 5'd3 && next_word <= 5'd6)) begin
      word_save <= word_save_next;
      word_carry <= word_carry_next;
    end
    if (next_word >= 5'd1 && next_word <= 5'd5) begin
      byte_save <= byte_save_next;
      byte_carry <= byte_carry_next;
    end
  end

  // The converter holds MsgSeqNum while next_word is 6, which finishes the
  // CheckSum byte. Its digits and the TCP checksum follow while word 7 is built.
  logic [7:0]  checksum_value;
  logic [11:0] checksum_digits;
  logic [11:0] checksum_bcd;

  logic [7:0] checksum_save;
  logic [7:0] checksum_carry;

  otx_carry_save #(
    .OPERANDS   (5),
    .WIDTH      (8),
    .END_AROUND (1'b0)
  ) u_checksum_sum (
    .operands ({FIX_BYTE_BASE, byte_save, byte_carry, 2'b00, digits_even, 2'b00, digits_odd}),
    .sum      (checksum_save),
    .carry    (checksum_carry)
  );

  otx_adder #(
    .WIDTH (8)
  ) u_checksum_value (
    .a        (checksum_save),
    .b        (checksum_carry),
    .carry_in (1'b0),
    .sum      (checksum_value)
  );

  logic [7:0] checksum_byte;

  always_ff @(posedge clock) begin
    checksum_byte <= checksum_value;
  end

  always_comb begin
    checksum_bcd = '0;
    for (int b = 7; b >= 0; b--) begin
      for (int d = 0; d < 3; d++) begin
        if (checksum_bcd[4*d +: 4] > 4'd4) begin
          checksum_bcd[4*d +: 4] = checksum_bcd[4*d +: 4] + 4'd3;
        end
      end
      checksum_bcd = {checksum_bcd[10:0], checksum_byte[b]};
    end
  end

  always_ff @(posedge clock) begin
    if (next_word == 5'd7) begin
      checksum_digits <= checksum_bcd;
    end
  end

  logic [15:0] tcp_checksum;
  logic [4:0]  checksum_high;
  logic [4:0]  checksum_low;
  logic [15:0] final_save;
  logic [15:0] final_carry;

  always_comb begin
    checksum_high = '0;
    checksum_low = '0;
    for (int k = 0; k < 3; k++) begin
      if ((CHECKSUM_AT + k) % 2 == 0) begin
        checksum_high += 5'(checksum_bcd[4*(2-k) +: 4]);
      end else begin
        checksum_low += 5'(checksum_bcd[4*(2-k) +: 4]);
      end
    end
  end

  otx_carry_save #(
    .OPERANDS   (3),
    .WIDTH      (16),
    .END_AROUND (1'b1)
  ) u_final_sum (
    .operands ({word_save, word_carry, format ? {3'd0, checksum_high, 3'd0, checksum_low} : 16'd0}),
    .sum      (final_save),
    .carry    (final_carry)
  );

  logic [15:0] tcp_total;

  otx_ones_adder u_tcp_total (
    .a   (final_save),
    .b   (final_carry),
    .sum (tcp_total)
  );

  assign tcp_checksum = ~tcp_total;

  // FRAME IMAGE
  // Both images are in wire order, first byte in the most significant bits.
  logic [54*8-1:0]         frame_header;
  logic [70*8-1:0]         binary_payload;
  logic [8*FIX_LENGTH-1:0] fix_payload;
  logic [79:0]             digit_bytes;

  always_comb begin
    frame_header = {frame_dst_mac, frame_src_mac, 16'h0800, 16'h4500,
                    format ? FIX_IP_LENGTH : BINARY_IP_LENGTH,
                    16'h0000, 16'h4000, 16'h4006, ip_checksum, frame_src_ip, dst_ip,
                    src_port, dst_port, tcp_sequence, ack_number, 16'h5018, window,
                    tcp_checksum, 16'h0000};
  end

  always_comb begin
    binary_payload = {16'd70, 8'h4F, request[15:8], message_sequence, instrument,
                      price, quantity, clordid, request[255:160], session, request[7:0],
                      frame_sender, 176'd0};
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      digit_bytes[8*i +: 8] = {4'h0, digits[4*i +: 4]};
    end
    fix_payload = FIX_IMAGE;
    fix_payload[8*(FIX_LENGTH-MSGSEQ_AT)-1 -: 80] |= digit_bytes;
    fix_payload[8*(FIX_LENGTH-QUANTITY_AT)-1 -: 80] |= digit_bytes;
    fix_payload[8*(FIX_LENGTH-PRICE_AT)-1 -: 80] |= digit_bytes;
    fix_payload[8*(FIX_LENGTH-SENDER_AT)-1 -: 64] |= frame_sender;
    fix_payload[8*(FIX_LENGTH-TARGET_AT)-1 -: 64] |= frame_target;
    for (int k = 0; k < 16; k++) begin
      fix_payload[8*(FIX_LENGTH-CLORDID_AT-k)-1 -: 8] |= hex_ascii(clordid[4*(15-k) +: 4]);
    end
    for (int k = 0; k < 4; k++) begin
      fix_payload[8*(FIX_LENGTH-SECURITY_AT-k)-1 -: 8] |= hex_ascii(instrument[4*(3-k) +: 4]);
    end
    fix_payload[8*(FIX_LENGTH-SIDE_AT)-1 -: 8] |= {6'd0, request[9], ~request[9]};
    fix_payload[8*(FIX_LENGTH-ORDTYPE_AT)-1 -: 8] |= 8'(request[11:10]) + 8'd1;
    fix_payload[8*(FIX_LENGTH-TIF_AT)-1 -: 8] |= 8'(request[13:12]);
    for (int k = 0; k < 3; k++) begin
      fix_payload[8*(FIX_LENGTH-CHECKSUM_AT-k)-1 -: 8] |= {4'h0, checksum_digits[4*(2-k) +: 4]};
    end
  end

  // WORD SELECT
  // The select is one-hot and registered a cycle ahead: words 1 to 6 are
  // common, then binary words 7 to 16 and FIX words 7 to 25.
  localparam int BINARY_BYTES = 54 + 70 + 4;
  localparam int FIX_BYTES = 54 + FIX_LENGTH + 4;
  localparam int SELECTS = 6 + 10 + 19;

  logic [8*BINARY_BYTES-1:0] binary_frame;
  logic [8*FIX_BYTES-1:0]    fix_frame;
  logic [SELECTS-1:0]        word_select;
  logic [4:0]                word_ahead;
  logic [63:0]               selected_word;

  assign binary_frame = {frame_header, binary_payload, 32'd0};
  assign fix_frame = {frame_header, fix_payload, 32'd0};
  assign word_ahead = starting ? 5'd1 : next_word + 5'd1;

  always_ff @(posedge clock) begin
    for (int k = 1; k <= 6; k++) begin
      word_select[k-1] <= (starting | sending) & (word_ahead == 5'(k));
    end
    for (int k = 7; k <= 16; k++) begin
      word_select[k-1] <= sending & ~format & (word_ahead == 5'(k));
    end
    for (int k = 7; k <= 25; k++) begin
      word_select[k+9] <= sending & format & (word_ahead == 5'(k));
    end
  end

  always_comb begin
    selected_word = '0;
    for (int k = 1; k <= 16; k++) begin
      selected_word |= lanes(binary_frame[8*(BINARY_BYTES-8*(k-1))-1 -: 64]) & {64{word_select[k-1]}};
    end
    for (int k = 7; k <= 25; k++) begin
      selected_word |= lanes(fix_frame[8*(FIX_BYTES-8*(k-1))-1 -: 64]) & {64{word_select[k+9]}};
    end
  end

  // FCS
  // The CRC register takes each data word after it has left, up to word N-2,
  // and the FCS advances it over the last twelve payload bytes, whose values
  // are known ahead: zeros in a binary frame, "59=f|10=ccc|" in a FIX frame.
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [31:0] crc_tail;
  logic [95:0] tail_bytes;
  logic [31:0] fcs;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      tail_bytes[8*i +: 8] = format ? fix_payload[8*(11-i) +: 8] : 8'h00;
    end
  end

  otx_crc #(
    .DATA_WIDTH (64)
  ) u_crc_word (
    .state      (crc),
    .data       (txd),
    .next_state (crc_word)
  );

  otx_crc #(
    .DATA_WIDTH (96)
  ) u_crc_tail (
    .state      (crc),
    .data       (tail_bytes),
    .next_state (crc_tail)
  );

  assign fcs = pass ? ~crc_tail : crc_tail;

  always_ff @(posedge clock) begin
    if (next_word == 5'd1) begin
      crc <= '1;
    end else if (crc_run) begin
      crc <= crc_word;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] data_word;

  always_comb begin
    data_word = selected_word;
    if (fcs_word) begin
      data_word[63:32] = fcs;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      {txc, txd} <= sending ? ERROR : IDLE;
    end else if (starting) begin
      {txc, txd} <= START;
    end else if (sending && frame_end) begin
      {txc, txd} <= TERMINATE;
    end else if (sending) begin
      {txc, txd} <= {8'h00, data_word};
    end else begin
      {txc, txd} <= IDLE;
    end
  end

endmodule
