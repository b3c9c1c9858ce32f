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

  assign instrument_ok = ~(|instrument_high) & tradable;

  // Limit compares, each a + b >= c on unsigned values. One carry-save level
  // gives s + 2t + 1 = a + b - c + 2^32, which reaches 2^32 exactly when the
  // compare holds, so only a carry is needed.
  localparam int COMPARES = 4;

  logic [COMPARES-1:0][31:0] compare_a;
  logic [COMPARES-1:0][31:0] compare_b;
  logic [COMPARES-1:0][31:0] compare_c;
  logic [COMPARES-1:0]       compare_holds;

  assign compare_a = {reference, price, instrument_quantity, quantity_limit};
  assign compare_b = {band, band, 32'd0, 32'd0};
  assign compare_c = {price, reference, quantity, quantity};

  for (genvar index = 0; index < COMPARES; index++) begin : g_compare
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;            // weight 2^(i+1)
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic        carry_out;

    assign sum_bits   = compare_a[index] ^ compare_b[index] ^ ~compare_c[index];
    assign carry_bits = (compare_a[index] & compare_b[index]) | ((compare_a[index] | compare_b[index]) & ~compare_c[index]);

    // Carry-in of 1 folded into bit 0, where the carry row is empty
    assign generate_bits  = {sum_bits[31:1] & carry_bits[30:0], sum_bits[0]};
    assign propagate_bits = {sum_bits[31:1] | carry_bits[30:0], sum_bits[0]};

    otx_carry_tree #(
      .WIDTH (32)
    ) u_carry (
      .generate_in     (generate_bits),
      .propagate_in    (propagate_bits),
      .group_generate  (carry_out),
      .group_propagate (),
      .prefix_generate ()
    );

    assign compare_holds[index] = carry_bits[31] | carry_out;
  end

  logic quantity_ok;
  logic collar_ok;

  assign quantity_ok = (|quantity) & compare_holds[0] & compare_holds[1];
  assign collar_ok   = compare_holds[2] & compare_holds[3];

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
    .in_limit (notional_ok)
  );

  // STAGE 2

  // Position bounds, 34-bit signed. A buy needs position + q in [-L, L], a
  // sell position - q. The lower bound is kept less one (-L - 1 + change), so
  // that both tests at stage 3 are of the form position <= bound.
  logic [1:0][33:0] bound_base;
  logic [1:0][33:0] bound;

  assign bound_base = {{2'b11, ~position_limit_2}, {2'b00, position_limit_2}};

  for (genvar index = 0; index < 2; index++) begin : g_bound
    logic [33:0] change;
    logic [33:0] generate_bits;
    logic [33:0] propagate_bits;
    logic [33:0] carries;

    assign change         = {{2{round_2}}, change_2};
    assign generate_bits  = {bound_base[index][33:1] & change[33:1],
                             (bound_base[index][0] & change[0]) | ((bound_base[index][0] | change[0]) & round_2)};
    assign propagate_bits = bound_base[index] | change;

    otx_carry_tree #(
      .WIDTH  (34),
      .PREFIX (1'b1)
    ) u_carry (
      .generate_in     (generate_bits),
      .propagate_in    (propagate_bits),
      .group_generate  (),
      .group_propagate (),
      .prefix_generate (carries)
    );

    assign bound[index] = bound_base[index] ^ change ^ {carries[32:0], round_2};
  end

  // Bounds are stored with the sign bit inverted, which turns the signed
  // compare at stage 3 into an unsigned one.
  logic        early_pass_3;
  logic [33:0] upper_3;
  logic [33:0] lower_3;

  always_ff @(posedge clock) begin
    early_pass_3 <= early_pass_2;
    upper_3      <= {~bound[0][33], bound[0][32:0]};
    lower_3      <= {~bound[1][33], bound[1][32:0]};
  end

  // STAGE 3

  // Every bound lies inside +-2^33, so a position outside the 34-bit signed
  // range is decided by its sign alone.
  logic             in_range;
  logic [33:0]      position_inverse;
  logic [1:0][33:0] bound_3;
  logic [1:0]       at_most;

  assign in_range         = (&position[63:33]) | ~(|position[63:33]);
  assign position_inverse = {position[33], ~position[32:0]};
  assign bound_3          = {lower_3, upper_3};

  // position <= bound when bound + ~position + 1 carries out of bit 33
  for (genvar index = 0; index < 2; index++) begin : g_position
    logic [33:0] generate_bits;
    logic [33:0] propagate_bits;
    logic        carry_out;

    assign generate_bits  = {bound_3[index][33:1] & position_inverse[33:1], bound_3[index][0] | position_inverse[0]};
    assign propagate_bits = bound_3[index] | position_inverse;

    otx_carry_tree #(
      .WIDTH (34)
    ) u_carry (
      .generate_in     (generate_bits),
      .propagate_in    (propagate_bits),
      .group_generate  (carry_out),
      .group_propagate (),
      .prefix_generate ()
    );

    assign at_most[index] = in_range ? carry_out : position[63];
  end

  logic position_ok;

  assign position_ok = at_most[0] & ~at_most[1];

  always_ff @(posedge clock) begin
    pass <= early_pass_3 & notional_ok & position_ok;
  end

endmodule
