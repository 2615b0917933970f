"""Arity-4 Poseidon Merkle tree.

A tree of depth D has 4^D leaves. Level 0 holds the leaves, reduced mod r
(a leaf may be any 256-bit value). The hash of nodes (l, 4g) .. (l, 4g+3)
is node (l+1, g), and the root is node (D, 0).

    >>> from model import merkle
    >>> nodes = merkle.internal_nodes(range(16))   # depth 2
    >>> [(level, position) for level, position, _ in nodes]
    [(1, 0), (1, 1), (1, 2), (1, 3), (2, 0)]

``hasher`` defaults to the plain permutation. Pass
``SparseConstants.hash4`` to build the tree from a loaded constant set.
"""

from . import poseidon
from .field import MODULUS


def depth_of(leaf_count):
    depth = 0
    while 4 ** depth < leaf_count:
        depth += 1
    if 4 ** depth != leaf_count or depth == 0:
        raise ValueError(f"{leaf_count} leaves is not 4^D with D >= 1")
    return depth


def internal_nodes(leaves, hasher=poseidon.hash4):
    """Every internal node as (level, position, value), by level then position."""
    level_values = [leaf % MODULUS for leaf in leaves]
    depth_of(len(level_values))

    nodes = []
    level = 0
    while len(level_values) > 1:
        level += 1
        level_values = [hasher(level_values[4 * g:4 * g + 4]) for g in range(len(level_values) // 4)]
        nodes += [(level, position, value) for position, value in enumerate(level_values)]
    return nodes


def root(leaves, hasher=poseidon.hash4):
    return internal_nodes(leaves, hasher)[-1][2]
