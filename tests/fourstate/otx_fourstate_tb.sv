// Four-state reset run of otx from an unknown start.
`timescale 1ns/1ps

module otx_fourstate_tb;

  localparam real CHECK_FROM_NS = 64.0;    // 80 clk_fast cycles into the power-up reset
  localparam logic [63:0] IDLE_TXD = 64'h0707_0707_0707_0707;

  // CLOCKS
  logic clk_fast = 1'b0;
  logic pclk = 1'b0;

  always #0.4 clk_fast = ~clk_fast;
  always #5.0 pclk = ~pclk;

  // DESIGN
  logic         div_rst_n;
  logic         rst_n;
  logic         presetn;
  logic         req0_valid = 1'b0;
  logic         req1_valid = 1'b0;
  logic [255:0] req0_data = 'x;
  logic [255:0] req1_data = 'x;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0;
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
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FOURSTATE ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  // EDGE COUNT AND DIVIDED CLOCKS
  // A divided clock is high during the clk_fast high phase whose edge it passed.
  int fast_edge = 0;
  logic host_pulse;
  logic line_pulse;

  always @(posedge clk_fast) begin
    fast_edge = fast_edge + 1;
    #0.2;
    host_pulse = dut.clk_host;
    line_pulse = dut.clk_line;
  end

  // UNKNOWN CONTROL OUTPUTS
  // A reduction is used because this Icarus gives $isunknown of a concatenation
  // as 1 whatever its bits.
  logic checking = 1'b0;

  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    #(CHECK_FROM_NS);
    checking = 1'b1;
  end

  always @(negedge clk_fast) begin
    if (checking) begin
      if (unknown({req0_ready, req1_ready, fill_ready})) fail("ready unknown");
      if (unknown({phase_req, phase_fill, phase_tx})) fail("phase output unknown");
      if (unknown({xlgmii0_txc, xlgmii1_txc})) fail("txc unknown");
      if (unknown({xlgmii0_txd, xlgmii1_txd})) fail("txd unknown");
      if (unknown(scan_out)) fail("scan_out unknown");
      if (xlgmii0_txc !== 8'hff || xlgmii0_txd !== IDLE_TXD) fail("port 0 not Idle");
      if (xlgmii1_txc !== 8'hff || xlgmii1_txd !== IDLE_TXD) fail("port 1 not Idle");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if (unknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
      if (apb_pready === 1'b1 && unknown(apb_prdata)) fail("apb_prdata unknown at apb_pready");
    end
  end

  // PHASE
  // phase_start is the clk_fast edge that starts a phase 0, or -1 while the
  // divider is in reset.
  int   phase_start = -1;
  int   divider_quiet_from = -1;
  int   divider_open_from = -1;
  int   phase_checks = 0;
  int   release_edge [$];
  logic core_reset_seen = 1'b1;

  always @(negedge clk_fast) begin
    int position;
    if (phase_start >= 0 && fast_edge >= phase_start) begin
      position = (fast_edge - phase_start) % 4;
      phase_checks++;
      if (phase_req !== (position == 0)) fail($sformatf("phase_req %b at edge %0d", phase_req, fast_edge));
      if (phase_fill !== phase_req) fail("phase_fill differs from phase_req");
      if (phase_tx !== (position % 2 == 0)) fail($sformatf("phase_tx %b at edge %0d", phase_tx, fast_edge));
      if (host_pulse !== (position == 0)) fail($sformatf("clk_host pulse %b at edge %0d", host_pulse, fast_edge));
      if (line_pulse !== (position % 2 == 0)) fail($sformatf("clk_line pulse %b at edge %0d", line_pulse, fast_edge));
    end else if (divider_quiet_from >= 0 && fast_edge >= divider_quiet_from) begin
      if ({phase_req, phase_fill, phase_tx} !== 3'b000) fail($sformatf("phase output high in divider reset at edge %0d", fast_edge));
      if (fast_edge >= divider_open_from && {host_pulse, line_pulse} !== 2'b11) begin
        fail($sformatf("divided clocks gated in divider reset at edge %0d", fast_edge));
      end
    end

    if (core_reset_seen === 1'b1 && dut.reset_fast === 1'b0) begin
      release_edge.push_back(fast_edge);
      if (phase_start < 0 || fast_edge < phase_start || (fast_edge - phase_start) % 4 != 0) begin
        fail($sformatf("core reset released at edge %0d, not at a phase-0 edge", fast_edge));
      end
    end
    core_reset_seen = dut.reset_fast;

    // The host domain leaves reset at P + 4 and fill_ready follows a host cycle later.
    if (release_edge.size() > 0 && dut.reset_fast === 1'b0) begin
      if (fast_edge < release_edge[$] + 8 && fill_ready !== 1'b0) begin
        fail($sformatf("fill_ready high at edge %0d, before P + 8", fast_edge));
      end
      if (fast_edge == release_edge[$] + 8 && fill_ready !== 1'b1) begin
        fail($sformatf("fill_ready low at edge %0d, P + 8", fast_edge));
      end
    end
  end

  // READIES AFTER RST_N
  // The readies fall at the host edge at which quiet rises.
  int   rst_n_fall_edge = -1;
  int   quiet_edge = -1;
  int   ready_fall_cycles = -1;
  logic quiet_seen = 1'b1;

  always @(negedge clk_fast) begin
    if (quiet_seen === 1'b0 && dut.quiet === 1'b1) begin
      quiet_edge = fast_edge;
    end
    quiet_seen = dut.quiet;
    if (rst_n_fall_edge >= 0 && quiet_edge >= 0 && ready_fall_cycles < 0) begin
      if ({req0_ready, req1_ready, fill_ready} === 3'b000) begin
        ready_fall_cycles = fast_edge - rst_n_fall_edge;
      end else begin
        fail($sformatf("a ready is high after the edge %0d at which quiet rose", quiet_edge));
      end
    end
  end

  // RELEASE TRACE
  // The counter, the divided clock pulses and the phase outputs are recorded for the first 12 edges
  // from the first edge that samples div_rst_n high. Every later release must repeat the trace of
  // the power-up release exactly.
  localparam int TRACE_EDGES = 12;

  int   trace_first_edge = -1;
  int   trace_count = 0;
  logic [5:0] trace_reference [TRACE_EDGES];
  logic [5:0] trace_current [TRACE_EDGES];
  bit   trace_reference_known = 1'b0;
  int   trace_compared = 0;

  always @(negedge clk_fast) begin
    if (trace_first_edge >= 0 && fast_edge >= trace_first_edge && trace_count < TRACE_EDGES) begin
      trace_current[trace_count] = {dut.phase, host_pulse, line_pulse, phase_req, phase_tx};
      trace_count++;
      if (trace_count == TRACE_EDGES) begin
        if (!trace_reference_known) begin
          for (int i = 0; i < TRACE_EDGES; i++) trace_reference[i] = trace_current[i];
          trace_reference_known = 1'b1;
        end else begin
          trace_compared++;
          for (int i = 0; i < TRACE_EDGES; i++) begin
            if (trace_current[i] !== trace_reference[i]) begin
              fail($sformatf("release %0d: counter %0d, host %b, line %b, phase_req %b, phase_tx %b at release edge + %0d, first release had counter %0d, host %b, line %b, phase_req %b, phase_tx %b",
                             trace_compared + 1, trace_current[i][5:4], trace_current[i][3], trace_current[i][2],
                             trace_current[i][1], trace_current[i][0], i, trace_reference[i][5:4],
                             trace_reference[i][3], trace_reference[i][2], trace_reference[i][1],
                             trace_reference[i][0]));
            end
          end
        end
      end
    end
  end

  task automatic release_divider(input real offset_ns);
    int first_edge;
    @(posedge clk_fast);
    #(offset_ns);
    div_rst_n = 1'b1;
    first_edge = fast_edge + 1;
    phase_start = first_edge + 2;
    trace_first_edge = first_edge;
    trace_count = 0;
    $display("FOURSTATE div_rst_n released %0.2f ns after edge %0d, phase 0 expected from edge %0d",
             offset_ns, fast_edge, phase_start);
  endtask

  task automatic assert_divider();
    @(posedge clk_fast);
    #0.3;
    div_rst_n = 1'b0;
    phase_start = -1;
    divider_quiet_from = fast_edge + 4;
    // The counter runs on for 8 edges after the synchroniser output falls.
    divider_open_from = fast_edge + 12;
  endtask

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 2000);
    if (cycles >= 2000) fail($sformatf("APB access to 0x%03h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    apb_pwdata <= 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== error_expected) fail($sformatf("APB write 0x%03h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB read 0x%03h: pslverr %b", address, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data !== expected) fail($sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected));
  endtask

  // Header row 7 is written whole and read back through the staging register.
  logic [127:0] header_pattern = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  task automatic write_header_row();
    for (int i = 0; i < 4; i++) begin
      apb_write(12'h000 + 12'(4 * i), header_pattern[32*i +: 32], 1'b0);
    end
    apb_write(12'h010, 32'h0001_1007, 1'b0);
    for (int i = 0; i < 4; i++) begin
      apb_write(12'h000 + 12'(4 * i), 32'h0, 1'b0);
    end
  endtask

  task automatic check_header_row();
    apb_write(12'h010, 32'h0000_1007, 1'b0);
    for (int i = 0; i < 4; i++) begin
      expect_read(12'h000 + 12'(4 * i), header_pattern[32*i +: 32]);
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int tries = 0;
    do begin
      apb_read(12'h014, status);
      tries++;
    end while (status !== 32'h1 && tries < 50);
    if (status !== 32'h1) fail("STATUS never showed the core out of reset");
  endtask

  // STIMULUS
  real release_offset_ns [3] = '{0.05, 0.45, 0.75};
  int expected_release [3];
  int second_release = -1;

  initial begin
    if ($test$plusargs("skip_divider_reset")) begin
      div_rst_n = 1'b1;
      $display("FOURSTATE div_rst_n never asserted (+skip_divider_reset)");
    end else begin
      div_rst_n = 1'b0;
      divider_quiet_from = 32;
      divider_open_from = 32;
    end
    rst_n = 1'b0;
    presetn = 1'b0;

    // power-up release
    #100.0;
    presetn = 1'b1;
    #10.0;
    rst_n = 1'b1;
    #10.0;
    if (div_rst_n === 1'b0) begin
      release_divider(0.3);
    end

    // first release of the core
    repeat (12) @(posedge clk_fast);
    if (release_edge.size() != 1 || release_edge[0] != phase_start) begin
      fail($sformatf("core reset not released at the first phase-0 edge %0d", phase_start));
    end

    // registers and a table row
    wait_core_ready();
    apb_write(12'h100, 32'h1, 1'b0);
    apb_write(12'h140, 32'h1, 1'b0);
    apb_write(12'h018, 32'h3, 1'b0);
    expect_read(12'h140, 32'h1);
    write_header_row();
    check_header_row();

    // idle read slots, then the row again
    #2000.0;
    check_header_row();

    // second div_rst_n pulse after the idle time
    // The row is written again afterwards, because nothing is stated for table rows across a
    // divider reset after power-up.
    if (div_rst_n === 1'b1 && phase_start >= 0) begin
      assert_divider();
      repeat (40) @(posedge clk_fast);
      release_divider(0.3);
      second_release = phase_start;
      repeat (TRACE_EDGES + 2) @(posedge clk_fast);
      if (trace_compared != 1) fail("release trace of the second div_rst_n pulse not compared");
      wait_core_ready();
      expect_read(12'h140, 32'h0);
      write_header_row();
      check_header_row();
    end

    // rst_n alone in mid-run
    // Asserted just after a phase-2 edge, so that the synchroniser output rises
    // at a host edge and the readies and quiet wait a whole host cycle, the
    // latest case.
    while (phase_req !== 1'b1) @(negedge clk_fast);
    repeat (2) @(posedge clk_fast);
    #0.1;
    rst_n = 1'b0;
    rst_n_fall_edge = fast_edge;
    quiet_edge = -1;
    #20.0;
    if (ready_fall_cycles < 0) fail("readies still high in rst_n");
    rst_n = 1'b1;
    repeat (40) @(posedge clk_fast);
    if (release_edge.size() != 3) fail("no core release after rst_n");
    wait_core_ready();
    expect_read(12'h140, 32'h0);
    expect_read(12'h018, 32'h0);
    check_header_row();

    // presetn alone
    apb_write(12'h004, 32'h5a5a_5a5a, 1'b0);
    @(posedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    expect_read(12'h004, 32'h0);
    check_header_row();

    // div_rst_n released at three offsets within a clk_fast cycle
    if (div_rst_n === 1'b1 && phase_start >= 0) begin
      for (int i = 0; i < 3; i++) begin
        assert_divider();
        repeat (40) @(posedge clk_fast);
        release_divider(release_offset_ns[i]);
        expected_release[i] = phase_start;
        repeat (40) @(posedge clk_fast);
      end
    end
    if (release_edge.size() != 6) begin
      fail($sformatf("%0d core releases seen, expected 6", release_edge.size()));
    end else begin
      if (release_edge[1] != second_release) fail($sformatf("core released at edge %0d after the second divider release, expected %0d", release_edge[1], second_release));
      for (int i = 0; i < 3; i++) begin
        if (release_edge[3 + i] != expected_release[i]) fail($sformatf("core released at edge %0d after divider release, expected %0d", release_edge[3 + i], expected_release[i]));
      end
    end
    if (trace_compared != 4) fail($sformatf("%0d release traces compared with the first, expected 4", trace_compared));
    wait_core_ready();

    #200.0;
    $display("FOURSTATE controls checked from %0.1f ns, %0d phase checks", CHECK_FROM_NS, phase_checks);
    $display("FOURSTATE readies low %0d clk_fast edges after rst_n fell", ready_fall_cycles);
    $display("FOURSTATE %0d later divider releases compared with the first release's trace of %0d edges", trace_compared, TRACE_EDGES);
    foreach (release_edge[i]) begin
      $display("FOURSTATE core reset released at edge %0d", release_edge[i]);
    end
    if (failures == 0 && phase_checks > 1000) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", failures);
    end
    $finish;
  end

  initial begin
    #50000.0;
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
