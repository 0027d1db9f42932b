"""TMDS, TERC4 and guard-band characters of an HDMI 1.4 link."""

CONTROL_TOKENS = (0b1101010100, 0b0010101011, 0b0101010100, 0b1010101011)

TERC4 = (
    0b1010011100, 0b1001100011, 0b1011100100, 0b1011100010,
    0b0101110001, 0b0100011110, 0b0110001110, 0b0100111100,
    0b1011001100, 0b0100111001, 0b0110011100, 0b1011000110,
    0b1010001110, 0b1001110001, 0b0101100011, 0b1011000011,
)

VIDEO_GUARD_BAND = (0b1011001100, 0b0100110011, 0b1011001100)
ISLAND_GUARD_BAND = 0b0100110011

_TERC4_VALUE = {code: value for value, code in enumerate(TERC4)}
_CONTROL_VALUE = {code: value for value, code in enumerate(CONTROL_TOKENS)}


def _ones(value):
    return bin(value).count("1")


def _minimize(data):
    ones = _ones(data)
    use_xnor = ones > 4 or (ones == 4 and not data & 1)
    word = data & 1
    for i in range(1, 8):
        bit = ((word >> (i - 1)) ^ (data >> i)) & 1
        if use_xnor:
            bit ^= 1
        word |= bit << i
    if not use_xnor:
        word |= 1 << 8
    return word


def encode_video(data, disparity):
    """Encode one byte, returns (character, new running disparity)."""
    q_m = _minimize(data & 0xFF)
    q_m8 = (q_m >> 8) & 1
    ones = _ones(q_m & 0xFF)
    zeros = 8 - ones

    if disparity == 0 or ones == zeros:
        if q_m8:
            return (1 << 8) | (q_m & 0xFF), disparity + ones - zeros
        return (1 << 9) | (~q_m & 0xFF), disparity + zeros - ones

    if (disparity > 0 and ones > zeros) or (disparity < 0 and zeros > ones):
        character = (1 << 9) | (q_m8 << 8) | (~q_m & 0xFF)
        return character, disparity + 2 * q_m8 + zeros - ones
    character = (q_m8 << 8) | (q_m & 0xFF)
    return character, disparity - 2 * (1 - q_m8) + ones - zeros


def decode_video(character):
    data = character & 0xFF
    if character & (1 << 9):
        data ^= 0xFF
    out = data & 1
    for i in range(1, 8):
        bit = ((data >> i) ^ (data >> (i - 1))) & 1
        if not character & (1 << 8):
            bit ^= 1
        out |= bit << i
    return out


class TmdsEncoder:
    """One channel's encoder. The running disparity clears outside video."""

    def __init__(self):
        self.disparity = 0

    def video(self, data):
        character, self.disparity = encode_video(data, self.disparity)
        return character

    def control(self, c0, c1):
        self.disparity = 0
        return CONTROL_TOKENS[(c1 << 1) | c0]

    def terc4(self, nibble):
        self.disparity = 0
        return TERC4[nibble & 0xF]


def decode_control(character):
    """(c0, c1) of a control token, or None."""
    value = _CONTROL_VALUE.get(character)
    if value is None:
        return None
    return value & 1, value >> 1


def decode_terc4(character):
    return _TERC4_VALUE.get(character)


def classify(character, channel):
    """Return the kinds a character can be on a channel.

    A TMDS decoder cannot tell video from TERC4 by the code alone, so the
    caller picks using the period it is in.
    """
    kinds = []
    if character in _CONTROL_VALUE:
        kinds.append("control")
    if character in _TERC4_VALUE:
        kinds.append("terc4")
    if character == VIDEO_GUARD_BAND[channel]:
        kinds.append("video_guard")
    if channel != 0 and character == ISLAND_GUARD_BAND:
        kinds.append("island_guard")
    return kinds
