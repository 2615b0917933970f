Scheduler
---------

``pmb_sched`` runs up to eight compressions at once, one per context, and
feeds their products to the chain and their additions to ``pmb_addsub``. It
owns the working store (four 64x256 banks), the constant store (three
256x256 banks) and the add/subtract unit. ``pmb_mul_head`` turns an issued
product into the word lanes of tile 0, and ``pmb_mul_tail`` collects the words
of tile 7 into the product register.

Every store access has a fixed place in a frame of eight cycles. In each frame
the scheduler issues at most one product and two additions, and since no two accesses of
different kinds share a phase, the single-port banks never meet a conflict and
nothing needs arbitration after an operation is chosen.

Frame
~~~~~

A free-running phase counter, cleared by reset, numbers the cycles of a frame.
An operation is chosen in its evaluation phase, its operand addresses are
registered in the next cycle and put on the bank ports in the cycle after
that, so every read comes three cycles after its evaluation.

=====  =======================================  ====================================
Phase  Scheduler                                Store ports
=====  =======================================  ====================================
0      evaluate product (or conversion)         read, second add
1      take a group                             write, first add of the last frame
2      evaluate first add                       ``child_read`` for a conversion
3                                               read, product
4      ``mul_issue``                            write, second add of the last frame
5      evaluate second add                      read, first add
6
7                                               write, product of seven frames ago
=====  =======================================  ====================================

The two operands of a product, or of an addition, are read in the same cycle
from two different banks (see the working-store map), or from one bank when
they are the same entry, as in a square. A constant comes from the constant
store in the same cycle. The read data of all banks, ``child_data`` and the
fixed values R^2 mod r and 1 are merged by two one-hot AND-OR multiplexers,
``operand_x`` and ``operand_y``. Product reads and add reads fall in different
cycles, so both units take their operands from the same two buses. The head's
operand registers and the input registers of ``pmb_addsub`` are therefore the
first flops behind the SRAM outputs, with one level of bank selection in front
of them. The macro access time is 218 ps (240 ps with the 10% derate), which
leaves about 700 ps for that level and the wire.

A product issued in phase 4 of frame f returns from the tail in phase 7 of
frame f+7. Its destination waits for it in a ring of eight entries indexed by
the frame number, so the write-back port registers are loaded in phase 6 with
no search. Additions take four cycles from read to write, so the first add
slot writes in phase 1 and the second in phase 4 of the next frame.

Nodes leave only in phases 1 and 4, so ``node_valid`` pulses are at least
three cycles apart, and ``child_read`` is asserted at most once a frame.

Working-store map
~~~~~~~~~~~~~~~~~

Context c owns address {c, index} in every bank, eight entries a bank. The
state element x_k and the temporaries u(i, j) of the matrix product (term j of
output element i) are placed so that every pair of different entries that one
operation reads together sits in two banks. u(i, j) for j < 4 is in bank
(i + j) mod 4.

=====  =======  =======  =======  =======  =======  =======  =======  =======
Bank   0        1        2        3        4        5        6        7
=====  =======  =======  =======  =======  =======  =======  =======  =======
0      u(0,0)   u(1,3)   u(2,2)   u(3,1)   u(4,0)   u(3,4)   x1
1      u(0,1)   u(1,0)   u(2,3)   u(3,2)   u(4,1)   u(0,4)   u(4,4)   x2
2      u(0,2)   u(1,1)   u(2,0)   u(3,3)   u(4,2)   u(1,4)   x3
3      u(0,3)   u(1,2)   u(2,1)   u(3,0)   u(4,3)   u(2,4)   x0       x4
=====  =======  =======  =======  =======  =======  =======  =======  =======

A partial round borrows ten of the u entries as temporaries t0 to t9:
u(0,1), u(0,0), u(1,1), u(0,2), u(0,3), u(1,0), u(1,2), u(1,3), u(2,1) and
u(2,2). The S-box of element i uses u(i,0), and the product out of Montgomery
form writes u(0,0). The package function ``pmb_sched_pkg::mix_entry`` and its
neighbours hold this map, and assertions check the bank rule on every read.

Program
~~~~~~~

Each context runs the program of one compression as a sequence of templates.
Its position is the template, the step within it and the round number, and
the operation at that position is decoded from tables in ``pmb_sched_pkg``.
The constant index is the round's base plus an offset from the table. The
round constants start at 0 for START, 5(r + 1) for full round r < 4,
r + 21 for partial round r and 5r - 235 for full round r >= 64. The sparse
matrix of partial round r starts at 9r + 114, M at 100 and P at 125.

============  ======  ========  =========  ===================================
Template      Steps   Products  Additions  Rounds
============  ======  ========  =========  ===================================
START         9       4         5          children times R^2, C[0..4] added
FULL          65      40        25         0 to 3 (3 uses P), 64 to 66
PARTIAL       21      12        9          4 to 63
FINAL         24      20        4          67, element 0 of the last M only
END           2       1         1          product with 1, canonicalize
compression   1,750   1,025     725
============  ======  ========  =========  ===================================

