diff --git a/design.json b/design.json
index e2ea8c9..bddfd3a 100644
--- a/design.json
+++ b/design.json
@@ -70,14 +70,14 @@
       "+test=workload",
       "+test=copies",
       "+test=forwarding",
-      "+test=fix",
       "+test=checks",
       "+test=fills",
       "+test=apb",
       "+test=core_reset",
       "+test=apb_reset",
       "+test=idle_reset",
-      "+test=tokens", "+test=slot_steal"
+      "+test=tokens", "+test=slot_steal",
+      "+test=reduce_only"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/generate_cases.py b/model/generate_cases.py
index d020c42..0636329 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -5,8 +5,8 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from otx_model import (HEADER, INSTRUMENT, LIMITS, POSITION, SEQUENCE, TOKEN, Engine, PortConfig, Request,
-                       bits, checksum, fix_payload, frame, header_row, instrument_row, limits_row, ones_sum,
+from otx_model import (CHECKS_ADDRESS, HEADER, INSTRUMENT, LIMITS, POSITION, SEQUENCE, TOKEN, Engine, PortConfig,
+                       Request, bits, checksum, fix_payload, frame, header_row, instrument_row, limits_row, ones_sum,
                        sequence_row, token_row)
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -40,6 +40,7 @@ class Script:
         self.emit(TABLE_WRITE << 24 | mask << 20 | table << 16 | row, value)
 
     def register(self, address, value):
+        self.engine.register(address, value)
         self.emit(REGISTER_WRITE << 24 | address, value)
 
     def configure(self, configs, token_tick=99):
@@ -90,10 +91,10 @@ class Script:
 
 
 def session(script, number, fix=0, backup=None, enable=1, limits=None, tokens=0xFFFF, position=0,
-            sequence=None, dst_ip=None, ack=None, window=0x2000):
+            sequence=None, dst_ip=None, ack=None, window=0x2000, reduce_only=0):
     header = header_row(dst_ip if dst_ip is not None else 0xAC100000 | number, 40000 + number, 9000 + number,
                         ack if ack is not None else 0x50000000 + number * 977, window,
-                        backup if backup is not None else number, enable, fix)
+                        backup if backup is not None else number, enable, fix, reduce_only)
     script.write(HEADER, number, header)
     script.write(LIMITS, number, limits if limits is not None else
                  limits_row(5000, 0x0FFFFFFFFF, 0x40000000, 0, 0xFFFF))
@@ -297,10 +298,110 @@ def fix_cases():
     return script
 
 
