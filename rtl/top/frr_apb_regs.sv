// APB register block

module frr_apb_regs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // APB3
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  // verilator lint_off UNUSEDSIGNAL
  // Only bits 11:2 of the byte address are decoded.
  input  logic [11:0]  apb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Handshake with the core
  output logic         request,
  input  logic         acknowledge,
  input  logic         engine_busy,
  input  logic         core_reset_flag,

  // Staged command
  output logic [1:0]   command_opcode,
  output logic [1:0]   table_target,
  output logic [3:0]   table_lanes,
  output logic [7:0]   table_address,
  output logic [255:0] table_data,
  output logic [1:0]   select_lane,
  output logic [5:0]   select_port,

  // Counter capture from the core
  input  logic [63:0]  capture_packets,
  input  logic [63:0]  capture_bytes,
  input  logic [63:0]  capture_live
);

  localparam logic [31:0] ID_VALUE = 32'h494D4652;

  localparam logic [1:0] OPCODE_COUNTER_READ = 2'd2;

  // Word addresses
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_TW_TARGET    = 10'h004;
  localparam logic [9:0] WORD_TW_LANES     = 10'h005;
  localparam logic [9:0] WORD_TW_ADDRESS   = 10'h006;
  localparam logic [9:0] WORD_COMMAND      = 10'h010;
  localparam logic [9:0] WORD_STATUS       = 10'h011;
  localparam logic [9:0] WORD_CNT_SELECT   = 10'h014;
  localparam logic [9:0] WORD_PACKETS_LO   = 10'h018;
  localparam logic [9:0] WORD_PACKETS_HI   = 10'h019;
  localparam logic [9:0] WORD_BYTES_LO     = 10'h01A;
  localparam logic [9:0] WORD_BYTES_HI     = 10'h01B;
  localparam logic [9:0] WORD_LIVE_LO      = 10'h01C;
  localparam logic [9:0] WORD_LIVE_HI      = 10'h01D;

  logic [9:0]  word;
  logic        is_id;
  logic        is_target;
  logic        is_lanes;
  logic        is_address;
  logic        is_data;
  logic        is_command;
  logic        is_status;
  logic        is_select;
  logic        is_readback;
  logic        is_mapped;
  logic        is_read_only;
  logic        is_staged;
  logic        opcode_nonzero;

  logic        sample;
  logic        complete;
  logic        access_error;
  logic [31:0] read_value;
  logic        write_accept;
  logic        write_commit;
  logic        command_start;

  logic        acknowledge_sync;
  logic        engine_busy_sync;
  logic        core_reset_sync;
  logic        command_busy;
  logic        wait_engine;
  logic        busy;
  logic        aborted;
  logic        done;
  logic        failed;

  logic [31:0] readback [6];
  logic [31:0] data_selected;
  logic        readback_load;
  logic        readback_clk;

  // Synchronize the core's status
  frr_sync2 u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  frr_sync2 u_engine_busy_sync (
    .clk      (clk),
    .async_in (engine_busy),
    .sync_out (engine_busy_sync)
  );

  frr_sync2 u_core_reset_sync (
    .clk      (clk),
    .async_in (core_reset_flag),
    .sync_out (core_reset_sync)
  );

  // Decode the address
  assign word           = apb_addr[11:2];
  assign is_id          = (word == WORD_ID);
  assign is_target      = (word == WORD_TW_TARGET);
  assign is_lanes       = (word == WORD_TW_LANES);
  assign is_address     = (word == WORD_TW_ADDRESS);
  assign is_data        = (word[9:3] == 7'h01);
  assign is_command     = (word == WORD_COMMAND);
  assign is_status      = (word == WORD_STATUS);
  assign is_select      = (word == WORD_CNT_SELECT);
  assign is_readback    = (word >= WORD_PACKETS_LO) & (word <= WORD_LIVE_HI);
  assign is_read_only   = is_id | is_status | is_readback;
  assign is_staged      = is_target | is_lanes | is_address | is_data | is_select | is_command;
  assign is_mapped      = is_read_only | is_staged;
  assign opcode_nonzero = (apb_wdata[1:0] != 2'd0);

  assign busy = command_busy | wait_engine;

  // Apply the access rules
  assign access_error = ~is_mapped
                      | (apb_write & is_read_only)
                      | (apb_write & is_staged & busy)
                      | (apb_write & is_command & opcode_nonzero & core_reset_sync);

  // Select the read data
  assign data_selected = table_data[32 * word[2:0] +: 32];

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_TW_TARGET:  read_value = {30'd0, table_target};
      WORD_TW_LANES:   read_value = {28'd0, table_lanes};
      WORD_TW_ADDRESS: read_value = {24'd0, table_address};
      WORD_STATUS:     read_value = {28'd0, core_reset_sync, failed, done, busy};
      WORD_CNT_SELECT: read_value = {18'd0, select_port, 6'd0, select_lane};
      WORD_PACKETS_LO: read_value = readback[0];
      WORD_PACKETS_HI: read_value = readback[1];
      WORD_BYTES_LO:   read_value = readback[2];
      WORD_BYTES_HI:   read_value = readback[3];
      WORD_LIVE_LO:    read_value = readback[4];
      WORD_LIVE_HI:    read_value = readback[5];
      default: begin
        if (is_data) begin
          read_value = data_selected;
        end
      end
    endcase
  end

  // Register the response before the access phase
  // An access phase that waits out the reset is judged again in the cycle
  // before apb_ready rises, so its response is registered too.
  assign sample   = apb_sel & ~(apb_enable & apb_ready);
  assign complete = apb_sel & apb_enable & apb_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apb_rdata    <= '0;
      apb_slverr   <= 1'b0;
      write_accept <= 1'b0;
    end else begin
      apb_slverr <= sample & access_error;
      if (sample) begin
        apb_rdata    <= apb_write ? 32'd0 : read_value;
        write_accept <= apb_write & ~access_error;
      end
    end
  end

  // Raise apb_ready one cycle after the reset
  always_ff @(posedge clk) begin
    apb_ready <= reset_n;
  end

  assign write_commit  = complete & write_accept;
  assign command_start = write_commit & is_command & opcode_nonzero;

  // Write the staging registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_target  <= '0;
      table_lanes   <= '0;
      table_address <= '0;
      select_lane   <= '0;
      select_port   <= '0;
    end else if (write_commit) begin
      if (is_target) begin
        table_target <= apb_wdata[1:0];
      end
      if (is_lanes) begin
        table_lanes <= apb_wdata[3:0];
      end
      if (is_address) begin
        table_address <= apb_wdata[7:0];
      end
      if (is_select) begin
        select_lane <= apb_wdata[1:0];
        select_port <= apb_wdata[13:8];
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_data
    logic        data_load;
    logic        data_clk;
    logic [31:0] data_word;

    assign data_load = (write_commit & is_data & (word[2:0] == index)) | ~reset_n;

    frr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!reset_n) begin
        data_word <= '0;
      end else begin
        data_word <= apb_wdata;
      end
    end

    assign table_data[32 * index +: 32] = data_word;
  end

  // Run the command handshake
  // An acknowledge seen together with the core's reset flag still finishes
  // the command, because the core had completed it before the reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request        <= 1'b0;
      command_busy   <= 1'b0;
      command_opcode <= '0;
      aborted        <= 1'b0;
      done           <= 1'b0;
      failed         <= 1'b0;
    end else begin
      if (request && acknowledge_sync) begin
        request <= 1'b0;
      end else if (request && core_reset_sync) begin
        request <= 1'b0;
        aborted <= 1'b1;
      end

      if (command_busy && !request && !acknowledge_sync) begin
        command_busy <= 1'b0;
        done         <= ~aborted;
        failed       <= aborted;
      end

      if (command_start) begin
        request        <= 1'b1;
        command_busy   <= 1'b1;
        command_opcode <= apb_wdata[1:0];
        aborted        <= 1'b0;
        done           <= 1'b0;
        failed         <= 1'b0;
      end
    end
  end

  // Stay busy after a reset until the core is idle
  // The flag follows the core during the reset, so it is already right in the
  // first access after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_engine <= engine_busy_sync | acknowledge_sync;
    end else if (!engine_busy_sync && !acknowledge_sync) begin
      wait_engine <= 1'b0;
    end
  end

  // Capture the counter read-back
  assign readback_load = (request & acknowledge_sync & (command_opcode == OPCODE_COUNTER_READ)) | ~reset_n;

  frr_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_load),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < 6; index++) begin
        readback[index] <= '0;
      end
    end else begin
      readback[0] <= capture_packets[31:0];
      readback[1] <= capture_packets[63:32];
      readback[2] <= capture_bytes[31:0];
      readback[3] <= capture_bytes[63:32];
      readback[4] <= capture_live[31:0];
      readback[5] <= capture_live[63:32];
    end
  end

endmodule
