"""BN254 scalar field and the Montgomery multiplier chain.

Values are Python integers. The chain word width ``width`` (W) runs from
28 to 36 bits, and a value has ``word_count(width)`` words, one tile per
digit of operand A, so R = 2^(W*s).

    >>> from model import field
    >>> a, b = 5, field.R_SQUARED[32]
    >>> field.redc(a, b, 32) == field.to_mont(5, 32)
    True
    >>> steps = field.chain(a, b, 32)       # one entry per tile
    >>> steps[-1].value == field.redc(a, b, 32)
    True

``chain`` returns, for every tile, the digit it used, its quotient digit
and its output words (least significant first), which is what a tile
testbench compares word by word. ``tile`` computes one tile alone from
its input words.
"""

from dataclasses import dataclass
from functools import lru_cache

MODULUS = 0x30644E72E131A029B85045B68181585D2833E84879B9709143E1F593F0000001
WIDTHS = range(28, 37)


def word_count(width):
    return -(-256 // width)


def radix(width):
    return 1 << (width * word_count(width))


def n_prime(width):
    return -pow(MODULUS, -1, 1 << width) % (1 << width)


R_SQUARED = {width: radix(width) ** 2 % MODULUS for width in WIDTHS}


# FIELD ARITHMETIC

def add(a, b):
    return (a + b) % MODULUS


def sub(a, b):
    return (a - b) % MODULUS


def mul(a, b):
    return a * b % MODULUS


def inverse(a):
    if a % MODULUS == 0:
        raise ZeroDivisionError("zero has no inverse")
    return pow(a, -1, MODULUS)


def canonical(value):
    """Reduce a value in [0, 2r) to [0, r), as the output path does."""
    return value - MODULUS if value >= MODULUS else value


# MONTGOMERY, PLAIN MATH

def mont_mul(a, b, width=32):
    """A*B*R^-1 mod r, fully reduced."""
    return a * b * pow(radix(width), -1, MODULUS) % MODULUS


def redc(a, b, width=32):
    """Montgomery product without the final subtraction.

    This is (A*B + m*r) / R with m = -A*B*r^-1 mod R, the exact integer
    that the word-serial chain returns. Operands in [0, 2r) give a result
    in [0, 2r). A may also be any 256-bit value when B is below r.
    """
    big_r, r_prime = _redc_constants(width)
    m = a * b * r_prime % big_r
    return (a * b + m * MODULUS) // big_r


@lru_cache(maxsize=None)
def _redc_constants(width):
    big_r = radix(width)
    return big_r, -pow(MODULUS, -1, big_r) % big_r


def to_mont(value, width=32):
    return redc(value, R_SQUARED[width], width)


def from_mont(value, width=32):
    return canonical(redc(value, 1, width))


# WORD-SERIAL CHAIN

def to_words(value, width, count=None):
    count = word_count(width) if count is None else count
    mask = (1 << width) - 1
    words = [(value >> (width * j)) & mask for j in range(count)]
    if value >> (width * count):
        raise ValueError(f"{value:#x} does not fit {count} words of {width} bits")
    return words


def from_words(words, width):
    return sum(word << (width * j) for j, word in enumerate(words))


@dataclass
class TileStep:
    index: int        # tile number, also the digit index of A
    digit: int        # a_i
    quotient: int     # q_i
    words: list       # T' out, least significant word first
    width: int

    @property
    def value(self):
        return from_words(self.words, self.width)


def tile(digit, t_words, b_words, width):
    """One tile: T' = (T + a_i*B + q_i*N) / 2^W, word by word.

    Returns (q_i, output words). Word 0 of the sum is zero by the choice
    of q_i, so the loop drops it and the carry out of the top word becomes
    the top output word.
    """
    count = word_count(width)
    mask = (1 << width) - 1
    n_words = to_words(MODULUS, width, count)

    quotient = (t_words[0] + digit * b_words[0]) * n_prime(width) & mask
    out_words = []
    carry = 0
    for j in range(count):
        total = t_words[j] + digit * b_words[j] + quotient * n_words[j] + carry
        if j == 0:
            assert total & mask == 0, "low word of the tile sum is not zero"
        else:
            out_words.append(total & mask)
        carry = total >> width

    if carry >> width:
        raise OverflowError("tile result exceeds s words")
    out_words.append(carry)
    return quotient, out_words


def chain(a, b, width=32):
    """Run a product through all s tiles. Returns one TileStep per tile."""
    count = word_count(width)
    digits = to_words(a, width, count)
    b_words = to_words(b, width, count)
    t_words = [0] * count

    steps = []
    for i, digit in enumerate(digits):
        quotient, t_words = tile(digit, t_words, b_words, width)
        steps.append(TileStep(i, digit, quotient, t_words, width))
    return steps


def chain_product(a, b, width=32):
    return chain(a, b, width)[-1].value
