from model import packets


def test_avi_infoframe():
    header, payload = packets.avi_infoframe(packets.YCBCR_422)
    assert header == [0x82, 0x02, 0x0D]
    assert len(payload) == 28
    assert (sum(header) + sum(payload)) % 256 == 0
    assert (payload[1] >> 5) & 3 == 1
    assert packets.classify(header, payload) == ("avi", 1)


def test_config_vsif_layout():
    header, payload = packets.config_vsif([(0x123, 0xA1B2C3D4), (0x020, 1)])
    assert header == [0x81, 0x01, 0x1B]
    assert payload[1:5] == [0x42, 0x4A, 0x4B, 2]
    assert payload[5:11] == [0x23, 0x01, 0xD4, 0xC3, 0xB2, 0xA1]
    assert payload[11:17] == [0x20, 0x00, 0x01, 0x00, 0x00, 0x00]
    assert payload[17:] == [0] * 11
    assert (sum(header) + sum(payload)) % 256 == 0
    assert packets.classify(header, payload) == ("config", [(0x123, 0xA1B2C3D4), (0x020, 1)])


def test_config_vsif_errors():
    header, payload = packets.config_vsif([(0x10, 5)])

    broken = list(payload)
    broken[7] ^= 1
    assert packets.classify(header, broken) == ("error", "checksum")

    for count in (0, 4):
        broken = list(payload)
        broken[0] = (broken[0] + payload[4] - count) & 0xFF
        broken[4] = count
        assert packets.checksum_ok(header, broken)
        assert packets.classify(header, broken) == ("error", "count")

    assert packets.classify(header, payload, header_ok=False)[0] == "error"
    assert packets.classify(header, payload, subpackets_ok=False)[0] == "error"


def test_other_packets_are_ignored():
    header, payload = packets.config_vsif([(0x10, 5)])
    other = list(payload)
    other[1:4] = [0x03, 0x0C, 0x00]
    other[0] = packets.checksum(header, other)
    assert packets.classify(header, other) == ("ignored", None)
    assert packets.classify([0x03, 0x00, 0x00], [5] * 28) == ("ignored", None)

    audio = [0x84, 0x01, 0x0A]
    payload = [0] * 28
    assert packets.classify(audio, payload) == ("error", "checksum")
    payload[0] = packets.checksum(audio, payload)
    assert packets.classify(audio, payload) == ("ignored", None)
