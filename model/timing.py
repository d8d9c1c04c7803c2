"""Slot, symbol and clock constants."""

from fractions import Fraction

SUBCARRIERS = 3276
SYMBOLS = 14
GROUP_SUBCARRIERS = 144
GROUPS = 23
FFT_SIZE = 4096
CENTER_SUBCARRIER = 1638

SLOT_SAMPLES = 61440
SLOT_CORE_CYCLES = 531250
SLOT_CPRI_CYCLES = 122880
SLOT_NS = 500000

CORE_PERIOD_NS = Fraction(SLOT_NS, SLOT_CORE_CYCLES)
CPRI_PERIOD_NS = Fraction(SLOT_NS, SLOT_CPRI_CYCLES)
LANE_PERIOD_NS = Fraction(1000, 390625) * 1000
CORE_CYCLES_PER_CPRI = Fraction(SLOT_CORE_CYCLES, SLOT_CPRI_CYCLES)

SLOT_POSITIONS = SYMBOLS * SUBCARRIERS


def cyclic_prefix(symbol):
    return 352 if symbol == 0 else 288


def symbol_first_sample(symbol):
    """Slot sample index of the first prefix sample of `symbol`."""
    return sum(cyclic_prefix(s) + FFT_SIZE for s in range(symbol))


def sample_core_cycle(sample):
    return sample * 53125 // 6144


def symbol_start(symbol):
    """T(s): core cycle of the symbol's first sample after the slot start."""
    return sample_core_cycle(symbol_first_sample(symbol))


def clamp_pace(rel_pace):
    return max(16, min(23, rel_pace))


def release_cycle(symbol, subcarrier, rel_offset, rel_pace):
    """Core cycle after the slot start at which a subcarrier is released."""
    return symbol_start(symbol) + rel_offset + subcarrier * clamp_pace(rel_pace) // 2


def bin_of_subcarrier(subcarrier):
    return (subcarrier - CENTER_SUBCARRIER) % FFT_SIZE


def lane_period_ns(ppm):
    return LANE_PERIOD_NS / (1 + Fraction(ppm, 1000000))
