// Test sequences

localparam int BUS_LINES_MAX = 32768;

logic [131:0] case_bus[BUS_LINES_MAX];
logic [31:0]  case_masks[256];
logic [31:0]  case_setup[1];
logic [31:0]  case_flags[4096];
logic [31:0]  case_counters[4];
logic [63:0]  case_frame[FRAME_WORDS];
logic [31:0]  case_stored[4096];

// Common steps
task automatic power_up();
  last_reg_rst_fall = $realtime;
  #(reset_length() + real'(random_below(40)));
  outputs_checked = 1'b1;
  reg_rst_n = 1'b1;
  #(real'(random_below(3000)) / 100.0);
  core_rst_n = 1'b1;
endtask

task automatic wait_init();
  while (cycle < init_last + 2)
    @(posedge core_clk);
endtask

task automatic write_random_masks();
  for (int column = 0; column < 256; column++)
    reg_write(MASK + column, random_mask());
endtask

function automatic bit fresh_tag();
  if (cases.size() > 0 && cases[0].tag_valid)
    return !cases[0].last_tag;
  return random_below(2);
endfunction

task automatic request_frame();
  reg_write(COMMAND, {30'b0, fresh_tag(), 1'b1});
endtask

task automatic wait_frames(int unsigned count, int unsigned timeout);
  int unsigned waited;
  waited = 0;
  while (frames_received < count) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      error($sformatf("frame %0d not received within %0d cycles", count, timeout));
      return;
    end
  end
endtask

task automatic wait_frame_closed();
  while (rx_active || frame_end_open)
    @(posedge core_clk);
endtask

task automatic wait_bus_empty();
  while (bus_queue.size() > 0 || record_requests.size() > 0 || replay_on)
    @(posedge core_clk);
endtask

task automatic wait_idle(int unsigned timeout);
  int unsigned waited;
  waited = 0;
  wait_bus_empty();
  while (!model_idle()) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      error($sformatf("capture and accumulation not idle within %0d cycles", timeout));
      return;
    end
  end
endtask

task automatic wait_accumulator_idle(int unsigned timeout);
  int unsigned waited;
  waited = 0;
  while (!model_accumulator_idle()) begin
    @(posedge core_clk);
    waited++;
    if (waited > timeout) begin
      error($sformatf("accumulation not finished within %0d cycles", timeout));
      return;
    end
  end
endtask

task automatic check_empty_frame(string label);
  int unsigned bad;
  bad = 0;
  for (int word = 0; word < FRAME_WORDS; word++) begin
    if (frame_words[word] != ((word < IMAGE_WORDS) ? 64'h0 : 64'h00FF_00FF_00FF_00FF)) begin
      if (bad == 0)
        error($sformatf("%s: frame word %0d is %016h, expected an empty image (counts 0, minimum 255, maximum 0)",
                        label, word, frame_words[word]));
      bad++;
    end
  end
endtask

task automatic check_zero_registers(string label);
  bit [31:0] value;
  reg_read(STATUS, value);
  if (value != 0)
    error($sformatf("%s: STATUS %08h, expected 0", label, value));
  for (int address = RECORDS; address <= SHORT; address++) begin
    reg_read(address, value);
    if (value != 0)
      error($sformatf("%s: counter %03h is %08h, expected 0", label, address, value));
  end
endtask

// The minimum reset length, stretched only for a core_clk slower than the
// specified one, so that the core still enters reset before the release
function automatic real reset_length();
  real bound;
  bound = 4.0 * REG_PERIOD + 9.0 * core_period + 1.0;
  return (bound > RESET_LENGTH) ? bound : RESET_LENGTH;
endfunction

// The tag of a frame request that may be repeated
bit repeated_tag = 1'b0;

