"""Tests of the reference model, the schedule model and the case generator."""

import random
import zlib
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import schedule
from b2c_model import (Registers, delay_line, pack_sample, slot_stream, unit_row,
                       unpack_sample, weight_vectors)
from deskew import FrameEnd, LaneWrite, release_schedule, run_deskew
from lane import (UplaneFrame, bfp_compress, bfp_expand, build_frame, crc32, decode_frame,
                  frame_blocks, pack_prb, receive_blocks, unpack_prb)
from timing import (CORE_PERIOD_NS, SLOT_CORE_CYCLES, SLOT_SAMPLES, cyclic_prefix, release_cycle,
                    symbol_start)
from transform import (C8_REAL, W4096_IMAG, W4096_REAL, SymbolBuffers, bins_from_subcarriers,
                       buffer_read_symbol, buffer_transform, float_inverse_transform,
                       inverse_transform, physical_word, twiddle_table)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def decode(frame, corrupt=None):
    received = receive_blocks(frame_blocks(build_frame(frame, corrupt)))
    assert len(received) == 1
    return decode_frame(received[0])


def random_frame(chooser, width=9, prbs=4, start_prb=10, **fields):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    mantissas = [[chooser.randint(low, high) for _ in range(24)] for _ in range(prbs)]
    exponents = [chooser.randint(0, 6) for _ in range(prbs)]
    return UplaneFrame(3, start_prb, exponents, mantissas, width, **fields)


# FCS

def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib_and_leaves_the_ethernet_residue():
    chooser = random.Random(1)
    for length in (0, 1, 7, 64, 1500):
        data = bytes(chooser.randrange(256) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)
        fcs = crc32(data).to_bytes(4, "little")
        assert crc32(data + fcs) ^ 0xFFFFFFFF == 0xDEBB20E3


# BFP

@pytest.mark.parametrize("width", range(8, 17))
def test_bfp_round_trip(width):
    chooser = random.Random(width)
    for _ in range(20):
        exponent = chooser.randint(0, 16 - width)
        low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
        mantissas = [chooser.randint(low, high) for _ in range(24)]
        packed = pack_prb(exponent, mantissas, width)
        assert len(packed) == 3 * width + 1
        assert unpack_prb(packed, width) == (exponent, mantissas)
        values = [bfp_expand(m, exponent) for m in mantissas]
        found_exponent, found = bfp_compress(values, width)
        assert [bfp_expand(m, found_exponent) for m in found] == values
        assert found_exponent <= exponent


def test_bfp_compress_truncates_and_expansion_saturates():
    exponent, mantissas = bfp_compress([1000, -1001, 3], 9)
    assert exponent == 2
    assert [bfp_expand(m, exponent) for m in mantissas] == [1000, -1004, 0]
    assert bfp_expand(255, 9) == 32767
    assert bfp_expand(-256, 9) == -32768
    assert bfp_expand(-1, 15) == -32768
    assert bfp_expand(1, 15) == 32767


# Frames and blocks

@pytest.mark.parametrize("width", [8, 9, 12, 14, 16])
@pytest.mark.parametrize("vlan", [None, 0x0123])
def test_frame_round_trip(width, vlan):
    chooser = random.Random(width * 7 + bool(vlan))
    frame = random_frame(chooser, width, prbs=5, vlan_tci=vlan)
    decoded = decode(frame)
    assert decoded.status == "pass"
    assert (decoded.symbol, decoded.start_prb, decoded.width) == (3, 10, width)
    expected = []
    for exponent, mantissas in zip(frame.exponents, frame.mantissas):
        for re in range(12):
            expected.append((bfp_expand(mantissas[2 * re], exponent),
                             bfp_expand(mantissas[2 * re + 1], exponent)))
    found = []
    for index, (subcarrier, first, second, _) in enumerate(decoded.pairs):
        assert subcarrier == 120 + 2 * index
        found += [first, second]
    assert found == expected


def test_terminate_block_for_every_tail_length():
    for tail in range(8):
        data = bytes(range(48 + tail))
        blocks = frame_blocks(data)
        ctrl, value = blocks[-1]
        assert ctrl == (0xFF << tail) & 0xFF
        last = value.to_bytes(8, "little")
        assert last[tail] == 0xFD
        assert all(byte == 0x07 for byte in last[tail + 1:])
        assert receive_blocks(blocks)[0].data == data


def test_corrupted_frames_fail_the_fcs():
    chooser = random.Random(5)
    frame = random_frame(chooser)
    assert decode(frame, "fcs").status == "fcs"
    corrupted = decode(frame, ("start_prb", 4))
    assert corrupted.status == "fcs"
    assert corrupted.pairs[0][0] == 48


