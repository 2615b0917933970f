"""Stream-level model of Buxton-PMB, untimed.

Feed it the input beats in the order they are accepted, as (tdata, tuser,
tlast) tuples, with ``RESET`` where ``rst_n`` was pulsed. It predicts the
output beats of every reset epoch and the status counters.

    from model import stream
    beats = stream.load_packet(values) + stream.leaf_packet(leaves)
    beats.append(stream.status_request())
    model = stream.StreamModel()
    model.feed(beats)
    model.expected_beats()        # one legal order of Beat per reset epoch
    model.counters()              # status fields once the block is idle
    errors = model.check(dut_beats)   # [] when the DUT output is legal

The node order at the port is free except that a node follows its four
children, so ``check`` accepts any such order and matches node beats to
trees by tree number. Status replies keep request order.

The model has no clock, so the status fields that are sampled when a reply
is formed (constants_valid, converting, trees_in_flight, trees_done) are
predicted as ranges:

- trees_done lies between the roots that must already be out (forced by
  the held-beat rules) and the trees whose last leaf came before the request.
- trees_in_flight lies between started trees less that upper bound, and 2.
- (constants_valid, converting) is (0, 0) with no load taken, (1, 0) once a
  leaf has been accepted after the load, and (0, 1) or (1, 0) in between.
  A load header accepted within 16 beats after the request adds (0, 0).

After a reset the block may have sent any part of the trees that were not
forced out, and a prefix of the status replies, so ``check`` treats those as
optional. Place ``RESET`` in the DUT beat list where the block was reset.
Nodes of a tree that never got all its leaves are optional as well, but any
node that is sent must be correct and follow its children.
"""

from dataclasses import dataclass, field as dataclass_field

from . import poseidon
from .field import MODULUS

RESET = "reset"

OP_LOAD = 0x01
OP_DEPTH = 0x02
OP_STATUS = 0x03

COUNTER_MAX = 0xFFFF
STATUS_LAG = 16
RESET_DEPTH = 4

EXACT_FIELDS = ("depth", "leaves_reduced", "leaves_dropped", "packets_dropped", "load_errors", "framing_errors")
STATUS_FIELDS = (              # name, low bit, width
    ("constants_valid", 0, 1),
    ("converting", 1, 1),
    ("depth", 4, 4),
    ("trees_in_flight", 8, 8),
    ("trees_done", 16, 16),
    ("leaves_reduced", 32, 16),
    ("leaves_dropped", 48, 16),
    ("packets_dropped", 64, 16),
    ("load_errors", 80, 16),
    ("framing_errors", 96, 16),
)


@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: int = 1


# BEAT FORMATS

def leaf_packet(leaves):
    leaves = list(leaves)
    return [Beat(value, 0b10 if k == 0 else 0, int(k == len(leaves) - 1)) for k, value in enumerate(leaves)]


def load_packet(values):
    values = list(values)
    beats = [Beat(OP_LOAD, 0b11, 0)]
    beats += [Beat(value, 0b01, int(k == len(values) - 1)) for k, value in enumerate(values)]
    return beats


def depth_packet(depth):
    return [Beat(OP_DEPTH | (depth & 0xF) << 8, 0b11, 1)]


def status_request():
    return Beat(OP_STATUS, 0b11, 1)


def node_tuser(level, position, tree_number, is_root):
    return int(is_root) << 1 | level << 2 | position << 6 | (tree_number & 0xFF) << 22


def decode_node_tuser(tuser):
    return {
        "is_status": tuser & 1,
        "is_root": tuser >> 1 & 1,
        "level": tuser >> 2 & 0xF,
        "position": tuser >> 6 & 0xFFFF,
        "tree_number": tuser >> 22 & 0xFF,
        "spare": tuser >> 30 & 0x3,
    }


def pack_status(fields):
    word = 0
    for name, low, width in STATUS_FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << low
    return word


def unpack_status(word):
    return {name: word >> low & ((1 << width) - 1) for name, low, width in STATUS_FIELDS}


