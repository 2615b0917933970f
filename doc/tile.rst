Multiplier tile
---------------

Each of the eight tiles ``u_tile_0`` to ``u_tile_7`` holds one 32-bit digit
a_i of operand A and forms

T' = (T + a_i*B + q_i*N) / 2^32,  q_i = ((t_0 + a_i*b_0) * n') mod 2^32

one word per cycle, least significant word first. B, the modulus words N and
the running sum T arrive from the previous tile (tile 0 gets them from the
head, with T = 0), and tile 7 returns the product. A tile takes exactly 8
cycles per product, so products can follow each other back to back. The chain
timing is set in ``pmb_pkg``:

=====================  =====  ===============================================
Constant               Value  Meaning
=====================  =====  ===============================================
``CHAIN_MUL_DEPTH``    2      d, pipeline depth of a_i*b_j and lead of B over T
``CHAIN_N_LAG``        1      lag of N behind T
``TILE_LATENCY``       6      L, delay of the B, T and N lanes through a tile
=====================  =====  ===============================================

Lane timing
~~~~~~~~~~~

Cycle 0 is the cycle in which ``up_first`` is high at the tile input. A
product holds ``up_valid`` high for cycles 0 to 7, and the next product can
start in cycle 8 or later. Every output comes from a flop and every input goes
straight into one.

=====================  ==============  ===============  ===============
Lane                   Word            ``up_*`` cycle   ``dn_*`` cycle
=====================  ==============  ===============  ===============
valid, first, B        b_j             j                6 + j
T                      t_j, then t'_j  2 + j            8 + j
N                      n_j             3 + j            9 + j
A, digit of tile i     a_i             0                not forwarded
A, later words         a_k (k > i)     k - i            k - i + 5
=====================  ==============  ===============  ===============

In general B word j leaves at L + j, T' word j at L + d + j and N word j at
L + d + 1 + j. ``dn_first`` is high only with b_0, and ``dn_a_valid`` only
with the forwarded A words. Outside these cycles the data lanes carry
whatever the last enabled clock left in them.

The running sum stays below B + r at every tile, which is below 3r and so fits
8 words, but it is below 2r only at the output of tile 7. A tile bench must
not expect 2r as a bound between tiles.

Pipeline
~~~~~~~~

The cycles below are those of word j. Stages that hold a_i*b_j and q_i*n_j
are written as explicit 3:2 trees on whole rows (``pmb_tile_multiplier``), so
synthesis sees a Wallace tree and no adder inside the products.

=========  ==========================================================  ======================
Cycle      Work                                                        Registers written
=========  ==========================================================  ======================
j          input registers, on the free clock                          ``b_in``, ``a_in``, ...
1 + j      digit select, 32 rows of a_i*b_j, six 3:2 levels to 4 rows  4 rows of 65 bits
2 + j      two 3:2 levels to carry-save a_i*b_j                        ``ab_sum``, ``ab_carry``
3 + j      t_j + a_i*b_j to two rows, and for j = 0 the quotient       ``partial_*``, ``quotient``
4 + j      32 rows of q_i*n_j plus the two rows above, six levels      4 rows of 65 bits
5 + j      two 3:2 levels to sum word U_j in carry-save form           ``word_sum``, ``word_carry``
6 + j      carry loop, output word j - 1                               loop state, ``dn_t``
=========  ==========================================================  ======================

T enters the sum one cycle after a_i*b_j is ready, so the quotient and the sum
t_j + a_i*b_j are both formed in cycle 3 + j. N meets the quotient register in
cycle 4 + j, which is why it lags T by one cycle and is never held waiting.

Quotient digit
~~~~~~~~~~~~~~

n' = 0xefffffff is -(1 + 2^28) mod 2^32, so with x = t_0 + a_i*b_0 the digit is
q_i = -x - (x << 28) mod 2^32 and needs no multiplier. Each negation is written
as the inverted word plus one, which gives seven rows: the three inverted
inputs (t_0 and the two carry-save halves of a_i*b_0), the same three shifted
by 28, and the constant 0x30000003. Four 3:2 levels and one 32-bit
Kogge-Stone adder follow. The quotient register loads in cycle 3 and holds
through cycle 11, the last q_i*n_j of the product.

Carry loop
~~~~~~~~~~

The sum word U_j = t_j + a_i*b_j + q_i*n_j is below 2^65 and comes from the
q_i*N tree as two vectors X_j and Y_j. The carry into the next word is kept in
carry-save form as two 34-bit vectors C_s and C_c and one bit c_b. Each cycle
the loop does:

- a 4:2 compression of X_j, Y_j, C_s and C_c into P and Q (66 bits), with c_b
  placed in bit 0 of Q, which is always free,
- one 32-bit Kogge-Stone addition of the low halves of P and Q, which gives
  the output word and the new c_b,
- C_s and C_c take the upper 34 bits of P and Q.