A full round squares the five elements, squares again, multiplies by the
element, adds the round constants, forms the 25 matrix terms and adds them in
a tree of four additions per element, the last of which writes x_i in place.
Only element 0 of the state is read after the last matrix product, so FINAL
forms only its five terms and the node value is the same.

The totals follow from the templates, with the canonicalize counted as an
addition:

- products: 4 + 7 x 40 + 60 x 12 + 20 + 1 = 1,025
- additions: 5 + 7 x 25 + 60 x 9 + 4 + 1 = 725

A last round with all 25 terms would add 20 products and 16 additions.

A partial round issues its four independent products (the sparse row times
x1 to x4) first, then the S-box of x0, with the two first additions of the row
sum placed between the S-box products. The order within a template follows
the data, so a context rarely waits behind one of its own operations.

Scoreboard and issue rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Each context has one pending bit per working-store entry, 32 in all. The bit of
an operation's destination is set in the cycle after the operation is chosen,
and it is cleared by the working-store write of that entry. A context offers
its next operation in every evaluation phase of its kind, and the operation is
eligible when:

- the context is running and the operation is of the kind of the phase
  (product, or add and canonicalize)
- neither of its working-store operands nor its destination is pending
- for a canonicalize, ``credit_ok`` is high

The oldest eligible context wins (see the next section). The winner's
position advances in the next cycle, before the next evaluation phase.

Operations of one context issue in program order, so a later operation can
overwrite an entry only after every earlier read of it, and a write never
lands on an entry that an earlier operation still reads. The destination check
covers two writes to one entry. No other hazard exists, because every access
owns its phase and the chain and the adder never stall.

A context takes a new group in phase 1 when it is idle and the start window
is open (``group_ready`` is high in that phase only). It stays busy after its
canonicalize is chosen until the node leaves on ``node_valid``, so the group
identity stays in the context until then.

Group ages and start window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every group taken gets a sequence number, the value of a 6-bit start counter
that counts the takes. The age of a busy group is the start counter minus its
sequence number, so the group taken last has age 1.

In every evaluation phase the oldest eligible context wins, for the product
slot and the add slots alike. A canonicalize is eligible only with
``credit_ok`` high, so the output credit also goes to the oldest context that
waits for one. Conversions run only while no group is busy and need no age.

The order is held in an age matrix for speed. Row c has a bit for every
context that started before c. When context t takes a group, row t is set to
all other contexts and bit t is cleared in every other row. A context wins
when it is eligible and no eligible context is set in its row, which is one
AND-OR level over eight bits. Rows of idle contexts go stale, which does no
harm because an idle context is never eligible.

A group is not taken while the oldest busy group began 32 or more starts
earlier, which is an age of 32 (``group_ready`` stays low). Ages of busy
groups therefore stay between 1 and 32, and 6-bit sequence numbers can wrap
safely. The node store addresses group slots without tags and cannot stall a
write-back, and it relies on this window to bound how far later groups can
overtake a starved one. Assertions check the range of every busy age and that
the matrix agrees with the sequence numbers for every pair of busy contexts.

With oldest-first grants, groups finished in start order and the window
stayed open in every run without a held context, even with scarce credits.
The scratch bench closed it only by keeping one context out of every grant
for 300,000 cycles, as a context starved of multiplier slots and credits
would be. In every run below the node values matched the model, every slot
was freed once, and no group started while a group 32 or more starts older
had not left. ``credit_ok`` was high in randomly chosen cycles at the rate
given.

==================  ================  ======  ======  ======  =========  =========
``credit_ok`` high  Held              Groups  Widest  Oldest  Overtaken  Take
                                              span    age     by         phases
                                                                         held
==================  ================  ======  ======  ======  =========  =========
every cycle         none              40      7       8       0          0
1 cycle in 2,000    none              64      7       8       0          0
1 cycle in 20,000   none              40      7       8       0          0
every cycle         group 4, 300,000  64      31      32      31         9,478
1 cycle in 2,000    group 4, 300,000  80      31      32      26         3,722
==================  ================  ======  ======  ======  =========  =========

The widest span is the largest distance, in starts, from a new group back to
the oldest group whose node had not left. Overtaken by is the largest number
of later groups whose nodes left before a node. A take phase is held when a
group was offered and a context was idle but the window was closed.

Node out and credits
~~~~~~~~~~~~~~~~~~~~

The last product of a compression (x0 times 1) leaves Montgomery form, and its
canonicalize goes through ``pmb_addsub`` straight to ``node_value``. The
canonicalize is eligible only with ``credit_ok`` high, the oldest waiting
context takes the credit, and ``credit_take`` is asserted for one cycle right
after it is chosen. Nothing after that point can stall, so the entry is always
there. ``node_valid`` follows the credit by six cycles, with ``node_level``
one above the group's level and the other fields copied from the group.

Child reads
~~~~~~~~~~~

