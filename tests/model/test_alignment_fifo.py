from model.alignment_fifo import DEPTH, READ_LATENCY, AlignmentFifo


def run(fifo, steps):
    return [fifo.step(**step) for step in steps]


def test_read_data_three_cycles_later():
    fifo = AlignmentFifo()
    fifo.step(write=0xA, sof=True)
    fifo.step()
    outputs = run(fifo, [{"read": True}] + [{}] * READ_LATENCY)
    assert [o.rd_valid for o in outputs] == [False, False, False, True]
    assert outputs[3].rd_data == 0xA and not outputs[3].underflow
    assert READ_LATENCY == 3


def test_word_is_readable_two_cycles_after_its_write():
    fifo = AlignmentFifo()
    fifo.step(write=0x5)
    outputs = run(fifo, [{"read": True}] + [{}] * 3)
    assert outputs[3] == (True, 0, False, True)

    fifo = AlignmentFifo()
    fifo.step(write=0x5)
    fifo.step()
    outputs = run(fifo, [{"read": True}] + [{}] * 3)
    assert outputs[3] == (True, 0x5, False, False)


def test_underflow_reads_zero_and_advances():
    fifo = AlignmentFifo()
    fifo.step(write=1)
    fifo.step()
    outputs = run(fifo, [{"read": True}, {"read": True}] + [{}] * 3)
    assert [(o.rd_data, o.underflow) for o in outputs if o.rd_valid] == [(1, False), (0, True)]
    assert fifo.read_pointer == 2
    assert fifo.underflows == 1


def test_overflow_drops_the_write():
    fifo = AlignmentFifo()
    for value in range(DEPTH):
        assert not fifo.step(write=value).overflow
    assert fifo.fill() == DEPTH
    assert not fifo.step(write=99).overflow
    assert fifo.step().overflow
    assert fifo.overflows == 1

    # a read in the same cycle makes room
    fifo.step(write=100, read=True)
    assert not fifo.step().overflow
    assert fifo.memory[0] == 100


def test_frame_start_realigns_the_reader():
    fifo = AlignmentFifo()
    for value in range(60):
        fifo.step(write=value, sof=value == 40)
    fifo.step()
    steps = [{"read": True}] * 5 + [{"read": True, "frame_start": True}, {"read": True}]
    outputs = run(fifo, steps + [{}] * 3)
    assert [o.rd_data for o in outputs if o.rd_valid] == [0, 1, 2, 3, 4, 40, 41]
    assert fifo.fill() == 18


def test_dropped_sof_keeps_the_record():
    fifo = AlignmentFifo()
    fifo.step(write=1, sof=True)
    for value in range(DEPTH - 1):
        fifo.step(write=value)
    fifo.step(write=7, sof=True)
    assert fifo.frame_pointer == 0


def test_reader_recovers_after_underflow():
    fifo = AlignmentFifo()
    run(fifo, [{"read": True}] * 5)
    assert fifo.underflows == 5
    for value in range(8):
        assert not fifo.step(write=value, sof=value == 0).overflow
    fifo.step()
    run(fifo, [{"read": True, "frame_start": True}])
    assert fifo.fill() == 7
