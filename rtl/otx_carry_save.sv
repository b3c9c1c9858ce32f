// Carry-save reduction of several words to a sum word and a carry word.
module otx_carry_save #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 16,
  parameter bit END_AROUND = 1'b1        // 1: carries out of the top bit re-enter at bit 0
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // With END_AROUND the pair is congruent to the operands' sum modulo
  // 2^WIDTH - 1, which is ones' complement addition. Without it the top carry
  // is dropped and the pair is congruent modulo 2^WIDTH. Either way the words
  // never widen, so every compressor is a full adder.
  logic [OPERANDS*WIDTH-1:0] terms;

  always_comb begin
    int               count;
    int               next;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-1:0] majority;
    terms = operands;
    count = OPERANDS;
    while (count > 2) begin
      next = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        a = terms[WIDTH*k +: WIDTH];
        b = terms[WIDTH*(k+1) +: WIDTH];
        c = terms[WIDTH*(k+2) +: WIDTH];
        majority = (a & b) | (a & c) | (b & c);
        terms[WIDTH*next +: WIDTH] = a ^ b ^ c;
        terms[WIDTH*(next+1) +: WIDTH] = {majority[WIDTH-2:0], END_AROUND & majority[WIDTH-1]};
        next += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        terms[WIDTH*next +: WIDTH] = terms[WIDTH*k +: WIDTH];
        next += 1;
      end
      count = next;
    end
  end

  assign sum = terms[WIDTH-1:0];
  assign carry = terms[2*WIDTH-1:WIDTH];

endmodule
