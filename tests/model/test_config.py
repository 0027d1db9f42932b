from model import config
from model.config import ADDRESS, ConfigRegisters, Write

RESET_VALUES = {
    0x000: 0x4B42_0001, 0x001: 0, 0x003: 0, 0x004: 0, 0x005: 0, 0x006: 0, 0x007: 0,
    0x008: 0, 0x009: 0, 0x00A: 0, 0x00B: 0, 0x00C: 0, 0x00D: 0, 0x00E: 0x03F5_090F,
    0x014: 0x0004_4056,
    0x00F: 0, 0x010: 0x02A8_0280, 0x011: 0x066E_0640, 0x012: 0x03F5_090F,
    0x013: 0x0000_0440, 0x015: 0x1443_0103, 0x016: 0x03E8_03E8, 0x017: 0, 0x026: 1,
    0x030: 0x0070_0AA0, 0x031: 0x002B_066E, 0x032: 0x8006_0020, 0x033: 0x0640_0A00,
    0x034: 0x0000_7F4A, 0x035: 0x0000_8000, 0x036: 0x0000_0020,
    # BT.709 matrix C00..C22 and offsets as 14-bit fields
    0x020: 0x04A8_072C, 0x021: 0x3DDE_0000, 0x022: 0x3F26_04A8, 0x023: 0x04A8_0000,
    0x024: 0x307E_0873, 0x025: 0x2DF0_04CE,
}


def idle(registers, cycles=1, **kwargs):
    for _ in range(cycles):
        registers.cycle(**kwargs)


def copy(registers):
    """A vertical-blank start and the cycles of the copy sequence."""
    registers.cycle(vblank_start=True)
    idle(registers, config.COPY_CYCLES)


def test_reset_values():
    registers = ConfigRegisters()
    for address, value in RESET_VALUES.items():
        assert registers.read(address) == value, hex(address)
    assert registers.read(0x002) == 0
    assert registers.read(0x018) == 0
    assert registers.read(0xFFF) == 0
    assert registers.matrix() == (config.MATRIX_RESET, config.OFFSET_RESET)


def test_immediate_and_read_only():
    registers = ConfigRegisters()
    registers.cycle(sideband=Write(ADDRESS["IRQ_ENABLE"], 0x1FF))
    assert registers.read(ADDRESS["IRQ_ENABLE"]) == 0xFF
    registers.cycle(sideband=Write(ADDRESS["ID"], 0))
    registers.cycle(sideband=Write(0x017, 5))
    assert registers.read(ADDRESS["ID"]) == 0x4B42_0001
    assert registers.read(0x017) == 0


def test_shadowed_write_waits_for_commit_and_copy():
    registers = ConfigRegisters()
    setpoint = ADDRESS["SETPOINT"]
    registers.cycle(sideband=Write(setpoint, 0x123))
    assert registers.read(setpoint) == 0x440
    copy(registers)
    assert registers.read(setpoint) == 0x440

    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert registers.read(ADDRESS["COMMIT"]) == 1
    assert registers.read(setpoint) == 0x440

    # shadowed writes and commits wait, reads and immediate writes do not
    assert registers.cycle(sideband=Write(setpoint, 0x456)) == (False, False, False)
    assert registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))[0] is False
    assert registers.cycle(sideband=Write(ADDRESS["CONTROL"], 1))[0] is True
    assert registers.cycle(sideband=("read", setpoint))[0] is True

    registers.cycle(vblank_start=True)
    assert registers.read(setpoint) == 0x123
    assert registers.read(ADDRESS["COMMIT"]) == 1
    for _ in range(config.COPY_CYCLES - 1):
        assert registers.cycle(sideband=Write(setpoint, 0x456))[0] is False
    assert registers.cycle(sideband=Write(setpoint, 0x456))[0] is True
    assert registers.read(ADDRESS["COMMIT"]) == 0


def test_commit_without_changes_is_ignored():
    registers = ConfigRegisters()
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert registers.read(ADDRESS["COMMIT"]) == 0
    registers.cycle(packet0=Write(ADDRESS["CONTROL"], 1, last=True))
    assert not registers.committed(config.INPUT0)
    assert registers.read(ADDRESS["CONTROL"]) == 1


def test_commit_in_vblank_cycle_waits_a_frame():
    registers = ConfigRegisters()
    registers.cycle(sideband=Write(ADDRESS["PIPE"], 0))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1), vblank_start=True)
    assert registers.read(ADDRESS["PIPE"]) == 1
    copy(registers)
    assert registers.read(ADDRESS["PIPE"]) == 0


