// Repair packer

module frr_repair_packer #(
  parameter int USIDS = 12
) (
  input  logic [7:0]   traffic_class,
  input  logic [19:0]  flow_label,
  input  logic [15:0]  length,
  input  logic [31:0]  locator,
  input  logic [191:0] usid_list,
  input  logic [3:0]   usid_count,
  input  logic [127:0] source_address,
  input  logic [7:0]   hop_limit,
  output logic [319:0] outer_header,
  output logic [191:0] routing_header,
  output logic         routing_present,
  output logic [16:0]  repair_bytes
);

  localparam logic [3:0] LIMIT = 4'(USIDS);
  localparam logic [7:0] NEXT_IPV6 = 8'd41;
  localparam logic [7:0] NEXT_ROUTING = 8'd43;

  logic [3:0] used;
  logic [191:0] usids;
  logic [15:0] payload_length;
  logic [7:0] next_header;

  // Limit the count to the lane's capacity
  assign used = (usid_count > LIMIT) ? LIMIT : usid_count;
  assign routing_present = used > 4'd6;

  // Clear uSID positions at or beyond the count
  always_comb begin
    for (int index = 0; index < 12; index++) begin
      if (index < USIDS && 4'(index) < used) begin
        usids[191 - 16 * index -: 16] = usid_list[191 - 16 * index -: 16];
      end else begin
        usids[191 - 16 * index -: 16] = '0;
      end
    end
  end

  // Size the outer header and the repair event
  assign payload_length = routing_present ? length + 16'd24 : length;
  assign next_header = routing_present ? NEXT_ROUTING : NEXT_IPV6;
  assign repair_bytes = routing_present ? {1'b0, length} + 17'd64 : {1'b0, length} + 17'd40;

  // Build the outer IPv6 header with uSIDs 0 to 5 in its destination
  assign outer_header = {4'd6, traffic_class, flow_label, payload_length, next_header, hop_limit, source_address, locator, usids[191:96]};

  // Build the segment routing header with uSIDs 6 to 11 in its one segment
  assign routing_header = {NEXT_IPV6, 8'd2, 8'd4, 8'd1, 8'd0, 8'd0, 16'd0, locator, usids[95:0]};

endmodule
