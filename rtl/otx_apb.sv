// APB3 register slave with a four-phase crossing to the clk_fast core registers and tables.
module otx_apb (
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,       // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk_fast,
  input  logic         reset_fast,

  output logic [1:0]   port_enable,
  output logic [15:0]  token_tick,
  output logic [47:0]  dst_mac_0,
  output logic [47:0]  src_mac_0,
  output logic [31:0]  src_ip_0,
  output logic [63:0]  sender_id_0,
  output logic [63:0]  target_id_0,
  output logic [47:0]  dst_mac_1,
  output logic [47:0]  src_mac_1,
  output logic [31:0]  src_ip_1,
  output logic [63:0]  sender_id_1,
  output logic [63:0]  target_id_1,

  output logic         table_request,
  output logic [2:0]   table_id,
  output logic [9:0]   table_row,
  output logic         table_write,
  output logic [3:0]   table_mask,
  output logic [127:0] table_wdata,
  input  logic         table_done,
  input  logic [127:0] table_rdata
);

  localparam logic [2:0] TABLE_INSTRUMENT = 3'd5;

  // SYNCHRONISERS
  logic preset_released;
  logic request;            // pclk
  logic request_seen;       // clk_fast
  logic acknowledge;        // clk_fast
  logic acknowledge_seen;   // pclk
  logic core_ready;         // clk_fast
  logic core_ready_seen;    // pclk

  otx_sync #(.STAGES(2)) u_preset_sync (
    .clock (pclk),
    .d     (presetn),
    .q     (preset_released)
  );

  otx_sync #(.STAGES(2)) u_request_sync (
    .clock (clk_fast),
    .d     (request),
    .q     (request_seen)
  );

  otx_sync #(.STAGES(2)) u_acknowledge_sync (
    .clock (pclk),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  otx_sync #(.STAGES(2)) u_ready_sync (
    .clock (pclk),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // SLAVE RESET
  // The slave stays in reset until the crossing is idle. A request that presetn
  // catches in flight therefore completes in the core with its command and
  // staging data unchanged, and its answer is dropped.
  logic pending;
  logic slave_reset;

  assign pending = request | acknowledge_seen;

  always_ff @(posedge pclk) begin
    slave_reset <= ~preset_released | (slave_reset & pending);
  end

  // ADDRESS DECODE
  logic [9:0] word;
  logic       access;
  logic       stage_hit;
  logic       command_hit;
  logic       status_hit;
  logic       tick_hit;
  logic       port_hit;
  logic       core_hit;

  assign word        = apb_paddr[11:2];
  assign access      = apb_psel & apb_penable & ~apb_pready;
  assign stage_hit   = word[9:2] == 8'h00;
  assign command_hit = word == 10'h004;
  assign status_hit  = word == 10'h005;
  assign tick_hit    = word == 10'h006;
  assign port_hit    = word[9:5] == 5'd2 && word[3:0] <= 4'd9;
  assign core_hit    = tick_hit | port_hit;

  // Row beyond 255 exists only in the instrument table.
  logic command_valid;

  assign command_valid = apb_pwdata[14:12] <= TABLE_INSTRUMENT &&
                         (apb_pwdata[14:12] == TABLE_INSTRUMENT || apb_pwdata[9:8] == 2'b00);

  // APB STATE
  logic         waiting;
  logic         launch;
  logic [127:0] stage;
  logic [9:0]   command_row;
  logic [2:0]   command_table;
  logic         command_write;
  logic [3:0]   command_mask;
  logic         operation_table;     // held with the request
  logic         operation_write;
  logic [6:0]   operation_address;
  logic [31:0]  operation_data;
  logic         busy;                // clk_fast from here
  logic         take;
  logic         copy_table;
  logic         copy_write;
  logic [6:0]   copy_address;
  logic [127:0] copy_data;
  logic [127:0] core_read_data;

  assign launch = ~slave_reset & ~waiting & access & ~pending & core_ready_seen &
                  (core_hit | (command_hit & apb_pwrite & command_valid));

  always_ff @(posedge pclk) begin
    if (slave_reset) begin
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;

      if (waiting) begin
        if (acknowledge_seen) begin
          waiting    <= 1'b0;
          apb_pready <= 1'b1;
          if (!operation_table && !operation_write) begin
            apb_prdata <= core_read_data[31:0];
          end
        end else if (!core_ready_seen) begin
          waiting     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (access && !pending) begin
        if (launch) begin
          waiting <= 1'b1;
        end else if (stage_hit) begin
          apb_pready <= 1'b1;
          if (!apb_pwrite) begin
            case (word[1:0])
              2'd0: apb_prdata <= stage[31:0];
              2'd1: apb_prdata <= stage[63:32];
              2'd2: apb_prdata <= stage[95:64];
              default: apb_prdata <= stage[127:96];
            endcase
          end
        end else if (command_hit && !apb_pwrite) begin
          apb_pready <= 1'b1;
          apb_prdata <= {8'h0, command_mask, 3'b0, command_write, 1'b0, command_table, 2'b0, command_row};
        end else if (status_hit) begin
          apb_pready <= 1'b1;
          apb_prdata <= {31'h0, core_ready_seen};
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end
    end
  end

  // STAGING REGISTER AND COMMAND
  // Both feed the core while a request is pending, so their reset waits for the
  // crossing to go idle.
  always_ff @(posedge pclk) begin
    if (slave_reset) begin
      if (!pending) begin
        stage         <= 128'h0;
        command_row   <= 10'h0;
        command_table <= 3'h0;
        command_write <= 1'b0;
        command_mask  <= 4'h0;
      end
    end else if (waiting) begin
      if (acknowledge_seen && operation_table && !command_write) begin
        stage <= core_read_data;
      end
    end else if (access && !pending) begin
      // Word writes are spelled out, because Yosys lost the upper words of a
      // variable part-select here.
      if (stage_hit && apb_pwrite) begin
        case (word[1:0])
          2'd0: stage[31:0] <= apb_pwdata;
          2'd1: stage[63:32] <= apb_pwdata;
          2'd2: stage[95:64] <= apb_pwdata;
          default: stage[127:96] <= apb_pwdata;
        endcase
      end
      if (launch && command_hit) begin
        command_row   <= apb_pwdata[9:0];
        command_table <= apb_pwdata[14:12];
        command_write <= apb_pwdata[16];
        command_mask  <= apb_pwdata[23:20];
      end
    end
  end

  // REQUEST
  // Cleared by the acknowledge or by the core leaving ready, never by presetn.
  always_ff @(posedge pclk) begin
    if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !core_ready_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      operation_table   <= command_hit;
      operation_write   <= apb_pwrite;
      operation_address <= word[6:0];
      operation_data    <= apb_pwdata;
    end
  end

  // CORE HANDSHAKE
  // After its reset the core takes no request until it has seen the request line
  // low, so a request left over from before the reset is never run. core_ready
  // then stays low for 32 more cycles, longer than two pclk periods and the
  // request synchroniser. Until then the slave can still launch on its old high
  // sample of core_ready and fail that access on the low sample that follows, so
  // the core must not take it.
  logic [4:0] ready_delay;

  assign take = core_ready & request_seen & ~busy & ~acknowledge;

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      core_ready    <= 1'b0;
      ready_delay   <= 5'd0;
      busy          <= 1'b0;
      table_request <= 1'b0;
    end else begin
      if (!core_ready) begin
        if (request_seen) begin
          ready_delay <= 5'd0;
        end else if (&ready_delay) begin
          core_ready <= 1'b1;
        end else begin
          ready_delay <= ready_delay + 5'd1;
        end
      end

      if (take) begin
        busy          <= 1'b1;
        table_request <= operation_table;
      end else if (busy && !copy_table) begin
        busy <= 1'b0;
      end else if (table_request && table_done) begin
        busy          <= 1'b0;
        table_request <= 1'b0;
      end
    end
  end

  // The acknowledge stays high through a core reset until the request falls,
  // because a reset that cut it short could let pclk miss an access that was
  // done, or catch a pulse too short to cross.
  logic acknowledge_set;

  assign acknowledge_set = ~reset_fast & busy & (~copy_table | (table_request & table_done));

  always_ff @(posedge clk_fast) begin
    if (acknowledge_set) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Operation copied at the take, so the core never depends on pclk registers
  // after that edge.
  always_ff @(posedge clk_fast) begin
    if (take) begin
      copy_table   <= operation_table;
      copy_write   <= operation_table ? command_write : operation_write;
      copy_address <= operation_address;
      copy_data    <= operation_table ? stage : {96'h0, operation_data};
      table_id     <= command_table;
      table_row    <= command_row;
      table_mask   <= command_mask;
    end
  end

  assign table_write = copy_write;
  assign table_wdata = copy_data;

  // CORE REGISTERS
  logic [47:0] dst_mac [2];
  logic [47:0] src_mac [2];
  logic [31:0] src_ip [2];
  logic [63:0] sender_id [2];
  logic [63:0] target_id [2];
  logic        register_access;
  logic        register_port;
  logic [31:0] register_value;

  assign register_access = busy & ~copy_table;
  assign register_port   = copy_address[4];

  always_comb begin
    register_value = 32'h0;
    if (copy_address == 7'h06) begin
      register_value = {16'h0, token_tick};
    end else begin
      case (copy_address[3:0])
        4'd0: register_value = {31'h0, port_enable[register_port]};
        4'd1: register_value = {16'h0, dst_mac[register_port][47:32]};
        4'd2: register_value = dst_mac[register_port][31:0];
        4'd3: register_value = {16'h0, src_mac[register_port][47:32]};
        4'd4: register_value = src_mac[register_port][31:0];
        4'd5: register_value = src_ip[register_port];
        4'd6: register_value = sender_id[register_port][63:32];
        4'd7: register_value = sender_id[register_port][31:0];
        4'd8: register_value = target_id[register_port][63:32];
        4'd9: register_value = target_id[register_port][31:0];
        default: register_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk_fast) begin
    if (reset_fast) begin
      port_enable <= 2'b00;
      token_tick  <= 16'h0;
      for (int p = 0; p < 2; p++) begin
        dst_mac[p]   <= 48'h0;
        src_mac[p]   <= 48'h0;
        src_ip[p]    <= 32'h0;
        sender_id[p] <= 64'h0;
        target_id[p] <= 64'h0;
      end
    end else if (register_access && copy_write) begin
      if (copy_address == 7'h06) begin
        token_tick <= copy_data[15:0];
      end else begin
        case (copy_address[3:0])
          4'd0: port_enable[register_port] <= copy_data[0];
          4'd1: dst_mac[register_port][47:32] <= copy_data[15:0];
          4'd2: dst_mac[register_port][31:0] <= copy_data[31:0];
          4'd3: src_mac[register_port][47:32] <= copy_data[15:0];
          4'd4: src_mac[register_port][31:0] <= copy_data[31:0];
          4'd5: src_ip[register_port] <= copy_data[31:0];
          4'd6: sender_id[register_port][63:32] <= copy_data[31:0];
          4'd7: sender_id[register_port][31:0] <= copy_data[31:0];
          4'd8: target_id[register_port][63:32] <= copy_data[31:0];
          4'd9: target_id[register_port][31:0] <= copy_data[31:0];
          default: ;
        endcase
      end
    end
  end

  // READ DATA
  // Held from the acknowledge until the request falls, then taken into pclk
  // under the synchronised acknowledge.
  always_ff @(posedge clk_fast) begin
    if (register_access) begin
      core_read_data <= {96'h0, register_value};
    end else if (table_request && table_done) begin
      core_read_data <= table_rdata;
    end
  end

  assign dst_mac_0   = dst_mac[0];
  assign src_mac_0   = src_mac[0];
  assign src_ip_0    = src_ip[0];
  assign sender_id_0 = sender_id[0];
  assign target_id_0 = target_id[0];
  assign dst_mac_1   = dst_mac[1];
  assign src_mac_1   = src_mac[1];
  assign src_ip_1    = src_ip[1];
  assign sender_id_1 = sender_id[1];
  assign target_id_1 = target_id[1];

endmodule
