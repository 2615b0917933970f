"""Poseidon over BN254 with width 5, x^5 S-box, 8 full and 60 partial rounds.

These are the parameters of circomlib's Poseidon for four inputs. The
state is [capacity, child0, child1, child2, child3] with the capacity
element 0, and the hash is state[0] after the permutation.

    from model import poseidon
    poseidon.hash4([1, 2, 3, 4])                    # plain permutation
    sparse = poseidon.sparse_constants()            # derived from the standard set
    values = sparse.flatten()                       # 690 values in load order
    poseidon.SparseConstants.unflatten(values).hash4([1, 2, 3, 4], width=32)

The standard constants (340 round constants, then the Cauchy MDS matrix)
come from the Grain LFSR of the Poseidon reference parameter script,
initialised with field 1, S-box 0, n 254, t 5, RF 8, RP 60.

SPARSE FORM AND LOAD ORDER

The hardware loads 690 values in this order: C[0..99], M row-major (25),
P row-major (25), S[0..539]. Matrices follow circomlib's optimized
Poseidon, in which M[j][i] is the weight of input element j in output
element i:

    out[i] = sum over j of M[j][i] * in[j]          (same for P)

Per compression the sparse form is:

    state = state + C[0..4]
    full rounds 0..2:  S-box on all, state + C[5(r+1) .. 5(r+1)+4], mix M
    full round 3:      S-box on all, state + C[20..24], mix P
    partial round r:   state[0] = state[0]^5 + C[25 + r], sparse mix S_r
    full rounds 4..6:  S-box on all, state + C[85 + 5r .. 89 + 5r], mix M
    full round 7:      S-box on all, mix M

and the sparse mix of partial round r (0..59) uses S[9r .. 9r+8]:

    out[0] = sum over i of S[9r + i] * in[i]        i = 0..4
    out[i] = in[i] + S[9r + 4 + i] * in[0]          i = 1..4

``SparseConstants.hash4`` evaluates this form in Montgomery arithmetic
with the given chain width and counts every product and addition.
"""

from dataclasses import dataclass, field as dataclass_field
from functools import lru_cache

from . import field
from .field import MODULUS

WIDTH = 5
FULL_ROUNDS = 8
PARTIAL_ROUNDS = 60
HALF = FULL_ROUNDS // 2
CONSTANT_COUNT = 100 + 25 + 25 + PARTIAL_ROUNDS * 9


# GRAIN LFSR

def grain_bits(n=254, t=WIDTH, full_rounds=FULL_ROUNDS, partial_rounds=PARTIAL_ROUNDS):
    """Output bits of the self-shrinking Grain generator."""
    state = []
    for value, length in ((1, 2), (0, 4), (n, 12), (t, 12), (full_rounds, 10), (partial_rounds, 10)):
        state += [int(bit) for bit in format(value, f"0{length}b")]
    state += [1] * 30

    def step():
        bit = state[62] ^ state[51] ^ state[38] ^ state[23] ^ state[13] ^ state[0]
        state.pop(0)
        state.append(bit)
        return bit

    for _ in range(160):
        step()

    # Bits come in pairs, and the second is kept only when the first is 1.
    while True:
        while step() == 0:
            step()
        yield step()


def grain_integer(bits, count):
    value = 0
    for _ in range(count):
        value = (value << 1) | next(bits)
    return value


@lru_cache(maxsize=None)
def standard_constants():
    """Return (round constants as 68 rows of 5, MDS matrix as rows)."""
    bits = grain_bits()
    flat = []
    while len(flat) < (FULL_ROUNDS + PARTIAL_ROUNDS) * WIDTH:
        value = grain_integer(bits, 254)
        if value < MODULUS:
            flat.append(value)
    rounds = [flat[WIDTH * r:WIDTH * (r + 1)] for r in range(FULL_ROUNDS + PARTIAL_ROUNDS)]

    # Cauchy matrix from 2t further draws, reduced mod r without rejection.
    # The reference script also screens the matrix against invariant
    # subspace trails and redraws on failure; the first draw is the
    # published one for these parameters, which the known answer confirms.
    while True:
        points = [grain_integer(bits, 254) % MODULUS for _ in range(2 * WIDTH)]
        if len(set(points)) < 2 * WIDTH:
            continue
        xs, ys = points[:WIDTH], points[WIDTH:]
        if any((x + y) % MODULUS == 0 for x in xs for y in ys):
            continue
        mds = tuple(tuple(field.inverse(x + y) for y in ys) for x in xs)
        return tuple(tuple(row) for row in rounds), mds


