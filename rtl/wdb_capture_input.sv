// Port registers (S1) and S2 stage of the capture pipeline, with the mask table.
// A word is accepted while run is set and initialization has ended, as column 0 when it
// carries record_start and otherwise as the next column of an open record. The mask table
// is addressed with that column at the same edge that loads S1, so the mask word leaves the
// macro in the cycle the sample word sits in S2. While run is clear the register file
// reaches the table through the same pin registers.
module wdb_capture_input (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_quiet,
  input  logic         scan_en,
  input  logic         run,
  input  logic         core_ready,

  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  input  logic         record_start,

  input  logic         mask_request,
  input  logic         mask_write,
  input  logic [7:0]   mask_index,
  input  logic [31:0]  mask_write_data,
  output logic         mask_done,
  output logic [31:0]  mask_read_data,

  output logic         s2_valid,
  output logic         s2_start,
  output logic         s2_last,
  output logic         s2_abandon,
  output logic [7:0]   s2_column,
  output logic [127:0] s2_data,
  output logic [31:0]  s2_mask
);

  logic         capture_enabled;
  logic         record_open;
  logic [7:0]   next_column;
  logic [7:0]   column;
  logic         accept;
  logic         abandon;

  logic         s1_valid;
  logic         s1_start;
  logic         s1_last;
  logic         s1_abandon;
  logic [7:0]   s1_column;
  logic [127:0] s1_data;
  logic         s1_clock;
  logic         s2_clock;

  logic         mask_sram_enable;
  logic         mask_sram_write;
  logic [7:0]   mask_sram_address;
  logic [31:0]  mask_sram_write_data;
  logic         mask_pending;

  // Word acceptance
  // Capture also stops while core_quiet is set, since the mask table is no longer read.
  assign capture_enabled = run & core_ready & ~core_quiet;
  assign column = record_start ? 8'd0 : next_column;
  assign accept = sample_valid & capture_enabled & (record_start | record_open);
  assign abandon = record_open & ~capture_enabled;

  // Column counter
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_open <= 1'b0;
      next_column <= 8'd0;
    end else if (accept) begin
      record_open <= (column != 8'd255);
      next_column <= column + 8'd1;
    end else if (abandon) begin
      record_open <= 1'b0;
    end
  end

  // S1 port registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
      s1_last <= 1'b0;
      s1_abandon <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_start <= accept & record_start;
      s1_last <= accept & (column == 8'd255);
      s1_abandon <= abandon;
    end
  end

  wdb_clock_gate u_s1_clock_gate (
    .clock       (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_column <= column;
    s1_data <= sample_data;
  end

  // S2 stage
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
      s2_last <= 1'b0;
      s2_abandon <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_start <= s1_start;
      s2_last <= s1_last;
      s2_abandon <= s1_abandon;
    end
  end

  wdb_clock_gate u_s2_clock_gate (
    .clock       (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_column <= s1_column;
    s2_data <= s1_data;
  end

  // Mask table pins
  // These registers have no reset, so that a core reset can never cut an access in
  // the macro's sampling window. While core_quiet is set they load a disabled enable.
  always_ff @(posedge core_clk) begin
    mask_sram_enable <= ~core_quiet & (accept | mask_request);
    if (accept) begin
      mask_sram_write <= 1'b0;
      mask_sram_address <= column;
    end else begin
      mask_sram_write <= mask_write;
      mask_sram_address <= mask_index;
    end
    mask_sram_write_data <= mask_write_data;
  end

  wdb_sram_256x32 u_mask_sram (
    .clock      (core_clk),
    .enable     (mask_sram_enable),
    .write      (mask_sram_write),
    .address    (mask_sram_address),
    .write_data (mask_sram_write_data),
    .read_data  (s2_mask)
  );

  // Register file access
  // An access dropped by core_quiet is never reported done, so it cannot be acknowledged.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mask_pending <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      mask_pending <= mask_request & ~core_quiet;
      mask_done <= mask_pending;
    end
  end

  assign mask_read_data = s2_mask;

  // The register file asks for the table only while run is clear
  mask_access_while_idle: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(mask_request && accept)
  );

endmodule
