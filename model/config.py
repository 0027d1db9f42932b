"""Register map and configuration commit."""

from dataclasses import dataclass

SIDEBAND = 0
INPUT0 = 1
INPUT1 = 2
WRITERS = (SIDEBAND, INPUT0, INPUT1)


def field(value, width):
    """Two's complement field of a signed value."""
    return value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


MATRIX_RESET = ((1836, 1192, 0), (-546, 1192, -218), (0, 1192, 2163))
OFFSET_RESET = (-3970, 1230, -4624)


def matrix_registers(coefficients, offsets):
    """MATRIX0..MATRIX5 for a 3x3 coefficient set and three offsets."""
    flat = [coefficients[k][j] for k in range(3) for j in range(3)] + list(offsets)
    return [field(flat[2 * i], 14) | field(flat[2 * i + 1], 14) << 16 for i in range(6)]


def matrix_from_registers(registers):
    flat = []
    for word in registers:
        flat.append(signed(word, 14))
        flat.append(signed(word >> 16, 14))
    coefficients = tuple(tuple(flat[3 * k:3 * k + 3]) for k in range(3))
    return coefficients, tuple(flat[9:12])


@dataclass(frozen=True)
class Register:
    name: str
    access: str
    reset: int
    mask: int


# proportional shift 6, integral shift 5, 64-frame time-out, 4 frames to lock
LOCK_RESET = 0x0004_4056

_matrix_reset = matrix_registers(MATRIX_RESET, OFFSET_RESET)

REGISTERS = {
    0x000: Register("ID", "ro", 0x4B42_0001, 0xFFFF_FFFF),
    0x001: Register("CONTROL", "immediate", 0, 0x0000_0001),
    0x002: Register("SWITCH", "wo", 0, 0x0000_0001),
    0x003: Register("STATUS", "ro", 0, 0x0000_0FFF),
    0x004: Register("IRQ_STATUS", "rw1c", 0, 0x0000_00FF),
    0x005: Register("IRQ_ENABLE", "immediate", 0, 0x0000_00FF),
    0x006: Register("PACKET_ERRORS", "ro", 0, 0xFFFF_FFFF),
    0x007: Register("PHASE_ERROR", "ro", 0, 0x00FF_FFFF),
    0x008: Register("SOURCE0_H", "ro", 0, 0x3FFF_3FFF),
    0x009: Register("SOURCE0_V", "ro", 0, 0x0FFF_0FFF),
    0x00A: Register("SOURCE1_H", "ro", 0, 0x3FFF_3FFF),
    0x00B: Register("SOURCE1_V", "ro", 0, 0x0FFF_0FFF),
    0x00C: Register("SOURCE0_PERIOD", "ro", 0, 0x00FF_FFFF),
    0x00D: Register("SOURCE1_PERIOD", "ro", 0, 0x00FF_FFFF),
    0x00E: Register("LINE_LENGTH", "ro", 0x03F5_090F, 0xFFFF_FFFF),
    0x00F: Register("COMMIT", "commit", 0, 0x0000_0001),
    0x010: Register("PANEL_H", "shadowed", 0x02A8_0280, 0x0FFF_0FFF),
    0x011: Register("PANEL_V", "shadowed", 0x066E_0640, 0x0FFF_0FFF),
    0x012: Register("LINE_LENGTH_NOMINAL", "shadowed", 0x03F5_090F, 0xFFFF_FFFF),
    0x013: Register("SETPOINT", "shadowed", 0x0000_0440, 0x00FF_FFFF),
    0x014: Register("LOCK", "shadowed", LOCK_RESET, 0x00FF_FFFF),
    0x015: Register("TRIM_RANGE", "shadowed", 0x1443_0103, 0xFFFF_FFFF),
    0x016: Register("LINK_TRAIN", "shadowed", 0x03E8_03E8, 0xFFFF_FFFF),
    0x017: Register("WINDOW", "window", 0, 0x0003_FFFF),
    0x020: Register("MATRIX0", "shadowed", _matrix_reset[0], 0x3FFF_3FFF),
    0x021: Register("MATRIX1", "shadowed", _matrix_reset[1], 0x3FFF_3FFF),
    0x022: Register("MATRIX2", "shadowed", _matrix_reset[2], 0x3FFF_3FFF),
    0x023: Register("MATRIX3", "shadowed", _matrix_reset[3], 0x3FFF_3FFF),
    0x024: Register("MATRIX4", "shadowed", _matrix_reset[4], 0x3FFF_3FFF),
    0x025: Register("MATRIX5", "shadowed", _matrix_reset[5], 0x3FFF_3FFF),
    0x026: Register("PIPE", "shadowed", 1, 0x0000_0001),
    0x030: Register("MSA_H", "shadowed", 0x0070_0AA0, 0xFFFF_FFFF),
    0x031: Register("MSA_V", "shadowed", 0x002B_066E, 0xFFFF_FFFF),
    0x032: Register("MSA_SYNC", "shadowed", 0x8006_0020, 0xFFFF_FFFF),
    0x033: Register("MSA_SIZE", "shadowed", 0x0640_0A00, 0xFFFF_FFFF),
    0x034: Register("MSA_MVID", "shadowed", 0x0000_7F4A, 0x00FF_FFFF),
    0x035: Register("MSA_NVID", "shadowed", 0x0000_8000, 0x00FF_FFFF),
    0x036: Register("MSA_MISC", "shadowed", 0x0000_0020, 0x0000_FFFF),
}

