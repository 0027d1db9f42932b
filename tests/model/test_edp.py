import numpy as np
import pytest

from model import edp

# 8b/10b code groups as abcdei fghj, for a running disparity of - and +
CODE_TABLE = {
    ("D0.0", 0x00, False): ("100111 0100", "011000 1011"),
    ("D3.0", 0x03, False): ("110001 1011", "110001 0100"),
    ("D7.7", 0xE7, False): ("111000 1110", "000111 0001"),
    ("D10.2", 0x4A, False): ("010101 0101", "010101 0101"),
    ("D11.6", 0xCB, False): ("110100 0110", "110100 0110"),
    ("D11.7", 0xEB, False): ("110100 1110", "110100 1000"),
    ("D17.7", 0xF1, False): ("100011 0111", "100011 0001"),
    ("D21.5", 0xB5, False): ("101010 1010", "101010 1010"),
    ("D31.7", 0xFF, False): ("101011 0001", "010100 1110"),
    ("K28.0", 0x1C, True): ("001111 0100", "110000 1011"),
    ("K28.2", 0x5C, True): ("001111 0101", "110000 1010"),
    ("K28.5", 0xBC, True): ("001111 1010", "110000 0101"),
    ("K28.7", 0xFC, True): ("001111 1000", "110000 0111"),
    ("K23.7", 0xF7, True): ("111010 1000", "000101 0111"),
    ("K27.7", 0xFB, True): ("110110 1000", "001001 0111"),
    ("K29.7", 0xFD, True): ("101110 1000", "010001 0111"),
    ("K30.7", 0xFE, True): ("011110 1000", "100001 0111"),
}

