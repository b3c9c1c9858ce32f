// Release 1.3 change, stated against the released netlist for the layout ECO.
module otx_eco_cone (
  input  logic        clk_checks,           // leaf nets of the released registers
  input  logic        clk_header,
  input  logic        clk_stage2,
  input  logic        clk_registers,

  // APB SLAVE (pclk)
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        slave_reset_n,        // register outputs, inverted
  input  logic        waiting_n,
  input  logic        pready_n,
  input  logic        request_n,
  input  logic        acknowledge_seen_n,
  input  logic        core_ready_seen_n,
  input  logic        waiting_next,         // released next states
  input  logic        pready_next,
  input  logic        pslverr_next,
  input  logic        request_next,
  input  logic        operation_table_next,
  input  logic        operation_write_next,
  input  logic [6:0]  operation_address_next,
  input  logic [31:0] operation_data_next,
  output logic        waiting_eco,
  output logic        pready_eco,
  output logic        pslverr_eco,
  output logic        request_eco,
  output logic        operation_table_eco,
  output logic        operation_write_eco,
  output logic [6:0]  operation_address_eco,
  output logic [31:0] operation_data_eco,

  // CORE REGISTERS (clk_fast)
  input  logic        rst_n,
  input  logic        div_rst_n,
  input  logic        test_mode,
  input  logic        core_reset_n,
  input  logic        busy_n,
  input  logic        copy_table_n,
  input  logic        copy_write_n,
  input  logic [6:0]  copy_address_n,
  input  logic        copy_data_n,
  input  logic        read_data_next,       // core_read_data[0]
  output logic        read_data_eco,

  // CHECKS (clk_fast)
  input  logic        header_bit,           // header macro, data bit 122
  input  logic [31:0] change_2_n,
  input  logic        round_2_n,
  input  logic [63:0] position_n,           // stage3_position
  input  logic        pass_next,
  output logic        pass_eco
);

  // CHECKS ADDRESS LAUNCH
  // The CHECKS word launches a core access where the release answered with
  // pslverr, so every register that a launch loads takes its launch value then.
  logic pending;
  logic access;
  logic checks_launch;

  assign pending       = ~request_n | ~acknowledge_seen_n;
  assign access        = apb_psel & apb_penable & pready_n;
  assign checks_launch = slave_reset_n & waiting_n & access & ~pending & ~core_ready_seen_n & (apb_paddr == 10'h00A);

  assign waiting_eco           = checks_launch | waiting_next;
  assign pready_eco            = ~checks_launch & pready_next;
  assign pslverr_eco           = ~checks_launch & pslverr_next;
  assign request_eco           = checks_launch | request_next;
  assign operation_table_eco   = ~checks_launch & operation_table_next;
  assign operation_write_eco   = checks_launch ? apb_pwrite : operation_write_next;
  assign operation_address_eco = checks_launch ? apb_paddr[8:2] : operation_address_next;
  assign operation_data_eco    = checks_launch ? apb_pwdata : operation_data_next;

  // CHECKS REGISTER
  logic reset_fast;
  logic register_access;
  logic checks_access;
  logic reduce_only;

  assign reset_fast      = test_mode ? ~(rst_n & div_rst_n) : ~core_reset_n;
  assign register_access = ~busy_n & copy_table_n;
  assign checks_access   = ~copy_address_n == 7'h0A;

  always_ff @(posedge clk_registers) begin
    if (reset_fast) begin
      reduce_only <= 1'b0;
    end else if (register_access && !copy_write_n && checks_access) begin
      reduce_only <= ~copy_data_n;
    end
  end

  assign read_data_eco = read_data_next | (register_access & checks_access & reduce_only);

  // HEADER BIT 122
  logic header_row_122;
  logic stage2_reduce_only;

  always_ff @(posedge clk_header) begin
    header_row_122 <= header_bit;
  end

  always_ff @(posedge clk_stage2) begin
    stage2_reduce_only <= header_row_122;
  end

  // REDUCE-ONLY BOUND
  // The change is -q for a buy and q for a sell, stored with its sign bit
  // inverted as the position bounds are.
  logic [33:0] change;
  logic [33:0] bound;
  logic [33:0] reduce_3;
  logic        reduce_only_3;
  logic        buy_3;

  assign change = {{2{~round_2_n}}, ~change_2_n} + {33'd0, ~round_2_n};
  assign bound  = {~change[33], change[32:0]};

  always_ff @(posedge clk_checks) begin
    reduce_3      <= bound;
    reduce_only_3 <= stage2_reduce_only & reduce_only;
    buy_3         <= ~round_2_n;
  end

  // A buy passes with position <= -q, a sell with position >= q. Positions
  // beyond 34 bits are decided by their sign.
  logic [63:0] position;
  logic [34:0] sum;
  logic        in_range;
  logic        at_most;
  logic        reduce_ok;

  assign position  = ~position_n;
  assign sum       = {1'b0, reduce_3} + {1'b0, position[33], ~position[32:0]} + {34'd0, buy_3};
  assign in_range  = (&position[63:33]) | ~(|position[63:33]);
  assign at_most   = in_range ? sum[34] : position[63];
  assign reduce_ok = ~reduce_only_3 | (buy_3 ? at_most : ~at_most);
  assign pass_eco  = pass_next & reduce_ok;

endmodule
