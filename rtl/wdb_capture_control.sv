// Capture control: record outcome, buffer states and choice, write controls and counters.
// The running fail flag collects the word fails of a record as they leave the compare.
// When a record ends in S3, its outcome fills or frees its buffer, and a record start then
// in S2 takes a free buffer in the same cycle, so that its write controls are registered at
// the end of that cycle. Every result of that cycle is worked out ahead for a kept and for
// a passed record, and the compare result of the word in S3 only selects between the two.
module wdb_capture_control (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_quiet,
  input  logic        keep_all,

  input  logic        lookahead_valid,
  input  logic        lookahead_start,
  input  logic        s3_valid,
  input  logic        s3_start,
  input  logic        s3_last,
  input  logic        s3_abandon,
  input  logic        s3_fail,

  input  logic        take_a,
  input  logic        take_b,
  input  logic        release_a,
  input  logic        release_b,

  output logic        buffer_write_a,
  output logic        buffer_write_b,
  output logic        capture_flag,
  output logic [1:0]  buffer_state_a,
  output logic [1:0]  buffer_state_b,
  output logic        buffer_full_a,
  output logic        buffer_full_b,
  output logic        full_older_b,

  output logic [31:0] count_records,
  output logic [31:0] count_kept,
  output logic [31:0] count_dropped,
  output logic [31:0] count_short
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] ACCUMULATING = 2'd3;

  typedef struct packed {
    logic [1:0] state_a;
    logic [1:0] state_b;
    logic       write_a;
    logic       write_b;
    logic       flag;
    logic       dropped;
    logic       prefer_b;
  } outcome_t;

  function automatic logic [1:0] next_state(
    input logic [1:0] state,
    input logic       chosen,
    input logic       record_end,
    input logic       record_kept,
    input logic       taken,
    input logic       released
  );
    logic [1:0] result;
    result = state;
    case (state)
      FREE: begin
        if (chosen)
          result = FILLING;
      end
      FILLING: begin
        if (!chosen && record_end)
          result = record_kept ? FULL : FREE;
      end
      FULL: begin
        if (taken)
          result = ACCUMULATING;
      end
      default: begin
        if (released)
          result = FREE;
      end
    endcase
    return result;
  endfunction

  logic     filling_a;
  logic     filling_b;
  logic     record_end;
  logic     continue_record;
  logic     running_fail;
  logic     prefer_b;
  logic     record_open;
  logic     dropped;
  logic     short_record;
  outcome_t outcome_for [2];
  outcome_t outcome_word_passed;
  outcome_t outcome;

  assign filling_a = (buffer_state_a == FILLING);
  assign filling_b = (buffer_state_b == FILLING);

  // A record start in S2 ends the record in S3, whether that one is complete or not
  assign record_end = s3_last | s3_abandon | lookahead_start;
  assign continue_record = lookahead_valid & ~lookahead_start;

  // Outcomes for a record that is not kept (0) and one that is kept (1)
  for (genvar kept = 0; kept < 2; kept++) begin : g_outcome
    logic record_kept;
    logic free_a;
    logic free_b;
    logic choose_a;
    logic choose_b;

    assign record_kept = s3_last & 1'(kept);

    // Buffer choice, with the outcome of the record in S3 applied
    assign free_a = (buffer_state_a == FREE) | (filling_a & ~record_kept);
    assign free_b = (buffer_state_b == FREE) | (filling_b & ~record_kept);
    assign choose_a = lookahead_start & free_a & (~free_b | ~prefer_b);
    assign choose_b = lookahead_start & free_b & (~free_a | prefer_b);

    assign outcome_for[kept].state_a = next_state(buffer_state_a, choose_a, record_end, record_kept, take_a, release_a);
    assign outcome_for[kept].state_b = next_state(buffer_state_b, choose_b, record_end, record_kept, take_b, release_b);
    assign outcome_for[kept].write_a = ~core_quiet & (choose_a | (continue_record & filling_a));
    assign outcome_for[kept].write_b = ~core_quiet & (choose_b | (continue_record & filling_b));
    assign outcome_for[kept].flag = record_kept & (filling_a | filling_b);
    assign outcome_for[kept].dropped = record_kept & ~filling_a & ~filling_b;
    assign outcome_for[kept].prefer_b = record_kept ? filling_a | (prefer_b & ~filling_b) : prefer_b;
  end

  // Loop closure
  // Only the fail result of the word in S3 arrives late, and it selects last.
  assign outcome_word_passed = (running_fail | keep_all) ? outcome_for[1] : outcome_for[0];
  assign outcome = s3_fail ? outcome_for[1] : outcome_word_passed;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_state_a <= FREE;
      buffer_state_b <= FREE;
      capture_flag <= 1'b0;
      dropped <= 1'b0;
      prefer_b <= 1'b0;
      running_fail <= 1'b0;
    end else begin
      buffer_state_a <= outcome.state_a;
      buffer_state_b <= outcome.state_b;
      capture_flag <= outcome.flag;
      dropped <= outcome.dropped;
      prefer_b <= outcome.prefer_b;
      running_fail <= (s3_valid & s3_fail) | (running_fail & ~s3_start);
    end
  end

  // Write controls
  // They drive macro pins, so they have no reset and load 0 while core_quiet is set.
  always_ff @(posedge core_clk) begin
    buffer_write_a <= outcome.write_a;
    buffer_write_b <= outcome.write_b;
  end

  // Accumulator hand-over
  // The age flag follows every record end, kept or not. It only matters while both
  // buffers are full, and then the latest record end is the one that filled the younger.
  assign buffer_full_a = (buffer_state_a == FULL);
  assign buffer_full_b = (buffer_state_b == FULL);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      full_older_b <= 1'b0;
    end else if (s3_last && filling_a) begin
      full_older_b <= 1'b1;
    end else if (s3_last && filling_b) begin
      full_older_b <= 1'b0;
    end
  end

  // Record counters
  // Kept and dropped records are counted a cycle after their outcome, from registered
  // events, to keep the counter enables off the loop.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_open <= 1'b0;
    end else if (s3_start) begin
      record_open <= 1'b1;
    end else if (s3_last || s3_abandon) begin
      record_open <= 1'b0;
    end
  end

  assign short_record = s3_abandon | (s3_start & record_open);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_records <= 32'd0;
      count_kept <= 32'd0;
      count_dropped <= 32'd0;
      count_short <= 32'd0;
    end else begin
      if (s3_last)
        count_records <= count_records + 32'd1;
      if (capture_flag)
        count_kept <= count_kept + 32'd1;
      if (dropped)
        count_dropped <= count_dropped + 32'd1;
      if (short_record)
        count_short <= count_short + 32'd1;
    end
  end

  // Buffer safety
  buffer_a_written_only_while_filling: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !buffer_write_a || filling_a
  );

  buffer_b_written_only_while_filling: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !buffer_write_b || filling_b
  );

  one_buffer_written: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(buffer_write_a && buffer_write_b)
  );

  buffer_a_taken_only_when_full: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !take_a || buffer_full_a
  );

  buffer_b_taken_only_when_full: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !take_b || buffer_full_b
  );

  buffer_a_released_only_when_accumulating: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !release_a || (buffer_state_a == ACCUMULATING)
  );

  buffer_b_released_only_when_accumulating: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !release_b || (buffer_state_b == ACCUMULATING)
  );

endmodule
