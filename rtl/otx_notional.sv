// Notional limit check, price times quantity against the account maximum.
module otx_notional (
  input  logic        clock,
  input  logic [31:0] price,      // first cycle
  input  logic [31:0] quantity,   // first cycle
  input  logic [39:0] limit,      // first cycle
  output logic        in_limit      // third cycle, ahead of the caller's register
);

  localparam int WIDTH  = 65;
  localparam int ROWS   = 33;
  localparam int LEVELS = 8;
  localparam int FIRST  = 5;      // compressor levels before the first register
  localparam int GROUP  = 4;
  localparam int GROUPS = 64 / GROUP;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // Rows left after a number of 3:2 levels.
  function automatic int height(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int MIDDLE = height(FIRST);

  // One level of 3:2 compressors on whole rows, spare rows passed down.
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t result;
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    result = '0;
    for (int group = 0; group < count / 3; group++) begin
      a = rows[3*group];
      b = rows[3*group+1];
      c = rows[3*group+2];
      result[2*group]   = a ^ b ^ c;
      result[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int rest = 0; rest < count % 3; rest++) begin
      result[2*(count/3)+rest] = rows[3*(count/3)+rest];
    end
    return result;
  endfunction

  // FIRST CYCLE

  // The limit enters the tree as 2^64 - 1 - limit, so the product is within
  // the limit exactly when the sum of all rows stays below 2^64. Every row is
  // unsigned and the sum stays below 2^65, so no carry leaves bit 64.
  rows_t products;
  rows_t first_tree;

  always_comb begin
    products = '0;
    for (int i = 0; i < 32; i++) begin
      products[i] = quantity[i] ? WIDTH'(price) << i : '0;
    end
    products[32] = {1'b0, 24'hffffff, ~limit};

    first_tree = products;
    for (int level = 0; level < FIRST; level++) begin
      first_tree = compress(first_tree, height(level));
    end
  end

  logic [MIDDLE-1:0][WIDTH-1:0] middle;

  always_ff @(posedge clock) begin
    middle <= first_tree[MIDDLE-1:0];
  end

  // SECOND CYCLE

  rows_t second_tree;
  logic [63:0] generate_bits;
  logic [63:0] propagate_bits;

  always_comb begin
    second_tree = '0;
    second_tree[MIDDLE-1:0] = middle;
    for (int level = FIRST; level < LEVELS; level++) begin
      second_tree = compress(second_tree, height(level));
    end

    // Carry terms, merged inside groups of four bits
    generate_bits  = second_tree[0][63:0] & second_tree[1][63:0];
    propagate_bits = second_tree[0][63:0] | second_tree[1][63:0];
    for (int span = 1; span < GROUP; span = span * 2) begin
      for (int i = 63; i >= 0; i--) begin
        if (i % GROUP >= span) begin
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
        end
      end
    end
  end

  logic [GROUPS-1:0] group_generate;
  logic [GROUPS-1:0] group_propagate;
  logic              overflow;            // a row already holds bit 64

  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_generate[group]  <= generate_bits[GROUP*group+GROUP-1];
      group_propagate[group] <= propagate_bits[GROUP*group+GROUP-1];
    end
    overflow <= second_tree[0][64] | second_tree[1][64];
  end

  // THIRD CYCLE

  logic [GROUPS-1:0] carry_generate;
  logic [GROUPS-1:0] carry_propagate;

  always_comb begin
    carry_generate  = group_generate;
    carry_propagate = group_propagate;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      for (int i = GROUPS - 1; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    end
  end

  assign in_limit = ~(overflow | carry_generate[GROUPS-1]);

endmodule
