#!/usr/bin/env python3
"""Symbol-buffer schedule of one slice over several slots, in core cycles.

We take these bounds for the parts that the RTL has not fixed yet:

* A vector reaches the slice input 4 cycles after its release and its
  weighted sample is written to the buffers, as a read-modify-write, 4 to 44
  cycles after the release.
* The transform of a symbol starts after its last input write and has
  written every word of the symbol within X_MAX = 6,500 cycles of that write.
  Any word may be written at any time in that window.
* The output stream reads one word per 8 samples, in stream order, the
  prefix words twice. A word is read at most 560 cycles before its first
  sample leaves on CPRI, and not after.
* Uplink symbols alternate between the two sets, and successive uses of a set
  alternate between the plain and the swapped map, counted from the reset.

The OUT latency is the number of core cycles from a symbol's nominal start
T(s) to its first output sample with DELAY 0. Sample j of the slot stream
leaves floor(j x 53,125 / 6,144) cycles after the slot's first sample, so the
latency is the same for every symbol of the slot.

For every pace the script finds the latencies at which no word is written
before the previous output of its set has read it for the last time, and every
word has been written by the transform before the output first reads it.
It then checks one latency against both rules for three slots of the worst
case (full carrier, all 14 symbols uplink, the long prefix of symbol 0) and
exits with 1 on any violation.

The lanes only set arrival times, because the release is timed. The arrival
check places a late lane's frames so that each frame's FCS result reaches the
deskew memory just before its first sample is released, and the early lanes
2 us before that, at +100 and -100 ppm. It then checks that no sample is
written more than 511 positions ahead of the release.
"""

import argparse
import random
import sys

import numpy as np

from lane import UplaneFrame, build_frame, decode_frame, frame_blocks, receive_blocks
from timing import (CORE_PERIOD_NS, FFT_SIZE, SLOT_CORE_CYCLES, SUBCARRIERS, SYMBOLS,
                    bin_of_subcarrier, clamp_pace, cyclic_prefix, lane_period_ns, release_cycle,
                    sample_core_cycle, symbol_first_sample)
from transform import input_word, output_word, physical_word

X_MAX = 6500
BROADCAST_LATENCY = 4
WRITE_LATENCY_MAX = 40
READ_LEAD_MAX = 560
WINDOW = 512
NEVER = np.iinfo(np.int64).max // 4

SUBCARRIER_INDEX = np.arange(SUBCARRIERS)
INPUT_ROW = np.array([input_word(bin_of_subcarrier(k))[0] for k in SUBCARRIER_INDEX])
INPUT_COLUMN = np.array([input_word(bin_of_subcarrier(k))[1] for k in SUBCARRIER_INDEX])


def symbol_uses(slots, ul_mask, swap=True):
    """(slot, symbol, set, swapped, use index) of every uplink symbol in order."""
    uses = []
    count = [0, 0]
    uplink_index = 0
    for slot in range(slots):
        for symbol in range(SYMBOLS):
            if not (ul_mask >> symbol) & 1:
                continue
            buffer_set = uplink_index % 2
            swapped = swap and count[buffer_set] % 2 == 1
            uses.append((slot, symbol, buffer_set, swapped, count[buffer_set]))
            count[buffer_set] += 1
            uplink_index += 1
    return uses


def output_addresses(symbol, buffer_set, swapped):
    """Physical address and stream offset (samples) of each word read for a symbol."""
    prefix = cyclic_prefix(symbol)
    offsets = np.arange(0, prefix + FFT_SIZE, 8)
    samples = np.where(offsets < prefix, FFT_SIZE - prefix + offsets, offsets - prefix)
    addresses = []
    for sample in samples:
        row, column, _ = output_word(int(sample))
        addresses.append(physical_word(buffer_set, row, column, swapped))
    return np.array(addresses), offsets


class SymbolUse:
    """Access windows of one symbol in one set, with the latency taken as 0."""

    def __init__(self, slot, symbol, buffer_set, swapped, rel_offset, pace):
        self.slot = slot
        self.symbol = symbol
        self.buffer_set = buffer_set
        self.swapped = swapped
        slot_start = slot * SLOT_CORE_CYCLES
        release = slot_start + np.array([release_cycle(symbol, int(k), rel_offset, pace)
                                         for k in SUBCARRIER_INDEX])
        addresses = physical_word(buffer_set, INPUT_ROW, INPUT_COLUMN, swapped)
        self.first_write = np.full(1024, NEVER, dtype=np.int64)
        np.minimum.at(self.first_write, addresses, release + BROADCAST_LATENCY)
        last_release = int(release[-1])
        self.transform_first = last_release + BROADCAST_LATENCY
        self.transform_end = last_release + BROADCAST_LATENCY + WRITE_LATENCY_MAX + X_MAX
        words = self.set_words()
        self.first_write[words] = np.minimum(self.first_write[words], self.transform_first)

        read_addresses, offsets = output_addresses(symbol, buffer_set, swapped)
        first_sample = symbol_first_sample(symbol) + offsets
        leave = slot_start + np.array([sample_core_cycle(int(j)) for j in first_sample])
        self.last_read = np.full(1024, -NEVER, dtype=np.int64)
        self.first_read = np.full(1024, NEVER, dtype=np.int64)
        np.maximum.at(self.last_read, read_addresses, leave)
        np.minimum.at(self.first_read, read_addresses, leave - READ_LEAD_MAX)
        self.nominal_start = slot_start + sample_core_cycle(symbol_first_sample(symbol))

    def set_words(self):
        return np.arange(512 * self.buffer_set, 512 * self.buffer_set + 512)

    def name(self):
        return f"slot {self.slot} symbol {self.symbol}"


