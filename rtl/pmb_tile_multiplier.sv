// Two-stage word multiplier that also adds two rows and leaves its sum in carry-save form.
module pmb_tile_multiplier
  import pmb_pkg::*;
(
  input  logic              clk,
  input  logic [WORD-1:0]   multiplicand,
  input  logic [WORD-1:0]   multiplier,
  input  logic [2*WORD:0]   addend_sum,
  input  logic [2*WORD:0]   addend_carry,
  output logic [2*WORD:0]   product_sum,
  output logic [2*WORD:0]   product_carry
);

  localparam int WIDTH = 2 * WORD + 1;
  localparam int ROWS = WORD + 2;
  localparam int FIRST_LEVELS = 6;
  localparam int SECOND_LEVELS = 2;

  typedef logic [WIDTH-1:0] row_t;

  // Rows left after some levels of 3:2 compression.
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(ROWS, FIRST_LEVELS);

  row_t [ROWS-1:0]        partial;
  row_t [ROWS-1:0]        first_rows;
  row_t [ROWS-1:0]        first_next;
  row_t [MIDDLE_ROWS-1:0] middle_rows;
  row_t [MIDDLE_ROWS-1:0] second_rows;
  row_t [MIDDLE_ROWS-1:0] second_next;

  // PARTIAL PRODUCTS
  always_comb begin
    for (int row = 0; row < WORD; row++)
      partial[row] = multiplier[row] ? row_t'(multiplicand) << row : '0;
    partial[WORD] = addend_sum;
    partial[WORD+1] = addend_carry;
  end

  // FIRST STAGE
  // Whole rows are taken three at a time. Zero columns at the ends of the
  // shifted rows fold away in synthesis, which leaves a Wallace tree.
  always_comb begin
    first_rows = partial;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < rows_after(ROWS, level)) begin
          first_next[2*group] = first_rows[3*group] ^ first_rows[3*group+1] ^ first_rows[3*group+2];
          first_next[2*group+1] = ((first_rows[3*group] & first_rows[3*group+1])
                                 | (first_rows[3*group] & first_rows[3*group+2])
                                 | (first_rows[3*group+1] & first_rows[3*group+2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++)
        if (row >= 3 * (rows_after(ROWS, level) / 3) && row < rows_after(ROWS, level))
          first_next[row-rows_after(ROWS, level)/3] = first_rows[row];
      first_rows = first_next;
    end
  end

  always_ff @(posedge clk)
    middle_rows <= first_rows[MIDDLE_ROWS-1:0];

  // SECOND STAGE
  always_comb begin
    second_rows = middle_rows;
    for (int level = 0; level < SECOND_LEVELS; level++) begin
      second_next = '0;
      for (int group = 0; group < MIDDLE_ROWS / 3; group++) begin
        if (3 * group + 2 < rows_after(MIDDLE_ROWS, level)) begin
          second_next[2*group] = second_rows[3*group] ^ second_rows[3*group+1] ^ second_rows[3*group+2];
          second_next[2*group+1] = ((second_rows[3*group] & second_rows[3*group+1])
                                  | (second_rows[3*group] & second_rows[3*group+2])
                                  | (second_rows[3*group+1] & second_rows[3*group+2])) << 1;
        end
      end
      for (int row = 0; row < MIDDLE_ROWS; row++)
        if (row >= 3 * (rows_after(MIDDLE_ROWS, level) / 3) && row < rows_after(MIDDLE_ROWS, level))
          second_next[row-rows_after(MIDDLE_ROWS, level)/3] = second_rows[row];
      second_rows = second_next;
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= second_rows[0];
    product_carry <= second_rows[1];
  end

endmodule
