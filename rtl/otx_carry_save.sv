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
  function automatic int count_at(int level);
    int count;
    count = OPERANDS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_at(levels) > 2) begin
      levels += 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [WIDTH-1:0] terms [(LEVELS+1)*OPERANDS];

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
    assign terms[i] = operands[WIDTH*i +: WIDTH];
  end

  // LEVELS OF FULL ADDERS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int BASE = level * OPERANDS;
    localparam int NEXT = (level + 1) * OPERANDS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] a;
      wire [WIDTH-1:0] b;
      wire [WIDTH-1:0] c;
      wire [WIDTH-1:0] majority;

      assign a = terms[BASE + 3*g];
      assign b = terms[BASE + 3*g + 1];
      assign c = terms[BASE + 3*g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign terms[NEXT + 2*g] = a ^ b ^ c;
      assign terms[NEXT + 2*g + 1] = {majority[WIDTH-2:0], END_AROUND & majority[WIDTH-1]};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign terms[NEXT + 2*GROUPS + r] = terms[BASE + 3*GROUPS + r];
    end

    for (genvar u = 2*GROUPS + COUNT % 3; u < OPERANDS; u++) begin : g_unused
      assign terms[NEXT + u] = '0;
    end
  end

  assign sum = terms[LEVELS*OPERANDS];
  assign carry = terms[LEVELS*OPERANDS + 1];

endmodule
