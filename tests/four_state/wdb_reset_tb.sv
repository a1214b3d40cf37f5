// Four-state reset check: every control output is known once the resets have acted
`timescale 1ns/1ps

module wdb_reset_tb;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         capture_flag;
  logic         rd_valid;
  logic         rd_last;
  logic [63:0]  rd_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;
  int           unknown_cycles = 0;
  int           checked_cycles = 0;

  // Data inputs stay unknown, controls are driven
  wdb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sample_valid (1'b0),
    .sample_data  (128'bx),
    .record_start (1'bx),
    .capture_flag (capture_flag),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_data      (rd_data),
    .rd_ready     (1'b1),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_we       (1'bx),
    .reg_addr     (9'bx),
    .reg_wdata    (32'bx),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  always #4.3475 core_clk = ~core_clk;
  always #10.0 reg_clk = ~reg_clk;

  // Outputs after the reset window
  always @(posedge core_clk) begin
    if (core_rst_n && $time > 400) begin
      checked_cycles++;
      // Reduction XOR is unknown when any bit is
      if ((^{capture_flag, rd_valid, rd_last, rd_data, reg_ack, reg_rdata}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("UNKNOWN at %0t: capture_flag %b rd_valid %b rd_last %b reg_ack %b rd_data %h reg_rdata %h",
                   $time, capture_flag, rd_valid, rd_last, reg_ack, rd_data, reg_rdata);
      end
    end
  end

  initial begin
    #200;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #6000;
    $display("%0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (checked_cycles > 0 && unknown_cycles == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