# MATRICES

def mat_vec(matrix, vector):
    return [sum(a * b for a, b in zip(row, vector)) % MODULUS for row in matrix]


def mat_mul(left, right):
    columns = list(zip(*right))
    return [[sum(a * b for a, b in zip(row, column)) % MODULUS for column in columns] for row in left]


def transpose(matrix):
    return [list(column) for column in zip(*matrix)]


def mat_inv(matrix):
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for col in range(size):
        pivot = next(row for row in range(col, size) if work[row][col] % MODULUS)
        work[col], work[pivot] = work[pivot], work[col]
        scale = field.inverse(work[col][col])
        work[col] = [value * scale % MODULUS for value in work[col]]
        for row in range(size):
            if row != col and work[row][col]:
                factor = work[row][col]
                work[row] = [(a - factor * b) % MODULUS for a, b in zip(work[row], work[col])]
    return [row[size:] for row in work]


# PLAIN PERMUTATION

def permute(state):
    """Reference permutation: per round add constants, S-box, state = MDS * state."""
    rounds, mds = standard_constants()
    state = [value % MODULUS for value in state]
    for r, constants in enumerate(rounds):
        state = [(a + c) % MODULUS for a, c in zip(state, constants)]
        full = r < HALF or r >= HALF + PARTIAL_ROUNDS
        for i in range(WIDTH if full else 1):
            state[i] = pow(state[i], 5, MODULUS)
        state = mat_vec(mds, state)
    return state


def hash4(children):
    return permute([0] + list(children))[0]


# SPARSE FORM

@dataclass
class OpCount:
    products: int = 0
    additions: int = 0


@dataclass
class SparseConstants:
    c: list                 # 100 compressed round constants
    m: list                 # 5x5, m[j][i] weights input j in output i
    p: list                 # 5x5 pre-sparse matrix, same convention
    s: list                 # 60 rounds of 9 entries, flat
    count: OpCount = dataclass_field(default_factory=OpCount)

    def flatten(self):
        return list(self.c) + [v for row in self.m for v in row] + [v for row in self.p for v in row] + list(self.s)

    @classmethod
    def unflatten(cls, values):
        values = list(values)
        if len(values) != CONSTANT_COUNT:
            raise ValueError(f"expected {CONSTANT_COUNT} constants, got {len(values)}")
        m = [values[100 + 5 * j:105 + 5 * j] for j in range(WIDTH)]
        p = [values[125 + 5 * j:130 + 5 * j] for j in range(WIDTH)]
        return cls(values[:100], m, p, values[150:])

    def montgomery(self, width):
        """The loaded set in Montgomery form, converted once per width."""
        cache = self.__dict__.setdefault("_montgomery", {})
        if width not in cache:
            def convert(values):
                return [field.to_mont(v, width) for v in values]
            cache[width] = (convert(self.c), [convert(row) for row in self.m],
                            [convert(row) for row in self.p], convert(self.s))
        return cache[width]

    def hash4(self, children, width=32):
        """Hash four children in the sparse form, in Montgomery arithmetic.

        Every loaded constant and every child is converted with B = R^2 mod r,
        so values at or above r are reduced there. Products and additions
        are counted in self.count, which is reset on entry, and self.state
        keeps the final state in Montgomery form.
        """
        self.count = OpCount()
        mont = MontgomeryUnit(width, self.count)
        c, m, p, s = self.montgomery(width)

        # children into Montgomery form
        state = [0] + [mont.mul(child, field.R_SQUARED[width]) for child in children]
        state = [mont.add(a, b) for a, b in zip(state, c[0:5])]

        # first full rounds
        for r in range(HALF):
            state = [mont.sbox(v) for v in state]
            state = [mont.add(a, b) for a, b in zip(state, c[5 * (r + 1):5 * (r + 2)])]
            state = mont.mix(p if r == HALF - 1 else m, state)

        # partial rounds
        for r in range(PARTIAL_ROUNDS):
            state[0] = mont.add(mont.sbox(state[0]), c[25 + r])
            row = s[9 * r:9 * r + 5]
            column = s[9 * r + 5:9 * r + 9]
            first = mont.dot(row, state)
            state = [first] + [mont.add(state[i], mont.mul(column[i - 1], state[0])) for i in range(1, WIDTH)]

        # last full rounds
        for r in range(HALF):
            state = [mont.sbox(v) for v in state]
            if r < HALF - 1:
                state = [mont.add(a, b) for a, b in zip(state, c[85 + 5 * r:90 + 5 * r])]
            state = mont.mix(m, state)

        # node out of Montgomery form
        self.state = state
        return mont.canonical(mont.mul(state[0], 1))


