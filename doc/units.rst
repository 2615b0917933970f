Stream and node-store units
---------------------------

Four units sit between the stream ports and the scheduler. ``pmb_stream_in``
registers each input beat, tracks packet framing and the leaf count of the
current tree, and dispatches the beat. ``pmb_config`` keeps the
constants-valid bit, the depth D, the status counters and the status reply.
``pmb_node_store`` owns the four node banks, the presence bits of the group
slots, the ready groups and the tree count. ``pmb_stream_out`` holds the output
FIFO, its credits, the output register and the skid register. Each unit
registers the synchronized reset once for its own use.

Input register and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input takes one beat at a time. ``s_axis_tready`` is a flop that is set
only when the input register is empty and will stay empty, and it drops for the
cycle after every accepted beat. The register is therefore never loaded while
it holds a beat and needs no skid entry. It loads through an enable rather than
a clock gate, because ``s_axis_tvalid`` arrives 450 ps into the cycle, too late
for a gate's setup behind the early clock of a gate. The input runs at one beat
every two cycles, so a 691-beat load takes about 1,400 cycles (a typical
figure, not a limit), well inside the conversion that follows it.

Because nothing is accepted behind a beat that is held, an accepted status
request never waits behind a held leaf or header, and its reply is formed a
few cycles after its handshake.

The beat in the register is decoded in one cycle and either consumed or held.

==================================  ================================================
Beat                                Action
==================================  ================================================
``WAIT_FIRST``, no ``tuser[1]``     dropped, not counted
leaf, constants valid               written to its node bank, held while it is the
                                    first leaf of a tree and two trees are in
                                    flight, or while its slot bit is set
leaf, conversion running            held
leaf, otherwise                     dropped, ``leaves_dropped``
load or depth header, mid-tree      packet dropped through ``tlast``,
                                    ``packets_dropped``
load header, block busy             held
load header, otherwise              constants-valid cleared, enters ``LOAD``
depth header, tree in flight        held
depth header, D outside 1 to 8      ``packets_dropped``
depth header, otherwise             D set for the next tree
status header                       reply formed, never held
other opcode                        packet dropped through ``tlast``,
                                    ``packets_dropped``
body beat in ``LOAD``               ``const_write`` with the next index
body beat in ``DISCARD``            dropped, ``tlast`` returns to ``IDLE``
==================================  ================================================

Mid-tree means that some but not all leaves of the current tree have been
accepted. A load header finds the block busy while a tree is in flight, a
conversion runs or the scheduler's ``idle`` is low, because ``const_write``
is legal only while the scheduler is idle and has no back-pressure.

A beat with ``tuser[1]`` set always starts a new packet. In ``LOAD`` it
rejects the load (``load_errors``) and is then decoded normally. The load is taken when the 690th constant carries ``tlast``, and
``convert_start`` follows one cycle later. A ``tlast`` on an earlier constant,
or a 690th constant without one, rejects the load. In the second case the
packet is dropped through its ``tlast`` in ``DISCARD``.

``tuser[0]`` is decoded only on the first beat of a packet. A depth or status
header without ``tlast`` has its remaining beats dropped through ``tlast``
without a count.

=================  ==========================================================
Framing state      Entered on
=================  ==========================================================
``WAIT_FIRST``     reset
``IDLE``           a header with ``tlast``, a leaf with ``tlast``, the
                   ``tlast`` of a load or of a dropped packet
``LEAF``           a leaf without ``tlast``, whose later beats are leaves
``LOAD``           an accepted load header without ``tlast``
``DISCARD``        a dropped header without ``tlast``, a depth or status
                   header without ``tlast``, a 690th constant without ``tlast``
=================  ==========================================================

The leaf count runs over accepted leaves only, so dropped leaves belong to no
tree. It wraps at 4^D - 1, where the tree parity also toggles. A leaf whose
position and ``tlast`` disagree about the end of the tree adds to
``framing_errors``. The compare of a leaf with r is split into four 64-bit
compares registered in the cycle the leaf is written and joined in the next
one, and only leaves written to a bank count in ``leaves_reduced``.

Status replies
~~~~~~~~~~~~~~

The input holds one reserved output entry, the status token, whenever
``s_axis_tready`` can rise. A status request uses the token, so its reply never
waits for output space. Counter events are registered once in ``pmb_config``
before they are counted, and the reply is pushed two cycles after the request
is decoded, when the last event before it has reached its counter. The input
stays stopped from the request until the reply has been pushed and a new token
reserved, so the counters cannot move in between. A node push has priority over
the reply in the same cycle. Nodes come at least three cycles apart, so the
reply is formed at most four cycles after the request is accepted.

Node store
~~~~~~~~~~

The slot of a group is {tree[0], level[2:0], group[3:0]} with child k in bank
k. Each slot has four presence bits, set when the child is written and cleared
together by ``group_free``.

Every bank port is shared by three users, in this order of priority:

- a child read from the scheduler, which is never delayed, so ``child_data``
  is valid two cycles after ``child_read`` from a register behind the bank
  multiplexer
- the parked node, a one-entry register loaded from ``node_valid`` for every
  node but the root, through an enable, since ``node_valid`` crosses the hub
- a leaf from the input register

The parked node and the leaf share one write bus. The bus is steered by the
parked node's valid bit alone, so a leaf waits for any parked node. The node is
written in the first cycle in which its bank is not read. The scheduler
reads at most one child in eight cycles and finishes nodes at least three
cycles apart, so one entry is enough, and an assertion checks that a node
never finds the entry full.

The presence bit of the next leaf is looked up one cycle ahead, which is exact
because leaves arrive at least two cycles apart. A node write that fills its
slot is found one cycle after the write, so the slot multiplexer carries one
bit per slot. Such a group enters the ready FIFO (four entries). Leaf groups
complete in order and are described by a count and the position of the oldest
one. The offer register loads the head of the ready FIFO first, then the
oldest complete leaf group, and holds it until ``group_ready``. ``group_root``
is set when level + 1 equals D.

