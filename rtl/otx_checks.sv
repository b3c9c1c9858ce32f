// Pre-trade checks of one order against its account, instrument and position.
module otx_checks (
  input  logic         clock,
  input  logic [31:0]  price,            // stage 1
  input  logic [31:0]  quantity,         // stage 1
  input  logic         side,             // stage 1, 1 = sell
  input  logic [5:0]   instrument_high,  // stage 1, request bits 31:26
  input  logic [127:0] limits_row,       // stage 1
  input  logic [127:0] instrument_row,   // stage 1
  input  logic [63:0]  position,         // stage 3, forwarded
  output logic         pass
);

  // Kogge-Stone sum of two 64-bit values. Narrower operands are zero-extended
  // by the caller, and the unused part of the network is trimmed in synthesis.
  function automatic logic [63:0] add(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int i = 63; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return a ^ b ^ {generate_bits[62:0], 1'b0};
  endfunction

  // a + b >= c for unsigned values, one carry-save level and one carry tree.
  // The carry-in of the negation enters as a low bit set in both operands.
  function automatic logic sum_at_least(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    logic [63:0] total;
    sum_bits   = a ^ b ^ ~c;
    carry_bits = (a & b) | (a & ~c) | (b & ~c);
    total      = add({31'b0, sum_bits, 1'b1}, {30'b0, carry_bits, 2'b01});
    return total[34] | total[33];
  endfunction

  // Signed position <= 34-bit signed bound, the bound stored with its sign bit
  // inverted. Every bound lies inside +-2^33, so a position outside the 34-bit
  // range is decided by its sign alone.
  function automatic logic position_at_most(input logic [63:0] value, input logic [33:0] bound);
    logic        in_range;
    logic [63:0] total;
    in_range = (&value[63:33]) | ~(|value[63:33]);
    total    = add({29'b0, bound, 1'b1}, {29'b0, value[33], ~value[32:0], 1'b1});
    return in_range ? total[35] : value[63];
  endfunction

  // ROW FIELDS
  logic [31:0] quantity_limit;
  logic [39:0] notional_limit;
  logic [31:0] position_limit;
  logic [31:0] reference;
  logic [31:0] band;
  logic [31:0] instrument_quantity;
  logic        tradable;

  assign quantity_limit      = limits_row[31:0];
  assign notional_limit      = limits_row[71:32];
  assign position_limit      = limits_row[103:72];
  assign reference           = instrument_row[31:0];
  assign band                = instrument_row[63:32];
  assign instrument_quantity = instrument_row[95:64];
  assign tradable            = instrument_row[96];

  // STAGE 1

  logic instrument_ok;
  logic quantity_ok;
  logic collar_ok;

  assign instrument_ok = ~(|instrument_high) & tradable;
  assign quantity_ok   = (|quantity) & sum_at_least(quantity_limit, 32'd0, quantity) & sum_at_least(instrument_quantity, 32'd0, quantity);
  assign collar_ok     = sum_at_least(price, band, reference) & sum_at_least(reference, band, price);

  // The position change is stored as q or ~q, with the +1 of the negation in
  // round_2, to keep the wide select on side out of stage 2.
  logic        early_pass_2;
  logic [31:0] position_limit_2;
  logic [31:0] change_2;
  logic        round_2;

  always_ff @(posedge clock) begin
    early_pass_2     <= instrument_ok & quantity_ok & collar_ok;
    position_limit_2 <= position_limit;
    change_2         <= side ? quantity : ~quantity;
    round_2          <= ~side;
  end

  logic notional_ok;

  otx_notional u_notional (
    .clock    (clock),
    .price    (price),
    .quantity (quantity),
    .limit    (notional_limit),
    .in_limit   (notional_ok)
  );

  // STAGE 2

  // Position bounds. A buy needs position + q in [-L, L], a sell position - q.
  // The lower bound is kept less one, so that both tests at stage 3 are of the
  // same form (position <= bound).
  logic [62:0] change;
  logic [63:0] upper_sum;
  logic [63:0] lower_sum;

  assign change    = {{31{round_2}}, change_2};
  assign upper_sum = add({31'b0, position_limit_2, round_2}, {change, round_2});
  assign lower_sum = add({31'h7fffffff, ~position_limit_2, round_2}, {change, round_2});

  logic        early_pass_3;
  logic [33:0] upper_3;
  logic [33:0] lower_3;

  always_ff @(posedge clock) begin
    early_pass_3 <= early_pass_2;
    upper_3      <= {~upper_sum[34], upper_sum[33:1]};
    lower_3      <= {~lower_sum[34], lower_sum[33:1]};
  end

  // STAGE 3

  logic position_ok;

  assign position_ok = position_at_most(position, upper_3) & ~position_at_most(position, lower_3);

  always_ff @(posedge clock) begin
    pass <= early_pass_3 & notional_ok & position_ok;
  end

endmodule
