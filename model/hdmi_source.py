"""HDMI 1.4 source: TMDS character streams for whole frames."""

from dataclasses import dataclass

import numpy as np

from model import bch, tmds

PREAMBLE = 8
GUARD = 2
PACKET = 32
CONTROL_BEFORE_ISLAND = 4
CONTROL_AFTER_ISLAND = 4

VIDEO_CTL = (1, 0, 0, 0)
ISLAND_CTL = (1, 0, 1, 0)


@dataclass
class SourceTiming:
    h_active: int
    h_front: int
    h_sync: int
    h_back: int
    v_active: int
    v_front: int
    v_sync: int
    v_back: int
    hsync_active_high: bool = True
    vsync_active_high: bool = False

    @property
    def h_total(self):
        return self.h_active + self.h_front + self.h_sync + self.h_back

    @property
    def v_total(self):
        return self.v_active + self.v_front + self.v_sync + self.v_back


def reduced_blanking(h_active, v_active, v_blank=46):
    """CVT reduced-blanking style timing (160 pixels of horizontal blanking)."""
    return SourceTiming(h_active, 48, 32, 80, v_active, 3, 6, v_blank - 9)


@dataclass
class Packet:
    header: list
    payload: list
    header_parity: int = None
    subpacket_parities: list = None


class HdmiSource:
    """Builds the three channels of an HDMI stream, frame after frame.

    ``islands`` maps a line number of the frame to the packets sent in the
    horizontal blanking of that line, in one data island.
    """

    def __init__(self, timing):
        self.timing = timing
        self.encoders = [tmds.TmdsEncoder() for _ in range(3)]
        self.channels = [[], [], []]
        self._cache = [{} for _ in range(3)]

    def _sync(self, line, x):
        t = self.timing
        hsync = t.h_active + t.h_front <= x < t.h_active + t.h_front + t.h_sync
        # vsync changes with the leading edge of hsync
        sync_line = line if x >= t.h_active + t.h_front else line - 1
        sync_line %= t.v_total
        vsync = t.v_active + t.v_front <= sync_line < t.v_active + t.v_front + t.v_sync
        return int(hsync == t.hsync_active_high), int(vsync == t.vsync_active_high)

    def _video(self, channel, value):
        encoder = self.encoders[channel]
        key = (encoder.disparity, value)
        entry = self._cache[channel].get(key)
        if entry is None:
            entry = tmds.encode_video(value, encoder.disparity)
            self._cache[channel][key] = entry
        encoder.disparity = entry[1]
        return entry[0]

    def _control(self, hsync, vsync, ctl=(0, 0, 0, 0)):
        return (self.encoders[0].control(hsync, vsync),
                self.encoders[1].control(ctl[0], ctl[1]),
                self.encoders[2].control(ctl[2], ctl[3]))

    def _put(self, characters):
        for channel in range(3):
            self.channels[channel].append(characters[channel])

    def frame(self, pixels, islands=None):
        """Append one frame. ``pixels`` is v_active x h_active raw 24-bit values.

        The first frame of a stream is preceded by one blank line, so that
        its first active line has a video preamble like every later one.
        """
        t = self.timing
        pixels = np.asarray(pixels, dtype=np.int64)
        if pixels.shape != (t.v_active, t.h_active):
            raise ValueError("frame is %s, timing is %dx%d" % (pixels.shape, t.v_active,
                                                               t.h_active))
        islands = islands or {}
        if not self.channels[0]:
            self._line(t.v_total - 1, None, [])
        for line in range(t.v_total):
            self._line(line, pixels[line] if line < t.v_active else None,
                       islands.get(line, []))

    def _line(self, line, row, packets):
        t = self.timing
        x = 0

        # active video
        if row is not None:
            for value in row.tolist():
                self._put((self._video(0, value & 0xFF), self._video(1, (value >> 8) & 0xFF),
                           self._video(2, (value >> 16) & 0xFF)))
            x = t.h_active

        island_start = x + CONTROL_BEFORE_ISLAND
        body_start = island_start + PREAMBLE
        body = self._island_body(line, packets, body_start)
        next_active = (line + 1) % t.v_total < t.v_active
        lead_in = t.h_total - PREAMBLE - GUARD if next_active else t.h_total
        if body and body_start + len(body) + CONTROL_AFTER_ISLAND > lead_in:
            raise ValueError("data island does not fit in the blanking of line %d" % line)

        # blanking: control, data island, video preamble and guard band
        while x < t.h_total:
            hsync, vsync = self._sync(line, x)
            if body and body_start <= x < body_start + len(body):
                self._put(body[x - body_start])
            elif body and island_start <= x < body_start:
                self._put(self._control(hsync, vsync, ISLAND_CTL))
            elif x >= lead_in + PREAMBLE:
                self._put(tmds.VIDEO_GUARD_BAND)
            elif x >= lead_in:
                self._put(self._control(hsync, vsync, VIDEO_CTL))
            else:
                self._put(self._control(hsync, vsync))
            x += 1

    def _island_body(self, line, packets, start):
        """Leading guard band, packets and trailing guard band of one island."""
        if not packets:
            return []
        characters = []

        def guard(x):
            hsync, vsync = self._sync(line, x)
            return (tmds.TERC4[0xC | (vsync << 1) | hsync], tmds.ISLAND_GUARD_BAND,
                    tmds.ISLAND_GUARD_BAND)

        for _ in range(GUARD):
            characters.append(guard(start + len(characters)))
        for packet in packets:
            first = start + len(characters)
            nibbles = bch.packet_nibbles(packet.header, bch.split_payload(packet.payload),
                                         header_parity_byte=packet.header_parity,
                                         subpacket_parity_bytes=packet.subpacket_parities)
            for i in range(PACKET):
                hsync, vsync = self._sync(line, first + i)
                ch0 = (nibbles[0][i] & 0xC) | (vsync << 1) | hsync
                characters.append((tmds.TERC4[ch0], tmds.TERC4[nibbles[1][i]],
                                   tmds.TERC4[nibbles[2][i]]))
        for _ in range(GUARD):
            characters.append(guard(start + len(characters)))
        return characters

    def skewed(self, delays):
        """Channels with channel c delayed by delays[c] characters (at most 7)."""
        out = []
        for channel, delay in zip(self.channels, delays):
            filler = tmds.CONTROL_TOKENS[0]
            out.append([filler] * delay + channel[:len(channel) - delay])
        return out


def pack_words(channel):
    """Characters to 40-bit words, four per clock, the first in bits [9:0]."""
    if len(channel) % 4:
        raise ValueError("stream is not a whole number of clocks")
    return [channel[i] | channel[i + 1] << 10 | channel[i + 2] << 20 | channel[i + 3] << 30
            for i in range(0, len(channel), 4)]


def unpack_words(words):
    return [(word >> (10 * i)) & 0x3FF for word in words for i in range(4)]