The loop path is thus a 4:2 compressor and the low word's carry, never an add
across words. All vectors are nonnegative and no carry is dropped, so each is
bounded by the true sum and the widths above are exact.

Word 0 of the sum is zero by the choice of q_i. The low halves of X_0 and Y_0
therefore add up to either 0 or 2^32, and the carry out of word 0 is set
unless both are zero. In the cycle of word 0 the loop reloads C_s and C_c from
the upper halves of X_0 and Y_0 and c_b from that test. In the same cycle it
masks the incoming word and resolves C_s + C_c + c_b of the previous product,
which is T' word 7 of that product. The loop thus steps over words 1 to 8 in
exactly 8 cycles, and the last word of one product shares its cycle with
word 0 of the next. After the last product of a run the same masked step
follows on its own.

A lane
~~~~~~

The tile keeps the A word that arrives with ``up_first`` as its digit, and
forwards every later A word with ``up_a_valid`` high to ``dn_a`` after
L - 1 = 5 cycles. Digit a_i therefore reaches tile i together with b_0. The
first partial products of a product take the digit straight from the input
register, and the digit register loads in the same cycle. The last use of a
digit (cycle 8) comes before the next product's first word leaves the input
register (cycle 9 at the earliest), so one digit register serves back-to-back
products. Tile 7 never forwards a word.

Clock gate and reset
~~~~~~~~~~~~~~~~~~~~

One ``pmb_clock_gate`` drives every datapath register of the tile, with its
test enable on ``scan_en``. The input registers, the valid and first pipeline,
the A valid pipeline and the reset register stay on the free clock. The
input data registers stay there too, because gating them would put the
``up_valid`` port into the gate enable, a path from the channel through logic
into the gate. The enable is the OR of:

- the reset register,
- the 8 stages of the valid pipeline, the input register included, which cover
  every datapath register up to the last N word in cycle 15,
- the A valid input register and the first three stages of the A forwarding
  pipeline.

``rst_n`` is registered once and acts synchronously on the valid, first and A
valid pipelines only. Datapath registers are never reset. A word on the up
lanes in a cycle with ``rst_n`` low is dropped, and a word in the first cycle
with ``rst_n`` high is taken. The first product after reset needs no cleared
datapath, because the digit, the quotient and the loop state all load with
that product's first word.

``rst_n`` must stay low for at least two cycles. After a one-cycle pulse the
tile upstream, whose own reset register is one cycle behind, can still send one
word of the cut product, which this tile would then take and forward without a
``dn_first``. The top holds the tiles' reset for far longer than that.

Latency
~~~~~~~

T word j enters at cycle d + j, and T' word j - 1 leaves the loop register five
register stages later (input register, t_j + a_i*b_j, the two q_i*N stages and
the loop). One more cycle comes from the division by 2^32, since the word out
is one position lower than the word in. Hence L + d + (j - 1) = d + j + 5, so
L = 6, which is 4 + d.

Through the chain, T' word j of tile 7 appears on ``dn_t`` in cycle
8L + d + j after ``up_first`` at tile 0, cycles 50 to 57. The product latency
from working-store read to write-back is

2 + 1 + d + 8L + 7 + 3 = 63 cycles,

nine under the limit of 72. The limit allows L = 7 at d = 2.

Trial synthesis
~~~~~~~~~~~~~~~

The tile was synthesized with yosys (``read_slang``, flattened), its flops
mapped to the SS RVT library and its logic with ABC to the SS RVT, LVT and
SLVT libraries, and the netlist was timed with OpenSTA at SS: ideal 1000 ps clock,
30 ps setup uncertainty, 5% derate on both edges, 400 ps port delays, no
placement and no wires.

====================================  ======  =======  ============  ===================  ==============
ABC mapping                           Cells   um2      Worst slack   Worst stage          RVT/LVT/SLVT %
====================================  ======  =======  ============  ===================  ==============
``abc -D 1000``                       14,638  2,004    -130 ps       quotient             89 / 2 / 9
``abc -D 700``                        14,638  2,004    +120 ps       carry loop           83 / 2 / 15
flow speed script, ``-D 1000``        13,229  2,011    +383 ps       carry loop           58 / 5 / 37
====================================  ======  =======  ============  ===================  ==============

- Every run has 1,553 flops (566 um2) and one ICG. The tile is well under the
  planned 24,000 cells and 2,900 um2.
- At ``-D 700`` the other stages are close behind the carry loop: the first
  tree stage at +123 ps and the quotient at +164 ps. Hold slack is +61 ps with
  ideal clocks.
- Plain ABC with the full period as its target fills the cycle with logic,
  since it sees neither the flops (about 120 ps clock to Q) nor the derate.
  It rebuilt the Kogge-Stone adders into long carry chains and failed by
  130 ps. A target near 700 ps, or the flow's speed script, gives 12% or more.
- The speed script uses 37% SLVT, over the 35% limit. Repair must swap cells
  back to RVT on the paths with slack, which is most of the lane and tree
  cells.
