// Subotica-WDB waveform database engine
module wdb #(
  parameter int IMAGE_ROWS = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Sample bus and trigger
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  input  logic         record_start,
  output logic         capture_flag,

  // Readout stream
  output logic         rd_valid,
  output logic         rd_last,
  output logic [63:0]  rd_data,
  input  logic         rd_ready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [8:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  if (IMAGE_ROWS != 64) begin : image_rows_check
    $error("wdb is built for IMAGE_ROWS = 64 only");
  end

  // Resets
  logic         core_reset_n;
  logic         core_quiet;
  logic         ack_enable;

  // Register access
  logic         access_request;
  logic         access_write;
  logic [8:0]   access_address;
  logic [31:0]  access_write_data;
  logic         access_ack;
  logic [31:0]  access_read_data;

  // Control and status
  logic         run;
  logic         keep_all;
  logic         core_ready;
  logic         init_busy;
  logic         frame_request;
  logic         frame_busy;
  logic         frame_hold;
  logic         accumulator_idle;
  logic [31:0]  count_records;
  logic [31:0]  count_kept;
  logic [31:0]  count_dropped;
  logic [31:0]  count_short;

  // Mask port
  logic         mask_request;
  logic         mask_write;
  logic [7:0]   mask_index;
  logic [31:0]  mask_write_data;
  logic         mask_done;
  logic [31:0]  mask_read_data;

  // Capture pipeline
  logic         s2_valid;
  logic         s2_start;
  logic         s2_last;
  logic         s2_abandon;
  logic [7:0]   s2_column;
  logic [127:0] s2_data;
  logic [31:0]  s2_mask;
  logic         lookahead_valid;
  logic         lookahead_start;
  logic         s3_valid;
  logic         s3_start;
  logic         s3_last;
  logic         s3_abandon;
  logic [7:0]   s3_column;
  logic [127:0] s3_data;
  logic         s3_fail;

  // Record buffers
  logic         buffer_write_a;
  logic         buffer_write_b;
  logic [1:0]   buffer_state_a;
  logic [1:0]   buffer_state_b;
  logic         buffer_full_a;
  logic         buffer_full_b;
  logic         full_older_b;
  logic         take_a;
  logic         take_b;
  logic         release_a;
  logic         release_b;
  logic         buffer_read;
  logic         buffer_read_b;
  logic [7:0]   buffer_read_column;
  logic [7:0]   buffer_read_address;
  logic [127:0] buffer_read_data;
  logic         buffer_read_valid;

  // Image and extrema
  logic         image_read;
  logic [1:0]   image_read_bank;
  logic [8:0]   image_read_address;
  logic         image_clear;
  logic [1:0]   image_clear_bank;
  logic [8:0]   image_clear_address;
  logic [3:0][63:0] image_read_data;
  logic         sweep_write;
  logic [7:0]   sweep_address;
  logic         update_read;
  logic         update_write;
  logic [7:0]   update_column;
  logic         update_load;
  logic         extrema_read;
  logic         extrema_clear;
  logic [7:0]   extrema_address;
  logic [15:0]  extrema_read_data;

  assign core_ready = ~init_busy;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset and register port
  wdb_reset_control u_reset_control (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .ack_enable   (ack_enable),
    .core_reset_n (core_reset_n),
    .core_quiet   (core_quiet)
  );

  wdb_register_bridge u_register_bridge (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_rst_n        (core_rst_n),
    .ack_enable        (ack_enable),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data)
  );

  wdb_register_file u_register_file (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_read_data  (access_read_data),
    .run               (run),
    .keep_all          (keep_all),
    .frame_request     (frame_request),
    .frame_busy        (frame_busy),
    .buffer_state_a    (buffer_state_a),
    .buffer_state_b    (buffer_state_b),
    .count_records     (count_records),
    .count_kept        (count_kept),
    .count_dropped     (count_dropped),
    .count_short       (count_short),
    .mask_request      (mask_request),
    .mask_write        (mask_write),
    .mask_index        (mask_index),
    .mask_write_data   (mask_write_data),
    .mask_done         (mask_done),
    .mask_read_data    (mask_read_data)
  );

  // Capture
  wdb_capture_input u_capture_input (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .core_quiet      (core_quiet),
    .scan_en         (scan_en),
    .run             (run),
    .core_ready      (core_ready),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .record_start    (record_start),
    .mask_request    (mask_request),
    .mask_write      (mask_write),
    .mask_index      (mask_index),
    .mask_write_data (mask_write_data),
    .mask_done       (mask_done),
    .mask_read_data  (mask_read_data),
    .s2_valid        (s2_valid),
    .s2_start        (s2_start),
    .s2_last         (s2_last),
    .s2_abandon      (s2_abandon),
    .s2_column       (s2_column),
    .s2_data         (s2_data),
    .s2_mask         (s2_mask)
  );

  wdb_envelope_compare u_envelope_compare (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .s2_valid        (s2_valid),
    .s2_start        (s2_start),
    .s2_last         (s2_last),
    .s2_abandon      (s2_abandon),
    .s2_column       (s2_column),
    .s2_data         (s2_data),
    .s2_mask         (s2_mask),
    .lookahead_valid (lookahead_valid),
    .lookahead_start (lookahead_start),
    .s3_valid        (s3_valid),
    .s3_start        (s3_start),
    .s3_last         (s3_last),
    .s3_abandon      (s3_abandon),
    .s3_column       (s3_column),
    .s3_data         (s3_data),
    .s3_fail         (s3_fail)
  );

  wdb_capture_control u_capture_control (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .core_quiet      (core_quiet),
    .keep_all        (keep_all),
    .lookahead_valid (lookahead_valid),
    .lookahead_start (lookahead_start),
    .s3_valid        (s3_valid),
    .s3_start        (s3_start),
    .s3_last         (s3_last),
    .s3_abandon      (s3_abandon),
    .s3_fail         (s3_fail),
    .take_a          (take_a),
    .take_b          (take_b),
    .release_a       (release_a),
    .release_b       (release_b),
    .buffer_write_a  (buffer_write_a),
    .buffer_write_b  (buffer_write_b),
    .capture_flag    (capture_flag),
    .buffer_state_a  (buffer_state_a),
    .buffer_state_b  (buffer_state_b),
    .buffer_full_a   (buffer_full_a),
    .buffer_full_b   (buffer_full_b),
    .full_older_b    (full_older_b),
    .count_records   (count_records),
    .count_kept      (count_kept),
    .count_dropped   (count_dropped),
    .count_short     (count_short)
  );

  wdb_record_buffers u_record_buffers (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .core_quiet         (core_quiet),
    .buffer_write_a     (buffer_write_a),
    .buffer_write_b     (buffer_write_b),
    .s3_column          (s3_column),
    .s3_data            (s3_data),
    .buffer_read        (buffer_read),
    .buffer_read_b      (buffer_read_b),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data   (buffer_read_data),
    .buffer_read_valid  (buffer_read_valid)
  );

  // Accumulation and readout
  wdb_density_accumulator #(
    .IMAGE_ROWS (IMAGE_ROWS)
  ) u_density_accumulator (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .core_quiet          (core_quiet),
    .scan_en             (scan_en),
    .buffer_full_a       (buffer_full_a),
    .buffer_full_b       (buffer_full_b),
    .full_older_b        (full_older_b),
    .take_a              (take_a),
    .take_b              (take_b),
    .release_a           (release_a),
    .release_b           (release_b),
    .buffer_read         (buffer_read),
    .buffer_read_b       (buffer_read_b),
    .buffer_read_column  (buffer_read_column),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_read_valid   (buffer_read_valid),
    .frame_hold          (frame_hold),
    .accumulator_idle    (accumulator_idle),
    .init_busy           (init_busy),
    .image_read          (image_read),
    .image_read_bank     (image_read_bank),
    .image_read_address  (image_read_address),
    .image_clear         (image_clear),
    .image_clear_bank    (image_clear_bank),
    .image_clear_address (image_clear_address),
    .image_read_data     (image_read_data),
    .sweep_write         (sweep_write),
    .sweep_address       (sweep_address),
    .update_read         (update_read),
    .update_write        (update_write),
    .update_column       (update_column),
    .update_load         (update_load)
  );

  wdb_extrema_tracker u_extrema_tracker (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_quiet        (core_quiet),
    .scan_en           (scan_en),
    .buffer_read_data  (buffer_read_data),
    .buffer_read_valid (buffer_read_valid),
    .sweep_write       (sweep_write),
    .sweep_address     (sweep_address),
    .update_read       (update_read),
    .update_write      (update_write),
    .update_column     (update_column),
    .update_load       (update_load),
    .extrema_read      (extrema_read),
    .extrema_clear     (extrema_clear),
    .extrema_address   (extrema_address),
    .extrema_read_data (extrema_read_data)
  );

  wdb_readout u_readout (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .core_quiet          (core_quiet),
    .frame_request       (frame_request),
    .frame_busy          (frame_busy),
    .frame_hold          (frame_hold),
    .accumulator_idle    (accumulator_idle),
    .image_read          (image_read),
    .image_read_bank     (image_read_bank),
    .image_read_address  (image_read_address),
    .image_clear         (image_clear),
    .image_clear_bank    (image_clear_bank),
    .image_clear_address (image_clear_address),
    .image_read_data     (image_read_data),
    .extrema_read        (extrema_read),
    .extrema_clear       (extrema_clear),
    .extrema_address     (extrema_address),
    .extrema_read_data   (extrema_read_data),
    .rd_valid            (rd_valid),
    .rd_last             (rd_last),
    .rd_data             (rd_data),
    .rd_ready            (rd_ready)
  );

endmodule
