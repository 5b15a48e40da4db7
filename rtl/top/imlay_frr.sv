// Imlay-FRR top level

module imlay_frr (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Lane 0 inputs
  input  logic         lane0_in_valid,
  input  logic [319:0] lane0_in_header,
  input  logic [7:0]   lane0_in_group,
  input  logic [15:0]  lane0_in_length,

  // Lane 1 inputs
  input  logic         lane1_in_valid,
  input  logic [319:0] lane1_in_header,
  input  logic [7:0]   lane1_in_group,
  input  logic [15:0]  lane1_in_length,

  // Lane 2 inputs
  input  logic         lane2_in_valid,
  input  logic [319:0] lane2_in_header,
  input  logic [7:0]   lane2_in_group,
  input  logic [15:0]  lane2_in_length,

  // Lane 3 inputs
  input  logic         lane3_in_valid,
  input  logic [319:0] lane3_in_header,
  input  logic [7:0]   lane3_in_group,
  input  logic [15:0]  lane3_in_length,

  // Lane 0 outputs
  output logic         lane0_out_valid,
  output logic [831:0] lane0_out_data,
  output logic [6:0]   lane0_out_bytes,
  output logic [5:0]   lane0_out_port,
  output logic [15:0]  lane0_out_next_hop,
  output logic         lane0_out_repaired,
  output logic         lane0_out_drop,

  // Lane 1 outputs
  output logic         lane1_out_valid,
  output logic [831:0] lane1_out_data,
  output logic [6:0]   lane1_out_bytes,
  output logic [5:0]   lane1_out_port,
  output logic [15:0]  lane1_out_next_hop,
  output logic         lane1_out_repaired,
  output logic         lane1_out_drop,

  // Lane 2 outputs
  output logic         lane2_out_valid,
  output logic [831:0] lane2_out_data,
  output logic [6:0]   lane2_out_bytes,
  output logic [5:0]   lane2_out_port,
  output logic [15:0]  lane2_out_next_hop,
  output logic         lane2_out_repaired,
  output logic         lane2_out_drop,

  // Lane 3 outputs
  output logic         lane3_out_valid,
  output logic [831:0] lane3_out_data,
  output logic [6:0]   lane3_out_bytes,
  output logic [5:0]   lane3_out_port,
  output logic [15:0]  lane3_out_next_hop,
  output logic         lane3_out_repaired,
  output logic         lane3_out_drop,

  // APB3
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Port status and scan
  input  logic [63:0]  port_status,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 32 to 36 hold the top's own registers and are stitched after placement.
  input  logic [36:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]  scan_out
);

  logic              core_reset_sync_n;
  logic              core_reset_stage;
  logic              core_reset_n;
  logic              apb_reset_sync_n;
  logic              apb_reset_stage;
  logic              apb_reset_n;

  logic              request;
  logic              acknowledge;
  logic              engine_busy;
  logic              core_reset_flag;
  logic [1:0]        command_opcode;
  logic [1:0]        table_target;
  logic [3:0]        table_lanes;
  logic [7:0]        table_address;
  logic [255:0]      table_data;
  logic [1:0]        select_lane;
  logic [5:0]        select_port;
  logic [63:0]       capture_packets;
  logic [63:0]       capture_bytes;
  logic [63:0]       capture_live;

  logic [63:0]       live;
  logic [3:0]        table_load;
  logic [3:0]        counter_clear;
  logic [3:0]        counter_read_start;
  logic [5:0]        counter_read_port;
  logic [3:0]        counter_read_valid;
  logic [3:0][63:0]  counter_packets;
  logic [3:0][63:0]  counter_bytes;

  logic [3:0]        lane_reset_n;
  logic [3:0][63:0]  lane_live;
  logic [3:0]        lane_tw_valid;
  logic [3:0][1:0]   lane_tw_target;
  logic [3:0][7:0]   lane_tw_address;
  logic [3:0][255:0] lane_tw_data;
  logic [3:0]        lane_tw_done;
  logic [3:0]        lane_rep_valid;
  logic [3:0][5:0]   lane_rep_port;
  logic [3:0][16:0]  lane_rep_bytes;

  // Synchronize the core reset
  frr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_reset_sync_n)
  );

  // Pass the core reset through two more flops so that its assertion is timed
  always_ff @(posedge clk) begin
    core_reset_stage <= core_reset_sync_n;
    core_reset_n     <= core_reset_stage;
  end

  // Synchronize the APB reset
  frr_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (apb_rst_n),
    .rst_n_sync  (apb_reset_sync_n)
  );

  // Pass the APB reset through two more flops
  always_ff @(posedge apb_clk) begin
    apb_reset_stage <= apb_reset_sync_n;
    apb_reset_n     <= apb_reset_stage;
  end

  // Register block
  frr_apb_regs u_apb_regs (
    .clk             (apb_clk),
    .reset_n         (apb_reset_n),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .acknowledge     (acknowledge),
    .engine_busy     (engine_busy),
    .core_reset_flag (core_reset_flag),
    .command_opcode  (command_opcode),
    .table_target    (table_target),
    .table_lanes     (table_lanes),
    .table_address   (table_address),
    .table_data      (table_data),
    .select_lane     (select_lane),
    .select_port     (select_port),
    .capture_packets (capture_packets),
    .capture_bytes   (capture_bytes),
    .capture_live    (capture_live)
  );

  // Command engine
  frr_command_engine u_command_engine (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .acknowledge        (acknowledge),
    .engine_busy        (engine_busy),
    .core_reset_flag    (core_reset_flag),
    .command_opcode     (command_opcode),
    .command_lanes      (table_lanes),
    .select_lane        (select_lane),
    .select_port        (select_port),
    .table_load         (table_load),
    .tw_done            (lane_tw_done),
    .counter_clear      (counter_clear),
    .counter_read_start (counter_read_start),
    .counter_read_port  (counter_read_port),
    .counter_read_valid (counter_read_valid),
    .counter_packets    (counter_packets),
    .counter_bytes      (counter_bytes),
    .live               (live),
    .capture_packets    (capture_packets),
    .capture_bytes      (capture_bytes),
    .capture_live       (capture_live)
  );

  // Liveness monitor
  frr_liveness_monitor u_liveness_monitor (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .port_status (port_status),
    .live        (live)
  );

  // Lane 0
  frr_lane_boundary u_boundary0 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .live          (live),
    .table_load    (table_load[0]),
    .table_target  (table_target),
    .table_address (table_address),
    .table_data    (table_data),
    .lane_reset_n  (lane_reset_n[0]),
    .lane_live     (lane_live[0]),
    .tw_valid      (lane_tw_valid[0]),
    .tw_target     (lane_tw_target[0]),
    .tw_address    (lane_tw_address[0]),
    .tw_data       (lane_tw_data[0])
  );

  frr_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_reset_n[0]),
    .in_valid     (lane0_in_valid),
    .in_header    (lane0_in_header),
    .in_group     (lane0_in_group),
    .in_length    (lane0_in_length),
    .live_vector  (lane_live[0]),
    .tw_valid     (lane_tw_valid[0]),
    .tw_target    (lane_tw_target[0]),
    .tw_address   (lane_tw_address[0]),
    .tw_data      (lane_tw_data[0]),
    .tw_done      (lane_tw_done[0]),
    .out_valid    (lane0_out_valid),
    .out_data     (lane0_out_data),
    .out_bytes    (lane0_out_bytes),
    .out_port     (lane0_out_port),
    .out_next_hop (lane0_out_next_hop),
    .out_repaired (lane0_out_repaired),
    .out_drop     (lane0_out_drop),
    .rep_valid    (lane_rep_valid[0]),
    .rep_port     (lane_rep_port[0]),
    .rep_bytes    (lane_rep_bytes[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  frr_repair_counters u_counters0 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .rep_valid    (lane_rep_valid[0]),
    .rep_port     (lane_rep_port[0]),
    .rep_bytes    (lane_rep_bytes[0]),
    .clear        (counter_clear[0]),
    .read_start   (counter_read_start[0]),
    .read_port    (counter_read_port),
    .read_valid   (counter_read_valid[0]),
    .read_packets (counter_packets[0]),
    .read_bytes   (counter_bytes[0])
  );

  // Lane 1
  frr_lane_boundary u_boundary1 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .live          (live),
    .table_load    (table_load[1]),
    .table_target  (table_target),
    .table_address (table_address),
    .table_data    (table_data),
    .lane_reset_n  (lane_reset_n[1]),
    .lane_live     (lane_live[1]),
    .tw_valid      (lane_tw_valid[1]),
    .tw_target     (lane_tw_target[1]),
    .tw_address    (lane_tw_address[1]),
    .tw_data       (lane_tw_data[1])
  );

  frr_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_reset_n[1]),
    .in_valid     (lane1_in_valid),
    .in_header    (lane1_in_header),
    .in_group     (lane1_in_group),
    .in_length    (lane1_in_length),
    .live_vector  (lane_live[1]),
    .tw_valid     (lane_tw_valid[1]),
    .tw_target    (lane_tw_target[1]),
    .tw_address   (lane_tw_address[1]),
    .tw_data      (lane_tw_data[1]),
    .tw_done      (lane_tw_done[1]),
    .out_valid    (lane1_out_valid),
    .out_data     (lane1_out_data),
    .out_bytes    (lane1_out_bytes),
    .out_port     (lane1_out_port),
    .out_next_hop (lane1_out_next_hop),
    .out_repaired (lane1_out_repaired),
    .out_drop     (lane1_out_drop),
    .rep_valid    (lane_rep_valid[1]),
    .rep_port     (lane_rep_port[1]),
    .rep_bytes    (lane_rep_bytes[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  frr_repair_counters u_counters1 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .rep_valid    (lane_rep_valid[1]),
    .rep_port     (lane_rep_port[1]),
    .rep_bytes    (lane_rep_bytes[1]),
    .clear        (counter_clear[1]),
    .read_start   (counter_read_start[1]),
    .read_port    (counter_read_port),
    .read_valid   (counter_read_valid[1]),
    .read_packets (counter_packets[1]),
    .read_bytes   (counter_bytes[1])
  );

  // Lane 2
  frr_lane_boundary u_boundary2 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .live          (live),
    .table_load    (table_load[2]),
    .table_target  (table_target),
    .table_address (table_address),
    .table_data    (table_data),
    .lane_reset_n  (lane_reset_n[2]),
    .lane_live     (lane_live[2]),
    .tw_valid      (lane_tw_valid[2]),
    .tw_target     (lane_tw_target[2]),
    .tw_address    (lane_tw_address[2]),
    .tw_data       (lane_tw_data[2])
  );

  frr_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_reset_n[2]),
    .in_valid     (lane2_in_valid),
    .in_header    (lane2_in_header),
    .in_group     (lane2_in_group),
    .in_length    (lane2_in_length),
    .live_vector  (lane_live[2]),
    .tw_valid     (lane_tw_valid[2]),
    .tw_target    (lane_tw_target[2]),
    .tw_address   (lane_tw_address[2]),
    .tw_data      (lane_tw_data[2]),
    .tw_done      (lane_tw_done[2]),
    .out_valid    (lane2_out_valid),
    .out_data     (lane2_out_data),
    .out_bytes    (lane2_out_bytes),
    .out_port     (lane2_out_port),
    .out_next_hop (lane2_out_next_hop),
    .out_repaired (lane2_out_repaired),
    .out_drop     (lane2_out_drop),
    .rep_valid    (lane_rep_valid[2]),
    .rep_port     (lane_rep_port[2]),
    .rep_bytes    (lane_rep_bytes[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  frr_repair_counters u_counters2 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .rep_valid    (lane_rep_valid[2]),
    .rep_port     (lane_rep_port[2]),
    .rep_bytes    (lane_rep_bytes[2]),
    .clear        (counter_clear[2]),
    .read_start   (counter_read_start[2]),
    .read_port    (counter_read_port),
    .read_valid   (counter_read_valid[2]),
    .read_packets (counter_packets[2]),
    .read_bytes   (counter_bytes[2])
  );

  // Lane 3
  frr_lane_boundary u_boundary3 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .live          (live),
    .table_load    (table_load[3]),
    .table_target  (table_target),
    .table_address (table_address),
    .table_data    (table_data),
    .lane_reset_n  (lane_reset_n[3]),
    .lane_live     (lane_live[3]),
    .tw_valid      (lane_tw_valid[3]),
    .tw_target     (lane_tw_target[3]),
    .tw_address    (lane_tw_address[3]),
    .tw_data       (lane_tw_data[3])
  );

  frr_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_reset_n[3]),
    .in_valid     (lane3_in_valid),
    .in_header    (lane3_in_header),
    .in_group     (lane3_in_group),
    .in_length    (lane3_in_length),
    .live_vector  (lane_live[3]),
    .tw_valid     (lane_tw_valid[3]),
    .tw_target    (lane_tw_target[3]),
    .tw_address   (lane_tw_address[3]),
    .tw_data      (lane_tw_data[3]),
    .tw_done      (lane_tw_done[3]),
    .out_valid    (lane3_out_valid),
    .out_data     (lane3_out_data),
    .out_bytes    (lane3_out_bytes),
    .out_port     (lane3_out_port),
    .out_next_hop (lane3_out_next_hop),
    .out_repaired (lane3_out_repaired),
    .out_drop     (lane3_out_drop),
    .rep_valid    (lane_rep_valid[3]),
    .rep_port     (lane_rep_port[3]),
    .rep_bytes    (lane_rep_bytes[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  frr_repair_counters u_counters3 (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .rep_valid    (lane_rep_valid[3]),
    .rep_port     (lane_rep_port[3]),
    .rep_bytes    (lane_rep_bytes[3]),
    .clear        (counter_clear[3]),
    .read_start   (counter_read_start[3]),
    .read_port    (counter_read_port),
    .read_valid   (counter_read_valid[3]),
    .read_packets (counter_packets[3]),
    .read_bytes   (counter_bytes[3])
  );

  // Tie the top's own chains until stitching
  assign scan_out[36:32] = '0;

endmodule