+# REDUCE ONLY
+WIDE_LIMITS = limits_row(0xFFFFFFFF, (1 << 40) - 1, 0xFFFFFFFF, 0, 0xFFFF)
+
+
+def reduces(position, side, quantity, reduce_only=True, limit=0xFFFFFFFF):
+    """Verdict from checks 3, 6 and 8 alone, worked out apart from the model."""
+    after = position - quantity if side else position + quantity
+    towards_zero = after >= 0 if side else after <= 0
+    return quantity >= 1 and -limit <= after <= limit and (towards_zero or not reduce_only)
+
+
+def set_position(script, row, position, by_fill):
+    if by_fill:
+        current = bits(script.engine.read(POSITION, row), 63, 0)
+        script.fill(row, (position - current) & ((1 << 64) - 1))
+    else:
+        script.write(POSITION, row, position & ((1 << 64) - 1))
+
+
+def reduce_only_cases():
+    script = Script("reduce_only")
+    configs = port_configs()
+    script.configure(configs)
+    script.write(INSTRUMENT, 0x0B3, instrument_row(100, 100, 0xFFFFFFFF, 1))
+    session(script, 30, fix=0, backup=33, limits=WIDE_LIMITS, reduce_only=1)
+    session(script, 31, fix=1, backup=32, limits=WIDE_LIMITS, reduce_only=1)
+    session(script, 32, fix=0, backup=31, limits=WIDE_LIMITS)
+    session(script, 33, fix=1, backup=30, limits=WIDE_LIMITS)
+    port = 0
+
+    # bit 122 set with CHECKS.reduce_only at its reset value 0
+    for row, position in ((30, 1000), (31, -1000)):
+        set_position(script, row, position, row == 30)
+        for side, quantity in ((0, 5), (1, 5), (0, 1001), (1, 1001)):
+            script.order(port, order(row, 0x0B3, 100, quantity, side), reduces(position, side, quantity, False))
+            port ^= 1
+
+    # both sides at negative, zero and positive positions, q at the position's size and one above
+    script.register(CHECKS_ADDRESS, 1)
+    for row in (30, 31, 32, 33):
+        for position in (-1000, -1, 0, 1, 1000):
+            set_position(script, row, position, position % 2 == 0)
+            size = abs(position)
+            for side in (0, 1):
+                for quantity in sorted({1, size, size + 1}):
+                    script.order(port, order(row, 0x0B3, 99 + quantity % 3, quantity, side),
+                                 reduces(position, side, quantity, row in (30, 31)))
+                    port ^= 1
+    script.order(0, order(30, 0x0B3, 100, 0, 0), False)
+
+    # a copy carries its own session's verdict to the backup frame, whatever the backup's bit 122
+    for row in (30, 31, 32, 33):
+        set_position(script, row, 50 if row in (30, 31) else -50, row % 2 == 0)
+    for row in (30, 31, 32, 33):
+        position = 50 if row in (30, 31) else -50
+        for side, quantity in ((0, 1), (1, 50), (1, 51), (0, 50), (0, 51)):
+            script.order(port, order(row, 0x0B3, 100, quantity, side, copy=1),
+                         reduces(position, side, quantity, row in (30, 31)))
+            port ^= 1
+    for row in (30, 31, 32, 33):
+        script.expect_row(SEQUENCE, row)
+
+    # Positions past 2^32 and 2^33. The position limit has 32 bits, so from |position| = 2^33 - 1 up
+    # check 6 fails whatever check 8 says.
+    wide = ((1 << 32) + 3, 1, 5), ((1 << 32) + 3, 1, 0xFFFFFFFF), ((1 << 33) - 2, 1, 0xFFFFFFFF),
+    wide += ((1 << 32) - 10, 0, 5), ((1 << 32) - 10, 1, (1 << 32) - 10), ((1 << 32) - 10, 1, (1 << 32) - 9),
+    wide += ((1 << 33) - 2, 1, 0xFFFFFFFE), ((1 << 33) + 5, 1, 0xFFFFFFFF), ((1 << 33) + 5, 0, 1),
+    wide += ((1 << 63) - 1, 1, 0xFFFFFFFF), ((1 << 63) - 1, 0, 1)
+    for row in (30, 31):
+        for position, side, quantity in wide:
+            for sign in (1, -1):
+                set_position(script, row, sign * position, quantity % 2 == 1)
+                turned = side if sign > 0 else 1 - side
+                script.order(port, order(row, 0x0B3, 100, quantity, turned), reduces(sign * position, turned, quantity))
+                port ^= 1
+    set_position(script, 30, -(1 << 63), False)
+    script.order(0, order(30, 0x0B3, 100, 1, 0), False)
+    script.order(1, order(30, 0x0B3, 100, 0xFFFFFFFF, 1), False)
+
+    # a failed check 8 takes no token
+    session(script, 34, backup=34, limits=limits_row(0xFFFFFFFF, (1 << 40) - 1, 0xFFFFFFFF, 0, 10), tokens=1,
+            position=20, reduce_only=1)
+    script.order(0, order(34, 0x0B3, 100, 1, 0), False)
+    script.order(1, order(34, 0x0B3, 100, 1, 0), False)
+    script.order(0, order(34, 0x0B3, 100, 20, 1), True)
+    script.order(1, order(34, 0x0B3, 100, 1, 1), False)
+    script.expect_row(SEQUENCE, 34)
+
+    # back to the release behaviour
+    script.register(CHECKS_ADDRESS, 0)
+    for row, position in ((30, 7), (31, -7)):
+        set_position(script, row, position, row == 31)
+        for side, quantity in ((0, 1), (1, 1), (0, 8), (1, 8)):
+            script.order(port, order(row, 0x0B3, 100, quantity, side), reduces(position, side, quantity, False))
+            port ^= 1
+    for row in (30, 31, 32, 33):
+        script.expect_row(SEQUENCE, row)
+    return script
+
+
 def main():
     random.seed(20260101)
     os.makedirs(CASES, exist_ok=True)
-    for build in (checks_cases, fix_cases):
+    for build in (checks_cases, fix_cases, reduce_only_cases):
         script = build()
         print(f"{os.path.relpath(script.write_file())}: {script.frames} frames")
 
diff --git a/model/otx_model.py b/model/otx_model.py
index 6e216fd..c6a16a2 100644
--- a/model/otx_model.py
+++ b/model/otx_model.py
@@ -101,9 +101,10 @@ class Request:
                    bits(word, 95, 64), bits(word, 159, 96), bits(word, 255, 160))
 
 
