// Kogge-Stone adder of two words with carry out, for the carry loop and the quotient.
module pmb_tile_prefix_adder
  import pmb_pkg::*;
(
  input  logic [WORD-1:0] augend,
  input  logic [WORD-1:0] addend,
  output logic [WORD-1:0] sum,
  output logic            carry_out
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WORD);

  logic [WORD-1:0] half_sum;
  logic [WORD-1:0] carry_generate [LEVELS+1];
  logic [WORD-1:0] carry_propagate [LEVELS+1];

  assign half_sum = augend ^ addend;

  // PREFIX TREE
  // Positions below the span of a level have no partner and pass through,
  // which the zeros shifted in and the low mask of ones give for free.
  assign carry_generate[0] = augend & addend;
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    localparam logic [WORD-1:0] LOW_MASK = (WORD'(1) << SPAN) - 1;

    assign carry_generate[level+1] = carry_generate[level] | (carry_propagate[level] & (carry_generate[level] << SPAN));
    assign carry_propagate[level+1] = carry_propagate[level] & ((carry_propagate[level] << SPAN) | LOW_MASK);
  end

  // SUM
  assign sum = half_sum ^ {carry_generate[LEVELS][WORD-2:0], 1'b0};
  assign carry_out = carry_generate[LEVELS][WORD-1];

endmodule
