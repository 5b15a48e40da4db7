// Counter adder

module frr_counter_adder (
  input  logic [63:0] count,
  input  logic [16:0] increment,
  output logic [63:0] sum
);

  logic [63:0] carry_generate  [7];
  logic [63:0] carry_propagate [7];

  // Form bit generate and propagate
  assign carry_generate[0]  = count & {47'd0, increment};
  assign carry_propagate[0] = count ^ {47'd0, increment};

  // Combine spans of 1, 2, 4, 8, 16 and 32 bits
  // The carries are built as a Kogge-Stone network of six levels, because the
  // add shares its cycle with the register file's clock-to-output.
  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < 64; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign carry_generate[level + 1][position]  = carry_generate[level][position];
        assign carry_propagate[level + 1][position] = carry_propagate[level][position];
      end else begin : g_combine
        assign carry_generate[level + 1][position]  = carry_generate[level][position]
                                                    | (carry_propagate[level][position] & carry_generate[level][position - SPAN]);
        assign carry_propagate[level + 1][position] = carry_propagate[level][position]
                                                    & carry_propagate[level][position - SPAN];
      end
    end
  end

  // Form the sum
  assign sum = carry_propagate[0] ^ {carry_generate[6][62:0], 1'b0};

endmodule
