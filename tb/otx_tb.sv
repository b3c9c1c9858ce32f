// Netlists carry no define and are synthesized at the RTL default depth.
`ifndef OTX_QUEUE_DEPTH
`define OTX_QUEUE_DEPTH 3
`endif
`define OTX_DEFAULT_DEPTH 3

module otx_tb;
  import otx_tb_pkg::*;

  // CLOCKS AND RESETS
  real          period_ns;
  logic         clk_fast;
  logic         pclk;
  logic         div_rst_n;
  logic         rst_n;
  logic         presetn;

  // DUT PORTS
  logic         req_valid [2];
  logic         req_ready [2];
  logic [255:0] req_data [2];
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [63:0]  txd [2];
  logic [7:0]   txc [2];
  logic         phase_req;
  logic         phase_fill;
  logic         phase_tx;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  otx dut (
    .clk_fast    (clk_fast),
    .div_rst_n   (div_rst_n),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_data   (req_data[1]),
    .phase_req   (phase_req),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .phase_fill  (phase_fill),
    .xlgmii0_txd (txd[0]),
    .xlgmii0_txc (txc[0]),
    .xlgmii1_txd (txd[1]),
    .xlgmii1_txc (txc[1]),
    .phase_tx    (phase_tx),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  Model         model;
  string        test_name;
  int           errors;
  int           checked_frames;
  longint       fast_edge;
  realtime      fast_edge_time;
  int           phase;
  bit           phase_locked;
  bit           armed;                   // outputs are judged
  realtime      reset_fall_time;
  realtime      reset_rise_time;
  bit           core_reset;              // rst_n low, or released and the readies not yet allowed
  bit           port_allowed [2];        // PORT_CTRL.enable as written
  int           disable_grace [2];
  bit           copy_last [2];
  bit           copy_other_idle [2];     // the other port was idle when this port's last copy registered
  bit           req_ready_sample [2];
  logic [63:0]  line_txd [2];            // output words as sampled in the first fast cycle of the line cycle
  logic [7:0]   line_txc [2];
  logic [2:0]   host_readies;
  bit           fill_ready_sample;
  int           host_edges;
  event         host_tick;
  longint unsigned random_state;

  // request and fill sources
  logic [255:0] request_queue [2][$];
  longint       request_edge [2][$];     // fast edge of each registration, in order
  logic [127:0] fill_queue [$];
  int           accepted [2];
  int           fills_accepted;
  int           fill_edge;               // host edge of the last fill taken

  // APB position operation waiting for its fill slot
  bit           position_pending;
  bit           position_applied;
  bit           position_write;
  int           position_row;
  logic [3:0]   position_mask;
  logic [127:0] position_data;
  logic [63:0]  position_seen;

  // configuration write in flight
  bit           config_open;
  int           config_port;
  int           config_index;
  logic [31:0]  config_value;

  // XLGMII monitors
  localparam int MONITOR_IDLE = 0;
  localparam int MONITOR_DATA = 1;
  localparam int MONITOR_TERMINATED = 2;
  int           monitor_state [2];
  Expected      monitor_frame [2];
  Frame         received [2];
  int           received_count [2];
  port_config_t monitor_config [2][2];
  int           monitor_configs [2];
  longint       start_edge [2];
  longint       last_start_edge [2];
  bit           last_start_fix [2];
  bit           last_start_valid [2];
  longint       last_terminate_edge [2];
  int           frames_seen [2];
  logic [31:0]  received_sequence [2][$];   // TCP sequence of every whole frame
  int           cut_frames;
  int           race_checked;                // frames with a racing APB write among their alternatives

  // figures
  bit           measure_rate;
  int           rate_samples [2];
  longint       rate_total [2];
  int           sustained_count [2];
  longint       sustained_first [2];
  longint       sustained_last [2];
  real          worst_latency;
  int           latency_samples;
  bit           measure_both;            // count a Start only while both ports have requests waiting
  int           backup_samples;
  real          backup_worst [2];        // by the port that sends the backup frame

  // queue room behind the readies
  int           room_own [2];            // own frames counted in each queue
  int           room_backup [2];         // backup frames counted in each queue
  longint       room_release [2][$];     // fast edge after which a started frame is no longer counted
  bit           room_release_backup [2][$];
  bit           room_judged [2];         // the last host edge set room_full
  bit           room_full [2];           // the rule holds the ready low in this host cycle
  bit           room_edge [2];           // held low only by a full other queue releasing a frame at its last edge
  int           room_low [2];            // host cycles the rule held low, ready seen low
  int           room_edge_low [2];
  int           room_open_low [2];       // ready low with room, enabled, no slot taken by APB
  int           room_open_high [2];
  int           room_held [2];           // ready low with room and enabled, APB access or not
  bit           steal_watch;             // log every ready held low with room
  int           steal_edge [$];
  int           steal_port [$];
  bit           room_low_at [2][int];    // host cycles with a ready low for room or after a copy
  int           room_own_judged [2];
  int           room_backup_judged [2];
  bit           room_depth_known;        // the design is elaborated at the bench's QUEUE_DEPTH
  int           room_own_limit;          // QUEUE_DEPTH - 1, learned when the depth is not known
  int           apb_quiet;               // host edges since an APB access was last seen in progress
  real          sweep_steps;             // sweep steps that may still take a slot, one a tick, two at most
  int           sweep_setting;           // fastest TOKEN_TICK that may be in force
  int           sweep_restore_value;
  int           sweep_restore_edge;

  // verdicts of frames whose token count the bench leaves to the design
  bit           verdict_seen [$];
  longint       verdict_edge [$];
  bit           matched_passed;

  // core and divider resets
  localparam int READY_FALL_CYCLES = 6;   // readies low at a host edge within this many fast cycles of the fall
  localparam int DIVIDER_LOW_CYCLES = 3;  // phase outputs low, fast cycles after the fall
  localparam int DIVIDER_PHASE_EDGE = 2;  // phase 0 from this edge after the first to sample div_rst_n high
  bit           divider_watch;           // waiting for the first phase_req after a divider release
  longint       divider_release_edge;    // first fast edge that samples div_rst_n high
  longint       divider_phase_edge;      // first fast edge with phase_req high after it
  longint       power_up_phase_offset;
  bit           divider_held;            // div_rst_n low after start-up, outputs watched raw
  bit           divider_line_checks;     // XLGMII words judged on the old clk_line phase
  longint       divider_fall_edge;
  int           divider_phase;           // phase of the fast cycle in which div_rst_n fell
  int           divider_in_flight;       // ports sending a frame at the fall
  longint       divider_stop_edge;       // latest host edge at which the core can stop
  longint       divider_cut_edge;        // clk_line edge of the first Error word, -1 before it
  int           divider_started;         // frames started between the fall and the stop
  int           divider_started_words;   // data words that those frames sent before their cut
  bit           divider_moved [2];       // a word changed between clk_line edges of the old phase
  bit           divider_overrun [2];     // a frame was still being sent after the cut
  longint       divider_idle_from [2];   // fast edge from which the line stayed Idle
  longint       divider_ready_low_from;  // fast edge from which every ready stayed low
  longint       divider_outputs_from;    // fast edge after which phase_req, phase_fill and phase_tx stayed low

  // scripted cases from the reference model
  Frame         script_frame [2][$];
  bit           script_strict;

  // CLOCK GENERATION
  initial begin
    clk_fast = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    forever #(period_ns / 2.0) clk_fast = ~clk_fast;
  end

  // APB clock runs 10 ns with an offset that is no multiple of the fast period.
  localparam real PCLK_PERIOD_NS = 10.0;

  initial begin
    pclk = 0;
    #3.37;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 8) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void model_problem();
    if (model.problem != "") begin
      fail({"bench model: ", model.problem});
      model.problem = "";
    end
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  // PHASE AND OUTPUT CHECKS
  // Outputs are sampled in the middle of each fast cycle, so registered values are settled.
  always @(negedge clk_fast) begin
    if (!phase_locked && div_rst_n === 1'b1 && phase_req === 1'b1 && fast_edge > 40) begin
      phase_locked = 1;
      phase = 0;
    end

    if (phase_locked && armed) begin
      if (phase_req !== (phase == 0)) fail($sformatf("phase_req is %b in phase %0d", phase_req, phase));
      if (phase_fill !== (phase == 0)) fail($sformatf("phase_fill is %b in phase %0d", phase_fill, phase));
      if (phase_tx !== (phase == 0 || phase == 2)) fail($sformatf("phase_tx is %b in phase %0d", phase_tx, phase));
      if ($isunknown({req_ready[0], req_ready[1], fill_ready, txd[0], txd[1], txc[0], txc[1], apb_pready,
                      apb_pslverr, apb_prdata, scan_out})) begin
        fail("unknown value on an output");
      end
    end

    // Line and host outputs may change only at their own clock edges.
    if (phase_locked && armed) begin
      if (phase == 1 || phase == 3) begin
        for (int port = 0; port < 2; port++) begin
          if (txd[port] !== line_txd[port] || txc[port] !== line_txc[port]) begin
            fail($sformatf("xlgmii%0d changed between clk_line edges", port));
          end
        end
      end
      if (phase != 0 && {req_ready[0], req_ready[1], fill_ready} !== host_readies) begin
        fail("a ready changed between clk_host edges");
      end
    end
    if (phase_locked) begin
      if (phase == 0 || phase == 2) begin
        line_txd = txd;
        line_txc = txc;
      end
      if (phase == 0) host_readies = {req_ready[0], req_ready[1], fill_ready};
    end

    if (phase_locked && phase == 3) begin
      req_ready_sample[0] = req_ready[0];
      req_ready_sample[1] = req_ready[1];
      fill_ready_sample = fill_ready;
    end

    if (phase_locked && armed && (phase == 0 || phase == 2)) begin
      monitor_word(0, txc[0], txd[0]);
      monitor_word(1, txc[1], txd[1]);
    end
  end

  // DIVIDER RELEASE AND HOLD
  always @(negedge clk_fast) begin
    if (divider_watch && div_rst_n === 1'b1 && fast_edge >= divider_release_edge && phase_req === 1'b1) begin
      divider_phase_edge = fast_edge;
      divider_watch = 0;
    end

    // The neighbour keeps the clk_line phase that phase_tx gave before the fall.
    if (divider_held) begin
      int held_phase;
      held_phase = int'((longint'(divider_phase) + fast_edge - divider_fall_edge) % 4);
      if ({req_ready[0], req_ready[1], fill_ready} !== 3'b000) divider_ready_low_from = fast_edge + 1;
      if ({phase_req, phase_fill, phase_tx} !== 3'b000) divider_outputs_from = fast_edge + 1;
      if (divider_line_checks) begin
        if (held_phase % 2 == 0) divider_line_edge(held_phase);
        else begin
          for (int port = 0; port < 2; port++) begin
            if ((txd[port] !== line_txd[port] || txc[port] !== line_txc[port]) && !divider_moved[port]) begin
              divider_moved[port] = 1;
              fail($sformatf("xlgmii%0d changed between clk_line edges %0d fast cycles into div_rst_n", port,
                             fast_edge - divider_fall_edge));
            end
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (!word_is(txc[port], txd[port], 8'hFF, IDLE_WORD)) divider_idle_from[port] = fast_edge + 1;
      end
    end
  end

  // The core stops at a host edge that the pins do not show. A ready high after host edge E shows the
  // core still running at E, so every transfer is taken, and an Error word needs every ready low from
  // the host edge before it. Until the first Error word, the stop is taken as late as READY_FALL_CYCLES
  // allows: frames can start up to that host edge and must be cut by the line edge after it.
  function automatic void divider_line_edge(int held_phase);
    longint cut_limit;
    longint since_fall;
    since_fall = fast_edge - divider_fall_edge;
    if (divider_cut_edge < 0 && (word_is(txc[0], txd[0], 8'hFF, ERROR_WORD) || word_is(txc[1], txd[1], 8'hFF, ERROR_WORD))) begin
      divider_cut_edge = fast_edge;
      if (held_phase != 2 || since_fall < 3 || divider_ready_low_from > fast_edge - 2) begin
        fail($sformatf("Error word %0d fast cycles into div_rst_n, not at the clk_line edge after the host edge at which the readies fell",
                       since_fall));
      end
    end
    for (int port = 0; port < 2; port++) begin
      line_txd[port] = txd[port];
      line_txc[port] = txc[port];
      divider_word(port);
    end

    // every frame ends by the cut
    // A frame still being sent there fails once and is then followed without comparing its bytes.
    cut_limit = divider_cut_edge >= 0 ? divider_cut_edge : divider_stop_edge + 2;
    for (int port = 0; port < 2; port++) begin
      if (monitor_state[port] == MONITOR_DATA && fast_edge >= cut_limit && !divider_overrun[port]) begin
        fail($sformatf("port %0d: frame neither ended nor cut %0d fast cycles into div_rst_n", port, since_fall));
        divider_overrun[port] = 1;
        monitor_frame[port] = null;
      end
    end
  endfunction

  // A frame being sent ends with Terminate or is cut by Error, and a frame that starts before the core
  // stops is the next one expected on its port.
  function automatic void divider_word(int port);
    Frame            closest;
    longint unsigned matched;
    int              difference;
    longint          start_limit;
    start_limit = divider_cut_edge >= 0 ? divider_cut_edge - 2 : divider_stop_edge;
    case (monitor_state[port])
      MONITOR_IDLE, MONITOR_TERMINATED: begin
        if (word_is(txc[port], txd[port], 8'hFF, IDLE_WORD)) begin
          monitor_state[port] = MONITOR_IDLE;
        end else if (word_is(txc[port], txd[port], 8'h01, START_WORD)) begin
          if (monitor_state[port] == MONITOR_TERMINATED) fail($sformatf("port %0d: Start right after Terminate", port));
          if (fast_edge > start_limit) begin
            fail($sformatf("port %0d: Start %0d fast cycles into div_rst_n, after the core stopped", port,
                           fast_edge - divider_fall_edge));
            monitor_frame[port] = null;
            received_count[port] = 0;
            monitor_state[port] = MONITOR_DATA;
          end else begin
            begin_frame(port);
            divider_started++;
          end
        end else begin
          fail($sformatf("port %0d: txc %02h txd %016h in div_rst_n with no frame being sent", port, txc[port], txd[port]));
          monitor_state[port] = MONITOR_IDLE;
        end
      end
      MONITOR_DATA: begin
        if (txc[port] === 8'h00 && received_count[port] + 8 <= 200) begin
          for (int lane = 0; lane < 8; lane++) received[port].data[received_count[port] + lane] = txd[port][8*lane +: 8];
          received_count[port] += 8;
          if (start_edge[port] > divider_fall_edge) divider_started_words++;
        end else if (word_is(txc[port], txd[port], 8'hFF, TERMINATE_WORD)) begin
          end_frame(port);
          monitor_state[port] = MONITOR_TERMINATED;
        end else if (word_is(txc[port], txd[port], 8'hFF, ERROR_WORD)) begin
          cut_frames++;
          if (monitor_frame[port] != null) begin
            matched = match_frame(port, monitor_frame[port], received_count[port], difference, closest);
            if (matched == 0) fail($sformatf("port %0d: %s cut by div_rst_n differs from byte %0d", port,
                                             describe(monitor_frame[port]), difference));
            if (monitor_frame[port].race) model.race_frames--;
          end
          monitor_state[port] = MONITOR_IDLE;
        end else begin
          fail($sformatf("port %0d: frame left after %0d bytes in div_rst_n by txc %02h txd %016h, with no Terminate or Error",
                         port, received_count[port], txc[port], txd[port]));
          monitor_state[port] = MONITOR_IDLE;
        end
      end
      default: monitor_state[port] = MONITOR_IDLE;
    endcase
  endfunction

  // HOST EDGES
  always @(posedge clk_fast) begin
    fast_edge++;
    fast_edge_time = $realtime;
    if (divider_held && phase_locked && fast_edge > divider_stop_edge) divider_stop();
    if (phase_locked) begin
      phase = (phase + 1) % 4;
      if (phase == 0) begin
        host_edge();
        ->host_tick;
      end
    end
  end

  // A ready sampled high at a host edge more than READY_FALL_CYCLES fast cycles into rst_n fails once per
  // ready; repeats are counted.
  int      late_count [3];
  realtime late_worst [3];
  int      fall_resets;                  // rst_n assertions with a ready sampled high after the fall
  realtime fall_reset_time;
  realtime fall_latest;                  // latest host edge with a ready high, after the fall

  function automatic void late_ready(int which, realtime since_reset);
    string name;
    name = (which == 2) ? "fill_ready" : $sformatf("req%0d_ready", which);
    if (late_count[which] == 0) begin
      fail($sformatf("%s high at the host edge %0.2f fast cycles after rst_n fell", name, since_reset / period_ns));
    end
    late_count[which]++;
    if (since_reset > late_worst[which]) late_worst[which] = since_reset;
  endfunction

  function automatic bit port_idle(int port);
    return model.outstanding(port) == 0 && monitor_state[port] == MONITOR_IDLE &&
           fast_edge - last_terminate_edge[port] >= 4;
  endfunction

  // QUEUE ROOM
  // A frame is counted in the queue of the port that sends it, from its registration edge (the copy's
  // for a backup frame) up to and including the first line edge after its Start word. Ready must be
  // low in the host cycle after an edge at which, with that edge's transfers and their backup frames
  // counted, the own queue holds QUEUE_DEPTH - 1 frames or the other queue holds QUEUE_DEPTH, and
  // after a copy at that edge. Otherwise it must be high, except in cycles near an APB access and at
  // most once a tick for a sweep step that found no free slot, which the bench cannot see.
  // The mutation flow elaborates the RTL at its default depth whatever the bench's defines. At any other
  // depth the limit is therefore learned from the readies, as one above the largest own queue total and
  // at least the largest other queue total seen with the ready high, and a later low below it needs a
  // sweep step. At the default depth the limit is exact.
  function automatic void room_check(bit transfer [2], bit copy [2]);
    bit open_cycle;
    int own_total;
    int other_total;
    open_cycle = apb_requested == apb_completed && apb_quiet >= 2;
    for (int port = 0; port < 2; port++) begin
      own_total = room_own_judged[port] + room_backup_judged[port];
      other_total = room_own_judged[1 - port] + room_backup_judged[1 - port];
      if (room_judged[port] && rst_n === 1'b1) begin
        if (room_full[port] && req_ready_sample[port] && !room_depth_known && !copy_last[port] &&
            own_total < 5 && other_total <= 5) begin
          room_own_limit = own_total + 1 > other_total ? own_total + 1 : other_total;
        end else if (room_full[port]) begin
          if (req_ready_sample[port]) begin
            fail($sformatf("req%0d_ready high with %0d frames counted in queue %0d and %0d in queue %0d, limits %0d and %0d",
                           port, own_total, port, other_total, 1 - port, room_own_limit, room_own_limit + 1));
          end else begin
            room_low[port]++;
            if (room_edge[port]) room_edge_low[port]++;
            if (steal_watch) room_low_at[port][host_edges] = 1;
          end
        end else begin
          if (!req_ready_sample[port]) begin
            room_held[port]++;
            if (steal_watch) begin
              steal_edge.push_back(host_edges);
              steal_port.push_back(port);
            end
          end
          if (open_cycle) begin
            if (req_ready_sample[port]) room_open_high[port]++;
            else begin
              room_open_low[port]++;
              if (sweep_steps >= 1.0) sweep_steps -= 1.0;
              else fail($sformatf("req%0d_ready low with room, enabled, no APB access and no sweep step due", port));
            end
          end
        end
      end
    end

    for (int queue = 0; queue < 2; queue++) begin
      while (room_release[queue].size() > 0 && room_release[queue][0] < fast_edge) begin
        void'(room_release[queue].pop_front());
        if (room_release_backup[queue].pop_front()) room_backup[queue]--;
        else room_own[queue]--;
      end
    end

    for (int port = 0; port < 2; port++) begin
      if (transfer[port]) begin
        room_own[port]++;
        if (copy[port]) room_backup[1 - port]++;
      end
    end

    // queue totals
    for (int port = 0; port < 2; port++) begin
      if (room_own[port] + room_backup[port] > room_own_limit + 1 || room_own[port] > room_own_limit ||
          room_own[port] < 0 || room_backup[port] < 0) begin
        fail($sformatf("queue %0d holds %0d own and %0d backup frames, limits %0d in all and %0d own", port,
                       room_own[port], room_backup[port], room_own_limit + 1, room_own_limit));
      end
    end

    // rule for the next host cycle
    for (int port = 0; port < 2; port++) begin
      own_total = room_own[port] + room_backup[port];
      other_total = room_own[1 - port] + room_backup[1 - port];
      room_judged[port] = armed && rst_n === 1'b1 && !core_reset && port_allowed[port] && disable_grace[port] == 0;
      room_full[port] = own_total >= room_own_limit || other_total > room_own_limit || (transfer[port] && copy[port]);
      room_edge[port] = own_total < room_own_limit && other_total > room_own_limit && !(transfer[port] && copy[port]) &&
                        room_release[1 - port].size() > 0 && room_release[1 - port][0] == fast_edge;
      room_own_judged[port] = room_own[port];
      room_backup_judged[port] = room_backup[port];
    end
    if (apb_requested != apb_completed) apb_quiet = 0;
    else if (apb_quiet < 2) apb_quiet++;
    if (host_edges >= sweep_restore_edge) sweep_setting = sweep_restore_value;
    sweep_steps += 1.0 / real'(sweep_setting + 1);
    if (sweep_steps > 2.0) sweep_steps = 2.0;
  endfunction

  // A new TOKEN_TICK takes effect within that many host cycles, so the faster of the two counts until then.
  function automatic void sweep_tick_written(logic [15:0] value);
    if (int'(value) < sweep_setting) sweep_setting = int'(value);
    sweep_restore_edge = int'(1 << 30);
  endfunction

  function automatic void sweep_tick_done(logic [15:0] value, bit error);
    if (!error) sweep_restore_value = int'(value);
    sweep_restore_edge = host_edges + int'(value) + 2;
  endfunction

  function automatic void sweep_reset();
    sweep_setting = 0;
    sweep_restore_value = 0;
    sweep_restore_edge = int'(1 << 30);
  endfunction

  function automatic void room_clear();
    for (int queue = 0; queue < 2; queue++) begin
      room_own[queue] = 0;
      room_backup[queue] = 0;
      room_release[queue].delete();
      room_release_backup[queue].delete();
      room_judged[queue] = 0;
      room_full[queue] = 0;
    end
  endfunction

  function automatic void host_edge();
    bit      transfer [2];
    bit      fill_transfer;
    bit      idle [2];
    realtime since_reset;
    Expected frame;
    host_edges++;
    since_reset = $realtime - reset_fall_time;

    for (int port = 0; port < 2; port++) begin
      transfer[port] = req_valid[port] && req_ready_sample[port];
      idle[port] = port_idle(port);
      if (armed && req_ready_sample[port]) begin
        if (rst_n === 1'b0 && since_reset > READY_FALL_CYCLES * period_ns) begin
          late_ready(port, since_reset);
        end else if (rst_n === 1'b1 && (core_reset || !port_allowed[port]) && disable_grace[port] == 0) begin
          fail($sformatf("req%0d_ready high while PORT_CTRL.enable is 0 or the core is in reset", port));
        end
        if (copy_last[port]) fail($sformatf("req%0d_ready high in the host cycle after a copy", port));
      end
      if (disable_grace[port] > 0) disable_grace[port]--;
    end
    fill_transfer = fill_valid && fill_ready_sample;
    if (armed && rst_n === 1'b0 && (req_ready_sample[0] || req_ready_sample[1] || fill_ready_sample)) begin
      if (fall_reset_time != reset_fall_time) fall_resets++;
      fall_reset_time = reset_fall_time;
      if (since_reset > fall_latest) fall_latest = since_reset;
    end
    if (armed && fill_ready_sample && rst_n === 1'b0 && since_reset > READY_FALL_CYCLES * period_ns) late_ready(2, since_reset);
    room_check(transfer, '{req_data[0][8], req_data[1][8]});

    // slot of port 0
    if (model.backup_pending[0]) backup_operation(0);
    if (transfer[0]) register_request(0, idle[0]);

    // fill slot, between the two request slots
    if (fill_transfer) begin
      fill_edge = host_edges;
      model.fill(fill_data);
      void'(fill_queue.pop_front());
      fills_accepted++;
    end else if (position_pending && !position_applied && !fill_ready_sample && rst_n === 1'b1 && div_rst_n === 1'b1) begin
      position_applied = 1;
      position_seen = model.position_table[position_row];
      if (position_write) model.write_row(POSITION, position_row, position_data, position_mask);
    end

    // slot of port 1
    if (model.backup_pending[1]) backup_operation(1);
    if (transfer[1]) register_request(1, idle[1]);

    for (int port = 0; port < 2; port++) begin
      copy_last[port] = transfer[port] && req_data[port][8];
      if (copy_last[port]) copy_other_idle[port] = idle[1 - port] && !transfer[1 - port];
    end
    model_problem();
  endfunction

  // The backup frame's port counts as idle when nothing is ahead of it there.
  function automatic void backup_operation(int port);
    Expected frame;
    bit      idle;
    idle = model.expected[1 - port].size() == 0 && monitor_state[1 - port] == MONITOR_IDLE &&
           fast_edge - last_terminate_edge[1 - port] >= 4;
    frame = model.backup(port[0], fast_edge + (port == 0 ? 1 : 3));
    frame.idle_port = idle && copy_other_idle[port];
  endfunction

  function automatic void register_request(int port, bit idle);
    Expected frame;
    logic [255:0] request;
    request = request_queue[port].pop_front();
    if (request !== req_data[port]) fail("bench request queue out of step");
    request_edge[port].push_back(fast_edge);
    accepted[port]++;
    frame = model.primary(port[0], request, fast_edge + (port == 0 ? 1 : 3), fast_edge, idle);
  endfunction

  // Inputs change shortly after each host edge.
  always @(host_tick) begin
    #0.1;
    for (int port = 0; port < 2; port++) begin
      if (request_queue[port].size() > 0) begin
        req_valid[port] = 1;
        req_data[port] = request_queue[port][0];
      end else begin
        req_valid[port] = 0;
        req_data[port] = {random64(), random64(), random64(), random64()};
      end
    end
    if (fill_queue.size() > 0) begin
      fill_valid = 1;
      fill_data = fill_queue[0];
    end else begin
      fill_valid = 0;
      fill_data = {random64(), random64()};
    end
  end

  // XLGMII MONITOR
  function automatic bit word_is(logic [7:0] control, logic [63:0] data, logic [7:0] want_control,
                                 logic [63:0] want_data);
    return control === want_control && data === want_data;
  endfunction

  function automatic void monitor_word(int port, logic [7:0] control, logic [63:0] data);
    realtime since_reset;
    since_reset = $realtime - reset_fall_time;
    case (monitor_state[port])
      MONITOR_IDLE, MONITOR_TERMINATED: begin
        if (word_is(control, data, 8'hFF, IDLE_WORD)) begin
          monitor_state[port] = MONITOR_IDLE;
        end else if (word_is(control, data, 8'h01, START_WORD)) begin
          if (monitor_state[port] == MONITOR_TERMINATED) fail($sformatf("port %0d: Start right after Terminate", port));
          begin_frame(port);
        end else begin
          fail($sformatf("port %0d: txc %02h txd %016h between frames", port, control, data));
          monitor_state[port] = MONITOR_IDLE;
        end
      end
      MONITOR_DATA: begin
        if (rst_n === 1'b0 && since_reset > 10.0 * period_ns && !word_is(control, data, 8'hFF, ERROR_WORD)) begin
          fail($sformatf("port %0d: frame not cut %0.1f ns into rst_n", port, since_reset));
          monitor_state[port] = MONITOR_IDLE;
        end else if (control === 8'h00) begin
          if (received_count[port] + 8 > 200) begin
            fail($sformatf("port %0d: frame longer than 200 bytes", port));
            monitor_state[port] = MONITOR_IDLE;
          end else begin
            for (int lane = 0; lane < 8; lane++) received[port].data[received_count[port] + lane] = data[8*lane +: 8];
            received_count[port] += 8;
          end
        end else if (word_is(control, data, 8'hFF, TERMINATE_WORD)) begin
          end_frame(port);
          monitor_state[port] = MONITOR_TERMINATED;
          last_terminate_edge[port] = fast_edge;
        end else if (word_is(control, data, 8'hFF, ERROR_WORD)) begin
          cut_frame(port);
          monitor_state[port] = MONITOR_IDLE;
          last_terminate_edge[port] = fast_edge;
        end else begin
          fail($sformatf("port %0d: txc %02h txd %016h inside a frame", port, control, data));
          monitor_state[port] = MONITOR_IDLE;
        end
      end
      default: monitor_state[port] = MONITOR_IDLE;
    endcase
  endfunction

  function automatic void begin_frame(int port);
    Expected frame;
    longint  interval;
    int      expected_interval;
    if (model.expected[port].size() == 0) begin
      fail($sformatf("port %0d: frame started with none expected", port));
      monitor_frame[port] = null;
    end else begin
      frame = model.expected[port].pop_front();
      monitor_frame[port] = frame;
      room_release[port].push_back(fast_edge + 2);
      room_release_backup[port].push_back(frame.backup);

      // latency from an idle port
      if (frame.idle_port && !frame.backup) begin
        real latency;
        latency = real'(fast_edge - frame.registered) / 2.0;
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 3.0) begin
          fail($sformatf("port %0d: Start %0.1f line cycles after the registration edge on an idle port", port,
                         latency));
        end
      end

      // backup frame from an idle port: line edge 4 after a copy on port 0, 6 after one on port 1
      if (frame.idle_port && frame.backup) begin
        real latency;
        real expected_latency;
        latency = real'(fast_edge - frame.registered) / 2.0;
        expected_latency = (port == 1) ? 4.0 : 6.0;
        backup_samples++;
        if (latency > backup_worst[port]) backup_worst[port] = latency;
        if (latency != expected_latency) begin
          fail($sformatf("port %0d: backup Start %0.1f line cycles after the copy's registration edge on an idle port, expected %0.1f",
                         port, latency, expected_latency));
        end
      end

      // back-to-back frames
      if (last_start_valid[port] && frame.queued < last_start_edge[port]) begin
        interval = fast_edge - last_start_edge[port];
        expected_interval = last_start_fix[port] ? 56 : 38;
        if (interval != expected_interval) begin
          fail($sformatf("port %0d: Start %0.1f line cycles after the previous one with the frame waiting", port,
                         real'(interval) / 2.0));
        end
        if (measure_rate && !last_start_fix[port]) begin
          rate_samples[port]++;
          rate_total[port] += interval;
        end
      end
      // sustained rate: every Start while a request is still waiting at the port
      if (measure_rate && request_queue[port].size() > 0 &&
          (!measure_both || (request_queue[0].size() > 0 && request_queue[1].size() > 0))) begin
        if (sustained_count[port] == 0) sustained_first[port] = fast_edge;
        sustained_last[port] = fast_edge;
        sustained_count[port]++;
      end
      last_start_valid[port] = 1;
      last_start_edge[port] = fast_edge;
      last_start_fix[port] = frame.header[0][121];
    end

    // The encoder reads its configuration at the Start word.
    monitor_configs[port] = 1;
    monitor_config[port][0] = model.port_config(port);
    if (config_open && config_port == port) begin
      logic [31:0] registers [PORT_REGISTERS];
      registers = model.port_registers[port];
      registers[config_index] = config_value;
      monitor_config[port][1] = config_from_registers(registers);
      monitor_configs[port] = 2;
    end
    start_edge[port] = fast_edge;
    received_count[port] = 0;
    monitor_state[port] = MONITOR_DATA;
  endfunction

  function automatic int first_difference(Frame expected, Frame seen, int count);
    for (int index = 0; index < count; index++) begin
      if (expected.data[index] != seen.data[index]) return index;
    end
    return -1;
  endfunction

  function automatic string describe(Expected frame);
    return $sformatf("frame %0d (%s of session %0d, request session %0d, %s)", frame.number,
                     frame.backup ? "backup" : "primary", frame.session, frame.request[7:0],
                     frame.passed ? "passed" : "failed");
  endfunction

  // Compare a whole or cut frame with every allowed alternative; returns the labels that match.
  function automatic longint unsigned match_frame(int port, Expected frame, int count, output int difference,
                                                  output Frame closest);
    Frame            candidate;
    longint unsigned matched;
    int              position;
    matched = 0;
    difference = -2;
    closest = null;
    matched_passed = frame.passed;
    for (int verdict = 0; verdict < ((frame.verdict_free && frame.passed) ? 2 : 1); verdict++) begin
      for (int alternative = 0; alternative < frame.count; alternative++) begin
        for (int configuration = 0; configuration < monitor_configs[port]; configuration++) begin
          candidate = new();
          candidate.build(monitor_config[port][configuration], frame.header[alternative], frame.sequence_row[alternative],
                          frame.request, frame.session, verdict == 0 ? frame.passed : 1'b0);
          position = first_difference(candidate, received[port], count);
          if (position < 0) begin
            if (matched == 0) matched_passed = verdict == 0 ? frame.passed : 1'b0;
            matched |= frame.label[alternative];
          end else if (position > difference) begin
            difference = position;
            closest = candidate;
          end
        end
      end
    end
    return matched;
  endfunction

  function automatic void end_frame(int port);
    Expected         frame;
    Frame            closest;
    Frame            script;
    longint unsigned matched;
    int              difference;
    int              length;
    frame = monitor_frame[port];
    frames_seen[port]++;
    received_sequence[port].push_back({received[port].data[38], received[port].data[39], received[port].data[40],
                                       received[port].data[41]});
    if (frame == null) return;
    length = payload_length(frame.header[0]) + 58;
    if (received_count[port] != length) begin
      fail($sformatf("port %0d: %s has %0d bytes, expected %0d", port, describe(frame), received_count[port], length));
      release_race(frame, 0);
      return;
    end
    matched = match_frame(port, frame, length, difference, closest);
    if (matched == 0) begin
      fail($sformatf("port %0d: %s differs from byte %0d: expected %02h, seen %02h", port, describe(frame),
                     difference, closest.data[difference], received[port].data[difference]));
      dump_frame(port, closest);
    end
    release_race(frame, matched);
    checked_frames++;
    if (frame.verdict_free && matched != 0) begin
      model.settle_verdict(frame, matched_passed);
      verdict_seen.push_back(matched_passed);
      verdict_edge.push_back(frame.registered);
      model_problem();
    end

    // scripted cases carry the reference model's own bytes
    if (script_frame[port].size() > 0) begin
      script = script_frame[port].pop_front();
      difference = first_difference(script, received[port], length);
      if (script.length != length) fail($sformatf("port %0d: %s is not the scripted frame length", port, describe(frame)));
      else if (difference >= 0) begin
        fail($sformatf("port %0d: %s differs from the reference model at byte %0d: expected %02h, seen %02h", port,
                       describe(frame), difference, script.data[difference], received[port].data[difference]));
        dump_frame(port, script);
      end
    end else if (script_strict) begin
      fail($sformatf("port %0d: %s has no scripted frame", port, describe(frame)));
    end
  endfunction

  function automatic void release_race(Expected frame, longint unsigned matched);
    if (!frame.race) return;
    race_checked++;
    model.race_frames--;
    if (matched != 0) begin
      if ((model.race_live & matched) == 0) fail($sformatf("%s: no single place for the APB write fits every frame", describe(frame)));
      else model.race_live &= matched;
    end
    model.race_settle();
  endfunction

  function automatic void cut_frame(int port);
    Expected         frame;
    Frame            closest;
    longint unsigned matched;
    int              difference;
    realtime         since_reset;
    frame = monitor_frame[port];
    since_reset = $realtime - reset_fall_time;
    cut_frames++;
    if (rst_n !== 1'b0 || since_reset > 10.0 * period_ns) begin
      fail($sformatf("port %0d: Error word without a core reset", port));
    end
    if (frame == null) return;
    matched = match_frame(port, frame, received_count[port], difference, closest);
    if (matched == 0) begin
      fail($sformatf("port %0d: cut %s differs from byte %0d", port, describe(frame), difference));
    end
    if (frame.race) model.race_frames--;
    if (script_frame[port].size() > 0) void'(script_frame[port].pop_front());
  endfunction

  function automatic void dump_frame(int port, Frame expected);
    string line;
    for (int row = 0; row < received_count[port]; row += 16) begin
      line = $sformatf("  %3d exp", row);
      for (int index = row; index < row + 16 && index < received_count[port]; index++) line = {line, $sformatf(" %02h", expected.data[index])};
      $display("%s", line);
      line = $sformatf("  %3d got", row);
      for (int index = row; index < row + 16 && index < received_count[port]; index++) line = {line, $sformatf(" %02h", received[port].data[index])};
      $display("%s", line);
    end
  endfunction

  // WAITING
  task automatic host_cycles(int count);
    repeat (count) @(host_tick);
  endtask

  task automatic wait_registered(int port);
    while (request_queue[port].size() > 0) @(host_tick);
  endtask

  task automatic drain(int limit = 20000);
    int cycles;
    cycles = 0;
    while ((request_queue[0].size() > 0 || request_queue[1].size() > 0 || fill_queue.size() > 0 ||
            model.outstanding(0) > 0 || model.outstanding(1) > 0 || monitor_state[0] != MONITOR_IDLE ||
            monitor_state[1] != MONITOR_IDLE) && cycles < limit) begin
      @(host_tick);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("traffic did not drain: %0d and %0d requests waiting, %0d and %0d frames outstanding",
                     request_queue[0].size(), request_queue[1].size(), model.outstanding(0), model.outstanding(1)));
    end
    host_cycles(2);
  endtask

  // APB MASTER
  // One process drives the bus, so each access site only hands over a request.
  realtime     apb_free_time;
  int          apb_requested = 0;
  int          apb_completed = 0;
  bit          apb_next_write;
  logic [11:0] apb_next_address;
  logic [31:0] apb_next_data;
  logic [31:0] apb_result;
  bit          apb_error;

  initial begin
    int          waited;
    logic [63:0] junk;
    apb_requested = 0;
    apb_completed = 0;
    forever begin
      wait (apb_requested != apb_completed);
      if ($realtime != apb_free_time) begin
        @(posedge pclk);
        #1;
      end
      junk = random64();
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_next_write;
      apb_paddr = apb_next_address;
      apb_pwdata = apb_next_write ? apb_next_data : junk[31:0];
      @(posedge pclk);
      #1;
      apb_penable = 1;
      waited = 0;
      apb_result = 0;
      apb_error = 0;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          apb_error = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          apb_result = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        waited++;
        if (waited == 3000) begin
          fail($sformatf("APB access to %03h hangs", apb_next_address));
          break;
        end
      end
      @(posedge pclk);
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = junk[43:32];
      apb_free_time = $realtime;
      apb_completed++;
    end
  end

  // The first pclk edge of an access phase, as a host edge count and the phase it falls in.
  // Back-to-back accesses keep PSEL high, so each access is told apart by its number.
  int          apb_enable_edge;
  int          apb_enable_phase;
  int          apb_enable_access = -1;

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_enable_access != apb_completed) begin
      apb_enable_access = apb_completed;
      apb_enable_edge = host_edges;
      apb_enable_phase = phase;
    end
  end

  // An access handed over just after a pclk edge has PSEL from the next edge and PENABLE from the one
  // after, so its access phase is first sampled three pclk edges on. The wait picks the pclk edge that
  // puts that sample in the given phase, and with first_half set also in the first half of its fast
  // cycle, which ties the access to one point of the fast clock.
  task automatic align_access(int target, bit first_half = 0);
    realtime ahead;
    int      cycles;
    do begin
      @(posedge pclk);
      ahead = $realtime + 3.0 * PCLK_PERIOD_NS - fast_edge_time;
      cycles = int'($floor(ahead / period_ns));
    end while ((phase + cycles) % 4 != target || (first_half && ahead - cycles * period_ns >= period_ns / 2.0));
  endtask

  // APB OUTPUT CHECKS
  // PREADY is high only in an access phase, and PSLVERR and PRDATA stay low while PREADY is low.
  // A transfer that presetn cuts may still end on the slave side after the master has left it, so
  // the checks rest until presetn has been high for four pclk cycles.
  int apb_settled = 0;

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_settled = 0;
    end else if (apb_settled < 4) begin
      apb_settled++;
    end else if (armed) begin
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
        fail($sformatf("apb_pready high outside an access phase (psel %b, penable %b)", apb_psel, apb_penable));
      end
      if (apb_pready !== 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
        fail($sformatf("apb_pslverr %b and apb_prdata %08h with apb_pready low", apb_pslverr, apb_prdata));
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    apb_next_write = write;
    apb_next_address = address;
    apb_next_data = write_data;
    if (write && address == TOKEN_TICK_ADDRESS) sweep_tick_written(write_data[15:0]);
    apb_requested++;
    wait (apb_completed == apb_requested);
    read_data = apb_result;
    error = apb_error;
    if (write && address == TOKEN_TICK_ADDRESS) sweep_tick_done(write_data[15:0], error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] ignored;
    bit          error;
    apb_access(1, address, data, ignored, error);
    if (error != expect_error) fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error != expect_error) fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (error && data !== 0) fail($sformatf("APB read of %03h with pslverr returned %08h", address, data));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("APB read of %03h: %08h, expected %08h", address, data, expected));
  endtask

  // CONFIGURATION
  function automatic logic [11:0] port_address(int port, int index);
    return 12'h100 + 12'(port * 'h40) + 12'(index * 4);
  endfunction

  task automatic do_config_write(int port, int index, logic [31:0] value);
    config_open = 1;
    config_port = port;
    config_index = index;
    config_value = value;
    if (index == 0 && value[0]) port_allowed[port] = 1;
    apb_write(port_address(port, index), value);
    model.port_registers[port][index] = value;
    config_open = 0;
    if (index == 0 && !value[0]) begin
      port_allowed[port] = 0;
      disable_grace[port] = 3;
    end
  endtask

  task automatic do_configure_port(int port, bit enable);
    do_config_write(port, 1, 32'h0000_0200 | 32'(port));
    do_config_write(port, 2, 32'h1A2B_3C00 | 32'(port));
    do_config_write(port, 3, 32'h0000_0A00 | 32'(port));
    do_config_write(port, 4, 32'h0BCD_EF00 | 32'(port));
    do_config_write(port, 5, 32'hC0A8_0A00 | 32'(port + 1));
    do_config_write(port, 6, {"GW", 8'h41 + 8'(port), "X"});
    do_config_write(port, 7, "0917");
    do_config_write(port, 8, {"EXC", 8'h30 + 8'(port)});
    do_config_write(port, 9, "TRGT");
    if (enable) do_config_write(port, 0, 1);
  endtask

  // TABLE ACCESS
  logic [31:0] stage_shadow [4];
  bit          stage_known [4];

  function automatic logic [31:0] table_command(int table_id, int row, bit write, logic [3:0] mask);
    return {8'd0, mask, 3'd0, write, 1'b0, 3'(table_id), 2'd0, 10'(row)};
  endfunction

  task automatic do_stage_write(logic [127:0] value, int words);
    for (int word = 0; word < words; word++) begin
      if (!stage_known[word] || stage_shadow[word] !== value[32*word +: 32]) begin
        apb_write(12'(4 * word), value[32*word +: 32]);
        stage_shadow[word] = value[32*word +: 32];
        stage_known[word] = 1;
      end
    end
  endtask

  // A write with no traffic on the row: the model takes it when the access completes.
  task automatic do_table_write(int table_id, int row, logic [127:0] value, logic [3:0] mask = 4'hF);
    do_stage_write(value, table_width(table_id) / 32);
    if (table_id == POSITION) position_start(1, row, value, mask);
    apb_write(TABLE_CMD_ADDRESS, table_command(table_id, row, 1, mask));
    if (table_id == POSITION) position_finish();
    else model.write_row(table_id, row, value, mask);
  endtask

  // A write against traffic: the frames decide where it landed.
  task automatic do_table_write_racing(int table_id, int row, logic [127:0] value, logic [3:0] mask = 4'hF);
    int cycles;
    cycles = 0;
    while (model.race_active && cycles < 5000) begin
      @(host_tick);
      cycles++;
    end
    if (model.race_active) fail("frames never showed where the last APB write against traffic landed");
    do_stage_write(value, table_width(table_id) / 32);
    model.race_start(table_id, row, value, mask);
    apb_write(TABLE_CMD_ADDRESS, table_command(table_id, row, 1, mask));
    model.race_close();
    model_problem();
  endtask

  task automatic do_table_read(int table_id, int row, output logic [127:0] value, input bit expect_error = 0);
    logic [31:0] word;
    if (table_id == POSITION && !expect_error) position_start(0, row, 0, 0);
    apb_write(TABLE_CMD_ADDRESS, table_command(table_id, row, 0, 0), expect_error);
    if (table_id == POSITION && !expect_error) position_finish();
    for (int index = 0; index < 4; index++) begin
      apb_read(12'(4 * index), word);
      value[32*index +: 32] = word;
      stage_shadow[index] = word;
      stage_known[index] = 1;
    end
  endtask

  // Compare a row read back; tokens are compared without the stamp.
  task automatic do_table_check(int table_id, int row, logic [127:0] compare_mask = '1);
    logic [127:0] value;
    logic [127:0] expected;
    do_table_read(table_id, row, value);
    expected = (table_id == POSITION) ? {64'd0, position_seen} : model.read_row(table_id, row);
    if (table_id == TOKEN) compare_mask = compare_mask & 128'hFFFF;
    if ((value & compare_mask) !== (expected & compare_mask)) begin
      fail($sformatf("table %0d row %0d reads %032h, expected %032h", table_id, row, value, expected));
    end
    if ((value & ~width_mask(table_id)) !== 0) fail($sformatf("table %0d row %0d reads nonzero bits above its width", table_id, row));
  endtask

  task automatic position_start(bit write, int row, logic [127:0] value, logic [3:0] mask);
    position_pending = 1;
    position_applied = 0;
    position_write = write;
    position_row = row;
    position_data = value;
    position_mask = mask;
  endtask

  task automatic position_finish();
    if (!position_applied) fail($sformatf("APB position access to row %0d completed without fill_ready low", position_row));
    position_pending = 0;
  endtask

  // SOFTWARE
  // Table and configuration accesses run in one process, and the tasks below hand requests to it.
  localparam int SOFTWARE_TABLE_WRITE  = 0;
  localparam int SOFTWARE_TABLE_RACING = 1;
  localparam int SOFTWARE_TABLE_READ   = 2;
  localparam int SOFTWARE_TABLE_CHECK  = 3;
  localparam int SOFTWARE_CONFIG_WRITE = 4;
  localparam int SOFTWARE_STAGE_WRITE  = 5;
  localparam int SOFTWARE_CONFIGURE    = 6;

  int           software_requested = 0;
  int           software_completed = 0;
  int           software_kind;
  int           software_table;
  int           software_row;
  logic [127:0] software_value;
  logic [3:0]   software_mask;
  bit           software_flag;
  logic [127:0] software_result;

  initial begin
    software_requested = 0;
    software_completed = 0;
    forever begin
      wait (software_requested != software_completed);
      case (software_kind)
        SOFTWARE_TABLE_WRITE:  do_table_write(software_table, software_row, software_value, software_mask);
        SOFTWARE_TABLE_RACING: do_table_write_racing(software_table, software_row, software_value, software_mask);
        SOFTWARE_TABLE_READ:   do_table_read(software_table, software_row, software_result, software_flag);
        SOFTWARE_TABLE_CHECK:  do_table_check(software_table, software_row, software_value);
        SOFTWARE_CONFIG_WRITE: do_config_write(software_table, software_row, software_value[31:0]);
        SOFTWARE_STAGE_WRITE:  do_stage_write(software_value, software_row);
        default:               do_configure_port(software_table, software_flag);
      endcase
      software_completed++;
    end
  end

  task automatic software(int kind, int table_id, int row, logic [127:0] value, logic [3:0] mask, bit flag);
    software_kind = kind;
    software_table = table_id;
    software_row = row;
    software_value = value;
    software_mask = mask;
    software_flag = flag;
    software_requested++;
    wait (software_completed == software_requested);
  endtask

  task automatic table_write(int table_id, int row, logic [127:0] value, logic [3:0] mask = 4'hF);
    software(SOFTWARE_TABLE_WRITE, table_id, row, value, mask, 0);
  endtask

  task automatic table_write_racing(int table_id, int row, logic [127:0] value, logic [3:0] mask = 4'hF);
    software(SOFTWARE_TABLE_RACING, table_id, row, value, mask, 0);
  endtask

  task automatic table_read(int table_id, int row, output logic [127:0] value, input bit expect_error = 0);
    software(SOFTWARE_TABLE_READ, table_id, row, 0, 0, expect_error);
    value = software_result;
  endtask

  task automatic table_check(int table_id, int row, logic [127:0] compare_mask = '1);
    software(SOFTWARE_TABLE_CHECK, table_id, row, compare_mask, 0, 0);
  endtask

  task automatic config_write(int port, int index, logic [31:0] value);
    software(SOFTWARE_CONFIG_WRITE, port, index, {96'd0, value}, 0, 0);
  endtask

  task automatic stage_write(logic [127:0] value, int words);
    software(SOFTWARE_STAGE_WRITE, 0, words, value, 0, 0);
  endtask

  task automatic configure_port(int port, bit enable);
    software(SOFTWARE_CONFIGURE, port, 0, 0, 0, enable);
  endtask

  // SESSIONS AND REQUESTS
  function automatic logic [127:0] session_header(int session, bit fix, int backup);
    return {6'd0, fix, 1'b1, 8'(backup), 16'(16'h2000 + session), 32'h5000_0000 + 32'(session * 977),
            16'(9000 + session), 16'(40000 + session), 32'hAC10_0000 | 32'(session)};
  endfunction

  task automatic setup_session(int session, bit fix = 0, int backup = 0, logic [63:0] sequence_row = 0);
    logic [127:0] limits;
    if (sequence_row == 0) sequence_row = {32'(1000 * session + 1), 32'h1000_0000 + 32'(session * 32'h0101_0000)};
    table_write(HEADER, session, session_header(session, fix, backup));
    limits = {16'hFFFF, 8'd0, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000};
    table_write(LIMITS, session, limits);
    table_write(SEQUENCE, session, {64'd0, sequence_row});
    table_write(TOKEN, session, 128'h0000_FFFF);
    table_write(POSITION, session, 0);
  endtask

  task automatic setup_instrument(int instrument, bit tradable = 1);
    table_write(INSTRUMENT, instrument, {31'd0, tradable, 32'd4000, 32'd500, 32'(10000 + instrument * 10)});
  endtask

  // An order that passes unless the dice say otherwise.
  function automatic logic [255:0] make_request(int session, int instrument, bit copy = 0, int fail_percent = 10);
    logic [255:0] request;
    int           reference;
    logic [31:0]  price;
    logic [31:0]  quantity;
    reference = 10000 + instrument * 10;
    price = 32'(reference - 500 + random_below(1001));
    quantity = 32'(1 + random_below(3000));
    if (random_below(100) < fail_percent) begin
      case (random_below(4))
        0: quantity = 0;
        1: quantity = 32'd5001 + 32'(random_below(100));
        2: price = 32'(reference + 501 + random_below(50));
        default: price = 32'(reference - 501 - random_below(50));
      endcase
    end
    request = {random64(), random64(), random64(), random64()};
    request[7:0] = 8'(session);
    request[8] = copy;
    request[31:16] = 16'(instrument);
    request[63:32] = price;
    request[95:64] = quantity;
    return request;
  endfunction

  function automatic void send(int port, logic [255:0] request);
    request_queue[port].push_back(request);
  endfunction

  function automatic logic [127:0] make_fill(int row, logic [63:0] delta);
    logic [127:0] fill;
    fill = {random64(), random64()};
    fill[71:64] = 8'(row);
    fill[63:0] = delta;
    return fill;
  endfunction

  // POWER-UP AND CORE RESET
  task automatic power_up();
    errors = 0;
    model = new();
    for (int port = 0; port < 2; port++) begin
      req_valid[port] = 0;
      req_data[port] = 0;
      monitor_state[port] = MONITOR_IDLE;
      received[port] = new();
      port_allowed[port] = 0;
      copy_last[port] = 0;
      disable_grace[port] = 0;
      last_start_valid[port] = 0;
      last_terminate_edge[port] = 0;
      frames_seen[port] = 0;
      accepted[port] = 0;
      rate_samples[port] = 0;
      rate_total[port] = 0;
      sustained_count[port] = 0;
      room_low[port] = 0;
      room_edge_low[port] = 0;
      room_open_low[port] = 0;
      room_open_high[port] = 0;
      room_held[port] = 0;
    end
    room_clear();
    room_depth_known = `OTX_QUEUE_DEPTH == `OTX_DEFAULT_DEPTH;
    room_own_limit = room_depth_known ? `OTX_QUEUE_DEPTH - 1 : 1;
    apb_quiet = 0;
    sweep_steps = 0.0;
    sweep_reset();
    for (int word = 0; word < 4; word++) stage_known[word] = 0;
    for (int which = 0; which < 3; which++) begin
      late_count[which] = 0;
      late_worst[which] = 0;
    end
    fall_resets = 0;
    fall_reset_time = -1;
    fall_latest = 0;
    fill_valid = 0;
    fill_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_free_time = -1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    div_rst_n = 0;
    rst_n = 0;
    presetn = 0;
    core_reset = 1;
    armed = 0;
    phase_locked = 0;
    phase = 0;
    fast_edge = 0;
    host_edges = 0;
    position_pending = 0;
    config_open = 0;
    measure_rate = 0;
    measure_both = 0;
    backup_samples = 0;
    backup_worst[0] = 0;
    backup_worst[1] = 0;
    worst_latency = 0;
    latency_samples = 0;
    cut_frames = 0;
    race_checked = 0;
    checked_frames = 0;
    fills_accepted = 0;
    script_strict = 0;
    reset_fall_time = 0;
    reset_rise_time = 0;
    divider_watch = 0;
    divider_held = 0;

    #(20.3 * period_ns);
    div_rst_n = 1;
    divider_release_edge = fast_edge + 1;
    divider_watch = 1;
    wait (phase_locked);
    wait (!divider_watch);
    power_up_phase_offset = divider_phase_edge - divider_release_edge;
    @(host_tick);
    host_cycles(8);
    armed = 1;
    host_cycles(4);
    #(0.3);
    rst_n = 1;
    reset_rise_time = $realtime;
    @(posedge pclk);
    #2.1;
    presetn = 1;
    core_release();
  endtask

  // After rst_n rises the core leaves reset within 4 host cycles and fill_ready follows.
  task automatic core_release();
    int          cycles;
    logic [31:0] status;
    cycles = 0;
    while (fill_ready_sample !== 1'b1 && cycles < 8) begin
      @(host_tick);
      cycles++;
    end
    if (fill_ready_sample !== 1'b1) fail("fill_ready did not rise within 8 host cycles of rst_n rising");
    else if (cycles > 7) fail($sformatf("fill_ready rose %0d host cycles after rst_n", cycles));
    core_reset = 0;
    cycles = 0;
    do begin
      apb_read(STATUS_ADDRESS, status);
      cycles++;
    end while (status[0] !== 1'b1 && cycles < 20);
    if (status[0] !== 1'b1) fail("STATUS does not show the core out of reset");
  endtask

  task automatic core_reset_assert();
    rst_n = 0;
    reset_fall_time = $realtime;
    core_reset = 1;
    for (int port = 0; port < 2; port++) port_allowed[port] = 0;
    sweep_reset();
    #(10.0 * period_ns);
    flush_after_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    reset_rise_time = $realtime;
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < PORT_REGISTERS; index++) model.port_registers[port][index] = 0;
    end
  endtask

  task automatic core_reset_pulse(int low_cycles = 24);
    core_reset_assert();
    #((low_cycles - 10) * period_ns);
    core_reset_release();
  endtask

  // Queued frames are lost; a frame already started is cut by the monitor.
  function automatic void flush_after_reset();
    model.flush();
    for (int port = 0; port < 2; port++) begin
      request_queue[port].delete();
      last_start_valid[port] = 0;
    end
    fill_queue.delete();
    position_pending = 0;
    room_clear();
  endfunction

  // SCRIPTED CASES
  logic [287:0] script [0:8191];

  task automatic run_script(string file);
    int           index;
    logic [31:0]  command;
    logic [255:0] data;
    int           port;
    Frame         frame;
    logic [127:0] value;
    longint       last_request;
    bit           last_copy;
    for (int entry = 0; entry < 8192; entry++) script[entry] = 0;
    $readmemh(file, script);
    script_strict = 1;
    index = 0;
    last_request = 0;
    last_copy = 0;
    forever begin
      command = script[index][287:256];
      data = script[index][255:0];
      index++;
      case (command[31:24])
        8'h00: break;
        8'h01: begin
          // table writes wait for every earlier frame, so no operation is in flight
          drain();
          table_write(int'(command[18:16]), int'(command[9:0]), data[127:0], command[23:20]);
        end
        8'h02: begin
          drain();
          if (command[11:0] >= 12'h100) begin
            config_write(int'(command[6]), int'(command[5:2]), data[31:0]);
          end else begin
            apb_write(command[11:0], data[31:0]);
          end
        end
        8'h03: begin
          port = int'(command[0]);
          while (last_copy && fast_edge - last_request < 4) @(host_tick);
          send(port, data);
          wait_registered(port);
          last_request = request_edge[port][$];
          last_copy = data[8];
        end
        8'h04: begin
          fill_queue.push_back(data[127:0]);
          while (fill_queue.size() > 0) @(host_tick);
        end
        8'h05: begin
          frame = new();
          frame.length = int'(command[15:8]) * 8;
          for (int chunk = 0; chunk * 32 < frame.length; chunk++) begin
            data = script[index][255:0];
            index++;
            for (int lane = 0; lane < 32; lane++) begin
              if (chunk * 32 + lane < 200) frame.data[chunk * 32 + lane] = data[8*lane +: 8];
            end
          end
          script_frame[int'(command[0])].push_back(frame);
        end
        8'h07: begin
          drain();
          table_read(int'(command[18:16]), int'(command[9:0]), value);
          if (value !== data[127:0]) begin
            fail($sformatf("scripted read of table %0d row %0d: %032h, expected %032h", command[18:16],
                           command[9:0], value, data[127:0]));
          end
        end
        8'h08: drain();
        default: begin
          fail($sformatf("unknown script command %08h at entry %0d", command, index - 1));
          break;
        end
      endcase
    end
    drain();
    for (int port = 0; port < 2; port++) begin
      if (script_frame[port].size() != 0) fail($sformatf("port %0d: %0d scripted frames never sent", port, script_frame[port].size()));
    end
    script_strict = 0;
  endtask

  // COLLAR BOUNDS ON WIDE PRICES
  // Bounds above 2^28 exercise the top carry groups of the limit compares. 0x3C00_0000 fails the
  // lower bound through bits 28 and 29 alone, a case the prices one off the bounds do not reach.
  task automatic collar_edges();
    logic [31:0]  reference;
    logic [31:0]  band;
    logic [31:0]  prices [$];
    logic [255:0] order;
    reference = 32'h4900_0000;
    band = 32'h0700_0000;
    setup_session(200);
    table_write(INSTRUMENT, 'h300, {31'd0, 1'b1, 32'd4000, band, reference});
    prices = '{reference - band - 1, reference - band, 32'h3C00_0000, 32'h3C00_0001, reference + band,
               reference + band + 1};
    foreach (prices[index]) begin
      order = make_request(200, 'h300, 0, 0);
      order[63:32] = prices[index];
      order[95:64] = 32'(1 + index % 3);
      send(index % 2, order);
    end
    drain();
  endtask

  // TEST HELPERS
  task automatic base_setup(int token_tick = 99);
    apb_write(TOKEN_TICK_ADDRESS, 32'(token_tick));
    configure_port(0, 0);
    configure_port(1, 0);
  endtask

  task automatic enable_ports();
    config_write(0, 0, 1);
    config_write(1, 0, 1);
  endtask

  // Push two requests some host cycles apart; true when they registered exactly that far apart.
  task automatic send_pair(int first_port, logic [255:0] first, int cycles, int second_port, logic [255:0] second,
                           output bit exact);
    int first_index;
    int second_index;
    first_index = accepted[first_port];
    send(first_port, first);
    if (cycles > 0) host_cycles(cycles);
    second_index = accepted[second_port] + ((first_port == second_port) ? 1 : 0);
    send(second_port, second);
    wait_registered(first_port);
    wait_registered(second_port);
    exact = request_edge[second_port][second_index] - request_edge[first_port][first_index] ==
            4 * ((first_port == second_port && cycles == 0) ? 1 : cycles);
  endtask

  task automatic keep_busy(int port, int count, int sessions [$], int instruments [$], int copy_percent,
                           int fail_percent);
    int session;
    for (int index = 0; index < count; index++) begin
      while (request_queue[port].size() >= 2) @(host_tick);
      session = sessions[random_below(sessions.size())];
      send(port, make_request(session, instruments[random_below(instruments.size())],
                              random_below(100) < copy_percent, fail_percent));
    end
  endtask

  // Line cycles per frame from the Starts sent while the port still had a request waiting, so a ready
  // held low counts against the port as much as a slow encoder. Backup frames count on the line that
  // sends them, and the rate holds with copies too.
  function automatic void print_figures(bit copies);
    real rate [2];
    real worst;
    for (int port = 0; port < 2; port++) begin
      rate[port] = 0.0;
      if (sustained_count[port] > 1) begin
        rate[port] = real'(sustained_last[port] - sustained_first[port]) / real'(sustained_count[port] - 1) / 2.0;
      end
      $display("port %0d: %0d frames with requests waiting, %0.2f line cycles per frame, %0d back to back", port,
               sustained_count[port], rate[port], rate_samples[port]);
      if (sustained_count[port] < 20) fail($sformatf("port %0d: only %0d frames sent with requests waiting", port,
                                                     sustained_count[port]));
      else if (rate[port] > 19.05) begin
        fail($sformatf("port %0d: %0.2f line cycles per binary frame with requests waiting", port, rate[port]));
      end
    end
    worst = rate[0] > rate[1] ? rate[0] : rate[1];
    if (latency_samples < 4) fail($sformatf("only %0d idle-port latencies measured", latency_samples));
    $display("FIGURE line_cycles_per_frame %0.2f", worst);
    if (copies) $display("FIGURE copy_line_cycles_per_frame %0.2f", worst);
    $display("FIGURE sof_latency_line_cycles %0.2f", worst_latency);
  endfunction

  // WORKLOAD
  // Idle-port latency first, then both ports saturated.
  task automatic test_workload(bit copies);
    int sessions [$];
    int instruments [$];
    bit exact;
    int same_edge;
    base_setup();
    instruments = '{3, 'h105, 'h207, 'h3FF, 'h010, 'h111, 'h212, 'h313};
    for (int session = 0; session < 8; session++) begin
      setup_session(session, 0, (session + 3) % 8);
      sessions.push_back(session);
    end
    foreach (instruments[index]) setup_instrument(instruments[index]);
    enable_ports();

    same_edge = 0;
    for (int probe = 0; probe < 8; probe++) begin
      drain();
      host_cycles(probe % 3);
      case (probe % 4)
        0: send(0, make_request(probe, instruments[probe], 0, 0));
        1: send(1, make_request(probe, instruments[probe], 0, 0));
        2: begin
          send_pair(0, make_request(probe, instruments[probe], copies, 0), 0, 1,
                    make_request(7 - probe, instruments[probe], 0, 0), exact);
          same_edge += exact;
        end
        default: send_pair(1, make_request(probe, instruments[probe], copies, 0), 1, 0,
                           make_request(probe, instruments[probe], 0, 0), exact);
      endcase
    end
    drain();
    if (same_edge == 0) fail("no probe registered on both ports at one edge");

    measure_rate = 1;
    fork
      keep_busy(0, 90, sessions, instruments, copies ? 30 : 0, 10);
      keep_busy(1, 90, sessions, instruments, copies ? 30 : 0, 10);
      begin
        for (int index = 0; index < 300; index++) begin
          if (index % 3 == 0) fill_queue.push_back(make_fill(random_below(8), 64'(random_below(21)) - 64'd10));
          @(host_tick);
        end
      end
    join
    wait_registered(0);
    wait_registered(1);
    measure_rate = 0;
    drain();
    print_figures(copies);
  endtask

  // COPIES
  task automatic test_copies();
    int sessions [$];
    int instruments [$];
    int primary;
    int backup;
    int hits [4];
    bit exact;
    base_setup();
    instruments = '{'h021, 'h122};
    setup_session(10, 0, 11);
    setup_session(11, 0, 10);
    setup_session(12, 1, 13);
    setup_session(13, 0, 12);
    setup_session(14, 0, 15);
    setup_session(15, 1, 14);
    setup_session(16, 0, 16);
    foreach (instruments[index]) setup_instrument(instruments[index]);
    enable_ports();
    for (int index = 0; index < 4; index++) hits[index] = 0;

    for (int round = 0; round < 12; round++) begin
      primary = 10 + 2 * (round % 3);
      backup = primary + 1;

      // copy of s and an order of b at one edge, both ways round
      drain();
      send_pair(round % 2, make_request(primary, instruments[0], 1, 20), 0, 1 - round % 2,
                make_request(backup, instruments[1], 0, 20), exact);
      hits[0] += exact;

      // copy on port 0, then b on port 1 at the next edge
      drain();
      send_pair(0, make_request(primary, instruments[1], 1, 20), 1, 1, make_request(backup, instruments[0], 0, 20), exact);
      hits[1] += exact;

      // copy on port 1, then b on port 0 at the next edge
      drain();
      send_pair(1, make_request(primary, instruments[0], 1, 20), 1, 0, make_request(backup, instruments[1], 0, 20), exact);
      hits[2] += exact;

      // copied and uncopied orders of s interleaved, b used directly on the other port
      drain();
      for (int index = 0; index < 4; index++) begin
        send(0, make_request(primary, instruments[index % 2], index % 2 == 0, 20));
        send(1, make_request(backup, instruments[index % 2], index == 3, 20));
      end
      send(0, make_request(16, instruments[0], 1, 0));
      wait_registered(0);
      wait_registered(1);
      hits[3]++;
    end

    // random mix on both ports
    sessions = '{10, 11, 12, 13, 14, 15, 16};
    fork
      keep_busy(0, 60, sessions, instruments, 40, 20);
      keep_busy(1, 60, sessions, instruments, 40, 20);
    join
    drain();
    foreach (sessions[index]) begin
      table_check(SEQUENCE, sessions[index]);
      table_check(TOKEN, sessions[index]);
    end
    for (int port = 0; port < 2; port++) begin
      if (room_edge_low[port] == 0) fail($sformatf("req%0d_ready never judged with the other queue full at its last counted edge", port));
    end
    for (int index = 0; index < 4; index++) begin
      $display("copy pattern %0d registered as planned %0d times", index, hits[index]);
      if (hits[index] == 0) fail($sformatf("copy pattern %0d never registered as planned", index));
    end
  endtask

  // SAME-SESSION FORWARDING
  function automatic logic [255:0] tiny_order(int session, bit copy);
    logic [255:0] order;
    order = make_request(session, 'h044, copy, 0);
    order[95:64] = 32'(1 + random_below(3));
    return order;
  endfunction

  task automatic test_forwarding();
    int hits [5];
    bit exact;
    logic [255:0] order;
    base_setup();
    setup_session(20, 0, 21);
    setup_session(21, 1, 20);
    setup_instrument('h044);
    table_write(LIMITS, 20, {16'hFFFF, 8'd0, 32'd96, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(POSITION, 20, 90);
    enable_ports();
    for (int index = 0; index < 5; index++) hits[index] = 0;

    // fills of the session's position row every host cycle: +3 and -3
    for (int index = 0; index < 1600; index++) fill_queue.push_back(make_fill(20, (index % 2) ? -64'd3 : 64'd3));

    for (int round = 0; round < 10; round++) begin
      if (round == 4) table_write(TOKEN, 20, 128'h0000_0003);
      if (round == 7) table_write(TOKEN, 20, 128'h0000_FFFF);
      order = make_request(20, 'h044, 0, 0);
      order[95:64] = 32'd5;
      order[9] = round % 3 == 2;

      // both ports at one edge
      host_cycles(20);
      send_pair(0, order, 0, 1, order, exact);
      hits[0] += exact;

      // port 1 at H, port 0 at H+1
      host_cycles(20);
      send_pair(1, order, 1, 0, order, exact);
      hits[1] += exact;

      // one port on consecutive host cycles
      host_cycles(20);
      send_pair(round % 2, order, 0, round % 2, order, exact);
      hits[2] += exact;

      // both ports, two edges running
      host_cycles(20);
      send(0, order);
      send(1, order);
      send(0, order);
      send(1, order);
      wait_registered(0);
      wait_registered(1);
      if (request_edge[0][$] - request_edge[0][$ - 1] == 4 && request_edge[1][$] == request_edge[0][$] &&
          request_edge[1][$ - 1] == request_edge[0][$ - 1]) hits[3]++;
    end

    // APB write of the sequence row against a stream of orders of the session
    for (int round = 0; round < 4; round++) begin
      drain(40000);
      fill_queue.delete();
      for (int index = 0; index < 12; index++) send(round % 2, tiny_order(20, index == 5));
      host_cycles(2 + round);
      table_write_racing(SEQUENCE, 20, {64'd0, 32'h7000_0000 + 32'(round), 32'hFFFF_FF00 + 32'(round)},
                         round < 2 ? 4'h3 : 4'h2);
      hits[4]++;
      for (int index = 0; index < 6; index++) send(1 - round % 2, tiny_order(20, 0));
    end
    drain();
    table_check(SEQUENCE, 20);
    table_check(SEQUENCE, 21);
    for (int index = 0; index < 5; index++) begin
      $display("forwarding pattern %0d registered as planned %0d times", index, hits[index]);
      if (hits[index] == 0) fail($sformatf("forwarding pattern %0d never registered as planned", index));
    end
  endtask

  // FILLS AND APB POSITION ACCESSES
  function automatic logic [255:0] small_order(int session);
    logic [255:0] order;
    order = make_request(session, 'h155, 0, 0);
    order[95:64] = 32'(1 + random_below(250));
    return order;
  endfunction

  task automatic test_fills();
    logic [127:0] value;
    logic [63:0]  delta;
    base_setup();
    setup_session(40, 0, 41);
    setup_session(41, 0, 40);
    setup_instrument('h155);
    table_write(LIMITS, 40, {16'hFFFF, 8'd0, 32'd200, 40'h0F_FFFF_FFFF, 32'd5000});
    enable_ports();

    for (int round = 0; round < 16; round++) begin
      for (int index = 0; index < 40; index++) begin
        case (random_below(5))
          0: delta = 64'(random_below(400)) - 64'd200;
          1: delta = {random64()};
          2: delta = 64'd1;
          default: delta = -64'(random_below(3));
        endcase
        fill_queue.push_back(make_fill((index % 7 == 3) ? 41 : 40, delta));
      end
      host_cycles(3);
      case (round % 4)
        0: table_write(POSITION, 40, {64'd0, 32'(random_below(100)), 32'(random_below(100))}, 4'h3);
        1: table_write(POSITION, 40, {64'd0, 32'd0, 32'hFFFF_FF80}, 4'h1);
        2: table_write(POSITION, 40, {64'd0, 32'hFFFF_FFFF, 32'd0}, 4'h2);
        default: table_write(POSITION, 40, {64'd0, random64()}, 4'h0);
      endcase
      table_check(POSITION, 40);
      send(round % 2, small_order(40));
      table_check(POSITION, 40);
      table_check(POSITION, 41);
      send(1 - round % 2, small_order(40));
      send(round % 2, small_order(41));
    end
    drain();

    // fill and orders of the row at one edge
    table_write(POSITION, 40, 190);
    for (int round = 0; round < 8; round++) begin
      logic [255:0] order;
      order = make_request(40, 'h155, 0, 0);
      order[95:64] = 10;
      order[9] = 0;
      fill_queue.push_back(make_fill(40, round % 2 ? -64'd5 : 64'd5));
      send(0, order);
      send(1, order);
      wait_registered(0);
      wait_registered(1);
      host_cycles(4);
    end
    drain();
    table_check(POSITION, 40);
  endtask

  // APB AGAINST TRAFFIC AND THE REGISTER MAP
  task automatic test_apb();
    logic [31:0]  data;
    logic [127:0] value;
    logic [127:0] header;
    int           sessions [$];
    int           instruments [$];
    logic [11:0]  undefined [$];

    // reset values
    apb_check(TOKEN_TICK_ADDRESS, 0);
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < PORT_REGISTERS; index++) apb_check(port_address(port, index), 0);
    end
    for (int index = 0; index < 4; index++) apb_check(12'(4 * index), 0);
    apb_check(STATUS_ADDRESS, 1, 32'h1);

    // undefined addresses change nothing and read 0
    undefined = '{12'h01C, 12'h020, 12'h0FC, 12'h128, 12'h13C, 12'h168, 12'h17C, 12'h180, 12'h1C0, 12'hFFC};
    foreach (undefined[index]) begin
      apb_write(undefined[index], 32'hFFFF_FFFF, 1);
      apb_read(undefined[index], data, 1);
    end

    base_setup();
    for (int port = 0; port < 2; port++) begin
      apb_check(port_address(port, 1), model.port_registers[port][1], 32'hFFFF);
      apb_check(port_address(port, 3), model.port_registers[port][3], 32'hFFFF);
      for (int index = 2; index < PORT_REGISTERS; index++) begin
        if (index != 3) apb_check(port_address(port, index), model.port_registers[port][index]);
      end
      apb_check(port_address(port, 0), 0, 32'h1);
    end
    apb_check(TOKEN_TICK_ADDRESS, 99, 32'hFFFF);

    // staging register and table commands
    for (int index = 0; index < 4; index++) apb_write(12'(4 * index), 32'hA5A5_0000 + 32'(index));
    for (int index = 0; index < 4; index++) apb_check(12'(4 * index), 32'hA5A5_0000 + 32'(index));
    for (int index = 0; index < 4; index++) stage_known[index] = 0;
    setup_session(30, 0, 31);
    setup_session(31, 1, 30);
    setup_session(0, 0, 1);
    instruments = '{'h0AA, 'h1BB, 'h2CC};
    foreach (instruments[index]) setup_instrument(instruments[index]);
    table_write(INSTRUMENT, 1023, 128'h1234_5678_9ABC_DEF0_0F1E_2D3C_4B5A_6978);
    table_check(INSTRUMENT, 1023);
    apb_check(TABLE_CMD_ADDRESS, table_command(INSTRUMENT, 1023, 0, 0));
    table_write(INSTRUMENT, 0, 128'h0000_0001_0000_0FA0_0000_01F4_0000_2710);
    stage_write(128'hDEAD_BEEF_0000_0001_FFFF_FFFF_FFFF_FFFF, 4);
    apb_write(TABLE_CMD_ADDRESS, table_command(6, 0, 1, 4'hF), 1);
    apb_write(TABLE_CMD_ADDRESS, table_command(7, 5, 0, 4'hF), 1);
    apb_write(TABLE_CMD_ADDRESS, table_command(SEQUENCE, 256, 1, 4'hF), 1);
    apb_write(TABLE_CMD_ADDRESS, table_command(HEADER, 512, 1, 4'hF), 1);
    apb_write(TABLE_CMD_ADDRESS, table_command(POSITION, 768, 0, 0), 1);
    table_check(SEQUENCE, 0);
    table_check(HEADER, 0);
    table_check(INSTRUMENT, 0);

    // masked writes of the sequence row when idle
    table_write(SEQUENCE, 30, 128'h1111_1111_2222_2222, 4'h1);
    table_check(SEQUENCE, 30);
    table_write(SEQUENCE, 30, 128'h3333_3333_4444_4444, 4'h2);
    table_check(SEQUENCE, 30);
    table_write(SEQUENCE, 30, 128'h5555_5555_6666_6666, 4'hC);
    table_check(SEQUENCE, 30);
    table_write(TOKEN, 30, 128'hFFFF_FFFF, 4'h0);
    table_check(TOKEN, 30);
    table_write(TOKEN, 30, 128'h0000_FFFF, 4'h1);
    enable_ports();

    // writes of one field while traffic advances the other
    sessions = '{30, 31};
    fork
      keep_busy(0, 100, '{30}, instruments, 0, 10);
      keep_busy(1, 100, '{31, 30}, instruments, 0, 10);
      begin
        host_cycles(30);
        table_write_racing(SEQUENCE, 30, 128'h0000_0100_0000_0000, 4'h2);
        host_cycles(60);
        table_write_racing(SEQUENCE, 31, 128'h0000_0000_FFFF_FFF0, 4'h1);
        host_cycles(60);
        header = model.header_table[31];
        header[111:64] = 48'hFEED_0BAD_F00D;
        header[31:0] = 32'h0A0B_0C0D;
        table_write_racing(HEADER, 31, header);
        host_cycles(60);
        table_write_racing(SEQUENCE, 30, 128'h0000_0200_0000_0300, 4'h3);
        host_cycles(40);

        // configuration written while frames are sent
        config_write(0, 5, 32'h0A0A_0A0A);
        host_cycles(7);
        config_write(1, 2, 32'h0102_0304);
        host_cycles(5);
        config_write(0, 7, "ZZZZ");
        config_write(1, 9, "WXYZ");

        // a disabled port accepts nothing
        host_cycles(20);
        config_write(1, 0, 0);
        host_cycles(60);
        config_write(1, 0, 1);
      end
    join
    drain();
    table_check(SEQUENCE, 30);
    table_check(SEQUENCE, 31);
    table_check(HEADER, 31);
    table_check(TOKEN, 30);
  endtask

  // CORE RESET
  task automatic reload_after_reset(int sessions [$]);
    base_setup(7);
    foreach (sessions[index]) begin
      table_write(SEQUENCE, sessions[index], {64'd0, model.sequence_table[sessions[index]]});
      table_write(TOKEN, sessions[index], {96'd0, model.token_table[sessions[index]]});
      table_write(POSITION, sessions[index], {64'd0, model.position_table[sessions[index]]});
    end
  endtask

  task automatic test_core_reset();
    int           sessions [$];
    int           instruments [$];
    logic [31:0]  data;
    logic [127:0] value;
    bit           error;
    base_setup();
    sessions = '{50, 51, 52, 53};
    instruments = '{'h066, 'h377};
    setup_session(50, 0, 51);
    setup_session(51, 1, 50);
    setup_session(52, 1, 53);
    setup_session(53, 0, 52);
    setup_session(54, 0, 55);
    setup_session(55, 0, 54);
    table_write(POSITION, 56, 1000);
    foreach (instruments[index]) setup_instrument(instruments[index]);
    table_write(HEADER, 60, session_header(60, 0, 61));
    enable_ports();

    for (int round = 0; round < 3; round++) begin
      // traffic on both ports and fills, then rst_n in the middle of frames and of an APB access
      fork
        keep_busy(0, 12, sessions, instruments, 30, 10);
        keep_busy(1, 12, sessions, instruments, 30, 10);
        begin
          for (int index = 0; index < 30; index++) fill_queue.push_back(make_fill(50 + index % 4, 64'd1));
        end
      join
      for (int cycles = 0; cycles < 400; cycles++) begin
        if (monitor_state[0] == MONITOR_DATA && monitor_state[1] == MONITOR_DATA && received_count[0] >= 8 * (round + 2)) break;
        @(negedge clk_fast);
      end
      if (monitor_state[0] != MONITOR_DATA || monitor_state[1] != MONITOR_DATA) fail("ports not sending together before rst_n");
      // The reset falls while the access waits for the core; it must complete, with PSLVERR unless
      // the core finished it first.
      stage_write(128'hC0FF_EE00, 1);
      fork
        begin
          if (round == 1) apb_access(1, port_address(1, 5), 32'h0102_0304, data, error);
          else apb_access(1, TABLE_CMD_ADDRESS, table_command(HEADER, 60, 0, 0), data, error);
          $display("APB access caught by rst_n completed with pslverr %0d", error);
        end
        begin
          #(12.0 + round * 6.6);
          core_reset_assert();
        end
      join
      stage_known[0] = 0;

      // requests, a fill and APB accesses while the core is in reset
      send(0, make_request(54, instruments[0], 1, 0));
      send(1, make_request(55, instruments[1], 0, 0));
      fill_queue.push_back(make_fill(56, 64'd7));
      apb_check(STATUS_ADDRESS, 0, 32'h1);
      apb_write(port_address(0, 0), 1, 1);
      apb_read(TOKEN_TICK_ADDRESS, data, 1);
      apb_write(TABLE_CMD_ADDRESS, table_command(HEADER, 60, 1, 4'hF), 1);
      apb_write(STAGE0_ADDRESS, 32'h0000_0001);
      apb_check(STAGE0_ADDRESS, 32'h0000_0001);
      stage_known[0] = 0;
      host_cycles(4);
      core_reset_release();

      // an access as rst_n rises may meet the core still in reset: PSLVERR is allowed, a hang is not
      apb_access(0, TOKEN_TICK_ADDRESS, 0, data, error);
      if (data !== 0) fail($sformatf("TOKEN_TICK read as rst_n rose returned %08h", data));

      // first cycles after the reset: the fill goes in first, requests once the ports are enabled
      core_release();
      reload_after_reset(sessions);
      apb_check(port_address(0, 0), 0, 32'h1);
      table_check(HEADER, 60);
      table_check(POSITION, 56);
      enable_ports();
      drain();
      table_check(SEQUENCE, 54);
      table_check(SEQUENCE, 55);
    end

    // rst_n while a request is being looked up on an idle port
    for (int offset = 0; offset < 4; offset++) begin
      drain();
      send(offset % 2, make_request(50 + offset, instruments[0], offset == 3, 0));
      wait_registered(offset % 2);
      #(offset * period_ns + 0.2);
      core_reset_pulse(16);
      core_release();
      reload_after_reset(sessions);
      enable_ports();
      send(0, make_request(50, instruments[1], 0, 0));
      send(1, make_request(51, instruments[1], 0, 0));
    end
    drain();
    fork
      keep_busy(0, 10, sessions, instruments, 30, 10);
      keep_busy(1, 10, sessions, instruments, 30, 10);
    join
    drain();
    if (cut_frames == 0) fail("no frame was cut by rst_n");
  endtask

  // APB RESET
  task automatic test_apb_reset();
    int           sessions [$];
    int           instruments [$];
    logic [31:0]  data;
    logic [127:0] value;
    logic [127:0] old_header;
    logic [127:0] new_header;
    bit           error;
    base_setup();
    sessions = '{60, 61};
    instruments = '{'h088};
    setup_session(60, 0, 61);
    setup_session(61, 1, 60);
    setup_instrument('h088);
    for (int table_id = 0; table_id < 6; table_id++) begin
      value = {random64(), random64()};
      if (table_id == TOKEN) value = 128'h0000_7777;
      if (table_id == LIMITS) value[127:104] = 24'hFFFF00;
      table_write(table_id, 0, value);
    end
    old_header = session_header(62, 0, 63);
    table_write(HEADER, 62, old_header);
    enable_ports();

    for (int round = 0; round < 3; round++) begin
      fork
        keep_busy(0, 40, sessions, instruments, 20, 10);
        keep_busy(1, 40, sessions, instruments, 20, 10);
        begin
          for (int index = 0; index < 60; index++) fill_queue.push_back(make_fill(60 + index % 2, 64'd3));
        end
        begin
          host_cycles(20);
          new_header = session_header(62, round[0], 64 + round);
          stage_write(new_header, 4);
          fork
            begin
              apb_access(1, TABLE_CMD_ADDRESS, table_command(HEADER, 62, 1, 4'hF), data, error);
            end
            begin
              #(20.0 + 7.3 * round);
              presetn = 0;
              #(25.0);
              presetn = 1;
            end
          join
          for (int index = 0; index < 4; index++) stage_known[index] = 0;

          // the first access after presetn, staging back at 0, nothing else touched
          apb_check(STAGE0_ADDRESS, 0);
          for (int index = 1; index < 4; index++) apb_check(12'(4 * index), 0);
          table_read(HEADER, 62, value);
          if (value !== old_header && value !== new_header) fail($sformatf("header row 62 reads %032h after presetn", value));
          model.header_table[62] = value;
          old_header = value;
          for (int port = 0; port < 2; port++) begin
            for (int index = 0; index < PORT_REGISTERS; index++) begin
              apb_check(port_address(port, index), model.port_registers[port][index], index == 0 ? 32'h1 : '1);
            end
          end
          apb_check(TOKEN_TICK_ADDRESS, 99, 32'hFFFF);
          for (int table_id = 0; table_id < 6; table_id++) table_check(table_id, 0);
        end
      join
      drain();
    end

    // presetn with the bus idle and a write in the first cycle after it
    drain();
    presetn = 0;
    #(13.0);
    presetn = 1;
    for (int index = 0; index < 4; index++) stage_known[index] = 0;
    table_write(SEQUENCE, 61, 128'h0000_0042_0000_4200);
    table_check(SEQUENCE, 61);
    send(1, make_request(61, 'h088, 0, 0));
    drain();

    // rst_n across table writes, then traffic on the reloaded registers
    cut_table_writes();
    send(0, make_request(60, 'h088, 0, 0));
    send(1, make_request(61, 'h088, 1, 0));
    drain();
  endtask

  // TABLE WRITES CUT BY RST_N
  // rst_n falls at every half fast cycle from PSEL of a TABLE_CMD write to just past its completion,
  // with every access started at one point of the fast clock. A write answered without PSLVERR must
  // be in its row; one answered with PSLVERR may have been done or not.
  localparam int CUT_LOW_CYCLES = 18;
  localparam int CUT_ROW = 200;           // each table uses row CUT_ROW plus its number

  function automatic string table_name(int table_id);
    case (table_id)
      SEQUENCE: return "sequence";
      HEADER:   return "header";
      TOKEN:    return "token";
      LIMITS:   return "limits";
      POSITION: return "position";
      default:  return "instrument";
    endcase
  endfunction

  // A token row is compared on its count alone, because every refill moves the stamp.
  function automatic logic [127:0] cut_compare_mask(int table_id);
    return (table_id == TOKEN) ? 128'hFFFF : width_mask(table_id);
  endfunction

  // A negative offset leaves the access alone.
  task automatic cut_write(int table_id, realtime offset, output bit error, output realtime select_time);
    logic [31:0] ignored;
    align_access(0, 1);
    fork
      apb_access(1, TABLE_CMD_ADDRESS, table_command(table_id, CUT_ROW + table_id, 1, 4'hF), ignored, error);
      begin
        wait (apb_psel === 1'b1 && apb_paddr == TABLE_CMD_ADDRESS);
        select_time = $realtime;
        if (offset >= 0.0) begin
          #(offset);
          core_reset_pulse(CUT_LOW_CYCLES);
        end
      end
    join
  endtask

  task automatic cut_table_writes();
    int           row;
    int           words;
    logic [127:0] mask;
    logic [127:0] old_row;
    logic [127:0] new_row;
    logic [127:0] value;
    realtime      select_time;
    realtime      window;
    realtime      offset;
    bit           error;
    int           cases;
    int           done;
    int           refused;
    int           written;

    // rate 0 below the burst, so refills leave the token count as written
    table_write(LIMITS, CUT_ROW + TOKEN, {16'hFFFF, 8'd0, 32'd1000, 40'd1000, 32'd1000});
    apb_write(TOKEN_TICK_ADDRESS, 0);

    for (int table_id = 0; table_id < 6; table_id++) begin
      row = CUT_ROW + table_id;
      words = table_width(table_id) / 32;
      mask = cut_compare_mask(table_id);

      // an undisturbed write sets the window
      new_row = {random64(), random64()} & width_mask(table_id);
      stage_write(new_row, words);
      cut_write(table_id, -1.0, error, select_time);
      window = apb_free_time - 1.0 - select_time;
      if (error) fail($sformatf("%s write with no reset completed with apb_pslverr", table_name(table_id)));
      table_read(table_id, row, value);
      if ((value & mask) !== (new_row & mask)) fail($sformatf("%s row %0d reads %032h after a write of %032h",
                                                              table_name(table_id), row, value, new_row));
      model.write_row(table_id, row, value, 4'hF);

      cases = 0;
      done = 0;
      refused = 0;
      written = 0;
      for (int step = 0; step * period_ns / 2.0 <= window + period_ns; step++) begin
        offset = step * period_ns / 2.0;
        old_row = model.read_row(table_id, row);
        do new_row = {random64(), random64()} & width_mask(table_id);
        while (((new_row ^ old_row) & mask) == 0);
        stage_write(new_row, words);
        cut_write(table_id, offset, error, select_time);
        core_release();
        enable_ports();

        // the row read back
        table_read(table_id, row, value);
        if (!error && (value & mask) !== (new_row & mask)) begin
          fail($sformatf("%s write answered without apb_pslverr, rst_n %0.1f fast cycles after PSEL: row %0d reads %032h, written %032h",
                         table_name(table_id), offset / period_ns, row, value, new_row));
        end else if ((value & mask) !== (new_row & mask) && (value & mask) !== (old_row & mask)) begin
          fail($sformatf("%s write, rst_n %0.1f fast cycles after PSEL: row %0d reads %032h, neither %032h nor %032h",
                         table_name(table_id), offset / period_ns, row, value, old_row, new_row));
        end
        cases++;
        if (error) begin
          refused++;
          if ((value & mask) === (new_row & mask)) written++;
        end else begin
          done++;
        end
        model.write_row(table_id, row, value, 4'hF);
      end
      $display("rst_n across %s writes: %0d cases over %0.1f fast cycles, %0d answered done, %0d refused (%0d of them written)",
               table_name(table_id), cases, window / period_ns, done, refused, written);
      if (done == 0 || refused == 0) fail($sformatf("rst_n across %s writes: none answered %s", table_name(table_id),
                                                    done == 0 ? "done" : "refused"));
    end
    base_setup();
    enable_ports();
  endtask

  // IDLE RESET
  task automatic test_idle_reset();
    int rows [$];
    logic [127:0] value;
    base_setup();
    rows = '{0, 1, 128, 254, 255};
    foreach (rows[index]) begin
      for (int table_id = 0; table_id < 5; table_id++) begin
        value = {random64(), random64()};
        if (table_id == LIMITS) value[111:104] = 0;
        if (table_id == LIMITS) value[127:112] = 16'hFFFF;
        table_write(table_id, rows[index], value);
      end
    end
    rows = '{0, 255, 256, 511, 512, 767, 768, 1023};
    foreach (rows[index]) table_write(INSTRUMENT, rows[index], {random64(), random64()});

    for (int round = 0; round < 2; round++) begin
      host_cycles(50);
      if (round == 0) core_reset_pulse(16);
      else begin
        presetn = 0;
        #(23.0);
        presetn = 1;
        for (int index = 0; index < 4; index++) stage_known[index] = 0;
      end
      if (round == 0) begin
        core_release();
        host_cycles(300);
        apb_check(TOKEN_TICK_ADDRESS, 0);
        apb_check(port_address(0, 0), 0);
        apb_check(port_address(1, 5), 0);
      end
      rows = '{0, 1, 128, 254, 255};
      foreach (rows[index]) begin
        for (int table_id = 0; table_id < 5; table_id++) table_check(table_id, rows[index]);
      end
      rows = '{0, 255, 256, 511, 512, 767, 768, 1023};
      foreach (rows[index]) table_check(INSTRUMENT, rows[index]);
    end
    if (frames_seen[0] + frames_seen[1] != 0) fail("frames sent with no request");
  endtask

  // TOKEN BUCKETS
  task automatic read_tick(output logic [15:0] tick);
    logic [127:0] value;
    table_read(TOKEN, 250, value);
    tick = value[31:16];
  endtask

  // Write a token row with a stamp some ticks back and check the refill that a read makes.
  task automatic refill_case(int row, logic [7:0] rate, logic [15:0] burst, logic [15:0] tokens, int stamp_back);
    logic [15:0]  tick;
    logic [15:0]  stamp;
    logic [127:0] value;
    longint       elapsed;
    longint       refilled;
    table_write(LIMITS, row, {burst, rate, 32'd1000, 40'd1000, 32'd1000});
    read_tick(tick);
    stamp = tick - 16'(stamp_back);
    table_write(TOKEN, row, {96'd0, stamp, tokens});
    table_read(TOKEN, row, value);
    elapsed = longint'(16'(value[31:16] - stamp));
    refilled = longint'(tokens) + elapsed * longint'(rate);
    if (refilled > longint'(burst)) refilled = longint'(burst);
    if (16'(value[31:16] - tick) > 16'd60) fail($sformatf("token row %0d: stamp %04h read at tick %04h", row, value[31:16], tick));
    if (value[15:0] != 16'(refilled)) begin
      fail($sformatf("token row %0d: %0d tokens after %0d ticks at rate %0d from %0d, expected %0d", row, value[15:0],
                     elapsed, rate, tokens, refilled));
    end
    model.token_table[row] = value[31:0];
  endtask

  int consecutive_chains;

  // The tick must advance once every TOKEN_TICK + 1 host cycles from the write on.
  task automatic check_tick_runs(string when, int host_cycles_per_tick);
    logic [15:0] first_tick;
    logic [15:0] tick;
    int          first_edge;
    int          expected;
    read_tick(first_tick);
    first_edge = host_edges;
    host_cycles(40);
    read_tick(tick);
    expected = (host_edges - first_edge) / host_cycles_per_tick;
    if (16'(tick - first_tick) + 3 < expected || 16'(tick - first_tick) > expected + 3) begin
      fail($sformatf("%s: tick moved %0d in %0d host cycles", when, 16'(tick - first_tick), host_edges - first_edge));
    end
  endtask

  // Orders of one session pushed together on one port, so each takes the last one's tokens.
  task automatic token_chain(int session, int count);
    int first;
    first = accepted[0];
    for (int index = 0; index < count; index++) begin
      logic [255:0] order;
      order = make_request(session, 'h0C3, 0, 0);
      send(0, order);
    end
    wait_registered(0);
    if (request_edge[0][$] - request_edge[0][first] == 4 * (count - 1)) consecutive_chains++;
    drain();
  endtask

  task automatic test_tokens();
    logic [15:0]  first_tick;
    logic [15:0]  tick;
    logic [127:0] value;
    int           first_edge;
    int           elapsed;
    consecutive_chains = 0;
    base_setup(3);
    setup_instrument('h0C3);
    table_write(LIMITS, 250, {16'hFFFF, 8'd0, 32'd0, 40'd0, 32'd0});
    for (int session = 70; session < 74; session++) setup_session(session, 0, session);
    enable_ports();

    // tick rate, within the time an APB table read takes
    read_tick(first_tick);
    first_edge = host_edges;
    host_cycles(400);
    read_tick(tick);
    elapsed = (host_edges - first_edge) / 4;
    if (16'(tick - first_tick) + 3 < elapsed || 16'(tick - first_tick) > elapsed + 3) begin
      fail($sformatf("%0d ticks in %0d host cycles with TOKEN_TICK 3", 16'(tick - first_tick), host_edges - first_edge));
    end

    // empty bucket, and one token, at rate 0
    table_write(LIMITS, 70, {16'd5, 8'd0, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(TOKEN, 70, 0);
    host_cycles(20);
    token_chain(70, 1);
    table_write(TOKEN, 70, 1);
    host_cycles(20);
    token_chain(70, 2);

    // full bucket at rate 0
    table_write(LIMITS, 71, {16'd3, 8'd0, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(TOKEN, 71, 3);
    host_cycles(20);
    token_chain(71, 4);

    // more tokens than the burst at rate 0: the refill clips them
    table_write(LIMITS, 73, {16'd2, 8'd0, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(TOKEN, 73, 10);
    host_cycles(20);
    token_chain(73, 3);

    // refill arithmetic at the extremes, read back over APB
    refill_case(74, 1, 16'hFFFF, 0, 100);
    refill_case(74, 3, 16'd1000, 7, 20);
    refill_case(74, 255, 16'hFFFF, 16'hFFF0, 1);
    refill_case(74, 255, 16'hFFFF, 0, 32768);
    refill_case(74, 0, 16'd5, 9, 3);
    refill_case(74, 0, 16'd0, 0, 3);
    refill_case(74, 200, 16'd40000, 0, 200);

    // idle past a wrap of the stamp with a tick every host cycle
    apb_write(TOKEN_TICK_ADDRESS, 0);
    check_tick_runs("TOKEN_TICK went from 3 to 0", 1);
    table_write(LIMITS, 75, {16'hFFFF, 8'd1, 32'd1000, 40'd1000, 32'd1000});
    read_tick(tick);
    table_write(TOKEN, 75, {96'd0, tick, 16'd0});
    host_cycles(65536 + 600);
    table_read(TOKEN, 75, value);
    if (value[15:0] != 16'hFFFF) fail($sformatf("token row 75 holds %0d tokens after idle past a stamp wrap", value[15:0]));
    model.token_table[75] = value[31:0];

    // Empty bucket refilled after idle, then emptied again. The tick is stopped while the orders run,
    // because a ready may drop for a sweep slot and a tick between two orders would refill the row.
    table_write(LIMITS, 72, {16'd3, 8'd2, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(TOKEN, 72, 0);
    for (int round = 0; round < 3; round++) begin
      apb_write(TOKEN_TICK_ADDRESS, 3);
      check_tick_runs(round == 0 ? "TOKEN_TICK went from 0 to 3" : "TOKEN_TICK went from 0xFFFF to 3", 4);
      apb_write(TOKEN_TICK_ADDRESS, 16'hFFFF);
      host_cycles(20);
      model.tick_frozen = 1;
      model.token_full_next[72] = 1;
      token_chain(72, round == 2 ? 1 : 4);
      model.tick_frozen = 0;
    end
    apb_write(TOKEN_TICK_ADDRESS, 3);
    $display("%0d of 7 token chains on consecutive host cycles", consecutive_chains);

  endtask

  // COPY ON AN IDLE PORT
  // The backup frame is checked whole and timed from the copy's registration edge; then the backup
  // session's own order registers one host edge after the copy and both frames must keep sequence order.
  task automatic test_copy_idle();
    int           primary;
    int           backup;
    int           port;
    int           first;
    int           frames_before;
    bit           exact;
    logic [255:0] order;
    logic [63:0]  sequence_before;
    base_setup();
    setup_session(100, 0, 101);
    setup_session(101, 0, 100);
    setup_session(102, 1, 103);
    setup_session(103, 1, 102);
    setup_instrument('h0D1);
    enable_ports();

    for (int round = 0; round < 8; round++) begin
      port = (round % 4 < 2) ? 1 : 0;
      primary = (round % 2 == 0) ? 100 : 102;
      backup = primary + 1;

      // copy alone
      drain();
      host_cycles(round % 3);
      frames_before = frames_seen[1 - port];
      first = backup_samples;
      order = make_request(primary, 'h0D1, 1, 0);
      send(port, order);
      drain();
      if (backup_samples != first + 1) fail($sformatf("round %0d: backup frame of the copy not timed from an idle port", round));
      if (frames_seen[1 - port] != frames_before + 1) fail($sformatf("round %0d: %0d frames on port %0d for one copy", round,
                                                                     frames_seen[1 - port] - frames_before, 1 - port));
      if (round < 2) show_frame(1 - port);

      // copy, then an order of the backup session on the other port at the next host edge
      drain();
      sequence_before = model.sequence_table[backup];
      frames_before = frames_seen[1 - port];
      send_pair(port, make_request(primary, 'h0D1, 1, round % 4 == 3 ? 100 : 0), 1, 1 - port,
                make_request(backup, 'h0D1, 0, 0), exact);
      if (!exact) fail($sformatf("round %0d: order of session %0d not registered on port %0d one host edge after the copy",
                                 round, backup, 1 - port));
      drain();
      if (frames_seen[1 - port] != frames_before + 2) fail($sformatf("round %0d: %0d frames on port %0d, expected 2", round,
                                                                     frames_seen[1 - port] - frames_before, 1 - port));
      // A copy on port 1 sends the order of the backup session first, a copy on port 0 its backup frame.
      if (received_sequence[1 - port].size() >= 2) begin
        logic [31:0] older;
        logic [31:0] newer;
        bit          first_passed;
        first_passed = port == 1 || round % 4 != 3;
        older = received_sequence[1 - port][$ - 1];
        newer = received_sequence[1 - port][$];
        if (older != sequence_before[31:0]) fail($sformatf("round %0d: first frame of session %0d carries TCP sequence %08h, expected %08h",
                                                           round, backup, older, sequence_before[31:0]));
        if (newer != older + (first_passed ? 32'(payload_length(model.header_table[backup])) : 32'd0)) begin
          fail($sformatf("round %0d: second frame of session %0d carries TCP sequence %08h after %08h", round, backup, newer,
                         older));
        end
      end
      table_check(SEQUENCE, backup);
    end
    $display("backup Start on an idle port: %0d frames, latest %0.1f line cycles on port 0 and %0.1f on port 1",
             backup_samples, backup_worst[0], backup_worst[1]);
  endtask

  // Frame bytes and their inputs, for a cross-check against the reference model.
  function automatic void show_frame(int port);
    string   line;
    Expected frame;
    frame = monitor_frame[port];
    if (frame != null) begin
      $display("frame port %0d session %0d passed %0d request %064h header %032h sequence %016h", port, frame.session,
               frame.passed, frame.request, frame.header[0], frame.sequence_row[0]);
    end
    line = "";
    for (int index = 0; index < received_count[port]; index++) line = {line, $sformatf("%02h", received[port].data[index])};
    $display("frame port %0d bytes %s", port, line);
  endfunction

  // SLOW TOKEN REFILL
  // The tick is held while the row is loaded with one token and the first order spends it. After that
  // the bucket is emptied within every tick, so no refill clips and every token made is either spent
  // or still in the row: passed orders = 1 + ticks * rate - tokens left.
  task automatic slow_refill_case(int session, int rate, int burst, int tick_setting, int spacing, int ticks);
    logic [15:0]  start_tick;
    logic [15:0]  end_tick;
    logic [127:0] value;
    int           start_edge;
    int           end_edge;
    int           passes;
    int           orders;
    int           longest;
    longint       last_pass;
    int           made;
    int           expected_ticks;
    int           tick_length;
    tick_length = tick_setting + 1;
    table_write(LIMITS, session, {16'(burst), 8'(rate), 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    apb_write(TOKEN_TICK_ADDRESS, 32'hFFFF);
    host_cycles(8);
    read_tick(start_tick);
    table_write(TOKEN, session, {96'd0, start_tick, 16'd1});
    model.token_free[session] = 1;
    verdict_seen.delete();
    verdict_edge.delete();
    send(0, make_request(session, 'h0E2, 0, 0));
    orders = 1;
    while (verdict_seen.size() < 1) @(host_tick);
    apb_write(TOKEN_TICK_ADDRESS, 32'(tick_setting));
    start_edge = host_edges;

    // one order at a time, each frame seen before the next is sent
    while (host_edges - start_edge < ticks * tick_length) begin
      int sent_edge;
      sent_edge = host_edges;
      send(orders % 2, make_request(session, 'h0E2, 0, 0));
      orders++;
      while (verdict_seen.size() < orders && host_edges - sent_edge < 200) @(host_tick);
      if (verdict_seen.size() < orders) begin
        fail($sformatf("token session %0d: no frame for order %0d", session, orders));
        break;
      end
      while (host_edges - sent_edge < spacing) @(host_tick);
    end
    table_read(TOKEN, session, value);
    end_edge = host_edges;
    end_tick = value[31:16];
    model.token_free[session] = 0;
    model.token_table[session] = value[31:0];

    passes = 0;
    longest = 0;
    last_pass = -1;
    foreach (verdict_seen[index]) begin
      if (verdict_seen[index]) begin
        passes++;
        if (last_pass >= 0 && int'((verdict_edge[index] - last_pass) / 4) > longest) longest = int'((verdict_edge[index] - last_pass) / 4);
        last_pass = verdict_edge[index];
      end
    end
    made = int'(16'(end_tick - start_tick)) * rate;
    expected_ticks = (end_edge - start_edge) / tick_length;
    $display("token session %0d, rate %0d, burst %0d, TOKEN_TICK %0d: %0d orders, %0d passed, %0d ticks (%0d expected), %0d tokens left, longest %0d host cycles between passes",
             session, rate, burst, tick_setting, orders, passes, 16'(end_tick - start_tick), expected_ticks, value[15:0],
             longest);
    if (orders < 2 * ticks) fail($sformatf("token session %0d: only %0d orders in %0d ticks", session, orders, ticks));
    if (!verdict_seen[0]) fail($sformatf("token session %0d: first order failed with one token in the row", session));
    if (passes != 1 + made - int'(value[15:0])) begin
      fail($sformatf("token session %0d: %0d orders passed, but the row made %0d tokens in %0d ticks from 1 and holds %0d",
                     session, passes, made, 16'(end_tick - start_tick), value[15:0]));
    end
    if (int'(16'(end_tick - start_tick)) > expected_ticks + 2 || int'(16'(end_tick - start_tick)) + 2 < expected_ticks) begin
      fail($sformatf("token session %0d: tick moved %0d in %0d host cycles at TOKEN_TICK %0d", session,
                     16'(end_tick - start_tick), end_edge - start_edge, tick_setting));
    end
    if (passes < 2) fail($sformatf("token session %0d: no order passed after the last token was spent", session));
    if (longest > tick_length + spacing + 4) begin
      fail($sformatf("token session %0d: %0d host cycles between passed orders with a tick of %0d", session, longest,
                     tick_length));
    end
  endtask

  task automatic test_slow_refill(bit plain);
    base_setup(3);
    setup_instrument('h0E2);
    for (int session = 110; session < 116; session++) setup_session(session, 0, session);
    table_write(LIMITS, 250, {16'hFFFF, 8'd0, 32'd0, 40'd0, 32'd0});
    enable_ports();
    if (plain) begin
      // one token per 100 us
      slow_refill_case(110, 1, 1, 31249, 7000, 3);
    end else begin
      slow_refill_case(110, 1, 1, 99, 30, 8);
      slow_refill_case(111, 1, 1000, 63, 17, 10);
      slow_refill_case(112, 2, 2, 127, 25, 6);
      slow_refill_case(113, 1, 1, 255, 41, 4);
      slow_refill_case(114, 3, 4, 149, 19, 5);
    end
    apb_write(TOKEN_TICK_ADDRESS, 3);
  endtask

  // CROSS-PORT RATE WITHOUT COPIES
  // One port sends FIX frames (28 line cycles) and the other binary frames, both valids held high, then
  // the ports swap formats.
  task automatic test_cross_port();
    int  instruments [$];
    int  fix_port;
    real rate [2];
    real binary_worst;
    base_setup();
    instruments = '{'h0F3};
    setup_session(120, 1, 121);
    setup_session(121, 0, 120);
    setup_instrument('h0F3);
    enable_ports();
    binary_worst = 0.0;
    for (int round = 0; round < 2; round++) begin
      fix_port = round;
      for (int port = 0; port < 2; port++) sustained_count[port] = 0;
      measure_rate = 1;
      measure_both = 1;
      fork
        keep_busy(fix_port, 70, '{120}, instruments, 0, 0);
        keep_busy(1 - fix_port, 90, '{121}, instruments, 0, 0);
      join
      wait_registered(0);
      wait_registered(1);
      measure_rate = 0;
      measure_both = 0;
      drain();
      for (int port = 0; port < 2; port++) begin
        rate[port] = 0.0;
        if (sustained_count[port] > 1) begin
          rate[port] = real'(sustained_last[port] - sustained_first[port]) / real'(sustained_count[port] - 1) / 2.0;
        end
        $display("port %0d: %0d %s frames with both ports waiting, %0.2f line cycles per frame", port, sustained_count[port],
                 port == fix_port ? "FIX" : "binary", rate[port]);
      end
      if (sustained_count[1 - fix_port] < 20) begin
        fail($sformatf("port %0d: only %0d frames with both ports waiting", 1 - fix_port, sustained_count[1 - fix_port]));
      end else if (rate[1 - fix_port] > 19.05) begin
        fail($sformatf("port %0d: %0.2f line cycles per binary frame while port %0d sends FIX frames", 1 - fix_port,
                       rate[1 - fix_port], fix_port));
      end
      if (sustained_count[fix_port] < 10) begin
        fail($sformatf("port %0d: only %0d frames with both ports waiting", fix_port, sustained_count[fix_port]));
      end else if (rate[fix_port] > 28.05) begin
        fail($sformatf("port %0d: %0.2f line cycles per FIX frame while port %0d sends binary frames", fix_port,
                       rate[fix_port], 1 - fix_port));
      end
      if (rate[1 - fix_port] > binary_worst) binary_worst = rate[1 - fix_port];
    end
    $display("FIGURE cross_port_line_cycles_per_frame %0.2f", binary_worst);
  endtask

  // PRESETN DURING A SEQUENCE TABLE WRITE
  // Traffic on other sessions; presetn falls at offsets from PSEL of the TABLE_CMD write of session 5's
  // TCP sequence word. The write lands whole or not at all, and nothing else changes.
  bit traffic_on;

  task automatic keep_busy_while(int port, int sessions [$], int instruments [$]);
    while (traffic_on) begin
      if (request_queue[port].size() < 2) send(port, make_request(sessions[random_below(sessions.size())],
                                                                   instruments[random_below(instruments.size())],
                                                                   random_below(100) < 20, 10));
      @(host_tick);
    end
  endtask

  task automatic test_apb_preset_write();
    int           instruments [$];
    int           offsets [$];
    int           landed;
    int           dropped;
    int           rows [$];
    logic [127:0] value;
    logic [63:0]  old_row;
    logic [31:0]  new_word;
    logic [31:0]  data;
    bit           error;
    realtime      select_time;
    realtime      complete_time;
    realtime      reset_fall;
    int           zeroed;
    string        outcome;
    base_setup();
    instruments = '{'h0A4};
    setup_session(60, 0, 61);
    setup_session(61, 1, 60);
    setup_session(5, 0, 6);
    setup_session(6, 0, 5);
    setup_session(4, 1, 4);
    setup_instrument('h0A4);
    for (int table_id = 0; table_id < 6; table_id++) begin
      value = {random64(), random64()};
      if (table_id == TOKEN) value = 128'h0000_5555;
      if (table_id == LIMITS) value[127:104] = 24'hFFFF00;
      table_write(table_id, 0, value);
    end
    table_write(SEQUENCE, 5, 128'h0000_1111_2222_3333);
    enable_ports();
    rows = '{0, 4, 5, 6, 255};

    traffic_on = 1;
    fork
      keep_busy_while(0, '{60, 61}, instruments);
      keep_busy_while(1, '{61, 60}, instruments);
      begin
        // undisturbed write, for the time an access takes under traffic
        host_cycles(20);
        stage_write(128'h0000_0000_0000_0000_0000_0000_A5A5_0000, 1);
        fork
          apb_write(TABLE_CMD_ADDRESS, table_command(SEQUENCE, 5, 1, 4'h1));
          begin
            wait (apb_psel === 1'b1 && apb_paddr == TABLE_CMD_ADDRESS);
            select_time = $realtime;
          end
        join
        complete_time = apb_free_time - select_time;
        model.write_row(SEQUENCE, 5, 128'hA5A5_0000, 4'h1);
        $display("TCP sequence write of session 5 took %0.1f ns from PSEL under traffic", complete_time);

        // Negative offsets end the 25 ns pulse before PSEL, so the access starts after presetn rises.
        offsets = '{-45, -35, -27, 0, 4, 9, 13, 17, 20, 23, 26, 29, 32, 36, 41, 47, 55, 65, 80, 100};
        landed = 0;
        dropped = 0;
        zeroed = 0;
        foreach (offsets[index]) begin
          old_row = model.sequence_table[5];
          new_word = 32'hB000_0000 + 32'(index);
          host_cycles(5 + index % 4);
          stage_write({96'd0, new_word}, 1);

          // PSEL rises 1 ns after the fifth pclk edge from here
          @(posedge pclk);
          fork
            begin
              repeat (4) @(posedge pclk);
              apb_access(1, TABLE_CMD_ADDRESS, table_command(SEQUENCE, 5, 1, 4'h1), data, error);
            end
            begin
              wait (apb_psel === 1'b1 && apb_paddr == TABLE_CMD_ADDRESS);
              select_time = $realtime;
            end
            begin
              #(51.37 + offsets[index]);
              presetn = 0;
              reset_fall = $realtime;
              #(25.0);
              presetn = 1;
            end
          join
          if (reset_fall - select_time < offsets[index] - 0.5 || reset_fall - select_time > offsets[index] + 0.5) begin
            fail($sformatf("presetn fell %0.2f ns after PSEL, planned %0d", reset_fall - select_time, offsets[index]));
          end
          for (int word = 0; word < 4; word++) stage_known[word] = 0;

          // the bus after presetn, staging and TABLE_CMD back at 0 unless the access ran after it
          for (int word = 0; word < 4; word++) apb_check(12'(4 * word), 0);
          apb_check(TABLE_CMD_ADDRESS, offsets[index] < 0 ? table_command(SEQUENCE, 5, 1, 4'h1) : 0);
          if (offsets[index] < 0 && error) fail($sformatf("access %0d ns after presetn rose did not complete", -25 - offsets[index]));
          // An access that starts after presetn runs as any other, with the staging register at 0.
          table_read(SEQUENCE, 5, value);
          if (offsets[index] < 0) begin
            if (value[63:0] !== {old_row[63:32], 32'd0}) begin
              fail($sformatf("write %0d ns after presetn rose: sequence row 5 reads %016h, expected %016h", -25 - offsets[index],
                             value[63:0], {old_row[63:32], 32'd0}));
            end
          end else if (value[63:32] !== old_row[63:32] || (value[31:0] !== old_row[31:0] && value[31:0] !== new_word)) begin
            fail($sformatf("presetn %0d ns after PSEL: sequence row 5 reads %016h, expected %016h or its word 0 as %08h",
                           offsets[index], value[63:0], old_row, new_word));
          end
          if (value[31:0] === new_word) landed++;
          else if (value[31:0] === 0) zeroed++;
          else dropped++;
          outcome = (value[31:0] === new_word) ? "carried out" : (value[31:0] === 0) ? "run after presetn with staging 0" : "dropped";
          $display("presetn %0d ns after PSEL: write %s, access %s", offsets[index], outcome,
                   error ? "cut by presetn" : "completed");
          model.sequence_table[5] = value[63:0];
          foreach (rows[row]) begin
            if (rows[row] != 5) table_check(SEQUENCE, rows[row]);
            table_check(HEADER, rows[row]);
          end
          table_check(TOKEN, 0);
          table_check(LIMITS, 0);
          table_check(INSTRUMENT, 0);
          table_check(POSITION, 0);
        end
        $display("presetn around the write: %0d carried out, %0d dropped, %0d run with staging 0", landed, dropped, zeroed);

        // a whole write and read after the last presetn
        table_write(SEQUENCE, 5, 128'h0000_4444_5555_6666, 4'h3);
        table_check(SEQUENCE, 5);
        traffic_on = 0;
      end
    join
    drain();

    // Session 5 in the traffic as well, so the frames show where the write landed, or that it never ran.
    offsets = '{-35, 0, 9, 17, 23, 29, 36, 47, 65, -35, 0, 9, 17, 23, 29, 36, 47, 65, -35, 0, 9, 17, 23, 29, 36, 47, 65};
    landed = 0;
    dropped = 0;
    traffic_on = 1;
    fork
      keep_busy_while(0, '{5, 5, 60, 6}, instruments);
      keep_busy_while(1, '{5, 5, 61}, instruments);
      begin
        foreach (offsets[index]) begin
          int cycles;
          host_cycles(5 + index % 3);
          new_word = 32'hC000_0000 + 32'(index);
          stage_write({96'd0, new_word}, 1);
          cycles = 0;
          while (model.race_active && cycles < 5000) begin
            @(host_tick);
            cycles++;
          end
          if (model.race_active) fail("frames never showed where the last write of session 5 landed");
          model.race_start(SEQUENCE, 5, offsets[index] < 0 ? 128'd0 : {96'd0, new_word}, 4'h1);
          @(posedge pclk);
          fork
            begin
              repeat (4) @(posedge pclk);
              apb_access(1, TABLE_CMD_ADDRESS, table_command(SEQUENCE, 5, 1, 4'h1), data, error);
            end
            begin
              #(51.37 + offsets[index]);
              presetn = 0;
              #(25.0);
              presetn = 1;
            end
          join
          model.race_close(offsets[index] >= 0);
          model_problem();
          for (int word = 0; word < 4; word++) stage_known[word] = 0;
          for (int word = 0; word < 4; word++) apb_check(12'(4 * word), 0);
          apb_check(TABLE_CMD_ADDRESS, offsets[index] < 0 ? table_command(SEQUENCE, 5, 1, 4'h1) : 0);

          // the frames of session 5 settle the row
          cycles = 0;
          while (model.race_active && cycles < 5000) begin
            @(host_tick);
            cycles++;
          end
          if (model.race_active) fail($sformatf("presetn %0d ns after PSEL: frames of session 5 never settled the write",
                                                offsets[index]));
          else if (model.race_dropped_index >= 0 && model.race_live[model.race_dropped_index]) dropped++;
          else landed++;
          table_check(SEQUENCE, 0);
          table_check(SEQUENCE, 4);
          table_check(HEADER, 5);
          table_check(HEADER, 0);
        end
        $display("presetn around the write with session 5 in traffic: %0d carried out, %0d dropped", landed, dropped);
        traffic_on = 0;
      end
    join
    drain();
    for (int row = 0; row < 256; row++) table_check(SEQUENCE, row);
    for (int table_id = 0; table_id < 6; table_id++) table_check(table_id, 0);
  endtask

  // DIVIDER RESET IN TRAFFIC
  // div_rst_n falls three times in traffic. The first pulse catches frames on both ports and a table
  // command waiting for the core. The others come as port 0 ends a frame with the next one due, first
  // so that it starts before the core stops and is cut after its first words, then so that it falls
  // due at the line edge after the stop and must not start.
  // test=divider_reset_line also reads the XLGMII outputs during the hold, on the clk_line phase from
  // before the fall.
  // Rows that traffic was writing may hold either value, so every row in use is loaded again, and
  // the fill taken in the first fill_ready cycle goes to a row that no traffic writes.
  task automatic divider_assert();
    divider_fall_edge = fast_edge;
    divider_phase = phase;
    divider_stop_edge = fast_edge + READY_FALL_CYCLES - longint'((phase + READY_FALL_CYCLES) % 4);
    divider_cut_edge = -1;
    divider_started = 0;
    divider_started_words = 0;
    div_rst_n = 0;
    armed = 0;
    divider_in_flight = 0;
    for (int port = 0; port < 2; port++) begin
      if (monitor_state[port] == MONITOR_DATA && monitor_frame[port] != null) divider_in_flight++;
      divider_moved[port] = 0;
      divider_overrun[port] = 0;
      divider_idle_from[port] = fast_edge;
    end
    divider_ready_low_from = fast_edge;
    divider_outputs_from = fast_edge;
    divider_held = 1;
  endtask

  // Frames queued when the core stops are lost.
  function automatic void divider_stop();
    phase_locked = 0;
    core_reset = 1;
    for (int port = 0; port < 2; port++) begin
      port_allowed[port] = 0;
      script_frame[port].delete();
      if (!divider_line_checks) monitor_state[port] = MONITOR_IDLE;
    end
    sweep_reset();
    flush_after_reset();
  endfunction

  task automatic divider_release();
    longint offset;
    @(posedge clk_fast);
    #(0.8 * period_ns);
    divider_held = 0;

    // the hold as seen at the pins
    for (int port = 0; port < 2; port++) begin
      if (divider_idle_from[port] > fast_edge - 8) fail($sformatf("port %0d not Idle in the last 8 fast cycles of div_rst_n", port));
    end
    if (divider_ready_low_from > divider_fall_edge + READY_FALL_CYCLES) begin
      fail($sformatf("a ready high up to fast edge %0d after div_rst_n fell, bound %0d", divider_ready_low_from - divider_fall_edge,
                     READY_FALL_CYCLES));
    end
    if (divider_outputs_from > divider_fall_edge + DIVIDER_LOW_CYCLES) begin
      fail($sformatf("a phase output high %0d fast cycles into div_rst_n", divider_outputs_from - 1 - divider_fall_edge));
    end
    $display("div_rst_n fell in phase %0d: readies low from fast edge %0d, phase outputs from %0d, latest stop %0d, first Error %0d",
             divider_phase, divider_ready_low_from - divider_fall_edge, divider_outputs_from - divider_fall_edge,
             divider_stop_edge - divider_fall_edge, divider_cut_edge < 0 ? -1 : divider_cut_edge - divider_fall_edge);

    // the counter starts on the same edge after the release as at power-up
    div_rst_n = 1;
    divider_release_edge = fast_edge + 1;
    divider_watch = 1;
    wait (phase_locked);
    if (divider_watch) fail("phase_req high before the phase was found again");
    offset = divider_phase_edge - divider_release_edge;
    if (offset != DIVIDER_PHASE_EDGE || offset != power_up_phase_offset) begin
      fail($sformatf("phase 0 at fast edge %0d after div_rst_n rose, %0d after the power-up release, expected %0d",
                     offset, power_up_phase_offset, DIVIDER_PHASE_EDGE));
    end

    // the core leaves reset at the first host edge after the restart, fill_ready one host cycle later
    @(host_tick);
    armed = 1;
    #(period_ns);
    if (fill_ready !== 1'b0) fail("fill_ready high in the host cycle in which the core leaves div_rst_n");
    @(host_tick);
    #(period_ns);
    if (fill_ready !== 1'b1) fail("fill_ready low one host cycle after the core left div_rst_n");
  endtask

  task automatic test_divider_reset(bit line_checks);
    int           sessions [$];
    int           instruments [$];
    logic [31:0]  data;
    logic [127:0] value;
    logic [63:0]  fill_row_before;
    logic [63:0]  first_sequence;
    bit           error;
    bit           both_in_flight;
    bit           due_before_stop;
    bit           due_after_stop;
    int           attempts;
    int           cycles;
    int           fills_before;
    int           restart_edge;
    divider_line_checks = line_checks;
    base_setup();
    sessions = '{80, 81, 82, 83};
    instruments = '{'h0A6, 'h2B7};
    setup_session(80, 0, 81);
    setup_session(81, 1, 80);
    setup_session(82, 0, 83);
    setup_session(83, 0, 82);
    foreach (instruments[index]) setup_instrument(instruments[index]);
    table_write(HEADER, 60, session_header(60, 0, 61));
    table_write(POSITION, 90, 1000);
    fill_row_before = 1000;
    enable_ports();

    // traffic, then div_rst_n in mid-frame on both ports and in a table command
    // The table read is repeated until its access phase begins while both frames have four words or
    // more to go, so both are still being sent at the latest cut. The fall then comes before the
    // command can reach the core.
    traffic_on = 1;
    fork
      keep_busy_while(0, sessions, instruments);
      keep_busy_while(1, sessions, instruments);
      begin
        for (int index = 0; index < 30; index++) fill_queue.push_back(make_fill(80 + index % 4, 64'd1));
        host_cycles(60);
        stage_write(128'hC0FF_EE00, 1);
        attempts = 0;
        do begin
          fork
            apb_access(1, TABLE_CMD_ADDRESS, table_command(HEADER, 60, 0, 0), data, error);
            begin
              wait (apb_requested != apb_completed && apb_enable_access == apb_completed);
              @(posedge clk_fast);
              #(0.75 * period_ns);
              if (words_left(0) >= 4 && words_left(1) >= 4) begin
                traffic_on = 0;
                divider_assert();
                both_in_flight = divider_in_flight == 2;
              end
            end
          join
          attempts++;
        end while (traffic_on && attempts < 20);
        if (traffic_on) begin
          fail("no table command began its access phase with both ports four words from the end of a frame");
          traffic_on = 0;
          divider_assert();
        end
        $display("APB table command caught by div_rst_n completed with pslverr %0d after %0d attempts", error, attempts);
      end
    join
    for (int index = 0; index < 4; index++) stage_known[index] = 0;

    // APB while the core is held in reset
    apb_check(STATUS_ADDRESS, 0, 32'h1);
    apb_read(TOKEN_TICK_ADDRESS, data, 1);
    apb_write(port_address(1, 0), 1, 1);
    apb_write(TABLE_CMD_ADDRESS, table_command(SEQUENCE, 80, 1, 4'h3), 1);
    first_sequence = {32'h0000_0777, 32'h0077_0000};
    stage_write({64'd0, first_sequence}, 2);
    apb_check(STAGE0_ADDRESS + 12'h4, first_sequence[63:32]);
    #(40.0 * period_ns);

    // a fill and a request wait at their ports from the release on
    fill_queue.push_back(make_fill(90, 64'd5));
    send(0, make_request(80, instruments[0], 1, 0));
    send(1, make_request(82, instruments[1], 0, 0));
    fills_before = fills_accepted;
    divider_release();
    restart_edge = host_edges - 1;

    // the core leaves reset; the next APB access after STATUS is a table command
    cycles = 0;
    do begin
      apb_read(STATUS_ADDRESS, data);
      cycles++;
    end while (data[0] !== 1'b1 && cycles < 40);
    if (data[0] !== 1'b1) fail("STATUS does not show the core out of reset after div_rst_n");
    core_reset = 0;
    table_write(SEQUENCE, 80, {64'd0, first_sequence});
    apb_check(port_address(0, 0), 0);
    apb_check(port_address(1, 0), 0);
    apb_check(TOKEN_TICK_ADDRESS, 0);

    // the fill went in at the first fill_ready edge
    cycles = 0;
    while (fills_accepted == fills_before && cycles < 100) begin
      @(host_tick);
      cycles++;
    end
    if (fills_accepted == fills_before) fail("fill not taken after div_rst_n");
    else if (fill_edge - restart_edge != 2) begin
      fail($sformatf("fill held valid from the release taken %0d host edges after the core left reset, expected 2",
                     fill_edge - restart_edge));
    end

    // table rows are kept
    table_read(POSITION, 90, value);
    if (value[63:0] !== fill_row_before + 64'd5) begin
      fail($sformatf("position row 90 after div_rst_n and a fill of 5 is %0d, %0d before", $signed(value[63:0]),
                     $signed(fill_row_before)));
    end
    model.position_table[90] = value[63:0];

    // rows in use loaded again, then the ports enabled with requests waiting
    base_setup();
    table_write(HEADER, 80, session_header(80, 0, 81));
    table_write(LIMITS, 80, {16'hFFFF, 8'd0, 32'h4000_0000, 40'h0F_FFFF_FFFF, 32'd5000});
    table_write(TOKEN, 80, 128'h0000_FFFF);
    table_write(POSITION, 80, 0);
    for (int session = 81; session < 84; session++) setup_session(session, session == 81, session == 81 ? 80 : (session == 82 ? 83 : 82));
    foreach (instruments[index]) setup_instrument(instruments[index]);
    table_write(HEADER, 60, session_header(60, 0, 61));
    enable_ports();
    wait_registered(0);
    wait_registered(1);

    // traffic after the release, checked by the model
    fork
      keep_busy(0, 12, sessions, instruments, 30, 10);
      keep_busy(1, 12, sessions, instruments, 30, 10);
      begin
        for (int index = 0; index < 20; index++) fill_queue.push_back(make_fill(80 + index % 4, 64'd2));
        fill_queue.push_back(make_fill(90, 64'd9));
      end
    join
    drain();
    foreach (sessions[index]) begin
      table_check(SEQUENCE, sessions[index]);
      table_check(POSITION, sessions[index]);
    end
    table_check(POSITION, 90);
    table_check(HEADER, 60);

    // port 0's next Start due at the first host edge after the fall, then at the line edge after the stop
    divider_frame_end(0, 5, sessions, instruments, due_before_stop);
    if (line_checks && divider_started == 0) fail("no frame started between div_rst_n and the core stop");
    divider_frame_end(1, 1, sessions, instruments, due_after_stop);
    if (!both_in_flight) fail("frames on both ports were not in flight at div_rst_n");
    if (!due_before_stop || !due_after_stop) fail("port 0 never ended a frame on a phase 2 line edge with the next frame due");
  endtask

  // div_rst_n as port 0 ends a frame with the next one due. The frame is found in a phase 2 cycle with
  // the given data words still to come, and the fall follows the given fast cycles later, in a phase 3
  // cycle, so the core stops at the second host edge after it.
  task automatic divider_frame_end(int words, int delay, int sessions [$], int instruments [$], output bit due);
    logic [31:0] data;
    int          cycles;
    int          due_after;
    traffic_on = 1;
    fork
      keep_busy_while(0, sessions, instruments);
      keep_busy_while(1, sessions, instruments);
      begin
        host_cycles(40);
        cycles = 0;
        do begin
          @(posedge clk_fast);
          #(0.75 * period_ns);
          cycles++;
          due = phase == 2 && monitor_state[0] == MONITOR_DATA && words_left(0) == words &&
                next_start_due(0, fast_edge + 2 * words + 6);
        end while (!due && cycles < 2000);
        repeat (delay) @(posedge clk_fast);
        #(0.75 * period_ns);
        traffic_on = 0;
        divider_assert();
      end
    join
    #(40.0 * period_ns);
    due_after = 2 * words + 6 - delay;
    if (divider_line_checks) begin
      $display("div_rst_n with port 0's next Start due %0d fast cycles after the fall: %0d frames started before the core stopped, %0d data words before the cut",
               due_after, divider_started, divider_started_words);
    end
    divider_release();
    cycles = 0;
    do begin
      apb_read(STATUS_ADDRESS, data);
      cycles++;
    end while (data[0] !== 1'b1 && cycles < 40);
    if (data[0] !== 1'b1) fail("STATUS does not show the core out of reset after div_rst_n");
    core_reset = 0;

    // rows in use loaded again, then traffic
    base_setup();
    setup_session(80, 0, 81);
    setup_session(81, 1, 80);
    setup_session(82, 0, 83);
    setup_session(83, 0, 82);
    enable_ports();
    fork
      keep_busy(0, 12, sessions, instruments, 30, 10);
      keep_busy(1, 12, sessions, instruments, 30, 10);
    join
    drain();
    foreach (sessions[index]) begin
      table_check(SEQUENCE, sessions[index]);
      table_check(POSITION, sessions[index]);
    end
  endtask

  // Frame words still to come on a port, Terminate not counted.
  function automatic int words_left(int port);
    if (monitor_state[port] != MONITOR_DATA || monitor_frame[port] == null) return 0;
    return (payload_length(monitor_frame[port].header[0]) + 58 - received_count[port]) / 8;
  endfunction

  // The next frame of a busy port starts at the clk_line edge after the Idle word once its own bound
  // has passed: the third line edge after registration, or the sixth after the copy for a backup frame.
  function automatic bit next_start_due(int port, longint due_edge);
    Expected frame;
    if (model.expected[port].size() == 0) return 0;
    frame = model.expected[port][0];
    return frame.registered + (frame.backup ? 12 : 6) <= due_edge;
  endfunction

  // SLOT WAIT UNDER SATURATION
  // With TOKEN_TICK 0 the tick counts host cycles, so the stamp that a token read leaves shows the
  // host cycle of its read slot, and a sweep step falls due in every host cycle. A read in idle
  // takes the first slot it can, which gives the crossing time for each phase in which the access
  // phase starts. Under traffic the wait is the stamp's excess over that, in host cycles.
  // A read up to two host cycles behind the sweep's step of the probe row takes the row as the sweep
  // left it, with the sweep's stamp. The idle time is therefore the latest seen, and a read one or
  // two cycles ahead of it is counted apart. Such a read can also hide up to two cycles of a longer
  // wait, which the sweep makes unlikely in any one read (one row in 256 each host cycle).
  localparam int SLOT_WAIT_BOUND = 5;     // 4.5 host cycles, in whole ticks
  localparam int PROBE_ROW = 250;

  task automatic token_slot(output int key, output int offset);
    logic [31:0] word;
    int          enable_edge;
    apb_write(TABLE_CMD_ADDRESS, table_command(TOKEN, PROBE_ROW, 0, 0));
    key = apb_enable_phase;
    enable_edge = apb_enable_edge;
    apb_read(STAGE0_ADDRESS, word);
    for (int index = 0; index < 4; index++) stage_known[index] = 0;
    offset = int'($signed(word[31:16] - 16'(enable_edge)));
  endtask

  task automatic probe_setup(output int sessions [$], output int instruments [$]);
    base_setup(0);
    for (int session = 100; session < 108; session++) begin
      setup_session(session, 0, session ^ 1);
      sessions.push_back(session);
    end
    instruments = '{'h0C1, 'h1C2};
    foreach (instruments[index]) setup_instrument(instruments[index]);
    table_write(LIMITS, PROBE_ROW, {16'hFFFF, 8'd0, 32'd0, 40'd0, 32'd0});
    table_write(TOKEN, PROBE_ROW, 128'h0000_0100);
    enable_ports();
  endtask

  // Crossing time in idle, by the phase of the access phase's first pclk edge. The reads are spread
  // over the four phases, because the time each one takes would otherwise decide the next one's phase.
  task automatic idle_token_reads(output int idle_low [4], output int idle_high [4], output int idle_count [4]);
    int key;
    int offset;
    for (int index = 0; index < 4; index++) idle_count[index] = 0;
    for (int read = 0; read < 64; read++) begin
      align_access(read % 4);
      token_slot(key, offset);
      if (idle_count[key] == 0 || offset < idle_low[key]) idle_low[key] = offset;
      if (idle_count[key] == 0 || offset > idle_high[key]) idle_high[key] = offset;
      idle_count[key]++;
      host_cycles(read % 3);
    end
    for (int index = 0; index < 4; index++) begin
      $display("idle token reads starting in phase %0d: %0d, stamp offset %0d to %0d", index, idle_count[index],
               idle_low[index], idle_high[index]);
      if (idle_count[index] == 0) fail($sformatf("no idle token read started in phase %0d", index));
      else if (idle_high[index] - idle_low[index] > 2) fail($sformatf("idle token reads starting in phase %0d differ by %0d host cycles",
                                                                   index, idle_high[index] - idle_low[index]));
    end
  endtask

  task automatic test_apb_starvation();
    int sessions [$];
    int instruments [$];
    int idle_low [4];
    int idle_high [4];
    int idle_count [4];
    int waits [SLOT_WAIT_BOUND + 2];
    int measured;
    int behind_sweep;
    int key;
    int offset;
    int wait_cycles;
    int worst;
    int burst;
    int steals_before [2];
    probe_setup(sessions, instruments);
    idle_token_reads(idle_low, idle_high, idle_count);

    // bursts on both ports with the read landing at every offset into them
    worst = 0;
    measured = 0;
    behind_sweep = 0;
    foreach (waits[index]) waits[index] = 0;
    burst = `OTX_QUEUE_DEPTH + 1;
    for (int index = 0; index < 2; index++) steals_before[index] = room_held[index];
    for (int round = 0; round < 96; round++) begin
      drain();
      // The access needs about seven host cycles to reach the core, so the bursts follow it.
      fork
        token_slot(key, offset);
        begin
          host_cycles(round % 8);
          for (int port = 0; port < 2; port++) begin
            for (int index = 0; index < burst; index++) begin
              send(port, make_request(sessions[random_below(sessions.size())], instruments[port],
                                      round >= 48 && index == burst - 1, 0));
            end
          end
        end
      join
      if (idle_count[key] == 0) begin
        fail($sformatf("token read under traffic started in phase %0d, which no idle read did", key));
        continue;
      end
      wait_cycles = offset - idle_high[key];
      measured++;
      if (wait_cycles == -1 || wait_cycles == -2) begin
        behind_sweep++;
        wait_cycles = 0;
      end
      waits[wait_cycles < 0 ? 0 : (wait_cycles > SLOT_WAIT_BOUND ? SLOT_WAIT_BOUND + 1 : wait_cycles)]++;
      if (wait_cycles > worst) worst = wait_cycles;
      if (wait_cycles < 0) fail($sformatf("token read under traffic %0d host cycles ahead of the latest read in idle", -wait_cycles));
    end
    drain();

    $display("token reads under traffic: %0d, %0d of them early behind a sweep step", measured, behind_sweep);
    for (int cycles = 0; cycles <= SLOT_WAIT_BOUND + 1; cycles++) begin
      if (cycles > SLOT_WAIT_BOUND) $display("  waited %0d or more host cycles: %0d", cycles, waits[cycles]);
      else $display("  waited %0d host cycles: %0d", cycles, waits[cycles]);
    end
    $display("host cycles with a ready held low with room, for an APB access or a sweep step: %0d and %0d",
             room_held[0] - steals_before[0], room_held[1] - steals_before[1]);
    if (measured < 90) fail($sformatf("only %0d token reads measured under traffic", measured));
    $display("FIGURE apb_slot_wait_host_cycles %0d", worst);
    if (worst > SLOT_WAIT_BOUND) fail($sformatf("token read waited %0d host cycles for a read slot, bound %0d", worst, SLOT_WAIT_BOUND));
  endtask

  // SLOT STEAL
  // A copy on one port and a request on the other at one host edge keep three read slots in a row busy.
  // The burst follows the token read's setup phase by five to seven host cycles, so the read reaches the
  // core just ahead of it and finds no empty slot in a whole host cycle. Only the copying port has room
  // in the host cycle after, so a hold is seen when it falls on that port. A hold on a port whose ready
  // is low anyway can't be seen, so two seen holds in a row on one port pass only if the other port's
  // ready was low at least three host cycles from both.
  localparam int STEAL_ROUNDS = 96;
  localparam int STEAL_SPACING = 3;       // host cycles, one hold at most in any three
  localparam int STEAL_MINIMUM = 2;       // holds seen on each port
  localparam int STEAL_DELAY = 5;         // host cycles from the setup phase to the burst

  // PORTS IN TURN
  // A hold on a port without queue room changes nothing at the pins, and the bursts that can want two
  // holds within three host cycles leave both queues full. A hold that comes too soon therefore shows
  // as a hold out of turn, so the bench follows the set of ports that the next hold may fall on.
  // A probe burst (a copy on one port and a request on the other) makes at most one hold, seen when it
  // falls on the copying port. A full burst (a request on each port, then a copy on each) keeps every
  // read slot busy for three host cycles, so a sweep step waits past a tick and exactly one hold is
  // made, hidden by the full queues. A token read timed to it wants a second hold within three host
  // cycles. A probe with the copy on the port that is not in turn then shows any extra hold.
  localparam int TURN_CYCLES = 48;
  localparam int TURN_LEARN_LIMIT = 12;   // probes to find the turn

  bit turn_possible [2];

  function automatic int held_since(int first, output int port);
    port = -1;
    for (int index = first; index < steal_edge.size(); index++) begin
      if (port >= 0) begin
        fail($sformatf("two holds with room in one burst, req%0d_ready at %0d and req%0d_ready at %0d",
                       steal_port[index - 1], steal_edge[index - 1], steal_port[index], steal_edge[index]));
      end
      port = steal_port[index];
    end
    return steal_edge.size() - first;
  endfunction

  // The token read's access phase starts in the target phase, whatever the last access took.
  task automatic probe_burst(int copy_port, int delay, int target, ref int sessions [$], ref int instruments [$],
                             output int key, output int offset);
    drain();
    align_access(target);
    fork
      token_slot(key, offset);
      begin
        wait (apb_psel === 1'b1);
        host_cycles(delay);
        send(copy_port, make_request(sessions[random_below(sessions.size())], instruments[copy_port], 1, 0));
        send(1 - copy_port, make_request(sessions[random_below(sessions.size())], instruments[1 - copy_port], 0, 0));
      end
    join
    drain();
  endtask

  // A token read is timed to a full burst by the phase of the first pclk edge at which its access
  // phase is seen. At phase 3 the read has found no free slot in the whole host cycle before the burst
  // registers, just as the sweep step starts to wait. Each try is handed over at the pclk edge that
  // gives phase 3, because the time the last access took must not decide the phase. A read seen in
  // any other phase goes without a burst and is tried again.
  localparam int READ_TRIES = 8;

  task automatic full_burst(bit with_read, int delay, ref int sessions [$], ref int instruments [$], output bit timed);
    int key;
    int offset;
    timed = 0;
    drain();
    if (!with_read) begin
      host_cycles(delay);
      send_full(sessions, instruments);
    end
    for (int attempt = 0; with_read && attempt < READ_TRIES && !timed; attempt++) begin
      align_access(3);
      fork
        token_slot(key, offset);
        begin
          @(posedge pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1));
          if (phase == 3) begin
            timed = 1;
            send_full(sessions, instruments);
          end
        end
      join
    end
    if (with_read && !timed) fail($sformatf("token read not timed to a full burst in %0d tries", READ_TRIES));
    drain();
  endtask

  function automatic void send_full(ref int sessions [$], ref int instruments [$]);
    for (int port = 0; port < 2; port++) begin
      send(port, make_request(sessions[random_below(sessions.size())], instruments[port], 0, 0));
      send(port, make_request(sessions[random_below(sessions.size())], instruments[port], 1, 0));
    end
  endfunction

  // one probe: a hold seen on the copying port fixes the turn, none leaves the other port possible
  function automatic void probe_turn(int copy_port, int first);
    int port;
    if (held_since(first, port) == 0) begin
      if (turn_possible[1 - copy_port]) turn_possible = '{1, 1};
      return;
    end
    if (port != copy_port) begin
      fail($sformatf("req%0d_ready held low with room after a copy on port %0d", port, copy_port));
    end else if (!turn_possible[port]) begin
      fail($sformatf("req%0d_ready held low with room at host cycle %0d, but the last holds leave only req%0d_ready's turn",
                     port, steal_edge[steal_edge.size() - 1], 1 - port));
    end
    turn_possible = '{1, 1};
    turn_possible[port] = 0;
  endfunction

  task automatic turn_rounds(ref int sessions [$], ref int instruments [$]);
    int key;
    int offset;
    int first;
    int port;
    int copy_port;
    int probes;
    int known;
    int timed_reads;
    bit timed;
    bit turn;
    turn_possible = '{1, 1};
    probes = 0;
    known = 0;
    timed_reads = 0;
    copy_port = 0;
    for (int cycle = 0; cycle < TURN_CYCLES; cycle++) begin
      // probes until a hold is seen
      for (int attempt = 0; attempt < TURN_LEARN_LIMIT && turn_possible[0] && turn_possible[1]; attempt++) begin
        first = steal_edge.size();
        probe_burst(copy_port, STEAL_DELAY + probes % 3, (probes / 3) % 4, sessions, instruments, key, offset);
        probe_turn(copy_port, first);
        probes++;
        copy_port = 1 - copy_port;
      end
      if (turn_possible[0] && turn_possible[1]) continue;
      known++;

      // full burst, one hold
      first = steal_edge.size();
      full_burst(cycle % 2, 1 + cycle % 3, sessions, instruments, timed);
      if (timed) timed_reads++;
      else if (cycle % 2 == 1) begin
        turn_possible = '{1, 1};
        continue;
      end
      if (held_since(first, port) != 0) begin
        if (!turn_possible[port]) fail($sformatf("req%0d_ready held low with room out of turn in a full burst", port));
        turn_possible = '{1, 1};
        turn_possible[port] = 0;
        continue;
      end
      turn = turn_possible[1];
      turn_possible[turn] = 0;
      turn_possible[!turn] = 1;

      // probe with the copy on the port that is not in turn
      first = steal_edge.size();
      probe_burst(turn, STEAL_DELAY + cycle % 3, (cycle / 3) % 4, sessions, instruments, key, offset);
      probe_turn(turn, first);
    end
    $display("turn known before %0d of %0d full bursts, after %0d probes; %0d token reads timed to a full burst",
             known, TURN_CYCLES, probes, timed_reads);
    if (known < TURN_CYCLES / 2) fail($sformatf("turn known before only %0d of %0d full bursts", known, TURN_CYCLES));
    if (timed_reads < TURN_CYCLES / 8) fail($sformatf("only %0d token reads timed to a full burst", timed_reads));
  endtask

  task automatic test_slot_steal();
    int sessions [$];
    int instruments [$];
    int idle_low [4];
    int idle_high [4];
    int idle_count [4];
    int key;
    int offset;
    int wait_cycles;
    int worst;
    int waited;
    int seen [2];
    bit hidden;
    probe_setup(sessions, instruments);
    idle_token_reads(idle_low, idle_high, idle_count);

    // bursts with a copy, timed from the token read
    steal_edge.delete();
    steal_port.delete();
    for (int port = 0; port < 2; port++) room_low_at[port].delete();
    steal_watch = 1;
    worst = 0;
    waited = 0;
    for (int round = 0; round < STEAL_ROUNDS; round++) begin
      int copy_port;
      drain();
      copy_port = (round / 2) % 2;
      align_access((round / 12) % 4);
      fork
        token_slot(key, offset);
        begin
          wait (apb_psel === 1'b1);
          host_cycles(STEAL_DELAY + (round / 4) % 3);
          send(copy_port, make_request(sessions[random_below(sessions.size())], instruments[copy_port], 1, 0));
          send(1 - copy_port, make_request(sessions[random_below(sessions.size())], instruments[1 - copy_port], 0, 0));
        end
      join
      if (idle_count[key] == 0) begin
        fail($sformatf("token read under traffic started in phase %0d, which no idle read did", key));
        continue;
      end
      wait_cycles = offset - idle_high[key];
      if (wait_cycles == -1 || wait_cycles == -2) wait_cycles = 0;
      if (wait_cycles < 0) fail($sformatf("token read under traffic %0d host cycles ahead of the latest read in idle", -wait_cycles));
      if (wait_cycles > worst) worst = wait_cycles;
      if (wait_cycles >= 1) waited++;
    end
    drain();

    // holds in turn, across bursts that hide them
    turn_rounds(sessions, instruments);
    drain();
    steal_watch = 0;

    // holds: one host cycle, three apart, ports in turn
    seen = '{0, 0};
    foreach (steal_edge[index]) begin
      seen[steal_port[index]]++;
      $display("req%0d_ready held low with room in host cycle %0d", steal_port[index], steal_edge[index]);
      if (index == 0) continue;
      if (steal_port[index] == steal_port[index - 1] && steal_edge[index] == steal_edge[index - 1] + 1) begin
        fail($sformatf("req%0d_ready held low with room for two host cycles at %0d", steal_port[index], steal_edge[index]));
      end else if (steal_edge[index] - steal_edge[index - 1] < STEAL_SPACING) begin
        fail($sformatf("readies held low with room at host cycles %0d (req%0d) and %0d (req%0d), under %0d apart",
                       steal_edge[index - 1], steal_port[index - 1], steal_edge[index], steal_port[index], STEAL_SPACING));
      end else if (steal_port[index] == steal_port[index - 1]) begin
        hidden = 0;
        for (int cycle = steal_edge[index - 1] + STEAL_SPACING; cycle <= steal_edge[index] - STEAL_SPACING; cycle++) begin
          if (room_low_at[1 - steal_port[index]].exists(cycle)) hidden = 1;
        end
        if (!hidden) fail($sformatf("req%0d_ready held low with room at host cycles %0d and %0d, and req%0d_ready never low in between",
                                    steal_port[index], steal_edge[index - 1], steal_edge[index], 1 - steal_port[index]));
      end
    end
    $display("FIGURE slot_steal_holds_port0 %0d", seen[0]);
    $display("FIGURE slot_steal_holds_port1 %0d", seen[1]);
    $display("token reads that waited a host cycle or more: %0d of %0d", waited, STEAL_ROUNDS);
    $display("FIGURE slot_steal_apb_wait_host_cycles %0d", worst);
    if (waited < STEAL_MINIMUM) fail($sformatf("only %0d token reads waited a host cycle for a read slot", waited));
    for (int port = 0; port < 2; port++) begin
      if (seen[port] < STEAL_MINIMUM) fail($sformatf("req%0d_ready held low with room %0d times over %0d bursts, at least %0d expected",
                                                     port, seen[port], STEAL_ROUNDS, STEAL_MINIMUM));
    end
    if (worst > SLOT_WAIT_BOUND) fail($sformatf("token read waited %0d host cycles for a read slot, bound %0d", worst, SLOT_WAIT_BOUND));
  endtask

  // Each test runs in its own process, which keeps the generated code of each one apart.
  bit test_go = 0;
  bit test_done = 0;

  initial begin
    wait (test_go);
    if (test_name == "workload") test_workload(0);
    if (test_name == "saturate") test_workload(1);
    if (test_name inside {"workload", "saturate"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "copies") test_copies();
    if (test_name == "forwarding") test_forwarding();
    if (test_name inside {"copies", "forwarding"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "fix" || test_name == "checks") begin
      base_setup();
      run_script({"tests/cases/", test_name, ".hex"});
      if (test_name == "checks") collar_edges();
      test_done = 1;
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "fills") test_fills();
    if (test_name == "apb") test_apb();
    if (test_name inside {"fills", "apb"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset") test_core_reset();
    if (test_name == "apb_reset") test_apb_reset();
    if (test_name inside {"core_reset", "apb_reset"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "idle_reset") test_idle_reset();
    if (test_name == "tokens") test_tokens();
    if (test_name inside {"idle_reset", "tokens"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "copy_idle") test_copy_idle();
    if (test_name == "slow_refill") test_slow_refill(0);
    if (test_name == "slow_refill_plain") test_slow_refill(1);
    if (test_name inside {"copy_idle", "slow_refill", "slow_refill_plain"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "cross_port") test_cross_port();
    if (test_name == "apb_preset_write") test_apb_preset_write();
    if (test_name inside {"cross_port", "apb_preset_write"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "divider_reset") test_divider_reset(0);
    if (test_name == "divider_reset_line") test_divider_reset(1);
    if (test_name == "apb_starvation") test_apb_starvation();
    if (test_name inside {"divider_reset", "divider_reset_line", "apb_starvation"}) test_done = 1;
  end

  initial begin
    wait (test_go);
    if (test_name == "slot_steal") begin
      test_slot_steal();
      test_done = 1;
    end
  end

  // MAIN
  initial begin
    int watchdog_us;
    random_state = 64'h2545_F491_4F6C_DD1D;
    if ($value$plusargs("seed=%d", watchdog_us)) random_state = random_state ^ longint'(watchdog_us);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!(test_name inside {"workload", "saturate", "copies", "forwarding", "fix", "checks", "fills", "apb",
                             "core_reset", "apb_reset", "idle_reset", "tokens", "copy_idle", "slow_refill",
                             "slow_refill_plain", "cross_port", "apb_preset_write", "divider_reset",
                             "divider_reset_line", "apb_starvation", "slot_steal"})) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    test_go = 0;
    test_done = 0;
    power_up();
    test_go = 1;
    wait (test_done);
    drain();
    finish_test();
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 2000;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %0d us passed", limit_us);
    $finish;
  end

  task automatic finish_test();
    for (int port = 0; port < 2; port++) begin
      if (model.outstanding(port) != 0) fail($sformatf("port %0d: %0d frames never sent", port, model.outstanding(port)));
    end
    if (checked_frames == 0 && test_name != "idle_reset") fail("no frame was checked");
    if (fall_resets > 0) begin
      $display("readies high into rst_n at %0d assertions, at the latest at a host edge %0.2f fast cycles after the fall",
               fall_resets, fall_latest / period_ns);
    end
    for (int which = 0; which < 3; which++) begin
      if (late_count[which] > 1) begin
        $display("%s high more than %0d fast cycles into rst_n at %0d host edges, worst %0.2f fast cycles",
                 which == 2 ? "fill_ready" : $sformatf("req%0d_ready", which), READY_FALL_CYCLES, late_count[which],
                 late_worst[which] / period_ns);
      end
    end
    $display("frames checked %0d (port 0 %0d, port 1 %0d), cut %0d, against APB writes %0d, requests %0d and %0d, fills %0d",
             checked_frames, frames_seen[0], frames_seen[1], cut_frames, race_checked, accepted[0], accepted[1],
             fills_accepted);
    if (!room_depth_known) $display("QUEUE_DEPTH learned from the readies: %0d", room_own_limit + 1);
    for (int port = 0; port < 2; port++) begin
      $display("req%0d_ready: held low by queue room %0d host cycles, %0d of them with the other queue full at its last counted edge; with room %0d high and %0d low",
               port, room_low[port], room_edge_low[port], room_open_high[port], room_open_low[port]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
