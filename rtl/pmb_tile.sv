// Montgomery multiplier tile that adds one digit of A times B, and q times N, to the running sum T.
module pmb_tile
  import pmb_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,

  input  logic            up_valid,
  input  logic            up_first,
  input  logic [WORD-1:0] up_b,
  input  logic [WORD-1:0] up_n,
  input  logic [WORD-1:0] up_t,
  input  logic            up_a_valid,
  input  logic [WORD-1:0] up_a,

  output logic            dn_valid,
  output logic            dn_first,
  output logic [WORD-1:0] dn_b,
  output logic [WORD-1:0] dn_n,
  output logic [WORD-1:0] dn_t,
  output logic            dn_a_valid,
  output logic [WORD-1:0] dn_a,

  input  logic            scan_en,
  input  logic [1:0]      scan_in,
  output logic [1:0]      scan_out
);

  localparam int SUM_WIDTH = 2 * WORD + 1;
  localparam int LANE_STAGES = TILE_LATENCY - 1;                              // B and N after the input register
  localparam int A_STAGES = TILE_LATENCY - 2;                                 // A after the input register
  localparam int LOOP_STAGE = TILE_LATENCY - 1;                               // valid index of the carry loop
  localparam int VALID_STAGES = CHAIN_MUL_DEPTH + CHAIN_N_LAG + TILE_LATENCY - 1;  // covers the last N word

  logic                    in_reset;
  logic                    datapath_clk;
  logic                    gate_enable;

  logic [VALID_STAGES-1:0] valid_stage;
  logic [LOOP_STAGE:0]     first_stage;
  logic                    a_valid_in;
  logic [A_STAGES-1:0]     forward_valid;

  logic [WORD-1:0]         b_in;
  logic [WORD-1:0]         n_in;
  logic [WORD-1:0]         t_in;
  logic [WORD-1:0]         a_in;

  logic [WORD-1:0]         b_stage [LANE_STAGES];
  logic [WORD-1:0]         n_stage [LANE_STAGES];
  logic [WORD-1:0]         a_stage [A_STAGES];

  logic [WORD-1:0]         digit;
  logic [WORD-1:0]         digit_operand;
  logic [SUM_WIDTH-1:0]    ab_sum;
  logic [SUM_WIDTH-1:0]    ab_carry;
  logic [WORD-1:0]         quotient_next;
  logic [WORD-1:0]         quotient;
  logic [SUM_WIDTH-1:0]    partial_sum;
  logic [SUM_WIDTH-1:0]    partial_carry;
  logic [SUM_WIDTH-1:0]    word_sum;
  logic [SUM_WIDTH-1:0]    word_carry;

  // RESET
  always_ff @(posedge core_clk)
    in_reset <= !rst_n;

  // INPUT REGISTERS
  // These stay on the free clock. Gating them would need the up_valid port
  // in the gate enable, a path from the channel through logic into the gate.
  always_ff @(posedge core_clk) begin
    valid_stage[0] <= up_valid;
    first_stage[0] <= up_first;
    a_valid_in <= up_a_valid;
    b_in <= up_b;
    n_in <= up_n;
    t_in <= up_t;
    a_in <= up_a;
  end

  // LANE CONTROL
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      valid_stage[VALID_STAGES-1:1] <= '0;
      first_stage[LOOP_STAGE:1] <= '0;
      forward_valid <= '0;
    end else begin
      valid_stage[VALID_STAGES-1:1] <= valid_stage[VALID_STAGES-2:0];
      first_stage[LOOP_STAGE:1] <= first_stage[LOOP_STAGE-1:0];
      forward_valid <= {forward_valid[A_STAGES-2:0], a_valid_in && !first_stage[0]};
    end
  end

  assign dn_valid = valid_stage[LOOP_STAGE];
  assign dn_first = first_stage[LOOP_STAGE];
  assign dn_a_valid = forward_valid[A_STAGES-1];

  // CLOCK GATE
  // Reset opens the gate so that every synchronous reset behind it takes effect.
  assign gate_enable = in_reset || (|valid_stage) || a_valid_in || (|forward_valid[A_STAGES-2:0]);

  pmb_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // B, N AND A LANES
  always_ff @(posedge datapath_clk) begin
    b_stage[0] <= b_in;
    n_stage[0] <= n_in;
    a_stage[0] <= a_in;
    for (int stage = 1; stage < LANE_STAGES; stage++) begin
      b_stage[stage] <= b_stage[stage-1];
      n_stage[stage] <= n_stage[stage-1];
    end
    for (int stage = 1; stage < A_STAGES; stage++)
      a_stage[stage] <= a_stage[stage-1];
  end

  assign dn_b = b_stage[LANE_STAGES-1];
  assign dn_n = n_stage[LANE_STAGES-1];
  assign dn_a = a_stage[A_STAGES-1];

  // DIGIT
  // The A word of the first cycle goes to the multiplier straight from the input
  // register, so one digit register is enough for back-to-back products.
  always_ff @(posedge datapath_clk)
    if (first_stage[0])
      digit <= a_in;

  assign digit_operand = first_stage[0] ? a_in : digit;

  // A TIMES B
  pmb_tile_multiplier u_ab_multiplier (
    .clk           (datapath_clk),
    .multiplicand  (b_in),
    .multiplier    (digit_operand),
    .addend_sum    ('0),
    .addend_carry  ('0),
    .product_sum   (ab_sum),
    .product_carry (ab_carry)
  );

  // QUOTIENT AND T PLUS A TIMES B
  pmb_tile_quotient u_quotient (
    .sum_t         (t_in),
    .sum_product   (ab_sum[WORD-1:0]),
    .carry_product (ab_carry[WORD-1:0]),
    .quotient      (quotient_next)
  );

  always_ff @(posedge datapath_clk) begin
    if (first_stage[CHAIN_MUL_DEPTH])
      quotient <= quotient_next;
    partial_sum <= ab_sum ^ ab_carry ^ SUM_WIDTH'(t_in);
    partial_carry <= ((ab_sum & ab_carry) | (ab_sum & SUM_WIDTH'(t_in)) | (ab_carry & SUM_WIDTH'(t_in))) << 1;
  end

  // Q TIMES N
  pmb_tile_multiplier u_qn_multiplier (
    .clk           (datapath_clk),
    .multiplicand  (n_in),
    .multiplier    (quotient),
    .addend_sum    (partial_sum),
    .addend_carry  (partial_carry),
    .product_sum   (word_sum),
    .product_carry (word_carry)
  );

  // CARRY LOOP
  pmb_tile_carry_loop u_carry_loop (
    .clk        (datapath_clk),
    .reload     (first_stage[LOOP_STAGE]),
    .accumulate (valid_stage[LOOP_STAGE] && !first_stage[LOOP_STAGE]),
    .word_sum   (word_sum),
    .word_carry (word_carry),
    .result     (dn_t)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
