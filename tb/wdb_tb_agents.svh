// Bus driver, traffic, readout sink, register master and port checks

typedef struct packed {
  bit         valid;
  bit         start;
  bit [127:0] data;
  bit [31:0]  record;
  bit [8:0]   column;
} bus_item_t;

bus_item_t   bus_queue[$];
bit          idle_junk = 1'b1;
logic [131:0] replay_words[$];
bit          replay_on = 1'b0;
int unsigned replay_next = 0;
bit          start_after_reset = 1'b0;
int unsigned driven_record = 0;
int          driven_column = -1;
int unsigned record_serial = 0;

// Traffic
bit          traffic_on = 1'b0;
int unsigned traffic_fail_percent = 50;
int unsigned traffic_gap_percent = 5;
int unsigned traffic_short_percent = 10;
int unsigned traffic_idle_max = 40;

// Readout sink
int unsigned sink_stall_percent = 0;
int unsigned sink_long_stall_percent = 0;
bit          sink_stall_last = 1'b0;
int unsigned sink_hold = 0;
bit          sink_last_stalled = 1'b0;
int unsigned sink_steady_percent = 0;
int unsigned sink_steady_from = FRAME_WORDS;
bit          sink_frame_seen = 1'b0;

// Register master
bit          master_busy = 1'b0;
bit          pins_arbitrary = 1'b0;
event        request_raised;
int unsigned ack_latency_max = 0;
int unsigned ack_latency_min = 1000;
real         last_reg_rst_fall = -1.0;
real         last_core_rst_fall = -1.0;
int unsigned accesses_done = 0;

// Samples and masks
function automatic logic [31:0] random_mask();
  int unsigned minimum;
  int unsigned maximum;
  int unsigned low;
  int unsigned high;
  minimum = random_range(1, 40);
  maximum = random_range(200, 254);
  if (chance(50)) begin
    low = random_range(100, 140);
    high = low + random_range(0, 20);
  end else begin
    low = random_range(150, 200);
    high = low - random_range(1, 40);
  end
  return {high[7:0], low[7:0], maximum[7:0], minimum[7:0]};
endfunction

function automatic logic [7:0] passing_sample(logic [31:0] mask);
  int unsigned sample;
  for (int attempt = 0; attempt < 64; attempt++) begin
    sample = random_range(mask[7:0], mask[15:8]);
    if (!(sample >= mask[23:16] && sample <= mask[31:24]))
      return sample[7:0];
  end
  return mask[7:0];
endfunction

function automatic logic [7:0] failing_sample(logic [31:0] mask);
  int unsigned choice;
  for (int attempt = 0; attempt < 16; attempt++) begin
    choice = random_below(3);
    if (choice == 0 && mask[7:0] > 0)
      return random_range(0, mask[7:0] - 1);
    if (choice == 1 && mask[15:8] < 255)
      return random_range(mask[15:8] + 1, 255);
    if (choice == 2 && mask[23:16] <= mask[31:24])
      return random_range(mask[23:16], mask[31:24]);
  end
  return (mask[7:0] > 0) ? 8'd0 : 8'd255;
endfunction

function automatic logic [127:0] record_word(int unsigned column, bit failing);
  logic [127:0] word;
  for (int lane = 0; lane < 16; lane++)
    word[8 * lane +: 8] = passing_sample(masks[column]);
  if (failing)
    word[8 * random_below(16) +: 8] = failing_sample(masks[column]);
  return word;
endfunction

// Records are queued as requests and expanded into bus words by the driver
typedef struct packed {
  bit        failing;
  bit [8:0]  length;
  bit [7:0]  gap_percent;
  bit [31:0] serial;
  bit [15:0] idle_after;
} record_request_t;

record_request_t record_requests[$];

function automatic int unsigned push_record(bit failing, int unsigned length, int unsigned gap_percent);
  record_request_t request;
  record_serial++;
  request.failing = failing;
  request.length = length[8:0];
  request.gap_percent = gap_percent[7:0];
  request.serial = record_serial;
  request.idle_after = '0;
  record_requests.push_back(request);
  return record_serial;
