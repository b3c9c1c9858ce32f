// Carry network over generate and propagate bits, built and kept level by level.
module otx_carry_tree #(
  parameter int WIDTH  = 32,
  parameter bit PREFIX = 1'b0            // every prefix (Kogge-Stone), else the whole width only
) (
  input  logic [WIDTH-1:0] generate_in,
  input  logic [WIDTH-1:0] propagate_in,
  output logic             group_generate,
  output logic             group_propagate,
  output logic [WIDTH-1:0] prefix_generate // bits i down to 0, zero without PREFIX
);

  localparam int LEVELS = $clog2(WIDTH);

  // Every level is a kept net, so that synthesis maps the tree level by level.
  // Left free, ABC turned these trees into ripple chains on any path that the
  // rest of the design gave slack, which cost about 0.7 ns on a 34-bit sum.

  // KOGGE-STONE PREFIX
  // The last level needs no propagate terms but the group's own.
  if (PREFIX) begin : g_prefix
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      (* keep *) logic [WIDTH-1:0] generate_node;

      if (level < LEVELS) begin : g_propagate
        (* keep *) logic [WIDTH-1:0] node;
      end

      if (level == 0) begin : g_input
        assign generate_node      = generate_in;
        assign g_propagate.node   = propagate_in;
      end else begin : g_merge
        localparam int SPAN = 1 << (level - 1);

        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
          if (i >= SPAN) begin : g_pair
            assign generate_node[i] = g_level[level-1].generate_node[i]
                                    | (g_level[level-1].g_propagate.node[i] & g_level[level-1].generate_node[i-SPAN]);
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

    localparam int TOP_SPAN = 1 << (LEVELS - 1);

    assign prefix_generate = g_level[LEVELS].generate_node;
    assign group_generate  = g_level[LEVELS].generate_node[WIDTH-1];
    assign group_propagate = g_level[LEVELS-1].g_propagate.node[WIDTH-1] & g_level[LEVELS-1].g_propagate.node[WIDTH-1-TOP_SPAN];

  // BINARY TREE
  end else begin : g_group
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int NODES = (WIDTH + (1 << level) - 1) >> level;

      (* keep *) logic [NODES-1:0] generate_node;
      (* keep *) logic [NODES-1:0] propagate_node;

      if (level == 0) begin : g_input
        assign generate_node  = generate_in;
        assign propagate_node = propagate_in;
      end else begin : g_merge
        for (genvar j = 0; j < NODES; j++) begin : g_node
          if (2 * j + 1 < ((WIDTH + (1 << (level - 1)) - 1) >> (level - 1))) begin : g_pair
            assign generate_node[j]  = g_level[level-1].generate_node[2*j+1]
                                     | (g_level[level-1].propagate_node[2*j+1] & g_level[level-1].generate_node[2*j]);
            assign propagate_node[j] = g_level[level-1].propagate_node[2*j+1] & g_level[level-1].propagate_node[2*j];
          end else begin : g_pass
            assign generate_node[j]  = g_level[level-1].generate_node[2*j];
            assign propagate_node[j] = g_level[level-1].propagate_node[2*j];
          end
        end
      end
    end

    assign prefix_generate = '0;
    assign group_generate  = g_level[LEVELS].generate_node[0];
    assign group_propagate = g_level[LEVELS].propagate_node[0];
  end

endmodule
