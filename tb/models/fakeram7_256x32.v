// Simulation model of the fakeram7_256x32 macro with a replacing write.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] mem [0:255];

  integer row;

  // An access with an unknown address or write enable corrupts the whole array,
  // as in the kit's model. An unknown chip enable corrupts whatever a write could
  // have reached. Read data is defined only after a read.
  always @(posedge clk) begin
    rd_out <= {32{1'bx}};
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || ^we_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {32{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {32{1'bx}};
        end
      end else begin
        mem[addr_in] <= {32{1'bx}};
      end
    end
  end

endmodule
