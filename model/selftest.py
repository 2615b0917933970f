"""Self-checks of the model, run by ``python3 -m model selftest``."""

import random
import traceback

from . import field, merkle, poseidon, stream
from .field import MODULUS
from .stream import Beat, RESET

CHECKS = []

# circomlibjs, test/poseidon.js, "Should check constrain reference
# implementation poseidonperm_x5_254_5": poseidon([1, 2, 3, 4]).
KAT_INPUTS = [1, 2, 3, 4]
KAT_OUTPUT = 0x299C867DB6C1FDD79DCEFA40E4510B9837E60EBB1CE0663DBAA525DF65250465


def check(function):
    CHECKS.append(function)
    return function


def operands(rng, limit):
    edges = [0, 1, 2, MODULUS - 1, MODULUS, MODULUS + 1, limit - 1]
    return [v for v in edges if v < limit] + [rng.randrange(limit) for _ in range(40)]


# FIELD AND CHAIN

@check
def quotient_constant():
    assert field.n_prime(32) == 0xEFFFFFFF
    assert field.n_prime(28) == (1 << 28) - 1
    for width in field.WIDTHS:
        assert MODULUS * field.n_prime(width) % (1 << width) == (1 << width) - 1
        assert 4 * MODULUS < field.radix(width)


@check
def word_counts():
    expected = {28: 10, 29: 9, 30: 9, 31: 9, 32: 8, 33: 8, 34: 8, 35: 8, 36: 8}
    assert {width: field.word_count(width) for width in field.WIDTHS} == expected


@check
def chain_matches_redc():
    rng = random.Random(1)
    for width in field.WIDTHS:
        inverse_radix = pow(field.radix(width), -1, MODULUS)
        values = operands(rng, 2 * MODULUS)
        for a, b in zip(values, reversed(values)):
            steps = field.chain(a, b, width)
            product = steps[-1].value
            assert len(steps) == field.word_count(width)
            assert product == field.redc(a, b, width)
            assert product < 2 * MODULUS
            assert product % MODULUS == a * b * inverse_radix % MODULUS == field.mont_mul(a, b, width)


@check
def tile_words():
    rng = random.Random(2)
    for width in field.WIDTHS:
        a, b = rng.randrange(2 * MODULUS), rng.randrange(2 * MODULUS)
        t = 0
        for step in field.chain(a, b, width):
            assert len(step.words) == field.word_count(width)
            assert all(0 <= word < 1 << width for word in step.words)
            total = t + step.digit * b + step.quotient * MODULUS
            assert total % (1 << width) == 0
            assert step.value == total >> width
            t = step.value


@check
def conversion_of_any_256_bit_value():
    rng = random.Random(3)
    values = [(1 << 256) - 1, MODULUS, 2 * MODULUS, (1 << 255) + 7] + [rng.getrandbits(256) for _ in range(20)]
    for width in field.WIDTHS:
        for value in values:
            converted = field.chain_product(value, field.R_SQUARED[width], width)
            assert converted < 2 * MODULUS
            assert converted % MODULUS == value * field.radix(width) % MODULUS
            assert field.from_mont(converted, width) == value % MODULUS


@check
def montgomery_round_trip():
    rng = random.Random(4)
    for width in (28, 32, 36):
        for value in operands(rng, MODULUS):
            assert field.from_mont(field.to_mont(value, width), width) == value


# POSEIDON

@check
def known_answer_plain():
    assert poseidon.hash4(KAT_INPUTS) == KAT_OUTPUT


@check
def known_answer_sparse():
    for width in field.WIDTHS:
        assert poseidon.sparse_hash4(KAT_INPUTS, width) == KAT_OUTPUT


@check
def standard_constants_shape():
    rounds, mds = poseidon.standard_constants()
    assert len(rounds) == 68 and all(len(row) == 5 for row in rounds)
    assert all(0 <= value < MODULUS for row in rounds for value in row)
    identity = poseidon.mat_mul(mds, poseidon.mat_inv(mds))
    assert identity == [[int(i == j) for j in range(5)] for i in range(5)]