@pytest.mark.parametrize("field, value", [("direction", 1), ("message_type", 2),
                                          ("comp_method", 0), ("width", 7),
                                          ("ethertype", 0x0800), ("symbol", 14)])
def test_foreign_frames(field, value):
    frame = random_frame(random.Random(9), width=9)
    setattr(frame, field, value)
    decoded = decode(frame)
    assert decoded.status == "foreign"
    assert decoded.pairs == []


def test_truncated_frame_and_prbs_past_the_carrier():
    chooser = random.Random(11)
    frame = random_frame(chooser, prbs=6, start_prb=270)
    decoded = decode(frame)
    assert decoded.status == "pass"
    assert decoded.prb_drop == 3
    assert decoded.pairs[-1][0] == 3274

    frame = random_frame(chooser, prbs=4)
    frame.num_prbu = 6
    assert decode(frame).status == "truncated"


def test_control_character_inside_a_frame_is_an_error():
    blocks = frame_blocks(build_frame(random_frame(random.Random(3))))
    blocks[4] = (0x10, blocks[4][1])
    received = receive_blocks(blocks)
    assert received[0].error
    assert decode_frame(received[0]).status == "error"


# Timing

def test_symbol_starts():
    # floor(i x 53,125 / 6,144) as the formula states
    assert [symbol_start(s) for s in range(3)] == [0, 38460, 76367]
    steps = {symbol_start(s + 1) - symbol_start(s) for s in range(1, 14)}
    assert steps == {37906, 37907}
    assert symbol_start(14) == SLOT_CORE_CYCLES
    assert sum(cyclic_prefix(s) + 4096 for s in range(14)) == SLOT_SAMPLES


def test_release_cycle_and_pace_clamp():
    assert release_cycle(1, 3, 100, 23) == 38460 + 100 + 34
    assert release_cycle(0, 10, 0, 30) == release_cycle(0, 10, 0, 23)
    assert release_cycle(0, 10, 0, 2) == 80


# Weighting

def test_weighting_rounding_and_saturation():
    beams = np.zeros((2, 8, 3276), dtype=np.int64)
    beams[0, 0, :] = 1000
    beams[1, 0, :] = -3
    beams[0, 1, 0] = 32767
    rows_real = np.zeros((23, 8), dtype=np.int64)
    rows_imag = np.zeros((23, 8), dtype=np.int64)
    rows_real[:, 0] = 16384
    rows_imag[:, 0] = -8192
    rows_real[0, 1] = 32767
    rows_imag[0, 1] = 32767
    real, imag = weight_vectors(beams[0], beams[1], rows_real, rows_imag)
    assert real[1] == 499
    assert imag[1] == -251
    assert real[0] == 32767
    assert imag[0] == (16384 * -3 - 8192 * 1000 + 32767 * 32767 + 16384) >> 15


def test_unit_rows_pass_the_own_beam():
    registers = Registers()
    real, imag = registers.live_rows(5)
    assert real[:, 5].tolist() == [32767] * 23
    assert not real[:, :5].any() and not imag.any()
    assert unit_row(2)[2] == pack_sample(32767, 0)
    assert unpack_sample(pack_sample(-5, 7)) == (-5, 7)


def test_bank_swap_needs_a_commit_and_refuses_writes_while_pending():
    registers = Registers()
    registers.access(1, 0, 0x1080, pack_sample(100, 0))
    registers.access(1, 0, 0x10A0, 0x100)
    registers.first_row_fetch()
    assert registers.live is None
    registers.access(1, 0, 0x10A4, 1)
    assert registers.access(1, 0, 0x10A0, 0x100)[0] == 1
    assert registers.bank_status() & 0x0E == 0x0A
    registers.first_row_fetch()
    assert registers.live == 0
    assert registers.live_rows(3)[0][0, 0] == 100
    assert registers.access(2, 0, 0x10A8)[1] & 0x14 == 0x14


# Transform

def test_constants():
    assert sorted(set(np.abs(C8_REAL).tolist())) == [0, 23170, 32768]
    real, imag = twiddle_table(4096)
    assert (real[0], imag[0], real[1024], imag[1024]) == (32767, 0, 0, 32767)
    assert np.array_equal(real, W4096_REAL) and np.array_equal(imag, W4096_IMAG)
    # no constant sits near a rounding tie, so any correct rounding gives the same table
    for size in (64, 4096):
        raw = 32767 * np.cos(2 * np.pi * np.arange(size) / size)
        assert np.min(np.abs(np.abs(raw - np.floor(raw)) - 0.5)) > 1e-6


