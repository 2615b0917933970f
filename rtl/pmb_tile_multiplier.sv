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
  localparam int LEVELS = FIRST_LEVELS + SECOND_LEVELS;

  typedef logic [WIDTH-1:0] row_t;

  // Rows left after some levels of 3:2 compression.
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  // Lowest or highest column that a row can set after some levels. A row is
  // held only over these columns, so that most rows fit a 64-bit word in
  // simulation. The carry row of a group gets the columns of its sum row
  // moved up by one, and column WIDTH is dropped as in a full-width row.
  function automatic int row_column(int levels, int row, bit high);
    int low_column [ROWS];
    int high_column [ROWS];
    int count;
    int groups;
    int low;
    int top;

    for (int index = 0; index < WORD; index++) begin
      low_column[index] = index;
      high_column[index] = index + WORD - 1;
    end
    for (int index = WORD; index < ROWS; index++) begin
      low_column[index] = 0;
      high_column[index] = WIDTH - 1;
    end

    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        low = low_column[3*group];
        top = high_column[3*group];
        for (int member = 1; member < 3; member++) begin
          low = low_column[3*group+member] < low ? low_column[3*group+member] : low;
          top = high_column[3*group+member] > top ? high_column[3*group+member] : top;
        end
        low_column[2*group] = low;
        high_column[2*group] = top;
        low_column[2*group+1] = low + 1;
        high_column[2*group+1] = top + 1 < WIDTH ? top + 1 : WIDTH - 1;
      end
      for (int index = 3 * groups; index < count; index++) begin
        low_column[index-groups] = low_column[index];
        high_column[index-groups] = high_column[index];
      end
      count = count - groups;
    end

    return high ? high_column[row] : low_column[row];
  endfunction

  localparam int MIDDLE_ROWS = rows_after(ROWS, FIRST_LEVELS);
  localparam int SUM_LOW = row_column(LEVELS, 0, 1'b0);
  localparam int CARRY_LOW = row_column(LEVELS, 1, 1'b0);

  row_t [MIDDLE_ROWS-1:0] middle_next;
  row_t [MIDDLE_ROWS-1:0] middle_rows;

  // 3:2 TREE
  // Level 0 holds the partial products and the two addend rows. Whole rows are
  // taken three at a time and the rows left over move down unchanged, which
  // gives the same Wallace tree as full-width rows once synthesis has folded
  // the zero columns. The rows of level FIRST_LEVELS come from the register
  // between the two stages.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = level < LEVELS ? COUNT / 3 : 0;
    localparam int GROUPS_ABOVE = level > 0 ? rows_after(ROWS, level - 1) / 3 : 0;

    // ROWS
    for (genvar row = 0; row < COUNT; row++) begin : g_row
      localparam int LOW = row_column(level, row, 1'b0);
      localparam int HIGH = row_column(level, row, 1'b1);

      logic [HIGH:LOW] bits;
      logic [HIGH:LOW] source;

      if (level == 0 && row < WORD) begin : g_partial
        assign source = multiplier[row] ? multiplicand : '0;
      end else if (level == 0 && row == WORD) begin : g_addend_sum
        assign source = addend_sum;
      end else if (level == 0) begin : g_addend_carry
        assign source = addend_carry;
      end else if (row < 2 * GROUPS_ABOVE && row % 2 == 0) begin : g_sum
        assign source = g_level[level-1].g_group[row/2].sum;
      end else if (row < 2 * GROUPS_ABOVE) begin : g_carry
        assign source = g_level[level-1].g_group[row/2].majority;
      end else begin : g_pass
        assign source = g_level[level-1].g_row[row+GROUPS_ABOVE].bits;
      end

      if (level == FIRST_LEVELS) begin : g_registered
        assign middle_next[row] = row_t'(source) << LOW;
        assign bits = middle_rows[row][HIGH:LOW];
      end else begin : g_direct
        assign bits = source;
      end
    end

    // 3:2 COMPRESSORS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = row_column(level + 1, 2 * group, 1'b0);
      localparam int HIGH = row_column(level + 1, 2 * group, 1'b1);
      localparam int CARRY_HIGH = row_column(level + 1, 2 * group + 1, 1'b1) - 1;

      logic [HIGH:LOW]       operand [3];
      logic [HIGH:LOW]       sum;
      logic [CARRY_HIGH:LOW] majority;

      for (genvar member = 0; member < 3; member++) begin : g_operand
        localparam int ROW = 3 * group + member;
        localparam int SHIFT = row_column(level, ROW, 1'b0) - LOW;

        assign operand[member] = (HIGH - LOW + 1)'(g_row[ROW].bits) << SHIFT;
      end

      assign sum = operand[0] ^ operand[1] ^ operand[2];
      assign majority = (operand[0][CARRY_HIGH:LOW] & operand[1][CARRY_HIGH:LOW])
                      | (operand[0][CARRY_HIGH:LOW] & operand[2][CARRY_HIGH:LOW])
                      | (operand[1][CARRY_HIGH:LOW] & operand[2][CARRY_HIGH:LOW]);
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk)
    middle_rows <= middle_next;

  always_ff @(posedge clk) begin
    product_sum <= row_t'(g_level[LEVELS].g_row[0].bits) << SUM_LOW;
    product_carry <= row_t'(g_level[LEVELS].g_row[1].bits) << CARRY_LOW;
  end

endmodule
