// Word-to-word carry of the tile sum, held in carry-save form, and the result word register.
module pmb_tile_carry_loop
  import pmb_pkg::*;
(
  input  logic            clk,
  input  logic            reload,        // word 0 of a product
  input  logic            accumulate,    // words 1 to 7 of a product
  input  logic [2*WORD:0] word_sum,
  input  logic [2*WORD:0] word_carry,
  output logic [WORD-1:0] result
);

  localparam int WIDTH = 2 * WORD + 2;
  localparam int CARRY_WIDTH = WORD + 2;

  logic [CARRY_WIDTH-1:0] carry_sum;
  logic [CARRY_WIDTH-1:0] carry_carry;
  logic                   carry_bit;

  logic [WIDTH-1:0] add_sum;
  logic [WIDTH-1:0] add_carry;
  logic [WIDTH-1:0] level_sum;
  logic [WIDTH-1:0] level_carry;
  logic [WIDTH-1:0] compressed_sum;
  logic [WIDTH-2:0] compressed_majority;
  logic [WIDTH-1:0] compressed_carry;
  logic [WORD-1:0]  low_word;
  logic             low_carry;
  logic             first_carry;

  // 4:2 COMPRESSOR
  // The incoming word is masked in the cycle of word 0 and in an idle cycle, when
  // the loop only resolves the last word of the previous product.
  assign add_sum = accumulate ? WIDTH'(word_sum) : '0;
  assign add_carry = accumulate ? WIDTH'(word_carry) : '0;

  assign level_sum = add_sum ^ add_carry ^ WIDTH'(carry_sum);
  assign level_carry = ((add_sum & add_carry) | (add_sum & WIDTH'(carry_sum)) | (add_carry & WIDTH'(carry_sum))) << 1;

  assign compressed_sum = level_sum ^ level_carry ^ WIDTH'(carry_carry);
  assign compressed_majority = (level_sum[WIDTH-2:0] & level_carry[WIDTH-2:0])
                             | (level_sum[WIDTH-2:0] & (WIDTH-1)'(carry_carry))
                             | (level_carry[WIDTH-2:0] & (WIDTH-1)'(carry_carry));

  // Bit 0 of the carry vector is always zero, so the carry out of the last low word enters there.
  assign compressed_carry = {compressed_majority, carry_bit};

  // LOW WORD
  pmb_tile_prefix_adder u_low_adder (
    .augend    (compressed_sum[WORD-1:0]),
    .addend    (compressed_carry[WORD-1:0]),
    .sum       (low_word),
    .carry_out (low_carry)
  );

  // WORD 0 CARRY
  // The low halves of the word-0 vectors add to 0 or 2^W by the choice of the
  // quotient, so the carry out of word 0 is set unless both halves are zero.
  assign first_carry = |{word_sum[WORD-1:0], word_carry[WORD-1:0]};

  // LOOP REGISTERS
  always_ff @(posedge clk) begin
    result <= low_word;
    if (reload) begin
      carry_sum <= CARRY_WIDTH'(word_sum[2*WORD:WORD]);
      carry_carry <= CARRY_WIDTH'(word_carry[2*WORD:WORD]);
      carry_bit <= first_carry;
    end else begin
      carry_sum <= compressed_sum[WIDTH-1:WORD];
      carry_carry <= compressed_carry[WIDTH-1:WORD];
      carry_bit <= low_carry;
    end
  end

endmodule
