"""Pixel pipe: unpack, chroma interpolation, colour matrix and dither."""

import numpy as np

from model.config import MATRIX_RESET, OFFSET_RESET

RGB = 0
YCBCR_422 = 1
YCBCR_444 = 2

IDENTITY = ((1024, 0, 0), (0, 1024, 0), (0, 0, 1024))
NO_OFFSET = (0, 0, 0)

BAYER = np.array([[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]],
                 dtype=np.int64)


def components(raw, colour_format):
    """Raw 24-bit pixels (H x W) to 12-bit (c2, c1, c0), each H x W.

    RGB gives (R, G, B) and YCbCr gives (Cr, Y, Cb).
    """
    raw = np.asarray(raw, dtype=np.int64)
    ch2 = (raw >> 16) & 0xFF
    ch1 = (raw >> 8) & 0xFF
    ch0 = raw & 0xFF
    # format 3 is undefined and passes as 4:4:4
    if colour_format != YCBCR_422:
        return ch2 << 4, ch1 << 4, ch0 << 4

    luma = (ch1 << 4) | (ch0 & 0xF)
    chroma = (ch2 << 4) | (ch0 >> 4)
    cb, cr = interpolate_chroma(chroma)
    return cr, luma, cb


def interpolate_chroma(chroma):
    """Co-sited 4:2:2 chroma (Cb on even pixels, Cr on odd) to 4:4:4 per line."""
    chroma = np.asarray(chroma, dtype=np.int64)
    width = chroma.shape[-1]
    if width < 2:
        raise ValueError("a 4:2:2 line needs at least two pixels")

    # a neighbour outside the line is replaced by the other neighbour
    left = np.empty_like(chroma)
    right = np.empty_like(chroma)
    left[..., 1:] = chroma[..., :-1]
    right[..., :-1] = chroma[..., 1:]
    left[..., 0] = right[..., 0]
    right[..., -1] = left[..., -1]
    between = (left + right + 1) >> 1

    even = (np.arange(width) % 2) == 0
    cb = np.where(even, chroma, between)
    cr = np.where(even, between, chroma)
    return cb, cr


def matrix(c2, c1, c0, coefficients=MATRIX_RESET, offsets=OFFSET_RESET):
    """3x3 matrix with offsets on 12-bit components, giving clamped 12-bit R, G, B."""
    inputs = (np.asarray(c2, dtype=np.int64), np.asarray(c1, dtype=np.int64),
              np.asarray(c0, dtype=np.int64))
    outputs = []
    for k in range(3):
        total = sum(coefficients[k][j] * inputs[j] for j in range(3)) + 512
        outputs.append(np.clip((total >> 10) + offsets[k], 0, 4095))
    return tuple(outputs)


def dither(value, enable):
    """12-bit component (H x W) to 8 bits with the 4x4 ordered pattern."""
    value = np.asarray(value, dtype=np.int64)
    height, width = value.shape
    if enable:
        rows = np.arange(height) % 4
        columns = np.arange(width) % 4
        threshold = BAYER[rows[:, None], columns[None, :]]
    else:
        threshold = 8
    return np.minimum(255, (value + threshold) >> 4)


def process_frame(raw, colour_format, coefficients=MATRIX_RESET, offsets=OFFSET_RESET,
                  dither_enable=True):
    """Raw source pixels (H x W, row 0 is the sof line) to output RGB pixels."""
    raw = np.atleast_2d(np.asarray(raw, dtype=np.int64))
    c2, c1, c0 = components(raw, colour_format)
    if colour_format == RGB:
        coefficients, offsets = IDENTITY, NO_OFFSET
    red, green, blue = matrix(c2, c1, c0, coefficients, offsets)
    red, green, blue = (dither(c, dither_enable) for c in (red, green, blue))
    return (red << 16) | (green << 8) | blue