-def header_row(dst_ip=0, src_port=0, dst_port=0, ack=0, window=0, backup=0, enable=1, fix=0, reserved=0):
+def header_row(dst_ip=0, src_port=0, dst_port=0, ack=0, window=0, backup=0, enable=1, fix=0, reduce_only=0,
+               reserved=0):
     return (dst_ip | src_port << 32 | dst_port << 48 | ack << 64 | window << 96 | backup << 112
-            | enable << 120 | fix << 121 | reserved << 122)
+            | enable << 120 | fix << 121 | reduce_only << 122 | reserved << 123)
 
 
 def limits_row(max_quantity=0, max_notional=0, position_limit=0, rate=0, burst=0):
@@ -146,8 +147,12 @@ class PortConfig:
         ]
 
 
+# CORE REGISTERS
+CHECKS_ADDRESS = 0x028
+
+
 # CHECKS
-def check(request, header, limits, instrument, position, tokens):
+def check(request, header, limits, instrument, position, tokens, reduce_only=0):
     """Verdict of an order; returns (passed, list of failed check numbers)."""
     failed = []
     q = request.quantity
@@ -170,6 +175,8 @@ def check(request, header, limits, instrument, position, tokens):
         failed.append(6)
     if tokens < 1:
         failed.append(7)
+    if reduce_only and bits(header, 122, 122) and (after < 0 if request.side else after > 0):
+        failed.append(8)
     return not failed, failed
 
 
@@ -275,8 +282,13 @@ class Engine:
         self.tables = {table: [0] * rows for table, rows in TABLE_ROWS.items()}
         self.config = [PortConfig(), PortConfig()]
         self.tick = 0
+        self.checks = 0
         self.frames = [[], []]
 
+    def register(self, address, value):
+        if address == CHECKS_ADDRESS:
+            self.checks = value & 1
+
     def write(self, table, row, value, mask=0xF):
         if table in MASKED_TABLES:
             old = self.tables[table][row]
@@ -308,7 +320,7 @@ class Engine:
         if refill_tokens:
             token = refill(token, limits, self.tick)
         passed, failed = check(request, header, limits, instrument,
-                               self.tables[POSITION][session], bits(token, 15, 0))
+                               self.tables[POSITION][session], bits(token, 15, 0), self.checks)
         data = frame(self.config[port], header, self.tables[SEQUENCE][session], request, session, passed)
         self.frames[port].append(SentFrame(port, session, session, passed, data, failed))
         if passed:
@@ -373,6 +385,19 @@ def self_test():
     assert check(Request(quantity=50, price=16), header_row(enable=1), limits, instrument, 0, 1)[1] == [5]
     assert check(Request(quantity=50, price=5), header_row(enable=1), limits, instrument, 0, 1) == (True, [])
     assert check(Request(quantity=51, price=5, side=1), header_row(enable=1), limits, instrument, 0, 1)[1] == [6]
+    # reduce only: towards 0 without crossing it, and only while CHECKS.reduce_only is 1
+    reducing = header_row(enable=1, reduce_only=1)
+    wide = limits_row(0xFFFFFFFF, (1 << 40) - 1, 0xFFFFFFFF, 0, 10)
+    assert check(Request(quantity=7, price=5), reducing, wide, instrument, -7, 1, 1) == (True, [])
+    assert check(Request(quantity=8, price=5), reducing, wide, instrument, -7, 1, 1)[1] == [8]
+    assert check(Request(quantity=7, price=5, side=1), reducing, wide, instrument, 7, 1, 1) == (True, [])
+    assert check(Request(quantity=1, price=5, side=1), reducing, wide, instrument, 0, 1, 1)[1] == [8]
+    assert check(Request(quantity=1, price=5), reducing, wide, instrument, 0, 1, 1)[1] == [8]
+    assert check(Request(quantity=1, price=5), reducing, wide, instrument, 0, 1, 0) == (True, [])
+    assert check(Request(quantity=1, price=5), header_row(enable=1), wide, instrument, 0, 1, 1) == (True, [])
+    assert check(Request(quantity=5, price=5, side=1), reducing, wide, instrument, (1 << 32) + 3, 1, 1) == (True, [])
+    assert check(Request(quantity=5, price=5), reducing, wide, instrument, -(1 << 32) - 3 & (1 << 64) - 1, 1, 1) == (True, [])
+    assert check(Request(quantity=1, price=5, side=1), reducing, wide, instrument, 1 << 63, 1, 1)[1] == [6, 8]
     assert refill(token_row(0, 0xFFFF), limits_row(rate=255, burst=0xFFFF), 0x7FFF) == token_row(0xFFFF, 0x7FFF)
     # whole ticks only, so a row taken every tick gains what one late refill gives
     slow = limits_row(rate=1, burst=100)
