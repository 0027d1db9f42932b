"""eDP main link: 8b/10b, scrambler and a lane-stream decoder."""

from dataclasses import dataclass, field

import numpy as np

LANES = 4
SYMBOLS_PER_CLOCK = 4
TU_SYMBOLS = 64

# 5b/6b and 3b/4b codes as abcdei and fghj strings, (RD-, RD+)
_CODE_6B = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
_CODE_6B_K28 = ("001111", "110000")

_CODE_4B = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
_CODE_4B_A7 = ("0111", "1000")
_CODE_4B_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}

K_CODES = {
    "K28.0": 0x1C, "K28.1": 0x3C, "K28.2": 0x5C, "K28.3": 0x7C, "K28.4": 0x9C,
    "K28.5": 0xBC, "K28.6": 0xDC, "K28.7": 0xFC, "K23.7": 0xF7, "K27.7": 0xFB,
    "K29.7": 0xFD, "K30.7": 0xFE,
}

BS = K_CODES["K28.5"]
SR = K_CODES["K28.0"]
BE = K_CODES["K27.7"]
FS = K_CODES["K30.7"]
FE = K_CODES["K23.7"]
SS = K_CODES["K28.2"]
SE = K_CODES["K29.7"]

CONTROL_NAMES = {BS: "BS", SR: "SR", BE: "BE", FS: "FS", FE: "FE", SS: "SS", SE: "SE"}

D10_2 = 0x4A
D11_6 = 0xCB
TPS2_PATTERN = ((BS, True), (D11_6, False), (BS, True), (D11_6, False)) + ((D10_2, False),) * 6

VBID_VERTICAL_BLANK = 0x01
VBID_NO_VIDEO = 0x08
VBID_AUDIO_MUTE = 0x10
IDLE_VBID = VBID_VERTICAL_BLANK | VBID_NO_VIDEO | VBID_AUDIO_MUTE
IDLE_PERIOD = 2048
SR_INTERVAL = 512


def _bits(text):
    return sum(int(bit) << i for i, bit in enumerate(text))


def _ones(text):
    return text.count("1")


def encode_symbol(value, is_control, disparity):
    """8b/10b code of one byte. ``disparity`` is -1 or +1.

    Returns (symbol, new disparity), with bit a of the code in bit 0.
    """
    low = value & 0x1F
    high = value >> 5
    side = 0 if disparity < 0 else 1

    if is_control:
        if value not in CONTROL_VALUES:
            raise ValueError("K%d.%d is not a control code" % (low, high))
        six = _CODE_6B_K28[side] if low == 28 else _CODE_6B[low][side]
    else:
        six = _CODE_6B[low][side]
    if _ones(six) != 3:
        disparity = -disparity
    side = 0 if disparity < 0 else 1

    if is_control:
        four = _CODE_4B_K[high][side]
    elif high == 7 and ((disparity < 0 and low in (17, 18, 20))
                        or (disparity > 0 and low in (11, 13, 14))):
        four = _CODE_4B_A7[side]
    else:
        four = _CODE_4B[high][side]
    if _ones(four) != 2:
        disparity = -disparity

    return _bits(six) | (_bits(four) << 6), disparity


CONTROL_VALUES = frozenset(K_CODES.values())

_DECODE = ({}, {})
for _value in range(256):
    for _side, _start in ((0, -1), (1, 1)):
        _code, _end = encode_symbol(_value, False, _start)
        _DECODE[_side][_code] = (_value, False, _end)
for _value in CONTROL_VALUES:
    for _side, _start in ((0, -1), (1, 1)):
        _code, _end = encode_symbol(_value, True, _start)
        _DECODE[_side][_code] = (_value, True, _end)


class CodeError(Exception):
    pass


