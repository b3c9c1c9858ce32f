// Clock divider, reset synchronisers and the core reset sequence.
module otx_clocks (
  input  logic       clk_fast,
  input  logic       div_rst_n,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_line,
  output logic       clk_host,
  output logic [1:0] phase,
  output logic       reset_fast,
  output logic       reset_line,
  output logic       reset_host,
  output logic       quiet,
  output logic       closing,
  output logic       fill_enable,
  output logic       phase_req,
  output logic       phase_fill,
  output logic       phase_tx
);

  // RESET SYNCHRONISERS
  logic divider_released;
  logic core_released;

  otx_sync #(.STAGES(2)) u_divider_sync (
    .clock (clk_fast),
    .d     (div_rst_n),
    .q     (divider_released)
  );

  otx_sync #(.STAGES(2)) u_core_sync (
    .clock (clk_fast),
    .d     (rst_n),
    .q     (core_released)
  );

  logic pin_reset;
  logic divider_reset;

  assign pin_reset = ~(rst_n & div_rst_n);

  // DIVIDER HOLD
  // The counter runs on for 8 cycles after div_rst_n is seen low, so that the
  // encoders cut their frames on the line phase from before the fall.
  logic [7:0] divider_held;

  always_ff @(posedge clk_fast) begin
    divider_held <= {divider_held[6:0], ~divider_released};
  end

  assign divider_reset = test_mode ? ~div_rst_n : ~divider_released & divider_held[7];

  // PHASE COUNTER
  // The counter rests at 3 in divider reset, so both gates stay open and every
  // domain takes its synchronous reset at the clk_fast rate. Phase 0 then starts
  // on the second edge after the first edge that samples div_rst_n high.
  logic [1:0] phase_next;

  assign phase_next = divider_reset ? 2'd3 : phase + 2'd1;

  always_ff @(posedge clk_fast) begin
    phase <= phase_next;
  end

  // DIVIDER GATES
  logic line_enable;
  logic host_enable;

  always_ff @(posedge clk_fast) begin
    line_enable <= phase_next[0];
    host_enable <= &phase_next;
  end

  otx_clock_gate u_line_gate (
    .clock       (clk_fast),
    .enable      (line_enable),
    .test_enable (test_mode),
    .gated_clock (clk_line)
  );

  otx_clock_gate u_host_gate (
    .clock       (clk_fast),
    .enable      (host_enable),
    .test_enable (test_mode),
    .gated_clock (clk_host)
  );

  // CORE RESET SEQUENCE
  // A reset request first closes the readies, and the core stops only at the
  // clk_host edge that loads them low. quiet then blocks every SRAM access and
  // the core reset follows a cycle later, so no request or fill is taken by a
  // core in reset. Both fall only at an edge that starts phase 0, so the three
  // domains leave reset together. While the counter rests at 3 every edge is a
  // clk_host edge.
  logic reset_request;
  logic host_edge_next;
  logic stopped;
  logic core_reset;

  assign reset_request  = ~divider_released | ~core_released;
  assign host_edge_next = phase == 2'd3;

  always_ff @(posedge clk_fast) begin
    if (host_edge_next) begin
      stopped <= reset_request;
    end
  end

  // A pulse shorter than the minimum width may be gone by the next edge, and
  // the core still goes through a reset once it has stopped.
  always_ff @(posedge clk_fast) begin
    if (stopped & (reset_request | ~core_reset)) begin
      core_reset <= 1'b1;
    end else if (~reset_request & (phase_next == 2'd0)) begin
      core_reset <= 1'b0;
    end
  end

  // Scan capture takes the resets straight from the pins.
  assign reset_fast = test_mode ? pin_reset : core_reset;
  assign reset_line = test_mode ? pin_reset : core_reset;
  assign reset_host = test_mode ? pin_reset : core_reset;
  assign quiet      = test_mode ? pin_reset : stopped | core_reset;
  assign closing    = test_mode ? pin_reset : reset_request | stopped | core_reset;

  // FILL ENABLE
  always_ff @(posedge clk_host) begin
    fill_enable <= ~reset_host;
  end

  // PHASE OUTPUTS
  // phase_req and phase_fill are equal but kept as separate flops, because each
  // is placed at its own pin on another edge.
  (* keep *) logic phase_req_flop;
  (* keep *) logic phase_fill_flop;
  (* keep *) logic phase_tx_flop;

  always_ff @(posedge clk_fast) begin
    phase_req_flop  <= divider_released & (phase_next == 2'd0);
    phase_fill_flop <= divider_released & (phase_next == 2'd0);
    phase_tx_flop   <= divider_released & ~phase_next[0];
  end

  assign phase_req  = phase_req_flop;
  assign phase_fill = phase_fill_flop;
  assign phase_tx   = phase_tx_flop;

endmodule