endfunction

function automatic void push_idle(int unsigned count);
  record_request_t request;
  request = '0;
  request.idle_after = count[15:0];
  record_requests.push_back(request);
endfunction

function automatic void expand_request(record_request_t request);
  bus_item_t   item;
  int unsigned fail_column;
  item = '0;
  item.column = 9'h1FF;
  repeat (request.idle_after)
    bus_queue.push_back(item);
  if (request.length == 0)
    return;
  fail_column = random_below(request.length);
  for (int unsigned column = 0; column < request.length; column++) begin
    while (column > 0 && chance(request.gap_percent)) begin
      item = '0;
      item.record = request.serial;
      item.column = 9'h1FF;
      bus_queue.push_back(item);
    end
    item.valid = 1'b1;
    item.start = column == 0;
    item.data = record_word(column, request.failing && column == fail_column);
    item.record = request.serial;
    item.column = column[8:0];
    bus_queue.push_back(item);
  end
endfunction

// Bus driver
initial begin : bus_driver
  bus_item_t   item;
  logic [131:0] line;
  forever begin
    @(posedge core_clk);
    #1.0;
    if (bus_queue.size() == 0 && record_requests.size() > 0)
      expand_request(record_requests.pop_front());
    if (replay_on) begin
      line = replay_words[replay_next];
      sample_valid = line[129];
      record_start = line[128];
      sample_data = line[127:0];
      bus_line = replay_next;
      driven_column = -1;
      replay_next++;
      if (replay_next == replay_words.size())
        replay_on = 1'b0;
    end else if (bus_queue.size() > 0) begin
      item = bus_queue.pop_front();
      sample_valid = item.valid;
      record_start = item.valid ? item.start : random_below(8) == 0;
      sample_data = item.valid ? item.data : random128();
      driven_record = item.record;
      driven_column = item.column == 9'h1FF ? -1 : int'(item.column);
      bus_line = -1;
    end else begin
      sample_valid = idle_junk && chance(30);
      record_start = sample_valid ? 1'b0 : random_below(8) == 0;
      sample_data = random128();
      driven_column = -1;
      bus_line = -1;
    end
  end
end

// A word with record_start in the first cycle after core_rst_n rises
always @(posedge core_rst_n) begin
  if (start_after_reset) begin
    sample_valid = 1'b1;
    record_start = 1'b1;
    sample_data = random128();
  end
end

initial begin : traffic
  int unsigned length;
  forever begin
    @(posedge core_clk);
    if (traffic_on && record_requests.size() < 2) begin
      length = chance(traffic_short_percent) ? random_range(2, 254) : 256;
      void'(push_record(chance(traffic_fail_percent), length, traffic_gap_percent));
      if (traffic_idle_max > 0 && chance(50))
        push_idle(random_range(1, traffic_idle_max));
    end
  end
end

// Readout sink
initial begin : readout_sink
  forever begin
    @(posedge core_clk);
    #1.0;
    if (sink_hold > 0) begin
      sink_hold--;
      rd_ready = 1'b0;
    end else if (sink_stall_last && rx_active && rx_index == FRAME_WORDS - 1 && !sink_last_stalled) begin
      sink_last_stalled = 1'b1;
      sink_hold = random_range(2, 7);
      rd_ready = 1'b0;
    end else if (chance(sink_long_stall_percent)) begin
      sink_hold = random_range(8, 40);
      rd_ready = 1'b0;
    end else begin
      rd_ready = !chance(sink_stall_percent);
    end
    if (rx_active && rx_index < FRAME_WORDS / 2)
      sink_last_stalled = 1'b0;

    // Some frames keep rd_ready high from their first word, or from a word
    // late in the image, through the end. A late start leaves the stall on
    // the last word in place.
    if (rx_active && !sink_frame_seen) begin
      sink_frame_seen = 1'b1;
      sink_steady_from = FRAME_WORDS;
      if (sink_steady_percent > 0 && chance(sink_steady_percent))
        sink_steady_from = chance(50) ? 0 : random_range(IMAGE_WORDS / 2, IMAGE_WORDS);
    end
    if (!rx_active)
      sink_frame_seen = 1'b0;
    if (rx_active && rx_index >= sink_steady_from &&
        !(sink_steady_from > 0 && sink_last_stalled && rx_index == FRAME_WORDS - 1))
      rd_ready = 1'b1;
  end
