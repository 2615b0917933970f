// Lockup latch for a scan chain that leaves a hardened tile. It is
// transparent while the clock is low, so the next flop of the chain takes the
// tile's last bit from the falling edge, half a cycle after the tile launched
// it, whatever the skew between the tile's tree and the top's.
module pmb_scan_lockup (
  input  logic core_clk,
  input  logic d,
  output logic q
);

  // The linter sees no latch in a block enabled by a clock (NOLATCH); yosys
  // maps it to the kit's DLLx1.
  /* verilator lint_off NOLATCH */
  always_latch begin
    if (!core_clk)
      q = d;
  end
  /* verilator lint_on NOLATCH */

endmodule
