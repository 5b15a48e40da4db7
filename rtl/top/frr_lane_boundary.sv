// Top registers at one lane's clock leaf

module frr_lane_boundary (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [63:0]  live,
  // verilator lint_off SYNCASYNCNET
  // The clock gate model latches its enable, which lint reads as an asynchronous use.
  input  logic         table_load,
  // verilator lint_on SYNCASYNCNET
  input  logic [1:0]   table_target,
  input  logic [7:0]   table_address,
  input  logic [255:0] table_data,
  output logic         lane_reset_n,
  output logic [63:0]  lane_live,
  output logic         tw_valid,
  output logic [1:0]   tw_target,
  output logic [7:0]   tw_address,
  output logic [255:0] tw_data
);

  logic table_clk;

  // Copy the core reset and the liveness vector
  always_ff @(posedge clk) begin
    lane_reset_n <= reset_n;
    lane_live    <= live;
  end

  // Pulse the table write request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tw_valid <= 1'b0;
    end else begin
      tw_valid <= table_load;
    end
  end

  // Capture the staged write from the APB domain
  // The staging registers are held while a command is busy, and table_load
  // follows the synchronized request, so these are qualified data.
  frr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tw_target  <= table_target;
    tw_address <= table_address;
    tw_data    <= table_data;
  end

endmodule