def test_partial_change_of_one_writer_is_not_applied_by_another():
    registers = ConfigRegisters()
    registers.cycle(packet0=Write(ADDRESS["MATRIX0"], 0x1111))
    registers.cycle(packet0=Write(ADDRESS["MATRIX1"], 0x2222))
    registers.cycle(sideband=Write(ADDRESS["PIPE"], 0))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    copy(registers)
    assert registers.read(ADDRESS["PIPE"]) == 0
    assert registers.read(ADDRESS["MATRIX0"]) == RESET_VALUES[0x020]

    registers.cycle(packet0=Write(ADDRESS["MATRIX2"], 0x3333, last=True))
    assert registers.cycle(packet0=Write(ADDRESS["MATRIX3"], 0))[1] is False
    copy(registers)
    assert [registers.read(ADDRESS["MATRIX%d" % i]) for i in range(3)] == [0x1111, 0x2222,
                                                                           0x3333]


def test_committed_packet_input_passes_immediate_writes():
    registers = ConfigRegisters()
    registers.cycle(packet1=Write(ADDRESS["SETPOINT"], 7, last=True))
    assert registers.committed(config.INPUT1)
    assert registers.cycle(packet1=Write(ADDRESS["SETPOINT"], 8))[2] is False
    assert registers.cycle(packet1=Write(ADDRESS["IRQ_ENABLE"], 3, last=True))[2] is True
    assert registers.read(ADDRESS["IRQ_ENABLE"]) == 3


def test_packet_writes_that_are_dropped():
    registers = ConfigRegisters()
    registers.cycle(events=0xFF)
    registers.cycle(packet0=Write(ADDRESS["IRQ_STATUS"], 0xFF))
    registers.cycle(packet0=Write(ADDRESS["ID"], 0))
    assert registers.read(ADDRESS["IRQ_STATUS"]) == 0xFF
    assert registers.read(ADDRESS["ID"]) == 0x4B42_0001

    # a packet input keeps its last three writes
    for value in range(4):
        registers.cycle(packet0=Write(ADDRESS["MATRIX%d" % value], value))
    registers.cycle(packet0=Write(ADDRESS["COMMIT"], 1, last=True))
    copy(registers)
    assert registers.read(ADDRESS["MATRIX0"]) == RESET_VALUES[0x020]
    assert [registers.read(ADDRESS["MATRIX%d" % i]) for i in (1, 2, 3)] == [1, 2, 3]
    assert registers.read(ADDRESS["COMMIT"]) == 0


def test_later_commit_wins():
    registers = ConfigRegisters()
    setpoint = ADDRESS["SETPOINT"]
    registers.cycle(packet1=Write(setpoint, 1, last=True))
    registers.cycle(sideband=Write(setpoint, 2))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    copy(registers)
    assert registers.read(setpoint) == 2


def test_same_cycle_commit_order():
    registers = ConfigRegisters()
    setpoint = ADDRESS["SETPOINT"]
    registers.cycle(sideband=Write(setpoint, 1))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1), packet0=Write(setpoint, 2, last=True),
                    packet1=Write(setpoint, 3, last=True))
    copy(registers)
    assert registers.read(setpoint) == 3

    registers.cycle(sideband=Write(setpoint, 4))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1), packet0=Write(setpoint, 5, last=True))
    copy(registers)
    assert registers.read(setpoint) == 5


def test_immediate_register_priority():
    registers = ConfigRegisters()
    enable = ADDRESS["IRQ_ENABLE"]
    registers.cycle(sideband=Write(enable, 0x0F), packet0=Write(enable, 0xF0),
                    packet1=Write(enable, 0x33))
    assert registers.read(enable) == 0x0F
    registers.cycle(packet0=Write(enable, 0xF0), packet1=Write(enable, 0x33))
    assert registers.read(enable) == 0x33


def test_irq_status_and_line():
    registers = ConfigRegisters()
    registers.cycle(events=0x21)
    assert registers.read(ADDRESS["IRQ_STATUS"]) == 0x21
    assert not registers.irq()
    registers.cycle(sideband=Write(ADDRESS["IRQ_ENABLE"], 0x20))
    assert registers.irq()
    registers.cycle(sideband=Write(ADDRESS["IRQ_STATUS"], 0x20))
    assert registers.read(ADDRESS["IRQ_STATUS"]) == 0x01
    assert not registers.irq()
    registers.cycle(sideband=Write(ADDRESS["IRQ_STATUS"], 0x01), events=0x01)
    assert registers.read(ADDRESS["IRQ_STATUS"]) == 0x01


def test_switch_and_error_counters():
    registers = ConfigRegisters()
    registers.cycle(sideband=Write(ADDRESS["SWITCH"], 1))
    registers.cycle(packet1=Write(ADDRESS["SWITCH"], 0))
    assert registers.switch_requests == [1, 0]
    for _ in range(300):
        registers.count_error(1)
    registers.count_error(3)
    assert registers.read(ADDRESS["PACKET_ERRORS"]) == 0x0100_FF00
    registers.set_status("STATUS", 0x1_2345)
    assert registers.read(ADDRESS["STATUS"]) == 0x345


