// Self-checking top-level testbench of Subotica-WDB
`timescale 1ns/1ps

module wdb_tb;

  // Ports of the design
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [127:0] sample_data = '0;
  logic         record_start = 1'b0;
  logic         capture_flag;
  logic         rd_valid;
  logic         rd_last;
  logic [63:0]  rd_data;
  logic         rd_ready = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [8:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  wdb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .record_start (record_start),
    .capture_flag (capture_flag),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (rd_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "wdb_tb_common.svh"
  `include "wdb_tb_model.svh"
  `include "wdb_tb_agents.svh"
  `include "wdb_tb_tests.svh"

  // Test selection
  initial begin : main
    start_clocks();
    fork
      watchdog();
    join_none
    case (test_name)
      "workload":    test_workload();
      "masks":       test_case_file("masks");
      "records":     test_case_file("records");
      "keep_all":    test_case_file("keep_all");
      "frames":      test_frames();
      "registers":   test_registers();
      "run_clear":   test_run_clear();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "both_resets": test_both_resets();
      default:       error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