class MontgomeryUnit:
    """Products through the chain's REDC, additions kept in [0, 2r)."""

    def __init__(self, width, count):
        self.width = width
        self.count = count

    def mul(self, a, b):
        self.count.products += 1
        return field.redc(a, b, self.width)

    def add(self, a, b):
        self.count.additions += 1
        total = a + b
        return total - 2 * MODULUS if total >= 2 * MODULUS else total

    def canonical(self, value):
        self.count.additions += 1
        return field.canonical(value)

    def sbox(self, value):
        square = self.mul(value, value)
        return self.mul(self.mul(square, square), value)

    def dot(self, weights, values):
        total = None
        for weight, value in zip(weights, values):
            term = self.mul(weight, value)
            total = term if total is None else self.add(total, term)
        return total

    def mix(self, matrix, state):
        return [self.dot([matrix[j][i] for j in range(WIDTH)], state) for i in range(WIDTH)]


@lru_cache(maxsize=None)
def _sparse_tuple():
    rounds, mds = standard_constants()
    mds = [list(row) for row in mds]
    mds_inv = mat_inv(mds)

    # full-round constants move ahead of the previous round's matrix
    c = list(rounds[0])
    for r in range(1, HALF):
        c += mat_vec(mds_inv, rounds[r])

    # Partial-round constants are pushed back through the matrix one round
    # at a time. Element 0 stays as a scalar after that round's S-box and
    # elements 1..4 join the round constants ahead of it.
    scalars = [0] * PARTIAL_ROUNDS
    carry = list(rounds[HALF + PARTIAL_ROUNDS])
    for r in reversed(range(PARTIAL_ROUNDS)):
        moved = mat_vec(mds_inv, carry)
        scalars[r] = moved[0]
        carry = [(a + b) % MODULUS for a, b in zip(rounds[HALF + r], [0] + moved[1:])]
    c += mat_vec(mds_inv, carry)
    c += scalars
    for r in range(HALF + PARTIAL_ROUNDS + 1, FULL_ROUNDS + PARTIAL_ROUNDS):
        c += mat_vec(mds_inv, rounds[r])

    # Each partial-round matrix splits into sparse * diag(1, D), and the
    # dense diag(1, D) moves into the matrix of the round before, since it
    # leaves element 0 alone and commutes with the S-box there.
    sparse = [None] * PARTIAL_ROUNDS
    current = mds
    for r in reversed(range(PARTIAL_ROUNDS)):
        block = [row[1:] for row in current[1:]]
        row = mat_vec(transpose(mat_inv(block)), current[0][1:])
        sparse[r] = [current[0][0]] + row + [current[i][0] for i in range(1, WIDTH)]
        dense = [[1, 0, 0, 0, 0]] + [[0] + block_row for block_row in block]
        current = mat_mul(dense, mds)
    pre_sparse = current

    m = transpose(mds)
    p = transpose(pre_sparse)
    s = [v for entries in sparse for v in entries]
    assert len(c) == 100 and len(s) == 540
    return tuple(c), tuple(map(tuple, m)), tuple(map(tuple, p)), tuple(s)


def sparse_constants():
    """The sparse form derived from the standard constants."""
    c, m, p, s = _sparse_tuple()
    return SparseConstants(list(c), [list(row) for row in m], [list(row) for row in p], list(s))


@lru_cache(maxsize=None)
def _standard_sparse():
    return sparse_constants()


def sparse_hash4(children, width=32):
    return _standard_sparse().hash4(children, width)