# EXPECTED ITEMS

@dataclass
class Tree:
    index: int                  # count since reset, tree number is index mod 256
    depth: int
    constants: object
    leaves: list = dataclass_field(default_factory=list)
    nodes: dict = dataclass_field(default_factory=dict)   # (level, position) -> value

    @property
    def number(self):
        return self.index & 0xFF

    @property
    def complete(self):
        return len(self.leaves) == 4 ** self.depth

    def build(self, width):
        """Hash every group whose four children are known."""
        level_values = self.leaves
        for level in range(1, self.depth + 1):
            parents = []
            for g in range(len(level_values) // 4):
                key = (level, g)
                if key not in self.nodes:
                    self.nodes[key] = self.constants.hash4(level_values[4 * g:4 * g + 4], width)
                parents.append(self.nodes[key])
            level_values = parents

    def beats(self):
        return [Beat(value, node_tuser(level, position, self.number, level == self.depth), 1)
                for (level, position), value in sorted(self.nodes.items())]


@dataclass
class StatusExpect:
    exact: dict
    trees_done: tuple           # inclusive range
    trees_in_flight: tuple
    valid_converting: set       # allowed (constants_valid, converting) pairs
    accepted_at: int

    def beat(self):
        fields = dict(self.exact)
        fields["trees_done"] = self.trees_done[1]
        fields["trees_in_flight"] = self.trees_in_flight[0]
        fields["constants_valid"], fields["converting"] = max(self.valid_converting)
        return Beat(pack_status(fields), 1, 1)

    def compare(self, beat):
        errors = []
        if beat.tuser != 1 or beat.tlast != 1:
            errors.append(f"status tuser {beat.tuser:#x} tlast {beat.tlast}")
        got = unpack_status(beat.tdata)
        for name in EXACT_FIELDS:
            if got[name] != self.exact[name]:
                errors.append(f"status {name} {got[name]} expected {self.exact[name]}")
        for name in ("trees_done", "trees_in_flight"):
            low, high = getattr(self, name)
            if not low <= got[name] <= high:
                errors.append(f"status {name} {got[name]} outside {low}..{high}")
        pair = (got["constants_valid"], got["converting"])
        if pair not in self.valid_converting:
            errors.append(f"status constants_valid, converting {pair} not in {sorted(self.valid_converting)}")
        if beat.tdata >> 112:
            errors.append("status bits 255:112 not zero")
        return errors


@dataclass
class Epoch:
    trees: list = dataclass_field(default_factory=list)
    statuses: list = dataclass_field(default_factory=list)
    order: list = dataclass_field(default_factory=list)    # one legal order of items
    forced_done: int = 0
    ended_by_reset: bool = False


# MODEL

class StreamModel:
    def __init__(self, width=32):
        self.width = width
        self.epochs = []
        self.constants = None
        self.reset()

    def reset(self):
        if self.epochs:
            self._finish_epoch(ended_by_reset=True)
        self.epochs.append(Epoch())
        self.counts = {name: 0 for name in EXACT_FIELDS}
        self.counts["depth"] = RESET_DEPTH
        self.load_state = "invalid"         # invalid, converting, valid
        self.mode = "resync"                # resync, idle, leaf, load, drop
        self.load_values = []
        self.accepted = 0
        self.tree = None                    # tree still expecting leaves

    @property
    def epoch(self):
        return self.epochs[-1]

    def feed(self, beats):
        for item in beats:
            if isinstance(item, str) and item == RESET:
                self.reset()
            else:
                self.beat(item if isinstance(item, Beat) else Beat(*item))

    def _count(self, name):
        self.counts[name] = min(self.counts[name] + 1, COUNTER_MAX)

    # INPUT BEATS

    def beat(self, beat):
        self.accepted += 1
        first = beat.tuser >> 1 & 1

        if self.mode == "resync":
            if not first:
                return
            self.mode = "idle"

        # A first beat ends any packet in progress and is processed below.
        if self.mode == "drop":
            if not first:
                if beat.tlast:
                    self.mode = "idle"
                return
            self.mode = "idle"

        if self.mode == "load":
            if not first:
                self._load_beat(beat)
                return
            self._count("load_errors")
            self.mode = "idle"

        # The first beat of a packet decides its kind.
        if self.mode == "leaf" and not first:
            self.mode = "idle" if beat.tlast else "leaf"
            self._leaf(beat)
            return

        self.mode = "idle"
        if beat.tuser & 1:
            self._header(beat)
        else:
            self.mode = "idle" if beat.tlast else "leaf"
            self._leaf(beat)

    def _header(self, beat):
        opcode = beat.tdata & 0xFF
        if not beat.tlast:
            self.mode = "drop"
        expecting = self.tree is not None

        if opcode == OP_STATUS:
            self._status()
            return

        if opcode == OP_DEPTH:
            depth = beat.tdata >> 8 & 0xF
            if expecting or not 1 <= depth <= 8:
                self._count("packets_dropped")
                return
            self._wait_for_roots()
            self.counts["depth"] = depth
            return

        if opcode == OP_LOAD:
            if expecting:
                self._count("packets_dropped")
                return
            self._wait_for_roots()
            self.load_state = "invalid"
            for status in self.epoch.statuses:
                if self.accepted - status.accepted_at <= STATUS_LAG:
                    status.valid_converting.add((0, 0))
            if beat.tlast:
                self._count("load_errors")
                return
            self.mode = "load"
            self.load_values = []
            return

        self._count("packets_dropped")

    def _load_beat(self, beat):
        self.load_values.append(beat.tdata)
        complete = len(self.load_values) == poseidon.CONSTANT_COUNT
        if beat.tlast and complete:
            self.constants = poseidon.SparseConstants.unflatten(self.load_values)
            self.load_state = "converting"
            self.mode = "idle"
        elif beat.tlast:
            self._count("load_errors")
            self.mode = "idle"
        elif complete:
            self._count("load_errors")
            self.mode = "drop"

    def _leaf(self, beat):
        if self.load_state == "invalid":
            self._count("leaves_dropped")
            return

        # The block holds leaves until conversion ends.
        self.load_state = "valid"

        if self.tree is None:
            index = len(self.epoch.trees)
            self.epoch.forced_done = max(self.epoch.forced_done, index - 1)
            self.tree = Tree(index, self.counts["depth"], self.constants)
            self.epoch.trees.append(self.tree)

        tree = self.tree
        if beat.tdata >= MODULUS:
            self._count("leaves_reduced")
        tree.leaves.append(beat.tdata % MODULUS)
        if bool(beat.tlast) != tree.complete:
            self._count("framing_errors")
        if tree.complete:
            tree.build(self.width)
            self.epoch.order.append(tree)
            self.tree = None

    def _wait_for_roots(self):
        self.epoch.forced_done = len(self.epoch.trees)

    def _status(self):
        epoch = self.epoch
        started = len(epoch.trees)
        complete = sum(tree.complete for tree in epoch.trees)
        done_low = min(epoch.forced_done, COUNTER_MAX)
        done_high = min(complete, COUNTER_MAX)
        pairs = {"invalid": {(0, 0)}, "converting": {(0, 1), (1, 0)}, "valid": {(1, 0)}}[self.load_state]
        status = StatusExpect(
            exact={name: self.counts[name] for name in EXACT_FIELDS},
            trees_done=(done_low, done_high),
            trees_in_flight=(max(0, started - complete), 2),
            valid_converting=set(pairs),
            accepted_at=self.accepted,
        )
        epoch.statuses.append(status)
        epoch.order.append(status)

    def _finish_epoch(self, ended_by_reset):
        epoch = self.epoch
        epoch.ended_by_reset = ended_by_reset
        for tree in epoch.trees:
            if not tree.complete:
                tree.build(self.width)

    # RESULTS

    def counters(self):
        """Status fields with the block idle after the last beat."""
        epoch = self.epoch
        complete = sum(tree.complete for tree in epoch.trees)
        fields = dict(self.counts)
        fields["constants_valid"] = int(self.load_state != "invalid")
        fields["converting"] = 0
        fields["trees_done"] = min(complete, COUNTER_MAX)
        fields["trees_in_flight"] = len(epoch.trees) - complete
        return fields

    def expected_beats(self):
        """One legal output order for each epoch, required items only."""
        self._finish_epoch(ended_by_reset=False)
        result = []
        for epoch in self.epochs:
            beats = []
            for item in epoch.order:
                if isinstance(item, Tree):
                    if item.index < epoch.forced_done or not epoch.ended_by_reset:
                        beats += item.beats()
                elif not epoch.ended_by_reset:
                    beats.append(item.beat())
            result.append(beats)
        return result

    def check(self, dut_beats):
        """Compare DUT output beats, with RESET markers, against the model."""
        self._finish_epoch(ended_by_reset=False)
        segments = [[]]
        for item in dut_beats:
            if isinstance(item, str) and item == RESET:
                segments.append([])
            else:
                segments[-1].append(item if isinstance(item, Beat) else Beat(*item))
        if len(segments) != len(self.epochs):
            return [f"{len(segments)} output segments for {len(self.epochs)} reset epochs"]

        errors = []
        for number, (epoch, beats) in enumerate(zip(self.epochs, segments)):
            errors += [f"epoch {number}: {text}" for text in _check_epoch(epoch, beats)]
        return errors


def _check_epoch(epoch, beats):
    errors = []
    statuses = [beat for beat in beats if beat.tuser & 1]
    nodes = [beat for beat in beats if not beat.tuser & 1]

    # status replies, in request order
    if len(statuses) > len(epoch.statuses) or (not epoch.ended_by_reset and len(statuses) < len(epoch.statuses)):
        errors.append(f"{len(statuses)} status replies, expected {len(epoch.statuses)}")
    for k, (beat, expect) in enumerate(zip(statuses, epoch.statuses)):
        errors += [f"status {k}: {text}" for text in expect.compare(beat)]

    # node beats, matched to the oldest open tree with that number
    open_trees = {}
    for tree in epoch.trees:
        open_trees.setdefault(tree.number, []).append(tree)
    seen = {tree.index: set() for tree in epoch.trees}

    for k, beat in enumerate(nodes):
        info = decode_node_tuser(beat.tuser)
        queue = open_trees.get(info["tree_number"])
        if not queue:
            errors.append(f"node beat {k}: no open tree numbered {info['tree_number']}")
            continue
        tree = queue[0]
        key = (info["level"], info["position"])
        label = f"node beat {k} tree {tree.index} {key}"
        if beat.tlast != 1 or info["spare"]:
            errors.append(f"{label}: tlast {beat.tlast} tuser {beat.tuser:#x}")
        if key not in tree.nodes:
            errors.append(f"{label}: no such node")
            continue
        if key in seen[tree.index]:
            errors.append(f"{label}: sent twice")
        if beat.tdata != tree.nodes[key]:
            errors.append(f"{label}: value {beat.tdata:#x} expected {tree.nodes[key]:#x}")
        if info["is_root"] != int(key[0] == tree.depth):
            errors.append(f"{label}: root flag {info['is_root']}")
        level, position = key
        if level > 1:
            missing = [c for c in range(4 * position, 4 * position + 4) if (level - 1, c) not in seen[tree.index]]
            if missing:
                errors.append(f"{label}: sent before children {missing}")
        seen[tree.index].add(key)
        if level == tree.depth:
            queue.pop(0)

    # completeness
    for tree in epoch.trees:
        required = tree.complete and (not epoch.ended_by_reset or tree.index < epoch.forced_done)
        if required and seen[tree.index] != set(tree.nodes):
            missing = sorted(set(tree.nodes) - seen[tree.index])
            errors.append(f"tree {tree.index}: {len(missing)} nodes missing, first {missing[0]}")
    return errors
