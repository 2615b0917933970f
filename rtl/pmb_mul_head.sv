// Chain head: operand registers and the word streams into tile 0.
module pmb_mul_head
  import pmb_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            issue,
  input  logic [255:0]    operand_a,
  input  logic [255:0]    operand_b,
  output logic            up_valid,
  output logic            up_first,
  output logic [WORD-1:0] up_b,
  output logic [WORD-1:0] up_n,
  output logic [WORD-1:0] up_t,
  output logic            up_a_valid,
  output logic [WORD-1:0] up_a,
  input  logic            scan_en
);

  localparam int N_LEAD = CHAIN_MUL_DEPTH + CHAIN_N_LAG;   // n_0 follows b_0 by this many cycles

  logic                gated_clk;
  logic                active;
  logic [2:0]          word_index;
  logic [N_LEAD-1:1]   first_line;
  logic                n_start;
  logic [2:0]          n_index;
  logic [255:0]        a_shift;
  logic [255:0]        b_shift;

  // WORD COUNT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      up_first <= 1'b0;
      word_index <= 3'd0;
    end else begin
      up_first <= issue;
      if (issue) begin
        active <= 1'b1;
        word_index <= 3'd0;
      end else if (active) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'(WORDS - 1))
          active <= 1'b0;
      end
    end
  end

  assign up_valid = active;
  assign up_a_valid = active;

  // OPERAND REGISTERS
  pmb_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (issue || active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      a_shift <= operand_a;
      b_shift <= operand_b;
    end else begin
      a_shift <= a_shift >> WORD;
      b_shift <= b_shift >> WORD;
    end
  end

  assign up_a = a_shift[WORD-1:0];
  assign up_b = b_shift[WORD-1:0];

  // T LANE
  // The running sum enters the chain as zero.
  assign up_t = '0;

  // N LANE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_line <= '0;
      n_index <= 3'd0;
    end else begin
      first_line <= {first_line[N_LEAD-2:1], up_first};
      n_index <= n_start ? 3'd1 : n_index + 3'd1;
    end
  end

  assign n_start = first_line[N_LEAD-1];

  always_ff @(posedge core_clk)
    up_n <= n_start ? MODULUS[WORD-1:0] : MODULUS[n_index*WORD +: WORD];

endmodule