def test_matrix_fields_round_trip():
    coefficients = ((-8192, 8191, 0), (1, -1, 2), (100, -100, 4000))
    offsets = (-4096, 4095, -1)
    words = config.matrix_registers(coefficients, offsets)
    assert config.matrix_from_registers(words) == (coefficients, offsets)


def test_window_misses():
    registers = ConfigRegisters()
    window = ADDRESS["WINDOW"]
    registers.cycle(misses=0b01)
    registers.cycle(misses=0b11)
    assert registers.read(window) == 0x0003_0102

    # a packet write clears nothing, a sideband write of 1 clears its bit only
    registers.cycle(packet0=Write(window, 0x0003_0000))
    assert registers.read(window) == 0x0003_0102
    registers.cycle(sideband=Write(window, 0x0001_FFFF))
    assert registers.read(window) == 0x0002_0102

    # a miss in the cycle of the clear wins
    registers.cycle(sideband=Write(window, 0x0002_0000), misses=0b10)
    assert registers.read(window) == 0x0002_0202

    # the counts saturate at 255
    for _ in range(300):
        registers.cycle(misses=0b01)
    assert registers.read(window) == 0x0003_02FF



def loaded_after(registers, cycles, **kwargs):
    flags = []
    for _ in range(cycles):
        registers.cycle(**kwargs)
        flags.append(registers.line_length_loaded)
    return flags


def test_nominal_length_commit_restarts_loop_once():
    registers = ConfigRegisters()
    nominal = ADDRESS["LINE_LENGTH_NOMINAL"]
    registers.cycle(sideband=Write(nominal, 0x001D_CB85))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert not registers.line_length_loaded

    # the strobe comes with the first cycle that shows the new value
    registers.cycle(vblank_start=True)
    assert registers.line_length_loaded
    assert registers.read(nominal) == 0x001D_CB85
    assert loaded_after(registers, config.COPY_CYCLES + 5) == [False] * (config.COPY_CYCLES + 5)


def test_nominal_length_rewrite_of_same_value_restarts_loop():
    registers = ConfigRegisters()
    nominal = ADDRESS["LINE_LENGTH_NOMINAL"]
    registers.cycle(sideband=Write(nominal, RESET_VALUES[nominal]))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert loaded_after(registers, 2, vblank_start=True) == [True, False]


def test_nominal_length_from_packet_restarts_loop():
    registers = ConfigRegisters()
    nominal = ADDRESS["LINE_LENGTH_NOMINAL"]
    registers.cycle(packet1=Write(ADDRESS["PANEL_H"], 0x0044_0040))
    registers.cycle(packet1=Write(nominal, 0x0065_4DB2, last=True))

    # link off: the copy follows the commit at once
    assert loaded_after(registers, 2, vblank_start=True) == [True, False]
    assert registers.read(nominal) == 0x0065_4DB2


def test_other_commits_do_not_restart_loop():
    registers = ConfigRegisters()
    nominal = ADDRESS["LINE_LENGTH_NOMINAL"]
    for name in ("PANEL_H", "PANEL_V", "SETPOINT", "LOCK", "TRIM_RANGE", "MATRIX0"):
        registers.cycle(sideband=Write(ADDRESS[name], 1))
    registers.cycle(packet0=Write(ADDRESS["SETPOINT"], 2, last=True))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert not any(loaded_after(registers, 1, vblank_start=True))
    assert not any(loaded_after(registers, config.COPY_CYCLES))

    # immediate writes, and a commit with nothing to apply
    registers.cycle(sideband=Write(ADDRESS["SWITCH"], 1))
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    registers.cycle(packet0=Write(ADDRESS["CONTROL"], 1, last=True))
    assert not any(loaded_after(registers, 2, vblank_start=True))
    assert registers.read(nominal) == RESET_VALUES[nominal]


def test_nominal_length_that_misses_the_copy_does_not_restart_loop():
    registers = ConfigRegisters()
    nominal = ADDRESS["LINE_LENGTH_NOMINAL"]

    # uncommitted on the sideband while a packet commits something else
    registers.cycle(sideband=Write(nominal, 0x0040_0000))
    registers.cycle(packet0=Write(ADDRESS["PIPE"], 0, last=True))
    assert not any(loaded_after(registers, config.COPY_CYCLES + 1, vblank_start=True))
    assert registers.read(nominal) == RESET_VALUES[nominal]

    # pushed out of a packet list by three later writes
    registers.cycle(packet1=Write(nominal, 0x0050_0000))
    for index in range(3):
        registers.cycle(packet1=Write(ADDRESS["MATRIX%d" % index], index, last=index == 2))
    assert not any(loaded_after(registers, config.COPY_CYCLES + 1, vblank_start=True))
    assert registers.read(nominal) == RESET_VALUES[nominal]

    # the sideband's own commit then applies it
    registers.cycle(sideband=Write(ADDRESS["COMMIT"], 1))
    assert loaded_after(registers, 2, vblank_start=True) == [True, False]
    assert registers.read(nominal) == 0x0040_0000