// Single attempt at an access, with a reset placed by a parallel thread
task automatic access_once(int unsigned kind, output bit cut);
  bit [31:0] value;
  case (kind)
    0: reg_access(1'b0, STATUS, '0, value, cut);
    1: reg_access(1'b1, CONTROL, 32'h1, value, cut);
    2: reg_access(1'b1, COMMAND, {30'b0, repeated_tag, 1'b1}, value, cut);
    3: reg_access(1'b0, KEPT, '0, value, cut);
    4: reg_access(1'b0, RECORDS, '0, value, cut);
    default: reg_access(1'b0, MASK + random_below(256), '0, value, cut);
  endcase
endtask

task automatic repeat_access(int unsigned kind);
  bit [31:0] value;
  case (kind)
    0: reg_read(STATUS, value);
    1: reg_write(CONTROL, 32'h1);
    2: reg_write(COMMAND, {30'b0, repeated_tag, 1'b1});
    3: reg_read(KEPT, value);
    4: reg_read(RECORDS, value);
    default: reg_read(MASK + random_below(256), value);
  endcase
endtask


function automatic real reset_offset(int unsigned reg_cycle);
  return real'(reg_cycle) * REG_PERIOD + 0.2 + real'(random_below(19500)) / 1000.0;
endfunction

// Half a reg_clk cycle before the earliest acknowledge, the core has
// performed the access and its acknowledge is on the way back.
function automatic real late_offset();
  return real'(ack_latency_min) * REG_PERIOD - REG_PERIOD / 2.0;
endfunction

function automatic int unsigned transfer_span();
  return (ack_latency_max < 8 ? 8 : ack_latency_max) + 2;
endfunction

task automatic load_case(string name);
  string folder;
  int    file;
  folder = {"tests/cases/", name, "/"};
  file = $fopen({folder, "bus.mem"}, "r");
  if (file == 0) begin
    error($sformatf("case file %sbus.mem not found (the bench runs from the project root)", folder));
    $display("BENCH FAIL");
    $finish;
  end
  $fclose(file);
  for (int line = 0; line < BUS_LINES_MAX; line++)
    case_bus[line] = {4'hF, 128'h0};
  $readmemh({folder, "masks.mem"}, case_masks);
  $readmemh({folder, "setup.mem"}, case_setup);
  $readmemh({folder, "bus.mem"}, case_bus);
  $readmemh({folder, "flags.mem"}, case_flags);
  $readmemh({folder, "counters.mem"}, case_counters);
  $readmemh({folder, "frame.mem"}, case_frame);
  $readmemh({folder, "stored.mem"}, case_stored);
  replay_words.delete();
  for (int line = 0; line < BUS_LINES_MAX && case_bus[line][131:128] != 4'hF; line++)
    replay_words.push_back(case_bus[line]);
  if (replay_words.size() == 0 || replay_words.size() == BUS_LINES_MAX)
    error($sformatf("case %s: bus.mem has %0d lines", name, replay_words.size()));
  $display("case %s: %0d bus cycles, %0d flags, CONTROL %08h", name, replay_words.size(), case_flags[0], case_setup[0]);
endtask

// STATUS and counter reads while a case replays. The buffer states in
// STATUS are the only view of which buffer a record takes.
task automatic poll_registers();
  bit [31:0] value;
  while (replay_on) begin
    reg_gap();
    if (chance(60))
      reg_read(STATUS, value);
    else
      reg_read(RECORDS + random_below(4), value);
  end
endtask

task automatic setup_case();
  for (int column = 0; column < 256; column++)
    reg_write(MASK + column, case_masks[column]);
  reg_write(CONTROL, case_setup[0]);
  wait_cycles(random_range(20, 60));
  replay_next = 0;
  replay_base = -1;
  replay_starts = 0;
  replay_on = 1'b1;
endtask

task automatic check_case_counters(string name, bit exact);
  bit [31:0] value[4];
  for (int i = 0; i < 4; i++)
    reg_read(RECORDS + i, value[i]);
  if (exact) begin
    for (int i = 0; i < 4; i++)
      if (value[i] != case_counters[i])
        error($sformatf("case %s: counter %03h is %0d, the case expects %0d", name, RECORDS + i, value[i], case_counters[i]));
  end else begin
    if (value[0] != case_counters[0] || value[3] != case_counters[3])
      error($sformatf("case %s: RECORDS %0d and SHORT %0d, the case expects %0d and %0d", name, value[0], value[3],
                      case_counters[0], case_counters[3]));
    if (value[1] + value[2] != case_counters[1] + case_counters[2])
      error($sformatf("case %s: KEPT + DROPPED is %0d, the case expects %0d", name, value[1] + value[2],
                      case_counters[1] + case_counters[2]));
  end
endtask

// Flags on the bus time line of the case, up to a cycle of the replay
task automatic check_case_flags(string name, int unsigned limit_cycle);
  int unsigned seen[$];
  int unsigned expected[$];
  foreach (flag_cycles[i])
    if (flag_cycles[i] - replay_base < limit_cycle)
      seen.push_back(flag_cycles[i] - replay_base);
  for (int i = 1; i <= case_flags[0]; i++)
    if (case_flags[i] < limit_cycle)
      expected.push_back(case_flags[i]);
  if (seen.size() != expected.size())
    error($sformatf("case %s: %0d capture flags, the case expects %0d", name, seen.size(), expected.size()));
  foreach (expected[i])
    if (i < seen.size() && seen[i] != expected[i]) begin
      error($sformatf("case %s: capture flag %0d in bus cycle %0d, the case expects cycle %0d", name, i, seen[i], expected[i]));
      break;
    end
endtask

// Tests
task automatic test_case_file(string name);
  int unsigned bad;
  load_case(name);
  power_up();
  sink_stall_percent = 20;
  sink_long_stall_percent = 1;
  sink_stall_last = 1'b1;
  sink_steady_percent = 100;
  setup_case();
  poll_registers();
  wait_bus_empty();
  wait_idle(4 * ACCUMULATE_CYCLES);
  check_case_counters(name, 1'b1);
  check_case_flags(name, 32'hFFFF_FFFF);

  // Stored records by their start order
  if (flagged.size() != case_stored[0])
    error($sformatf("case %s: %0d records stored, the case expects %0d", name, flagged.size(), case_stored[0]));
  foreach (flagged[i])
    if (i < case_stored[0] && start_ordinal[flagged[i]] != case_stored[i + 1]) begin
      error($sformatf("case %s: stored record %0d is record %0d, the case expects record %0d", name, i,
                      start_ordinal[flagged[i]], case_stored[i + 1]));
      break;
    end

  request_frame();
  wait_frames(1, 20000);
  wait_frame_closed();
  bad = 0;
  for (int word = 0; word < FRAME_WORDS; word++)
    if (frame_words[word] != case_frame[word]) begin
      if (bad == 0)
        error($sformatf("case %s: frame word %0d is %016h, the case expects %016h", name, word, frame_words[word],
                        case_frame[word]));
      bad++;
    end
  if (bad > 0)
    error($sformatf("case %s: %0d frame words differ from the case", name, bad));
endtask

task automatic test_workload();
  int unsigned request_cycle;
  int unsigned request_line;
  int unsigned resume_cycle;
  longint unsigned interval_sum;
  int unsigned interval_count;
  int unsigned latency;
  real         busy_start;
  real         busy_end;

  load_case("workload");
  power_up();
  sink_stall_percent = 2;
  sink_long_stall_percent = 0;
  setup_case();
  while (replay_base < 0)
    @(posedge core_clk);
  busy_start = $realtime;

  // Frame in mid-stream, in steady state
  request_line = (replay_words.size() * 5) / 8;
  while (replay_on && replay_next < request_line)
    @(posedge core_clk);
  request_cycle = cycle;
  request_frame();
  wait_frames(1, 8 * ACCUMULATE_CYCLES);
  resume_cycle = frame_end_cycle + 2 * ACCUMULATE_CYCLES;

  // Frame at the end
  wait_bus_empty();
  busy_end = $realtime;
  wait_accumulator_idle(4 * ACCUMULATE_CYCLES);
  request_frame();
  wait_frames(2, 8 * ACCUMULATE_CYCLES);
  wait_frame_closed();
  wait_idle(4 * ACCUMULATE_CYCLES);

  check_case_counters("workload", 1'b0);
  check_case_flags("workload", request_cycle - replay_base);

  // Figures
  interval_sum = 0;
  interval_count = 0;
  for (int i = 3; i < flag_cycles.size(); i++)
    if (flag_cycles[i] < request_cycle || flag_cycles[i - 1] > resume_cycle) begin
      interval_sum += flag_cycles[i] - flag_cycles[i - 1];
      interval_count++;
    end
  if (interval_count == 0) begin
    error("workload: no steady-state capture interval");
  end else if (interval_sum % interval_count == 0) begin
    $display("FIGURE capture_interval_cycles %0d", interval_sum / interval_count);
  end else begin
    $display("FIGURE capture_interval_cycles %0.2f", real'(interval_sum) / real'(interval_count));
  end
  latency = 0;
  foreach (flag_latencies[i])
    if (flag_latencies[i] > latency)
      latency = flag_latencies[i];
  if (flag_latencies.size() == 0)
    error("workload: no capture flag to measure");
  else
    $display("FIGURE capture_latency_cycles %0d", latency);
  $display("FIGURE cycles %0d", cycle);
  $display("FIGURE replay_start_ns %0.0f", busy_start);
  $display("FIGURE replay_end_ns %0.0f", busy_end);
endtask

task automatic test_frames();
  bit [31:0] value;
  bit        tag;

  power_up();
  write_random_masks();
  reg_write(CONTROL, 32'h1);
  sink_stall_percent = 30;
  sink_long_stall_percent = 2;
  sink_stall_last = 1'b1;
  sink_steady_percent = 50;
  traffic_fail_percent = 70;
  traffic_gap_percent = 3;
  traffic_short_percent = 10;
  traffic_idle_max = 20;
  traffic_on = 1'b1;
  wait_cycles(2500);

  // Request while accumulating, then requests while busy
  request_frame();
  tag = cases[0].last_tag;
  while (!(rx_active && rx_index > 300))
    @(posedge core_clk);
  reg_write(COMMAND, {30'b0, !tag, 1'b1});
  reg_read(STATUS, value);
  if (!value[0])
    error($sformatf("STATUS %08h during a frame, expected frame busy", value));
  reg_write(COMMAND, {30'b0, !tag, 1'b0});
  wait_frames(1, 12000);
  wait_frame_closed();

  // The same tag again starts nothing
  reg_gap();
  reg_write(COMMAND, {30'b0, tag, 1'b1});
  wait_cycles(2500);
  if (frames_received != 1)
    error($sformatf("%0d frames after a repeated tag, expected 1", frames_received));
  request_frame();
  wait_frames(2, 12000);
  wait_frame_closed();

  // A second frame straight after a read is empty
  traffic_on = 1'b0;
  wait_idle(6 * ACCUMULATE_CYCLES);
  request_frame();
  wait_frames(3, 12000);
  request_frame();
  wait_frames(4, 12000);
  wait_frame_closed();
  check_empty_frame("second frame after a read");

  // Sustained failures while a frame runs, so buffers fill and records drop
  sink_stall_percent = 10;
  traffic_fail_percent = 100;
  traffic_gap_percent = 0;
  traffic_short_percent = 0;
  traffic_idle_max = 0;
  traffic_on = 1'b1;
  wait_cycles(1500);
  request_frame();
  wait_frames(5, 12000);
  wait_frame_closed();
  traffic_on = 1'b0;
  wait_idle(6 * ACCUMULATE_CYCLES);
  for (int address = RECORDS; address <= SHORT; address++)
    reg_read(address, value);
  request_frame();
  wait_frames(6, 12000);
  wait_frame_closed();
endtask

task automatic test_registers();
  bit [31:0]   value;
  bit [31:0]   saved;
  bit [8:0]    address;
  int unsigned column;

  power_up();
  write_random_masks();
  for (int i = 0; i < 24; i++) begin
    reg_gap();
    reg_read(MASK + random_below(256), value);
  end

  // CONTROL keeps bits 1:0 only
  for (int i = 0; i < 6; i++) begin
    reg_write(CONTROL, random32() & 32'hFFFF_FFFE);
    reg_gap();
    reg_read(CONTROL, value);
  end
  reg_write(CONTROL, 32'h0);

  // COMMAND reads 0, a write without frame changes nothing
  reg_read(COMMAND, value);
  reg_write(COMMAND, random32() & 32'hFFFF_FFFE);
  reg_read(STATUS, value);

  // STATUS bits other than the sticky error ignore writes
  reg_write(STATUS, random32() & 32'hFFFF_FEFF);
  reg_read(STATUS, value);

  // Counters ignore writes
  for (int address_index = RECORDS; address_index <= SHORT; address_index++) begin
    reg_write(address_index, random32());
    reg_read(address_index, value);
  end

  // Unlisted addresses read 0 and ignore writes
  for (int i = 0; i < 16; i++) begin
    address = (i == 0) ? 9'h003 : 9'(random_range(8, 255));
    reg_write(address, random32());
    reg_gap();
    reg_read(address, value);
  end
  reg_read(CONTROL, value);
  reg_read(STATUS, value);

  // Mask accesses are refused while run is set
  reg_write(CONTROL, 32'h1);
  traffic_fail_percent = 50;
  traffic_on = 1'b1;
  sink_stall_percent = 20;
  sink_steady_percent = 50;
  column = random_below(256);
  reg_read(MASK + column, value);
  reg_read(STATUS, value);
  if (!value[8])
    error($sformatf("STATUS %08h after a refused mask read, expected the sticky mask error", value));
  reg_write(MASK + column, ~masks[column]);
  reg_read(STATUS, value);
  reg_write(STATUS, 32'h100);
  reg_read(STATUS, value);
  if (value[8])
    error($sformatf("STATUS %08h after writing 1 to the sticky mask error, expected it clear", value));
  reg_write(MASK + random_below(256), random32());
  reg_write(STATUS, 32'hFFFF_FEFF);
  reg_read(STATUS, value);
  reg_write(STATUS, 32'hFFFF_FFFF);
  reg_read(STATUS, value);

  // Reads while capture runs
  for (int i = 0; i < 30; i++) begin
    reg_gap();
    case (random_below(6))
      0: reg_read(STATUS, value);
      1: reg_read(CONTROL, value);
      default: reg_read(RECORDS + random_below(4), value);
    endcase
  end

  // Read-modify-write of CONTROL, COMMAND and STATUS during a frame
  wait_cycles(1500);
  request_frame();
  while (!rx_active)
    @(posedge core_clk);
  reg_read(CONTROL, saved);
  reg_write(CONTROL, saved | (random32() & 32'h0000_0F00));
  reg_read(COMMAND, value);
  reg_write(COMMAND, value);
  reg_read(STATUS, value);
  reg_write(STATUS, value);
  reg_read(CONTROL, value);
  wait_frames(1, 12000);
  wait_frame_closed();
  wait_cycles(2500);
  if (frames_received != 1)
    error($sformatf("%0d frames after one request and read-modify-writes, expected 1", frames_received));

  // Order against CONTROL writes is the order of the accesses
  traffic_on = 1'b0;
  wait_bus_empty();
  column = random_below(256);
  reg_write(CONTROL, 32'h0);
  reg_write(MASK + column, random_mask());
  reg_read(MASK + column, value);
  reg_write(CONTROL, 32'h3);
  reg_read(MASK + column, value);
  reg_write(MASK + column, random_mask());
  reg_write(CONTROL, 32'h0);
  reg_read(MASK + column, value);
  reg_read(STATUS, value);
  reg_write(STATUS, 32'h100);
  reg_read(STATUS, value);
  wait_idle(6 * ACCUMULATE_CYCLES);
  request_frame();
  wait_frames(2, 12000);
  wait_frame_closed();
endtask

task automatic test_run_clear();
  int unsigned first;
  int unsigned second;
  int unsigned clear_column;
  int unsigned set_column;
  bit [31:0]   value;

  power_up();
  write_random_masks();
  reg_write(CONTROL, 32'h1);
  sink_stall_percent = 20;
  idle_junk = 1'b1;

  for (int iteration = 0; iteration < 6; iteration++) begin
    // A failing record abandoned by run, then a record whose start passes while run is clear
    first = push_record(1'b1, 256, 3);
    second = push_record(1'b1, 256, 3);
    void'(push_record(chance(50), 256, 3));
    void'(push_record(1'b1, 256, 0));
    push_idle(random_range(0, 30));
    clear_column = (iteration == 5) ? 246 : random_range(20, 60);
    set_column = random_range(20, 50);
    while (!(driven_record == first && driven_column >= int'(clear_column)))
      @(posedge core_clk);
    reg_write(CONTROL, 32'h0);
    while (!(driven_record == second && driven_column >= int'(set_column)))
      @(posedge core_clk);
    reg_write(CONTROL, 32'h1);
    wait_bus_empty();
    reg_read(SHORT, value);
    reg_read(RECORDS, value);
    wait_cycles(random_range(10, 300));
  end

  // Run cleared and set again within one record
  first = push_record(1'b1, 256, 0);
  while (!(driven_record == first && driven_column >= 100))
    @(posedge core_clk);
  reg_write(CONTROL, 32'h0);
  reg_write(CONTROL, 32'h1);
  wait_idle(8 * ACCUMULATE_CYCLES);
  for (int address = RECORDS; address <= SHORT; address++)
    reg_read(address, value);
  request_frame();
  wait_frames(1, 12000);
  wait_frame_closed();
endtask

task automatic test_core_reset();
  bit          cut;
  bit [31:0]   value;
  int unsigned span;
  int unsigned column;

  power_up();
  write_random_masks();
  reg_write(CONTROL, 32'h1);
  sink_stall_percent = 25;
  sink_long_stall_percent = 1;
  sink_steady_percent = 50;
  traffic_fail_percent = 60;
  traffic_on = 1'b1;
  start_after_reset = 1'b1;
  for (int i = 0; i < 4; i++)
    reg_read(RECORDS + i, value);
  span = transfer_span();

  // Core reset in each cycle of a transfer, in mid-traffic
  for (int unsigned k = 0; k < span; k++) begin
    if (k % 3 == 0) begin
      request_frame();
      while (!rx_active)
        @(posedge core_clk);
      wait_cycles(random_range(10, 400));
    end else begin
      wait_cycles(random_range(300, 1200));
    end
    repeated_tag = fresh_tag();
    fork
      access_once(k % 4, cut);
      begin
        @(request_raised);
        #(reset_offset(k));
        core_reset_pulse(reset_length());
        reg_read(STATUS, value);
      end
    join
    reg_write(CONTROL, 32'h1);
  end
  wait_cycles(500);

  // Core reset during mask writes with run clear
  traffic_on = 1'b0;
  wait_bus_empty();
  reg_write(CONTROL, 32'h0);
  for (int unsigned k = 0; k < span; k++) begin
    column = 16 * (k % 16) + random_below(16);
    fork
      reg_access(1'b1, MASK + column, random_mask(), value, cut);
      begin
        @(request_raised);
        #(reset_offset(k));
        core_reset_pulse(reset_length());
      end
    join
  end

  // Core reset during refused mask writes with run set
  for (int unsigned k = 0; k < span; k++) begin
    reg_write(CONTROL, 32'h1);
    column = 16 * (k % 16) + 8 + random_below(8);
    fork
      reg_access(1'b1, MASK + column, random_mask(), value, cut);
      begin
        @(request_raised);
        #(reset_offset(k));
        core_reset_pulse(reset_length());
      end
    join
  end
  for (int column_index = 0; column_index < 256; column_index++)
    reg_read(MASK + column_index, value);

  // Counters and status cleared, the frame afterwards empty
  reg_write(CONTROL, 32'h1);
  traffic_on = 1'b1;
  wait_cycles(2000);
  traffic_on = 1'b0;
  wait_bus_empty();
  core_reset_pulse(reset_length());
  start_after_reset = 1'b0;
  check_zero_registers("after a core reset");
  request_frame();
  wait_frames(frames_received + 1, 12000);
  wait_frame_closed();
  check_empty_frame("frame after a core reset");
endtask

task automatic test_reg_reset();
  bit          cut;
  bit [31:0]   value;
  int unsigned span;
  int unsigned frames_before;
  int unsigned columns[$];
  logic [31:0] column_data[$];
  int unsigned column;
  int unsigned kind;

  power_up();
  write_random_masks();
  reg_write(CONTROL, 32'h1);
  sink_stall_percent = 20;
  traffic_fail_percent = 60;
  traffic_on = 1'b1;
  for (int i = 0; i < 4; i++)
    reg_read(RECORDS + i, value);
  span = transfer_span();

  // reg_rst_n alone in each cycle of a transfer, with capture going on
  for (int unsigned k = 0; k < span; k++) begin
    kind = (k % 4 == 3) ? 5 : k % 4;
    if (kind == 2)
      kind = 4;
    wait_cycles(random_range(20, 300));
    fork
      access_once(kind, cut);
      begin
        @(request_raised);
        #(reset_offset(k));
        reg_reset_pulse(reset_length());
      end
    join
    if (cut)
      repeat_access(kind);
    else
      reg_read(STATUS, value);
  end

  // Frame requests cut by reg_rst_n and repeated give one frame each
  for (int attempt = 0; attempt < 3; attempt++) begin
    wait_frame_closed();
    while (model_frame_busy())
      @(posedge core_clk);
    frames_before = frames_received;
    repeated_tag = fresh_tag();
    fork
      reg_access(1'b1, COMMAND, {30'b0, repeated_tag, 1'b1}, value, cut);
      begin
        @(request_raised);
        #(attempt == 2 ? late_offset() : reset_offset(attempt == 0 ? 1 : span / 2));
        reg_reset_pulse(reset_length());
      end
    join
    if (!cut)
      error("the frame request was acknowledged before reg_rst_n fell, so the cut was not tested");
    if (cut)
      reg_write(COMMAND, {30'b0, repeated_tag, 1'b1});
    wait_frames(frames_before + 1, 12000);
    wait_frame_closed();
    wait_cycles(1500);
    if (frames_received != frames_before + 1)
      error($sformatf("%0d frames after a frame request cut by reg_rst_n and repeated, expected 1",
                      frames_received - frames_before));
  end

  // A 30 us reg_rst_n during which the first frame completes. The
  // accumulator is let go idle first, so that the frame fits in the reset.
  sink_stall_percent = 0;
  traffic_on = 1'b0;
  wait_bus_empty();
  wait_frame_closed();
  wait_accumulator_idle(4 * ACCUMULATE_CYCLES);
  frames_before = frames_received;
  repeated_tag = fresh_tag();
  fork
    reg_access(1'b1, COMMAND, {30'b0, repeated_tag, 1'b1}, value, cut);
    begin
      @(request_raised);
      traffic_on = 1'b1;
      #(late_offset());
      reg_reset_pulse((3300.0 * core_period > 30000.0) ? 3300.0 * core_period : 30000.0);
    end
  join
  if (!cut || frames_received != frames_before + 1)
    error($sformatf("the 30 us reg_rst_n was meant to cut an acknowledge after the core took the frame request, but %0d frames completed during it (request %s)",
                    frames_received - frames_before, cut ? "cut" : "acknowledged"));
  if (cut)
    reg_write(COMMAND, {30'b0, repeated_tag, 1'b1});
  wait_frames(frames_before + 1, 12000);
  wait_frame_closed();
  wait_cycles(3000);
  if (frames_received != frames_before + 1)
    error($sformatf("%0d frames after a frame request cut by a 30 us reg_rst_n and repeated, expected 1",
                    frames_received - frames_before));

  // Mask writes cut by reg_rst_n while the pins take arbitrary values
  sink_stall_percent = 20;
  traffic_on = 1'b0;
  wait_bus_empty();
  reg_write(CONTROL, 32'h0);
  for (int attempt = 0; attempt < 3; attempt++) begin
    column = 85 * attempt + random_below(80);
    columns.push_back(column);
    column_data.push_back(random_mask());
    pins_arbitrary = 1'b1;
    fork
      reg_access(1'b1, MASK + column, column_data[attempt], value, cut);
      begin
        @(request_raised);
        #(reset_offset(attempt == 0 ? 1 : (attempt == 1 ? span / 2 : span - 2)));
        reg_reset_pulse(reset_length());
      end
    join
    pins_arbitrary = 1'b0;
    reg_read(STATUS, value);
  end
  for (int column_index = 0; column_index < 256; column_index++)
    reg_read(MASK + column_index, value);
  foreach (columns[i]) begin
    reg_write(MASK + columns[i], column_data[i]);
    reg_read(MASK + columns[i], value);
  end
  reg_write(CONTROL, 32'h1);
  traffic_on = 1'b1;
  wait_cycles(1500);
  traffic_on = 1'b0;
  wait_idle(8 * ACCUMULATE_CYCLES);
  for (int address = RECORDS; address <= SHORT; address++)
    reg_read(address, value);
  request_frame();
  wait_frames(frames_received + 1, 12000);
  wait_frame_closed();
endtask

task automatic test_both_resets();
  bit          cut;
  bit [31:0]   value;
  int unsigned span;
  int unsigned kind;

  power_up();
  write_random_masks();
  reg_write(CONTROL, 32'h1);
  sink_stall_percent = 25;
  sink_steady_percent = 50;
  traffic_fail_percent = 60;
  traffic_on = 1'b1;
  start_after_reset = 1'b1;
  for (int i = 0; i < 4; i++)
    reg_read(RECORDS + i, value);
  span = transfer_span();

  // Both resets together, from a random point of activity
  for (int unsigned k = 0; k < span; k++) begin
    kind = (k % 3 == 2) ? 5 : k % 3;
    if (chance(40)) begin
      request_frame();
      wait_cycles(random_range(100, 1500));
    end else begin
      wait_cycles(random_range(50, 600));
    end
    repeated_tag = fresh_tag();
    fork
      access_once(kind, cut);
      begin
        @(request_raised);
        #(reset_offset(k));
        both_reset_pulse(reset_length());
      end
    join
    if (cut)
      repeat_access(kind);
    reg_write(CONTROL, 32'h1);
  end

  // Full operation again
  start_after_reset = 1'b0;
  wait_cycles(2500);
  request_frame();
  wait_frames(frames_received + 1, 12000);
  wait_frame_closed();
  traffic_on = 1'b0;
  wait_idle(8 * ACCUMULATE_CYCLES);
  for (int address = RECORDS; address <= SHORT; address++)
    reg_read(address, value);
  request_frame();
  wait_frames(frames_received + 1, 12000);
  wait_frame_closed();
endtask

task automatic finish_test();
  wait_cycles(20);
  if (cases.size() == 0)
    error("model: no case left");
  $display("wdb_tb: %0d core cycles, %0d capture flags, %0d frames, %0d register accesses, %0d core resets, %0d open cases (at most %0d), ack latency up to %0d reg_clk cycles",
           cycle, flag_cycles.size(), frames_received, accesses_done, reset_count, cases.size(), max_cases, ack_latency_max);
  $display("wdb_tb: readout timing checked for %0d frame starts and %0d words, %0d of them held by rd_ready low",
           frame_starts_timed, words_timed, words_held);
  if (error_count == 0)
    $display("BENCH PASS");
  else begin
    $display("wdb_tb: %0d errors", error_count);
    $display("BENCH FAIL");
  end
  $finish;
endtask
