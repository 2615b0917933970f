"""Reference model of Buxton-PMB in plain Python.

- ``field``: BN254 scalar field, Montgomery products as plain math and as
  the word-serial tile chain, for chain widths of 28 to 36 bits.
- ``poseidon``: Grain LFSR constants, the plain permutation and the sparse
  partial-round form that the block loads (690 constants).
- ``merkle``: arity-4 trees and their internal nodes.
- ``stream``: the block at its AXI4-Stream ports.

Run every self-check with ``python3 -m model selftest``. It prints one line
per check and ends with "N passed, M failed", and its exit code is non-zero
when a check fails.
"""
