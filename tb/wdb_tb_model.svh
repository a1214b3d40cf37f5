// Cycle model of capture, accumulation and readout, kept as a set of cases
//
// Where the specification bounds a time but does not fix it (a register
// write inside its access, the end of a reset, the end of a frame), every
// possible cycle is kept as its own case. Each cycle the flag, the readout
// words and the register reads prune the cases that disagree with the ports,
// and an error is raised only when no case is left.

typedef struct packed {
  bit             entered;
  bit             init_done;
  bit             run;
  bit             keep_all;
  bit             sticky;
  bit             tag_valid;
  bit             last_tag;
  bit [1:0]       event_done;
  bit             frame_pending;
  bit             frame_running;
  bit [31:0]      frame_start;
  bit [31:0]      frame_low;
  bit [31:0]      frame_high;
  bit             acc_busy;
  bit             acc_buffer;
  bit [31:0]      acc_release;
  bit [31:0]      taken;
  bit [31:0]      clear_base;
  bit [1:0][1:0]  buffer_state;
  bit [1:0][31:0] full_from;
  bit             older_b;
  bit             last_kept_b;
  bit             open;
  bit [7:0]       column;
  bit             fail;
  bit [31:0]      start_index;
  bit [31:0]      choice_at;
  bit             chosen;
  bit             has_buffer;
  bit             buffer;
  bit             done_valid;
  bit [31:0]      done_last;
  bit             done_fail;
  bit             done_has_buffer;
  bit             done_buffer;
  bit [31:0]      done_start;
  bit             flag_valid;
  bit [31:0]      flag_at;
  bit [31:0]      flag_start;
  bit [31:0]      records;
  bit [31:0]      kept;
  bit [31:0]      dropped;
  bit [31:0]      short_count;
} model_state_t;

typedef struct {
  bit        active;
  bit        optional;
  bit        write;
  bit [8:0]  address;
  bit [31:0] data;
  int unsigned first_cycle;
  int unsigned deadline;
} access_event_t;

typedef struct {
  int unsigned low;
  int unsigned high;
  bit          ok;
  int unsigned bad_word;
  logic [63:0] bad_expected;
  logic [63:0] bad_seen;
} frame_candidate_t;

typedef enum int {BRANCH_ENTRY, BRANCH_INIT, BRANCH_EVENT_0, BRANCH_EVENT_1, BRANCH_FRAME_END} branch_t;

model_state_t cases[$];
logic [127:0] bus_log[$];
int unsigned  flagged[$];
int unsigned  flag_cycles[$];
int unsigned  flag_latencies[$];

// Mask table as the register port has left it
logic [31:0] masks[256];
bit          mask_known[256];
bit          mask_uncertain[256];
logic [31:0] mask_alternative[256];
bit          register_run = 1'b0;

// Access effects
access_event_t events[2];
int            read_slot = -1;
bit            read_active = 1'b0;
int unsigned   read_from_cycle = 0;
bit [31:0]     read_values[$];
bit [31:0]     read_values_before[$];
bit            register_run_before = 1'b0;
real           access_begin_time = -1.0;
bit [31:0]     ring_values[16][6][$];

// Core reset windows
bit          entry_open = 1'b0;
real         entry_deadline = 0.0;
real         reset_fall_time = -1.0;
bit          init_open = 1'b0;
int unsigned init_first = 0;
int unsigned init_last = 0;
int unsigned quiet_until = 32'hFFFF_FFFF;
int unsigned ack_block_until = 32'hFFFF_FFFF;
int unsigned reset_count = 0;

// Readout receiver
bit               frame_end_open = 1'b0;
bit               frame_end_has_deadline = 1'b0;
int unsigned      frame_end_deadline = 0;
bit               rx_active = 1'b0;
bit               rx_checked = 1'b0;
int unsigned      rx_index = 0;
int unsigned      rx_first_cycle = 0;
frame_candidate_t rx_candidates[$];
bit               rx_previous_stall = 1'b0;
logic [63:0]      rx_previous_data = '0;
bit               rx_previous_last = 1'b0;
int unsigned      frames_received = 0;
int unsigned      frame_end_cycle = 0;
logic [63:0]      frame_words[FRAME_WORDS];

// Word timing of the running frame: its start, the cycle in which each word
// was taken, the last fetches, and the cycle from which the next word is due
int unsigned      rx_start = 0;
int unsigned      rx_taken[FRAME_WORDS];
int unsigned      pair_fetch = 0;
int unsigned      extrema_fetch = 0;
int unsigned      word_due = 0;
bit               word_late = 1'b0;
int unsigned      words_timed = 0;
int unsigned      words_held = 0;
int unsigned      frame_starts_timed = 0;

// Bus replay bookkeeping
int               bus_line = -1;
int               replay_base = -1;
int unsigned      replay_starts = 0;
int unsigned      start_ordinal[int unsigned];
int unsigned      last_record_end = 0;
bit               last_record_end_valid = 1'b0;
int unsigned      tracked_column = 0;
bit               tracked_open = 1'b0;

bit               dedupe_due = 1'b0;
int unsigned      max_cases = 1;

