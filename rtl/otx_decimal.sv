// Pipelined 32-bit binary to ten-digit BCD converter, one number per line cycle.
module otx_decimal (
  input  logic        clock,
  input  logic [31:0] value,
  output logic [39:0] digits             // three cycles after value, first digit in bits 39:36
);

  // Shift-and-add-3 over the bits from the most significant one. The first
  // stage takes the most bits because its early steps have few digits.
  localparam int FIRST_BITS = 13;
  localparam int SECOND_BITS = 10;
  localparam int THIRD_BITS = 32 - FIRST_BITS - SECOND_BITS;

  function automatic logic [39:0] dabble(logic [39:0] bcd, logic [31:0] bits, int count);
    for (int b = count - 1; b >= 0; b--) begin
      for (int d = 0; d < 10; d++) begin
        if (bcd[4*d +: 4] > 4'd4) begin
          bcd[4*d +: 4] = bcd[4*d +: 4] + 4'd3;
        end
      end
      bcd = {bcd[38:0], bits[b]};
    end
    return bcd;
  endfunction

  // STAGE ONE
  logic [15:0] first_next;
  logic [15:0] first_bcd;                // below 2^13, four digits
  logic [18:0] first_rest;

  always_comb begin
    first_next = 16'(dabble(40'd0, 32'(value[31:32-FIRST_BITS]), FIRST_BITS));
  end

  always_ff @(posedge clock) begin
    first_bcd <= first_next;
    first_rest <= value[31-FIRST_BITS:0];
  end

  // STAGE TWO
  logic [27:0] second_next;
  logic [27:0] second_bcd;               // below 2^23, seven digits
  logic [8:0]  second_rest;

  always_comb begin
    second_next = 28'(dabble(40'(first_bcd), 32'(first_rest[18:19-SECOND_BITS]), SECOND_BITS));
  end

  always_ff @(posedge clock) begin
    second_bcd <= second_next;
    second_rest <= first_rest[THIRD_BITS-1:0];
  end

  // STAGE THREE
  logic [39:0] third_bcd;

  always_comb begin
    third_bcd = dabble(40'(second_bcd), 32'(second_rest), THIRD_BITS);
  end

  always_ff @(posedge clock) begin
    digits <= third_bcd;
  end

endmodule
