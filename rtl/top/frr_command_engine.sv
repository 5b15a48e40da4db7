// Command engine

module frr_command_engine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Handshake with the APB domain
  input  logic             request,
  output logic             acknowledge,
  output logic             engine_busy,
  output logic             core_reset_flag,

  // Staged command, held by the APB domain while busy
  input  logic [1:0]       command_opcode,
  input  logic [3:0]       command_lanes,
  input  logic [1:0]       select_lane,
  input  logic [5:0]       select_port,

  // Table writes
  output logic [3:0]       table_load,
  input  logic [3:0]       tw_done,

  // Repair counters
  output logic [3:0]       counter_clear,
  output logic [3:0]       counter_read_start,
  output logic [5:0]       counter_read_port,
  input  logic [3:0]       counter_read_valid,
  input  logic [3:0][63:0] counter_packets,
  input  logic [3:0][63:0] counter_bytes,
  input  logic [63:0]      live,

  // Counter capture
  output logic [63:0]      capture_packets,
  output logic [63:0]      capture_bytes,
  output logic [63:0]      capture_live
);

  localparam logic [1:0] OPCODE_TABLE_WRITE   = 2'd1;
  localparam logic [1:0] OPCODE_COUNTER_READ  = 2'd2;
  localparam logic [1:0] OPCODE_COUNTER_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_TABLE_WRITE,
    STATE_COUNTER_READ,
    STATE_FINISH,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       start;
  logic [1:0] opcode;
  logic [3:0] lanes;
  logic [1:0] read_lane;
  logic [5:0] read_port;
  logic [3:0] write_pending;
  logic [3:0] write_remaining;
  // verilator lint_off SYNCASYNCNET
  // The clock gate model latches its enable, which lint reads as an asynchronous use.
  logic       capture;
  // verilator lint_on SYNCASYNCNET
  logic       capture_clk;

  // Synchronize the request
  frr_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Hold the reset flag until the request is seen low
  // A request that was high across a core reset belongs to a command the APB
  // domain will mark failed, so it must never start after the reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset_flag <= 1'b1;
    end else if (!request_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  assign start = (state == STATE_IDLE) & request_sync & ~core_reset_flag;

  // Capture the staged command
  always_ff @(posedge clk) begin
    if (start) begin
      opcode    <= command_opcode;
      lanes     <= command_lanes;
      read_lane <= select_lane;
      read_port <= select_port;
    end
  end

  assign counter_read_port = read_port;
  assign write_remaining   = write_pending & ~tw_done;
  assign capture           = (state == STATE_COUNTER_READ) & counter_read_valid[read_lane];

  // Sequence the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state              <= STATE_IDLE;
      acknowledge        <= 1'b0;
      engine_busy        <= 1'b0;
      write_pending      <= '0;
      table_load         <= '0;
      counter_clear      <= '0;
      counter_read_start <= '0;
    end else begin
      table_load         <= '0;
      counter_clear      <= '0;
      counter_read_start <= '0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            engine_busy <= 1'b1;
            state       <= STATE_DISPATCH;
          end
        end

        STATE_DISPATCH: begin
          case (opcode)
            OPCODE_TABLE_WRITE: begin
              table_load    <= lanes;
              write_pending <= lanes;
              if (lanes == 4'd0) begin
                state <= STATE_FINISH;
              end else begin
                state <= STATE_TABLE_WRITE;
              end
            end
            OPCODE_COUNTER_READ: begin
              counter_read_start <= 4'd1 << read_lane;
              state              <= STATE_COUNTER_READ;
            end
            OPCODE_COUNTER_CLEAR: begin
              counter_clear <= lanes;
              state         <= STATE_FINISH;
            end
            default: begin
              state <= STATE_FINISH;
            end
          endcase
        end

        STATE_TABLE_WRITE: begin
          write_pending <= write_remaining;
          if (write_remaining == 4'd0) begin
            state <= STATE_FINISH;
          end
        end

        STATE_COUNTER_READ: begin
          if (capture) begin
            state <= STATE_FINISH;
          end
        end

        // Acknowledge only a request that is still up
        STATE_FINISH: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            state       <= STATE_ACKNOWLEDGE;
          end else begin
            engine_busy <= 1'b0;
            state       <= STATE_IDLE;
          end
        end

        STATE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            engine_busy <= 1'b0;
            state       <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Capture counts and liveness in one cycle
  frr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_packets <= counter_packets[read_lane];
    capture_bytes   <= counter_bytes[read_lane];
    capture_live    <= live;
  end

endmodule