def build_uses(slots, rel_offset, pace, ul_mask, swap):
    return [SymbolUse(slot, symbol, buffer_set, swapped, rel_offset, pace)
            for slot, symbol, buffer_set, swapped, _ in symbol_uses(slots, ul_mask, swap)]


def margins(uses):
    """Per-use margins at latency 0, with the word that sets each.

    overwrite: first write of a use minus the last read of the set's
    previous use. starve: first read minus the transform's end. Both are
    linear in the latency L: overwrite(L) = overwrite - L, starve(L) =
    starve + L.
    """
    rows = []
    previous = {}
    for use in uses:
        words = use.set_words()
        starve = use.first_read[words] - use.transform_end
        starve_word = int(words[np.argmin(starve)])
        entry = {"use": use, "starve": int(starve.min()), "starve_word": starve_word,
                 "overwrite": None, "overwrite_word": None}
        before = previous.get(use.buffer_set)
        if before is not None:
            overwrite = use.first_write[words] - before.last_read[words]
            entry["overwrite"] = int(overwrite.min())
            entry["overwrite_word"] = int(words[np.argmin(overwrite)])
            entry["previous"] = before
        rows.append(entry)
        previous[use.buffer_set] = use
    return rows


def latency_range(rows):
    """Latencies L with every overwrite(L) >= 1 and every starve(L) >= 1."""
    lowest = max(1 - row["starve"] for row in rows)
    bounded = [row["overwrite"] - 1 for row in rows if row["overwrite"] is not None]
    highest = min(bounded) if bounded else None
    return lowest, highest


def check_latency(rows, latency):
    """Violations at one latency, as text."""
    problems = []
    for row in rows:
        use = row["use"]
        if row["starve"] + latency < 1:
            problems.append(f"{use.name()}: word {row['starve_word']:#05x} is read "
                            f"{1 - row['starve'] - latency} cycles before the transform "
                            f"can have finished")
        if row["overwrite"] is not None and row["overwrite"] - latency < 1:
            problems.append(f"{use.name()}: word {row['overwrite_word']:#05x} is written "
                            f"{1 - row['overwrite'] + latency} cycles before "
                            f"{row['previous'].name()} has read it")
    return problems


def analyse(pace, rel_offset=0, slots=3, ul_mask=0x3FFF, swap=True):
    rows = margins(build_uses(slots, rel_offset, clamp_pace(pace), ul_mask, swap))
    return rows, latency_range(rows)


# Arrival envelope

def release_times(symbols, rel_offset, pace):
    """Read times (ns) and positions of the words of consecutive symbols."""
    times, positions = [], []
    for symbol in symbols:
        for k in range(0, SUBCARRIERS, 2):
            times.append(float(release_cycle(symbol, k, rel_offset, pace) * CORE_PERIOD_NS))
            positions.append(SUBCARRIERS * symbol + k)
    return np.array(times), np.array(positions)