# scrambler output for a data stream of zeros after reset
SCRAMBLER_START = [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def code(text):
    bits = text.replace(" ", "")
    return sum(int(bit) << i for i, bit in enumerate(bits))


@pytest.mark.parametrize("key", sorted(CODE_TABLE))
def test_code_table(key):
    name, value, control = key
    for disparity, text in zip((-1, 1), CODE_TABLE[key]):
        symbol, _ = edp.encode_symbol(value, control, disparity)
        assert symbol == code(text), name
        assert edp.decode_symbol(symbol, disparity)[:2] == (value, control)
    assert edp.symbol_name(value, control) == name


def test_control_names():
    assert (edp.BS, edp.SR, edp.BE, edp.FS, edp.FE, edp.SS, edp.SE) == (
        0xBC, 0x1C, 0xFB, 0xFE, 0xF7, 0x5C, 0xFD)


def test_every_code_round_trips_with_balance():
    rng = np.random.default_rng(3)
    disparity = -1
    balance = 0
    symbols = [(int(v), False) for v in rng.integers(0, 256, 4000)]
    symbols += [(v, True) for v in edp.CONTROL_VALUES] * 20
    rng.shuffle(symbols)
    for value, control in symbols:
        symbol, next_disparity = edp.encode_symbol(value, control, disparity)
        ones = bin(symbol).count("1")
        assert ones in (4, 5, 6)
        balance += 2 * ones - 10
        assert balance in (0, 2)
        assert (balance == 2) == (next_disparity > 0)
        assert edp.decode_symbol(symbol, disparity) == (value, control, next_disparity)
        disparity = next_disparity


def test_decoder_rejects_bad_codes():
    k28_5_plus = code(CODE_TABLE[("K28.5", 0xBC, True)][1])
    with pytest.raises(edp.CodeError, match="disparity"):
        edp.decode_symbol(k28_5_plus, -1)
    with pytest.raises(edp.CodeError, match="invalid"):
        edp.decode_symbol(0, -1)


def test_scrambler_sequence_and_sr():
    scrambler = edp.Scrambler()
    assert [scrambler.scramble(0) for _ in range(8)] == SCRAMBLER_START

    scrambler.reset()
    assert scrambler.symbol(edp.BS, True) == edp.BS
    assert scrambler.symbol(0, False) == SCRAMBLER_START[1]
    assert scrambler.symbol(edp.SR, True) == edp.SR
    assert scrambler.symbol(0, False) == SCRAMBLER_START[0]


MSA = edp.Msa.from_registers(0x0070_0AA0, 0x002B_066E, 0x8006_0020, 0x0640_0A00,
                             0x7F4A, 0x8000, 0x20)


def build(frames, sdp_on_last=False):
    builder = edp.LaneStreamBuilder()
    builder.off(2)
    builder.tps1(8)
    builder.tps2(8)
    builder.idle(5)
    for index, frame in enumerate(frames):
        builder.video_frame(frame, line_clocks=60, blank_lines=3, msa=MSA,
                            sdp=sdp_on_last and index == len(frames) - 1)
    return builder


def test_lane_stream_round_trip():
    rng = np.random.default_rng(7)
    frames = [rng.integers(0, 1 << 24, size=(4, 128)) for _ in range(2)]
    builder = build(frames, sdp_on_last=True)
    decoder = edp.decode_stream(builder.words())
    capture = decoder.capture

    assert capture.errors == []
    assert [m[0] for m in capture.modes] == ["off", "tps1", "tps2", "idle", "video"]
    assert [m[2] for m in capture.modes[:3]] == [2, 8, 8]
    out = decoder.frames()
    assert len(out) == 2
    assert all((a == b).all() for a, b in zip(out, frames))

    assert capture.blanking[0][1:] == ("BS", 0x19, 0, 0)
    vbids = [line.vbid for line in capture.lines]
    assert vbids == [0x10, 0x10, 0x10, 0x11] * 2
    assert capture.msa() == [MSA, MSA]
    assert MSA.htotal == 2720 and MSA.vtotal == 1646 and MSA.hwidth == 2560
    assert MSA.hsp == 0 and MSA.vsp == 1 and MSA.vsw == 6

    sdp = capture.sdp()
    assert len(sdp) == 1
    assert sdp[0].header == [0x00, 0x07, 0x02, 0x08]
    assert sdp[0].data == [0x01] + [0] * 15
    assert sdp[0].parity == [list(VSC_HEADER_PARITY), list(VSC_DATA_PARITY)]
    assert sdp[0].parity_ok
    assert [mvid for _, _, _, mvid, _ in capture.blanking[1:]] == [0x4A] * 14


# VSC packet parity of each lane, from the transmitter section
VSC_HEADER_PARITY = (0x00, 0x16, 0xCE, 0x5D)
VSC_DATA_PARITY = (0x98, 0x00, 0x00, 0x00)

# powers of alpha in GF(16) with x^4 + x + 1
ALPHA_POWERS = [1, 2, 4, 8, 3, 6, 12, 11, 5, 10, 7, 14, 15, 13, 9]


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    log = {value: power for power, value in enumerate(ALPHA_POWERS)}
    return ALPHA_POWERS[(log[a] + log[b]) % 15]


def evaluate(codeword, point):
    nibbles = [n for byte in codeword for n in (byte & 0xF, byte >> 4)]
    total = 0
    for nibble in nibbles:
        total = gf_multiply(total, point) ^ nibble
    return total


def test_sdp_parity_table():
    header_parity, data_parity = edp.sdp_parity_bytes(edp.VSC_HEADER, edp.VSC_DATA)
    assert tuple(header_parity) == VSC_HEADER_PARITY
    assert tuple(data_parity) == VSC_DATA_PARITY


def test_packet_codewords_have_the_generator_roots():
    rng = np.random.default_rng(4)
    for length in (1, 4):
        for _ in range(500):
            message = [int(b) for b in rng.integers(0, 256, length)]
            codeword = message + [edp.rs_parity(message)]
            assert evaluate(codeword, 1) == 0
            assert evaluate(codeword, 2) == 0
            broken = list(codeword)
            broken[0] ^= 1 << int(rng.integers(0, 8))
            assert evaluate(broken, 1) or evaluate(broken, 2)


def test_sr_replaces_every_512th_bs():
    builder = edp.LaneStreamBuilder()
    builder.tps2(3)
    builder.video_start(2)
    builder.video_frame(np.zeros((1, 8), dtype=np.int64), line_clocks=8, blank_lines=600)
    capture = edp.decode_stream(builder.words()).capture
    assert capture.errors == []
    names = [name for _, name, _, _, _ in capture.blanking]
    assert names.count("SR") == 1 and names[511] == "SR"

    builder = edp.LaneStreamBuilder()
    builder.tps2(3)
    builder.blanking_count = 5
    builder.video_frame(np.zeros((1, 8), dtype=np.int64), line_clocks=8, blank_lines=600)
    capture = edp.decode_stream(builder.words()).capture
    assert [error.split(": ")[1] for error in capture.errors] == [
        "SR where BS belongs", "BS where SR belongs"]


def test_transfer_units():
    builder = edp.LaneStreamBuilder()
    builder.idle(1)
    builder.video_frame(np.arange(2 * 128).reshape(2, 128), line_clocks=40, blank_lines=1,
                        tu_data_symbols=45)
    lane = [edp.decode_symbol(s, 0)[:2] for s in builder.lanes[0]]
    start = next(i for i, s in enumerate(lane) if s == (edp.BE, True))
    assert start % 4 == 3
    unit = lane[start + 1:start + 65]
    assert all(not control for _, control in unit[:45])
    assert unit[45] == (edp.FS, True) and unit[63] == (edp.FE, True)
    # 96 pixel symbols: 45 + 45 + 6, then fill to the end of the clock
    last = lane[start + 129:start + 129 + 8]
    assert [c for _, c in last[:6]] == [False] * 6
    assert last[6] == (edp.FS, True) and last[7] == (edp.FE, True)
    assert lane[start + 137] == (edp.BS, True)


def test_decoder_reports_broken_streams():
    rng = np.random.default_rng(9)
    frame = rng.integers(0, 1 << 24, size=(2, 64))

    builder = build([frame])
    words = builder.words()
    words[2][40] ^= 0x3FF
    assert edp.decode_stream(words).capture.errors

    # pixel data after a fill inside one transfer unit
    builder = edp.LaneStreamBuilder()
    builder.idle(1)
    for _ in range(3):
        builder.column(0, False)
    builder.column(edp.BE, True)
    for value in range(12):
        builder.column(value, False)
    builder.column(edp.FE, True)
    for value in range(3):
        builder.column(value, False)
    builder.fill_clock()
    builder.blanking_sequence(0x11)
    capture = edp.decode_stream(builder.words()).capture
    assert any("after fill" in error for error in capture.errors)

    # a VSC packet with a wrong data parity byte on lane 2
    builder = edp.LaneStreamBuilder()
    builder.idle(1)
    lanes = [[edp.VSC_HEADER[k], VSC_HEADER_PARITY[k]]
             + [edp.VSC_DATA[4 * j + k] for j in range(4)] + [VSC_DATA_PARITY[k]]
             for k in range(4)]
    lanes[2][6] ^= 0x10
    builder.secondary(lanes)
    capture = edp.decode_stream(builder.words()).capture
    assert not capture.sdp()[0].parity_ok
    assert any("SDP parity" in error for error in capture.errors)


def test_lane_words_hold_symbol_zero_low():
    words = edp.pack_lane_words([[1, 2, 3, 4]] * 4)
    assert words[0] == [1 | 2 << 10 | 3 << 20 | 4 << 30]
    assert edp.unpack_lane_words(words)[3] == [1, 2, 3, 4]
