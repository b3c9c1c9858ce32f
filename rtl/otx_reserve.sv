// Queue room behind the two request readies.
module otx_reserve #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic       clk_fast,
  input  logic       reset_fast,
  input  logic       closing,          // reset requested or in progress
  input  logic [1:0] phase,
  input  logic [1:0] port_enable,

  input  logic [1:0] request_valid,      // host registers, last host edge
  input  logic [1:0] request_copy,
  input  logic [1:0] transfer,           // this host edge, from the pins
  input  logic [1:0] transfer_copy,
  input  logic [1:0] taken,              // line pulses from the queues
  input  logic [1:0] taken_backup,
  input  logic [1:0] hold,               // slot taken by APB or the sweep

  output logic [1:0] ready_next
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SUM_BITS = $clog2(QUEUE_DEPTH + 3);

  // FRAMES IN FLIGHT
  // A queue holds its own port's frames and the other port's backup frames in
  // any mix. A frame counts from the first fast edge after its host edge until
  // its entry is taken. Each taken pulse lasts a line cycle and is counted at
  // its end.
  logic [1:0][COUNT_BITS-1:0] frames;    // every frame counted in the queue
  logic [1:0][COUNT_BITS-1:0] backup;    // the other port's backup frames among them

  for (genvar q = 0; q < 2; q++) begin : g_count
    logic own_added;
    logic backup_added;
    logic removed;
    logic backup_removed;

    assign own_added      = (phase == 2'd0) & request_valid[q];
    assign backup_added   = (phase == 2'd0) & request_valid[1-q] & request_copy[1-q];
    assign removed        = phase[0] & taken[q];
    assign backup_removed = phase[0] & taken[q] & taken_backup[q];

    always_ff @(posedge clk_fast) begin
      if (reset_fast) begin
        frames[q] <= '0;
        backup[q] <= '0;
      end else begin
        frames[q] <= frames[q] + COUNT_BITS'(own_added) + COUNT_BITS'(backup_added) - COUNT_BITS'(removed);
        backup[q] <= backup[q] + COUNT_BITS'(backup_added) - COUNT_BITS'(backup_removed);
      end
    end

    always_ff @(posedge clk_fast) begin
      if (!reset_fast) begin
        frames_within_depth : assert (frames[q] <= COUNT_BITS'(QUEUE_DEPTH));
        own_within_depth : assert (frames[q] - backup[q] <= COUNT_BITS'(QUEUE_DEPTH - 1));
        backup_counted : assert (backup[q] <= frames[q]);
        frame_taken : assert (!removed || frames[q] != '0);
        backup_taken : assert (!backup_removed || backup[q] != '0);
      end
    end
  end

  // READIES
  // A request behind a high ready may be a copy, so the ready needs room for
  // its frame and a backup frame of the other port in its own queue, and one
  // free entry in the other queue. The last entry of a queue is filled only by
  // a backup frame, so a port waits for the other queue only while its own
  // backup frame is there. The ready is also low in the host cycle after a
  // copy, whose slot the backup operation takes.
  logic [1:0] eligible;
  logic [1:0] own_room;
  logic [1:0] backup_room;

  assign eligible = port_enable & ~hold & {2{~closing}};

  for (genvar p = 0; p < 2; p++) begin : g_ready
    assign own_room[p]    = SUM_BITS'(frames[p]) + SUM_BITS'(transfer[p]) + SUM_BITS'(transfer[1-p] & transfer_copy[1-p])
                            < SUM_BITS'(QUEUE_DEPTH - 1);
    assign backup_room[p] = SUM_BITS'(frames[1-p]) + SUM_BITS'(transfer[1-p]) < SUM_BITS'(QUEUE_DEPTH);
    assign ready_next[p]  = eligible[p] & own_room[p] & backup_room[p] & ~(transfer[p] & transfer_copy[p]);
  end

endmodule
