module byte_rotator #(
  parameter int STEP = 1,
  parameter int LEVELS = 6
) (
  input  logic [511:0]      data_in,
  input  logic [LEVELS-1:0] amount,
  output logic [511:0]      data_out
);

  // byte p of the output is byte (p - amount * STEP) mod 64 of the input
  logic [511:0] level_data [LEVELS+1];

  assign level_data[LEVELS] = data_in;

  // largest shift first, so a user of a few output bytes keeps a narrow tree
  for (genvar level = LEVELS - 1; level >= 0; level--) begin : g_level
    localparam int SHIFT = 8 * STEP * (2 ** level);

    assign level_data[level] = amount[level] ? {level_data[level+1][511-SHIFT:0], level_data[level+1][511:512-SHIFT]} : level_data[level+1];
  end

  assign data_out = level_data[0];

endmodule
