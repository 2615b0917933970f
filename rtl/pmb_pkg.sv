// Field constants and chain timing shared by the multiplier tiles and the top.
package pmb_pkg;

  // FIELD
  localparam int WORD = 32;                   // chain word width W
  localparam int WORDS = 8;                   // words per 256-bit value, also the tile count
  localparam logic [255:0] MODULUS = 256'h30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001;
  localparam logic [255:0] MODULUS_X2 = 256'h60c89ce5c263405370a08b6d0302b0ba5067d090f372e12287c3eb27e0000002;
  localparam logic [WORD-1:0] N_PRIME = 32'hefffffff;   // -r^-1 mod 2^W
  localparam logic [255:0] R_SQUARED = 256'h0216d0b17f4e44a58c49833d53bb808553fe3ab1e35c59e31bb8e645ae216da7;

  // CHAIN TIMING
  localparam int CHAIN_MUL_DEPTH = 2;         // B lead over T, pipeline depth of a_i*b_j
  localparam int CHAIN_N_LAG = 1;             // N lag behind T, meets the registered quotient
  localparam int TILE_LATENCY = 6;            // up_* to dn_* delay of the B, N and T lanes

endpackage
