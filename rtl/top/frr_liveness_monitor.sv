// Port liveness monitor

module frr_liveness_monitor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] port_status,
  output logic [63:0] live
);

  localparam logic [3:0] DOWN_LIMIT = 4'd2;
  localparam logic [3:0] UP_LIMIT   = 4'd10;

  logic [63:0] status_sync;
  logic        started;
  logic [9:0]  time_base;
  logic        tick;

  // Synchronize the port lines
  frr_sync2 #(
    .WIDTH (64)
  ) u_status_sync (
    .clk      (clk),
    .async_in (port_status),
    .sync_out (status_sync)
  );

  // Mark the first cycle after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Count the time base
  always_ff @(posedge clk) begin
    if (!started) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 10'd1;
    end
  end

  assign tick = &time_base;

  // Debounce each port
  for (genvar port = 0; port < 64; port++) begin : g_port
    logic [3:0] tick_count;
    logic [3:0] count_next;
    logic [3:0] limit;

    assign count_next = tick_count + 4'd1;
    assign limit      = live[port] ? DOWN_LIMIT : UP_LIMIT;

    always_ff @(posedge clk) begin
      if (!started) begin
        live[port] <= status_sync[port];
        tick_count <= '0;
      end else if (status_sync[port] == live[port]) begin
        tick_count <= '0;
      end else if (tick) begin
        if (count_next == limit) begin
          live[port] <= status_sync[port];
          tick_count <= '0;
        end else begin
          tick_count <= count_next;
        end
      end
    end
  end

endmodule
