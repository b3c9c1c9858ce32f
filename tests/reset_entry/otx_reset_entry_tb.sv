`timescale 1ns/1ps

`ifndef OTX_QUEUE_DEPTH
`define OTX_QUEUE_DEPTH 3
`endif

module otx_reset_entry_tb;

  localparam real FAST_NS = 0.8;
  localparam real PCLK_NS = 10.0;
  localparam int  LOW_CYCLES = 20;         // pin low, clk_fast cycles
  localparam int  STEADY_HOST_CYCLES = 40; // traffic before a case with requests held throughout
  localparam int  IDLE_HOST_CYCLES = 100;  // queues empty and readies up before a case with requests from H
  localparam int  STATUS_TRIES = 100;
  localparam real WATCHDOG_US = 200.0;

  // CLOCKS
  logic clk_fast = 1'b0;
  logic pclk = 1'b0;

  always #(FAST_NS / 2.0) clk_fast = ~clk_fast;

  // pclk is offset so that its edges never meet clk_fast edges
  initial begin
    #3.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic         div_rst_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         req0_valid;
  logic         req1_valid;
  logic [255:0] req0_data = '0;
  logic [255:0] req1_data = '0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         req0_ready;
  logic         req1_ready;
  logic         fill_ready;
  logic         phase_req;
  logic         phase_fill;
  logic         phase_tx;
  logic [63:0]  xlgmii0_txd;
  logic [7:0]   xlgmii0_txc;
  logic [63:0]  xlgmii1_txd;
  logic [7:0]   xlgmii1_txc;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  otx dut (.*);

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("RESET_ENTRY ERROR %0.2f ns: %s", $realtime, message);
  endfunction

  // HOST EDGES
  // Outputs are sampled in the middle of each clk_fast cycle, which gives their values just before the
  // next edge. A cycle with phase_req high starts at a clk_host edge. Once phase_req has been missing
  // for more than a host cycle, as in div_rst_n, every clk_fast edge is judged as a clk_host edge.
  int         since_phase = 0;
  bit         sampled = 0;
  logic [2:0] last_transfer;               // fill, req1, req0
  logic       last_quiet;
  logic       last_reset_host;

  always @(negedge clk_fast) begin
    if (phase_req === 1'b1) since_phase = 0;
    else since_phase++;
    if (sampled && (since_phase == 0 || since_phase >= 4)) judge($realtime - FAST_NS / 2.0);
    last_transfer = {fill_valid & fill_ready, req1_valid & req1_ready, req0_valid & req0_ready};
    last_quiet = dut.quiet;
    last_reset_host = dut.reset_host;
    sampled = 1;
  end

  // TRANSFERS
  bit      case_open = 0;                  // the pin of the case is low
  realtime fall_time;
  int      case_requests [2];
  int      case_fills;
  realtime case_latest;
  int      cases = 0;
  int      transfers_after = 0;
  realtime latest_after = 0.0;

  function automatic void judge(realtime edge_time);
    string names [3] = '{"req0", "req1", "fill"};
    for (int kind = 0; kind < 3; kind++) begin
      if (last_transfer[kind] !== 1'b1) continue;
      if (last_quiet !== 1'b0 || last_reset_host !== 1'b0) begin
        fail($sformatf("%s transferred at the clk_host edge at %0.2f ns with quiet %b and reset_host %b%s", names[kind],
                       edge_time, last_quiet, last_reset_host,
                       case_open ? $sformatf(", %0.2f fast cycles after the fall", (edge_time - fall_time) / FAST_NS) : ""));
      end
      if (case_open && edge_time > fall_time) begin
        if (kind == 2) case_fills++;
        else case_requests[kind]++;
        if (edge_time - fall_time > case_latest) case_latest = edge_time - fall_time;
      end
    end
  endfunction

  // APB MASTER
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waited;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h hangs", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("APB write of %03h completed with apb_pslverr", address));
  endtask

  task automatic wait_status();
    logic [31:0] status;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      apb_access(1'b0, 12'h014, '0, status, error);
      tries++;
    end while (status[0] !== 1'b1 && tries < STATUS_TRIES);
    if (status[0] !== 1'b1) fail($sformatf("STATUS bit 0 not 1 after %0d reads", STATUS_TRIES));
  endtask

  task automatic set_registers();
    apb_write(12'h100, 32'd1);
    apb_write(12'h140, 32'd1);
  endtask

  // SOURCES
  // Data changes shortly after each clk_fast edge, and a fill waits at every edge. Every request is an
  // order of session 0 without a copy, so the readies are held low only for queue room.
  logic requests_on = 1'b0;

  assign req0_valid = requests_on;
  assign req1_valid = requests_on;

  always @(posedge clk_fast) begin
    #0.1;
    req0_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    req1_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    req0_data[8:0] = '0;
    req1_data[8:0] = '0;
    fill_valid = 1'b1;
    fill_data = {$urandom, $urandom, $urandom, $urandom};
  end

  // CASES
  // The pin falls a quarter cycle after each half-cycle point of the host cycle that starts at H, so it
  // never changes at a clock edge. With first set, the requests are raised just after H and meet the
  // readies first at the next clk_host edge, because a queue of depth 2 that has taken a request is
  // full there. Otherwise they are held throughout and traffic runs before the fall.
  task automatic run_case(bit divider, int offset, bit first);
    string pin;
    string requests;
    pin = divider ? "div_rst_n" : "rst_n";
    requests = first ? "from H" : "throughout";
    requests_on = !first;
    repeat (4 * (first ? IDLE_HOST_CYCLES : STEADY_HOST_CYCLES)) @(posedge clk_fast);

    // H, then the fall
    @(negedge clk_fast iff phase_req === 1'b1);
    repeat (4) @(posedge clk_fast);
    #0.1;
    requests_on = 1'b1;
    #(FAST_NS / 4.0 - 0.1 + offset * FAST_NS / 2.0);
    case_requests = '{0, 0};
    case_fills = 0;
    case_latest = 0.0;
    fall_time = $realtime;
    case_open = 1;
    if (divider) div_rst_n = 1'b0;
    else rst_n = 1'b0;
    #(LOW_CYCLES * FAST_NS);
    case_open = 0;
    if (divider) div_rst_n = 1'b1;
    else rst_n = 1'b1;

    cases++;
    transfers_after += case_requests[0] + case_requests[1] + case_fills;
    if (case_latest > latest_after) latest_after = case_latest;
    $display("RESET_ENTRY %s offset %0.1f, requests %s: %0d and %0d requests, %0d fills after the fall, latest %0.2f fast cycles",
             pin, offset / 2.0, requests, case_requests[0], case_requests[1], case_fills, case_latest / FAST_NS);

    // release, then the registers again
    requests_on = !first;
    wait_status();
    set_registers();
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    $display("RESET_ENTRY FAIL watchdog after %0.0f us", WATCHDOG_US);
    $finish;
  end

  // MAIN
  initial begin
    $display("RESET_ENTRY QUEUE_DEPTH %0d", `OTX_QUEUE_DEPTH);

    // power-up
    #(40 * FAST_NS);
    div_rst_n = 1'b1;
    #(40 * FAST_NS);
    rst_n = 1'b1;
    @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    wait_status();
    set_registers();

    for (int divider = 0; divider < 2; divider++) begin
      for (int first = 0; first < 2; first++) begin
        for (int offset = 0; offset < 8; offset++) run_case(divider[0], offset, first[0]);
      end
    end

    $display("RESET_ENTRY QUEUE_DEPTH %0d: %0d cases, %0d transfers after an assertion, latest %0.2f fast cycles after the fall",
             `OTX_QUEUE_DEPTH, cases, transfers_after, latest_after / FAST_NS);
    if (transfers_after == 0) fail("no transfer after an assertion, so no clk_host edge near the fall was judged");
    if (errors == 0) $display("RESET_ENTRY PASS");
    else $display("RESET_ENTRY FAIL %0d errors", errors);
    $finish;
  end

endmodule
