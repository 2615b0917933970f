Buxton-PMB interface
====================

Buxton-PMB takes leaves and configuration on one AXI4-Stream and returns every
internal node of each Merkle tree, and status replies, on a second one. Both
streams are synchronous to ``core_clk``. This note gives what is seen at the
ports, fully enough to write a testbench from. Field elements are 256-bit
little-endian integers (``tdata[0]`` is the least significant bit). The field
is the BN254 scalar field, with modulus

``r = 0x30644e72e131a029b85045b68181585d2833e84879b9709143e1f593f0000001``

Ports
-----

=====================  ===  =====  ==============================================
Port                   Dir  Width  Use
=====================  ===  =====  ==============================================
``core_clk``           in   1      the only functional clock, 1.0 GHz
``rst_n``              in   1      reset, active low, asynchronous to the clock
``s_axis_tdata``       in   256    leaf value or configuration word
``s_axis_tvalid``      in   1
``s_axis_tready``      out  1      driven straight from a flop
``s_axis_tlast``       in   1      last beat of a packet
``s_axis_tuser``       in   8      beat flags, see below
``m_axis_tdata``       out  256    node value or status word
``m_axis_tvalid``      out  1
``m_axis_tready``      in   1      goes straight into one flop
``m_axis_tlast``       out  1      always 1: every output beat is a packet
``m_axis_tuser``       out  32     beat kind and node identity, see below
``scan_en``            in   1      0 in functional mode
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ==============================================

A transfer takes place in a cycle in which ``tvalid`` and ``tready`` are both
high. The block never withdraws ``m_axis_tvalid`` or changes the output beat
before it is taken.

Input beats
-----------

========================  ================================================
``s_axis_tuser`` bit      Meaning
========================  ================================================
0                         1: configuration beat, 0: leaf beat
1                         1: first beat of a packet
7:2                       reserved, ignored
========================  ================================================

Every packet starts with a beat that has bit 1 set and ends with a beat that
has ``tlast`` set. A one-beat packet has both. The first beat of a packet
decides its kind, and bit 0 of its later beats is ignored. A beat that follows
a ``tlast`` starts a new packet even without bit 1. A beat with bit 1 set
always starts a new packet, and a packet in progress ends before it without a
``tlast``.

Trees
~~~~~

The block builds arity-4 trees of depth D (4^D leaves), with D set by a depth
packet and 4 after reset. The leaves of a tree are the next 4^D leaf beats
that are accepted, in order. Leaf k is node (level 0, position k). The
compression of the four nodes (l, 4g) to (l, 4g+3) gives node (l+1, g), and
the root is node (D, 0). A compression is the Poseidon permutation of width 5
(x^5 S-box, 8 full and 60 partial rounds) on the state [0, c0, c1, c2, c3],
where c0 to c3 are the four children in position order, and its result is
element 0 of the permuted state. The round constants and matrices are the
loaded ones (see Constants load), used in the sparse partial-round form.

A leaf may be any 256-bit value. A leaf at or above r is taken modulo r and
counted in ``leaves_reduced``.

A tree should be sent as one leaf packet. Packet boundaries do not delimit
trees, however: a ``tlast`` on a leaf other than a tree's last, or a tree's
last leaf without ``tlast``, is counted in ``framing_errors`` and changes
nothing else.

Trees are numbered from 0 after reset, in the order of their first leaf,
modulo 256. At most two trees are in flight (first leaf accepted, root not yet
sent), so the first leaf of tree n is held until the root of tree n - 2 has
been sent.

The throughput target (at most 9,500 cycles per compression) applies to trees
of depth 3 and more sent back to back, with ``m_axis`` taking every beat. At
depth 1 and 2 the two-tree limit leaves fewer than eight compressions in
flight.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The first beat of a configuration packet is its header, with the opcode in
``tdata[7:0]``.

