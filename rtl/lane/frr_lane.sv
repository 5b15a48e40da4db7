// Lane

module frr_lane #(
  parameter int USIDS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [319:0] in_header,
  input  logic [7:0]   in_group,
  input  logic [15:0]  in_length,
  input  logic [63:0]  live_vector,
  input  logic         tw_valid,
  input  logic [1:0]   tw_target,
  input  logic [7:0]   tw_address,
  input  logic [255:0] tw_data,
  output logic         tw_done,
  output logic         out_valid,
  output logic [831:0] out_data,
  output logic [6:0]   out_bytes,
  output logic [5:0]   out_port,
  output logic [15:0]  out_next_hop,
  output logic         out_repaired,
  output logic         out_drop,
  output logic         rep_valid,
  output logic [5:0]   rep_port,
  output logic [16:0]  rep_bytes,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The scan chains are stitched after placement.
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic rst_n_q;
  logic [10:0] stage_valid;
  logic [319:0] header [9];
  logic [15:0] length [8];
  logic [7:0] group;
  logic [63:0] live;

  logic tw_valid_q;
  logic [1:0] tw_target_q;
  logic [7:0] tw_address_q;
  logic [255:0] tw_data_q;
  logic group_write;
  logic member_write;
  logic repair_write;
  logic [7:0] write_address;
  logic [255:0] write_data;
  logic write_done;
  logic [127:0] source_address;
  logic [7:0] hop_limit;

  // verilator lint_off UNUSEDSIGNAL
  // The unused bits of these memory words are reserved by the table formats.
  logic [31:0] group_word;
  logic [127:0] repair_second_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [127:0] member_word;
  logic [127:0] repair_first_word;

  logic [31:0] stage2_hash;
  logic [9:0] stage2_base;
  logic [10:0] stage2_count;
  logic [9:0] slot;
  logic [1:0] stage4_slot_index;
  logic stage5_slot_valid;
  logic [5:0] stage5_port;
  logic [7:0] stage5_list;
  logic [15:0] stage5_next_hop;
  logic stage6_slot_valid;
  logic stage6_port_up;
  logic [5:0] stage6_port;
  logic [15:0] stage6_next_hop;
  logic stage7_repaired;
  logic stage7_drop;
  logic [5:0] stage7_port;
  logic [15:0] stage7_next_hop;
  logic [31:0] stage7_locator;
  logic [191:0] stage7_usids;
  logic [3:0] stage7_usid_count;
  logic [5:0] stage7_backup_port;
  logic [15:0] stage7_backup_next_hop;

  logic [319:0] outer_header;
  logic [191:0] routing_header;
  logic routing_present;
  logic [16:0] repair_bytes;
  logic [319:0] stage8_outer_header;
  logic [191:0] stage8_routing_header;
  logic stage8_routing_present;
  logic stage8_repaired;
  logic stage8_drop;
  logic [5:0] stage8_port;
  logic [15:0] stage8_next_hop;
  logic [5:0] stage8_failed_port;
  logic [16:0] stage8_repair_bytes;

  logic [831:0] shifted_data;
  logic [6:0] shifted_bytes;
  logic [831:0] stage9_data;
  logic [6:0] stage9_bytes;
  logic stage9_repaired;
  logic stage9_drop;
  logic [5:0] stage9_port;
  logic [15:0] stage9_next_hop;
  logic [5:0] stage9_failed_port;
  logic [16:0] stage9_repair_bytes;

  assign scan_out = '0;

  // Register the reset and the valid bits
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_valid <= '0;
      tw_valid_q <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[9:0], in_valid};
      tw_valid_q <= tw_valid;
    end
  end

  // Stage 0: register the inputs
  always_ff @(posedge clk) begin
    header[0] <= in_header;
    group <= in_group;
    length[0] <= in_length;
    live <= live_vector;
    tw_target_q <= tw_target;
    tw_address_q <= tw_address;
    tw_data_q <= tw_data;
  end

  // Carry the header and length down the pipeline
  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 9; stage++) begin
      header[stage] <= header[stage - 1];
    end
    for (int stage = 1; stage < 8; stage++) begin
      length[stage] <= length[stage - 1];
    end
  end

  // Table writes and configuration
  frr_lane_write_port u_write_port (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .request_valid   (tw_valid_q),
    .request_target  (tw_target_q),
    .request_address (tw_address_q),
    .request_data    (tw_data_q),
    .group_busy      (stage_valid[0]),
    .member_busy     (stage_valid[3]),
    .repair_busy     (stage_valid[5]),
    .group_write     (group_write),
    .member_write    (member_write),
    .repair_write    (repair_write),
    .write_address   (write_address),
    .write_data      (write_data),
    .done            (write_done),
    .source_address  (source_address),
    .hop_limit       (hop_limit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tw_done <= 1'b0;
    end else begin
      tw_done <= write_done;
    end
  end

  // Stages 1 and 2: flow hash
  frr_flow_hash u_flow_hash (
    .clk         (clk),
    .addresses   (header[0][255:0]),
    .flow_label  (header[0][307:288]),
    .next_header (header[0][271:264]),
    .hash        (stage2_hash)
  );

  // Stage 1: read the group table
  frr_sram_256x32 u_group_table (
    .clk          (clk),
    .chip_enable  (stage_valid[0] | group_write),
    .write_enable (group_write),
    .address      (group_write ? write_address : group),
    .write_data   (write_data[31:0]),
    .read_data    (group_word)
  );

  // Stage 2: register the group word
  always_ff @(posedge clk) begin
    stage2_base <= group_word[9:0];
    stage2_count <= group_word[20:10];
  end

  // Stages 3 and 4: scale the hash and read the member table
  frr_member_select u_member_select (
    .clk   (clk),
    .hash  (stage2_hash),
    .base  (stage2_base),
    .count (stage2_count),
    .slot  (slot)
  );

  frr_sram_256x128 u_member_table (
    .clk          (clk),
    .chip_enable  (stage_valid[3] | member_write),
    .write_enable (member_write),
    .address      (member_write ? write_address : slot[9:2]),
    .write_data   (write_data[127:0]),
    .read_data    (member_word)
  );

  always_ff @(posedge clk) begin
    stage4_slot_index <= slot[1:0];
  end

  // Stage 5: select the slot within the member word
  always_ff @(posedge clk) begin
    stage5_slot_valid <= member_word[32 * stage4_slot_index + 31];
    stage5_port <= member_word[32 * stage4_slot_index + 24 +: 6];
    stage5_list <= member_word[32 * stage4_slot_index + 16 +: 8];
    stage5_next_hop <= member_word[32 * stage4_slot_index +: 16];
  end

  // Stage 6: read the repair list and look up the port's liveness
  frr_sram_256x128 u_repair_first (
    .clk          (clk),
    .chip_enable  (stage_valid[5] | repair_write),
    .write_enable (repair_write),
    .address      (repair_write ? write_address : stage5_list),
    .write_data   (write_data[255:128]),
    .read_data    (repair_first_word)
  );

  frr_sram_256x128 u_repair_second (
    .clk          (clk),
    .chip_enable  (stage_valid[5] | repair_write),
    .write_enable (repair_write),
    .address      (repair_write ? write_address : stage5_list),
    .write_data   (write_data[127:0]),
    .read_data    (repair_second_word)
  );

  always_ff @(posedge clk) begin
    stage6_slot_valid <= stage5_slot_valid;
    stage6_port_up <= live[stage5_port];
    stage6_port <= stage5_port;
    stage6_next_hop <= stage5_next_hop;
  end

  // Stage 7: register the repair list and decide on failover
  always_ff @(posedge clk) begin
    stage7_repaired <= stage6_slot_valid & ~stage6_port_up;
    stage7_drop <= ~stage6_slot_valid;
    stage7_port <= stage6_port;
    stage7_next_hop <= stage6_next_hop;
    stage7_locator <= repair_first_word[127:96];
    stage7_usids <= {repair_first_word[95:0], repair_second_word[127:32]};
    stage7_usid_count <= repair_second_word[31:28];
    stage7_backup_port <= repair_second_word[21:16];
    stage7_backup_next_hop <= repair_second_word[15:0];
  end

  // Stage 8: build the encapsulation and pick the egress
  frr_repair_packer #(
    .USIDS (USIDS)
  ) u_packer (
    .traffic_class   (header[7][315:308]),
    .flow_label      (header[7][307:288]),
    .length          (length[7]),
    .locator         (stage7_locator),
    .usid_list       (stage7_usids),
    .usid_count      (stage7_usid_count),
    .source_address  (source_address),
    .hop_limit       (hop_limit),
    .outer_header    (outer_header),
    .routing_header  (routing_header),
    .routing_present (routing_present),
    .repair_bytes    (repair_bytes)
  );

  always_ff @(posedge clk) begin
    stage8_outer_header <= outer_header;
    stage8_routing_header <= routing_header;
    stage8_routing_present <= routing_present;
    stage8_repair_bytes <= repair_bytes;
    stage8_repaired <= stage7_repaired;
    stage8_drop <= stage7_drop;
    stage8_port <= stage7_repaired ? stage7_backup_port : stage7_port;
    stage8_next_hop <= stage7_repaired ? stage7_backup_next_hop : stage7_next_hop;
    stage8_failed_port <= stage7_port;
  end

  // Stage 9: place the header behind the encapsulation
  frr_byte_shifter u_shifter (
    .header          (header[8]),
    .outer_header    (stage8_outer_header),
    .routing_header  (stage8_routing_header),
    .repaired        (stage8_repaired),
    .routing_present (stage8_routing_present),
    .data            (shifted_data),
    .bytes           (shifted_bytes)
  );

  always_ff @(posedge clk) begin
    stage9_data <= shifted_data;
    stage9_bytes <= shifted_bytes;
    stage9_repaired <= stage8_repaired;
    stage9_drop <= stage8_drop;
    stage9_port <= stage8_port;
    stage9_next_hop <= stage8_next_hop;
    stage9_failed_port <= stage8_failed_port;
    stage9_repair_bytes <= stage8_repair_bytes;
  end

  // Stage 10: register the outputs
  assign out_valid = stage_valid[10];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= stage_valid[9] & stage9_repaired;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage9_data;
    out_bytes <= stage9_bytes;
    out_port <= stage9_port;
    out_next_hop <= stage9_next_hop;
    out_repaired <= stage9_repaired;
    out_drop <= stage9_drop;
    rep_port <= stage9_failed_port;
    rep_bytes <= stage9_repair_bytes;
  end

endmodule