def decode_symbol(symbol, disparity):
    """Returns (value, is_control, new disparity).

    ``disparity`` 0 accepts either running disparity, as after a link that
    was off. A code that is valid only for the other disparity raises
    CodeError, as does a code that is not in the tables.
    """
    sides = (0, 1) if disparity == 0 else ((0,) if disparity < 0 else (1,))
    for side in sides:
        entry = _DECODE[side].get(symbol)
        if entry is not None:
            return entry
    if symbol in _DECODE[0] or symbol in _DECODE[1]:
        raise CodeError("disparity error on 0x%03x" % symbol)
    raise CodeError("invalid code 0x%03x" % symbol)


def symbol_name(value, is_control):
    if is_control:
        for name, code in K_CODES.items():
            if code == value:
                return name
    return "D%d.%d" % (value & 0x1F, value >> 5)


class Scrambler:
    """x^16 + x^5 + x^4 + x^3 + 1, output on bit 15, shifting left."""

    def __init__(self):
        self.state = 0xFFFF

    def reset(self):
        self.state = 0xFFFF

    def _step(self):
        out = (self.state >> 15) & 1
        self.state = (self.state << 1) & 0xFFFF
        if out:
            self.state ^= 0x0039
        return out

    def scramble(self, value):
        out = 0
        for i in range(8):
            out |= (((value >> i) & 1) ^ self._step()) << i
        return out

    def advance(self):
        for _ in range(8):
            self._step()

    def symbol(self, value, is_control):
        """Apply the link's rule to one symbol and return what is sent."""
        if is_control and value == SR:
            self.reset()
            return value
        if is_control:
            self.advance()
            return value
        return self.scramble(value)


# Transmit side, used to build reference streams for the decoder