======  ===========  =====  ===================================================
Opcode  Packet       Beats  Header fields
======  ===========  =====  ===================================================
0x01    load         691    header and 690 constants
0x02    depth        1      ``tdata[11:8]``: D, 1 to 8
0x03    status       1      none
other   (dropped)    any    consumed through ``tlast``, counted
======  ===========  =====  ===================================================

A depth packet with D outside 1 to 8 is dropped and counted in
``packets_dropped``. Header bits that the table does not name are ignored.
Beats that follow the header of a one-beat packet, up to its ``tlast``, are
consumed and dropped without being counted.

Loads and depth packets wait for the trees before them. While a tree expects
more leaves (some but not all of its leaves accepted), a load or depth packet
is consumed through its ``tlast``, dropped and counted in ``packets_dropped``,
and changes nothing else.

Otherwise, while any tree is in flight or a conversion runs, the header is
held until every root before it has been sent and the conversion has ended. A
root counts as sent at its ``m_axis`` handshake. A depth packet waits in the
same way whatever its D, so one with D outside 1 to 8 is dropped and counted
only once the trees and the conversion before it are done. Status requests
and packets with other opcodes never wait for trees or a conversion.

Status requests are accepted in the middle of a tree as well as between
trees, and are answered in the order received. Status replies can fill at
most three of the four output entries, so a request is held until the reply
to the third request before it has been taken, whether or not that reply and
the two after it have been formed yet. A request is also held while node
beats leave no entry free.

A held beat is acted on only once its condition has cleared. It may already
have been taken into the input register, which holds one beat, and
``s_axis_tready`` then stays low behind it. Beats are taken in order, so any
beat may wait behind a held one. Progress on
``s_axis`` needs ``m_axis`` to be drained: the output holds 4 beats, and a
sender must not make ``m_axis_tready`` wait for ``s_axis_tready``.

Where events meet, the outcome is this:

- A load cut by a status request is counted in ``load_errors`` before the
  reply is formed.
- A load or depth packet that arrives while a tree expects leaves is counted
  once, in ``packets_dropped``, whatever its length or D.
- A dropped leaf counts only in ``leaves_dropped``, never in
  ``leaves_reduced`` or ``framing_errors``. An accepted leaf at or above r
  that also breaks the framing counts in both ``leaves_reduced`` and
  ``framing_errors``.
- A status request behind a held load or depth packet waits with it, since
  beats are taken in order. Its reply therefore counts the held packet.

Constants load
~~~~~~~~~~~~~~

The 690 constants follow the header in this order: the 100 compressed round
constants C[0..99], the 5x5 matrix M row by row, the 5x5 matrix P row by row,
and the 540 sparse-matrix entries S[0..539]. This is the layout of the
optimized Poseidon of circomlib. ``model/poseidon.py`` states the indexing
exactly.

Accepting the header clears the constants-valid bit. The load is taken when its
690th constant carries ``tlast``. The block then converts the constants into
Montgomery form and sets the constants-valid bit after the last conversion, at
most 5,600 cycles after the handshake of the last constant. A load whose
``tlast`` comes early, whose 690th constant lacks ``tlast``, or that is cut by
a beat with ``tuser[1]`` set is rejected: constants-valid stays clear and
``load_errors`` counts it. Beats of a rejected load up to its ``tlast`` are
consumed and dropped, unless a beat with ``tuser[1]`` set cuts it, which starts
the next packet. A constant may be any 256-bit value and is taken modulo r.

Leaves and the constants-valid bit:

- With constants-valid set, leaves are accepted.
- With a load taken and its conversion still running, leaves are held until
  constants-valid is set.
- With constants-valid clear and no load taken since the last reset or
  rejected load, every leaf is consumed, dropped and counted in
  ``leaves_dropped``. A dropped leaf belongs to no tree.

Output beats
------------

``m_axis_tlast`` is 1 on every beat.

