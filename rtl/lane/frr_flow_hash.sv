// Flow hash

module frr_flow_hash (
  input  logic         clk,
  input  logic [255:0] addresses,
  input  logic [19:0]  flow_label,
  input  logic [7:0]   next_header,
  output logic [31:0]  hash
);

  localparam int MESSAGE_BITS = 288;
  localparam int HALF_BITS = 144;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // Keep the mask of message bits that feed hash bit i in bits 288i+287:288i
  localparam int MATRIX_BITS = 32 * MESSAGE_BITS;

  function automatic logic [MATRIX_BITS-1:0] crc_matrix();
    logic [MATRIX_BITS-1:0] state;
    logic [MESSAGE_BITS-1:0] feedback;
    logic [MESSAGE_BITS-1:0] message_bit;
    for (int index = 0; index < 32; index++) begin
      state[MESSAGE_BITS * index +: MESSAGE_BITS] = '0;
    end
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      message_bit = '0;
      message_bit[MESSAGE_BITS - 8 - 8 * (position / 8) + position % 8] = 1'b1;
      feedback = state[0 +: MESSAGE_BITS] ^ message_bit;
      for (int index = 0; index < 31; index++) begin
        if (POLYNOMIAL[index]) begin
          state[MESSAGE_BITS * index +: MESSAGE_BITS] = state[MESSAGE_BITS * (index + 1) +: MESSAGE_BITS] ^ feedback;
        end else begin
          state[MESSAGE_BITS * index +: MESSAGE_BITS] = state[MESSAGE_BITS * (index + 1) +: MESSAGE_BITS];
        end
      end
      state[MESSAGE_BITS * 31 +: MESSAGE_BITS] = feedback;
    end
    return state;
  endfunction

  // Derive the hash of an all-zero message
  function automatic logic [31:0] crc_of_zeros();
    logic [31:0] state;
    state = '1;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
    end
    return ~state;
  endfunction

  localparam logic [MATRIX_BITS-1:0] MATRIX = crc_matrix();
  localparam logic [31:0] ZERO_HASH = crc_of_zeros();
  localparam logic [MESSAGE_BITS-1:0] FIRST_HALF = {{HALF_BITS{1'b1}}, {(MESSAGE_BITS - HALF_BITS){1'b0}}};

  logic [MESSAGE_BITS-1:0] message;
  logic [31:0] first_next;
  logic [31:0] second_next;
  logic [31:0] first_partial;
  logic [31:0] second_partial;

  // Order the message as addresses, flow label and next header
  assign message = {addresses, 4'b0000, flow_label, next_header};

  // Stage 1: hash each half of the message without the initial value
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      first_next[index] = ^(message & MATRIX[MESSAGE_BITS * index +: MESSAGE_BITS] & FIRST_HALF);
      second_next[index] = ^(message & MATRIX[MESSAGE_BITS * index +: MESSAGE_BITS] & ~FIRST_HALF);
    end
  end

  always_ff @(posedge clk) begin
    first_partial <= first_next;
    second_partial <= second_next;
  end

  // Stage 2: combine the halves and fold in the initial and final values
  always_ff @(posedge clk) begin
    hash <= first_partial ^ second_partial ^ ZERO_HASH;
  end

endmodule
