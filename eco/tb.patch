Fail tolerance of the ECO revision, testbench: apply with patch -p1 from the project root
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,15 +1,19 @@
 #!/bin/sh
-# Builds the testbench against the RTL of designs/wdb.json and runs its runs.
+# Builds the testbench against the RTL of a design description (WDB_DESIGN, designs/wdb.json
+# by default) and runs its runs.
 # Usage: tb/run_bench.sh [build] [run] [TEST ...]   (from the project root)
 set -e
 
 build=${WDB_TB_BUILD:-build/tb}
+design=${WDB_DESIGN:-designs/wdb.json}
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
 period=8.695
 
 mkdir -p "$build"
-rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/wdb.json'))['files']))")
-plusargs=$(python3 -c "import json; print('\n'.join(json.load(open('designs/wdb.json'))['bench']['plusargs']))")
+rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
+bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
+include=$(python3 -c "import json; print(' '.join('-I' + path for path in json.load(open('$design'))['bench']['inc']))")
+plusargs=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
 
 do_build=1
 do_run=1
@@ -22,7 +26,7 @@
 if [ $do_build = 1 ]; then
   sram=$kit/sg13g2_sram/verilog
   verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
-    -DFUNCTIONAL --top-module wdb_tb -Itb --Mdir "$build/obj" -o wdb_tb \
+    -DFUNCTIONAL --top-module wdb_tb $include --Mdir "$build/obj" -o wdb_tb \
     "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
     "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
@@ -30,7 +34,7 @@
     "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
     "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
     "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
-    $rtl tb/wdb_tb.sv > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "build failed"; exit 1; }
+    $rtl $bench > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "build failed"; exit 1; }
 fi
 
 # Each run's last line is BENCH PASS or BENCH FAIL
--- a/tb/wdb_tb.sv
+++ b/tb/wdb_tb.sv
@@ -74,6 +74,8 @@
       "core_reset":  test_core_reset();
       "reg_reset":   test_reg_reset();
       "both_resets": test_both_resets();
