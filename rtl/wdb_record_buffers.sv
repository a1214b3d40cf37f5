// Record buffers A and B, each a low and a high 256x64 macro, and the accumulator's read port.
// A buffer is written in the cycle its write control is high, at the column and with the
// data of the word in S3. The accumulator reads one column at a time from the buffer it
// holds, and the word leaves the read register three cycles after the request.
module wdb_record_buffers (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_quiet,

  input  logic         buffer_write_a,
  input  logic         buffer_write_b,
  input  logic [7:0]   s3_column,
  input  logic [127:0] s3_data,

  input  logic         buffer_read,
  input  logic         buffer_read_b,
  input  logic [7:0]   buffer_read_address,
  output logic [127:0] buffer_read_data,
  output logic         buffer_read_valid
);

  logic         read_enable_a;
  logic         read_enable_b;
  logic         enable_a;
  logic         enable_b;
  logic [7:0]   address_a;
  logic [7:0]   address_b;
  logic [63:0]  read_data_a_low;
  logic [63:0]  read_data_a_high;
  logic [63:0]  read_data_b_low;
  logic [63:0]  read_data_b_high;
  logic         read_pending;
  logic         read_from_b;

  // Read pins
  // These registers have no reset and load a disabled enable while core_quiet is set. The read
  // address is the accumulator's column register, loaded in the same cycle as these.
  always_ff @(posedge core_clk) begin
    read_enable_a <= ~core_quiet & buffer_read & ~buffer_read_b;
    read_enable_b <= ~core_quiet & buffer_read & buffer_read_b;
  end

  // Write or read select
  assign enable_a = buffer_write_a | read_enable_a;
  assign enable_b = buffer_write_b | read_enable_b;
  assign address_a = buffer_write_a ? s3_column : buffer_read_address;
  assign address_b = buffer_write_b ? s3_column : buffer_read_address;

  wdb_sram_256x64 u_buffer_a_low (
    .clock      (core_clk),
    .enable     (enable_a),
    .write      (buffer_write_a),
    .address    (address_a),
    .write_data (s3_data[63:0]),
    .read_data  (read_data_a_low)
  );

  wdb_sram_256x64 u_buffer_a_high (
    .clock      (core_clk),
    .enable     (enable_a),
    .write      (buffer_write_a),
    .address    (address_a),
    .write_data (s3_data[127:64]),
    .read_data  (read_data_a_high)
  );

  wdb_sram_256x64 u_buffer_b_low (
    .clock      (core_clk),
    .enable     (enable_b),
    .write      (buffer_write_b),
    .address    (address_b),
    .write_data (s3_data[63:0]),
    .read_data  (read_data_b_low)
  );

  wdb_sram_256x64 u_buffer_b_high (
    .clock      (core_clk),
    .enable     (enable_b),
    .write      (buffer_write_b),
    .address    (address_b),
    .write_data (s3_data[127:64]),
    .read_data  (read_data_b_high)
  );

  // Read register
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pending <= 1'b0;
      buffer_read_valid <= 1'b0;
    end else begin
      read_pending <= read_enable_a | read_enable_b;
      buffer_read_valid <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable_a || read_enable_b)
      read_from_b <= read_enable_b;
    buffer_read_data <= read_from_b ? {read_data_b_high, read_data_b_low} : {read_data_a_high, read_data_a_low};
  end

  // Port sharing
  buffer_a_read_or_write: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(buffer_write_a && read_enable_a)
  );

  buffer_b_read_or_write: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    !(buffer_write_b && read_enable_b)
  );

endmodule
