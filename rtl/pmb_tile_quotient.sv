// Quotient digit of the tile, taken from the low word of T plus a_i*b_0.
module pmb_tile_quotient
  import pmb_pkg::*;
(
  input  logic [WORD-1:0] sum_t,
  input  logic [WORD-1:0] sum_product,
  input  logic [WORD-1:0] carry_product,
  output logic [WORD-1:0] quotient
);

  // N_PRIME is -(1 + 2^28) mod 2^32, so q = -x - (x << 28) with x the sum of the
  // three inputs. Each -v is written as ~v + 1, which leaves seven rows and one adder.
  localparam int SHIFT = 28;
  localparam logic [WORD-1:0] OFFSET = 3 + (3 << SHIFT);

  logic [WORD-1:0] rows [7];
  logic [WORD-1:0] level_1 [5];
  logic [WORD-1:0] level_2 [4];
  logic [WORD-1:0] level_3 [3];
  logic [WORD-1:0] level_4 [2];
  logic            carry_unused;

  function automatic logic [WORD-1:0] majority(logic [WORD-1:0] x, logic [WORD-1:0] y, logic [WORD-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // ROWS
  assign rows[0] = ~sum_t;
  assign rows[1] = ~sum_product;
  assign rows[2] = ~carry_product;
  assign rows[3] = ~sum_t << SHIFT;
  assign rows[4] = ~sum_product << SHIFT;
  assign rows[5] = ~carry_product << SHIFT;
  assign rows[6] = OFFSET;

  // 3:2 LEVELS
  assign level_1[0] = rows[0] ^ rows[1] ^ rows[2];
  assign level_1[1] = majority(rows[0], rows[1], rows[2]) << 1;
  assign level_1[2] = rows[3] ^ rows[4] ^ rows[5];
  assign level_1[3] = majority(rows[3], rows[4], rows[5]) << 1;
  assign level_1[4] = rows[6];

  assign level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
  assign level_2[1] = majority(level_1[0], level_1[1], level_1[2]) << 1;
  assign level_2[2] = level_1[3];
  assign level_2[3] = level_1[4];

  assign level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
  assign level_3[1] = majority(level_2[0], level_2[1], level_2[2]) << 1;
  assign level_3[2] = level_2[3];

  assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
  assign level_4[1] = majority(level_3[0], level_3[1], level_3[2]) << 1;

  // CARRY-PROPAGATE ADD
  pmb_tile_prefix_adder u_adder (
    .augend    (level_4[0]),
    .addend    (level_4[1]),
    .sum       (quotient),
    .carry_out (carry_unused)
  );

endmodule
