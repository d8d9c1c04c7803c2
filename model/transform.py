"""Fixed-point 4,096-point inverse transform, its symbol-buffer layout and a float reference."""

import math

import numpy as np

from timing import FFT_SIZE, SUBCARRIERS, bin_of_subcarrier

GUARD_FIRST = 1638
GUARD_LAST = 2457


# Constants

def c8_table():
    real = [round(32768 * math.cos(2 * math.pi * t / 8)) for t in range(8)]
    imag = [round(32768 * math.sin(2 * math.pi * t / 8)) for t in range(8)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


def twiddle_table(size):
    real = [round(32767 * math.cos(2 * math.pi * t / size)) for t in range(size)]
    imag = [round(32767 * math.sin(2 * math.pi * t / size)) for t in range(size)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


C8_REAL, C8_IMAG = c8_table()
W64_REAL, W64_IMAG = twiddle_table(64)
W4096_REAL, W4096_IMAG = twiddle_table(4096)

_INDEX = np.arange(8)
R8_REAL = C8_REAL[np.outer(_INDEX, _INDEX) % 8]
R8_IMAG = C8_IMAG[np.outer(_INDEX, _INDEX) % 8]
T64_TWIDDLE = np.outer(_INDEX, _INDEX)


# Arithmetic

def sat16(values):
    return np.clip(values, -32768, 32767)


def rnd(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def radix8(real, imag):
    """R8 along the last axis (input index i, output index m)."""
    acc_real = real @ R8_REAL - imag @ R8_IMAG
    acc_imag = real @ R8_IMAG + imag @ R8_REAL
    return sat16(rnd(acc_real, 17)), sat16(rnd(acc_imag, 17))


def twiddle(real, imag, w_real, w_imag):
    product_real = real * w_real - imag * w_imag
    product_imag = real * w_imag + imag * w_real
    return sat16(rnd(product_real, 15)), sat16(rnd(product_imag, 15))


def t64(real, imag):
    """T64 along the last axis of (..., 64) arrays."""
    shape = real.shape
    # a[q + 8i] as [i][q], then R8 over i for each q
    a_real = real.reshape(shape[:-1] + (8, 8)).swapaxes(-1, -2)
    a_imag = imag.reshape(shape[:-1] + (8, 8)).swapaxes(-1, -2)
    u_real, u_imag = radix8(a_real, a_imag)
    v_real, v_imag = twiddle(u_real, u_imag, W64_REAL[T64_TWIDDLE], W64_IMAG[T64_TWIDDLE])
    # R8 over q for each m gives A[m + 8r] as [m][r]
    out_real, out_imag = radix8(v_real.swapaxes(-1, -2), v_imag.swapaxes(-1, -2))
    return (out_real.swapaxes(-1, -2).reshape(shape),
            out_imag.swapaxes(-1, -2).reshape(shape))


def zero_guard(real, imag):
    real = real.copy()
    imag = imag.copy()
    real[GUARD_FIRST:GUARD_LAST + 1] = 0
    imag[GUARD_FIRST:GUARD_LAST + 1] = 0
    return real, imag


PASS1_TWIDDLE = np.outer(np.arange(64), np.arange(64))


def inverse_transform(real, imag):
    """X[n] from bins x[n] by the direct two-pass formula."""
    real, imag = zero_guard(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64))

    # pass 1: row k1 holds x[k1 + 64 t]
    columns_real = real.reshape(64, 64).T
    columns_imag = imag.reshape(64, 64).T
    a_real, a_imag = t64(columns_real, columns_imag)
    y_real, y_imag = twiddle(a_real, a_imag, W4096_REAL[PASS1_TWIDDLE], W4096_IMAG[PASS1_TWIDDLE])

    # pass 2: row n1 holds Y[t][n1]
    x_real, x_imag = t64(y_real.T, y_imag.T)
    return x_real.T.reshape(FFT_SIZE), x_imag.T.reshape(FFT_SIZE)


def bins_from_subcarriers(real, imag):
    bins_real = np.zeros(FFT_SIZE, dtype=np.int64)
    bins_imag = np.zeros(FFT_SIZE, dtype=np.int64)
    index = [bin_of_subcarrier(k) for k in range(SUBCARRIERS)]
    bins_real[index] = real
    bins_imag[index] = imag
    return bins_real, bins_imag


def float_inverse_transform(real, imag):
    """4,096-point inverse DFT with the fixed-point transform's scale of 1/256."""
    bins = np.asarray(real, dtype=float) + 1j * np.asarray(imag, dtype=float)
    bins[GUARD_FIRST:GUARD_LAST + 1] = 0
    return np.fft.ifft(bins) * (FFT_SIZE / 256)


# Symbol-buffer layout

def split_column(column):
    return column >> 3, column & 7


def physical_word(buffer_set, row, column, swapped):
    """Port address {buffer[1:0], address[7:0]} of a logical word of a set."""
    column_high, column_low = split_column(column)
    if swapped:
        row, column_low = column_low, row
    physical_column = 8 * column_high + column_low
    buffer = 2 * buffer_set + (row >> 2)
    return buffer << 8 | (row & 3) << 6 | physical_column


def input_word(bin_index):
    """(row, column, slot) of bin n = k1 + 64 k2 before pass 1."""
    k1 = bin_index & 63
    k2 = bin_index >> 6
    return k2 >> 3, k1, k2 & 7


def output_word(sample):
    """(row, column, slot) of time sample n after pass 2."""
    n2 = sample >> 6
    return (sample >> 3) & 7, 8 * (n2 & 7) + (n2 >> 3), sample & 7


class SymbolBuffers:
    """Four 256-word buffers of eight samples, each sample held as (I, Q)."""

    def __init__(self, fill=None):
        self.real = np.zeros((1024, 8), dtype=np.int64)
        self.imag = np.zeros((1024, 8), dtype=np.int64)
        if fill is not None:
            self.real[:], self.imag[:] = fill

    def read(self, address):
        return self.real[address].copy(), self.imag[address].copy()

    def write(self, address, real, imag):
        self.real[address] = real
        self.imag[address] = imag


def buffer_transform(buffers, buffer_set, swapped, real, imag):
    """Input writes, pass 1 and pass 2 of one symbol, word by word through the buffers."""
    word = lambda row, column: physical_word(buffer_set, row, column, swapped)

    # input: each bin is a read-modify-write of its word
    for n in range(FFT_SIZE):
        if GUARD_FIRST <= n <= GUARD_LAST:
            continue
        row, column, slot = input_word(n)
        word_real, word_imag = buffers.read(word(row, column))
        word_real[slot] = real[n]
        word_imag[slot] = imag[n]
        buffers.write(word(row, column), word_real, word_imag)

    # pass 1: one column is one T64, guard bins zeroed by index on the way in
    for k1 in range(64):
        staging_real = np.zeros(64, dtype=np.int64)
        staging_imag = np.zeros(64, dtype=np.int64)
        for row in range(8):
            word_real, word_imag = buffers.read(word(row, k1))
            staging_real[8 * row:8 * row + 8] = word_real
            staging_imag[8 * row:8 * row + 8] = word_imag
        t = np.arange(64)
        guard = (k1 + 64 * t >= GUARD_FIRST) & (k1 + 64 * t <= GUARD_LAST)
        staging_real[guard] = 0
        staging_imag[guard] = 0
        a_real, a_imag = t64(staging_real, staging_imag)
        n1 = np.arange(64)
        y_real, y_imag = twiddle(a_real, a_imag, W4096_REAL[n1 * k1], W4096_IMAG[n1 * k1])
        for row in range(8):
            buffers.write(word(row, k1), y_real[8 * row:8 * row + 8], y_imag[8 * row:8 * row + 8])

    # pass 2: eight interleaved T64 per row, as two in-place radix-8 sub-passes
    for row in range(8):
        for q in range(8):
            block_real = np.zeros((8, 8), dtype=np.int64)
            block_imag = np.zeros((8, 8), dtype=np.int64)
            for i in range(8):
                block_real[i], block_imag[i] = buffers.read(word(row, 8 * i + q))
            u_real, u_imag = radix8(block_real.T, block_imag.T)
            v_real, v_imag = twiddle(u_real, u_imag, W64_REAL[q * _INDEX], W64_IMAG[q * _INDEX])
            for m in range(8):
                buffers.write(word(row, 8 * m + q), v_real[:, m], v_imag[:, m])
        for m in range(8):
            block_real = np.zeros((8, 8), dtype=np.int64)
            block_imag = np.zeros((8, 8), dtype=np.int64)
            for q in range(8):
                block_real[q], block_imag[q] = buffers.read(word(row, 8 * m + q))
            out_real, out_imag = radix8(block_real.T, block_imag.T)
            for r in range(8):
                buffers.write(word(row, 8 * m + r), out_real[:, r], out_imag[:, r])


def buffer_read_symbol(buffers, buffer_set, swapped):
    """Time samples 0 to 4,095 read back in output order."""
    real = np.zeros(FFT_SIZE, dtype=np.int64)
    imag = np.zeros(FFT_SIZE, dtype=np.int64)
    for first in range(0, FFT_SIZE, 8):
        row, column, _ = output_word(first)
        word_real, word_imag = buffers.read(physical_word(buffer_set, row, column, swapped))
        real[first:first + 8] = word_real
        imag[first:first + 8] = word_imag
    return real, imag
