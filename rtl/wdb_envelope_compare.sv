// S3 stage of the capture pipeline and the envelope compare.
// The S2 word and its mask are registered here, and in the next cycle each of the 16
// samples is tested against the column's outer limits and inner band. The lane results
// are ORed into s3_fail, which closes the capture loop in the capture control. The fail
// result is only meaningful while s3_valid is set.
module wdb_envelope_compare (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         s2_valid,
  input  logic         s2_start,
  input  logic         s2_last,
  input  logic         s2_abandon,
  input  logic [7:0]   s2_column,
  input  logic [127:0] s2_data,
  input  logic [31:0]  s2_mask,

  output logic         lookahead_valid,
  output logic         lookahead_start,

  output logic         s3_valid,
  output logic         s3_start,
  output logic         s3_last,
  output logic         s3_abandon,
  output logic [7:0]   s3_column,
  output logic [127:0] s3_data,
  output logic         s3_fail
);

  localparam int LANES = 16;
  localparam int MASK_COPIES = 4;
  localparam int LANES_PER_COPY = LANES / MASK_COPIES;

  logic [127:0]                  compare_sample;
  logic [MASK_COPIES-1:0][31:0]  compare_mask;
  logic [LANES-1:0]              lane_fail;

  // Look-ahead for the buffer choice
  assign lookahead_valid = s2_valid;
  assign lookahead_start = s2_start;

  // S3 word tags
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      s3_valid <= 1'b0;
      s3_start <= 1'b0;
      s3_last <= 1'b0;
      s3_abandon <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_start <= s2_start;
      s3_last <= s2_last;
      s3_abandon <= s2_abandon;
    end
  end

  // Buffer write data and address
  always_ff @(posedge core_clk) begin
    s3_column <= s2_column;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    s3_data <= s2_data;
  end

  // Compare operands
  // The sample word is registered a second time for the comparators, so the long write
  // data wires to the buffer macros stay off the compare path, and the mask is held in
  // four copies of four lanes each. The keep attributes stop synthesis from merging these
  // copies with each other or with s3_data.
  (* keep *)
  always_ff @(posedge core_clk) begin
    compare_sample <= s2_data;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < MASK_COPIES; copy++)
      compare_mask[copy] <= s2_mask;
  end

  // Sample tests
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] sample;
    logic [7:0] outer_min;
    logic [7:0] outer_max;
    logic [7:0] inner_low;
    logic [7:0] inner_high;
    logic       below;
    logic       above;
    logic       in_band;

    assign sample = compare_sample[8*lane +: 8];
    assign outer_min = compare_mask[lane / LANES_PER_COPY][7:0];
    assign outer_max = compare_mask[lane / LANES_PER_COPY][15:8];
    assign inner_low = compare_mask[lane / LANES_PER_COPY][23:16];
    assign inner_high = compare_mask[lane / LANES_PER_COPY][31:24];

    assign below = sample < outer_min;
    assign above = sample > outer_max;
    assign in_band = (sample >= inner_low) & (sample <= inner_high);
    assign lane_fail[lane] = below | above | in_band;
  end

  // Lane OR
  assign s3_fail = |lane_fail;

endmodule
