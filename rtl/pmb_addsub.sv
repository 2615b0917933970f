// Modular add and canonicalize on values below 2r, one operation a cycle.
module pmb_addsub
  import pmb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         valid,
  input  logic         canonicalize,
  input  logic [255:0] operand_a,
  input  logic [255:0] operand_b,      // zero with canonicalize

  output logic         result_valid,
  output logic [255:0] result
);

  // Both candidates are formed in 260-bit two's complement, as four chunks of
  // 65 bits. The second stage adds each chunk with no carry in, and the third
  // resolves the chunk carries and picks a candidate.
  localparam int CHUNK = 65;
  localparam int CHUNKS = 4;
  localparam int WIDTH = CHUNK * CHUNKS;

  localparam logic [WIDTH-1:0] MINUS_R = -WIDTH'(MODULUS);
  localparam logic [WIDTH-1:0] MINUS_TWO_R = -WIDTH'(MODULUS_X2);

  logic              gated_clk;
  logic              stage_valid;
  logic              sum_valid;

  logic [255:0]      a_q;
  logic [255:0]      b_q;
  logic              canonicalize_q;

  logic [WIDTH-1:0]  a_term;
  logic [WIDTH-1:0]  b_term;
  logic [WIDTH-1:0]  k_term;
  logic [WIDTH-1:0]  save_sum;
  logic [WIDTH-1:0]  save_carry;

  logic [WIDTH-1:0]  x_chunk;
  logic [WIDTH-1:0]  y_chunk;
  logic [CHUNKS-2:0] x_generate;       // carry out of the lower chunks
  logic [CHUNKS-2:0] y_generate;
  logic [CHUNKS-2:0] x_propagate;      // chunk sum all ones
  logic [CHUNKS-2:0] y_propagate;

  logic [WIDTH-1:0]  x_chunk_q;
  logic [WIDTH-1:0]  y_chunk_q;
  logic [CHUNKS-2:0] x_generate_q;
  logic [CHUNKS-2:0] y_generate_q;
  logic [CHUNKS-2:0] x_propagate_q;
  logic [CHUNKS-2:0] y_propagate_q;

  logic [CHUNKS-1:0] x_carry;
  logic [CHUNKS-1:0] y_carry;
  logic [WIDTH-1:0]  x_value;
  logic [WIDTH-1:0]  y_value;
  logic              take_y;

  // VALID PIPELINE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
      sum_valid <= stage_valid;
      result_valid <= sum_valid;
    end
  end

  // CLOCK GATE
  pmb_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (valid || stage_valid || sum_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // OPERAND REGISTERS
  always_ff @(posedge gated_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    canonicalize_q <= canonicalize;
  end

  // TERMS
  // add:          x = a + b,  y = a + b - 2r
  // canonicalize: x = a,      y = a - r
  always_comb begin
    a_term = WIDTH'(a_q);
    b_term = WIDTH'(b_q);
    k_term = canonicalize_q ? MINUS_R : MINUS_TWO_R;
    save_sum = a_term ^ b_term ^ k_term;
    save_carry = ((a_term & b_term) | (a_term & k_term) | (b_term & k_term)) << 1;
  end

  // CHUNK SUMS
  // A chunk sum is all ones exactly when its two addends are complements, so
  // the propagate bits are taken from an XOR beside the adder. This keeps the
  // wide AND out of the carry resolution.
  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      logic [CHUNK:0] x_sum;
      logic [CHUNK:0] y_sum;
      x_sum = {1'b0, a_term[chunk*CHUNK +: CHUNK]} + {1'b0, b_term[chunk*CHUNK +: CHUNK]};
      y_sum = {1'b0, save_sum[chunk*CHUNK +: CHUNK]} + {1'b0, save_carry[chunk*CHUNK +: CHUNK]};
      x_chunk[chunk*CHUNK +: CHUNK] = x_sum[CHUNK-1:0];
      y_chunk[chunk*CHUNK +: CHUNK] = y_sum[CHUNK-1:0];
      if (chunk < CHUNKS - 1) begin
        x_generate[chunk] = x_sum[CHUNK];
        y_generate[chunk] = y_sum[CHUNK];
        x_propagate[chunk] = &(a_term[chunk*CHUNK +: CHUNK] ^ b_term[chunk*CHUNK +: CHUNK]);
        y_propagate[chunk] = &(save_sum[chunk*CHUNK +: CHUNK] ^ save_carry[chunk*CHUNK +: CHUNK]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    x_chunk_q <= x_chunk;
    y_chunk_q <= y_chunk;
    x_generate_q <= x_generate;
    y_generate_q <= y_generate;
    x_propagate_q <= x_propagate;
    y_propagate_q <= y_propagate;
  end

  // CARRY RESOLUTION
  assign x_carry[0] = 1'b0;
  assign y_carry[0] = 1'b0;

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : g_carry
    assign x_carry[chunk] = x_generate_q[chunk-1] || (x_propagate_q[chunk-1] && x_carry[chunk-1]);
    assign y_carry[chunk] = y_generate_q[chunk-1] || (y_propagate_q[chunk-1] && y_carry[chunk-1]);
  end

  // The chunk carry arrives last, so each chunk is incremented through a
  // prefix AND of its own bits that is ready before the carry.
  function automatic logic [CHUNK-1:0] increment(input logic [CHUNK-1:0] value, input logic carry);
    logic [CHUNK-1:0] ones_below;
    ones_below = {value[CHUNK-2:0], 1'b1};
    for (int span = 1; span < CHUNK; span = span * 2)
      for (int bit_index = CHUNK - 1; bit_index >= span; bit_index--)
        ones_below[bit_index] = ones_below[bit_index] & ones_below[bit_index-span];
    return value ^ (ones_below & {CHUNK{carry}});
  endfunction

  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      x_value[chunk*CHUNK +: CHUNK] = increment(x_chunk_q[chunk*CHUNK +: CHUNK], x_carry[chunk]);
      y_value[chunk*CHUNK +: CHUNK] = increment(y_chunk_q[chunk*CHUNK +: CHUNK], y_carry[chunk]);
    end
    take_y = !y_value[WIDTH-1];
  end

  // RESULT
  always_ff @(posedge gated_clk)
    result <= take_y ? y_value[255:0] : x_value[255:0];

  // ASSERTIONS
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !valid || (operand_a < MODULUS_X2 && operand_b < MODULUS_X2));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    !(valid && canonicalize) || operand_b == '0);

  // Operands below 2r keep the sum below 2^256.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    !sum_valid || x_value[WIDTH-1:256] == '0);

endmodule
