// Extrema tracker: the minimum and maximum accumulated sample of every column.
// The column's 16 samples are reduced in two registered steps of four to one, the first
// straight from the record buffers' read register and the second into a column register that
// loads with the hit counts. The macro word of the column is read in the accumulator's slot,
// merged and written back two cycles later. It holds the minimum in its low byte and the
// maximum in its high byte, so an empty column is 0x00FF, as the sweep and the clears write.
module wdb_extrema_tracker (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_quiet,
  input  logic         scan_en,

  input  logic [127:0] buffer_read_data,
  input  logic         buffer_read_valid,

  input  logic         sweep_write,
  input  logic [7:0]   sweep_address,
  input  logic         update_read,
  input  logic         update_write,
  input  logic [7:0]   update_column,
  input  logic         update_load,

  input  logic         extrema_read,
  input  logic         extrema_clear,
  input  logic [7:0]   extrema_address,
  output logic [15:0]  extrema_read_data
);

  localparam logic [15:0] EMPTY = 16'h00FF;

  logic             group_clock;
  logic             column_clock;
  logic             read_clock;
  logic [3:0][7:0]  group_minimum;
  logic [3:0][7:0]  group_maximum;
  logic [3:0][7:0]  group_minimum_next;
  logic [3:0][7:0]  group_maximum_next;
  logic [7:0]       column_minimum;
  logic [7:0]       column_maximum;
  logic [7:0]       column_minimum_next;
  logic [7:0]       column_maximum_next;
  logic [7:0]       merged_minimum;
  logic [7:0]       merged_maximum;
  logic             pin_enable;
  logic             pin_write;
  logic [7:0]       pin_address;
  logic [15:0]      pin_write_data;
  logic             read_returning;
  logic [15:0]      macro_read_data;
  logic [4:0]       requests;

  function automatic logic [7:0] smaller(input logic [7:0] first, input logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    return (second > first) ? second : first;
  endfunction

  // Both extremes of four values from one comparison of every pair. A value is the minimum
  // when it is below every earlier value and not above any later one, and the maximum when
  // it is not below any earlier value and above every later one, so exactly one of each is
  // selected. This is shallower than a tree of compare-and-select steps.
  function automatic logic [15:0] extremes_of_four(input logic [3:0][7:0] value);
    logic [3:0][3:0] later_smaller;
    logic [3:0]      is_minimum;
    logic [3:0]      is_maximum;
    logic [7:0]      minimum;
    logic [7:0]      maximum;
    later_smaller = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        later_smaller[i][j] = value[j] < value[i];
    minimum = '0;
    maximum = '0;
    for (int i = 0; i < 4; i++) begin
      is_minimum[i] = 1'b1;
      is_maximum[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        is_minimum[i] = is_minimum[i] & later_smaller[j][i];
        is_maximum[i] = is_maximum[i] & ~later_smaller[j][i];
      end
      for (int j = i + 1; j < 4; j++) begin
        is_minimum[i] = is_minimum[i] & ~later_smaller[i][j];
        is_maximum[i] = is_maximum[i] & later_smaller[i][j];
      end
      minimum = minimum | ({8{is_minimum[i]}} & value[i]);
      maximum = maximum | ({8{is_maximum[i]}} & value[i]);
    end
    return {maximum, minimum};
  endfunction

  // Groups of four samples
  always_comb begin
    for (int group = 0; group < 4; group++)
      {group_maximum_next[group], group_minimum_next[group]} = extremes_of_four(buffer_read_data[32*group +: 32]);
  end

  wdb_clock_gate u_group_gate (
    .clock       (core_clk),
    .enable      (buffer_read_valid),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_minimum <= group_minimum_next;
    group_maximum <= group_maximum_next;
  end

  // Column result, loaded with the hit counts
  assign column_minimum_next = smaller(smaller(group_minimum[0], group_minimum[1]), smaller(group_minimum[2], group_minimum[3]));
  assign column_maximum_next = larger(larger(group_maximum[0], group_maximum[1]), larger(group_maximum[2], group_maximum[3]));

  wdb_clock_gate u_column_gate (
    .clock       (core_clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_minimum <= column_minimum_next;
    column_maximum <= column_maximum_next;
  end

  // Merge with the stored pair
  assign merged_minimum = smaller(extrema_read_data[7:0], column_minimum);
  assign merged_maximum = larger(extrema_read_data[15:8], column_maximum);

  // Macro pins
  // These registers have no reset and load a disabled enable while core_quiet is set.
  always_ff @(posedge core_clk) begin
    pin_enable <= ~core_quiet & (sweep_write | extrema_read | extrema_clear | update_read | update_write);
    pin_write <= sweep_write | extrema_clear | update_write;
    if (sweep_write)
      pin_address <= sweep_address;
    else if (extrema_read || extrema_clear)
      pin_address <= extrema_address;
    else
      pin_address <= update_column;
    pin_write_data <= (sweep_write | extrema_clear) ? EMPTY : {merged_maximum, merged_minimum};
    read_returning <= pin_enable & ~pin_write;
  end

  wdb_sram_256x16 u_extrema_sram (
    .clock      (core_clk),
    .enable     (pin_enable),
    .write      (pin_write),
    .address    (pin_address),
    .write_data (pin_write_data),
    .read_data  (macro_read_data)
  );

  // Read register
  wdb_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    extrema_read_data <= macro_read_data;
  end

  // Access sources
  // The pin registers take one access a cycle, so a second source in the same cycle would be
  // lost, never performed.
  assign requests = {sweep_write, extrema_read, extrema_clear, update_read, update_write};

  extrema_single_access: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    (requests & (requests - 5'd1)) == 5'd0
  );

endmodule
