"""Alignment FIFO pointer model with frame realignment."""

from collections import deque
from typing import NamedTuple

DEPTH = 2048
POINTER_MASK = 0xFFF
READ_LATENCY = 3


class ReadResult(NamedTuple):
    rd_valid: bool
    rd_data: int
    overflow: bool
    underflow: bool


class AlignmentFifo:
    """Word-level model of the 2048-word FIFO, stepped once per core cycle.

    Pointers are 12 bits. A word written in cycle t reaches its macro at the
    end of t+1 and can be read from t+2. A read underflows unless the number
    of written words ahead of it is 1 to 2048, and a write is dropped when
    the accepted words ahead of the read pointer, after this cycle's read,
    number 2048.
    """

    def __init__(self):
        self.memory = [0] * DEPTH
        self.write_pointer = 0
        self.written_pointer = 0
        self.read_pointer = 0
        self.frame_pointer = 0
        self.reads = deque([None] * READ_LATENCY)
        self.overflow_pending = False
        self.overflows = 0
        self.underflows = 0

    def fill(self):
        return (self.write_pointer - self.read_pointer) & POINTER_MASK

    def step(self, write=None, sof=False, read=False, frame_start=False):
        """One cycle. ``write`` is a word or None.

        Returns the outputs of this cycle: the word and underflow flag of
        the read issued READ_LATENCY cycles earlier, and the overflow of
        the write dropped in the cycle before.
        """
        overflow = self.overflow_pending
        self.overflow_pending = False

        request = None
        if read:
            if frame_start:
                self.read_pointer = self.frame_pointer
            level = (self.written_pointer - self.read_pointer) & POINTER_MASK
            if 1 <= level <= DEPTH:
                request = (self.memory[self.read_pointer % DEPTH], False)
            else:
                request = (0, True)
                self.underflows += 1
            self.read_pointer = (self.read_pointer + 1) & POINTER_MASK

        self.written_pointer = self.write_pointer
        if write is not None:
            if self.fill() == DEPTH:
                self.overflow_pending = True
                self.overflows += 1
            else:
                if sof:
                    self.frame_pointer = self.write_pointer
                self.memory[self.write_pointer % DEPTH] = write
                self.write_pointer = (self.write_pointer + 1) & POINTER_MASK

        self.reads.append(request)
        done = self.reads.popleft()
        if done is None:
            return ReadResult(False, 0, overflow, False)
        return ReadResult(True, done[0], overflow, done[1])
