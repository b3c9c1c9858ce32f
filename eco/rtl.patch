diff --git a/rtl/otx.sv b/rtl/otx.sv
index 898aaaf..75572f7 100644
--- a/rtl/otx.sv
+++ b/rtl/otx.sv
@@ -81,6 +81,7 @@ module otx #(
   // APB BRIDGE AND PORT CONFIGURATION
   logic [1:0]   port_enable;
   logic [15:0]  token_tick;
+  logic         reduce_only;
   logic [47:0]  dst_mac [2];
   logic [47:0]  src_mac [2];
   logic [31:0]  src_ip [2];
@@ -110,6 +111,7 @@ module otx #(
     .reset_fast    (reset_fast),
     .port_enable   (port_enable),
     .token_tick    (token_tick),
+    .reduce_only   (reduce_only),
     .dst_mac_0     (dst_mac[0]),
     .src_mac_0     (src_mac[0]),
     .src_ip_0      (src_ip[0]),
@@ -166,6 +168,7 @@ module otx #(
     .fill_data         (fill_data),
     .port_enable       (port_enable),
     .token_tick        (token_tick),
+    .reduce_only       (reduce_only),
     .table_request     (table_request),
     .table_id          (table_id),
     .table_row         (table_row),
diff --git a/rtl/otx_apb.sv b/rtl/otx_apb.sv
index f2f7691..6a3cf61 100644
--- a/rtl/otx_apb.sv
+++ b/rtl/otx_apb.sv
@@ -18,6 +18,7 @@ module otx_apb (
 
   output logic [1:0]   port_enable,
   output logic [15:0]  token_tick,
+  output logic         reduce_only,
   output logic [47:0]  dst_mac_0,
   output logic [47:0]  src_mac_0,
   output logic [31:0]  src_ip_0,
@@ -94,6 +95,7 @@ module otx_apb (
   logic       command_hit;
   logic       status_hit;
   logic       tick_hit;
+  logic       checks_hit;
   logic       port_hit;
   logic       core_hit;
 
@@ -103,8 +105,9 @@ module otx_apb (
   assign command_hit = word == 10'h004;
   assign status_hit  = word == 10'h005;
   assign tick_hit    = word == 10'h006;
+  assign checks_hit  = word == 10'h00A;
   assign port_hit    = word[9:5] == 5'd2 && word[3:0] <= 4'd9;
-  assign core_hit    = tick_hit | port_hit;
+  assign core_hit    = tick_hit | checks_hit | port_hit;
 
   // Row beyond 255 exists only in the instrument table.
   logic command_valid;
@@ -378,12 +381,27 @@ module otx_apb (
     end
   end
 
+  // CHECKS REGISTER
+  // Its word falls in the port registers' unused decode (low bits 10), so it
+  // is kept apart from their write and read selects.
+  logic checks_access;
+
+  assign checks_access = copy_address == 7'h0A;
+
+  always_ff @(posedge clk_fast) begin
+    if (reset_fast) begin
+      reduce_only <= 1'b0;
+    end else if (register_access && copy_write && checks_access) begin
+      reduce_only <= copy_data[0];
+    end
+  end
+
   // READ DATA
   // Held from the acknowledge until the request falls, then taken into pclk
   // under the synchronised acknowledge.
   always_ff @(posedge clk_fast) begin
     if (register_access) begin
-      core_read_data <= {96'h0, register_value};
+      core_read_data <= {96'h0, register_value[31:1], register_value[0] | (checks_access & reduce_only)};
     end else if (table_request && table_done) begin
       core_read_data <= table_rdata;
     end
diff --git a/rtl/otx_checks.sv b/rtl/otx_checks.sv
index c4e6f65..e07147c 100644
--- a/rtl/otx_checks.sv
+++ b/rtl/otx_checks.sv
@@ -7,6 +7,7 @@ module otx_checks (
   input  logic [5:0]   instrument_high,  // stage 1, request bits 31:26
   input  logic [127:0] limits_row,       // stage 1
   input  logic [127:0] instrument_row,   // stage 1
+  input  logic         reduce_only,      // stage 2
   input  logic [63:0]  position,         // stage 3, forwarded
   output logic         pass
 );
@@ -109,13 +110,16 @@ module otx_checks (
 
   // Position bounds, 34-bit signed. A buy needs position + q in [-L, L], a
   // sell position - q. The lower bound is kept less one (-L - 1 + change), so
-  // that both tests at stage 3 are of the form position <= bound.
-  logic [1:0][33:0] bound_base;
-  logic [1:0][33:0] bound;
+  // that both tests at stage 3 are of the form position <= bound. The third
+  // bound is the change alone (-q or q), for the reduce-only test.
+  logic [2:0][33:0] bound_base;
+  logic [2:0][33:0] bound;
 
-  assign bound_base = {{2'b11, ~position_limit_2}, {2'b00, position_limit_2}};
+  assign bound_base[0] = {2'b00, position_limit_2};
+  assign bound_base[1] = {2'b11, ~position_limit_2};
+  assign bound_base[2] = 34'd0;
 
-  for (genvar index = 0; index < 2; index++) begin : g_bound
+  for (genvar index = 0; index < 3; index++) begin : g_bound
     logic [33:0] change;
     logic [33:0] generate_bits;
     logic [33:0] propagate_bits;
@@ -145,11 +149,17 @@ module otx_checks (
   logic        early_pass_3;
   logic [33:0] upper_3;
   logic [33:0] lower_3;
+  logic [33:0] reduce_3;
+  logic        reduce_only_3;
+  logic        buy_3;
 
   always_ff @(posedge clock) begin
-    early_pass_3 <= early_pass_2;
-    upper_3      <= {~bound[0][33], bound[0][32:0]};
-    lower_3      <= {~bound[1][33], bound[1][32:0]};
+    early_pass_3  <= early_pass_2;
+    upper_3       <= {~bound[0][33], bound[0][32:0]};
+    lower_3       <= {~bound[1][33], bound[1][32:0]};
+    reduce_3      <= {~bound[2][33], bound[2][32:0]};
+    reduce_only_3 <= reduce_only;
+    buy_3         <= round_2;
   end
 
   // STAGE 3
@@ -187,12 +197,38 @@ module otx_checks (
     assign at_most[index] = in_range ? carry_out : position[63];
   end
 
+  // Reduce-only bound, at the carry-in of a buy only: the sum then carries
+  // when position <= -q for a buy and position <= q - 1 for a sell.
+  logic [33:0] reduce_generate;
+  logic [33:0] reduce_propagate;
+  logic        reduce_carry;
+  logic        reduce_at_most;
+
+  assign reduce_generate  = {reduce_3[33:1] & position_inverse[33:1],
+                             (reduce_3[0] & position_inverse[0]) | ((reduce_3[0] | position_inverse[0]) & buy_3)};
+  assign reduce_propagate = reduce_3 | position_inverse;
+
+  otx_carry_tree #(
+    .WIDTH (34)
+  ) u_reduce_carry (
+    .generate_in     (reduce_generate),
+    .propagate_in    (reduce_propagate),
+    .group_generate  (reduce_carry),
+    .group_propagate (),
+    .prefix_generate ()
+  );
+
+  assign reduce_at_most = in_range ? reduce_carry : position[63];
+
+  // A reduce-only buy needs position <= -q, a sell position >= q.
   logic position_ok;
+  logic reduce_ok;
 
   assign position_ok = at_most[0] & ~at_most[1];
+  assign reduce_ok   = ~reduce_only_3 | (buy_3 ? reduce_at_most : ~reduce_at_most);
 
   always_ff @(posedge clock) begin
-    pass <= early_pass_3 & notional_ok & position_ok;
+    pass <= early_pass_3 & notional_ok & position_ok & reduce_ok;
   end
 
 endmodule
diff --git a/rtl/otx_lookup.sv b/rtl/otx_lookup.sv
index f677a7e..acc6fe3 100644
--- a/rtl/otx_lookup.sv
+++ b/rtl/otx_lookup.sv
@@ -25,6 +25,7 @@ module otx_lookup #(
 
   input  logic [1:0]   port_enable,
   input  logic [15:0]  token_tick,
+  input  logic         reduce_only,
 
   input  logic         table_request,
   input  logic [2:0]   table_id,
@@ -556,6 +557,7 @@ module otx_lookup #(
     .phase                   (phase),
     .scan_en                 (scan_en),
     .token_tick              (token_tick),
+    .reduce_only             (reduce_only),
     .stage1_request          (stage1_request),
     .stage1_backup           (stage1_backup),
     .stage1_apb_sequence     (stage1_apb_sequence),
diff --git a/rtl/otx_session.sv b/rtl/otx_session.sv
index bb888c3..7333316 100644
--- a/rtl/otx_session.sv
+++ b/rtl/otx_session.sv
@@ -5,6 +5,7 @@ module otx_session (
   input  logic [1:0]   phase,
   input  logic         scan_en,
   input  logic [15:0]  token_tick,
+  input  logic         reduce_only,             // CHECKS register
 
   input  logic         stage1_request,          // operation kinds, one-hot, for one cycle
   input  logic         stage1_backup,
@@ -169,6 +170,7 @@ module otx_session (
   logic        stage2_port;
   logic [7:0]  stage2_session;
   logic        stage2_enable;
+  logic        stage2_reduce_only;
   logic        stage2_format;
   logic        stage2_sequence_near;
   logic        stage2_sequence_middle;
@@ -215,6 +217,7 @@ module otx_session (
     stage2_session         <= stage1_session;
     stage2_enable          <= stage1_header_row[120];
     stage2_format          <= stage1_header_row[121];
+    stage2_reduce_only     <= stage1_header_row[122];
     stage2_sequence_near   <= stage3_writes_sequence & near_same_row;
     stage2_sequence_middle <= history0_sequence_valid & middle_same_row;
     stage2_sequence_far    <= history1_sequence_valid & far_same_row;
@@ -365,6 +368,7 @@ module otx_session (
     .instrument_high (stage1_instrument_high),
     .limits_row      (stage1_limits_row),
     .instrument_row  (stage1_instrument_row),
+    .reduce_only     (stage2_reduce_only & reduce_only),
     .position        (stage3_position),
     .pass            (checks_pass)
   );
