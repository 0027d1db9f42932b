import random

from model import tmds

# HDMI 1.4 TERC4 table, q_out[9:0] for D3..D0 = 0..15
TERC4_TABLE = [0x29C, 0x263, 0x2E4, 0x2E2, 0x171, 0x11E, 0x18E, 0x13C,
               0x2CC, 0x139, 0x19C, 0x2C6, 0x28E, 0x271, 0x163, 0x2C3]

# DVI control tokens for (C1, C0) = 00, 01, 10, 11
CONTROL_TABLE = [0x354, 0x0AB, 0x154, 0x2AB]


def transitions(word, width=10):
    return sum(((word >> i) ^ (word >> (i + 1))) & 1 for i in range(width - 1))


def test_terc4_table():
    assert list(tmds.TERC4) == TERC4_TABLE
    for value, code in enumerate(TERC4_TABLE):
        assert tmds.decode_terc4(code) == value
        assert bin(code).count("1") in (4, 5, 6)


def test_control_tokens():
    encoder = tmds.TmdsEncoder()
    for c1 in (0, 1):
        for c0 in (0, 1):
            code = encoder.control(c0, c1)
            assert code == CONTROL_TABLE[c1 << 1 | c0]
            assert tmds.decode_control(code) == (c0, c1)
            assert transitions(code) >= 7


def test_guard_bands():
    assert tmds.VIDEO_GUARD_BAND == (0x2CC, 0x133, 0x2CC)
    assert tmds.ISLAND_GUARD_BAND == 0x133
    assert tmds.classify(0x133, 1) == ["video_guard", "island_guard"]
    assert tmds.classify(0x2CC, 0) == ["terc4", "video_guard"]


def test_known_video_codes():
    # 0x00 and 0xFF from a cleared disparity, then the black sequence
    assert tmds.encode_video(0x00, 0) == (0x100, -8)
    assert tmds.encode_video(0xFF, 0) == (0x200, -8)
    codes = []
    disparity = 0
    for _ in range(4):
        code, disparity = tmds.encode_video(0x00, disparity)
        codes.append(code)
    assert codes == [0x100, 0x3FF, 0x100, 0x3FF]


def test_video_round_trip_and_balance():
    rng = random.Random(5)
    disparity = 0
    for _ in range(20000):
        value = rng.getrandbits(8)
        code, disparity = tmds.encode_video(value, disparity)
        assert tmds.decode_video(code) == value
        assert transitions(code & 0x1FF, 9) <= 5
        assert tmds.decode_control(code) is None
        assert -10 <= disparity <= 10


def test_every_value_from_every_disparity():
    for disparity in range(-10, 11, 2):
        for value in range(256):
            code, _ = tmds.encode_video(value, disparity)
            assert tmds.decode_video(code) == value
