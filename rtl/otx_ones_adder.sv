// End-around carry addition of two 16-bit words (ones' complement sum).
module otx_ones_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum                // 0 only when a and b are both 0
);

  // Carry select: the carry out of a + b picks a + b + 1.
  logic [16:0] plain;
  logic [15:0] plus_one;

  otx_adder #(
    .WIDTH (17)
  ) u_plain (
    .a        ({1'b0, a}),
    .b        ({1'b0, b}),
    .carry_in (1'b0),
    .sum      (plain)
  );

  otx_adder #(
    .WIDTH (16)
  ) u_plus_one (
    .a        (a),
    .b        (b),
    .carry_in (1'b1),
    .sum      (plus_one)
  );

  assign sum = plain[16] ? plus_one : plain[15:0];

endmodule
