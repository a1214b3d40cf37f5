// Core reset sequencing. We take core_rst_n in as data through a synchronizer, so that its fall
// first raises core_quiet and the SRAM pin registers load disabled enables. The core logic enters
// reset at a clock edge after that, and only once the register bridge reports that it has stopped
// acknowledging. The rise of core_rst_n releases core_reset_n and core_quiet at the same edge.
module wdb_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic ack_enable,
  output logic core_reset_n,
  output logic core_quiet
);

  logic reset_released;
  logic ack_enable_seen;
  logic quiet;
  logic reset_hold_n;

  // Synchronizers
  // Neither has a reset, because an asynchronous clear would reach the sequencing flops below
  // between clock edges.
  wdb_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_n(1'b1),
    .data_in(core_rst_n),
    .data_out(reset_released)
  );

  wdb_sync u_ack_enable_sync (
    .clock(core_clk),
    .reset_n(1'b1),
    .data_in(ack_enable),
    .data_out(ack_enable_seen)
  );

  // Sequencing
  // These flops have no reset either. While core_rst_n is low they settle within three cycles
  // of both clocks, which the minimum reset length covers.
  always_ff @(posedge core_clk) begin
    quiet <= ~reset_released;
  end

  always_ff @(posedge core_clk) begin
    if (reset_released) begin
      reset_hold_n <= 1'b1;
    end else if (quiet && !ack_enable_seen) begin
      reset_hold_n <= 1'b0;
    end
  end

  // Scan bypass
  assign core_reset_n = test_mode ? core_rst_n : reset_hold_n;
  assign core_quiet = quiet & ~test_mode;

endmodule