def arrival_check(pace, frame_prbs, skew_ns=2000.0, fcs_lag_ns=0.0, width=9, symbol=2,
                  rel_offset=0):
    """Largest lead over the release of any sample, with the frame plan's slack.

    The late lane's FCS result arrives 1 ns before the release of its frame's
    first sample, `fcs_lag_ns` after the terminate block. The early lanes
    send the same frames `skew_ns` earlier.
    """
    chooser = random.Random(7)
    times, positions = release_times((symbol - 1, symbol, symbol + 1), rel_offset, pace)
    worst = {"ahead": 0, "lane": None}
    overlaps = 0
    lanes = [("early +100 ppm", 100, skew_ns), ("early -100 ppm", -100, skew_ns),
             ("late +100 ppm", 100, 0.0), ("late -100 ppm", -100, 0.0)]
    for name, ppm, lead in lanes:
        period = float(lane_period_ns(ppm))
        previous_end = -1e18
        for start_prb in range(0, 273, frame_prbs):
            prbs = min(frame_prbs, 273 - start_prb)
            mantissas = [[chooser.randrange(-(1 << (width - 1)), 1 << (width - 1))
                          for _ in range(24)] for _ in range(prbs)]
            frame = UplaneFrame(symbol, start_prb, [2] * prbs, mantissas, width)
            blocks = frame_blocks(build_frame(frame))
            decoded = decode_frame(receive_blocks(blocks)[0])
            first = 12 * start_prb
            first_release = times[np.searchsorted(positions, SUBCARRIERS * symbol + first)]
            terminate = first_release - 1.0 - fcs_lag_ns - lead
            start = terminate - (len(blocks) - 1) * period
            if start < previous_end:
                overlaps += 1
            previous_end = terminate + period
            for subcarrier, _, _, last_byte in decoded.pairs:
                written = start + (1 + last_byte // 8) * period
                following = positions[np.searchsorted(times, written, side="right")]
                ahead = SUBCARRIERS * symbol + subcarrier - following
                if ahead > worst["ahead"]:
                    worst = {"ahead": ahead, "lane": name}
    worst["overlaps"] = overlaps
    return worst


def report(paces, args):
    failed = False
    ranges = {}
    for pace in paces:
        rows, (lowest, highest) = analyse(pace, args.rel_offset, args.slots, args.ul_mask,
                                          not args.no_swap)
        ranges[pace] = (rows, lowest, highest)
    common_low = max(lowest for _, lowest, _ in ranges.values())
    highs = [highest for _, _, highest in ranges.values() if highest is not None]
    common_high = min(highs) if highs else None
    latency = args.latency
    if latency is None:
        if common_high is not None and common_low <= common_high:
            latency = (common_low + common_high) // 2
        else:
            latency = common_low

    print(f"REL_OFFSET {args.rel_offset}, {args.slots} slots, UL mask {args.ul_mask:#06x}, "
          f"map swap {'off' if args.no_swap else 'on'}, X_MAX {X_MAX}")
    print(f"{'pace':>5} {'cycles':>7} {'lowest L':>9} {'highest L':>10} "
          f"{'lowest - RO':>12} {'highest - RO':>13}")
    for pace, (rows, lowest, highest) in ranges.items():
        high_text = "-" if highest is None else str(highest)
        high_relative = "-" if highest is None else str(highest - args.rel_offset)
        print(f"{pace:>5} {pace / 2:>7} {lowest:>9} {high_text:>10} "
              f"{lowest - args.rel_offset:>12} {high_relative:>13}")
        if highest is not None and lowest > highest:
            print(f"pace {pace}: no OUT latency meets both rules")
    print(f"checking OUT latency {latency}")
    for pace, (rows, lowest, highest) in ranges.items():
        problems = check_latency(rows, latency)
        for text in problems[:8]:
            print(f"FAIL pace {pace}: {text}")
        if len(problems) > 8:
            print(f"FAIL pace {pace}: {len(problems) - 8} more")
        if problems:
            failed = True
        else:
            print(f"pass pace {pace}: {len(rows)} symbols, no early write, no starved read")

    for pace in paces:
        frame_prbs = args.frame_prbs or (27 if clamp_pace(pace) >= 23 else 20)
        worst = arrival_check(clamp_pace(pace), frame_prbs, fcs_lag_ns=args.fcs_lag_ns)
        verdict = "pass" if worst["ahead"] <= WINDOW - 1 and not worst["overlaps"] else "FAIL"
        print(f"{verdict} pace {pace}: {frame_prbs}-PRB frames with 2 us skew, FCS lag "
              f"{args.fcs_lag_ns:g} ns: a sample arrives {worst['ahead']} positions ahead "
              f"({worst['lane']}), limit {WINDOW - 1}")
        if verdict == "FAIL":
            failed = True
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pace", type=int, action="append",
                        help="REL_PACE in half cycles (default 16 and 23)")
    parser.add_argument("--latency", type=int, help="OUT latency to check, core cycles")
    parser.add_argument("--rel-offset", type=int, default=0)
    parser.add_argument("--slots", type=int, default=3)
    parser.add_argument("--ul-mask", type=lambda text: int(text, 0), default=0x3FFF)
    parser.add_argument("--no-swap", action="store_true", help="use the plain map only")
    parser.add_argument("--fcs-lag-ns", type=float, default=0.0,
                        help="FCS result after the terminate block, at the deskew memory")
    parser.add_argument("--frame-prbs", type=int, help="frame size for the arrival check")
    args = parser.parse_args(argv)
    if args.slots < 3:
        parser.error("the schedule needs at least three slots")
    return report(args.pace or [16, 23], args)


if __name__ == "__main__":
    sys.exit(main())
