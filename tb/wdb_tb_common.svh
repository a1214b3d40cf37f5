// Constants, random numbers, error reporting and clocks

localparam real REG_PERIOD = 20.0;
localparam real RESET_LENGTH = 160.0;
localparam int  INIT_CYCLES = 512;
localparam int  ACCUMULATE_CYCLES = 1024;
localparam int  FRAME_WORDS = 2112;
localparam int  IMAGE_WORDS = 2048;

// Readout word timing
localparam int  FIRST_FETCH_CYCLES = 15;
localparam int  PAIR_FETCH_CYCLES = 2;
localparam int  EXTREMA_FETCH_CYCLES = 8;
localparam int  FETCH_AHEAD_WORDS = 6;
localparam int  IMAGE_WORD_LATENCY = 4;
localparam int  EXTREMA_WORD_LATENCY = 7;
localparam int  FIRST_WORD_CYCLES = FIRST_FETCH_CYCLES + IMAGE_WORD_LATENCY;

localparam bit [8:0] CONTROL = 9'h000;
localparam bit [8:0] COMMAND = 9'h001;
localparam bit [8:0] STATUS  = 9'h002;
localparam bit [8:0] RECORDS = 9'h004;
localparam bit [8:0] KEPT    = 9'h005;
localparam bit [8:0] DROPPED = 9'h006;
localparam bit [8:0] SHORT   = 9'h007;
localparam bit [8:0] MASK    = 9'h100;

// Model tolerances. The model takes every cycle inside each window as
// possible and keeps the cases that the ports later confirm, so it holds the
// design to these windows rather than to exact cycles.
localparam int INIT_SLACK = 12;
localparam int FRAME_END_LEAD = 24;
localparam int FRAME_END_LAG = 24;
localparam int CUT_EFFECT_CYCLES = 64;
localparam int COUNTER_LAG = 8;
localparam int MAX_CASES = 4096;
localparam int ERROR_LIMIT = 25;

string       test_name = "workload";
int unsigned seed = 1;
real         core_period = 8.695;
real         time_limit_us = 1000.0;

longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
int unsigned     error_count = 0;
int unsigned     cycle = 0;
real             core_edge_time = 0.0;
real             reg_edge_time = 0.0;
bit              outputs_checked = 1'b0;
bit              verbose = 1'b0;

function automatic int unsigned random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 7;
  random_state ^= random_state << 17;
  return random_state[47:16];
endfunction

function automatic int unsigned random_below(int unsigned limit);
  if (limit == 0)
    return 0;
  return random32() % limit;
endfunction

function automatic int unsigned random_range(int unsigned low, int unsigned high);
  return low + random_below(high - low + 1);
endfunction

function automatic bit chance(int unsigned percent);
  return random_below(100) < percent;
endfunction

function automatic logic [127:0] random128();
  return {random32(), random32(), random32(), random32()};
endfunction

function automatic void error(string text);
  error_count++;
  if (error_count <= ERROR_LIMIT)
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
  if (error_count == ERROR_LIMIT)
    $display("ERROR limit reached, further errors are counted only");
endfunction

function automatic void note(string text);
  $display("NOTE at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
endfunction

// Clocks
task automatic start_clocks();
  int unsigned period_ps;
  int unsigned high_ps;
  int unsigned phase_ps;

  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", core_period));
  verbose = $test$plusargs("verbose");
  random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
  repeat (4)
    void'(random32());
  $display("wdb_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

  // The reg_clk phase is random, and an offset of 1 ps modulo 5 ps keeps its
  // edges apart from the 8.695 ns core_clk edges for the whole run.
  period_ps = $rtoi(core_period * 1000.0 + 0.5);
  high_ps = period_ps / 2;
  phase_ps = 5 * random_range(200, 3990) + 1;
  fork
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
    end
    begin
      #(real'(phase_ps) / 1000.0);
      forever begin
        reg_clk = 1'b1;
        #(REG_PERIOD / 2.0);
        reg_clk = 1'b0;
        #(REG_PERIOD / 2.0);
      end
    end
  join_none
endtask

task automatic watchdog();
  #(time_limit_us * 1000.0);
  error($sformatf("watchdog: test %s still running after %0.0f us", test_name, time_limit_us));
  $display("BENCH FAIL");
  $finish;
endtask

task automatic wait_cycles(int unsigned count);
  repeat (count)
    @(posedge core_clk);
endtask

task automatic wait_reg_cycles(int unsigned count);
  repeat (count)
    @(posedge reg_clk);
endtask
