// Core side of the register port. An access starts when the synchronized request is high and
// initialization has ended. We take the held fields in at that edge and work only from our copy,
// answer registers in the next cycle and mask words through the capture input's mask port, then
// hold the acknowledge level until the request falls.
module wdb_register_file (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // Bridge
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_ack,
  output logic [31:0] access_read_data,

  // Control
  output logic        run,
  output logic        keep_all,
  output logic        frame_request,

  // Status
  input  logic        frame_busy,
  input  logic [1:0]  buffer_state_a,
  input  logic [1:0]  buffer_state_b,
  input  logic [31:0] count_records,
  input  logic [31:0] count_kept,
  input  logic [31:0] count_dropped,
  input  logic [31:0] count_short,

  // Mask port
  output logic        mask_request,
  output logic        mask_write,
  output logic [7:0]  mask_index,
  output logic [31:0] mask_write_data,
  input  logic        mask_done,
  input  logic [31:0] mask_read_data
);

  localparam logic [8:0] CONTROL_ADDRESS = 9'h000;
  localparam logic [8:0] COMMAND_ADDRESS = 9'h001;
  localparam logic [8:0] STATUS_ADDRESS = 9'h002;
  localparam logic [8:0] RECORDS_ADDRESS = 9'h004;
  localparam logic [8:0] KEPT_ADDRESS = 9'h005;
  localparam logic [8:0] DROPPED_ADDRESS = 9'h006;
  localparam logic [8:0] SHORT_ADDRESS = 9'h007;

  logic        access_open;
  logic        mask_pending;
  logic        access_start;
  logic        field_clock;
  logic        read_clock;
  logic        write;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        mask_access;
  logic        mask_issue;
  logic        register_finish;
  logic        access_finish;
  logic        control_write;
  logic        status_write;
  logic        command_write;
  logic        frame_accept;
  logic        mask_error;
  logic        last_tag;
  logic        tag_valid;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [31:0] read_value;

  // Access sequence
  assign access_start = access_request & ~access_open & ~access_ack & core_ready;
  assign mask_access = address[8];
  assign mask_issue = access_open & ~mask_pending & mask_access & ~run;
  assign register_finish = access_open & ~mask_pending & ~(mask_access & ~run);
  assign access_finish = register_finish | (mask_pending & mask_done);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_open <= 1'b0;
      mask_pending <= 1'b0;
      mask_request <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      mask_request <= mask_issue;
      if (access_start) begin
        access_open <= 1'b1;
      end else if (access_finish) begin
        access_open <= 1'b0;
      end
      if (mask_issue) begin
        mask_pending <= 1'b1;
      end else if (mask_done) begin
        mask_pending <= 1'b0;
      end
      if (access_finish) begin
        access_ack <= 1'b1;
      end else if (!access_request) begin
        access_ack <= 1'b0;
      end
    end
  end

  // Access fields
  // The held fields cross from reg_clk and are read only here, at the edge that starts an access.
  wdb_clock_gate u_field_gate (
    .clock(core_clk),
    .enable(access_start),
    .test_enable(scan_en),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    write <= access_write;
    address <= access_address;
    write_data <= access_write_data;
  end

  assign mask_write = write;
  assign mask_index = address[7:0];
  assign mask_write_data = write_data;

  // Register writes
  assign control_write = register_finish & write & (address == CONTROL_ADDRESS);
  assign status_write = register_finish & write & (address == STATUS_ADDRESS);
  assign command_write = register_finish & write & (address == COMMAND_ADDRESS);
  assign frame_accept = command_write & write_data[0] & ~frame_busy
                        & (~tag_valid | (write_data[1] != last_tag));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run <= 1'b0;
      keep_all <= 1'b0;
    end else if (control_write) begin
      run <= write_data[0];
      keep_all <= write_data[1];
    end
  end

  // Sticky mask error
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mask_error <= 1'b0;
    end else if (register_finish && mask_access) begin
      mask_error <= 1'b1;
    end else if (status_write && write_data[8]) begin
      mask_error <= 1'b0;
    end
  end

  // Frame request and tag
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_request <= 1'b0;
      last_tag <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      frame_request <= frame_accept;
      if (frame_accept) begin
        last_tag <= write_data[1];
        tag_valid <= 1'b1;
      end
    end
  end

  // Read data
  assign status_value = {21'b0, tag_valid, last_tag, mask_error, 2'b0,
                         buffer_state_b, buffer_state_a, ~core_ready, frame_busy};

  always_comb begin
    case (address)
      CONTROL_ADDRESS: register_value = {30'b0, keep_all, run};
      STATUS_ADDRESS: register_value = status_value;
      RECORDS_ADDRESS: register_value = count_records;
      KEPT_ADDRESS: register_value = count_kept;
      DROPPED_ADDRESS: register_value = count_dropped;
      SHORT_ADDRESS: register_value = count_short;
      default: register_value = '0;
    endcase
  end

  // Writes answer 0, and a refused mask read falls to the default above
  always_comb begin
    if (write) begin
      read_value = '0;
    end else if (mask_pending) begin
      read_value = mask_read_data;
    end else begin
      read_value = register_value;
    end
  end

  wdb_clock_gate u_read_gate (
    .clock(core_clk),
    .enable(access_finish),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    access_read_data <= read_value;
  end

endmodule