def test_transform_matches_the_float_inverse_dft():
    chooser = np.random.default_rng(3)
    real = chooser.integers(-6000, 6001, 3276)
    imag = chooser.integers(-6000, 6001, 3276)
    bins = bins_from_subcarriers(real, imag)
    fixed = inverse_transform(*bins)
    reference = float_inverse_transform(*bins)
    error = np.abs((fixed[0] - reference.real) + 1j * (fixed[1] - reference.imag))
    rms = float(np.sqrt(np.mean(error ** 2)))
    print(f"fixed against float: {rms:.2f} LSB RMS, {error.max():.2f} LSB at most")
    assert rms < 4.0
    assert error.max() < 12.0


def test_single_bin_gives_a_tone():
    real = np.zeros(4096, dtype=np.int64)
    imag = np.zeros(4096, dtype=np.int64)
    real[5] = 25600
    fixed = inverse_transform(real, imag)
    tone = 100 * np.exp(2j * np.pi * 5 * np.arange(4096) / 4096)
    assert np.max(np.abs(fixed[0] + 1j * fixed[1] - tone)) < 3.0


def test_guard_bins_are_zeroed():
    real = np.zeros(4096, dtype=np.int64)
    imag = np.zeros(4096, dtype=np.int64)
    real[1638:2458] = 30000
    fixed = inverse_transform(real, imag)
    assert not fixed[0].any() and not fixed[1].any()


def test_buffer_maps_are_one_to_one():
    for buffer_set in (0, 1):
        for swapped in (False, True):
            words = {physical_word(buffer_set, row, column, swapped)
                     for row in range(8) for column in range(64)}
            assert len(words) == 512
            assert {word >> 8 for word in words} == {2 * buffer_set, 2 * buffer_set + 1}


@pytest.mark.parametrize("buffer_set, swapped", [(0, False), (1, True)])
def test_layout_algebra_equals_the_direct_transform(buffer_set, swapped):
    chooser = np.random.default_rng(8 + buffer_set)
    real = chooser.integers(-20000, 20001, 3276)
    imag = chooser.integers(-20000, 20001, 3276)
    bins = bins_from_subcarriers(real, imag)
    stale = (chooser.integers(-32768, 32768, (1024, 8)), chooser.integers(-32768, 32768, (1024, 8)))
    buffers = SymbolBuffers(stale)
    buffer_transform(buffers, buffer_set, swapped, *bins)
    layout = buffer_read_symbol(buffers, buffer_set, swapped)
    direct = inverse_transform(*bins)
    assert np.array_equal(layout[0], direct[0])
    assert np.array_equal(layout[1], direct[1])
    other = [2 * (1 - buffer_set), 2 * (1 - buffer_set) + 1]
    for buffer in other:
        assert np.array_equal(buffers.real[256 * buffer:256 * buffer + 256],
                              stale[0][256 * buffer:256 * buffer + 256])


# Output stream and delay line

def test_slot_stream_prefixes():
    time = (np.arange(4096, dtype=np.int64), -np.arange(4096, dtype=np.int64))
    stream = slot_stream({0: time, 2: time})
    assert stream.size == SLOT_SAMPLES
    assert unpack_sample(int(stream[0])) == (4096 - 352, -(4096 - 352))
    assert unpack_sample(int(stream[352])) == (0, 0)
    assert unpack_sample(int(stream[353])) == (1, -1)
    start = 2 * 4096 + 352 + 288
    assert not stream[4448:start].any()
    assert unpack_sample(int(stream[start])) == (4096 - 288, -(4096 - 288))


@pytest.mark.parametrize("delay", [0, 1, 511, 512])
def test_delay_line_edges(delay):
    samples = np.arange(1, 2001, dtype=np.uint32)
    out = delay_line(samples, [(0, delay)], 2000)
    assert not out[:delay].any()
    assert np.array_equal(out[delay:], samples[:2000 - delay])


def test_delay_line_clamp_and_change():
    samples = np.arange(1, 3001, dtype=np.uint32)
    assert np.array_equal(delay_line(samples, [(0, 600)]), delay_line(samples, [(0, 512)]))
    out = delay_line(samples, [(0, 4), (1000, 100)])
    assert out[999] == samples[995]
    assert not out[1000:1100].any()
    assert out[1100] == samples[1000]


# Deskew

def deskew_run(events, pace=16, rel_offset=1000):
    registers = Registers()
    plan = release_schedule(1, rel_offset, pace, registers.uplink)
    return run_deskew(events, plan, 1)


def write_at(time_ns, subcarrier, frame, value=7, symbol=0):
    return LaneWrite(time_ns, 3276 * symbol + subcarrier, ((value, 1), (value, 2)), frame)


