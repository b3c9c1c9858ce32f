// Parallel update of the Ethernet CRC-32 over DATA_WIDTH bits.
module otx_crc #(
  parameter int DATA_WIDTH = 64
) (
  input  logic [31:0]           state,
  input  logic [DATA_WIDTH-1:0] data,        // bit 0 is the first bit on the wire
  output logic [31:0]           next_state
);

  localparam int WIDTH = DATA_WIDTH + 32;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Row of next_state[index]: the state and data bits whose exclusive OR gives it.
  function automatic logic [WIDTH-1:0] crc_row(int index);
    logic [32*WIDTH-1:0] rows;
    logic [WIDTH-1:0]    feedback;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      rows[WIDTH*i + i] = 1'b1;
    end
    for (int b = 0; b < DATA_WIDTH; b++) begin
      feedback = rows[0 +: WIDTH];
      feedback[32 + b] = ~feedback[32 + b];
      for (int i = 0; i < 31; i++) begin
        rows[WIDTH*i +: WIDTH] = rows[WIDTH*(i+1) +: WIDTH] ^ (POLYNOMIAL[i] ? feedback : '0);
      end
      rows[WIDTH*31 +: WIDTH] = POLYNOMIAL[31] ? feedback : '0;
    end
    return rows[WIDTH*index +: WIDTH];
  endfunction

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [WIDTH-1:0] ROW = crc_row(i);
    assign next_state[i] = ^(ROW & {data, state});
  end

endmodule