@check
def sparse_equals_plain():
    rng = random.Random(5)
    sparse = poseidon.sparse_constants()
    for k in range(24):
        children = [rng.getrandbits(256) if k % 3 == 0 else rng.randrange(MODULUS) for _ in range(4)]
        width = 28 + k % 9
        assert sparse.hash4(children, width) == poseidon.hash4(children)


@check
def sparse_full_state():
    rng = random.Random(6)
    sparse = poseidon.sparse_constants()
    children = [rng.randrange(MODULUS) for _ in range(4)]
    sparse.hash4(children, 32)
    state = [field.from_mont(value, 32) for value in sparse.state]
    assert state == poseidon.permute([0] + children)


@check
def operation_counts():
    sparse = poseidon.sparse_constants()
    sparse.hash4([5, 6, 7, 8])
    assert sparse.count.products == 4 + 8 * 40 + 60 * 12 + 1 == 1045
    assert sparse.count.additions == 8 * 25 + 60 * 9 + 1 == 741


@check
def load_order():
    sparse = poseidon.sparse_constants()
    values = sparse.flatten()
    assert len(values) == poseidon.CONSTANT_COUNT == 690
    assert values[99] == sparse.c[99]
    assert values[100:105] == sparse.m[0] and values[124] == sparse.m[4][4]
    assert values[125:130] == sparse.p[0] and values[149] == sparse.p[4][4]
    assert values[150] == sparse.s[0] and values[689] == sparse.s[539]
    assert poseidon.SparseConstants.unflatten(values).flatten() == values


def sparse_reference(values, children):
    """The sparse form written out directly, mod r, as an independent check."""
    c = [v % MODULUS for v in values[:100]]
    m = [[values[100 + 5 * j + i] % MODULUS for i in range(5)] for j in range(5)]
    p = [[values[125 + 5 * j + i] % MODULUS for i in range(5)] for j in range(5)]
    s = [v % MODULUS for v in values[150:]]

    def mix(matrix, state):
        return [sum(matrix[j][i] * state[j] for j in range(5)) % MODULUS for i in range(5)]

    def sbox(value):
        return pow(value, 5, MODULUS)

    state = [0] + [v % MODULUS for v in children]
    state = [(a + b) % MODULUS for a, b in zip(state, c[0:5])]
    for r in range(4):
        state = [(sbox(a) + b) % MODULUS for a, b in zip(state, c[5 * (r + 1):5 * (r + 2)])]
        state = mix(p if r == 3 else m, state)
    for r in range(60):
        state[0] = (sbox(state[0]) + c[25 + r]) % MODULUS
        first = sum(s[9 * r + i] * state[i] for i in range(5)) % MODULUS
        state = [first] + [(state[i] + s[9 * r + 4 + i] * state[0]) % MODULUS for i in range(1, 5)]
    for r in range(4):
        state = [sbox(a) for a in state]
        if r < 3:
            state = [(a + b) % MODULUS for a, b in zip(state, c[85 + 5 * r:90 + 5 * r])]
        state = mix(m, state)
    return state[0]


@check
def sparse_any_loaded_set():
    rng = random.Random(7)
    for k in range(4):
        values = [rng.getrandbits(256) for _ in range(690)]
        loaded = poseidon.SparseConstants.unflatten(values)
        children = [rng.getrandbits(256) for _ in range(4)]
        width = (28, 31, 32, 36)[k]
        assert loaded.hash4(children, width) == sparse_reference(values, children)
    standard = poseidon.sparse_constants().flatten()
    assert sparse_reference(standard, KAT_INPUTS) == KAT_OUTPUT


@check
def sparse_noncanonical_constants():
    values = poseidon.sparse_constants().flatten()
    shifted = [v + MODULUS if k % 2 else v for k, v in enumerate(values)]
    assert poseidon.SparseConstants.unflatten(shifted).hash4(KAT_INPUTS) == KAT_OUTPUT