==================  =====================================================
``m_axis_tuser``    Meaning
==================  =====================================================
0                   0: node, 1: status reply
1                   1: the node is its tree's root
5:2                 node level, 1 to 8
21:6                node position
29:22               tree number, modulo 256
31:30               0
==================  =====================================================

A status reply has ``m_axis_tuser[31:1]`` zero. A node beat carries the node's
value in ``tdata``, canonical (below r).

Every internal node is sent exactly once, leaves never. A tree whose last
leaves never arrive stays in flight until reset, and only the nodes whose four
children are known are sent. The order of node
beats is free, with one rule: a node is sent before its parent, so a tree's
root is its last node beat. Nodes of two trees in flight can interleave in
any order, and the root of the younger tree may leave first. Status replies
keep their request order, and their place among node beats is free.

Status reply
~~~~~~~~~~~~

==============  ====================  =========================================
``tdata`` bits  Field                 Meaning
==============  ====================  =========================================
0               ``constants_valid``   constants loaded and converted
1               ``converting``        a load was taken, conversion running
7:4             ``depth``             D for the next tree
15:8            ``trees_in_flight``   0 to 2
31:16           ``trees_done``        roots sent since reset
47:32           ``leaves_reduced``    leaves at or above r
63:48           ``leaves_dropped``    leaves dropped without constants
79:64           ``packets_dropped``   loads and depth packets mid-tree, bad
                                      depth, unknown opcodes
95:80           ``load_errors``       rejected loads
111:96          ``framing_errors``    see Trees
3:2, 255:112    0
==============  ====================  =========================================

Every counter is 16 bits wide, cleared by reset, and stops at 0xffff.
``depth``, ``leaves_reduced``, ``leaves_dropped``, ``packets_dropped``,
``load_errors`` and ``framing_errors`` count exactly the beats accepted before
the request. ``constants_valid``, ``converting``, ``trees_in_flight`` and
``trees_done`` are sampled when the reply is formed, at most 16 cycles after
the request's handshake, so they may already include later events.

Reset
-----

Cycle n after an edge of ``rst_n`` begins with the n-th rising edge of
``core_clk`` after it. ``rst_n`` may fall at any time. It is synchronized on
both edges by two flops on the free-running clock, so the block acts on it two
or three cycles after the first clock edge that sees it low. It must stay low
for at least 8 ``core_clk`` cycles with the clock running. Four cycles would be
enough. The ports go quiet from the fourth cycle after ``rst_n`` falls (see
below), and a shorter reset can end before that, so a beat offered as ``rst_n``
rises is taken by the state that the reset clears. Inside, the units take the
synchronized reset at staggered edges, the tiles one edge after the rest, and a
tile needs two edges of its own reset because its input registers are not
reset, which the same four cycles cover. The 8 cycles leave margin over that
and are the length at which the block is verified.

A reset ends every tree in flight and every packet in progress, empties the
output stream, clears the constants-valid bit, the counters and the tree
numbering, and sets D to 4. The constant store keeps its contents but they are
no longer valid, so a new load is needed before leaves are accepted again. From
the fourth cycle after ``rst_n`` falls until ``s_axis_tready`` rises again,
``s_axis_tready`` and ``m_axis_tvalid`` are low. Beats taken before that belong
to the state that the reset clears, and an output beat that is offered but not
yet taken is withdrawn, the one case in which ``m_axis_tvalid`` falls without a
handshake. After reset the input consumes and drops beats until one with
``tuser[1]`` set, which it processes normally, because the sender is not reset
with the block and may be in the middle of a packet. Dropped beats are not
counted. ``s_axis_tready`` rises no later than the fourth cycle after ``rst_n``
rises, if ``rst_n`` stays high until then.

Scan
----

With ``scan_en`` high the registers form eight scan chains from ``scan_in[k]``
to ``scan_out[k]`` at 100 MHz. With ``scan_en`` low, ``scan_in`` is ignored and
``scan_out`` carries no function.