diff --git a/tb/otx_tb.sv b/tb/otx_tb.sv
index 0bd9f20..bd311c0 100644
--- a/tb/otx_tb.sv
+++ b/tb/otx_tb.sv
@@ -109,6 +109,7 @@ module otx_tb;
   int           accepted [2];
   int           fills_accepted;
   int           fill_edge;               // host edge of the last fill taken
+  longint       fill_fast_edge;
 
   // APB position operation waiting for its fill slot
   bit           position_pending;
@@ -629,6 +630,7 @@ module otx_tb;
     // fill slot, between the two request slots
     if (fill_transfer) begin
       fill_edge = host_edges;
+      fill_fast_edge = fast_edge;
       model.fill(fill_data);
       void'(fill_queue.pop_front());
       fills_accepted++;
@@ -842,7 +844,7 @@ module otx_tb;
     difference = -2;
     closest = null;
     matched_passed = frame.passed;
-    for (int verdict = 0; verdict < ((frame.verdict_free && frame.passed) ? 2 : 1); verdict++) begin
+    for (int verdict = 0; verdict < (((frame.verdict_free || frame.verdict_open) && frame.passed) ? 2 : 1); verdict++) begin
       for (int alternative = 0; alternative < frame.count; alternative++) begin
         for (int configuration = 0; configuration < monitor_configs[port]; configuration++) begin
           candidate = new();
@@ -888,6 +890,13 @@ module otx_tb;
     end
     release_race(frame, matched);
     checked_frames++;
+    if (frame.tracked) begin
+      frame.seen = 1;
+      frame.seen_passed = matched != 0 ? matched_passed : frame.passed;
+      frame.seen_sequence = {received[port].data[38], received[port].data[39], received[port].data[40],
+                             received[port].data[41]};
+    end
+    if (frame.verdict_open) model.open_resolve(frame, matched != 0 ? matched_passed : frame.open_new_passed);
     if (frame.verdict_free && matched != 0) begin
       model.settle_verdict(frame, matched_passed);
       verdict_seen.push_back(matched_passed);
@@ -1507,6 +1516,7 @@ module otx_tb;
   task automatic core_reset_release();
     rst_n = 1;
     reset_rise_time = $realtime;
+    model.checks_reduce_only = 0;
     for (int port = 0; port < 2; port++) begin
       for (int index = 0; index < PORT_REGISTERS; index++) model.port_registers[port][index] = 0;
     end
