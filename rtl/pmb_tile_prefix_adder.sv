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
  always_comb begin
    carry_generate[0] = augend & addend;
    carry_propagate[0] = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WORD; position++) begin
        if (position >= (1 << level)) begin
          carry_generate[level+1][position] = carry_generate[level][position]
                                            | (carry_propagate[level][position] & carry_generate[level][position-(1<<level)]);
          carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][position-(1<<level)];
        end else begin
          carry_generate[level+1][position] = carry_generate[level][position];
          carry_propagate[level+1][position] = carry_propagate[level][position];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {carry_generate[LEVELS][WORD-2:0], 1'b0};
  assign carry_out = carry_generate[LEVELS][WORD-1];

endmodule
