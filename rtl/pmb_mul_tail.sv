// Chain tail: collects the eight product words of tile 7.
module pmb_mul_tail
  import pmb_pkg::*;
(
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            dn_valid,
  input  logic            dn_first,
  input  logic [WORD-1:0] dn_t,
  output logic            product_valid,
  output logic [255:0]    product,
  input  logic            scan_en
);

  logic                       gated_clk;
  logic [CHAIN_MUL_DEPTH-1:0] valid_line;
  logic [CHAIN_MUL_DEPTH-1:0] first_line;
  logic                       word_valid;
  logic                       word_first;
  logic [2:0]                 word_count;
  logic                       last_word;

  // T LANE TIMING
  // The T words trail the B lane markers by the multiplier depth.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
      word_count <= 3'd0;
      product_valid <= 1'b0;
    end else begin
      valid_line <= {valid_line[CHAIN_MUL_DEPTH-2:0], dn_valid};
      first_line <= {first_line[CHAIN_MUL_DEPTH-2:0], dn_first};
      if (word_first)
        word_count <= 3'd1;
      else if (word_valid)
        word_count <= word_count + 3'd1;
      product_valid <= last_word;
    end
  end

  assign word_valid = valid_line[CHAIN_MUL_DEPTH-1];
  assign word_first = first_line[CHAIN_MUL_DEPTH-1];
  assign last_word = word_valid && !word_first && (word_count == 3'(WORDS - 1));

  // PRODUCT REGISTER
  pmb_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    product <= {dn_t, product[255:WORD]};

endmodule
