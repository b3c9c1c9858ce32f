// Flip-flop synchroniser for one asynchronous level.
module otx_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
