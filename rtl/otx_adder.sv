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

  // Every level of the prefix tree is a kept net. Left free, ABC turned these
  // adders into ripple chains wherever the path had slack before wiring.
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // PREFIX TREE
  // Level 0 holds the bit generate and propagate terms, with the carry in
  // folded into bit 0. The last level needs no propagate terms.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    (* keep *) logic [CARRIES-1:0] generate_node;

    // The low bits of the last propagate level feed nothing.
    if (level < LEVELS) begin : g_propagate
      // verilator lint_off UNUSEDSIGNAL
      (* keep *) logic [CARRIES-1:0] node;
      // verilator lint_on UNUSEDSIGNAL
    end

    if (level == 0) begin : g_input
      assign generate_node    = (a[CARRIES-1:0] & b[CARRIES-1:0]) | {{(CARRIES-1){1'b0}}, half_sum[0] & carry_in};
      assign g_propagate.node = half_sum[CARRIES-1:0];
    end else begin : g_merge
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < CARRIES; i++) begin : g_bit
        if (i >= SPAN) begin : g_pair
          assign generate_node[i] = g_level[level-1].generate_node[i] | (g_level[level-1].g_propagate.node[i] & g_level[level-1].generate_node[i-SPAN]);
          if (level < LEVELS) begin : g_and
            assign g_propagate.node[i] = g_level[level-1].g_propagate.node[i] & g_level[level-1].g_propagate.node[i-SPAN];
          end
        end else begin : g_pass
          assign generate_node[i] = g_level[level-1].generate_node[i];
          if (level < LEVELS) begin : g_and
            assign g_propagate.node[i] = g_level[level-1].g_propagate.node[i];
          end
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {g_level[LEVELS].generate_node, carry_in};

endmodule
