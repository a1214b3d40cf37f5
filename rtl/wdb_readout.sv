// Readout: streams the image and the extrema of a frame and clears each word behind its read.
// A requested frame waits until the accumulator is idle, lets the last bank and extrema writes
// drain for 16 cycles, then reads the banks in pairs of words and the extrema macro four
// columns at a time. Reads are issued only against free space in a small FIFO in front of the
// output register, so that the stream runs at one word a cycle while rd_ready stays high.
module wdb_readout (
  input  logic              core_clk,
  input  logic              core_reset_n,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic              core_quiet,

  input  logic              frame_request,
  output logic              frame_busy,
  output logic              frame_hold,
  input  logic              accumulator_idle,

  output logic              image_read,
  output logic [1:0]        image_read_bank,
  output logic [8:0]        image_read_address,
  output logic              image_clear,
  output logic [1:0]        image_clear_bank,
  output logic [8:0]        image_clear_address,
  input  logic [3:0][63:0]  image_read_data,

  output logic              extrema_read,
  output logic              extrema_clear,
  output logic [7:0]        extrema_address,
  input  logic [15:0]       extrema_read_data,

  output logic              rd_valid,
  output logic              rd_last,
  output logic [63:0]       rd_data,
  input  logic              rd_ready
);

  // A word reaches the output register five cycles after the place that it takes was freed,
  // and a pair needs two places at once, so six places keep the stream at one word a cycle.
  localparam int DRAIN_CYCLES = 16;
  localparam int CREDITS = 6;
  localparam int DEPTH = CREDITS - 1;
  localparam logic [11:0] LAST_WORD = 12'd2111;

  logic                   pending;
  logic                   running;
  logic                   streaming;
  logic                   frame_start;
  logic [3:0]             drain;
  logic [11:0]            issue_word;
  logic                   issue_open;
  logic                   image_phase;
  logic                   extrema_phase;
  logic                   pair_second;
  logic                   start_pair;
  logic                   extrema_active;
  logic [2:0]             extrema_step;
  logic                   start_unit;
  logic                   final_clear;
  logic [3:0]             credit;
  logic [3:0]             credit_issued;
  logic                   transfer;

  logic [1:0][1:0]        clear_bank;
  logic [1:0][8:0]        clear_address;

  logic [2:0]             tag_image;
  logic [2:0]             tag_extrema;
  logic [2:0]             tag_final;
  logic [2:0][1:0]        tag_select;
  logic [1:0]             read_select;
  logic                   push_image;
  logic                   push_extrema;
  logic                   push;
  logic                   push_last;
  logic [63:0]            push_data;
  logic                   assembly_clock;
  logic                   assembly_load;
  logic [47:0]            assembly;

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0]       entry_clock;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic [2:0]             write_pointer_next;
  logic [2:0]             read_pointer_next;
  logic [2:0]             count_written;
  logic                   fifo_ready;
  logic                   output_free;
  logic                   from_fifo;
  logic                   bypass;
  logic                   fifo_write;
  logic                   output_load;
  logic                   output_clock;
  logic [63:0]            output_data;
  logic                   output_last;

  // Frame pending and running
  // The accumulator may resume at the last clear, but the frame stays busy for requests until
  // its last word has left, so a new frame never queues behind a stalled one.
  assign frame_busy = pending | running | streaming;
  assign frame_hold = pending | running;
  assign frame_start = pending & accumulator_idle & core_ready;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      streaming <= 1'b0;
      drain <= '0;
    end else begin
      if (frame_start)
        streaming <= 1'b1;
      else if (transfer && rd_last)
        streaming <= 1'b0;
      if (frame_request && !frame_busy)
        pending <= 1'b1;
      if (frame_start) begin
        pending <= 1'b0;
        running <= 1'b1;
        // The first read is issued when the count is out and reaches the pins a cycle later.
        drain <= 4'(DRAIN_CYCLES - 2);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      if (final_clear)
        running <= 1'b0;
    end
  end

  // Read issue
  // Bank reads go out in pairs on one bank, and each read is cleared two cycles later, so a
  // bank is read again no earlier than four pairs on and its clears never meet a read.
  assign issue_open = running & drain == 4'd0;
  assign image_phase = ~issue_word[11];
  assign extrema_phase = issue_word[11] & ~issue_word[6];
  assign start_pair = issue_open & image_phase & ~pair_second & credit <= 4'(CREDITS - 2);
  assign start_unit = issue_open & extrema_phase & ~extrema_active & credit <= 4'(CREDITS - 1);

  assign image_read = start_pair | pair_second;
  assign image_read_bank = issue_word[2:1];
  assign image_read_address = {issue_word[10:3], issue_word[0]};

  assign extrema_read = start_unit | (extrema_active & ~extrema_step[2]);
  assign extrema_clear = extrema_active & extrema_step[2];
  assign extrema_address = {issue_word[5:0], start_unit ? 2'd0 : extrema_step[1:0]};

  // rd_ready arrives late in the cycle, so it only selects between counts worked out ahead.
  assign transfer = rd_valid & rd_ready;
  assign credit_issued = credit + (start_pair ? 4'd2 : 4'd0) + (start_unit ? 4'd1 : 4'd0);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      issue_word <= '0;
      pair_second <= 1'b0;
      extrema_active <= 1'b0;
      extrema_step <= '0;
      final_clear <= 1'b0;
      credit <= '0;
    end else begin
      if (frame_start) begin
        issue_word <= '0;
      end else if (image_read || (extrema_active && extrema_step == 3'd7)) begin
        issue_word <= issue_word + 12'd1;
      end
      pair_second <= start_pair;
      if (start_unit) begin
        extrema_active <= 1'b1;
        extrema_step <= 3'd1;
      end else if (extrema_active) begin
        extrema_step <= extrema_step + 3'd1;
        if (extrema_step == 3'd7)
          extrema_active <= 1'b0;
      end
      final_clear <= extrema_active & extrema_step == 3'd7 & issue_word == LAST_WORD;
      credit <= transfer ? credit_issued - 4'd1 : credit_issued;
    end
  end

  // Clears behind the bank reads
  // A read requested in cycle q clears its word in cycle q+2. The clear's valid bit is the
  // second stage of the image read tag below, which carries the same delay.
  always_ff @(posedge core_clk) begin
    clear_bank <= {clear_bank[0], image_read_bank};
    clear_address <= {clear_address[0], image_read_address};
  end

  assign image_clear = tag_image[1];
  assign image_clear_bank = clear_bank[1];
  assign image_clear_address = clear_address[1];

  // Returning words
  // A read requested in cycle q is in the bank or extrema read register in cycle q+3.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tag_image <= '0;
      tag_extrema <= '0;
      tag_final <= '0;
    end else begin
      tag_image <= {tag_image[1:0], image_read};
      tag_extrema <= {tag_extrema[1:0], extrema_read};
      tag_final <= {tag_final[1:0], extrema_read & issue_word == LAST_WORD};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_select <= {tag_select[1:0], image_read ? image_read_bank : extrema_address[1:0]};
  end

  assign read_select = tag_select[2];
  assign push_image = tag_image[2];
  assign push_extrema = tag_extrema[2] & read_select == 2'd3;
  assign push = push_image | push_extrema;
  assign push_last = tag_final[2] & read_select == 2'd3;
  assign push_data = push_image ? image_read_data[read_select] : {extrema_read_data, assembly};
  assign assembly_load = tag_extrema[2] & read_select != 2'd3;

  wdb_clock_gate u_assembly_gate (
    .clock       (core_clk),
    .enable      (assembly_load),
    .test_enable (scan_en),
    .gated_clock (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly <= {extrema_read_data, assembly[47:16]};
  end

  // Word FIFO
  assign output_free = ~rd_valid | rd_ready;
  assign fifo_ready = fifo_count != 3'd0;
  assign from_fifo = output_free & fifo_ready;
  assign bypass = output_free & ~fifo_ready & push;
  assign fifo_write = push & ~bypass;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : fifo_entry
    logic [63:0] word;
    logic        last;

    wdb_clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (fifo_write & write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      word <= push_data;
      last <= push_last;
    end

    assign fifo_data[entry] = word;
    assign fifo_last[entry] = last;
  end

  assign write_pointer_next = (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
  assign read_pointer_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
  assign count_written = push ? fifo_count + 3'd1 : fifo_count;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write)
        write_pointer <= write_pointer_next;
      if (from_fifo)
        read_pointer <= read_pointer_next;
      if (output_free && (fifo_ready || push))
        fifo_count <= count_written - 3'd1;
      else
        fifo_count <= count_written;
    end
  end

  // Output register
  // The data register loads only while the output is free, so its input does not wait for
  // rd_ready.
  assign output_load = fifo_ready | push;
  assign output_data = fifo_ready ? fifo_data[read_pointer] : push ? push_data : 64'd0;
  assign output_last = fifo_ready ? fifo_last[read_pointer] : push_last;

  wdb_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (output_free | core_quiet),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      rd_data <= '0;
    else if (core_quiet)
      rd_data <= '0;
    else
      rd_data <= output_data;
  end

  // The SRAMs stop at core_quiet ahead of the reset, so the stream stops with them.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (core_quiet) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (output_free) begin
      rd_valid <= output_load;
      rd_last <= output_last;
    end
  end

  // Checks
  fifo_no_overflow: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(fifo_write && fifo_count == 3'(DEPTH))
  );

  credit_in_range: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    credit <= 4'(CREDITS)
  );

  image_clear_follows_other_bank: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(image_read && image_clear && image_read_bank == image_clear_bank)
  );

endmodule
