// Notional limit check, price times quantity against the account maximum.
module otx_notional (
  input  logic        clock,
  input  logic [31:0] price,      // first cycle
  input  logic [31:0] quantity,   // first cycle
  input  logic [39:0] limit,      // first cycle
  output logic        in_limit    // third cycle, ahead of the caller's register
);

  localparam int WIDTH  = 65;
  localparam int ROWS   = 33;
  localparam int LEVELS = 8;
  localparam int FIRST  = 5;      // compressor levels before the first register
  localparam int GROUP  = 4;      // carry bits merged in the second cycle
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

  always_comb begin
    second_tree = '0;
    second_tree[MIDDLE-1:0] = middle;
    for (int level = FIRST; level < LEVELS; level++) begin
      second_tree = compress(second_tree, height(level));
    end
  end

  logic [63:0]       generate_bits;
  logic [63:0]       propagate_bits;
  logic [GROUPS-1:0] group_generate;
  logic [GROUPS-1:0] group_propagate;

  assign generate_bits  = second_tree[0][63:0] & second_tree[1][63:0];
  assign propagate_bits = second_tree[0][63:0] | second_tree[1][63:0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    otx_carry_tree #(
      .WIDTH (GROUP)
    ) u_carry (
      .generate_in     (generate_bits[GROUP*group +: GROUP]),
      .propagate_in    (propagate_bits[GROUP*group +: GROUP]),
      .group_generate  (group_generate[group]),
      .group_propagate (group_propagate[group]),
      .prefix_generate ()
    );
  end

  logic [GROUPS-1:0] group_generate_3;
  logic [GROUPS-1:0] group_propagate_3;
  logic              overflow_3;          // a row already holds bit 64

  always_ff @(posedge clock) begin
    group_generate_3  <= group_generate;
    group_propagate_3 <= group_propagate;
    overflow_3        <= second_tree[0][64] | second_tree[1][64];
  end

  // THIRD CYCLE

  logic carry_out;

  otx_carry_tree #(
    .WIDTH (GROUPS)
  ) u_carry (
    .generate_in     (group_generate_3),
    .propagate_in    (group_propagate_3),
    .group_generate  (carry_out),
    .group_propagate (),
    .prefix_generate ()
  );

  assign in_limit = ~(overflow_3 | carry_out);

endmodule
