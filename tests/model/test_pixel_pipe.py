import numpy as np
import pytest

from model import config, pixel_pipe

KR, KB = 0.2126, 0.0722
KG = 1 - KR - KB


def bt709_limited(red, green, blue):
    """Full-range RGB in 0..1 to 8-bit limited-range Y, Cb, Cr."""
    luma = KR * red + KG * green + KB * blue
    y = round(16 + 219 * luma)
    cb = round(128 + 224 * (blue - luma) / (2 * (1 - KB)))
    cr = round(128 + 224 * (red - luma) / (2 * (1 - KR)))
    return y, cb, cr


def bt709_to_rgb(y, cb, cr):
    luma = (y - 16) / 219
    pb = (cb - 128) / 224
    pr = (cr - 128) / 224
    red = luma + 2 * (1 - KR) * pr
    blue = luma + 2 * (1 - KB) * pb
    green = (luma - KR * red - KB * blue) / KG
    return [min(255, max(0, 255 * c)) for c in (red, green, blue)]


COLOURS = {
    "black": (0, 0, 0), "white": (1, 1, 1), "grey": (0.5, 0.5, 0.5),
    "dark_grey": (0.25, 0.25, 0.25), "red": (1, 0, 0), "green": (0, 1, 0),
    "blue": (0, 0, 1), "yellow": (1, 1, 0), "cyan": (0, 1, 1), "magenta": (1, 0, 1),
}


def split(pixels):
    pixels = int(pixels)
    return [(pixels >> 16) & 0xFF, (pixels >> 8) & 0xFF, pixels & 0xFF]


def test_reset_coefficients_are_bt709():
    scale = 1024 * 255
    expected = [
        [2 * (1 - KR) * scale / 224, scale / 219, 0],
        [-2 * (1 - KR) * KR / KG * scale / 224, scale / 219, -2 * (1 - KB) * KB / KG * scale / 224],
        [0, scale / 219, 2 * (1 - KB) * scale / 224],
    ]
    for k in range(3):
        for j in range(3):
            assert abs(config.MATRIX_RESET[k][j] - expected[k][j]) <= 0.5


@pytest.mark.parametrize("name", sorted(COLOURS))
def test_reset_matrix_turns_bt709_into_rgb(name):
    red, green, blue = COLOURS[name]
    y, cb, cr = bt709_limited(red, green, blue)
    raw = np.array([[cr << 16 | y << 8 | cb]])
    out = split(pixel_pipe.process_frame(raw, pixel_pipe.YCBCR_444, dither_enable=False)[0, 0])

    exact = bt709_to_rgb(y, cb, cr)
    for got, want in zip(out, exact):
        assert abs(got - want) <= 1, (name, out, exact)
    for got, want in zip(out, (red, green, blue)):
        assert abs(got - 255 * want) <= 2, (name, out)


def test_grey_levels_are_exact():
    out = pixel_pipe.process_frame(np.array([[0x801080, 0x80EB80, 0x807E80]]),
                                   pixel_pipe.YCBCR_444, dither_enable=False)
    assert [split(p) for p in out[0]] == [[0, 0, 0], [255, 255, 255], [128, 128, 128]]


def test_rgb_is_identity_whatever_the_matrix():
    raw = np.arange(0, 1 << 24, 4099, dtype=np.int64)[:1024].reshape(8, 128)
    out = pixel_pipe.process_frame(raw, pixel_pipe.RGB, ((0, 0, 0),) * 3, (100, 100, 100))
    assert (out == raw).all()


def test_422_unpack_and_interpolation():
    luma = [0x123, 0x456, 0x789, 0xABC]
    chroma = [0x100, 0x300, 0x500, 0xFFF]
    raw = np.array([[(c >> 4) << 16 | (y >> 4) << 8 | (c & 0xF) << 4 | (y & 0xF)
                     for y, c in zip(luma, chroma)]])
    cr, y, cb = pixel_pipe.components(raw, pixel_pipe.YCBCR_422)
    assert list(y[0]) == luma
    assert list(cb[0]) == [0x100, 0x300, 0x500, 0x500]
    assert list(cr[0]) == [0x300, 0x300, (0x300 + 0xFFF + 1) >> 1, 0xFFF]


def test_444_components_shift_by_four():
    cr, y, cb = pixel_pipe.components(np.array([[0xF01080]]), pixel_pipe.YCBCR_444)
    assert (int(cr[0, 0]), int(y[0, 0]), int(cb[0, 0])) == (0xF00, 0x100, 0x800)


def test_matrix_rounds_and_clamps():
    coefficients = ((1024, 0, 0), (-1024, 0, 0), (0, 0, 512))
    offsets = (100, 50, 0)
    red, green, blue = pixel_pipe.matrix(np.array([4000, 10]), np.array([0, 0]),
                                         np.array([3, 1]), coefficients, offsets)
    assert list(red) == [4095, 110]
    assert list(green) == [0, 40]
    assert list(blue) == [2, 1]


def test_dither_pattern():
    # a value just below a step rounds up where the threshold reaches the gap
    for gap in range(1, 17):
        value = np.full((4, 4), 16 * 100 + 16 - gap)
        expected = np.where(pixel_pipe.BAYER >= gap, 101, 100)
        assert (pixel_pipe.dither(value, True) == expected).all()
    assert (pixel_pipe.dither(np.full((4, 4), 0x7F8), False) == 128).all()
    assert (pixel_pipe.dither(np.full((4, 4), 0x7F7), False) == 127).all()
    assert (pixel_pipe.dither(np.full((4, 4), 4095), True) == 255).all()
    assert list(pixel_pipe.dither(np.array([[0x7F8] * 8]), True)[0]) == [127, 128, 127, 128] * 2