@@ -1563,6 +1573,8 @@ module otx_tb;
           drain();
           if (command[11:0] >= 12'h100) begin
             config_write(int'(command[6]), int'(command[5:2]), data[31:0]);
+          end else if (command[11:0] == CHECKS_ADDRESS) begin
+            checks_write(data[31:0]);
           end else begin
             apb_write(command[11:0], data[31:0]);
           end
@@ -1643,6 +1655,11 @@ module otx_tb;
     configure_port(1, 0);
   endtask
 
+  task automatic checks_write(logic [31:0] value);
+    apb_write(CHECKS_ADDRESS, value);
+    model.checks_reduce_only = value[0];
+  endtask
+
   task automatic enable_ports();
     config_write(0, 0, 1);
     config_write(1, 0, 1);
@@ -3069,6 +3086,7 @@ module otx_tb;
     end
     sweep_reset();
     flush_after_reset();
+    model.checks_reduce_only = 0;
   endfunction
 
   task automatic divider_release();
@@ -3728,6 +3746,186 @@ module otx_tb;
     if (worst > SLOT_WAIT_BOUND) fail($sformatf("token read waited %0d host cycles for a read slot, bound %0d", worst, SLOT_WAIT_BOUND));
   endtask
 
+  // REDUCE ONLY
+  // The scripted cases come first, then what a script cannot time: fills at the order's edge, and APB
+  // writes of a header row or of CHECKS with orders of the session in flight.
+  function automatic logic [127:0] reducing_header(int session, bit fix, int backup, bit reduce_only);
+    logic [127:0] header;
+    header = session_header(session, fix, backup);
+    header[122] = reduce_only;
+    return header;
+  endfunction
+
+  function automatic logic [255:0] sized_order(int session, bit side, int quantity);
+    logic [255:0] order;
+    order = make_request(session, 'h0B5, 0, 0);
+    order[9] = side;
+    order[95:64] = 32'(quantity);
+    return order;
+  endfunction
+
+  // A fill of -10 or +10 registered with both ports' orders, or one host edge before port 0's.
+  task automatic fill_rounds(int session, int rounds, ref int hits [2]);
+    bit           side;
+    logic [255:0] order;
+    for (int round = 0; round < rounds; round++) begin
+      drain();
+      side = model.position_table[session][63];
+      order = sized_order(session, side, 5);
+      fill_queue.push_back(make_fill(session, side ? 64'd10 : -64'd10));
+      if (round % 3 == 2) begin
+        wait (fill_queue.size() == 0);
+        send(0, order);
+        send(1, order);
+        wait_registered(0);
+        wait_registered(1);
+        if (request_edge[0][$] == fill_fast_edge + 4) hits[1]++;
+      end else begin
+        send(0, order);
+        send(1, order);
+        wait_registered(0);
+        wait_registered(1);
+        if (request_edge[0][$] == fill_fast_edge && request_edge[1][$] == fill_fast_edge) hits[0]++;
+      end
+    end
+    drain();
+  endtask
+
+  // Orders of one session on both ports, with a write of its bit 122 or of CHECKS some host cycles in.
+  task automatic open_round(int session, bit header_write, bit value, int lead, int other);
+    logic [127:0] header;
+    string        problem;
+    drain();
+    header = model.header_table[session];
+    header[122] = header_write ? value : header[122];
+    if (header_write) stage_write(header, 4);
+    model.open_track(session);
+    for (int index = 0; index < 12; index++) begin
+      if (other >= 0 && index % 3 == 2) send(index % 2, sized_order(other, random_below(2), 1 + random_below(200)));
+      else send(index % 2, sized_order(session, random_below(2), 1 + random_below(200)));
+    end
+    host_cycles(lead);
+    model.open_start(header, header_write ? model.checks_reduce_only : value);
+    if (header_write) apb_write(TABLE_CMD_ADDRESS, table_command(HEADER, session, 1, 4'hF));
+    else apb_write(CHECKS_ADDRESS, {31'd0, value});
+    model.open_close();
+    model_problem();
+    for (int index = 0; index < 4; index++) send(index % 2, sized_order(session, random_below(2), 1 + random_below(200)));
+    drain();
+    problem = model.open_check();
+    if (problem != "") fail(problem);
+    model.open_end();
+  endtask
+
+  task automatic test_reduce_only();
+    int           hits [2];
+    int           counts [2][2];
+    logic [31:0]  data;
+    logic [255:0] order;
+    counts = '{'{0, 0}, '{0, 0}};
+    apb_check(CHECKS_ADDRESS, 0);
+    base_setup();
+    run_script("tests/cases/reduce_only.hex");
+
+    // read-back of bit 0
+    checks_write(32'hFFFF_FFFF);
+    apb_check(CHECKS_ADDRESS, 1, 32'h1);
+    checks_write(32'hFFFF_FFFE);
+    apb_check(CHECKS_ADDRESS, 0, 32'h1);
+
+    setup_instrument('h0B5);
+    setup_session(140, 0, 140);
+    setup_session(141, 1, 141);
+    table_write(HEADER, 140, reducing_header(140, 0, 140, 1));
+    table_write(HEADER, 141, reducing_header(141, 1, 141, 1));
+    table_write(POSITION, 140, 5);
+    table_write(POSITION, 141, -64'd5);
+    enable_ports();
+
+    // forwarded fills, then the same with CHECKS.reduce_only at 0
+    hits = '{0, 0};
+    checks_write(1);
+    fill_rounds(140, 9, hits);
+    fill_rounds(141, 6, hits);
+    checks_write(0);
+    fill_rounds(140, 3, hits);
+    $display("fill at the orders' edge %0d times, one edge before port 0's order %0d times", hits[0], hits[1]);
+    if (hits[0] == 0 || hits[1] == 0) fail("fill and order edges never fell as planned");
+    table_check(SEQUENCE, 140);
+    table_check(SEQUENCE, 141);
+    table_check(TOKEN, 140);
+    table_check(TOKEN, 141);
+    table_check(POSITION, 140);
+
+    // Bit 122 written with orders of the session in flight. At a position of +100 the buys and the
+    // sells above 100 turn with it.
+    setup_session(150, 0, 150);
+    setup_session(151, 1, 151);
+    table_write(POSITION, 150, 100);
+    table_write(POSITION, 151, 100);
+    checks_write(1);
+    for (int round = 0; round < 10; round++) begin
+      model.open_new = 0;
+      model.open_old = 0;
+      open_round(round % 2 ? 151 : 150, 1, (round / 2) % 2 == 0, round % 8, -1);
+      counts[0][0] += model.open_old;
+      counts[0][1] += model.open_new;
+    end
+    table_check(SEQUENCE, 150);
+    table_check(SEQUENCE, 151);
+    table_check(TOKEN, 150);
+    table_check(TOKEN, 151);
+    table_check(HEADER, 150);
+
+    // CHECKS written with orders in flight, and orders of a session with bit 122 at 0 among them
+    setup_session(152, 0, 152);
+    setup_session(153, 1, 153);
+    table_write(HEADER, 152, reducing_header(152, 0, 152, 1));
+    table_write(POSITION, 152, -64'd100);
+    table_write(POSITION, 153, 100);
+    for (int round = 0; round < 10; round++) begin
+      model.open_new = 0;
+      model.open_old = 0;
+      open_round(152, 0, round % 2 == 0, round % 8, round % 4 < 2 ? 153 : -1);
+      counts[1][0] += model.open_old;
+      counts[1][1] += model.open_new;
+    end
+    table_check(SEQUENCE, 152);
+    table_check(SEQUENCE, 153);
+    table_check(TOKEN, 152);
+    $display("orders of either verdict: header writes %0d old and %0d new, CHECKS writes %0d old and %0d new",
+             counts[0][0], counts[0][1], counts[1][0], counts[1][1]);
+    if (counts[0][0] + counts[0][1] == 0) fail("no order was in flight at a header write");
+    if (counts[1][0] + counts[1][1] == 0) fail("no order was in flight at a CHECKS write");
+
+    // presetn keeps CHECKS and rst_n clears it. A buy at +100 shows which value is in force.
+    checks_write(1);
+    presetn = 0;
+    #(23.0);
+    presetn = 1;
+    for (int index = 0; index < 4; index++) stage_known[index] = 0;
+    apb_check(CHECKS_ADDRESS, 1, 32'h1);
+    order = sized_order(150, 0, 1);
+    send(0, order);
+    drain();
+    core_reset_assert();
+    apb_write(CHECKS_ADDRESS, 1, 1);
+    apb_read(CHECKS_ADDRESS, data, 1);
+    host_cycles(4);
+    core_reset_release();
+    core_release();
+    apb_check(CHECKS_ADDRESS, 0);
+    base_setup();
+    enable_ports();
+    send(1, order);
+    drain();
+    checks_write(1);
+    send(0, order);
+    send(1, sized_order(150, 1, 100));
+    drain();
+    table_check(SEQUENCE, 150);
+  endtask
+
   // Each test runs in its own process, which keeps the generated code of each one apart.
   bit test_go = 0;
   bit test_done = 0;
@@ -3751,7 +3949,12 @@ module otx_tb;
     if (test_name == "fix" || test_name == "checks") begin
       base_setup();
       run_script({"tests/cases/", test_name, ".hex"});
-      if (test_name == "checks") collar_edges();
+
+      // Sign-off takes twelve bench runs at most, so the checks run replays the FIX cases too.
+      if (test_name == "checks") begin
+        collar_edges();
+        run_script("tests/cases/fix.hex");
+      end
       test_done = 1;
     end
   end
@@ -3800,6 +4003,14 @@ module otx_tb;
     if (test_name inside {"divider_reset", "divider_reset_line", "apb_starvation"}) test_done = 1;
   end
 
+  initial begin
+    wait (test_go);
+    if (test_name == "reduce_only") begin
+      test_reduce_only();
+      test_done = 1;
+    end
+  end
+
   initial begin
     wait (test_go);
     if (test_name == "slot_steal") begin
@@ -3817,7 +4028,7 @@ module otx_tb;
     if (!(test_name inside {"workload", "saturate", "copies", "forwarding", "fix", "checks", "fills", "apb",
                              "core_reset", "apb_reset", "idle_reset", "tokens", "copy_idle", "slow_refill",
                              "slow_refill_plain", "cross_port", "apb_preset_write", "divider_reset",
-                             "divider_reset_line", "apb_starvation", "slot_steal"})) begin
+                             "divider_reset_line", "apb_starvation", "slot_steal", "reduce_only"})) begin
       $display("BENCH FAIL unknown test %s", test_name);
       $finish;
     end
diff --git a/tb/otx_tb_pkg.sv b/tb/otx_tb_pkg.sv
index 8fe8a77..b0ad03e 100644
--- a/tb/otx_tb_pkg.sv
+++ b/tb/otx_tb_pkg.sv
@@ -19,6 +19,7 @@ package otx_tb_pkg;
   localparam logic [11:0] TABLE_CMD_ADDRESS = 12'h010;
   localparam logic [11:0] STATUS_ADDRESS    = 12'h014;
   localparam logic [11:0] TOKEN_TICK_ADDRESS = 12'h018;
+  localparam logic [11:0] CHECKS_ADDRESS    = 12'h028;
   localparam int PORT_REGISTERS = 10;       // PORT_CTRL to TARGET_ID_LO
 
   typedef struct packed {
@@ -82,7 +83,8 @@ package otx_tb_pkg;
 
   // CHECKS
   function automatic bit order_passes(logic [255:0] request, logic [127:0] header, logic [127:0] limits,
-                                      logic [127:0] instrument, logic [63:0] position, logic [15:0] tokens);
+                                      logic [127:0] instrument, logic [63:0] position, logic [15:0] tokens,
+                                      bit reduce_only);
     logic [31:0]        price;
     logic [31:0]        quantity;
     logic [63:0]        notional;
@@ -117,6 +119,11 @@ package otx_tb_pkg;
     if (after > limit || after < -limit) passed = 0;
 
     if (tokens == 0) passed = 0;
+
+    // reduce only: towards 0 without crossing it
+    if (reduce_only && header[122]) begin
+      if (request[9] ? after < 0 : after > 0) passed = 0;
+    end
     return passed;
   endfunction
 
@@ -317,6 +324,12 @@ package otx_tb_pkg;
     logic [63:0]     sequence_row [ALTERNATIVES];
     longint unsigned label [ALTERNATIVES];
     bit              race;                       // alternatives come from an APB write
+    bit              verdict_open;               // an APB write in flight decides the verdict
+    bit              open_new_passed;            // verdict with the values that the write leaves
+    bit              tracked;                    // kept in order for the sequence check of an open session
+    bit              seen;
+    bit              seen_passed;
+    logic [31:0]     seen_sequence;              // TCP sequence as sent
   endclass
 
   // REFERENCE MODEL
@@ -332,6 +345,7 @@ package otx_tb_pkg;
     bit              tick_frozen;                // no tick can fall between the operations now
     bit              token_free [256];           // refilled by the design at ticks the bench does not see
     logic [31:0]     port_registers [2][PORT_REGISTERS];
+    bit              checks_reduce_only;
     Expected         expected [2][$];
     int              frame_number;
     string           problem;
@@ -359,6 +373,18 @@ package otx_tb_pkg;
     int              race_applied_index;         // the write landed after every operation it overlapped
     int              race_dropped_index;         // the write never ran
 
+    // An APB write of a header row or of CHECKS against orders of one session. The model holds the new
+    // value, and an order whose verdict differs under the old one may take either.
+    bit              open_write;                 // the write is in flight
+    int              open_session;
+    logic [127:0]    open_old_header;
+    bit              open_old_checks;
+    int              open_unresolved;            // orders of either verdict whose frames are not seen yet
+    int              open_new;                   // orders of either verdict that took the new value
+    int              open_old;
+    Expected         open_frames [$];            // every order of the session from open_track on
+    logic [63:0]     open_first_row;
+
     // alternatives of the last row_alternatives call
     int              alternative_count;
     logic [127:0]    alternative_value [ALTERNATIVES];
@@ -381,6 +407,12 @@ package otx_tb_pkg;
         backup_pending[port] = 0;
       end
       frame_number = 0;
+      checks_reduce_only = 0;
+      open_write = 0;
+      open_session = -1;
+      open_unresolved = 0;
+      open_new = 0;
+      open_old = 0;
       tick_frozen = 0;
       problem = "";
       race_active = 0;
@@ -520,6 +552,7 @@ package otx_tb_pkg;
       logic [127:0]    header_values [ALTERNATIVES];
       longint unsigned header_labels [ALTERNATIVES];
       int              header_count;
+      bit              open_alternatives;
       row_alternatives(HEADER, session);
       header_count = alternative_count;
       for (int index = 0; index < header_count; index++) begin
@@ -527,6 +560,18 @@ package otx_tb_pkg;
         header_labels[index] = alternative_label[index];
       end
       row_alternatives(SEQUENCE, session);
+      open_alternatives = session == open_session && open_unresolved > 0;
+      if (open_alternatives) begin
+        if (alternative_count != 1 || header_count != 1) problem = "APB write against traffic during an open verdict";
+        if (open_unresolved >= ALTERNATIVES) problem = "too many open verdicts at once";
+        alternative_count = 0;
+        for (int passes = 0; passes <= open_unresolved && passes < ALTERNATIVES; passes++) begin
+          alternative_value[passes] = (passes == 0) ? alternative_value[0] :
+                                      {64'd0, advance_sequence(alternative_value[passes - 1][63:0], header_values[0])};
+          alternative_label[passes] = '1;
+          alternative_count++;
+        end
+      end
       frame.count = 0;
       for (int first = 0; first < header_count; first++) begin
         for (int second = 0; second < alternative_count; second++) begin
@@ -536,8 +581,8 @@ package otx_tb_pkg;
           frame.count++;
         end
       end
-      frame.race = (header_count > 1) || (alternative_count > 1) || race_on(HEADER, session) ||
-                   race_on(SEQUENCE, session);
+      frame.race = !open_alternatives && ((header_count > 1) || (alternative_count > 1) || race_on(HEADER, session) ||
+                                          race_on(SEQUENCE, session));
       if (frame.race) race_frames++;
     endfunction
 
@@ -587,8 +632,21 @@ package otx_tb_pkg;
       header = frame.header[0];
       tokens = take_tokens(session, slot);
       frame.passed = order_passes(request, header, limits_table[session], instrument_table[request[25:16]],
-                                  position_table[session], tokens);
-      if (frame.passed) begin
+                                  position_table[session], tokens, checks_reduce_only);
+      if (open_write && frame.passed != order_passes(request, session == open_session ? open_old_header : header,
+                                                     limits_table[session], instrument_table[request[25:16]],
+                                                     position_table[session], tokens, open_old_checks)) begin
+        if (session != open_session || request[8]) problem = $sformatf("order of session %0d open to either verdict", session);
+        frame.verdict_open = 1;
+        frame.open_new_passed = frame.passed;
+        frame.passed = 1;
+        open_unresolved++;
+      end
+      if (session == open_session) begin
+        frame.tracked = 1;
+        open_frames.push_back(frame);
+      end
+      if (frame.passed && !frame.verdict_open) begin
         token_table[session][15:0] = tokens - 16'd1;
         last_token_pass[session] = slot;
         advance_row(session, header);
@@ -620,12 +678,69 @@ package otx_tb_pkg;
       frame.registered = backup_registered[port];
       frame.idle_port = 0;
       frame.verdict_free = 0;
+      if (session == open_session) problem = $sformatf("backup frame of session %0d while its verdicts are tracked", session);
       fill_alternatives(frame, session);
       if (frame.passed) advance_row(session, frame.header[0]);
       expected[!port].push_back(frame);
       return frame;
     endfunction
 
+    // ORDERS OF EITHER VERDICT
+    function void open_track(int session);
+      open_session = session;
+      open_frames.delete();
+      open_unresolved = 0;
+      open_first_row = sequence_table[session];
+    endfunction
+
+    // The model takes the values that the write leaves and keeps the old ones while it is in flight.
+    function void open_start(logic [127:0] header, bit reduce_only);
+      if (open_session < 0) problem = "open write with no session tracked";
+      open_old_header = header_table[open_session];
+      open_old_checks = checks_reduce_only;
+      header_table[open_session] = header;
+      checks_reduce_only = reduce_only;
+      open_write = 1;
+    endfunction
+
+    function void open_close();
+      open_write = 0;
+    endfunction
+
+    function void open_resolve(Expected frame, bit passed);
+      open_unresolved--;
+      if (passed == frame.open_new_passed) open_new++;
+      else open_old++;
+      if (passed) begin
+        token_table[frame.session][15:0] = token_table[frame.session][15:0] - 16'd1;
+        sequence_table[frame.session] = advance_sequence(sequence_table[frame.session], header_table[frame.session]);
+      end
+    endfunction
+
+    // Each frame of the session carries the sequence that the passed orders before it left.
+    function string open_check();
+      logic [63:0] row;
+      row = open_first_row;
+      foreach (open_frames[index]) begin
+        if (!open_frames[index].seen) return $sformatf("frame %0d of session %0d never seen", open_frames[index].number,
+                                                       open_session);
+        if (open_frames[index].seen_sequence !== row[31:0]) begin
+          return $sformatf("frame %0d of session %0d carries TCP sequence %08h, but the passed orders before it give %08h",
+                           open_frames[index].number, open_session, open_frames[index].seen_sequence, row[31:0]);
+        end
+        if (open_frames[index].seen_passed) row = advance_sequence(row, header_table[open_session]);
+      end
+      if (row !== sequence_table[open_session]) return $sformatf("session %0d: sequence row %016h after the frames, model %016h",
+                                                                open_session, row, sequence_table[open_session]);
+      return "";
+    endfunction
+
+    function void open_end();
+      open_session = -1;
+      open_frames.delete();
+      open_unresolved = 0;
+    endfunction
+
     // A frame whose verdict was free failed on tokens: its session did not advance.
     function void settle_verdict(Expected frame, bit passed);
       if (!frame.verdict_free || passed == frame.passed) return;
@@ -648,6 +763,8 @@ package otx_tb_pkg;
       end
       race_active = 0;
       race_open = 0;
+      open_write = 0;
+      open_end();
     endfunction
 
     function int outstanding(int port);
