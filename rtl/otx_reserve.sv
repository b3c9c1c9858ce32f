// Joint reservation of queue room behind the two request readies.
module otx_reserve #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic       clk_fast,
  input  logic       clk_host,
  input  logic       reset_fast,
  input  logic       reset_host,
  input  logic       quiet,
  input  logic [1:0] phase,
  input  logic [1:0] port_enable,

  input  logic [1:0] request_valid,      // host registers, last host edge
  input  logic [1:0] request_copy,
  input  logic [1:0] transfer,           // this host edge, from the pins
  input  logic [1:0] transfer_copy,
  input  logic [1:0] waiting,
  input  logic [1:0] taken,              // line pulses from the queues
  input  logic [1:0] hold,               // slot taken by APB or the sweep

  output logic [1:0] ready_next
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 5);

  // DESCRIPTORS IN FLIGHT
  // A registered request counts in its own queue, and a copy also in the other
  // one, from the first fast edge after its host edge until its queue entry is
  // taken. Each taken pulse lasts a line cycle and is counted at its end.
  logic [1:0][COUNT_BITS-1:0] count;

  for (genvar q = 0; q < 2; q++) begin : g_count
    logic [COUNT_BITS-1:0] added;
    logic                  removed;

    assign added   = (phase == 2'd0) ? COUNT_BITS'(request_valid[q]) + COUNT_BITS'(request_valid[1-q] & request_copy[1-q]) : '0;
    assign removed = phase[0] & taken[q];

    always_ff @(posedge clk_fast) begin
      if (reset_fast) begin
        count[q] <= '0;
      end else begin
        count[q] <= count[q] + added - COUNT_BITS'(removed);
      end
    end

    always_ff @(posedge clk_fast) begin
      if (!reset_fast) begin
        within_depth : assert (count[q] <= COUNT_BITS'(QUEUE_DEPTH));
      end
    end
  end

  // ROOM AFTER THIS HOST EDGE
  logic [1:0] room_one;
  logic [1:0] room_two;

  for (genvar q = 0; q < 2; q++) begin : g_room
    logic [COUNT_BITS-1:0] committed;

    assign committed   = count[q] + COUNT_BITS'(transfer[q]) + COUNT_BITS'(transfer[1-q] & transfer_copy[1-q]);
    assign room_one[q] = committed + COUNT_BITS'(1) <= COUNT_BITS'(QUEUE_DEPTH);
    assign room_two[q] = committed + COUNT_BITS'(2) <= COUNT_BITS'(QUEUE_DEPTH);
  end

  // READIES
  // A high ready reserves one entry in each queue, because the request behind
  // it may be a copy. When the room covers only one port, the port that is
  // waiting gets it, and otherwise the two take turns.
  logic [1:0] eligible;
  logic       both_fit;
  logic       one_fits;
  logic       contention;
  logic       pick;
  logic       turn;

  assign eligible   = port_enable & ~hold & ~(transfer & transfer_copy) & {2{~quiet}};
  assign both_fit   = &room_two;
  assign one_fits   = &room_one;
  assign contention = &eligible & ~both_fit & one_fits;
  assign pick       = (waiting == 2'b10) | ((waiting != 2'b01) & turn);

  assign ready_next[0] = eligible[0] & one_fits & (both_fit | ~eligible[1] | ~pick);
  assign ready_next[1] = eligible[1] & one_fits & (both_fit | ~eligible[0] | pick);

  always_ff @(posedge clk_host) begin
    if (reset_host) begin
      turn <= 1'b0;
    end else if (contention) begin
      turn <= ~pick;
    end
  end

endmodule