def pack_lane_words(lanes):
    """Per-lane symbol lists to per-lane lists of 40-bit words, symbol 0 in [9:0]."""
    words = []
    for symbols in lanes:
        if len(symbols) % SYMBOLS_PER_CLOCK:
            raise ValueError("lane stream is not a whole number of clocks")
        words.append([sum(symbols[4 * c + s] << (10 * s) for s in range(4))
                      for c in range(len(symbols) // 4)])
    return words


def unpack_lane_words(words):
    return [[(word >> (10 * s)) & 0x3FF for word in lane for s in range(4)] for lane in words]


def gf16_multiply(a, b):
    """Product in GF(16) with field polynomial x^4 + x + 1."""
    product = 0
    for i in range(4):
        if (b >> i) & 1:
            product ^= a << i
    for bit in (6, 5, 4):
        if (product >> bit) & 1:
            product ^= 0b10011 << (bit - 4)
    return product


# g(x) = (x + 1)(x + alpha) = x^2 + alpha^4 x + alpha
RS_GENERATOR = (1, 0x3, 0x2)


def rs_parity(message):
    """Parity byte of the packet code over message bytes in wire order.

    Nibbles go low first, and the first is the highest power of x. The
    parity holds the x term of m(x) x^2 mod g(x) in its low nibble and the
    constant term in its high nibble.
    """
    nibbles = [n for byte in message for n in (byte & 0xF, byte >> 4)]
    work = nibbles + [0, 0]
    for i in range(len(nibbles)):
        coefficient = work[i]
        work[i + 1] ^= gf16_multiply(coefficient, RS_GENERATOR[1])
        work[i + 2] ^= gf16_multiply(coefficient, RS_GENERATOR[2])
    return work[-2] | work[-1] << 4


def sdp_parity_bytes(header, data):
    """Header and data parity byte of each lane."""
    header_parity = [rs_parity([header[lane]]) for lane in range(LANES)]
    data_parity = [rs_parity([data[4 * j + lane] for j in range(4)]) for lane in range(LANES)]
    return header_parity, data_parity


VSC_HEADER = (0x00, 0x07, 0x02, 0x08)
VSC_DATA = (0x01,) + (0x00,) * 15


@dataclass
class Msa:
    mvid: int
    nvid: int
    htotal: int
    vtotal: int
    hstart: int
    vstart: int
    hsp: int
    hsw: int
    vsp: int
    vsw: int
    hwidth: int
    vheight: int
    misc0: int
    misc1: int

    def lane_bytes(self):
        mvid = [(self.mvid >> 16) & 0xFF, (self.mvid >> 8) & 0xFF, self.mvid & 0xFF]
        return [
            mvid + [self.htotal >> 8, self.htotal & 0xFF, self.vtotal >> 8, self.vtotal & 0xFF,
                    (self.hsp << 7) | (self.hsw >> 8), self.hsw & 0xFF],
            mvid + [self.hstart >> 8, self.hstart & 0xFF, self.vstart >> 8, self.vstart & 0xFF,
                    (self.vsp << 7) | (self.vsw >> 8), self.vsw & 0xFF],
            mvid + [self.hwidth >> 8, self.hwidth & 0xFF, self.vheight >> 8, self.vheight & 0xFF,
                    0, 0],
            mvid + [(self.nvid >> 16) & 0xFF, (self.nvid >> 8) & 0xFF, self.nvid & 0xFF,
                    self.misc0, self.misc1, 0],
        ]

    @classmethod
    def from_lane_bytes(cls, lanes):
        def word(b0, b1):
            return (b0 << 8) | b1
        return cls(
            mvid=(lanes[0][0] << 16) | (lanes[0][1] << 8) | lanes[0][2],
            nvid=(lanes[3][3] << 16) | (lanes[3][4] << 8) | lanes[3][5],
            htotal=word(lanes[0][3], lanes[0][4]), vtotal=word(lanes[0][5], lanes[0][6]),
            hsp=lanes[0][7] >> 7, hsw=word(lanes[0][7] & 0x7F, lanes[0][8]),
            hstart=word(lanes[1][3], lanes[1][4]), vstart=word(lanes[1][5], lanes[1][6]),
            vsp=lanes[1][7] >> 7, vsw=word(lanes[1][7] & 0x7F, lanes[1][8]),
            hwidth=word(lanes[2][3], lanes[2][4]), vheight=word(lanes[2][5], lanes[2][6]),
            misc0=lanes[3][6], misc1=lanes[3][7],
        )

    @classmethod
    def from_registers(cls, msa_h, msa_v, msa_sync, msa_size, mvid, nvid, misc):
        return cls(
            mvid=mvid & 0xFFFFFF, nvid=nvid & 0xFFFFFF,
            htotal=msa_h & 0xFFFF, hstart=msa_h >> 16,
            vtotal=msa_v & 0xFFFF, vstart=msa_v >> 16,
            hsw=msa_sync & 0x7FFF, hsp=(msa_sync >> 15) & 1,
            vsw=(msa_sync >> 16) & 0x7FFF, vsp=msa_sync >> 31,
            hwidth=msa_size & 0xFFFF, vheight=msa_size >> 16,
            misc0=misc & 0xFF, misc1=(misc >> 8) & 0xFF,
        )


class LaneStreamBuilder:
    """Reference transmitter that writes the four lanes symbol by symbol.

    It follows the symbol rules of the interface but chooses its own line
    layout and a fixed number of data symbols per transfer unit, so it is
    a source of legal streams for the decoder, not a copy of the RTL.
    """

    def __init__(self):
        self.lanes = [[] for _ in range(LANES)]
        self.disparity = [-1] * LANES
        self.scrambler = Scrambler()
        self.blanking_count = 0
        self.mvid = 0
        self.maud = 0

    def clocks(self):
        return len(self.lanes[0]) // SYMBOLS_PER_CLOCK

    def _position(self):
        return len(self.lanes[0]) % SYMBOLS_PER_CLOCK

    def column(self, values, is_control, scramble=True):
        """One symbol position on all lanes. ``values`` is one byte per lane or one for all."""
        if isinstance(values, int):
            values = [values] * LANES
        if scramble:
            sent = []
            state = self.scrambler.state
            for value in values:
                self.scrambler.state = state
                sent.append(self.scrambler.symbol(value, is_control))
        else:
            sent = list(values)
        for lane in range(LANES):
            code, self.disparity[lane] = encode_symbol(sent[lane], is_control,
                                                       self.disparity[lane])
            self.lanes[lane].append(code)

    def fill_clock(self):
        while self._position():
            self.column(0, False)

    def off(self, clocks):
        for lane in self.lanes:
            lane.extend([0] * (SYMBOLS_PER_CLOCK * clocks))
        self.scrambler.reset()

    def tps1(self, clocks):
        self.scrambler.reset()
        self.blanking_count = 0
        for _ in range(SYMBOLS_PER_CLOCK * clocks):
            self.column(D10_2, False, scramble=False)

    def tps2(self, clocks):
        self.scrambler.reset()
        self.blanking_count = 0
        for i in range(SYMBOLS_PER_CLOCK * clocks):
            value, control = TPS2_PATTERN[i % len(TPS2_PATTERN)]
            self.column(value, control, scramble=False)

    def blanking_sequence(self, vbid):
        if self._position():
            raise ValueError("a blanking sequence starts at symbol 0")
        self.blanking_count += 1
        start = SR if self.blanking_count % SR_INTERVAL == 0 else BS
        self.column(start, True)
        self.column(vbid, False)
        self.column(self.mvid & 0xFF, False)
        self.column(self.maud & 0xFF, False)

    def idle(self, clocks):
        for clock in range(clocks):
            if clock % IDLE_PERIOD == 0:
                self.blanking_sequence(IDLE_VBID)
            else:
                for _ in range(SYMBOLS_PER_CLOCK):
                    self.column(0, False)

    def secondary(self, lane_bytes):
        """SS, SS, one list of data bytes per lane, SE, padded to a clock."""
        self.fill_clock()
        self.column(SS, True)
        self.column(SS, True)
        for i in range(len(lane_bytes[0])):
            self.column([lane_bytes[lane][i] for lane in range(LANES)], False)
        self.column(SE, True)
        self.fill_clock()

    def vsc_sdp(self):
        header_parity, data_parity = sdp_parity_bytes(VSC_HEADER, VSC_DATA)
        lane_bytes = []
        for lane in range(LANES):
            lane_bytes.append([VSC_HEADER[lane], header_parity[lane]]
                              + [VSC_DATA[4 * j + lane] for j in range(4)]
                              + [data_parity[lane]])
        self.secondary(lane_bytes)

    def active_pixels(self, pixels, tu_data_symbols):
        """BE, the line's pixels in transfer units, and fill to the clock end."""
        pixels = [int(p) for p in pixels]
        if len(pixels) % LANES:
            raise ValueError("line width must be a multiple of four")
        if tu_data_symbols % 3 or not 0 < tu_data_symbols < TU_SYMBOLS:
            raise ValueError("data symbols per transfer unit must be a multiple of 3 below 64")

        while self._position() != 3:
            self.column(0, False)
        self.column(BE, True)

        lane_data = [[] for _ in range(LANES)]
        for index, pixel in enumerate(pixels):
            lane_data[index % LANES] += [(pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF]

        total = len(lane_data[0])
        sent = 0
        while sent < total:
            count = min(tu_data_symbols, total - sent)
            for i in range(sent, sent + count):
                self.column([lane_data[lane][i] for lane in range(LANES)], False)
            sent += count
            if sent < total:
                self._fill(TU_SYMBOLS - count)
            else:
                self._fill((SYMBOLS_PER_CLOCK - self._position()) % SYMBOLS_PER_CLOCK)

    def _fill(self, count):
        if count == 1:
            self.column(FE, True)
        elif count > 1:
            self.column(FS, True)
            for _ in range(count - 2):
                self.column(0, False)
            self.column(FE, True)

    def video_start(self, clocks):
        """First clocks of video mode: a blanking sequence, then scrambled 0x00."""
        self.blanking_sequence(VBID_AUDIO_MUTE | VBID_VERTICAL_BLANK)
        for _ in range(SYMBOLS_PER_CLOCK * (clocks - 1)):
            self.column(0, False)

    def video_frame(self, frame, line_clocks, blank_lines, msa=None, tu_data_symbols=48,
                    sdp=False):
        """One frame: active lines, then vertical-blank lines with MSA and SDP.

        An active line takes ``line_clocks`` clocks from the clock of its BE
        and a vertical-blank line as many from its blanking sequence.
        """
        frame = np.atleast_2d(frame)
        height = frame.shape[0]
        if msa is not None:
            self.mvid = msa.mvid
        for row in range(height):
            start = self.clocks()
            self.active_pixels(frame[row], tu_data_symbols)
            last = row == height - 1
            self.blanking_sequence(VBID_AUDIO_MUTE | (VBID_VERTICAL_BLANK if last else 0))
            self._pad_line(start, line_clocks)

        for line in range(blank_lines):
            start = self.clocks()
            self.blanking_sequence(VBID_AUDIO_MUTE | VBID_VERTICAL_BLANK)
            if line == 0 and msa is not None:
                self.secondary(msa.lane_bytes())
            if line == 0 and sdp:
                self.vsc_sdp()
            self._pad_line(start, line_clocks)

    def _pad_line(self, start, line_clocks):
        end = start + line_clocks
        if self.clocks() > end:
            raise ValueError("line does not fit in %d clocks" % line_clocks)
        while self.clocks() < end:
            for _ in range(SYMBOLS_PER_CLOCK):
                self.column(0, False)

    def words(self):
        return pack_lane_words(self.lanes)


# Receive side

@dataclass
class Line:
    clock: int
    pixels: list
    vbid: int = None


@dataclass
class Secondary:
    clock: int
    kind: str
    lane_bytes: list
    msa: Msa = None
    header: list = None
    data: list = None
    parity: list = None
    parity_ok: bool = None


@dataclass
class LinkCapture:
    modes: list = field(default_factory=list)
    blanking: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    secondary: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    def msa(self):
        return [packet.msa for packet in self.secondary if packet.kind == "msa"]

    def sdp(self):
        return [packet for packet in self.secondary if packet.kind == "sdp"]


class LaneStreamDecoder:
    """Parses four lane streams, clock by clock, into modes, lines, frames and packets."""

    def __init__(self):
        self.capture = LinkCapture()
        self.disparity = [0] * LANES
        self.scrambler = Scrambler()
        self.state = "unknown"
        self.clock = 0
        self.mode = None
        self.stream_mode = "stream"
        self.blanking_count = None
        self.frame_rows = None
        self.frame_complete = False
        self.pending_line = None

    def error(self, text):
        self.capture.errors.append("clock %d: %s" % (self.clock, text))

    def _set_mode(self, mode):
        modes = self.capture.modes
        if modes and modes[-1][0] == mode:
            modes[-1][2] += 1
            return
        modes.append([mode, self.clock, 1])
        self.mode = mode

    def feed(self, lane_words, enable=True):
        """Decode one clock, one 40-bit word per lane."""
        raw = [[(word >> (10 * s)) & 0x3FF for s in range(SYMBOLS_PER_CLOCK)]
               for word in lane_words]

        if not enable or all(symbol == 0 for lane in raw for symbol in lane):
            self._set_mode("off")
            self.stream_mode = "stream"
            self.blanking_count = 0
            self.disparity = [0] * LANES
            self.scrambler.reset()
            self.state = "unknown"
            self.clock += 1
            return

        decoded = []
        for lane in range(LANES):
            symbols = []
            for symbol in raw[lane]:
                try:
                    value, control, self.disparity[lane] = decode_symbol(symbol,
                                                                         self.disparity[lane])
                except CodeError as problem:
                    self.error("lane %d: %s" % (lane, problem))
                    value, control = 0, False
                    self.disparity[lane] = 0
                symbols.append((value, control))
            decoded.append(symbols)

        training = self._training(decoded)
        if training:
            self._set_mode(training)
            self.stream_mode = "stream"
            self.blanking_count = 0
            self.scrambler.reset()
            self.state = "unknown"
            self.clock += 1
            return
        for position in range(SYMBOLS_PER_CLOCK):
            column = [decoded[lane][position] for lane in range(LANES)]
            self._column(column, position)
        self._set_mode(self.stream_mode)
        self.clock += 1

    def _training(self, decoded):
        symbols = [decoded[lane][s] for lane in range(LANES) for s in range(SYMBOLS_PER_CLOCK)]
        if all(symbol == (D10_2, False) for symbol in symbols):
            return "tps2" if self.mode == "tps2" else "tps1"
        allowed = {(BS, True), (D11_6, False), (D10_2, False)}
        if self.state == "unknown" and all(symbol in allowed for symbol in symbols):
            lane0 = decoded[0]
            if any(lane0[s] == (BS, True) and s + 2 < 4 and lane0[s + 2] == (BS, True)
                   for s in range(SYMBOLS_PER_CLOCK)) or self.mode == "tps2":
                return "tps2"
        return None

    def _column(self, column, position):
        controls = [control for _, control in column]
        if any(controls) and not all(controls):
            self.error("control symbol on some lanes only at symbol %d" % position)
        control = controls[0]
        values = [value for value, _ in column]

        if control:
            if len(set(values)) != 1:
                self.error("different control symbols across lanes")
            self.scrambler.symbol(values[0], True)
            self._control(values[0], position)
            return

        data = []
        state = self.scrambler.state
        for value in values:
            self.scrambler.state = state
            data.append(self.scrambler.scramble(value))
        self._data(data, position)

    def _control(self, value, position):
        name = CONTROL_NAMES.get(value)
        if name in ("BS", "SR"):
            if position != 0:
                self.error("%s at symbol %d" % (name, position))
            self._count_blanking(name)
            if self.state in ("active", "fill"):
                self._end_line()
            elif self.state == "secondary":
                self.error("blanking sequence inside a secondary packet")
            self.blanking = [name, self.clock, []]
            self.state = "blanking_sequence"
        elif name == "BE":
            if position != 3:
                self.error("BE at symbol %d" % position)
            if self.state not in ("blank", "unknown"):
                self.error("BE in state %s" % self.state)
            self.line_data = [[] for _ in range(LANES)]
            self.line_clock = self.clock
            self.line_position = -1
            self.tu_data = 0
            self.tu_filled = False
            self.state = "active"
        elif name == "FS":
            self._line_symbol()
            if self.state != "active":
                self.error("FS in state %s" % self.state)
            self.tu_filled = True
            self.state = "fill"
        elif name == "FE":
            self._line_symbol()
            if self.state not in ("active", "fill"):
                self.error("FE in state %s" % self.state)
            self.tu_filled = True
            self.state = "active"
        elif name == "SS":
            if self.state == "blank":
                if position != 0:
                    self.error("SS at symbol %d" % position)
                self.packet = (self.clock, [[] for _ in range(LANES)])
                self.state = "secondary_start"
            elif self.state == "secondary_start":
                self.state = "secondary"
            else:
                self.error("SS in state %s" % self.state)
        elif name == "SE":
            if self.state != "secondary":
                self.error("SE in state %s" % self.state)
            else:
                self._end_secondary()
            self.state = "blank"
        else:
            self.error("unexpected control symbol 0x%02x" % value)

    def _count_blanking(self, name):
        # every 512th blanking sequence since training is SR
        if self.blanking_count is None:
            if name == "SR":
                self.blanking_count = 0
            return
        self.blanking_count += 1
        expected = "SR" if self.blanking_count % SR_INTERVAL == 0 else "BS"
        if name != expected:
            self.error("%s where %s belongs" % (name, expected))

    def _line_symbol(self):
        if self.state not in ("active", "fill"):
            return
        self.line_position += 1
        if self.line_position and self.line_position % TU_SYMBOLS == 0:
            if self.state == "fill":
                self.error("fill runs past the end of a transfer unit")
            self._close_tu()

    def _close_tu(self):
        if self.tu_data % 3:
            self.error("transfer unit with %d data symbols" % self.tu_data)
        self.tu_data = 0
        self.tu_filled = False

    def _data(self, data, position):
        if self.state == "blanking_sequence":
            self.blanking[2].append(data)
            if len(self.blanking[2]) == 3:
                self._end_blanking()
        elif self.state == "active":
            self._line_symbol()
            if self.tu_filled:
                self.error("pixel data after fill in a transfer unit")
            for lane in range(LANES):
                self.line_data[lane].append(data[lane])
            self.tu_data += 1
        elif self.state == "fill":
            self._line_symbol()
            if any(data):
                self.error("fill data is not 0x00")
        elif self.state == "secondary":
            for lane in range(LANES):
                self.packet[1][lane].append(data[lane])
        elif self.state == "secondary_start":
            self.error("data between SS and SS")
        elif self.state == "blank":
            if any(data):
                self.error("blanking data is not 0x00")

    def _end_line(self):
        if self.state == "fill":
            self.error("line ends inside fill")
        if self.tu_data % 3:
            self.error("last transfer unit with %d data symbols" % self.tu_data)
        counts = {len(lane) for lane in self.line_data}
        if len(counts) != 1 or next(iter(counts)) % 3:
            self.error("lanes carry %s pixel symbols" % sorted(counts))
        per_lane = min(counts) // 3
        pixels = []
        for m in range(per_lane):
            for lane in range(LANES):
                red, green, blue = self.line_data[lane][3 * m:3 * m + 3]
                pixels.append((red << 16) | (green << 8) | blue)
        self.pending_line = Line(self.line_clock, pixels)
        self.capture.lines.append(self.pending_line)

    def _end_blanking(self):
        name, clock, data = self.blanking
        vbid = data[0][0]
        for lane in range(1, LANES):
            if data[0][lane] != vbid:
                self.error("VB-ID differs across lanes")
        mvid = data[1][0]
        maud = data[2][0]
        self.capture.blanking.append((clock, name, vbid, mvid, maud))

        self.stream_mode = "idle" if vbid & VBID_NO_VIDEO else "video"

        line = self.pending_line
        self.pending_line = None
        if line is not None:
            line.vbid = vbid
            if self.frame_rows is None:
                self.frame_rows = []
                self.frame_complete = False
            self.frame_rows.append(line.pixels)
        if vbid & VBID_VERTICAL_BLANK:
            if self.frame_rows:
                self.capture.frames.append((self.frame_complete, self.frame_rows))
            self.frame_rows = []
            self.frame_complete = True
        self.state = "blank"

    def _end_secondary(self):
        clock, lanes = self.packet
        counts = {len(lane) for lane in lanes}
        if len(counts) != 1:
            self.error("secondary packet lanes differ in length")
        count = min(counts)
        if count == 9:
            self.capture.secondary.append(Secondary(clock, "msa", lanes,
                                                    msa=Msa.from_lane_bytes(lanes)))
        elif count == 7:
            header = [lanes[k][0] for k in range(LANES)]
            data = [0] * 16
            for k in range(LANES):
                for j in range(4):
                    data[4 * j + k] = lanes[k][2 + j]
            parity = [[lanes[k][1] for k in range(LANES)], [lanes[k][6] for k in range(LANES)]]
            parity_ok = [list(p) for p in sdp_parity_bytes(header, data)] == parity
            if not parity_ok:
                self.error("SDP parity bytes %s" % parity)
            self.capture.secondary.append(Secondary(clock, "sdp", lanes, header=header,
                                                    data=data, parity=parity,
                                                    parity_ok=parity_ok))
        else:
            self.error("secondary packet with %d data symbols per lane" % count)

    def frames(self, complete_only=True):
        """Captured frames as arrays, in order."""
        out = []
        for complete, rows in self.capture.frames:
            if complete or not complete_only:
                out.append(np.array(rows, dtype=np.int64))
        return out


def decode_stream(lane_words, enables=None):
    """Decode per-lane lists of 40-bit words. Returns the decoder."""
    decoder = LaneStreamDecoder()
    for clock in range(len(lane_words[0])):
        enable = True if enables is None else enables[clock]
        decoder.feed([lane_words[lane][clock] for lane in range(LANES)], enable)
    return decoder
