"""Bit-accurate reference model of the beamspace-to-CPRI converter."""

from dataclasses import dataclass, field

import numpy as np

from deskew import FrameEnd, LaneWrite, position, release_schedule, run_deskew
from lane import decode_frame, receive_blocks
from timing import (CORE_PERIOD_NS, FFT_SIZE, GROUP_SUBCARRIERS, GROUPS, SLOT_CORE_CYCLES,
                    SLOT_SAMPLES, SUBCARRIERS, SYMBOLS, clamp_pace, cyclic_prefix, lane_period_ns,
                    release_cycle)
from transform import bins_from_subcarriers, inverse_transform

ANTENNAS = 8
BEAMS = 8
BANK_ROWS = 8 * GROUPS
DELAY_MAX = 512

TOP_ID = 0xB2C00001
SLICE_ID = 0xB2C50001

STATUS_OK = 0
STATUS_REFUSED = 1
STATUS_NO_REGISTER = 3

KIND_WRITE = 1
KIND_READ = 2


def sat16(value):
    return np.clip(value, -32768, 32767)


def pack_sample(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def unpack_sample(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return real - 0x10000 * (real >> 15), imag - 0x10000 * (imag >> 15)


# Registers and weight banks

def unit_row(antenna):
    return [pack_sample(32767, 0) if beam == antenna else 0 for beam in range(BEAMS)]


class Registers:
    """Ring-visible registers that shape the data path, and the two weight banks."""

    def __init__(self):
        self.rel_offset = 0
        self.rel_pace = 23
        self.out_start = 0
        self.tdd_period = 1
        self.ul_mask = [0x3FFF] * 16
        self.out_offset = 0
        self.staging = [0] * BEAMS
        self.banks = [[None] * BANK_ROWS, [None] * BANK_ROWS]
        self.live = None
        self.free = 0
        self.commit_pending = False
        self.refused = False
        self.slots_seen = 0
        self.antenna = [0] * ANTENNAS
        self.delay = [0] * ANTENNAS

    def uplink(self, slot, symbol):
        """Pattern slot 0 is the slot of the first strobe after the reset."""
        return (self.ul_mask[slot % self.tdd_period] >> symbol) & 1

    def bank_status(self):
        live = self.live if self.live is not None else 0
        return (live | int(self.commit_pending) << 1 | int(not self.commit_pending) << 2
                | int(self.refused) << 3 | int(self.live is not None) << 4)

    def access(self, kind, hop, address, data=0):
        """One ring access. Returns (status, read data)."""
        write = kind == KIND_WRITE
        if hop == 0:
            return self._top_access(write, address, data)
        if 1 <= hop <= ANTENNAS:
            return self._slice_access(hop - 1, write, address, data)
        raise ValueError(f"no node at hop {hop}")

    def _top_access(self, write, address, data):
        simple = {0x1000: "rel_offset", 0x1008: "out_start", 0x2000: "out_offset"}
        if address == 0x0000 and not write:
            return STATUS_OK, TOP_ID
        if address in simple:
            if write:
                setattr(self, simple[address], data)
            return STATUS_OK, getattr(self, simple[address])
        if address == 0x1004:
            if write:
                self.rel_pace = clamp_pace(data & 0x1F)
            return STATUS_OK, self.rel_pace
        if address == 0x100C:
            if write:
                self.tdd_period = max(1, min(16, data))
            return STATUS_OK, self.tdd_period
        if 0x1040 <= address < 0x1080 and address % 4 == 0:
            index = (address - 0x1040) // 4
            if write:
                self.ul_mask[index] = data & 0x3FFF
            return STATUS_OK, self.ul_mask[index]
        if 0x1080 <= address < 0x10A0 and address % 4 == 0:
            beam = (address - 0x1080) // 4
            if write:
                self.staging[beam] = data & 0xFFFFFFFF
            return STATUS_OK, self.staging[beam]
        if address == 0x10A0 and write:
            return self._row_write(data)
        if address == 0x10A4 and write:
            if data & 1:
                self.commit_pending = True
            if data & 2:
                self.refused = False
            return STATUS_OK, 0
        if address == 0x10A8 and not write:
            return STATUS_OK, self.bank_status()
        return STATUS_NO_REGISTER, 0

    def _row_write(self, data):
        if self.commit_pending:
            self.refused = True
            return STATUS_REFUSED, 0
        bank = self.banks[self.free]
        if data & 0x100:
            for index in range(BANK_ROWS):
                bank[index] = list(self.staging)
        else:
            index = data & 0xFF
            if index >= BANK_ROWS:
                raise ValueError(f"row address {index} is outside the bank")
            bank[index] = list(self.staging)
        return STATUS_OK, 0

    def _slice_access(self, slice_index, write, address, data):
        if address == 0x0000 and not write:
            return STATUS_OK, SLICE_ID
        if address == 0x1000:
            if write:
                self.antenna[slice_index] = data & 7
            return STATUS_OK, self.antenna[slice_index]
        if address == 0x2000:
            if write:
                self.delay[slice_index] = min(DELAY_MAX, data)
            return STATUS_OK, self.delay[slice_index]
        return STATUS_NO_REGISTER, 0

    def first_row_fetch(self):
        """Bank swap taken at the first row fetch of a slot."""
        if self.commit_pending:
            self.live = self.free
            self.free = 1 - self.free
            self.commit_pending = False
        self.slots_seen += 1

    def live_rows(self, antenna):
        """(23, 8) real and imaginary weights of one antenna for the current slot."""
        rows = []
        for group in range(GROUPS):
            if self.live is None:
                row = unit_row(antenna)
            else:
                row = self.banks[self.live][8 * group + antenna]
                if row is None:
                    raise ValueError(f"bank {self.live} row {8 * group + antenna} never written")
            rows.append([unpack_sample(word) for word in row])
        rows = np.array(rows, dtype=np.int64)
        return rows[:, :, 0], rows[:, :, 1]


# Weighting

def weight_vectors(beam_real, beam_imag, row_real, row_imag):
    """Weighted samples of every subcarrier: beams (8, 3276), rows (23, 8)."""
    group = np.arange(SUBCARRIERS) // GROUP_SUBCARRIERS
    w_real = row_real[group].T
    w_imag = row_imag[group].T
    acc_real = (w_real * beam_real - w_imag * beam_imag).sum(axis=0)
    acc_imag = (w_real * beam_imag + w_imag * beam_real).sum(axis=0)
    return sat16((acc_real + (1 << 14)) >> 15), sat16((acc_imag + (1 << 14)) >> 15)


# Output stream and delay line

def symbol_with_prefix(symbol, real, imag):
    prefix = cyclic_prefix(symbol)
    return (np.concatenate([real[FFT_SIZE - prefix:], real]),
            np.concatenate([imag[FFT_SIZE - prefix:], imag]))


def slot_stream(symbols):
    """Packed samples of one slot. `symbols` maps a symbol to (real, imag) or None."""
    parts = []
    for symbol in range(SYMBOLS):
        time = symbols.get(symbol)
        length = cyclic_prefix(symbol) + FFT_SIZE
        if time is None:
            parts.append(np.zeros(length, dtype=np.uint32))
            continue
        real, imag = symbol_with_prefix(symbol, *time)
        parts.append(((real.astype(np.uint32) & 0xFFFF) << 16) | (imag.astype(np.uint32) & 0xFFFF))
    stream = np.concatenate(parts)
    assert stream.size == SLOT_SAMPLES
    return stream


def delay_line(samples, settings, length=None):
    """CPRI output by valid number.

    `settings` is a list of (valid number, DELAY) changes, the first at 0 for
    the reset. After each change the output is zero until DELAY samples of
    the new setting have been written.
    """
    samples = np.asarray(samples, dtype=np.uint32)
    if length is None:
        length = samples.size
    out = np.zeros(length, dtype=np.uint32)
    bounds = [start for start, _ in settings[1:]] + [length]
    for (start, delay), end in zip(settings, bounds):
        delay = max(0, min(DELAY_MAX, delay))
        for valid in range(start, min(end, length)):
            source = valid - delay
            if source >= start and source < samples.size:
                out[valid] = samples[source]
    return out


# Lanes

@dataclass
class LaneStream:
    blocks: list
    schedule: list
    ppm: int = 0


@dataclass
class LaneTiming:
    """Unknowns of the implementation that a case must not depend on."""
    data_latency_ns: float = 0.0
    fcs_latency_ns: float = 0.0
    edge_ns: float = 0.0
    release_delay_cycles: int = 0


def lane_events(stream, timing):
    """Deskew writes and frame ends of one lane, with the decoded frames."""
    period = float(lane_period_ns(stream.ppm))
    received = receive_blocks(stream.blocks)
    by_first_block = {frame.first_block: frame for frame in received}
    events = []
    decoded_frames = []
    for frame_index, (start_ns, first_block, block_count) in enumerate(stream.schedule):
        frame = by_first_block.get(first_block)
        if frame is None:
            raise ValueError(f"no frame starts at block {first_block}")
        decoded = decode_frame(frame)
        decoded_frames.append(decoded)
        start = start_ns + timing.edge_ns
        if decoded.status == "foreign":
            continue
        for subcarrier, first, second, last_byte in decoded.pairs:
            block = 1 + last_byte // 8
            events.append(LaneWrite(start + block * period + timing.data_latency_ns,
                                    position(decoded.symbol, subcarrier), (first, second),
                                    frame_index))
        end_block = block_count - 1
        events.append(FrameEnd(start + end_block * period + timing.fcs_latency_ns, frame_index,
                               decoded.fcs_ok))
    return events, decoded_frames


# System

@dataclass
class RingPhase:
    start_ns: float
    accesses: list
    access_ns_max: float = 5000.0

    @property
    def end_ns(self):
        return self.start_ns + len(self.accesses) * self.access_ns_max


@dataclass
class SystemResult:
    streams: dict = field(default_factory=dict)
    released: dict = field(default_factory=dict)
    deskew: list = field(default_factory=list)
    decoded: list = field(default_factory=list)
    registers: Registers = None
    reads: list = field(default_factory=list)
    weighted: dict = field(default_factory=dict)


def row_fetch_windows(registers, slots):
    """Earliest and latest time (ns) of each slot's first row fetch.

    The first slot's fetch follows the first strobe. A later slot's fetch
    follows the last vector of the slot before and precedes its own first
    vector.
    """
    windows = []
    for slot in range(slots):
        latest = slot * SLOT_CORE_CYCLES + release_cycle(0, 0, registers.rel_offset,
                                                         registers.rel_pace)
        if slot == 0:
            earliest = 0
        else:
            earliest = ((slot - 1) * SLOT_CORE_CYCLES
                        + release_cycle(SYMBOLS - 1, SUBCARRIERS - 1, registers.rel_offset,
                                        registers.rel_pace))
        windows.append((float(earliest * CORE_PERIOD_NS), float(latest * CORE_PERIOD_NS)))
    return windows


def apply_ring(registers, accesses):
    reads = []
    for kind, hop, address, data in accesses:
        status, value = registers.access(kind, hop, address, data)
        reads.append((status, value))
    return reads


def run_system(ring_phases, lanes, slots, timing=None, transforms=True):
    """Released vectors, weighted samples and every antenna's slot streams.

    Ring phase 0 runs before the first strobe. Later phases are applied at
    their start time, and must not overlap a slot's first row fetch.
    """
    timing = timing or LaneTiming()
    registers = Registers()
    result = SystemResult()
    result.reads.append(apply_ring(registers, ring_phases[0].accesses))
    windows = row_fetch_windows(registers, slots)
    for phase in ring_phases[1:]:
        for earliest, latest in windows:
            if phase.start_ns <= latest and phase.end_ns >= earliest:
                raise ValueError("a ring phase overlaps a slot's first row fetch")

    schedule = release_schedule(slots, registers.rel_offset, registers.rel_pace,
                                registers.uplink)
    release_delay_ns = timing.release_delay_cycles * float(CORE_PERIOD_NS)
    for stream in lanes:
        events, decoded = lane_events(stream, timing)
        result.decoded.append(decoded)
        result.deskew.append(run_deskew(events, schedule, slots, release_delay_ns))

    pending_phases = sorted(ring_phases[1:], key=lambda phase: phase.start_ns)
    for slot in range(slots):
        while pending_phases and pending_phases[0].start_ns < windows[slot][0]:
            result.reads.append(apply_ring(registers, pending_phases.pop(0).accesses))
        registers.first_row_fetch()
        rows = {}
        for slice_index in range(ANTENNAS):
            antenna = registers.antenna[slice_index]
            rows[slice_index] = registers.live_rows(antenna)
        for symbol in range(SYMBOLS):
            if not registers.uplink(slot, symbol):
                continue
            beam_real = np.array([lane.real[slot, symbol] for lane in result.deskew])
            beam_imag = np.array([lane.imag[slot, symbol] for lane in result.deskew])
            result.released[slot, symbol] = (beam_real, beam_imag)
            for slice_index in range(ANTENNAS):
                result.weighted[slot, symbol, slice_index] = weight_vectors(
                    beam_real, beam_imag, *rows[slice_index])
    for phase in pending_phases:
        result.reads.append(apply_ring(registers, phase.accesses))
    result.registers = registers
    if not transforms:
        return result

    for slice_index in range(ANTENNAS):
        parts = []
        for slot in range(slots):
            symbols = {}
            for symbol in range(SYMBOLS):
                weighted = result.weighted.get((slot, symbol, slice_index))
                if weighted is None:
                    continue
                if not weighted[0].any() and not weighted[1].any():
                    symbols[symbol] = (np.zeros(FFT_SIZE, dtype=np.int64),) * 2
                    continue
                symbols[symbol] = inverse_transform(*bins_from_subcarriers(*weighted))
            parts.append(slot_stream(symbols))
        result.streams[slice_index] = np.concatenate(parts)
    return result
