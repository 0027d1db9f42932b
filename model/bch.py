"""HDMI packet BCH codes and data island packet layout."""

from model import tmds

# 1 + x^6 + x^7 + x^8
GENERATOR = (1 << 8) | (1 << 7) | (1 << 6) | 1


def bytes_to_bits(data):
    """Bits in wire order, bit 0 of the first byte first."""
    return [(byte >> i) & 1 for byte in data for i in range(8)]


def parity(bits):
    """BCH parity byte of a message, bit j is sent j-th after the message.

    The first message bit is the highest-degree coefficient, and the parity
    is x^8 M(x) mod G(x) with its x^7 term sent first.
    """
    remainder = 0
    for bit in bits:
        remainder = (remainder << 1) | bit
        if remainder & (1 << 8):
            remainder ^= GENERATOR
    for _ in range(8):
        remainder <<= 1
        if remainder & (1 << 8):
            remainder ^= GENERATOR
    return sum(((remainder >> (7 - j)) & 1) << j for j in range(8))


def header_parity(header):
    """BCH(32,24) parity of HB0..HB2."""
    return parity(bytes_to_bits(header))


def subpacket_parity(subpacket):
    """BCH(64,56) parity of seven subpacket bytes."""
    return parity(bytes_to_bits(subpacket))


def check(data, parity_byte):
    return parity(bytes_to_bits(data)) == parity_byte


def split_payload(payload):
    """PB0..PB27 as four seven-byte subpackets."""
    payload = list(payload) + [0] * (28 - len(payload))
    return [payload[7 * k:7 * k + 7] for k in range(4)]


def packet_nibbles(header, subpackets, hsync=0, vsync=0,
                   header_parity_byte=None, subpacket_parity_bytes=None):
    """TERC4 nibbles of one 32-character packet, as three lists (ch0, ch1, ch2).

    Parity bytes default to the correct ones. Passing others builds a
    packet that a receiver must reject.
    """
    if header_parity_byte is None:
        header_parity_byte = header_parity(header)
    if subpacket_parity_bytes is None:
        subpacket_parity_bytes = [subpacket_parity(sp) for sp in subpackets]

    header_bits = bytes_to_bits(list(header) + [header_parity_byte])
    subpacket_bits = [bytes_to_bits(list(sp) + [p])
                      for sp, p in zip(subpackets, subpacket_parity_bytes)]

    ch0, ch1, ch2 = [], [], []
    for i in range(32):
        first = 0 if i == 0 else 1
        ch0.append((first << 3) | (header_bits[i] << 2) | (vsync << 1) | hsync)
        ch1.append(sum(subpacket_bits[k][2 * i] << k for k in range(4)))
        ch2.append(sum(subpacket_bits[k][2 * i + 1] << k for k in range(4)))
    return ch0, ch1, ch2


def packet_characters(header, subpackets, hsync=0, vsync=0, **kwargs):
    nibbles = packet_nibbles(header, subpackets, hsync, vsync, **kwargs)
    return tuple([tmds.TERC4[n] for n in channel] for channel in nibbles)


def unpack_nibbles(ch0, ch1, ch2):
    """Inverse of packet_nibbles: header, parities and subpackets with checks.

    Returns (header, header_ok, subpackets, subpackets_ok).
    """
    header_bits = [(n >> 2) & 1 for n in ch0]
    subpacket_bits = [[0] * 64 for _ in range(4)]
    for i in range(32):
        for k in range(4):
            subpacket_bits[k][2 * i] = (ch1[i] >> k) & 1
            subpacket_bits[k][2 * i + 1] = (ch2[i] >> k) & 1

    def to_bytes(bits):
        return [sum(bits[8 * b + i] << i for i in range(8)) for b in range(len(bits) // 8)]

    header_bytes = to_bytes(header_bits)
    header = header_bytes[:3]
    header_ok = check(header, header_bytes[3])
    subpackets = []
    subpackets_ok = True
    for bits in subpacket_bits:
        sp = to_bytes(bits)
        subpackets.append(sp[:7])
        subpackets_ok = subpackets_ok and check(sp[:7], sp[7])
    return header, header_ok, subpackets, subpackets_ok