+      "tolerance":   test_case_file("tolerance");
+      "tolerance_control": test_tolerance_control();
       default:       error($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/tb/wdb_tb_agents.svh
+++ b/tb/wdb_tb_agents.svh
@@ -24,6 +24,7 @@
 int unsigned traffic_gap_percent = 5;
 int unsigned traffic_short_percent = 10;
 int unsigned traffic_idle_max = 40;
+int unsigned traffic_fail_samples_max = 1;
 
 // Readout sink
 int unsigned sink_stall_percent = 0;
@@ -96,9 +97,37 @@
   return word;
 endfunction
 
-// Records are queued as requests and expanded into bus words by the driver
+// A word with a given number of failing samples, in distinct lanes
+function automatic logic [127:0] record_word_fails(int unsigned column, int unsigned fails);
+  logic [127:0] word;
+  int unsigned  lanes[16];
+  int unsigned  other;
+  int unsigned  swap;
+  for (int lane = 0; lane < 16; lane++) begin
+    word[8 * lane +: 8] = passing_sample(masks[column]);
+    lanes[lane] = lane;
+  end
+  for (int lane = 0; lane < 16; lane++) begin
+    other = random_range(lane, 15);
+    swap = lanes[lane];
+    lanes[lane] = lanes[other];
+    lanes[other] = swap;
+  end
+  for (int unsigned i = 0; i < fails && i < 16; i++)
+    word[8 * lanes[i] +: 8] = failing_sample(masks[column]);
+  return word;
+endfunction
+
+// Records are queued as requests and expanded into bus words by the driver. A failing
+// record has one failing sample, unless fail_samples asks for more, placed as fail_place says.
+localparam bit [1:0] PLACE_SPREAD = 2'd1;
+localparam bit [1:0] PLACE_WORD = 2'd2;
+localparam bit [1:0] PLACE_LAST = 2'd3;
+
 typedef struct packed {
   bit        failing;
+  bit [4:0]  fail_samples;
+  bit [1:0]  fail_place;
   bit [8:0]  length;
   bit [7:0]  gap_percent;
   bit [31:0] serial;
@@ -111,6 +140,23 @@
   record_request_t request;
   record_serial++;
   request.failing = failing;
+  request.fail_samples = '0;
+  request.fail_place = '0;
+  request.length = length[8:0];
+  request.gap_percent = gap_percent[7:0];
+  request.serial = record_serial;
+  request.idle_after = '0;
+  record_requests.push_back(request);
+  return record_serial;
+endfunction
+
+function automatic int unsigned push_failures(int unsigned fails, bit [1:0] place, int unsigned length,
+                                              int unsigned gap_percent);
+  record_request_t request;
+  record_serial++;
+  request.failing = fails > 0;
+  request.fail_samples = fails[4:0];
+  request.fail_place = place;
   request.length = length[8:0];
   request.gap_percent = gap_percent[7:0];
   request.serial = record_serial;
@@ -129,6 +175,8 @@
 function automatic void expand_request(record_request_t request);
   bus_item_t   item;
   int unsigned fail_column;
+  int unsigned column_fails[256];
+  int unsigned spot;
   item = '0;
   item.column = 9'h1FF;
   repeat (request.idle_after)
@@ -136,6 +184,22 @@
   if (request.length == 0)
     return;
   fail_column = random_below(request.length);
+
+  // Failing samples by column
+  for (int column = 0; column < 256; column++)
+    column_fails[column] = 0;
+  if (request.fail_place == PLACE_WORD)
+    column_fails[fail_column] = request.fail_samples;
+  else if (request.fail_place == PLACE_LAST)
+    column_fails[request.length - 1] = request.fail_samples;
+  else if (request.fail_place == PLACE_SPREAD) begin
+    for (int unsigned i = 0; i < request.fail_samples; i++) begin
+      do
+        spot = random_below(request.length);
+      while (column_fails[spot] == 16);
+      column_fails[spot]++;
+    end
+  end
   for (int unsigned column = 0; column < request.length; column++) begin
     while (column > 0 && chance(request.gap_percent)) begin
       item = '0;
@@ -145,7 +209,10 @@
     end
     item.valid = 1'b1;
     item.start = column == 0;
-    item.data = record_word(column, request.failing && column == fail_column);
+    if (request.fail_place != '0)
+      item.data = record_word_fails(column, column_fails[column]);
+    else
+      item.data = record_word(column, request.failing && column == fail_column);
     item.record = request.serial;
     item.column = column[8:0];
     bus_queue.push_back(item);
@@ -204,7 +271,11 @@
     @(posedge core_clk);
     if (traffic_on && record_requests.size() < 2) begin
       length = chance(traffic_short_percent) ? random_range(2, 254) : 256;
-      void'(push_record(chance(traffic_fail_percent), length, traffic_gap_percent));
+      if (traffic_fail_samples_max > 1)
+        void'(push_failures(chance(traffic_fail_percent) ? random_range(1, traffic_fail_samples_max) : 0,
+                            PLACE_SPREAD, length, traffic_gap_percent));
+      else
+        void'(push_record(chance(traffic_fail_percent), length, traffic_gap_percent));
       if (traffic_idle_max > 0 && chance(50))
         push_idle(random_range(1, traffic_idle_max));
     end
--- a/tb/wdb_tb_model.svh
+++ b/tb/wdb_tb_model.svh
@@ -11,6 +11,7 @@
   bit             init_done;
   bit             run;
   bit             keep_all;
+  bit [3:0]       tolerance;
   bit             sticky;
   bit             tag_valid;
   bit             last_tag;
@@ -32,7 +33,9 @@
   bit             last_kept_b;
   bit             open;
   bit [7:0]       column;
-  bit             fail;
+  bit [4:0]       count;
+  bit [3:0]       record_tolerance;
+  bit [31:0]      tolerance_at;
   bit [31:0]      start_index;
   bit [31:0]      choice_at;
   bit             chosen;
@@ -146,18 +149,23 @@
 int unsigned      max_cases = 1;
 
 // Compare
-function automatic bit word_fails(logic [127:0] data, int unsigned column);
+function automatic int unsigned word_fail_count(logic [127:0] data, int unsigned column);
   logic [31:0] mask;
   logic [7:0]  sample;
+  int unsigned count;
   mask = masks[column];
+  count = 0;
   for (int lane = 0; lane < 16; lane++) begin
     sample = data[8 * lane +: 8];
-    if (sample < mask[7:0] || sample > mask[15:8])
-      return 1'b1;
-    if (sample >= mask[23:16] && sample <= mask[31:24])
-      return 1'b1;
+    if (sample < mask[7:0] || sample > mask[15:8] || (sample >= mask[23:16] && sample <= mask[31:24]))
+      count++;
   end
-  return 1'b0;
+  return count;
+endfunction
+
+// The count of failing samples saturates at 16, above every tolerance
+function automatic bit [4:0] add_fails(bit [4:0] count, int unsigned fails);
+  return (int'(count) + fails > 16) ? 5'd16 : 5'(int'(count) + fails);
 endfunction
 
 function automatic model_state_t reset_state();
@@ -179,7 +187,9 @@
     state.buffer_state[state.buffer] = 2'd0;
   state.open = 1'b0;
   state.column = '0;
-  state.fail = 1'b0;
+  state.count = '0;
+  state.record_tolerance = '0;
+  state.tolerance_at = '0;
   state.start_index = '0;
   state.choice_at = '0;
   state.chosen = 1'b0;
@@ -201,6 +211,7 @@
         abandon(state);
       state.run = data[0];
       state.keep_all = data[1];
+      state.tolerance = data[11:8];
     end
     COMMAND: begin
       if (data[0] && !state.frame_pending && !state.frame_running && (!state.tag_valid || state.last_tag != data[1])) begin
@@ -315,6 +326,12 @@
     state.acc_release = '0;
   end
 
+  // Tolerance of the open record, taken when its first word is compared in c
+  if (state.open && state.tolerance_at == c) begin
+    state.record_tolerance = state.tolerance;
+    state.tolerance_at = '0;
+  end
+
   // Word acceptance
   if (valid && state.run) begin
     if (start) begin
@@ -322,7 +339,9 @@
         abandon(state);
       state.open = 1'b1;
       state.column = '0;
-      state.fail = word_fails(data, 0);
+      state.count = add_fails('0, word_fail_count(data, 0));
+      state.record_tolerance = '0;
+      state.tolerance_at = c + 3;
       state.start_index = index;
       state.choice_at = c + 2;
       state.chosen = 1'b0;
@@ -330,18 +349,20 @@
       state.buffer = 1'b0;
     end else if (state.open) begin
       state.column++;
-      state.fail = state.fail | word_fails(data, state.column);
+      state.count = add_fails(state.count, word_fail_count(data, state.column));
       if (state.column == 8'd255) begin
         state.records++;
         state.done_valid = 1'b1;
         state.done_last = c;
-        state.done_fail = state.fail;
+        state.done_fail = state.count > 5'(state.record_tolerance);
         state.done_has_buffer = state.has_buffer;
         state.done_buffer = state.buffer;
         state.done_start = state.start_index;
         state.open = 1'b0;
         state.column = '0;
-        state.fail = 1'b0;
+        state.count = '0;
+        state.record_tolerance = '0;
+        state.tolerance_at = '0;
         state.start_index = '0;
         state.choice_at = '0;
         state.chosen = 1'b0;
@@ -392,7 +413,7 @@
 
 function automatic bit [31:0] register_value(model_state_t state, int slot);
   case (slot)
-    0: return {30'b0, state.keep_all, state.run};
+    0: return {20'b0, state.tolerance, 6'b0, state.keep_all, state.run};
     1: return status_value(state);
     2: return state.records;
     3: return state.kept;
--- a/tb/wdb_tb_tests.svh
+++ b/tb/wdb_tb_tests.svh
@@ -105,6 +105,9 @@
 
 task automatic check_zero_registers(string label);
   bit [31:0] value;
+  reg_read(CONTROL, value);
+  if (value != 0)
+    error($sformatf("%s: CONTROL %08h, expected 0", label, value));
   reg_read(STATUS, value);
   if (value != 0)
     error($sformatf("%s: STATUS %08h, expected 0", label, value));
@@ -448,9 +451,9 @@
     reg_read(MASK + random_below(256), value);
   end
 
-  // CONTROL keeps bits 1:0 only
+  // CONTROL keeps bits 1:0, with the tolerance left at 0 in the base runs
   for (int i = 0; i < 6; i++) begin
-    reg_write(CONTROL, random32() & 32'hFFFF_FFFE);
+    reg_write(CONTROL, random32() & 32'hFFFF_F0FE);
     reg_gap();
     reg_read(CONTROL, value);
   end
@@ -520,7 +523,7 @@
   while (!rx_active)
     @(posedge core_clk);
   reg_read(CONTROL, saved);
-  reg_write(CONTROL, saved | (random32() & 32'h0000_0F00));
+  reg_write(CONTROL, saved);
   reg_read(COMMAND, value);
   reg_write(COMMAND, value);
   reg_read(STATUS, value);
@@ -883,6 +886,132 @@
   wait_frame_closed();
 endtask
 
+// Fail tolerance of the ECO revision
+function automatic bit [31:0] control_value(bit [3:0] tolerance, bit keep_all);
+  return {20'b0, tolerance, 6'b0, keep_all, 1'b1};
+endfunction
+
+task automatic expect_flags(int unsigned expected, string label);
+  wait_idle(8 * ACCUMULATE_CYCLES);
+  if (flag_cycles.size() != expected)
+    error($sformatf("%s: %0d capture flags, expected %0d", label, flag_cycles.size(), expected));
+endtask
+
+task automatic record_with_write(int unsigned fails, bit [3:0] tolerance);
+  int unsigned serial;
+  serial = push_failures(fails, PLACE_SPREAD, 256, 3);
+  while (!(driven_record == serial && driven_column >= 40))
+    @(posedge core_clk);
+  reg_write(CONTROL, control_value(tolerance, 1'b0));
+endtask
+
+task automatic test_tolerance_control();
+  bit [31:0]   value;
+  int unsigned flags;
+  int unsigned latency_start;
+  int unsigned latency;
+
+  power_up();
+  write_random_masks();
+  sink_stall_percent = 10;
+  sink_steady_percent = 50;
+
+  // CONTROL keeps bits 11:8 as written
+  for (int i = 0; i < 6; i++) begin
+    reg_write(CONTROL, random32() & 32'hFFFF_FFFE);
+    reg_gap();
+    reg_read(CONTROL, value);
+  end
+
+  // Counts at and one above each tolerance, spread, in one word and in the last column
+  flags = 0;
+  for (int tolerance = 1; tolerance < 16; tolerance++) begin
+    for (int place = 1; place < 4; place++) begin
+      if (place != tolerance % 3 + 1 && tolerance != 15)
+        continue;
+      reg_write(CONTROL, control_value(tolerance[3:0], 1'b0));
+      void'(push_failures(tolerance, place[1:0], 256, 3));
+      void'(push_failures(tolerance + 1, place[1:0], 256, 3));
+      flags++;
+      expect_flags(flags, $sformatf("tolerance %0d, place %0d", tolerance, place));
+    end
+  end
+
+  // Every sample fails in one word, with the largest tolerance
+  void'(push_failures(16, PLACE_WORD, 256, 0));
+  void'(push_failures(16, PLACE_LAST, 256, 0));
+  flags += 2;
+  expect_flags(flags, "16 failing samples in one word");
+
+  // Failures in column 255 alone, so the count passes the tolerance with the last word
+  latency_start = flag_latencies.size();
+  for (int i = 0; i < 3; i++) begin
+    reg_write(CONTROL, control_value(4'(random_below(16)), 1'b0));
+    void'(push_failures(cases[0].tolerance + 1, PLACE_LAST, 256, 10));
+    flags++;
+    expect_flags(flags, "failures in column 255");
+  end
+  latency = 0;
+  for (int i = latency_start; i < flag_latencies.size(); i++)
+    if (flag_latencies[i] > latency)
+      latency = flag_latencies[i];
+  if (flag_latencies.size() != latency_start + 3 || latency != 4)
+    error($sformatf("capture flag %0d cycles after a column 255 that passes the tolerance, expected 4", latency));
+  $display("FIGURE tolerance_flag_latency_cycles %0d", latency);
+
+  // Writes in mid-record apply from the next record
+  reg_write(CONTROL, control_value(4'd3, 1'b0));
+  record_with_write(4, 4'd8);
+  void'(push_failures(4, PLACE_SPREAD, 256, 3));
+  flags++;
+  expect_flags(flags, "tolerance raised in mid-record");
+  record_with_write(4, 4'd3);
+  record_with_write(2, 4'd0);
+  void'(push_failures(2, PLACE_SPREAD, 256, 3));
+  flags++;
+  expect_flags(flags, "tolerance lowered in mid-record");
+
+  // Keep-all keeps records at or below the tolerance
+  reg_write(CONTROL, control_value(4'd15, 1'b1));
+  void'(push_failures(0, PLACE_SPREAD, 256, 3));
+  push_idle(1100);
+  void'(push_failures(9, PLACE_WORD, 256, 3));
+  flags += 2;
+  expect_flags(flags, "keep-all with a tolerance");
+
+  // Random traffic and tolerance writes at any time
+  reg_write(CONTROL, control_value(4'd2, 1'b0));
+  traffic_fail_percent = 80;
+  traffic_fail_samples_max = 16;
+  traffic_short_percent = 10;
+  traffic_idle_max = 20;
+  traffic_on = 1'b1;
+  for (int i = 0; i < 12; i++) begin
+    wait_cycles(random_range(100, 900));
+    reg_write(CONTROL, control_value(4'(random_below(16)), chance(10)));
+    if (chance(50))
+      reg_read(CONTROL, value);
+  end
+  traffic_on = 1'b0;
+  wait_idle(8 * ACCUMULATE_CYCLES);
+  for (int address = RECORDS; address <= SHORT; address++)
+    reg_read(address, value);
+  request_frame();
+  wait_frames(1, 12000);
+  wait_frame_closed();
+
+  // A core reset clears the tolerance
+  reg_write(CONTROL, control_value(4'd9, 1'b0));
+  core_reset_pulse(reset_length());
+  reg_read(CONTROL, value);
+  if (value != 0)
+    error($sformatf("CONTROL %08h after a core reset, expected 0", value));
+  reg_write(CONTROL, 32'h1);
+  flags = flag_cycles.size() + 1;
+  void'(push_failures(1, PLACE_SPREAD, 256, 3));
+  expect_flags(flags, "one failing sample after a core reset");
+endtask
+
 task automatic finish_test();
   wait_cycles(20);
   if (cases.size() == 0)
