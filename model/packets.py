"""InfoFrames that the bridge reads: the AVI InfoFrame and the configuration VSIF."""

AVI_HEADER = (0x82, 0x02, 0x0D)
CONFIG_HEADER = (0x81, 0x01, 0x1B)
CONFIG_IDENTIFIER = (0x42, 0x4A, 0x4B)

RGB = 0
YCBCR_422 = 1
YCBCR_444 = 2


def checksum(header, payload):
    """PB0 that makes HB0..HB2 and PB0..PB27 sum to 0 modulo 256."""
    total = sum(header) + sum(payload[1:28])
    return (-total) & 0xFF


def checksum_ok(header, payload):
    return (sum(header) + sum(payload[:28])) & 0xFF == 0


def avi_infoframe(colour_format, colorimetry=2):
    """Header and PB0..PB27 of an AVI InfoFrame (BT.709 colorimetry by default)."""
    payload = [0] * 28
    payload[1] = (colour_format & 3) << 5
    payload[2] = (colorimetry & 3) << 6 | 0x08
    payload[0] = checksum(AVI_HEADER, payload)
    return list(AVI_HEADER), payload


def config_vsif(writes):
    """Header and PB0..PB27 of a configuration packet with 1 to 3 (address, data) writes."""
    if not 1 <= len(writes) <= 3:
        raise ValueError("a configuration packet carries 1 to 3 writes")
    payload = [0] * 28
    payload[1:4] = CONFIG_IDENTIFIER
    payload[4] = len(writes)
    for k, (address, data) in enumerate(writes):
        base = 5 + 6 * k
        payload[base] = address & 0xFF
        payload[base + 1] = (address >> 8) & 0x0F
        for i in range(4):
            payload[base + 2 + i] = (data >> (8 * i)) & 0xFF
    payload[0] = checksum(CONFIG_HEADER, payload)
    return list(CONFIG_HEADER), payload


def classify(header, payload, header_ok=True, subpackets_ok=True):
    """What a receive path does with one packet.

    Returns ("avi", colour_format), ("config", writes), ("error", reason)
    or ("ignored", None). A BCH error counts whatever the type, and every
    InfoFrame (HB0 bit 7) must have a good checksum. An AVI colour format
    of 3 is returned as it is, and the receiver keeps its old format.
    """
    if not header_ok:
        return "error", "header"
    if not subpackets_ok:
        return "error", "subpacket"

    header = tuple(header[:3])
    if header[0] & 0x80 and not checksum_ok(header, payload):
        return "error", "checksum"

    if header[0] == AVI_HEADER[0]:
        return "avi", (payload[1] >> 5) & 3

    if header == CONFIG_HEADER and tuple(payload[1:4]) == CONFIG_IDENTIFIER:
        count = payload[4]
        if not 1 <= count <= 3:
            return "error", "count"
        writes = []
        for k in range(count):
            base = 5 + 6 * k
            address = payload[base] | (payload[base + 1] & 0x0F) << 8
            data = sum(payload[base + 2 + i] << (8 * i) for i in range(4))
            writes.append((address, data))
        return "config", writes

    return "ignored", None