def test_window_edge_accepts_511_and_drops_512():
    result = deskew_run([write_at(10.0, 510, 0), write_at(10.0, 512, 0),
                         FrameEnd(20.0, 0, True)])
    assert result.real[0, 0][510:512].tolist() == [7, 7]
    assert result.real[0, 0][512:514].tolist() == [0, 0]
    assert result.counters.dropped == 2
    assert result.largest_lead == 511


def test_write_behind_the_release_is_dropped_and_same_cycle_read_goes_first():
    release_ns = float(release_cycle(0, 20, 1000, 16) * CORE_PERIOD_NS)
    result = deskew_run([write_at(release_ns, 20, 0), FrameEnd(release_ns + 1, 0, True)])
    assert result.counters.dropped == 2
    assert result.real[0, 0][20] == 0


def test_present_words_refuse_writes_and_a_failed_frame_clears_only_its_words():
    events = [write_at(10.0, 100, 0, value=5), write_at(10.0, 102, 0, value=5),
              FrameEnd(20.0, 0, True),
              write_at(30.0, 102, 1, value=9), write_at(30.0, 104, 1, value=9),
              FrameEnd(40.0, 1, False)]
    result = deskew_run(events)
    assert result.real[0, 0][100:106].tolist() == [5, 5, 5, 5, 0, 0]
    assert result.counters.refused == 1
    assert result.counters.failed == 1


def test_pending_word_at_release_is_absent():
    release_ns = float(release_cycle(0, 40, 1000, 16) * CORE_PERIOD_NS)
    result = deskew_run([write_at(10.0, 40, 0), FrameEnd(release_ns + 5, 0, True)])
    assert result.real[0, 0][40] == 0
    assert result.pending_at_release == 1
    assert result.absent_by_symbol[0, 0] == 3276


def test_symbol_outside_the_uplink_mask_is_not_sent():
    registers = Registers()
    registers.access(1, 0, 0x1040, 0x3FFE)
    plan = release_schedule(1, 0, 16, registers.uplink)
    result = run_deskew([write_at(5.0, 0, 0), FrameEnd(6.0, 0, True)], plan, 1)
    assert result.real[0, 0][0] == 0
    assert result.absent_by_symbol[0, 0] == 0


# Schedule

def test_schedule_passes_on_the_worst_case():
    assert schedule.main([]) == 0


def test_schedule_fails_without_the_swapped_map():
    assert schedule.main(["--no-swap", "--pace", "23"]) == 1


def test_schedule_fails_outside_the_latency_range():
    rows, (lowest, highest) = schedule.analyse(23)
    assert schedule.check_latency(rows, lowest) == []
    assert schedule.check_latency(rows, highest) == []
    assert schedule.check_latency(rows, lowest - 1)
    assert schedule.check_latency(rows, highest + 1)
    assert schedule.main(["--pace", "23", "--latency", str(highest + 1)]) == 1


def test_arrival_check_fails_with_a_late_fcs():
    assert schedule.arrival_check(23, 27)["ahead"] <= 511
    assert schedule.arrival_check(23, 27, fcs_lag_ns=100.0)["ahead"] > 511


# Case generator

def test_case_check_fails_on_a_frame_beyond_the_window():
    case = gen_cases.delay_case(0)
    case.lanes[3][5].lead_ns = 4000.0
    with pytest.raises(gen_cases.CaseError, match="lane 3"):
        gen_cases.generate(case, Path("/nonexistent"), verbose=False)


def test_case_check_fails_on_a_frame_that_ends_too_late():
    case = gen_cases.delay_case(0)
    case.lanes[2][4].lead_ns = 100.0
    with pytest.raises(gen_cases.CaseError):
        gen_cases.generate(case, Path("/nonexistent"), verbose=False)


def test_committed_case_matches_the_generator(tmp_path):
    gen_cases.generate(gen_cases.delay_case(1), tmp_path, verbose=False)
    committed = CASES / "delay1"
    names = sorted(path.name for path in (tmp_path / "delay1").iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        assert (tmp_path / "delay1" / name).read_bytes() == (committed / name).read_bytes(), name


def test_case_files_are_marked_and_within_size():
    names = [make().name for make in gen_cases.CASES]
    folders = [CASES / name for name in names]
    total = 0
    for folder in folders:
        for path in folder.iterdir():
            total += path.stat().st_size
            assert path.stat().st_size < gen_cases.FILE_LIMIT
            first = path.read_text().splitlines()[0]
            assert "gen_cases.py" in first, path
    assert total < gen_cases.TOTAL_LIMIT
