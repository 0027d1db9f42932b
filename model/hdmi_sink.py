"""HDMI 1.4 receiver model: deskew, period decoding, pixels and packets."""

from dataclasses import dataclass, field

from model import bch, packets, tmds
from model.hdmi_source import GUARD, PACKET, PREAMBLE

MAX_SKEW = 7


@dataclass
class ReceivedPacket:
    position: int
    header: list
    payload: list
    header_ok: bool
    subpackets_ok: bool
    kind: str
    content: object


@dataclass
class SinkCapture:
    skew: tuple = (0, 0, 0)
    lines: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    h_total: int = None
    h_active: int = None
    v_total: int = None
    v_active: int = None


def _is_control(character):
    return tmds.decode_control(character) is not None


def find_skew(channels):
    """Delay of each channel against the earliest one, from the first video guard band."""
    starts = []
    for channel, characters in enumerate(channels):
        guard = tmds.VIDEO_GUARD_BAND[channel]
        start = None
        for i in range(1, len(characters) - 1):
            if (characters[i] == guard and characters[i + 1] == guard
                    and _is_control(characters[i - 1])):
                # ch1 cannot tell an island guard band from a video one
                if channel == 1 and starts and abs(i - starts[0]) > MAX_SKEW:
                    continue
                start = i
                break
        if start is None:
            raise ValueError("no video guard band on channel %d" % channel)
        starts.append(start)
    earliest = min(starts)
    return tuple(start - earliest for start in starts)


def decode(channels):
    """Decode three channels of characters into a SinkCapture."""
    capture = SinkCapture()
    capture.skew = find_skew(channels)
    if max(capture.skew) > MAX_SKEW:
        capture.errors.append("skew %s is beyond %d characters" % (capture.skew, MAX_SKEW))
    aligned = [characters[delay:] for characters, delay in zip(channels, capture.skew)]
    length = min(len(c) for c in aligned)
    ch0, ch1, ch2 = (c[:length] for c in aligned)

    state = "control"
    preamble = None
    preamble_count = 0
    i = 0
    line_start = None
    line = None
    while i < length:
        c0, c1, c2 = ch0[i], ch1[i], ch2[i]
        if state == "video":
            if _is_control(c0) and _is_control(c1) and _is_control(c2):
                capture.lines.append((line_start, line))
                state = "control"
                continue
            line.append(tmds.decode_video(c2) << 16 | tmds.decode_video(c1) << 8
                        | tmds.decode_video(c0))
            i += 1
            continue

        controls = [tmds.decode_control(c) for c in (c0, c1, c2)]
        if all(controls):
            ctl = controls[1] + controls[2]
            if ctl == preamble:
                preamble_count += 1
            else:
                preamble, preamble_count = ctl, 1
            i += 1
            continue

        if preamble_count >= PREAMBLE and preamble == (1, 0, 0, 0):
            if (c0, c1, c2) != tmds.VIDEO_GUARD_BAND or ch0[i + 1:i + 2] != [c0]:
                capture.errors.append("%d: bad video guard band" % i)
            i += GUARD
            line_start = i
            line = []
            state = "video"
        elif preamble_count >= PREAMBLE and preamble == (1, 0, 1, 0):
            i = _island(capture, ch0, ch1, ch2, i)
        else:
            capture.errors.append("%d: period without a preamble" % i)
            i += 1
        preamble, preamble_count = None, 0

    if state == "video":
        capture.errors.append("stream ends inside active video")
    _frames(capture)
    return capture


def _island(capture, ch0, ch1, ch2, i):
    def is_guard(k):
        return (k < len(ch0) and ch1[k] == tmds.ISLAND_GUARD_BAND
                and ch2[k] == tmds.ISLAND_GUARD_BAND
                and (tmds.decode_terc4(ch0[k]) or 0) & 0xC == 0xC)

    if not (is_guard(i) and is_guard(i + 1)):
        capture.errors.append("%d: bad leading island guard band" % i)
    i += GUARD
    first = True
    while i < len(ch0) and not is_guard(i):
        nibbles = []
        broken = i + PACKET > len(ch0)
        for channel in (ch0, ch1, ch2):
            values = [tmds.decode_terc4(c) for c in channel[i:i + PACKET]]
            broken = broken or None in values
            nibbles.append([v or 0 for v in values] + [0] * (PACKET - len(values)))

        # bit 3 is low on the first character of an island only
        marks = [(n >> 3) & 1 for n in nibbles[0]]
        broken = broken or not all(marks[1:]) or (first and marks[0])

        header, header_ok, subpackets, subpackets_ok = bch.unpack_nibbles(*nibbles)
        payload = [byte for sp in subpackets for byte in sp]
        if broken:
            kind, content = "error", "structure"
        else:
            kind, content = packets.classify(header, payload, header_ok, subpackets_ok)
        capture.packets.append(ReceivedPacket(i, header, payload, header_ok, subpackets_ok,
                                              kind, content))
        first = False
        i += PACKET
    if not (is_guard(i) and is_guard(i + 1)):
        capture.errors.append("%d: bad trailing island guard band" % i)
    return i + GUARD


def _frames(capture):
    """Group lines into frames by the vertical-blank gap, and measure timing."""
    frames = []
    starts = []
    spacing = None
    previous = None
    for start, pixels in capture.lines:
        if previous is not None:
            gap = start - previous
            if spacing is None:
                spacing = gap
            if gap > spacing:
                frames.append([])
                starts.append(start)
            elif gap < spacing:
                spacing = gap
        else:
            frames.append([])
            starts.append(start)
        frames[-1].append(pixels)
        previous = start
    capture.frames = frames
    capture.h_total = spacing
    if capture.lines:
        capture.h_active = len(capture.lines[-1][1])
    if len(frames) > 1:
        capture.v_active = len(frames[-2])
        if spacing:
            capture.v_total = (starts[-1] - starts[-2]) // spacing
