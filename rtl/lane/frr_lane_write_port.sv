// Lane table-write port

module frr_lane_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic [1:0]   request_target,
  input  logic [7:0]   request_address,
  input  logic [255:0] request_data,
  input  logic         group_busy,
  input  logic         member_busy,
  input  logic         repair_busy,
  output logic         group_write,
  output logic         member_write,
  output logic         repair_write,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         done,
  output logic [127:0] source_address,
  output logic [7:0]   hop_limit
);

  localparam logic [1:0] TARGET_GROUP = 2'd0;
  localparam logic [1:0] TARGET_MEMBER = 2'd1;
  localparam logic [1:0] TARGET_REPAIR = 2'd2;
  localparam logic [1:0] TARGET_CONFIGURATION = 2'd3;

  logic pending;
  logic [1:0] pending_target;
  // verilator lint_off SYNCASYNCNET
  // The clock gate model latches its enable, which lint reads as an asynchronous use.
  logic accept;
  logic configure;
  // verilator lint_on SYNCASYNCNET
  logic table_write;
  logic pending_clk;
  logic configuration_clk;

  // Take a request only when idle and out of reset
  assign accept = rst_n & request_valid & ~pending & (request_target != TARGET_CONFIGURATION);
  assign configure = rst_n & request_valid & ~pending & (request_target == TARGET_CONFIGURATION);

  // Hold the table write until its read stage has a bubble
  frr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_target <= request_target;
    write_address <= request_address;
    write_data <= request_data;
  end

  assign group_write = rst_n & pending & (pending_target == TARGET_GROUP) & ~group_busy;
  assign member_write = rst_n & pending & (pending_target == TARGET_MEMBER) & ~member_busy;
  assign repair_write = rst_n & pending & (pending_target == TARGET_REPAIR) & ~repair_busy;
  assign table_write = group_write | member_write | repair_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (table_write) begin
      pending <= 1'b0;
    end
  end

  // Load the whole configuration in one cycle
  frr_clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (configure),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    source_address <= request_data[127:0];
    hop_limit <= request_data[135:128];
  end

  assign done = table_write | configure;

endmodule
