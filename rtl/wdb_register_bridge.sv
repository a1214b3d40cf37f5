// Register port front end on reg_clk, with a four-phase handshake to the register file on core_clk.
// A request loads the held fields and raises the request level, which the core sees through a
// synchronizer. The core answers with its acknowledge level, and reg_ack pulses for one cycle when
// that level arrives here, unless the synchronized core_rst_n shows the core going into reset.
module wdb_register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core reset, seen from reg_clk
  input  logic        core_rst_n,
  output logic        ack_enable,

  // Core side
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        access_request,
  output logic        access_write,
  output logic [8:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_ack,
  input  logic [31:0] access_read_data
);

  logic reset_released;
  logic reg_reset_n;
  logic core_alive;
  logic ack_seen;
  logic request_level;
  logic request_start;
  logic request_done;
  logic field_clock;

  // Register port reset
  wdb_sync u_reset_sync (
    .clock(reg_clk),
    .reset_n(reg_rst_n),
    .data_in(1'b1),
    .data_out(reset_released)
  );

  assign reg_reset_n = test_mode ? reg_rst_n : reset_released;

  // Acknowledge block
  // This chain has no reset. A block reported during reg_rst_n could be stale by the time the
  // core acts on it, so the report follows core_rst_n alone.
  wdb_sync u_core_reset_sync (
    .clock(reg_clk),
    .reset_n(1'b1),
    .data_in(core_rst_n),
    .data_out(core_alive)
  );

  // The report lags core_alive by one cycle, so that a reg_ack raised just before the block
  // has ended by the time the core enters reset.
  always_ff @(posedge reg_clk) begin
    ack_enable <= core_alive;
  end

  // Handshake synchronizers
  // The acknowledge chain has no reset either, so that after reg_rst_n it still shows an
  // acknowledge that the core raised for a request cut by that reset.
  wdb_sync u_ack_sync (
    .clock(reg_clk),
    .reset_n(1'b1),
    .data_in(access_ack),
    .data_out(ack_seen)
  );

  wdb_sync u_request_sync (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(request_level),
    .data_out(access_request)
  );

  // Request level and acknowledge
  assign request_start = reg_req & ~request_level & ~ack_seen;
  assign request_done = request_level & ack_seen & core_alive;

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
    end else if (request_start) begin
      request_level <= 1'b1;
    end else if (request_done) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request_done;
      reg_rdata <= request_done ? access_read_data : '0;
    end
  end

  // Held fields
  // No reset here: the core may still be taking these in when reg_rst_n falls. They load only
  // when a request starts with the handshake idle.
  wdb_clock_gate u_field_gate (
    .clock(reg_clk),
    .enable(request_start),
    .test_enable(scan_en),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    access_write <= reg_we;
    access_address <= reg_addr;
    access_write_data <= reg_wdata;
  end

endmodule