# MERKLE TREE

@check
def tree_depth_one():
    leaves = [11, 12, 13, 14]
    assert merkle.internal_nodes(leaves) == [(1, 0, poseidon.hash4(leaves))]


@check
def tree_depth_two():
    leaves = list(range(100, 116))
    nodes = merkle.internal_nodes(leaves)
    assert [(level, position) for level, position, _ in nodes] == [(1, 0), (1, 1), (1, 2), (1, 3), (2, 0)]
    level_one = [poseidon.hash4(leaves[4 * g:4 * g + 4]) for g in range(4)]
    assert [value for _, _, value in nodes[:4]] == level_one
    assert nodes[4][2] == poseidon.hash4(level_one)
    assert merkle.root(leaves) == nodes[4][2]


@check
def tree_reduces_leaves():
    rng = random.Random(8)
    leaves = [rng.randrange(MODULUS) for _ in range(16)]
    lifted = [leaf + MODULUS * (k % 5) for k, leaf in enumerate(leaves)]
    assert max(lifted) < 1 << 256
    assert merkle.internal_nodes(lifted) == merkle.internal_nodes(leaves)


@check
def tree_sparse_hasher():
    rng = random.Random(9)
    leaves = [rng.getrandbits(256) for _ in range(16)]
    sparse = poseidon.sparse_constants()
    assert merkle.internal_nodes(leaves, sparse.hash4) == merkle.internal_nodes(leaves)


@check
def tree_node_count():
    nodes = merkle.internal_nodes(range(4 ** 3))
    assert len(nodes) == (4 ** 3 - 1) // 3
    assert nodes[-1][:2] == (3, 0)


# STREAM

STANDARD = None


def standard_load():
    global STANDARD
    if STANDARD is None:
        STANDARD = stream.load_packet(poseidon.sparse_constants().flatten())
    return STANDARD


def run(beats):
    model = stream.StreamModel()
    model.feed(beats)
    return model


def tree_beats(model, epoch=0):
    return [beat for beat in model.expected_beats()[epoch] if not beat.tuser & 1]


def statuses(model, epoch=0):
    return [stream.unpack_status(beat.tdata) for beat in model.expected_beats()[epoch] if beat.tuser & 1]


@check
def stream_one_tree():
    rng = random.Random(10)
    leaves = [rng.getrandbits(256) for _ in range(16)]
    model = run(standard_load() + stream.depth_packet(2) + stream.leaf_packet(leaves))
    beats = tree_beats(model)
    nodes = merkle.internal_nodes(leaves)
    assert [beat.tdata for beat in beats] == [value for _, _, value in nodes]
    for beat, (level, position, _) in zip(beats, nodes):
        assert beat.tuser == stream.node_tuser(level, position, 0, level == 2) and beat.tlast == 1
    assert beats[-1].tuser == 0b10 | 2 << 2
    counters = model.counters()
    assert counters["trees_done"] == 1 and counters["constants_valid"] == 1
    assert counters["leaves_reduced"] == sum(leaf >= MODULUS for leaf in leaves)
    assert model.check(beats) == []


@check
def stream_default_depth():
    leaves = list(range(256))
    model = run(standard_load() + stream.leaf_packet(leaves))
    beats = tree_beats(model)
    assert len(beats) == 85
    assert beats[-1].tdata == merkle.root(leaves)
    assert stream.decode_node_tuser(beats[-1].tuser)["level"] == 4


@check
def stream_status_fields():
    beats = stream.leaf_packet([1, 2, 3, 4])                     # dropped, no constants
    beats += [stream.status_request()]
    beats += standard_load()
    beats += stream.depth_packet(1)
    beats += stream.leaf_packet([MODULUS, 2, 3, 4])              # one reduced leaf
    beats += [Beat(0x55, 0b11, 1)]                               # unknown opcode
    beats += stream.depth_packet(9)                              # bad depth
    beats += [stream.status_request()]
    model = run(beats)
    first, second = statuses(model)
    assert first["leaves_dropped"] == 4 and first["constants_valid"] == 0 and first["depth"] == 4
    assert second["leaves_dropped"] == 4 and second["leaves_reduced"] == 1
    assert second["packets_dropped"] == 2 and second["depth"] == 1
    assert model.counters()["trees_done"] == 1