// Compare
function automatic bit word_fails(logic [127:0] data, int unsigned column);
  logic [31:0] mask;
  logic [7:0]  sample;
  mask = masks[column];
  for (int lane = 0; lane < 16; lane++) begin
    sample = data[8 * lane +: 8];
    if (sample < mask[7:0] || sample > mask[15:8])
      return 1'b1;
    if (sample >= mask[23:16] && sample <= mask[31:24])
      return 1'b1;
  end
  return 1'b0;
endfunction

function automatic model_state_t reset_state();
  model_state_t state;
  state = '0;
  state.entered = 1'b1;
  state.last_kept_b = 1'b1;
  state.taken = flagged.size();
  state.clear_base = flagged.size();
  for (int slot = 0; slot < 2; slot++)
    if (events[slot].active && events[slot].optional)
      state.event_done[slot] = 1'b1;
  return state;
endfunction

function automatic void abandon(inout model_state_t state);
  state.short_count++;
  if (state.has_buffer)
    state.buffer_state[state.buffer] = 2'd0;
  state.open = 1'b0;
  state.column = '0;
  state.fail = 1'b0;
  state.start_index = '0;
  state.choice_at = '0;
  state.chosen = 1'b0;
  state.has_buffer = 1'b0;
  state.buffer = 1'b0;
endfunction

function automatic void apply_access(inout model_state_t state, input bit write, input bit [8:0] address, input bit [31:0] data);
  if (address >= MASK) begin
    if (state.run)
      state.sticky = 1'b1;
    return;
  end
  if (!write)
    return;
  case (address)
    CONTROL: begin
      if (state.run && !data[0] && state.open)
        abandon(state);
      state.run = data[0];
      state.keep_all = data[1];
    end
    COMMAND: begin
      if (data[0] && !state.frame_pending && !state.frame_running && (!state.tag_valid || state.last_tag != data[1])) begin
        state.frame_pending = 1'b1;
        state.tag_valid = 1'b1;
        state.last_tag = data[1];
      end
    end
    STATUS: begin
      if (data[8])
        state.sticky = 1'b0;
    end
    default: ;
  endcase
endfunction