The four conversions of a group read child k from node bank k at the group's
slot. ``child_read`` is asserted in phase 2 and the product uses ``child_data``
in phase 4, so ``child_data`` must come from a register and be valid exactly
two cycles after ``child_read``. ``group_free`` pulses in phase 4 of the frame
of child 3, when its data has arrived, with ``group_free_slot`` equal to the
slot read.

Conversion
~~~~~~~~~~

Raw constants arrive on ``const_write`` while the scheduler is idle and are
written straight into bank index[9:8] at address index[7:0]. After
``convert_start`` the product slot runs the 690 conversions in index order,
one per frame: A is the raw constant, B is R^2 mod r, and the product goes
back to the same address in phase 7, seven frames later. ``convert_done``
pulses for one cycle after the last write-back. The conversion takes 689
frames after the first one plus the 64 cycles of the last product, 5,585
cycles from ``convert_start`` to ``convert_done`` in simulation. ``idle`` is
low from ``convert_start`` until then and while any context is busy.

Product latency
~~~~~~~~~~~~~~~

The latency runs from the working-store read enable of operand A to the
working-store write enable of the result.

============================================================  ======
Step                                                          Cycles
============================================================  ======
read, data on the operand bus in the next cycle               1
head operand registers loaded at ``mul_issue``                1
lead of B over T at tile 0 (d)                                2
eight tiles, first T word in to first T word out (8 x L)      48
last word behind the first (s - 1)                            7
tail product register, write enable in the same cycle         1
total                                                         60
============================================================  ======

In general this is 3 + d + sL + (s - 1), against the budget of
6 + d + sL + (s - 1) = 63 cycles and the requirement of 72. The scratch
simulation measures 60 cycles for every product. The frame plan rests on the
product returning in phase 7, which holds for a chain latency (``mul_issue``
to ``product_valid``) of 59 cycles. A different ``TILE_LATENCY`` moves the
write-back phase, and an assertion then reports a write-back that meets
another access.

Issue rate
~~~~~~~~~~

One compression needs 1,025 product slots, 8,200 cycles. With eight contexts
busy the measured rate is 8,233 cycles a compression (99.6% of the slots used),
against the target of 9,500. A single compression alone takes about 24,700
cycles (a typical figure, not a limit), because each partial round waits for a
dependent chain of four products and two additions.

Add/subtract unit
~~~~~~~~~~~~~~~~~

``pmb_addsub`` takes one operation a cycle and returns it three cycles later.
Operands and results are below 2r, and a canonicalize result is below r. It
forms two candidates in 260-bit two's complement and keeps y unless y is
negative:

=============  ===============  =================
Operation      x                y
=============  ===============  =================
add            a + b            a + b - 2r
canonicalize   a                a - r
=============  ===============  =================

``operand_b`` must be zero with a canonicalize, so x needs no mode. The
scheduler selects nothing on the y bus for a canonicalize, and an assertion
checks it.

The operand registers are the first stage. The second reduces the three terms
of y in one carry-save row, adds each 65-bit chunk of both candidates with no
carry in, and registers the chunk sums, their carries and a propagate bit per
chunk. A chunk sum is all ones exactly when its two addends are complements,
so the propagate bit comes from an XOR and an AND beside the adder and not
from the sum. The third stage resolves the chunk carries, increments each
chunk through a prefix AND of its own bits and selects the result.

Trial synthesis
~~~~~~~~~~~~~~~

``pmb_sched`` is mapped with yosys and ABC (``map -D 600``) to the RVT cells at
the SS corner and timed with a 1 ns clock, 30 ps uncertainty and a 5% late
derate, with ideal clocks and no wires. The scheduler without its macros maps
to 17,608 cells and 2,496 um^2, of which 975 um^2 are flip-flops. The setup
slacks of its tightest paths:

============================================  =========  ===========
Path                                          Slack, ps  Slack alone
============================================  =========  ===========
grant registers to granted operation decode   32
``pmb_addsub`` stage 2, to chunk sums         38         110
``pmb_addsub`` stage 3, to result             57         124
evaluation to grant registers                 132
============================================  =========  ===========

The last column is ``pmb_addsub`` mapped on its own. In stage 2 the path
starts with the fanout of the mode bit to the terms of y, and in stage 3 ABC
builds the chunk increment as a chain of ANDs behind the carry. Both are left
to placement and timing repair.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Reset is synchronous and is ORed into every gate enable, and the test enable
of every gate is ``scan_en``.

=============================================  ========================================
Gated registers                                Enable
=============================================  ========================================
program position of context c                  a group taken or an operation chosen
group fields and sequence number of context c  a group taken
``pmb_addsub`` pipeline                        an operation in any stage
head operand registers                         ``mul_issue`` or a product on the lanes
tail product register                          a T word on the lane of tile 7
=============================================  ========================================

Reset clears the phase and frame counters, the start counter, the context
states, the pending bits, the ring valid bits, the slot and pipeline valid
bits, the bank enables and every control output. It leaves the store contents,
operands, context positions, sequence numbers, the age matrix and the node
fields as they are.