@check
def stream_midtree_packets():
    leaves = list(range(16))
    beats = standard_load() + stream.depth_packet(2)
    beats += stream.leaf_packet(leaves[:6])[:-1] + [Beat(leaves[5], 0, 0)]
    beats += [stream.status_request()]
    beats += stream.depth_packet(1)                              # mid-tree, dropped
    beats += stream.load_packet([0] * 690)                       # mid-tree, dropped
    beats += [Beat(leaf, 0, int(k == 9)) for k, leaf in enumerate(leaves[6:])]
    model = run(beats)
    counters = model.counters()
    assert counters["packets_dropped"] == 2 and counters["load_errors"] == 0
    assert counters["framing_errors"] == 0 and counters["depth"] == 2
    assert tree_beats(model)[-1].tdata == merkle.root(leaves)
    status = model.epochs[0].statuses[0]
    assert status.trees_done == (0, 0) and status.trees_in_flight == (1, 2)
    assert status.valid_converting == {(1, 0)}


@check
def stream_framing_errors():
    beats = standard_load() + stream.depth_packet(1)
    beats += [Beat(1, 0b10, 1), Beat(2, 0, 0), Beat(3, 0, 0), Beat(4, 0, 0)]    # two errors
    beats += stream.leaf_packet([5, 6, 7, 8])
    model = run(beats)
    assert model.counters()["framing_errors"] == 2
    assert [beat.tdata for beat in tree_beats(model)] == [merkle.root([1, 2, 3, 4]), merkle.root([5, 6, 7, 8])]


@check
def stream_load_errors():
    values = poseidon.sparse_constants().flatten()
    early = stream.load_packet(values[:100])
    late = stream.load_packet(values)
    late[-1] = Beat(late[-1].tdata, late[-1].tuser, 0)
    late += [Beat(0, 1, 0), Beat(0, 1, 1)]
    cut = stream.load_packet(values)[:50] + [stream.status_request()]
    header_only = [Beat(stream.OP_LOAD, 0b11, 1)]
    for bad in (early, late, cut, header_only):
        beats = standard_load() + bad + stream.leaf_packet([1, 2, 3, 4]) + [stream.status_request()]
        model = run(beats)
        reply = statuses(model)[-1]
        assert reply["load_errors"] == 1 and reply["constants_valid"] == 0
        assert reply["leaves_dropped"] == 4
        assert tree_beats(model) == []


@check
def stream_cutting_status_is_answered():
    values = poseidon.sparse_constants().flatten()
    cut = stream.load_packet(values)[:50] + [stream.status_request()]
    model = run(standard_load() + cut)
    replies = statuses(model)
    assert len(replies) == 1 and replies[0]["load_errors"] == 1


@check
def stream_first_beat_decides_kind():
    leaves = [5, 6, 7, 8]
    flagged = [Beat(leaf, 0b01 if index == 2 else (0b10 if index == 0 else 0), int(index == 3))
               for index, leaf in enumerate(leaves)]
    model = run(standard_load() + stream.depth_packet(1) + flagged)
    assert [beat.tdata for beat in tree_beats(model)] == [merkle.root(leaves)]
    unknown = [Beat(0xFF, 0b11, 0), Beat(0x5678, 0b00, 1)]
    model = run(standard_load() + unknown + [stream.status_request()])
    assert statuses(model)[-1]["leaves_dropped"] == 0


@check
def stream_load_then_hash():
    rng = random.Random(11)
    values = [rng.getrandbits(256) for _ in range(690)]
    leaves = [rng.getrandbits(256) for _ in range(4)]
    model = run(stream.load_packet(values) + stream.depth_packet(1) + stream.leaf_packet(leaves))
    assert tree_beats(model)[0].tdata == sparse_reference(values, leaves)