end

// Register master. The request is held until reg_ack or until reg_rst_n
// cuts it, and a core reset does not cut it.
task automatic master_idle_pins();
  reg_we = random32() % 2;
  reg_addr = random32();
  reg_wdata = random32();
endtask

// The master runs in one process, and reg_access only hands it a request
// and waits. Verilator copies a task's body into every caller, and the
// whole master in each of some hundred callers made a very slow build.
bit        request_valid = 1'b0;
bit        request_write = 1'b0;
bit [8:0]  request_address = '0;
bit [31:0] request_data = '0;
bit [31:0] request_read_data = '0;
bit        request_cut = 1'b0;

task automatic reg_access(input bit write, input bit [8:0] address, input bit [31:0] data,
                          output bit [31:0] read_data, output bit cut);
  while (master_busy)
    @(posedge reg_clk);
  master_busy = 1'b1;
  request_write = write;
  request_address = address;
  request_data = data;
  request_valid = 1'b1;
  wait (!request_valid);
  read_data = request_read_data;
  cut = request_cut;
  master_busy = 1'b0;
endtask

initial begin : register_master
  int          slot;
  int unsigned waited;
  int unsigned limit;
  int unsigned resets_before;
  bit          cut;
  bit [31:0]   read_data;

  forever begin
    wait (request_valid);
    while (!reg_rst_n)
      @(posedge reg_rst_n);
    @(posedge reg_clk);
    #1.0;
    if (!reg_rst_n) begin
      while (!reg_rst_n)
        @(posedge reg_rst_n);
      @(posedge reg_clk);
      #1.0;
    end
    reg_req = 1'b1;
    reg_we = request_write;
    reg_addr = request_address;
    reg_wdata = request_data;
    slot = model_access_begin(request_write, request_address, request_data);
    resets_before = reset_count;
    if (verbose)
      note($sformatf("reg_req raised: %s %03h %08h", request_write ? "write" : "read", request_address, request_data));
    -> request_raised;

    cut = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        cut = 1'b1;
        break;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      waited = (cycle < ack_block_until) ? 0 : waited + 1;
      limit = (reset_count != resets_before) ? 1200 : 200;
      if (waited > limit) begin
        error($sformatf("no reg_ack within %0d reg_clk cycles for the %s of %03h", limit,
                        request_write ? "write" : "read", request_address));
        cut = 1'b1;
        break;
      end
    end

    if (cut) begin
      reg_req = 1'b0;
      model_access_cut(slot, request_write, request_address, request_data);
    end else begin
      if (reset_count == resets_before && waited + 1 > ack_latency_max)
        ack_latency_max = waited + 1;
      if (reset_count == resets_before && waited + 1 < ack_latency_min)
        ack_latency_min = waited + 1;
      #1.0;
      reg_req = 1'b0;
      master_idle_pins();
      model_access_end(slot, request_write, request_address, request_data, read_data);
      accesses_done++;
    end
    if (verbose)
      note($sformatf("access %s %0.3f ns after reg_req rose, read data %08h", cut ? "cut" : "acknowledged",
                     $realtime - access_begin_time, read_data));
    request_read_data = read_data;
    request_cut = cut;
    request_valid = 1'b0;
  end
end

