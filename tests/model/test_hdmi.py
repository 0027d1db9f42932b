import numpy as np

from model import hdmi_sink, hdmi_source, packets, tmds
from model.hdmi_source import HdmiSource, Packet, SourceTiming

TIMING = SourceTiming(h_active=64, h_front=8, h_sync=8, h_back=80,
                      v_active=6, v_front=1, v_sync=2, v_back=3)


def frame(seed):
    return np.random.default_rng(seed).integers(0, 1 << 24, size=(6, 64))


def test_round_trip_with_packets_and_skew():
    first, second = frame(1), frame(2)
    avi = Packet(*packets.avi_infoframe(packets.YCBCR_444))
    vsif = Packet(*packets.config_vsif([(0x020, 0x0123_4567), (0x00F, 1)]))
    source = HdmiSource(TIMING)
    source.frame(first, {7: [avi, vsif]})
    source.frame(second, {2: [avi]})

    capture = hdmi_sink.decode(source.skewed((2, 0, 7)))
    assert capture.errors == []
    assert capture.skew == (2, 0, 7)
    assert len(capture.frames) == 2
    assert (np.array(capture.frames[0]) == first).all()
    assert (np.array(capture.frames[1]) == second).all()
    assert (capture.h_total, capture.h_active) == (160, 64)
    assert (capture.v_total, capture.v_active) == (12, 6)
    assert [(p.kind, p.content) for p in capture.packets] == [
        ("avi", 2), ("config", [(0x020, 0x0123_4567), (0x00F, 1)]), ("avi", 2)]


def test_stream_structure():
    source = HdmiSource(TIMING)
    source.frame(frame(3))
    ch0, ch1, ch2 = source.channels
    h_total = TIMING.h_total
    assert len(ch0) == h_total * (TIMING.v_total + 1)

    # the line before an active line ends in preamble and guard band
    line = ch1[:h_total]
    assert line[-2:] == [tmds.VIDEO_GUARD_BAND[1]] * 2
    assert [tmds.decode_control(c) for c in line[-10:-2]] == [(1, 0)] * 8
    assert [tmds.decode_control(c) for c in ch2[h_total - 10:h_total - 2]] == [(0, 0)] * 8

    # hsync is active high and vsync active low in this timing
    syncs = [tmds.decode_control(c) for c in ch0[h_total + 64:2 * h_total - 10]]
    assert (1, 1) in syncs and (0, 1) in syncs


def test_bad_packet_is_counted():
    header, payload = packets.config_vsif([(0x010, 1)])
    source = HdmiSource(TIMING)
    source.frame(frame(4), {8: [Packet(header, payload, header_parity=0)]})
    source.frame(frame(5))
    capture = hdmi_sink.decode(source.channels)
    assert [p.kind for p in capture.packets] == ["error"]
    assert not capture.packets[0].header_ok


def test_broken_packet_structure_is_counted():
    header, payload = packets.config_vsif([(0x010, 1)])
    source = HdmiSource(TIMING)
    source.frame(frame(6), {8: [Packet(header, payload)], 9: [Packet(header, payload)]})
    source.frame(frame(7))
    starts = []
    for line in (9, 10):
        first = line * TIMING.h_total
        starts.append(next(i for i in range(first, first + TIMING.h_total)
                            if source.channels[1][i] == tmds.ISLAND_GUARD_BAND) + 2)

    # a control token inside the packet, and bit 3 low after the first character
    source.channels[2][starts[0] + 5] = tmds.CONTROL_TOKENS[0]
    nibble = tmds.decode_terc4(source.channels[0][starts[1] + 5])
    source.channels[0][starts[1] + 5] = tmds.TERC4[nibble & 0x7]

    capture = hdmi_sink.decode(source.channels)
    assert [(p.kind, p.content) for p in capture.packets] == [("error", "structure")] * 2


def test_reduced_blanking_matches_the_panel():
    timing = hdmi_source.reduced_blanking(2560, 1600)
    assert (timing.h_total, timing.v_total) == (2720, 1646)


def test_words_hold_four_characters():
    characters = list(range(8))
    words = hdmi_source.pack_words(characters)
    assert words == [0 | 1 << 10 | 2 << 20 | 3 << 30, 4 | 5 << 10 | 6 << 20 | 7 << 30]
    assert hdmi_source.unpack_words(words) == characters