@check
def stream_converting_status():
    beats = standard_load() + [stream.status_request()] + stream.depth_packet(1)
    beats += stream.leaf_packet([1, 2, 3, 4]) + [stream.status_request()]
    model = run(beats)
    first, second = model.epochs[0].statuses
    assert first.valid_converting == {(0, 1), (1, 0)}
    assert second.valid_converting == {(1, 0)}
    assert second.trees_done == (0, 1)


@check
def stream_reload_clears_valid():
    beats = standard_load() + [stream.status_request()] + standard_load()
    model = run(beats)
    assert (0, 0) in model.epochs[0].statuses[0].valid_converting


@check
def stream_reset_and_resync():
    beats = standard_load() + stream.depth_packet(1) + stream.leaf_packet([1, 2, 3, 4])
    beats += [RESET, Beat(9, 0, 0), Beat(9, 1, 1)]              # dropped while resynchronizing
    beats += [stream.status_request()]
    beats += stream.leaf_packet([1, 2, 3, 4])                    # no constants after reset
    beats += standard_load() + stream.leaf_packet(range(256))
    model = run(beats)
    assert len(model.epochs) == 2
    reply = statuses(model, 1)[0]
    assert reply["leaves_dropped"] == 0 and reply["packets_dropped"] == 0
    assert reply["depth"] == 4 and reply["constants_valid"] == 0
    assert model.counters()["leaves_dropped"] == 4
    assert model.counters()["trees_done"] == 1
    assert tree_beats(model, 1)[-1].tuser >> 22 == 0


@check
def stream_tree_numbers_wrap():
    beats = standard_load() + stream.depth_packet(1)
    for k in range(258):
        beats += stream.leaf_packet([k, 1, 2, 3])
    model = run(beats)
    beats = tree_beats(model)
    assert len(beats) == 258
    numbers = [stream.decode_node_tuser(beat.tuser)["tree_number"] for beat in beats]
    assert numbers[255:] == [255, 0, 1]
    assert beats[256].tdata == merkle.root([256, 1, 2, 3])
    assert model.check(beats) == []
    assert model.counters()["trees_done"] == 258


@check
def stream_check_accepts_legal_orders():
    rng = random.Random(12)
    beats = standard_load() + stream.depth_packet(2) + [stream.status_request()]
    beats += stream.leaf_packet(range(16)) + [stream.status_request()]
    beats += stream.leaf_packet(range(16, 32))
    model = run(beats)
    expected = model.expected_beats()[0]
    assert model.check(expected) == []

    # two trees interleaved, level 1 shuffled, statuses moved
    nodes = [beat for beat in expected if not beat.tuser & 1]
    replies = [beat for beat in expected if beat.tuser & 1]
    first, second = nodes[:5], nodes[5:]
    level_one = first[:4] + second[:4]
    rng.shuffle(level_one)
    order = [replies[0]] + level_one + [second[4], replies[1], first[4]]
    assert model.check(order) == []


@check
def stream_check_finds_faults():
    beats = standard_load() + stream.depth_packet(2) + stream.leaf_packet(range(16))
    model = run(beats)
    good = model.expected_beats()[0]
    wrong_value = good[:2] + [Beat(good[2].tdata ^ 1, good[2].tuser, 1)] + good[3:]
    early_root = [good[4]] + good[:4]
    missing = good[:3] + good[4:]
    twice = good[:1] + good
    for bad in (wrong_value, early_root, missing, twice, good[:4]):
        assert model.check(bad), bad


@check
def module_examples():
    import doctest
    from . import field as field_module, merkle as merkle_module
    for module in (field_module, merkle_module):
        result = doctest.testmod(module)
        assert result.attempted and not result.failed, module.__name__


# RUNNER

def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            print(traceback.format_exc().rstrip())
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    if not CHECKS:
        failed += 1
        print("FAIL no checks found")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
