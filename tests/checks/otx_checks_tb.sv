// Unit testbench of otx_checks against a direct model of checks 2 to 6.
`timescale 1ns/1ps

module otx_checks_tb;

  // CLOCK AND DESIGN
  logic clock = 1'b0;

  always #0.4 clock = ~clock;

  logic [31:0]  price;
  logic [31:0]  quantity;
  logic         side;
  logic [5:0]   instrument_high;
  logic [127:0] limits_row;
  logic [127:0] instrument_row;
  logic [63:0]  position;
  logic         pass;

  otx_checks dut (
    .clock           (clock),
    .price           (price),
    .quantity        (quantity),
    .side            (side),
    .instrument_high (instrument_high),
    .limits_row      (limits_row),
    .instrument_row  (instrument_row),
    .position        (position),
    .pass            (pass)
  );

  // ORDERS
  typedef struct {
    logic [31:0]  price;
    logic [31:0]  quantity;
    logic         side;
    logic [5:0]   instrument_high;
    logic [127:0] limits_row;
    logic [127:0] instrument_row;
    logic [63:0]  position;
    int           focus;        // check held near its bound, 0 for none
  } order_t;

  // MODEL
  typedef enum int {
    QUANTITY_ZERO, QUANTITY_AT_LIMIT, QUANTITY_OVER_LIMIT, QUANTITY_AT_INSTRUMENT, QUANTITY_OVER_INSTRUMENT,
    NOTIONAL_AT_LIMIT, NOTIONAL_OVER_LIMIT, PRODUCT_ABOVE_40_BITS, PRODUCT_FULL,
    COLLAR_AT_LOW, COLLAR_UNDER_LOW, COLLAR_AT_HIGH, COLLAR_OVER_HIGH, BAND_OVER_REFERENCE,
    POSITION_AT_UPPER, POSITION_OVER_UPPER, POSITION_AT_LOWER, POSITION_UNDER_LOWER,
    POSITION_NEGATIVE, POSITION_BEYOND_34_BITS, CORNERS
  } corner_t;

  longint corner_count [CORNERS];

  function automatic logic model_pass(order_t order, bit count_corners);
    logic [31:0]        quantity_limit;
    logic [39:0]        notional_limit;
    logic [31:0]        position_limit;
    logic [31:0]        reference;
    logic [31:0]        band;
    logic [31:0]        instrument_quantity;
    logic [63:0]        product;
    logic signed [33:0] low;
    logic signed [33:0] high;
    logic signed [33:0] price_signed;
    logic signed [65:0] limit_signed;
    logic signed [65:0] after;
    logic               instrument_ok;
    logic               quantity_ok;
    logic               notional_ok;
    logic               collar_ok;
    logic               position_ok;

    quantity_limit      = order.limits_row[31:0];
    notional_limit      = order.limits_row[71:32];
    position_limit      = order.limits_row[103:72];
    reference           = order.instrument_row[31:0];
    band                = order.instrument_row[63:32];
    instrument_quantity = order.instrument_row[95:64];

    product      = 64'(order.price) * 64'(order.quantity);
    low          = $signed({2'b00, reference}) - $signed({2'b00, band});
    high         = $signed({2'b00, reference}) + $signed({2'b00, band});
    price_signed = $signed({2'b00, order.price});
    limit_signed = $signed({34'b0, position_limit});
    after        = order.side ? $signed({{2{order.position[63]}}, order.position}) - $signed({34'b0, order.quantity})
                              : $signed({{2{order.position[63]}}, order.position}) + $signed({34'b0, order.quantity});

    instrument_ok = (order.instrument_high == 6'd0) && order.instrument_row[96];
    quantity_ok   = (order.quantity >= 32'd1) && (order.quantity <= quantity_limit) && (order.quantity <= instrument_quantity);
    notional_ok   = product <= 64'(notional_limit);
    collar_ok     = (low <= price_signed) && (price_signed <= high);
    position_ok   = (-limit_signed <= after) && (after <= limit_signed);

    if (count_corners) begin
      corner_count[QUANTITY_ZERO]            += longint'(order.quantity == 0);
      corner_count[QUANTITY_AT_LIMIT]        += longint'(order.quantity == quantity_limit);
      corner_count[QUANTITY_OVER_LIMIT]      += longint'(33'(order.quantity) == 33'(quantity_limit) + 33'd1);
      corner_count[QUANTITY_AT_INSTRUMENT]   += longint'(order.quantity == instrument_quantity);
      corner_count[QUANTITY_OVER_INSTRUMENT] += longint'(33'(order.quantity) == 33'(instrument_quantity) + 33'd1);
      corner_count[NOTIONAL_AT_LIMIT]        += longint'(product == 64'(notional_limit));
      corner_count[NOTIONAL_OVER_LIMIT]      += longint'(product == 64'(notional_limit) + 64'd1);
      corner_count[PRODUCT_ABOVE_40_BITS]    += longint'(product[63:40] != 0 && product[63:40] < 24'd4);
      corner_count[PRODUCT_FULL]             += longint'(order.price == '1 && order.quantity == '1);
      corner_count[COLLAR_AT_LOW]            += longint'(price_signed == low);
      corner_count[COLLAR_UNDER_LOW]         += longint'(price_signed == low - 34'sd1);
      corner_count[COLLAR_AT_HIGH]           += longint'(price_signed == high);
      corner_count[COLLAR_OVER_HIGH]         += longint'(price_signed == high + 34'sd1);
      corner_count[BAND_OVER_REFERENCE]      += longint'(band > reference && collar_ok);
      corner_count[POSITION_AT_UPPER]        += longint'(after == limit_signed);
      corner_count[POSITION_OVER_UPPER]      += longint'(after == limit_signed + 66'sd1);
      corner_count[POSITION_AT_LOWER]        += longint'(after == -limit_signed);
      corner_count[POSITION_UNDER_LOWER]     += longint'(after == -limit_signed - 66'sd1);
      corner_count[POSITION_NEGATIVE]        += longint'(order.position[63] && position_ok);
      corner_count[POSITION_BEYOND_34_BITS]  += longint'(order.position[63:33] != '0 && order.position[63:33] != '1);
    end

    return instrument_ok && quantity_ok && notional_ok && collar_ok && position_ok;
  endfunction

  // STIMULUS
  function automatic logic [31:0] any_value();
    case ($urandom_range(9))
      0:       return 32'd0;
      1:       return 32'd1;
      2:       return 32'hffff_ffff;
      3:       return 32'hffff_fffe;
      4:       return 32'h8000_0000;
      5:       return 32'($urandom_range(255));
      6:       return 32'd1 << $urandom_range(31);
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] near(logic [31:0] value);
    case ($urandom_range(5))
      0:       return value;
      1:       return value + 32'd1;
      2:       return value - 32'd1;
      3:       return value + 32'($urandom_range(3));
      4:       return value - 32'($urandom_range(3));
      default: return any_value();
    endcase
  endfunction

  function automatic logic [31:0] offset();
    return 32'($urandom_range(2)) - 32'd1;
  endfunction

  // Focus 1 to 5 holds one check near its bound and lets the others pass
  // easily, focus 6 holds every check near its bound, focus 0 is random.
  function automatic order_t new_order();
    order_t             order;
    logic [63:0]        product;
    logic [31:0]        position_limit;
    logic signed [65:0] change;
    int                 focus;

    focus = $urandom_range(6);
    order.focus           = focus;
    order.price           = any_value();
    order.quantity        = any_value();
    order.side            = 1'($urandom);
    order.instrument_high = ($urandom_range(7) == 0) ? 6'($urandom) : 6'd0;
    order.limits_row      = {$urandom, $urandom, $urandom, $urandom};
    order.instrument_row  = {$urandom, $urandom, $urandom, $urandom};
    order.position        = {$urandom, $urandom};
    if (focus == 0) begin
      order.instrument_row[96] = 1'($urandom);
      return order;
    end

    // Other checks easy to pass
    if (focus != 1 && focus != 6) begin
      order.instrument_high    = 6'd0;
      order.instrument_row[96] = 1'b1;
    end
    if (focus != 2 && focus != 6) begin
      if (order.quantity == 0) order.quantity = 32'd1;
      order.limits_row[31:0]     = '1;
      order.instrument_row[95:64] = '1;
    end
    if (focus != 3 && focus != 6) begin
      order.limits_row[71:32] = '1;
      if ($urandom_range(1) == 1) begin
        order.price    = 32'($urandom_range(255));
        order.quantity = 32'($urandom_range(255, 1));
      end
    end
    if (focus != 4 && focus != 6) begin
      order.instrument_row[31:0]  = order.price;
      order.instrument_row[63:32] = any_value();
    end
    if (focus != 5 && focus != 6) begin
      order.limits_row[103:72] = '1;
      order.position           = 64'($signed($urandom_range(1000)) - 500);
    end

    // Checks near their bounds
    if (focus == 1 || focus == 6) begin
      order.instrument_high    = ($urandom_range(3) == 0) ? 6'd1 << $urandom_range(5) : 6'd0;
      order.instrument_row[96] = $urandom_range(3) != 0;
    end
    if (focus == 2 || focus == 6) begin
      if ($urandom_range(1) == 1) begin
        order.limits_row[31:0]      = near(order.quantity);
        order.instrument_row[95:64] = $urandom_range(1) ? near(order.quantity) : '1;
      end else begin
        order.limits_row[31:0]      = '1;
        order.instrument_row[95:64] = near(order.quantity);
      end
    end
    if (focus == 3 || focus == 6) begin
      product = 64'(order.price) * 64'(order.quantity);
      case ($urandom_range(5))
        0: order.limits_row[71:32] = product[39:0];
        1: order.limits_row[71:32] = product[39:0] - 40'd1;
        2: order.limits_row[71:32] = product[39:0] + 40'd1;
        3: order.limits_row[71:32] = '1;
        4: begin
          // Product just below or above 2^40 against the largest limit
          order.quantity          = 32'($urandom_range(1 << 20, 1));
          order.price             = 32'((64'd1 << 40) / 64'(order.quantity)) + offset();
          order.limits_row[71:32] = 40'hff_ffff_ffff - 40'($urandom_range(1));
        end
        default: order.limits_row[71:32] = {$urandom, $urandom};
      endcase
    end
    if (focus == 4 || focus == 6) begin
      order.instrument_row[63:32] = any_value();
      case ($urandom_range(4))
        0:       order.instrument_row[31:0]  = order.price + order.instrument_row[63:32] + offset();
        1:       order.instrument_row[31:0]  = order.price - order.instrument_row[63:32] + offset();
        2:       order.instrument_row[31:0]  = near(order.price);
        3:       order.instrument_row[63:32] = near(order.instrument_row[31:0]);
        default: order.instrument_row[31:0]  = any_value();
      endcase
    end
    if (focus == 5 || focus == 6) begin
      position_limit           = any_value();
      order.limits_row[103:72] = position_limit;
      change = order.side ? -$signed({34'b0, order.quantity}) : $signed({34'b0, order.quantity});
      case ($urandom_range(6))
        0:       order.position = 64'($signed({34'b0, position_limit}) - change) + 64'($signed(offset()));
        1:       order.position = 64'(-$signed({34'b0, position_limit}) - change) + 64'($signed(offset()));
        2:       order.position = 64'h8000_0000_0000_0000 + 64'($urandom_range(3));
        3:       order.position = 64'h7fff_ffff_ffff_ffff - 64'($urandom_range(3));
        4:       order.position = ($urandom_range(1) ? 64'd1 : -64'd1) * (64'd1 << $urandom_range(62, 30))
                                  + 64'($signed($urandom_range(4)) - 2);
        5:       order.position = -64'($urandom);
        default: order.position = {$urandom, $urandom};
      endcase
    end
    return order;
  endfunction

  // RUN
  // An order's fields are applied in cycle n and its position in cycle n + 2,
  // and its pass is read after the edge that ends cycle n + 2.
  longint orders = 100000;
  int     seed = 1;
  longint checked = 0;
  longint passed = 0;
  longint errors = 0;
  longint focus_passed [7];
  longint focus_failed [7];

  initial begin
    order_t  in_flight [$];
    order_t  order;
    logic    expected;
    corner_t corner;

    void'($value$plusargs("orders=%d", orders));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (longint cycle = 0; cycle < orders + 3; cycle++) begin
      @(posedge clock);
      #0.1;

      if (cycle >= 3) begin
        order    = in_flight.pop_front();
        expected = model_pass(order, 1'b1);
        checked++;
        passed += longint'(expected);
        if (expected) focus_passed[order.focus]++;
        else          focus_failed[order.focus]++;
        if (pass !== expected) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH price %h quantity %h side %b high %h limits %h instrument %h position %h: pass %b, model %b",
                     order.price, order.quantity, order.side, order.instrument_high, order.limits_row,
                     order.instrument_row, order.position, pass, expected);
        end
      end

      if (cycle < orders) begin
        order = new_order();
        in_flight.push_back(order);
        price           = order.price;
        quantity        = order.quantity;
        side            = order.side;
        instrument_high = order.instrument_high;
        limits_row      = order.limits_row;
        instrument_row  = order.instrument_row;
      end else begin
        price           = 'x;
        quantity        = 'x;
        side            = 'x;
        instrument_high = 'x;
        limits_row      = 'x;
        instrument_row  = 'x;
      end
      position = (cycle >= 2 && cycle < orders + 2) ? in_flight[0].position : 'x;
    end

    $display("focus  passed  failed");
    for (int focus = 0; focus <= 6; focus++)
      $display("%5d %7d %7d", focus, focus_passed[focus], focus_failed[focus]);
    for (int index = 0; index < CORNERS; index++) begin
      corner = corner_t'(index);
      $display("corner %-24s %0d", corner.name(), corner_count[index]);
      if (corner_count[index] == 0) begin
        $display("corner %s never reached", corner.name());
        errors++;
      end
    end
    $display("%0d orders checked, %0d passed in the model, %0d errors", checked, passed, errors);
    if (errors == 0 && checked == orders) $display("CHECKS PASS");
    else                                  $display("CHECKS FAIL");
    $finish;
  end

endmodule
