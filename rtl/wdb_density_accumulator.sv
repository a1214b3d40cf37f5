// Density accumulator: adds the samples of a full record buffer to the image banks.
// We read one column of the buffer every 4 cycles, count its hits per row, and let each bank
// read the column's two words, add the counts in 8 saturating lanes and write them back in
// the next slot. Bank slots follow a free-running 4-cycle phase, so that the writes of one
// record and the reads of the next never meet however the takes fall. After a core reset the
// banks are cleared by a 512-cycle sweep, and during a frame the readout owns the bank pins.
module wdb_density_accumulator #(
  parameter int IMAGE_ROWS = 64
) (
  input  logic               core_clk,
  input  logic               core_reset_n,
  input  logic               core_quiet,
  input  logic               scan_en,

  input  logic               buffer_full_a,
  input  logic               buffer_full_b,
  input  logic               full_older_b,
  output logic               take_a,
  output logic               take_b,
  output logic               release_a,
  output logic               release_b,

  output logic               buffer_read,
  output logic               buffer_read_b,
  output logic [7:0]         buffer_read_column,
  output logic [7:0]         buffer_read_address,
  input  logic [127:0]       buffer_read_data,
  input  logic               buffer_read_valid,

  input  logic               frame_hold,
  output logic               accumulator_idle,
  output logic               init_busy,

  input  logic               image_read,
  input  logic [1:0]         image_read_bank,
  input  logic [8:0]         image_read_address,
  input  logic               image_clear,
  input  logic [1:0]         image_clear_bank,
  input  logic [8:0]         image_clear_address,
  output logic [3:0][63:0]   image_read_data,

  output logic               sweep_write,
  output logic [7:0]         sweep_address,
  output logic               update_read,
  output logic               update_write,
  output logic [7:0]         update_column,
  output logic               update_load
);

  if (IMAGE_ROWS != 64) begin : image_rows_check
    $error("wdb_density_accumulator is built for IMAGE_ROWS = 64 only");
  end

  logic              active;
  logic [9:0]        step;
  logic              reading_b;
  logic              can_take;

  logic [1:0]        phase;
  logic              issue_seen;
  logic [7:0]        issue_column;
  logic              column_waiting;
  logic [7:0]        waiting_column;
  logic              launch;
  logic              read_slot_valid;
  logic [7:0]        slot_column;
  logic              write_slot_valid;
  logic [7:0]        write_column;

  logic [8:0]        sweep_count;

  logic              slot_enable;
  logic              slot_write;
  logic [8:0]        slot_address;

  logic [63:0][4:0]  hit_count;

  logic [3:0]        read_hit;
  logic [3:0]        clear_hit;
  logic [3:0]        pin_enable;
  logic [3:0]        pin_write;
  logic [3:0][8:0]   pin_address;
  logic [3:0]        read_returning;
  logic [3:0]        read_clock;
  logic [3:0]        lane_clock;
  logic [3:0]        lane_load;
  logic [3:0][63:0]  lane_sum;
  logic [3:0][63:0]  pin_write_data;
  logic [3:0][63:0]  bank_read_data;

  // Buffer take and column reads
  assign can_take = ~active & ~init_busy & ~frame_hold;
  assign take_a = can_take & buffer_full_a & ~(buffer_full_b & full_older_b);
  assign take_b = can_take & buffer_full_b & ~(buffer_full_a & ~full_older_b);
  assign accumulator_idle = ~active;

  assign buffer_read = take_a | take_b | (active & step[1:0] == 2'd0);
  assign buffer_read_b = active ? reading_b : take_b;
  assign buffer_read_column = active ? step[9:2] : 8'd0;

  // The record buffers address their read from this register, which loads the column of a
  // request in the same cycle as their read enables.
  assign buffer_read_address = issue_column;
  assign release_a = active & step == 10'd1023 & ~reading_b;
  assign release_b = active & step == 10'd1023 & reading_b;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      step <= '0;
      reading_b <= 1'b0;
    end else if (take_a || take_b) begin
      active <= 1'b1;
      step <= 10'd1;
      reading_b <= take_b;
    end else if (active) begin
      step <= step + 10'd1;
      if (step == 10'd1023)
        active <= 1'b0;
    end
  end

  // Bank slots
  // A column read from the buffer in cycle r waits for the first phase-3 cycle from r+2 on,
  // which puts its hit-register load between r+4 and r+7, while the counter tree holds the
  // column.
  assign launch = phase == 2'd3 & column_waiting;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= '0;
      issue_seen <= 1'b0;
      column_waiting <= 1'b0;
      read_slot_valid <= 1'b0;
      write_slot_valid <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      issue_seen <= buffer_read;
      column_waiting <= issue_seen | (column_waiting & ~launch);
      if (phase == 2'd3) begin
        read_slot_valid <= launch;
        write_slot_valid <= read_slot_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    issue_column <= buffer_read_column;
    if (issue_seen)
      waiting_column <= issue_column;
    if (phase == 2'd3) begin
      slot_column <= waiting_column;
      write_column <= slot_column;
    end
  end

  // Pins of a slot, one cycle ahead: read even and odd word, then write both of the
  // previous column
  always_comb begin
    case (phase)
      2'd3: begin
        slot_enable = launch;
        slot_write = 1'b0;
        slot_address = {waiting_column, 1'b0};
      end
      2'd0: begin
        slot_enable = read_slot_valid;
        slot_write = 1'b0;
        slot_address = {slot_column, 1'b1};
      end
      2'd1: begin
        slot_enable = write_slot_valid;
        slot_write = 1'b1;
        slot_address = {write_column, 1'b0};
      end
      default: begin
        slot_enable = write_slot_valid;
        slot_write = 1'b1;
        slot_address = {write_column, 1'b1};
      end
    endcase
  end

  // Extrema slots
  // The extrema macro reads the column in the same cycle as the banks read its even word,
  // and writes the merged pair two cycles later.
  assign update_read = launch;
  assign update_write = phase == 2'd2 & read_slot_valid;
  assign update_column = phase == 2'd3 ? waiting_column : slot_column;
  assign update_load = phase == 2'd1 & read_slot_valid;

  // Initialization sweep
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      init_busy <= 1'b1;
      sweep_count <= '0;
    end else if (init_busy) begin
      sweep_count <= sweep_count + 9'd1;
      if (sweep_count == 9'd511)
        init_busy <= 1'b0;
    end
  end

  assign sweep_write = init_busy & ~sweep_count[8];
  assign sweep_address = sweep_count[7:0];

  // Row counts
  wdb_counter_tree u_counter_tree (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .sample_load (buffer_read_valid),
    .samples     (buffer_read_data),
    .hit_load    (update_load),
    .hit_count   (hit_count)
  );

  // Bank pins
  // These registers have no reset and load a disabled enable while core_quiet is set.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank] = image_read & image_read_bank == 2'(bank);
      clear_hit[bank] = image_clear & image_clear_bank == 2'(bank);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      pin_enable[bank] <= ~core_quiet & (init_busy | read_hit[bank] | clear_hit[bank] | slot_enable);
      pin_write[bank] <= init_busy | clear_hit[bank] | (~read_hit[bank] & slot_write);
      if (init_busy)
        pin_address[bank] <= sweep_count;
      else if (read_hit[bank])
        pin_address[bank] <= image_read_address;
      else if (clear_hit[bank])
        pin_address[bank] <= image_clear_address;
      else
        pin_address[bank] <= slot_address;
      read_returning[bank] <= pin_enable[bank] & ~pin_write[bank];
    end
  end

  // Saturating lanes
  // Bank b holds rows 16b to 16b+15, the even word in the low eight. A lane adds the even
  // word's count at the phase-2 edge and the odd word's at the phase-3 edge, and the sum
  // then waits in sum_register until the write data register is free.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_load[bank] = (phase[1] & (read_slot_valid | write_slot_valid)) | init_busy | clear_hit[bank];
      for (int lane = 0; lane < 8; lane++) begin
        logic [4:0] hits;
        logic [8:0] total;
        hits = hit_count[16*bank + 8*phase[0] + lane];
        total = 9'(image_read_data[bank][8*lane +: 8]) + 9'(hits);
        lane_sum[bank][8*lane +: 8] = total[8] ? 8'hFF : total[7:0];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : lanes
    logic [63:0] read_register;
    logic [63:0] sum_register;
    logic [63:0] write_register;

    wdb_clock_gate u_read_gate (
      .clock       (core_clk),
      .enable      (read_returning[bank]),
      .test_enable (scan_en),
      .gated_clock (read_clock[bank])
    );

    always_ff @(posedge read_clock[bank]) begin
      read_register <= bank_read_data[bank];
    end

    wdb_clock_gate u_lane_gate (
      .clock       (core_clk),
      .enable      (lane_load[bank]),
      .test_enable (scan_en),
      .gated_clock (lane_clock[bank])
    );

    always_ff @(posedge lane_clock[bank]) begin
      sum_register <= lane_sum[bank];
      write_register <= (init_busy | clear_hit[bank]) ? 64'd0 : sum_register;
    end

    assign image_read_data[bank] = read_register;
    assign pin_write_data[bank] = write_register;

    // Access sources
    // The pin registers take one access a cycle, so a second source in the same cycle would
    // be lost, never performed.
    logic [3:0] requests;

    assign requests = {init_busy, read_hit[bank], clear_hit[bank], slot_enable};

    bank_single_access: assert property (
      @(posedge core_clk) disable iff (!core_reset_n)
      (requests & (requests - 4'd1)) == 4'd0
    );
  end

  // Image banks
  wdb_sram_512x64 u_bank_0 (
    .clock      (core_clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .address    (pin_address[0]),
    .write_data (pin_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  wdb_sram_512x64 u_bank_1 (
    .clock      (core_clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .address    (pin_address[1]),
    .write_data (pin_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  wdb_sram_512x64 u_bank_2 (
    .clock      (core_clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .address    (pin_address[2]),
    .write_data (pin_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  wdb_sram_512x64 u_bank_3 (
    .clock      (core_clk),
    .enable     (pin_enable[3]),
    .write      (pin_write[3]),
    .address    (pin_address[3]),
    .write_data (pin_write_data[3]),
    .read_data  (bank_read_data[3])
  );

endmodule
