// Fill port and the position read-modify-write, APB position accesses included.
module otx_fill (
  input  logic         clk_fast,
  input  logic         clk_host,
  input  logic         reset_fast,
  input  logic         reset_host,
  input  logic         quiet,
  input  logic         closing,
  input  logic         fill_enable,
  input  logic [1:0]   phase,
  input  logic         scan_en,

  input  logic         valid,
  output logic         ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] data,               // bits 127:72 are reserved
  // verilator lint_on UNUSEDSIGNAL

  input  logic         table_position,     // position access waiting for a slot
  input  logic [7:0]   table_row,
  input  logic         table_write,
  input  logic [1:0]   table_mask,
  input  logic [63:0]  table_wdata,
  output logic         table_claim,
  output logic         table_done,
  output logic [63:0]  table_rdata,

  output logic         memory_enable,      // odd phases only
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [63:0]  memory_write_data,
  input  logic [63:0]  memory_read_data,

  output logic         latest_valid,       // written at the next phase-0 edge
  output logic [7:0]   latest_row,
  output logic [63:0]  latest_value,
  output logic         previous_valid,     // written at the last phase-0 edge
  output logic [7:0]   previous_row,
  output logic [63:0]  previous_value
);

  // SLOT CLAIM
  // An APB access claims the fill slot of the next host cycle by holding
  // fill_ready low for this one.
  logic claim_next;
  logic slot;

  assign claim_next = table_position & ~table_claim & ~slot & ~closing;

  always_ff @(posedge clk_host) begin
    if (reset_host) begin
      ready       <= 1'b0;
      table_claim <= 1'b0;
      slot        <= 1'b0;
    end else begin
      ready       <= fill_enable & ~closing & ~claim_next;
      table_claim <= claim_next;
      slot        <= table_claim;
    end
  end

  // FILL REGISTER
  logic       transfer;
  logic       fill_valid;
  logic [7:0] fill_row;
  logic [63:0] fill_delta;
  logic       fill_clock;

  assign transfer = valid & ready;

  always_ff @(posedge clk_host) begin
    if (reset_host) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= transfer;
    end
  end

  otx_clock_gate u_fill_gate (
    .clock       (clk_host),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_delta <= data[63:0];
    fill_row   <= data[71:64];
  end

  // OPERATION OF THIS HOST CYCLE
  logic       operation_valid;
  logic [7:0] operation_row;

  assign operation_valid = fill_valid | slot;
  assign operation_row   = slot ? table_row : fill_row;

  // READ AT PHASE 2, REGISTER AT PHASE 3
  // The previous operation writes only at the next phase-0 edge, after this
  // read, so a chain to it is decided in phase 1 and its sum replaces the read
  // data in the read register, which keeps the select out of the add cycle.
  logic        chained;
  logic [63:0] read_data;
  logic        read_clock;

  always_ff @(posedge clk_fast) begin
    if (phase == 2'd1) begin
      chained <= latest_valid & (latest_row == operation_row);
    end
  end

  otx_clock_gate u_read_gate (
    .clock       (clk_fast),
    .enable      ((phase == 2'd2) & operation_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= chained ? latest_value : memory_read_data;
  end

  // ADD OR MERGE IN PHASE 3
  logic [63:0] base;
  logic [63:0] sum;
  logic [63:0] merged;
  logic [63:0] result;

  assign base = read_data;

  otx_adder #(
    .WIDTH (64)
  ) u_adder (
    .a        (base),
    .b        (fill_delta),
    .carry_in (1'b0),
    .sum      (sum)
  );

  assign merged[31:0]  = (table_write & table_mask[0]) ? table_wdata[31:0] : base[31:0];
  assign merged[63:32] = (table_write & table_mask[1]) ? table_wdata[63:32] : base[63:32];
  assign result        = slot ? merged : sum;

  // HISTORY
  // The latest result is written at the phase-0 edge a host cycle after it is
  // registered, and stays one more host cycle as the previous one, because a
  // lookup of port 1 read before that write.
  logic latest_clock;
  logic previous_clock;
  logic latest_slot;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      latest_valid   <= 1'b0;
      latest_slot    <= 1'b0;
      previous_valid <= 1'b0;
      table_done     <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        latest_valid   <= operation_valid;
        latest_slot    <= slot;
        previous_valid <= latest_valid;
      end
      table_done <= (phase == 2'd3) & latest_slot & ~quiet;
    end
  end

  otx_clock_gate u_latest_gate (
    .clock       (clk_fast),
    .enable      ((phase == 2'd3) & operation_valid),
    .test_enable (scan_en),
    .gated_clock (latest_clock)
  );

  always_ff @(posedge latest_clock) begin
    latest_row   <= operation_row;
    latest_value <= result;
  end

  // An APB access answers with the write a host cycle later, when the next
  // fill may already have replaced the latest result.
  logic rdata_clock;

  otx_clock_gate u_rdata_gate (
    .clock       (clk_fast),
    .enable      ((phase == 2'd3) & slot),
    .test_enable (scan_en),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    table_rdata <= base;
  end

  otx_clock_gate u_previous_gate (
    .clock       (clk_fast),
    .enable      ((phase == 2'd3) & latest_valid),
    .test_enable (scan_en),
    .gated_clock (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_row   <= latest_row;
    previous_value <= latest_value;
  end

  // MEMORY PORT
  // Phase 1 presents the read taken at the phase-2 edge, phase 3 the write
  // taken at the phase-0 edge.
  assign memory_enable     = phase[0] & (phase[1] ? latest_valid : operation_valid);
  assign memory_write      = phase[1];
  assign memory_address    = phase[1] ? latest_row : operation_row;
  assign memory_write_data = latest_value;

endmodule