``trees_in_flight`` rises when leaf 0 of a tree is written and falls one cycle
after the handshake of a root beat, which also counts ``trees_done``.

Output
~~~~~~

A beat from the hub first enters an input register, which carries it across
the die, so that the FIFO's clock gate enables come from local flops. The
output then holds four beats of 286 bits (``tdata`` and ``tuser[29:0]``): a
two-entry FIFO whose entries each have a clock gate, the output register and
the skid register. The last two load through enables that follow
``ready_q``, since a clock gate, clocked near the root of the tree, would need
those enables several hundred ps earlier. ``m_axis_tready`` goes to one flop, ``ready_q``, and to nothing
else, so the port pins and the output logic can be placed apart. Every other
decision of the unit is made from ``ready_q``, one cycle after the handshake.

The port shows the output register in a cycle after ``tready`` was high and
the skid register otherwise. The beat offered in a cycle is therefore always
in the skid register in the next cycle:

- With ``ready_q`` high, the beat on the port comes from the output register.
  It moves to the skid register, and the output register takes the FIFO head.
- With ``ready_q`` low, the skid register is on the port and holds. The output
  register holds as well, or takes the FIFO head when it is empty.
- With nothing on the port, both registers take the FIFO head and
  ``same_beat`` is set, so the beat is offered in the next cycle whatever
  ``ready_q`` turns out to be.

A beat therefore stays on the port until it is taken. The port select is
``ready_q``, so ``tdata``, ``tuser`` and ``tvalid`` come from flops through one
2:1 multiplexer. The handshake of the last cycle is ``ready_q`` with a valid
skid register that is not a copy, and it also gives ``root_sent``. A beat
pushed into an empty output is offered three cycles later.

The credit counter holds the number of unreserved beats. It starts at three,
because the status token holds the fourth from reset. ``credit_ok`` is high
with two or more. The scheduler takes its credit one cycle after it sees
``credit_ok``, so a status reservation needs two free beats and no take in
flight. A credit returns one cycle after each handshake. Every beat in the
input register, the FIFO, the output register or offered but not yet taken
from the skid register holds a credit, so the FIFO cannot overflow while the
credits hold.
Assertions check the FIFO and the credits.

Four beats are enough because the scheduler reserves a credit only for the
final canonicalization of a node, a few cycles before ``node_valid``. With
``m_axis_tready`` low the scheduler stalls at that step, which is allowed, and
every entry saved is 286 flops.

Reset
~~~~~

``s_axis_tready`` and the valid bits behind ``m_axis_tvalid`` are cleared by
the synchronizer output directly. Every other control register is cleared by the
unit's registered copy, one cycle later. Data registers, FIFO entries, the
parked node and the banks keep their contents. ``s_axis_tready`` is low from
the third cycle after ``rst_n`` falls and rises on the fourth cycle after it
rises. The clock gates have the unit reset ORed into their enables, and their
test enable is ``scan_en``.

Registers
~~~~~~~~~

=====================  =====  ==========  ==========================================
``pmb_stream_in``      Bits   Reset       Use
=====================  =====  ==========  ==========================================
``s_axis_tready``      1      0           port flop
``in_valid``           1      0           input register occupied
``in_data`` and flags  259    none        beat, ``tlast`` and ``tuser[1:0]``
``frame_state``        3      WAIT_FIRST  framing state
``constant_count``     10     0           index of the next constant
``leaf_count``         16     0           position of the next leaf
``tree_odd``           1      0           tree parity for the slot address
``chunk_*_q``          8      none        split compare with r
=====================  =====  ==========  ==========================================

=====================  =====  ==========  ==========================================
``pmb_config``         Bits   Reset       Use
=====================  =====  ==========  ==========================================
``constants_valid``    1      0
``converting``         1      0           load taken, conversion running
``depth``              4      4           D
counters               5x16   0           saturating at 0xffff
event registers        6      0           counter events and the status request
``status_token``       1      1           one output entry reserved
``status_valid``       1      0           reply waiting for its push
=====================  =====  ==========  ==========================================

=====================  =====  ==========  ==========================================
``pmb_node_store``     Bits   Reset       Use
=====================  =====  ==========  ==========================================
``presence``           1024   0           four bits per slot
``pending_valid``      1      0           a node is parked
``pending_*``          281    none        parked node, its tree, level and position
``child_data``         256    none        read data register
``leaf_slot_busy_q``   1      none        presence bit of the next leaf
``ready_entry``        4x23   none        tree, level, group index
``ready_count``        3      0
``leaf_groups``        6      0           complete leaf groups not yet offered
``leaf_group_*``       22     0           tree and index of the oldest one
``group_valid``        1      0
``group_*``            36     none        offer register
``trees_in_flight``    2      0
``trees_done``         16     0
=====================  =====  ==========  ==========================================

=====================  =====  ==========  ==========================================
``pmb_stream_out``     Bits   Reset       Use
=====================  =====  ==========  ==========================================
``push_q``             1      0           a beat in the input register
``push_entry_q``       286    none        input register
FIFO entries           2x286  none        ``tdata`` and ``tuser[29:0]``
``count``              2      0
``head``, ``tail``     2      0
``unreserved``         3      3           free beats not reserved
``out_entry``          286    none        output register
``skid_entry``         286    none        skid register, the last beat offered
``out_valid``          1      0
``skid_valid``         1      0
``same_beat``          1      0           both registers hold the FIFO head
``ready_q``            1      none        ``m_axis_tready`` of the last cycle
=====================  =====  ==========  ==========================================
