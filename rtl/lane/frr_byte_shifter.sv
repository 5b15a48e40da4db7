// Byte-insertion shifter

module frr_byte_shifter (
  input  logic [319:0] header,
  input  logic [319:0] outer_header,
  input  logic [191:0] routing_header,
  input  logic         repaired,
  input  logic         routing_present,
  output logic [831:0] data,
  output logic [6:0]   bytes
);

  // Place the header at byte 0, 40 or 64 and clear the rest
  always_comb begin
    if (repaired && routing_present) begin
      data = {outer_header, routing_header, header};
      bytes = 7'd104;
    end else if (repaired) begin
      data = {outer_header, header, 192'd0};
      bytes = 7'd80;
    end else begin
      data = {header, 512'd0};
      bytes = 7'd40;
    end
  end

endmodule