task automatic reg_write(bit [8:0] address, bit [31:0] data);
  bit [31:0] ignored;
  bit        cut;
  do
    reg_access(1'b1, address, data, ignored, cut);
  while (cut);
endtask

task automatic reg_read(input bit [8:0] address, output bit [31:0] data);
  bit cut;
  do
    reg_access(1'b0, address, '0, data, cut);
  while (cut);
endtask

task automatic reg_gap();
  wait_reg_cycles(random_range(0, 4));
endtask

// Pins go to arbitrary values while reg_rst_n is low, if asked
initial begin : arbitrary_pins
  forever begin
    @(posedge reg_clk);
    #1.0;
    if (pins_arbitrary && !reg_rst_n) begin
      reg_req = random32() % 2;
      reg_we = random32() % 2;
      reg_addr = random32();
      reg_wdata = random32();
    end
  end
end

// Resets
initial begin
  model_start();
  last_core_rst_fall = 0.0;
  model_core_fall();
end

always @(negedge core_rst_n) begin
  if (verbose)
    note("core_rst_n falls");
  last_core_rst_fall = $realtime;
  model_core_fall();
end

always @(posedge core_rst_n) begin
  if (verbose)
    note("core_rst_n rises");
  model_core_rise();
end

task automatic core_reset_pulse(real length);
  core_rst_n = 1'b0;
  #(length);
  core_rst_n = 1'b1;
endtask

task automatic reg_reset_pulse(real length);
  reg_rst_n = 1'b0;
  last_reg_rst_fall = $realtime;
  #(length);
  if (pins_arbitrary)
    reg_req = 1'b0;
  reg_rst_n = 1'b1;
endtask

task automatic both_reset_pulse(real length);
  core_rst_n = 1'b0;
  reg_rst_n = 1'b0;
  last_reg_rst_fall = $realtime;
  #(length);
  core_rst_n = 1'b1;
  reg_rst_n = 1'b1;
endtask

// Register port checks, sampled at each reg_clk rising edge
always @(posedge reg_clk) begin
  reg_edge_time = $realtime;
  if (outputs_checked) begin
    if (!reg_ack && reg_rdata != '0)
      error($sformatf("reg_rdata %08h while reg_ack is low, expected 0", reg_rdata));
    if (reg_ack && !reg_req)
      error("reg_ack high with no request held (reg_ack lasts one cycle and answers a held request only)");
    if (reg_ack && !reg_rst_n)
      error("reg_ack high while reg_rst_n is low");
    // The port may still acknowledge an access that the core performed
    // before core_rst_n fell, until the core logic enters reset.
    if (reg_ack && last_core_rst_fall >= 0.0 && $realtime > entry_deadline && cycle < ack_block_until)
      error($sformatf("reg_ack high %0.3f ns after core_rst_n fell, while the core is in reset or initializing (no acknowledge from %0.3f ns after the fall until initialization ends)",
                      $realtime - last_core_rst_fall, entry_deadline - last_core_rst_fall));
    else if (reg_ack && !core_rst_n && access_begin_time > last_core_rst_fall)
      error("reg_ack during the core reset for a request raised after core_rst_n fell");
  end
end

always @(negedge reg_rst_n) begin
  #0.001;
  if (outputs_checked && (reg_ack || reg_rdata != '0))
    error($sformatf("reg_ack %b, reg_rdata %08h while reg_rst_n is low, expected 0", reg_ack, reg_rdata));
end

// Outputs change only just after a rising edge of their clock, except that
// an asynchronous reset may clear the register port's outputs.
always @(reg_ack or reg_rdata) begin
  if (outputs_checked && $realtime != reg_edge_time) begin
    if (!(reg_ack == 1'b0 && reg_rdata == '0 && ($realtime == last_reg_rst_fall || $realtime == last_core_rst_fall)))
      error($sformatf("reg_ack or reg_rdata changed at %0.3f ns, away from a reg_clk rising edge (%0.3f ns)",
                      $realtime, reg_edge_time));
  end
end

always @(capture_flag or rd_valid or rd_last or rd_data) begin
  if (outputs_checked && $realtime != core_edge_time && $realtime != last_core_rst_fall)
    error($sformatf("a core output changed at %0.3f ns, away from a core_clk rising edge (%0.3f ns)",
                    $realtime, core_edge_time));
end
