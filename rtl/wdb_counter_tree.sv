// Counter tree: the hit count of every image row in one column of 16 samples.
// Each sample's row code (its upper six bits) is registered as two one-hot groups of 8, so
// that a row match is one AND and no register bit drives more than 8 rows. Each row is then
// counted with (6,3) counters whose 3-bit results are added, as in "MAC unit suitable for
// Reconfigurable Systems based on 6-Input LUT", Section II, and the accumulator loads the
// counts into the hit register at its slot edge.
module wdb_counter_tree (
  input  logic               core_clk,
  input  logic               scan_en,
  input  logic               sample_load,
  input  logic [127:0]       samples,
  input  logic               hit_load,
  output logic [63:0][4:0]   hit_count
);

  localparam int ROWS = 64;
  localparam int SAMPLES = 16;

  logic                     sample_clock;
  logic                     hit_clock;
  logic [SAMPLES-1:0][7:0]  row_group;
  logic [SAMPLES-1:0][7:0]  row_offset;
  logic [ROWS-1:0][4:0]     count;

  function automatic logic [2:0] count_six(input logic [5:0] bits);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 6; i++)
      total = total + 3'(bits[i]);
    return total;
  endfunction

  // Decoded row codes
  wdb_clock_gate u_sample_gate (
    .clock       (core_clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    for (int i = 0; i < SAMPLES; i++) begin
      row_group[i] <= 8'b1 << samples[8*i+5 +: 3];
      row_offset[i] <= 8'b1 << samples[8*i+2 +: 3];
    end
  end

  // Row counts
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [SAMPLES-1:0] match;
      for (int i = 0; i < SAMPLES; i++)
        match[i] = row_group[i][row / 8] & row_offset[i][row % 8];
      count[row] = 5'(count_six(match[5:0])) + 5'(count_six(match[11:6])) + 5'(count_six({2'b00, match[15:12]}));
    end
  end

  // Hit register
  wdb_clock_gate u_hit_gate (
    .clock       (core_clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clock (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    hit_count <= count;
  end

endmodule
