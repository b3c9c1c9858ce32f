// Kogge-Stone adder with carry in.
module otx_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int CARRIES = WIDTH - 1;            // carries into bits 1 and up
  localparam int LEVELS  = $clog2(CARRIES);

  logic [WIDTH-1:0]   half_sum;
  logic [CARRIES-1:0] generate_bits [LEVELS+1];
  logic [CARRIES-1:0] propagate_bits [LEVELS];

  // BIT GENERATE AND PROPAGATE
  // The carry in is folded into bit 0, so the tree needs no extra column.
  assign half_sum          = a ^ b;
  assign generate_bits[0]  = (a[CARRIES-1:0] & b[CARRIES-1:0]) | {{(CARRIES-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum[CARRIES-1:0];

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < CARRIES; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
        end
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        if (level + 1 < LEVELS) begin : g_propagate
          assign propagate_bits[level+1][i] = propagate_bits[level][i];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {generate_bits[LEVELS], carry_in};

endmodule
