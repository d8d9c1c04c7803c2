"""Deskew memories and the timed release."""

from dataclasses import dataclass, field

import numpy as np

from timing import (CORE_PERIOD_NS, SLOT_CORE_CYCLES, SLOT_POSITIONS, SUBCARRIERS, SYMBOLS,
                    release_cycle)

DESKEW_WORDS = 256
WINDOW = 512

EMPTY = 0
PENDING = 1
PRESENT = 2


def position(symbol, subcarrier):
    return SUBCARRIERS * symbol + subcarrier


@dataclass
class ReleaseSchedule:
    """One entry per deskew word read, in time order."""
    cycle: np.ndarray
    slot: np.ndarray
    symbol: np.ndarray
    subcarrier: np.ndarray
    send: np.ndarray

    @property
    def position(self):
        return SUBCARRIERS * self.symbol + self.subcarrier


def release_schedule(slots, rel_offset, rel_pace, uplink):
    """Word reads of `slots` slots, with the even subcarrier of each word.

    A word is read at the release cycle of its even subcarrier. Symbols that
    are not uplink are read on the same timing and cleared, but not sent.
    """
    cycles, slot_list, symbol_list, subcarriers, send = [], [], [], [], []
    even = np.arange(0, SUBCARRIERS, 2)
    for slot in range(slots):
        for symbol in range(SYMBOLS):
            first = slot * SLOT_CORE_CYCLES
            cycles.append(first + np.array([release_cycle(symbol, k, rel_offset, rel_pace)
                                            for k in even]))
            slot_list.append(np.full(even.size, slot))
            symbol_list.append(np.full(even.size, symbol))
            subcarriers.append(even)
            send.append(np.full(even.size, bool(uplink(slot, symbol))))
    return ReleaseSchedule(np.concatenate(cycles), np.concatenate(slot_list),
                           np.concatenate(symbol_list), np.concatenate(subcarriers),
                           np.concatenate(send))


@dataclass
class LaneCounters:
    absent: int = 0
    dropped: int = 0
    refused: int = 0
    failed: int = 0


@dataclass
class DeskewResult:
    real: dict = field(default_factory=dict)
    imag: dict = field(default_factory=dict)
    counters: LaneCounters = field(default_factory=LaneCounters)
    pending_at_release: int = 0
    absent_by_symbol: dict = field(default_factory=dict)
    largest_lead: int = 0


@dataclass
class LaneWrite:
    time_ns: float
    position: int
    samples: tuple
    frame: int


@dataclass
class FrameEnd:
    time_ns: float
    frame: int
    fcs_ok: bool


def run_deskew(events, schedule, slots, release_delay_ns=0.0):
    """Word states of one lane's deskew memory against the release.

    `events` holds LaneWrite and FrameEnd items. A release and a lane event
    at the same time are taken in that order: the read goes first. A release
    empties its word whatever the state, so a word that was still pending
    stays empty when its frame passes later.
    """
    result = DeskewResult()
    for slot in range(slots):
        for symbol in range(SYMBOLS):
            result.real[slot, symbol] = np.zeros(SUBCARRIERS, dtype=np.int64)
            result.imag[slot, symbol] = np.zeros(SUBCARRIERS, dtype=np.int64)
            result.absent_by_symbol[slot, symbol] = 0

    state = [EMPTY] * DESKEW_WORDS
    owner = [None] * DESKEW_WORDS
    content = [None] * DESKEW_WORDS
    release_ns = schedule.cycle.astype(float) * float(CORE_PERIOD_NS) + release_delay_ns
    positions = schedule.position
    total = release_ns.size
    pointer = 0

    def release_until(time_ns):
        nonlocal pointer
        while pointer < total and release_ns[pointer] <= time_ns:
            slot = int(schedule.slot[pointer])
            symbol = int(schedule.symbol[pointer])
            subcarrier = int(schedule.subcarrier[pointer])
            word = (int(positions[pointer]) // 2) % DESKEW_WORDS
            if schedule.send[pointer]:
                if state[word] == PRESENT:
                    (i0, q0), (i1, q1) = content[word]
                    result.real[slot, symbol][subcarrier:subcarrier + 2] = (i0, i1)
                    result.imag[slot, symbol][subcarrier:subcarrier + 2] = (q0, q1)
                else:
                    result.counters.absent += 2
                    result.absent_by_symbol[slot, symbol] += 2
                    if state[word] == PENDING:
                        result.pending_at_release += 1
            state[word] = EMPTY
            owner[word] = None
            content[word] = None
            pointer += 1

    def next_position():
        if pointer < total:
            return int(positions[pointer])
        return int(positions[-1]) + 2

    for event in sorted(events, key=lambda item: item.time_ns):
        release_until(event.time_ns)
        if isinstance(event, LaneWrite):
            ahead = (event.position - next_position()) % SLOT_POSITIONS
            word = (event.position // 2) % DESKEW_WORDS
            if ahead > WINDOW - 1:
                result.counters.dropped += 2
            elif state[word] == PRESENT:
                result.counters.refused += 1
            else:
                state[word] = PENDING
                owner[word] = event.frame
                content[word] = event.samples
                result.largest_lead = max(result.largest_lead, ahead + 1)
        else:
            if not event.fcs_ok:
                result.counters.failed += 1
            for word in range(DESKEW_WORDS):
                if state[word] == PENDING and owner[word] == event.frame:
                    if event.fcs_ok:
                        state[word] = PRESENT
                    else:
                        state[word] = EMPTY
                        content[word] = None
                    owner[word] = None
    release_until(float("inf"))
    return result