ADDRESS = {register.name: address for address, register in REGISTERS.items()}


@dataclass
class Write:
    address: int
    data: int
    last: bool = False


PACKET_WRITABLE = ("shadowed", "immediate", "wo")
PACKET_LIST = 3
COPY_CYCLES = 27


class ConfigRegisters:
    """Active registers, one pending set per writer, and the vertical-blank copy.

    Call cycle() once per core cycle with that cycle's requests. A write
    that has to wait is refused (accepted False) and the caller offers it
    again in a later cycle, as sb_ready low or a held packet FIFO would.
    The model applies a copy in the cycle of the vertical-blank start and
    keeps the writers waiting until the copy sequence would end, so a read
    in those cycles may differ from the RTL, which may return either value.

    line_length_loaded is true after a cycle whose copy applied
    LINE_LENGTH_NOMINAL and false after the next, like the strobe on which
    the lock loop restarts.
    """

    def __init__(self):
        self.active = {address: register.reset for address, register in REGISTERS.items()
                       if register.access != "wo"}
        self.changed = {}
        self.lists = {INPUT0: [], INPUT1: []}
        self.commit_key = {writer: None for writer in WRITERS}
        self.release_cycle = None
        self.cycle_count = 0
        self.switch_requests = []
        self.line_length_loaded = False

    def read(self, address):
        register = REGISTERS.get(address)
        if register is None or register.access == "wo":
            return 0
        if register.access == "commit":
            return 1 if self.committed(SIDEBAND) else 0
        return self.active[address]

    def committed(self, writer):
        return self.commit_key[writer] is not None

    def has_changes(self, writer):
        return bool(self.changed) if writer == SIDEBAND else bool(self.lists[writer])

    def irq(self):
        return bool(self.active[ADDRESS["IRQ_STATUS"]] & self.active[ADDRESS["IRQ_ENABLE"]])

    def write_waits(self, writer, request):
        if not self.committed(writer):
            return False
        register = REGISTERS.get(request.address)
        if register is not None and register.access == "shadowed":
            return True
        return writer == SIDEBAND and register is not None and register.access == "commit"

    def cycle(self, sideband=None, packet0=None, packet1=None, vblank_start=False, events=0,
              misses=0):
        """One core cycle. Returns the accepted flags (sideband, packet0, packet1).

        ``sideband`` is a Write or ("read", address). Reads are answered by
        read() and always accepted. ``misses`` has bit 0 set for a line-window
        miss of input 0 in this cycle and bit 1 for input 1.
        """
        requests = {SIDEBAND: sideband, INPUT0: packet0, INPUT1: packet1}
        accepted = {}
        for writer, request in requests.items():
            if isinstance(request, Write):
                accepted[writer] = not self.write_waits(writer, request)
            else:
                accepted[writer] = request is not None

        # release after the copy sequence
        if self.release_cycle is not None and self.cycle_count >= self.release_cycle:
            for writer in WRITERS:
                if self.commit_key[writer] is not None and self.commit_key[writer][0] == "copied":
                    self.commit_key[writer] = None
            self.release_cycle = None

        # copy committed changes, earlier commits first
        self.line_length_loaded = False
        nominal = ADDRESS["LINE_LENGTH_NOMINAL"]
        if vblank_start and any(self.committed(w) for w in WRITERS) and self.release_cycle is None:
            order = sorted((key, writer) for writer, key in self.commit_key.items()
                           if key is not None)
            for _, writer in order:
                if writer == SIDEBAND:
                    applied = list(self.changed)
                    self.active.update(self.changed)
                    self.changed = {}
                else:
                    applied = [address for address, _ in self.lists[writer]]
                    for address, data in self.lists[writer]:
                        self.active[address] = data
                    self.lists[writer] = []
                if nominal in applied:
                    self.line_length_loaded = True
                self.commit_key[writer] = ("copied", writer)
            self.release_cycle = self.cycle_count + COPY_CYCLES - 1

        # writes, then commits; immediate writes by priority with the sideband last
        immediate = {}
        window_clear = 0
        for writer in (INPUT0, INPUT1, SIDEBAND):
            request = requests[writer]
            if not accepted[writer] or not isinstance(request, Write):
                continue
            register = REGISTERS.get(request.address)
            access = register.access if register is not None else None
            if writer != SIDEBAND and access not in PACKET_WRITABLE:
                access = None

            if access == "shadowed":
                data = request.data & register.mask
                if writer == SIDEBAND:
                    self.changed[request.address] = data
                else:
                    self.lists[writer].append((request.address, data))
                    del self.lists[writer][:-PACKET_LIST]
            elif access in ("immediate", "rw1c", "wo"):
                immediate[request.address] = request.data & register.mask
            elif access == "window":
                window_clear = request.data & 0x0003_0000

            commit = (request.last if writer != SIDEBAND
                      else access == "commit" and request.data & 1)
            if commit and not self.committed(writer) and self.has_changes(writer):
                self.commit_key[writer] = (self.cycle_count, writer)

        for address, data in immediate.items():
            name = REGISTERS[address].name
            if name == "SWITCH":
                self.switch_requests.append(data & 1)
            elif name == "IRQ_STATUS":
                self.active[address] &= ~data
            else:
                self.active[address] = data

        # an event wins over a clear in the same cycle
        irq_status = ADDRESS["IRQ_STATUS"]
        self.active[irq_status] |= events & REGISTERS[irq_status].mask

        # window misses: saturating counts and sticky bits, a miss wins over
        # a clear in the same cycle
        window = ADDRESS["WINDOW"]
        value = self.active[window] & ~window_clear
        for source in range(2):
            if misses >> source & 1:
                count = (value >> (8 * source)) & 0xFF
                if count < 0xFF:
                    value += 1 << (8 * source)
                value |= 1 << (16 + source)
        self.active[window] = value
        self.cycle_count += 1
        return accepted[SIDEBAND], accepted[INPUT0], accepted[INPUT1]

    def set_status(self, name, value):
        address = ADDRESS[name]
        self.active[address] = value & REGISTERS[address].mask

    def count_error(self, byte):
        """Saturating count in one byte of PACKET_ERRORS (0 input 0, 1 input 1,
        2 overflows, 3 underflows)."""
        address = ADDRESS["PACKET_ERRORS"]
        value = self.active[address]
        count = (value >> (8 * byte)) & 0xFF
        if count < 0xFF:
            value += 1 << (8 * byte)
        self.active[address] = value

    def matrix(self):
        words = [self.active[ADDRESS["MATRIX%d" % i]] for i in range(6)]
        return matrix_from_registers(words)
