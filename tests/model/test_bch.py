import random

from model import bch, tmds


def serial_parity(bits):
    """Bit-serial ECC register of the HDMI packet encoder (G = 1 + x^6 + x^7 + x^8)."""
    ecc = 0
    for bit in bits:
        feedback = (ecc ^ bit) & 1
        ecc >>= 1
        if feedback:
            ecc ^= 0b10000011
    return ecc


def test_parity_matches_serial_register():
    rng = random.Random(11)
    for length in (24, 56):
        for _ in range(3000):
            bits = [rng.getrandbits(1) for _ in range(length)]
            assert bch.parity(bits) == serial_parity(bits)


def test_zero_message_and_single_errors():
    assert bch.header_parity([0, 0, 0]) == 0
    header = [0x82, 0x02, 0x0D]
    good = bch.header_parity(header)
    assert bch.check(header, good)
    for bit in range(24):
        broken = list(header)
        broken[bit // 8] ^= 1 << (bit % 8)
        assert not bch.check(broken, good)
    for bit in range(8):
        assert not bch.check(header, good ^ (1 << bit))


def test_packet_layout():
    header = [0x81, 0x01, 0x1B]
    payload = list(range(28))
    subpackets = bch.split_payload(payload)
    ch0, ch1, ch2 = bch.packet_nibbles(header, subpackets, hsync=1, vsync=0)
    assert len(ch0) == len(ch1) == len(ch2) == 32

    # first character has D3 low, the others high; sync in bits 1:0
    assert ch0[0] & 0x8 == 0
    assert all(n & 0x8 for n in ch0[1:])
    assert all(n & 0x3 == 0x1 for n in ch0)

    # header bits one per character, bit 0 of HB0 first, parity last
    header_bits = [(n >> 2) & 1 for n in ch0]
    assert header_bits[:8] == [(0x81 >> i) & 1 for i in range(8)]
    assert header_bits[24:] == [(bch.header_parity(header) >> i) & 1 for i in range(8)]

    # subpacket k: even bits on channel 1 bit k, odd bits on channel 2 bit k
    sp1 = subpackets[1]
    assert [(ch1[i] >> 1) & 1 for i in range(4)] == [(sp1[0] >> (2 * i)) & 1 for i in range(4)]
    assert [(ch2[i] >> 1) & 1 for i in range(4)] == [(sp1[0] >> (2 * i + 1)) & 1
                                                     for i in range(4)]

    restored, header_ok, restored_subpackets, subpackets_ok = bch.unpack_nibbles(ch0, ch1, ch2)
    assert restored == header and header_ok
    assert restored_subpackets == subpackets and subpackets_ok


def test_characters_are_terc4():
    characters = bch.packet_characters([0x82, 0x02, 0x0D], bch.split_payload([0] * 28))
    for channel in characters:
        assert all(tmds.decode_terc4(c) is not None for c in channel)


def test_bad_parity_is_reported():
    header = [0x82, 0x02, 0x0D]
    subpackets = bch.split_payload([1] * 28)
    nibbles = bch.packet_nibbles(header, subpackets, subpacket_parity_bytes=[0, 0, 0, 0])
    _, header_ok, _, subpackets_ok = bch.unpack_nibbles(*nibbles)
    assert header_ok and not subpackets_ok
