// Port trace of wdb for the comparison against the trial RTL
module wdb_port_trace (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         sample_valid,
  input logic [127:0] sample_data,
  input logic         record_start,
  input logic         capture_flag,
  input logic         rd_valid,
  input logic         rd_last,
  input logic [63:0]  rd_data,
  input logic         rd_ready,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_we,
  input logic [8:0]   reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         test_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  integer trace_file;
  string trace_path;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      trace_path = "port_trace.txt";
    trace_file = $fopen(trace_path, "w");
  end

  // Core-clock ports, once a cycle
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    $fwrite(trace_file, "core %0d rst %b in %b %b %h rdy %b out %b %b %b %h\n",
            core_cycle, core_rst_n, sample_valid, record_start, sample_data, rd_ready,
            capture_flag, rd_valid, rd_last, rd_data);
  end

  // Register-clock ports, once a cycle
  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    $fwrite(trace_file, "reg %0d rst %b in %b %b %h %h out %b %h\n",
            reg_cycle, reg_rst_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);
  end

endmodule

bind wdb wdb_port_trace u_port_trace (.*);