// One core cycle of one case. The state in cycle c and the word on the bus
// in cycle c give the state in cycle c + 1.
function automatic void advance(inout model_state_t state, input int unsigned c, input bit valid, input bit start,
                                input logic [127:0] data, input int unsigned index);
  bit a_ready;
  bit b_ready;
  bit take;
  bit keep;
  bit other;

  if (state.flag_valid && state.flag_at == c) begin
    state.kept++;
    state.flag_valid = 1'b0;
    state.flag_at = '0;
    state.flag_start = '0;
  end
  if (!state.init_done)
    return;

  // Frame start, else take a full buffer
  if (state.frame_pending) begin
    if (!state.acc_busy) begin
      state.frame_pending = 1'b0;
      state.frame_running = 1'b1;
      state.frame_start = c;
      state.frame_low = state.clear_base;
      state.frame_high = state.taken;
      state.clear_base = state.taken;
    end
  end
  if (!state.frame_pending && !state.frame_running && !state.acc_busy) begin
    a_ready = state.buffer_state[0] == 2'd2 && state.full_from[0] <= c;
    b_ready = state.buffer_state[1] == 2'd2 && state.full_from[1] <= c;
    if (a_ready || b_ready) begin
      take = (a_ready && b_ready) ? state.older_b : b_ready;
      state.buffer_state[take] = 2'd3;
      state.full_from[take] = '0;
      state.acc_busy = 1'b1;
      state.acc_buffer = take;
      state.acc_release = c + ACCUMULATE_CYCLES - 1;
      state.taken++;
    end
  end

  // Outcome of the record whose column 255 was on the bus in c - 3
  if (state.done_valid && state.done_last + 3 == c) begin
    keep = state.done_fail || state.keep_all;
    if (keep && state.done_has_buffer) begin
      other = !state.done_buffer;
      state.buffer_state[state.done_buffer] = 2'd2;
      state.full_from[state.done_buffer] = c + 1;
      if (state.buffer_state[other] == 2'd2)
        state.older_b = other;
      state.last_kept_b = state.done_buffer;
      state.flag_valid = 1'b1;
      state.flag_at = c + 1;
      state.flag_start = state.done_start;
    end else if (keep) begin
      state.dropped++;
    end else if (state.done_has_buffer) begin
      state.buffer_state[state.done_buffer] = 2'd0;
    end
    state.done_valid = 1'b0;
    state.done_last = '0;
    state.done_fail = 1'b0;
    state.done_has_buffer = 1'b0;
    state.done_buffer = 1'b0;
    state.done_start = '0;
  end

  // Buffer choice for the record that started in c - 2
  if (state.open && !state.chosen && state.choice_at == c) begin
    state.chosen = 1'b1;
    state.choice_at = '0;
    if (state.buffer_state[0] == 2'd0 && state.buffer_state[1] == 2'd0) begin
      state.has_buffer = 1'b1;
      state.buffer = !state.last_kept_b;
    end else if (state.buffer_state[0] == 2'd0) begin
      state.has_buffer = 1'b1;
      state.buffer = 1'b0;
    end else if (state.buffer_state[1] == 2'd0) begin
      state.has_buffer = 1'b1;
      state.buffer = 1'b1;
    end
    if (state.has_buffer)
      state.buffer_state[state.buffer] = 2'd1;
  end

  // Accumulation ends
  if (state.acc_busy && state.acc_release == c) begin
    state.buffer_state[state.acc_buffer] = 2'd0;
    state.acc_busy = 1'b0;
    state.acc_buffer = 1'b0;
    state.acc_release = '0;
  end

  // Word acceptance
  if (valid && state.run) begin
    if (start) begin
      if (state.open)
        abandon(state);
      state.open = 1'b1;
      state.column = '0;
      state.fail = word_fails(data, 0);
      state.start_index = index;
      state.choice_at = c + 2;
      state.chosen = 1'b0;
      state.has_buffer = 1'b0;
      state.buffer = 1'b0;
    end else if (state.open) begin
      state.column++;
      state.fail = state.fail | word_fails(data, state.column);
      if (state.column == 8'd255) begin
        state.records++;
        state.done_valid = 1'b1;
        state.done_last = c;
        state.done_fail = state.fail;
        state.done_has_buffer = state.has_buffer;
        state.done_buffer = state.buffer;
        state.done_start = state.start_index;
        state.open = 1'b0;
        state.column = '0;
        state.fail = 1'b0;
        state.start_index = '0;
        state.choice_at = '0;
        state.chosen = 1'b0;
        state.has_buffer = 1'b0;
        state.buffer = 1'b0;
      end
    end
  end

  // Forget what no longer matters, so that equal cases merge
  for (int buffer = 0; buffer < 2; buffer++)
    if (state.buffer_state[buffer] != 2'd2 || state.full_from[buffer] <= c + 1)
      state.full_from[buffer] = '0;
  if (!state.frame_pending && !state.frame_running) begin
    state.frame_start = '0;
    if (!rx_active) begin
      state.frame_low = '0;
      state.frame_high = '0;
    end
  end
endfunction

function automatic bit [31:0] status_value(model_state_t state);
  bit [31:0] value;
  value = '0;
  value[0] = state.frame_pending | state.frame_running;
  value[1] = !state.init_done;
  value[3:2] = state.buffer_state[0];
  value[5:4] = state.buffer_state[1];
  value[8] = state.sticky;
  value[9] = state.last_tag;
  value[10] = state.tag_valid;
  return value;
endfunction

function automatic int register_slot(bit [8:0] address);
  case (address)
    CONTROL: return 0;
    STATUS:  return 1;
    RECORDS: return 2;
    KEPT:    return 3;
    DROPPED: return 4;
    SHORT:   return 5;
    default: return -1;
  endcase
endfunction

function automatic bit [31:0] register_value(model_state_t state, int slot);
  case (slot)
    0: return {30'b0, state.keep_all, state.run};
    1: return status_value(state);
    2: return state.records;
    3: return state.kept;
    4: return state.dropped;
    default: return state.short_count;
  endcase
endfunction

function automatic void add_value(ref bit [31:0] values[$], input bit [31:0] value);
  foreach (values[i])
    if (values[i] == value)
      return;
  values.push_back(value);
endfunction

// Case set
function automatic void dedupe();
  model_state_t unique_cases[$];
  bit           seen;
  foreach (cases[i]) begin
    seen = 1'b0;
    foreach (unique_cases[j])
      if (unique_cases[j] == cases[i]) begin
        seen = 1'b1;
        break;
      end
    if (!seen)
      unique_cases.push_back(cases[i]);
  end
  cases = unique_cases;
  if (cases.size() > MAX_CASES) begin
    error($sformatf("model: %0d open cases, more than the bench can follow", cases.size()));
    cases = cases[0:MAX_CASES-1];
  end
  dedupe_due = 1'b0;
endfunction

function automatic bit branch_eligible(branch_t kind, model_state_t state);
  case (kind)
    BRANCH_ENTRY:     return !state.entered;
    BRANCH_INIT:      return state.entered && !state.init_done;
    BRANCH_EVENT_0:   return state.init_done && !state.event_done[0];
    BRANCH_EVENT_1:   return state.init_done && !state.event_done[1];
    default:          return state.frame_running && state.frame_start == 0;
  endcase
endfunction

function automatic void branch_apply(branch_t kind, inout model_state_t state);
  int slot;
  case (kind)
    BRANCH_ENTRY: state = reset_state();
    BRANCH_INIT:  state.init_done = 1'b1;
    BRANCH_EVENT_0, BRANCH_EVENT_1: begin
      slot = (kind == BRANCH_EVENT_0) ? 0 : 1;
      apply_access(state, events[slot].write, events[slot].address, events[slot].data);
      state.event_done[slot] = 1'b1;
    end
    default: begin
      state.frame_running = 1'b0;
    end
  endcase
endfunction

// Each eligible case splits into one where the event happens in this cycle
// and one where it has not happened yet, and a forced event leaves only the first.
function automatic void branch(branch_t kind, bit force_now);
  model_state_t next_cases[$];
  model_state_t changed;
  model_state_t unchanged;
  bit           any;
  any = 1'b0;
  foreach (cases[i]) begin
    if (branch_eligible(kind, cases[i])) begin
      changed = cases[i];
      branch_apply(kind, changed);
      next_cases.push_back(changed);
      // An event that changes nothing but its own mark needs no second case
      unchanged = changed;
      unchanged.event_done = cases[i].event_done;
      if (!force_now && unchanged != cases[i])
        next_cases.push_back(cases[i]);
      any = 1'b1;
    end else begin
      next_cases.push_back(cases[i]);
    end
  end
  cases = next_cases;
  if (any)
    dedupe_due = 1'b1;
endfunction

function automatic void retire_event(int slot);
  foreach (cases[i])
    cases[i].event_done[slot] = 1'b0;
  events[slot].active = 1'b0;
  events[slot].optional = 1'b0;
  dedupe_due = 1'b1;
endfunction

function automatic void branch_phase(int unsigned c);
  if (entry_open) begin
    branch(BRANCH_ENTRY, $realtime >= entry_deadline);
    if ($realtime >= entry_deadline)
      entry_open = 1'b0;
  end
  if (init_open && c >= init_first) begin
    branch(BRANCH_INIT, c >= init_last);
    if (c >= init_last)
      init_open = 1'b0;
  end
  for (int slot = 0; slot < 2; slot++) begin
    if (events[slot].active && events[slot].optional && c > events[slot].deadline)
      retire_event(slot);
    else if (events[slot].active && c >= events[slot].first_cycle)
      branch(slot == 0 ? BRANCH_EVENT_0 : BRANCH_EVENT_1, 1'b0);
  end
  if (frame_end_open) begin
    branch(BRANCH_FRAME_END, frame_end_has_deadline && c >= frame_end_deadline);
    if (frame_end_has_deadline && c >= frame_end_deadline)
      frame_end_open = 1'b0;
  end
  if (dedupe_due)
    dedupe();
endfunction

// Capture flag
function automatic void flag_check(int unsigned c, bit flag);
  model_state_t matching[$];
  bit           predicted;
  int unsigned  expected_last;
  foreach (cases[i]) begin
    predicted = cases[i].flag_valid && cases[i].flag_at == c;
    if (predicted == flag)
      matching.push_back(cases[i]);
  end
  if (matching.size() == 0) begin
    if (flag) begin
      error($sformatf("capture_flag high in cycle %0d, expected low (no kept and stored record has column 255 in cycle %0d)",
                      c, c - 4));
    end else begin
      expected_last = c - 4;
      error($sformatf("capture_flag low in cycle %0d, expected high for the kept record whose column 255 was on the bus in cycle %0d",
                      c, expected_last));
    end
    return;
  end
  cases = matching;
  if (flag && verbose)
    note($sformatf("capture_flag, bus cycle %0d of the replay, record from bus word %0d, %0d open cases", c - replay_base,
                   cases[0].flag_start, cases.size()));
  if (flag) begin
    flagged.push_back(cases[0].flag_start);
    flag_cycles.push_back(c);
    if (last_record_end_valid)
      flag_latencies.push_back(c - last_record_end);
  end
endfunction

// Readout
function automatic logic [63:0] expected_word(int unsigned low, int unsigned high, int unsigned index);
  int unsigned counts[8];
  int unsigned minimum[4];
  int unsigned maximum[4];
  logic [63:0] word;
  logic [127:0] data;
  int unsigned column;
  int unsigned group;
  int unsigned sample;
  word = '0;
  if (index < IMAGE_WORDS) begin
    column = index / 8;
    group = index % 8;
    for (int i = 0; i < 8; i++)
      counts[i] = 0;
    for (int unsigned record = low; record < high; record++) begin
      data = bus_log[flagged[record] + column];
      for (int lane = 0; lane < 16; lane++) begin
        sample = data[8 * lane +: 8];
        if (sample / 32 == group)
          counts[(sample / 4) % 8]++;
      end
    end
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = (counts[i] > 255) ? 8'd255 : counts[i][7:0];
  end else begin
    for (int k = 0; k < 4; k++) begin
      minimum[k] = 255;
      maximum[k] = 0;
      column = 4 * (index - IMAGE_WORDS) + k;
      for (int unsigned record = low; record < high; record++) begin
        data = bus_log[flagged[record] + column];
        for (int lane = 0; lane < 16; lane++) begin
          sample = data[8 * lane +: 8];
          if (sample < minimum[k])
            minimum[k] = sample;
          if (sample > maximum[k])
            maximum[k] = sample;
        end
      end
      word[16 * k +: 8] = minimum[k][7:0];
      word[16 * k + 8 +: 8] = maximum[k][7:0];
    end
  end
  return word;
endfunction

// Frame start. Every case whose frame started FIRST_WORD_CYCLES ago must see
// the first word now, so a case that does not is dropped.
function automatic void frame_start_check(int unsigned c);
  model_state_t waiting[$];
  int unsigned  missed_start;
  bit           missed;
  missed = 1'b0;
  missed_start = 0;
  foreach (cases[i])
    if (cases[i].frame_running && cases[i].frame_start != 0 && cases[i].frame_start + FIRST_WORD_CYCLES == c) begin
      missed = 1'b1;
      missed_start = cases[i].frame_start;
    end else begin
      waiting.push_back(cases[i]);
    end
  if (!missed)
    return;
  if (waiting.size() == 0) begin
    error($sformatf("rd_valid low in cycle %0d, expected the first word of the frame that started in cycle %0d",
                    c, missed_start));
    return;
  end
  cases = waiting;
  dedupe_due = 1'b1;
endfunction

// Cycle from which word index is due, by the fetch rules of the readout
function automatic void plan_word(int unsigned index);
  int unsigned ready;
  int unsigned ahead;
  ahead = (index < IMAGE_WORDS) ? (index | 1) : index;
  if (index < IMAGE_WORDS && index % 2 == 1) begin
    ready = pair_fetch + IMAGE_WORD_LATENCY + 1;
  end else begin
    if (index == 0)
      pair_fetch = rx_start + FIRST_FETCH_CYCLES;
    else if (index < IMAGE_WORDS)
      pair_fetch = pair_fetch + PAIR_FETCH_CYCLES;
    else if (index == IMAGE_WORDS)
      extrema_fetch = pair_fetch + PAIR_FETCH_CYCLES;
    else
      extrema_fetch = extrema_fetch + EXTREMA_FETCH_CYCLES;

    // At most FETCH_AHEAD_WORDS words are fetched and not yet taken
    if (ahead >= FETCH_AHEAD_WORDS) begin
      if (index < IMAGE_WORDS && rx_taken[ahead - FETCH_AHEAD_WORDS] + 1 > pair_fetch)
        pair_fetch = rx_taken[ahead - FETCH_AHEAD_WORDS] + 1;
      if (index >= IMAGE_WORDS && rx_taken[ahead - FETCH_AHEAD_WORDS] + 1 > extrema_fetch)
        extrema_fetch = rx_taken[ahead - FETCH_AHEAD_WORDS] + 1;
    end
    ready = (index < IMAGE_WORDS) ? pair_fetch + IMAGE_WORD_LATENCY : extrema_fetch + EXTREMA_WORD_LATENCY;
  end
  word_due = ready;
  if (index > 0 && rx_taken[index - 1] + 1 > word_due)
    word_due = rx_taken[index - 1] + 1;
  word_late = 1'b0;
endfunction

function automatic void start_frame(int unsigned c);
  model_state_t running[$];
  model_state_t started[$];
  bit           seen;
  frame_candidate_t candidate;
  rx_active = 1'b1;
  rx_index = 0;
  rx_first_cycle = c;
  rx_start = c - FIRST_WORD_CYCLES;
  plan_word(0);
  rx_candidates.delete();
  foreach (cases[i])
    if (cases[i].frame_running && cases[i].frame_start != 0) begin
      running.push_back(cases[i]);
      if (cases[i].frame_start == rx_start)
        started.push_back(cases[i]);
    end
  if (running.size() == 0) begin
    rx_checked = 1'b0;
    error($sformatf("rd_valid high in cycle %0d with no frame requested and started", c));
    return;
  end
  if (started.size() == 0) begin
    error($sformatf("first frame word in cycle %0d, expected in cycle %0d, %0d cycles after the frame start",
                    c, running[0].frame_start + FIRST_WORD_CYCLES, FIRST_WORD_CYCLES));
    started = running;
  end else begin
    frame_starts_timed++;
  end
  rx_checked = 1'b1;
  cases = started;
  foreach (cases[i]) begin
    cases[i].frame_start = '0;
    seen = 1'b0;
    foreach (rx_candidates[j])
      if (rx_candidates[j].low == cases[i].frame_low && rx_candidates[j].high == cases[i].frame_high)
        seen = 1'b1;
    if (!seen) begin
      candidate.low = cases[i].frame_low;
      candidate.high = cases[i].frame_high;
      candidate.ok = 1'b1;
      candidate.bad_word = 0;
      candidate.bad_expected = '0;
      candidate.bad_seen = '0;
      rx_candidates.push_back(candidate);
    end
  end
  dedupe_due = 1'b1;
endfunction

function automatic void check_frame_word(int unsigned index, logic [63:0] data);
  logic [63:0] expected;
  frame_words[index] = data;
  if (!rx_checked)
    return;
  foreach (rx_candidates[i]) begin
    if (!rx_candidates[i].ok)
      continue;
    expected = expected_word(rx_candidates[i].low, rx_candidates[i].high, index);
    if (expected != data) begin
      rx_candidates[i].ok = 1'b0;
      rx_candidates[i].bad_word = index;
      rx_candidates[i].bad_expected = expected;
      rx_candidates[i].bad_seen = data;
    end
  end
endfunction

function automatic void finish_frame(int unsigned c);
  model_state_t matching[$];
  bit           good;
  rx_active = 1'b0;
  frames_received++;
  frame_end_cycle = c;
  if (!frame_end_open) begin
    frame_end_open = 1'b1;
  end
  frame_end_has_deadline = 1'b1;
  frame_end_deadline = c + FRAME_END_LAG;
  if (!rx_checked)
    return;
  foreach (cases[i]) begin
    good = 1'b0;
    foreach (rx_candidates[j])
      if (rx_candidates[j].ok && rx_candidates[j].low == cases[i].frame_low && rx_candidates[j].high == cases[i].frame_high)
        good = 1'b1;
    if (good)
      matching.push_back(cases[i]);
  end
  if (matching.size() == 0) begin
    error($sformatf("frame %0d, word %0d (%s): rd_data %016h, expected %016h (image of %0d stored records)",
                    frames_received, rx_candidates[0].bad_word,
                    rx_candidates[0].bad_word < IMAGE_WORDS ?
                      $sformatf("column %0d, rows %0d to %0d", rx_candidates[0].bad_word / 8,
                                8 * (rx_candidates[0].bad_word % 8), 8 * (rx_candidates[0].bad_word % 8) + 7) :
                      $sformatf("extrema of columns %0d to %0d", 4 * (rx_candidates[0].bad_word - IMAGE_WORDS),
                                4 * (rx_candidates[0].bad_word - IMAGE_WORDS) + 3),
                    rx_candidates[0].bad_seen, rx_candidates[0].bad_expected,
                    rx_candidates[0].high - rx_candidates[0].low));
    return;
  end
  cases = matching;
  dedupe_due = 1'b1;
endfunction

function automatic void readout_check(int unsigned c);
  bit cut_window;
  bit quiet_window;
  bit held;
  cut_window = reset_fall_time >= 0.0 && $realtime <= entry_deadline;
  quiet_window = reset_fall_time >= 0.0 && $realtime > entry_deadline && c < quiet_until;

  if (!outputs_checked)
    return;
  if (quiet_window && rd_valid)
    error("rd_valid high while the core is in reset or initializing");
  if (quiet_window && capture_flag)
    error("capture_flag high while the core is in reset or initializing");
  if (!rd_valid && (rd_data != '0 || rd_last))
    error($sformatf("rd_data %016h and rd_last %b while rd_valid is low, expected 0", rd_data, rd_last));
  if (cut_window || quiet_window) begin
    rx_previous_stall = 1'b0;
    rx_active = 1'b0;
    return;
  end
  held = rx_previous_stall;
  if (rx_previous_stall && !(rd_valid && rd_data == rx_previous_data && rd_last == rx_previous_last))
    error($sformatf("readout word changed while stalled: rd_valid %b, rd_data %016h, rd_last %b; held word %016h, rd_last %b",
                    rd_valid, rd_data, rd_last, rx_previous_data, rx_previous_last));
  rx_previous_stall = rd_valid && !rd_ready;
  rx_previous_data = rd_data;
  rx_previous_last = rd_last;

  // Word timing. The word at the head of the stream turns valid exactly in
  // the cycle that the fetch rules give, and holds until it is taken.
  if (!rd_valid) begin
    if (rx_active && c >= word_due && !word_late) begin
      word_late = 1'b1;
      error($sformatf("rd_valid low in cycle %0d, frame word %0d was due in cycle %0d (%0d cycles after the frame start)",
                      c, rx_index, word_due, word_due - rx_start));
    end
    if (!rx_active)
      frame_start_check(c);
    return;
  end
  if (!rx_active) begin
    start_frame(c);
  end else if (!held && c != word_due && !word_late) begin
    error($sformatf("frame word %0d valid in cycle %0d, due in cycle %0d (%0d cycles after the frame start)",
                    rx_index, c, word_due, word_due - rx_start));
  end

  if (rx_index >= FRAME_WORDS - FRAME_END_LEAD - 1 && !frame_end_open) begin
    frame_end_open = 1'b1;
    frame_end_has_deadline = 1'b0;
  end
  if (rd_ready) begin
    if (rd_last != (rx_index == FRAME_WORDS - 1))
      error($sformatf("rd_last %b on frame word %0d", rd_last, rx_index));
    check_frame_word(rx_index, rd_data);
    rx_taken[rx_index] = c;
    words_timed++;
    if (c > word_due)
      words_held++;
    rx_index++;
    if (rx_index == FRAME_WORDS)
      finish_frame(c);
    else
      plan_word(rx_index);
  end
endfunction

// Register values for reads
function automatic void read_collect(int unsigned c);
  int        entry;
  bit [31:0] values[$];
  entry = c % 16;
  // A local queue per slot, since Verilator passes an element of the ring
  // as one shared reference for every slot
  for (int slot = 0; slot < 6; slot++) begin
    values.delete();
    foreach (cases[i])
      if (cases[i].init_done)
        add_value(values, register_value(cases[i], slot));
    ring_values[entry][slot] = values;
  end
  if (!read_active)
    return;
  values = ring_values[entry][read_slot];
  if (c >= read_from_cycle)
    foreach (values[i])
      add_value(read_values, values[i]);
  if (reset_fall_time >= 0.0 && $realtime <= entry_deadline)
    foreach (values[i])
      add_value(read_values_before, values[i]);
endfunction

// Cycle monitor
function automatic void monitor_cycle(int unsigned c);
  bit           valid;
  bit           start;
  logic [127:0] data;
  int unsigned  index;
  model_state_t state;

  valid = sample_valid;
  start = record_start;
  data = sample_data;
  index = bus_log.size();
  if (valid)
    bus_log.push_back(data);

  // Replay positions and record ends on the bus, for the case files and figures
  if (bus_line == 0 && replay_base < 0)
    replay_base = c;
  if (valid && start && bus_line >= 0) begin
    start_ordinal[index] = replay_starts;
    replay_starts++;
  end
  if (valid && cases.size() > 0 && cases[0].run && cases[0].init_done) begin
    if (start) begin
      tracked_open = 1'b1;
      tracked_column = 0;
    end else if (tracked_open) begin
      tracked_column++;
      if (tracked_column == 255) begin
        tracked_open = 1'b0;
        last_record_end = c;
        last_record_end_valid = 1'b1;
      end
    end
  end

  branch_phase(c);
  if (outputs_checked)
    flag_check(c, capture_flag);
  readout_check(c);
  read_collect(c);
  foreach (cases[i]) begin
    state = cases[i];
    advance(state, c, valid, start, data, index);
    cases[i] = state;
  end
  if (dedupe_due || (c % 32) == 0)
    dedupe();
  if (cases.size() > max_cases) begin
    max_cases = cases.size();
    if (verbose)
      note($sformatf("model: %0d open cases", max_cases));
  end
endfunction

always @(posedge core_clk) begin
  cycle++;
  core_edge_time = $realtime;
  monitor_cycle(cycle);
end

// Interface for the register master and the reset tasks
function automatic int model_access_begin(bit write, bit [8:0] address, bit [31:0] data);
  int        slot;
  int        entry;
  bit [31:0] values[$];
  bit affects_cases;
  slot = -1;
  access_begin_time = $realtime;
  affects_cases = (write && (address == CONTROL || address == COMMAND || address == STATUS)) || address >= MASK;
  if (affects_cases) begin
    if (!events[0].active)
      slot = 0;
    else if (!events[1].active)
      slot = 1;
    else begin
      slot = events[0].optional ? 0 : 1;
      retire_event(slot);
    end
    events[slot].active = 1'b1;
    events[slot].optional = 1'b0;
    events[slot].write = write;
    events[slot].address = address;
    events[slot].data = data;
    events[slot].first_cycle = cycle + 1;
    events[slot].deadline = 0;
  end
  read_active = 1'b0;
  read_values.delete();
  if (!write && register_slot(address) >= 0) begin
    read_active = 1'b1;
    read_slot = register_slot(address);
    read_from_cycle = 0;
    if (reset_fall_time >= 0.0 && cycle < quiet_until) begin
      read_from_cycle = quiet_until;
    end else begin
      for (int back = COUNTER_LAG; back >= 0; back--) begin
        entry = (cycle - back) % 16;
        values = ring_values[entry][read_slot];
        foreach (values[i])
          add_value(read_values, values[i]);
      end
    end
  end
  return slot;
endfunction

function automatic string value_list(bit [31:0] values[$]);
  string text;
  text = "";
  foreach (values[i])
    text = {text, (i == 0) ? "" : ", ", $sformatf("%08h", values[i])};
  return text;
endfunction

function automatic void model_access_end(int slot, bit write, bit [8:0] address, bit [31:0] data, bit [31:0] read_data);
  model_state_t applied[$];
  model_state_t state;
  int           column;
  bit           found;
  bit           before_reset;
  bit           run_seen;

  // An access acknowledged after core_rst_n fell, before the core logic
  // entered reset, was performed before the reset.
  before_reset = reset_fall_time >= 0.0 && access_begin_time < reset_fall_time && $realtime - 1.0 <= entry_deadline;
  run_seen = before_reset ? register_run_before : register_run;
  if (before_reset) begin
    if (slot >= 0) begin
      foreach (cases[i])
        if (!cases[i].entered && !cases[i].event_done[slot]) begin
          state = cases[i];
          apply_access(state, write, address, data);
          state.event_done[slot] = 1'b1;
          cases[i] = state;
        end
      retire_event(slot);
      slot = -1;
    end
    read_values = read_values_before;
  end

  // Every case must have taken the access by its acknowledge
  if (slot >= 0) begin
    foreach (cases[i])
      if (cases[i].event_done[slot])
        applied.push_back(cases[i]);
    if (applied.size() == 0) begin
      error($sformatf("model: acknowledge of the access to %03h came before the core could perform it", address));
      foreach (cases[i])
        if (!cases[i].event_done[slot]) begin
          state = cases[i];
          apply_access(state, write, address, data);
          state.event_done[slot] = 1'b1;
          cases[i] = state;
        end
    end else begin
      cases = applied;
    end
    retire_event(slot);
  end

  // Read data
  if (!write) begin
    if (verbose && read_active)
      note($sformatf("read of %03h returned %08h, model values %s", address, read_data, value_list(read_values)));
    if (read_active) begin
      found = 1'b0;
      foreach (read_values[i])
        if (read_values[i] == read_data)
          found = 1'b1;
      if (!found)
        error($sformatf("read of %03h returned %08h, expected %s", address, read_data,
                        read_values.size() == 0 ? "no value (the core was not running)" : value_list(read_values)));
    end else if (address >= MASK) begin
      column = address - MASK;
      if (run_seen) begin
        if (read_data != 0)
          error($sformatf("read of MASK[%0d] while run is set returned %08h, expected 0 (refused)", column, read_data));
      end else if (mask_uncertain[column]) begin
        if (read_data != masks[column] && read_data != mask_alternative[column])
          error($sformatf("read of MASK[%0d] returned %08h, expected %08h or %08h", column, read_data,
                          masks[column], mask_alternative[column]));
        masks[column] = read_data;
        mask_uncertain[column] = 1'b0;
        mask_known[column] = 1'b1;
      end else if (mask_known[column]) begin
        if (read_data != masks[column])
          error($sformatf("read of MASK[%0d] returned %08h, expected %08h", column, read_data, masks[column]));
      end else begin
        masks[column] = read_data;
        mask_known[column] = 1'b1;
      end
    end else begin
      if (read_data != 0)
        error($sformatf("read of %03h returned %08h, expected 0 (%s)", address, read_data,
                        address == COMMAND ? "COMMAND reads 0" : "unlisted address"));
    end
  end
  read_active = 1'b0;
  read_values.delete();

  // Register file as the port leaves it
  if (write && address == CONTROL && !before_reset)
    register_run = data[0];
  if (write && address >= MASK && !run_seen) begin
    column = address - MASK;
    masks[column] = data;
    mask_known[column] = 1'b1;
    mask_uncertain[column] = 1'b0;
  end
endfunction

// An access cut by reg_rst_n may still be completed by the core shortly after
function automatic void model_access_cut(int slot, bit write, bit [8:0] address, bit [31:0] data);
  int column;
  if (slot >= 0) begin
    events[slot].optional = 1'b1;
    events[slot].deadline = cycle + CUT_EFFECT_CYCLES;
  end
  read_active = 1'b0;
  read_values.delete();
  if (write && address >= MASK && !register_run) begin
    column = address - MASK;
    if (!mask_uncertain[column] || mask_alternative[column] != data) begin
      if (mask_uncertain[column])
        note($sformatf("MASK[%0d] has two cut writes outstanding", column));
      mask_alternative[column] = data;
      mask_uncertain[column] = 1'b1;
    end
  end
endfunction

function automatic void model_core_fall();
  reset_fall_time = $realtime;
  entry_deadline = $realtime + 4.0 * REG_PERIOD + 8.0 * core_period;
  entry_open = 1'b1;
  init_open = 1'b0;
  quiet_until = 32'hFFFF_FFFF;
  ack_block_until = 32'hFFFF_FFFF;
  reset_count++;
  foreach (cases[i])
    cases[i].entered = 1'b0;
  read_values_before = read_values;
  if (read_active) begin
    read_values.delete();
    read_from_cycle = 32'hFFFF_FFFF;
  end
  register_run_before = register_run;
  register_run = 1'b0;
  frame_end_open = 1'b0;
  rx_active = 1'b0;
  rx_previous_stall = 1'b0;
  tracked_open = 1'b0;
endfunction

function automatic void model_core_rise();
  int unsigned rise_cycle;
  rise_cycle = cycle + 1;
  if (entry_open) begin
    error("model: core_rst_n rose before the core must have entered reset");
    branch(BRANCH_ENTRY, 1'b1);
    entry_open = 1'b0;
  end
  init_first = rise_cycle + INIT_CYCLES;
  init_last = init_first + INIT_SLACK;
  init_open = 1'b1;
  quiet_until = rise_cycle + INIT_CYCLES;
  ack_block_until = rise_cycle + INIT_CYCLES;
  if (read_active)
    read_from_cycle = quiet_until;
endfunction

function automatic void model_start();
  model_state_t state;
  for (int column = 0; column < 256; column++) begin
    masks[column] = '0;
    mask_known[column] = 1'b0;
    mask_uncertain[column] = 1'b0;
    mask_alternative[column] = '0;
  end
  events[0] = '{default: 0};
  events[1] = '{default: 0};
  state = reset_state();
  cases.delete();
  cases.push_back(state);
endfunction

// Queries for the tests
function automatic bit model_idle();
  foreach (cases[i])
    if (cases[i].open || cases[i].done_valid || cases[i].flag_valid || cases[i].acc_busy ||
        cases[i].buffer_state[0] != 2'd0 || cases[i].buffer_state[1] != 2'd0 ||
        cases[i].frame_pending || cases[i].frame_running || !cases[i].init_done)
      return 1'b0;
  return !rx_active && !frame_end_open;
endfunction

function automatic bit model_accumulator_idle();
  foreach (cases[i])
    if (cases[i].acc_busy || cases[i].buffer_state[0] == 2'd2 || cases[i].buffer_state[1] == 2'd2 ||
        cases[i].frame_pending || cases[i].frame_running)
      return 1'b0;
  return !rx_active && !frame_end_open;
endfunction

function automatic bit model_frame_busy();
  foreach (cases[i])
    if (cases[i].frame_pending || cases[i].frame_running)
      return 1'b1;
  return rx_active || frame_end_open;
endfunction
