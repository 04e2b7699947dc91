"""Host tables and the APB writes that load them."""

from functools import lru_cache

from . import bridge, icdf, sobol
from .engine import COEF, DIRECTION, REG_ROUND, STATE, WEIGHT, direction_field

BROADCAST = 0x10000
PER_SLICE = 0x20000

# v0 to v8: enough for every round index below 15
DIRECTION_WORDS = 9


def broadcast_address(table, word):
    return BROADCAST | (table << 12) | (word << 2)


def slice_address(field, table, word):
    return PER_SLICE | (field << 14) | (table << 12) | (word << 2)


@lru_cache(maxsize=None)
def coefficient_rows():
    return tuple(icdf.fit_table())


@lru_cache(maxsize=None)
def weight_rows():
    return tuple(bridge.weights())


@lru_cache(maxsize=None)
def direction_table():
    return tuple(tuple(row) for row in sobol.direction_numbers())


def coefficient_writes():
    writes = []
    for row, word in enumerate(coefficient_rows()):
        writes.append((broadcast_address(COEF, 2 * row), word & 0xFFFFFFFF))
        writes.append((broadcast_address(COEF, 2 * row + 1), word >> 32))
    return writes


def weight_writes():
    writes = []
    for row, (a, sigma) in enumerate(weight_rows()):
        writes.append((broadcast_address(WEIGHT, 2 * row), a))
        writes.append((broadcast_address(WEIGHT, 2 * row + 1), sigma))
    return writes


def direction_address(dimension, j, num_slices=8):
    """APB address of dimension d's direction word j, in bank d / 32."""
    row = (dimension % 32) * 8 + j // 4
    return slice_address(direction_field(dimension // 32, num_slices), DIRECTION, 4 * row + j % 4)


def direction_writes(words=DIRECTION_WORDS, num_slices=8):
    """Words 0 to words - 1 of every dimension, bank by bank."""
    table = direction_table()
    writes = []
    for dimension, directions in enumerate(table):
        for j in range(words):
            writes.append((direction_address(dimension, j, num_slices), directions[j]))
    return writes


def state_writes(round_index, num_slices=8):
    table = direction_table()
    writes = []
    for s in range(num_slices):
        for dimension, word in enumerate(sobol.start_states(table, num_slices, round_index, s)):
            writes.append((slice_address(s, STATE, dimension), word))
    return writes


def table_load(round_index=0, num_slices=8, words=DIRECTION_WORDS):
    """Every APB write of a table load for round index k, ROUND last."""
    return (coefficient_writes() + weight_writes() + direction_writes(words, num_slices)
            + state_writes(round_index, num_slices) + [(REG_ROUND, round_index)])
