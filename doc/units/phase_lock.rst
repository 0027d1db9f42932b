Phase compare and lock
======================

The vertical phase loop keeps the selected source a fixed distance ahead of
the panel. Each input has a ``phase_compare``, which measures where the panel
is when the source starts a frame. The ``phase_lock`` takes the error of the
selected input and trims the panel line length, so that over a few frames the
panel frame period matches the source and the source frame start lands on the
set point. Both units run on the ungated ``core_clk``, and their storage sits
behind local clock gates that open only around a sample (see Clock gates).

Phase compare
-------------

At each source frame start pulse the unit samples ``panel_line`` and
``panel_slot`` and forms the panel position p = line × ``h_total_slots`` +
slot and the frame length F = ``v_total`` × ``h_total_slots``, both in slots.
The two products come from one shift-and-add multiply over the twelve bits of
``h_total_slots``, one bit a cycle, because the sample is rare and a 12 by
12 bit product does not fit one stage. The error is

  e = p − (F − setpoint), wrapped into [−F/2, F/2),

signed 24 bits, in slots. The wrap compares 2e with F, so the half is exact for
an odd F. ``error_valid`` is high for one cycle, 15 cycles after the frame
start pulse, and ``error`` holds until the next sample. A new frame start
during the multiply starts it again with the new sample. The set point must be
less than F.

A positive error means that the source frame started later than the set point,
so the panel runs early and the loop lengthens the line. The set point is the
number of slots by which the panel frame start follows the source frame start
when locked. Its reset value, 1,088 slots (1.6 lines), keeps the alignment
FIFO about half full, as Normal operation derives.

``frame_period`` counts core cycles from one source frame start to the next,
saturating at 2^24 − 1. It reads 0 after reset until the second frame start.

Phase lock
----------

The loop works on absolute Q16.16 line lengths. It keeps an estimate E of the
line length that matches the source, and each error sample e does the
following, where P = e × 2^kp_shift and I = e × 2^ki_shift.

1. If E + P lies inside the window, E becomes E + I, clamped to the window.
   Otherwise E stays.
2. ``line_length`` becomes E + P, clamped to the window.

Both edges belong to the window, so a sum equal to an edge lies inside it.

The window is ``line_length_nominal`` ± ``wide_range`` × 256 while ``wide`` is
1. When ``wide`` falls, the line length of that moment is held as the centre,
and the window becomes that centre ± ``narrow_range`` × 256 until ``wide``
rises again. A source that locked 1% slow therefore keeps its line length
when the link starts streaming.

We let the integrator move only while the proportional term alone keeps the
output inside the window. During a long slew at the window edge the estimate
then stays where it was, and the loop does not overshoot by a frame of slew
when it arrives. The more usual rule, to hold the integrator while the output
is clamped, can stall: near lock a large I and P together push the output out
of the window on every other sample, and the estimate never moves.

``locked`` rises when ``lock_frames`` samples in a row have ``|e|`` <
``h_total_slots`` (within one line), and any larger error clears it. A
``lock_frames`` of 0 counts as 1. ``last_error`` holds the last sample.
``restart`` sets the estimate and ``line_length`` to the nominal length,
returns the centre to nominal, clears the lock count and drops a sample in
flight.

Restarts
--------

The loop restarts on the sequencer's ``lock_restart`` (a switch, a failed
switch) and on a new nominal length. The register block pulses
``line_length_loaded`` for one cycle after a copy step loads
``LINE_LENGTH_NOMINAL`` into the active set, and ``restart`` is the OR of
the two, so both in one cycle give one restart. Every committed write of
``LINE_LENGTH_NOMINAL`` counts, from the sideband or from a packet, whether
or not the value changes. A commit that carries only other registers does
not restart the loop.

The restart comes in the cycle after the copy step, the first cycle in which
the new value is on ``line_length_nominal``. From the next cycle the
estimate, ``line_length`` and the window centre hold the new length and the
lock count is 0. A restart in the copy step's own cycle would load the old
value unless the copy data were muxed into three 32-bit registers, and it
would put the copy sequence's decode on the path into the filter gate's
enable, which is timed against the gate's early clock. The strobe is
therefore a register, and its path to the enable is one OR gate.

No switch or failure starts. ``locked`` falls in the cycle after the
restart and stays low until ``lock_frames`` samples in a row fall within a
line of the set point, as after a switch. ``last_error`` keeps the last
sample until the next one arrives. In self-refresh the new length applies at
once. The sequencer takes ``line_length_loaded`` as well, and a return from
self-refresh, like a switch's phase lock, waits for the loop to lock after
its latest restart. A restart in link resume takes the link off again
(Self-refresh sequencer, Returns from self-refresh).

While the link streams, ``wide`` is 0, so a restart also moves the narrow
window's centre from the locked length to the new nominal length. A source
further than ``narrow_range`` from the new nominal length then cannot lock
until the next self-refresh, and software should change the nominal length
in self-refresh or together with a switch (Interface, Nominal line length).
Before this change a new nominal length reached the loop only at its next
restart, so a panel programmed after a core reset without a write to
``SWITCH`` ended in a lock time-out.

Until then the line length sits at an edge of the narrow window around the
new value, at the top while the error is positive, and the phase moves each
source frame by the difference between the two frame lengths. A length below
the source's runs the panel fast. Once the panel's reads catch up with the
source's writes, within the first panel frame whose start lags the source's
by less than the drift of one frame, a read of the alignment FIFO finds its
word not yet written and underflows. The read pointer then runs ahead of the
writes, so the reads after it in that panel frame underflow too, until the
writes pass them or the frame ends (Alignment FIFO, Underflow). The lanes
carry zero pixels for those reads in lines and frames of the usual form
(as long as the line length stays within the link's rate, Kalij-Bridge
interface, Nominal line length),
each read counts one in ``PACKET_ERRORS`` [31:24], which holds at 255, and
``IRQ_STATUS`` bit 7 is set. The frame-start read of the next panel frame
goes back to the latest source frame start. Where a source frame fits in
the FIFO, as on the testbench's small panel, the frames after it are whole
again until the panel passes the source once more, so one frame is torn
each time and nothing overflows. On a panel whose frames are larger than
the FIFO the latest record is then most of a frame old, more than 2,048
words, so the reads of most frames between two passes underflow or return
words of other lines, and writes that meet a full FIFO are dropped and
counted as overflows (Alignment FIFO, Frame realignment). The loop cannot
lock while the error crosses the line window in fewer samples than the
lock count needs, and the state stays normal throughout. In self-refresh
the window is the wide one around the new length again, so a source within
``wide_range`` of it locks there, and a return from self-refresh after the
lock shows whole frames again.

A length above the source's runs the panel slow. The line length then sits
at the bottom of the narrow window while the error is negative, and the
panel frame start falls further behind the source's each source frame by
the difference between the two frame lengths. When the error passes half a
frame it wraps to the positive side, the line length moves to the top of the
window, and the panel falls behind faster still. The reads lag the writes by
more words each frame, but the frame-start read of every panel frame goes to
the latest source frame start, so the lag stays below one source frame plus
the drift of one frame. A frame whose words fit in the FIFO with that lag,
as on the testbench's small panel, therefore never fills it. The frames on the lanes
stay whole, no overflow or underflow is counted, and the panel shows one
frame fewer than the source sends each time its frame start passes a source
frame start, because that source frame is never read.

On a panel whose frames are larger than the FIFO the fill reaches 2,048
words once the panel frame start is about 1.6 lines behind the set point.
From then on a write is accepted only in a cycle with a read, so the fill
stays at 2,048 and each word that arrives in excess of the reads is dropped
(Alignment FIFO, Pointers). Each dropped word counts one in
``PACKET_ERRORS`` [23:16], which holds at 255, and ``IRQ_STATUS`` bit 6 is
set. The lanes carry the panel frames with the dropped words missing, so
those frames are torn. Near the end of each such frame the reads run past
the writes and underflow. Once the panel frame start lags the latest source
frame start by more than about 3.2 lines, that record is more than 2,048
words old, so the reads after the frame-start read underflow or return
words of other lines, with zero pixels, counts in [31:24] and bit 7 for the
underflows (Alignment FIFO, Frame realignment). A source frame start that
meets a full FIFO is dropped and leaves the older record. This goes on
while the lag stays above the FIFO. In both cases the loop
does not lock and the state stays normal, and a self-refresh round trip
recovers as in the first case, with the wide window around the new length,
``LOCK`` in self-refresh and whole frames after the return.

Clock gates
-----------

A source frame comes every 16 ms or so, and between samples neither unit has
anything to load except the period counter. Each unit therefore clocks its
storage through a ``clock_gate`` (test enable ``scan_mode``) whose enable is
the load condition of those flops in the same cycle.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_compare0.u_gate_storage``, ``u_compare1.u_gate_storage``
     - multiply operands and products, raw error, frame length, ``error``,
       ``frame_period`` (232 bits)
     - the frame start pulse, the twelve multiply cycles, the compare and
       wrap cycles, or reset
   * - ``u_lock.u_gate_filter``
     - window bounds, held centre, scaled terms, estimate, lock count,
       ``line_length``, ``last_error``, within-line flag (281 bits)
     - ``error_valid`` and the two pipeline cycles after it, a restart, the
       cycle in which ``wide`` falls, or reset

The compare of a stopped input never opens its gate, and a live input opens
it for 15 cycles a frame. The period counter, the multiply control and
``error_valid`` stay on ``core_clk``. In the loop, ``locked``, ``wide_q``, the
start flag and the two pipeline valid bits stay on ``core_clk`` too, so
``locked`` still follows a new ``lock_frames`` at once.

The window bounds are registered from the settings only while the filter
gate is open. They are read in the two cycles after a sample, and each of
those follows a cycle in which the gate was open, so they always hold the
bounds of the cycle before, exactly as when they were loaded every cycle.

A restart is where a gated loop could go wrong. If the gate stayed closed
through a source change and opened later, the first cycle would run on the
estimate and lock count of the earlier input. Here ``restart`` itself opens
the gate, and in that cycle the estimate, the line length and the held
centre take the nominal length and the lock count is cleared, so the loop
never takes a step from a state that belongs to the other input. The same
holds for the first cycle after reset. The loop keeps following the selected
input in every sequencer state, as before, and only its clock stops between
samples.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle after ``error_valid``
     - Work
     - Registers
   * - 1
     - P and I by shifts, each saturated to 27 bits, and the within-line test
     - ``proportional``, ``integral_step``, ``within_line``,
       ``last_error``
   * - 2
     - E + P tested against the window and E + I clamped to it, side by
       side, and the lock count
     - ``estimate``, ``lock_count``
   * - 3
     - E + P, clamped
     - ``line_length``, ``locked``
   * - 4
     - the panel timing's own copy
     - ``length_q`` in the panel timing

Every comparison against a window bound is taken through one carry-save row,
so each has a single carry chain. The window bounds are registered from the
settings of the cycle before, in every cycle that the filter gate is open. A saturated term
(±2^26 LSBs, ±1,024 cycles) is still wider than any window (below ±2^24
LSBs), so the clamp gives the same line length as the exact term would. The
datapath is 34 bits signed.

Reset
-----

Reset clears the control registers and sets ``line_length`` to 0 for the first
cycle. That first cycle then acts as a restart, so ``line_length`` is the
nominal length from the second cycle, before any sample arrives.

Gains
-----

The error is in slots and the line length in Q16.16 core cycles. A change of
one LSB in the line length changes the panel frame by ``v_total`` / 65,536
cycles, which moves the phase at the next sample by

  G = ``v_total`` × ``h_total_slots`` / (65,536 × L) slots a frame,

with L the line length in cycles (one slot is L / ``h_total_slots`` cycles).
Between samples the error then moves as e' = e − G × (line length − matching
length). With a = G × 2^kp_shift and b = G × 2^ki_shift, the loop without the
clamp has the poles of z² + (a + b − 2)z + (1 − a). We set a close to 1, which
corrects a phase error in one frame, and b to a/2. The loop is then stable for
any a below 1.6, so rounding kp_shift to the nearest power of two (a from 0.71
to 1.41) is always safe. The rule is

  kp_shift = round(log2(65,536 × L / (``v_total`` × ``h_total_slots``))),
  ki_shift = kp_shift − 1.

For 2560x1600, G = 1,646 × 680 / (65,536 × 1013.0354) = 0.01686, so
kp_shift = 6 (a = 1.08) and ki_shift = 5 (b = 0.54), with poles at 0.53 and
−0.15. The proportional term is then 64 LSBs (about 0.001 cycles) a slot, and
an error of one line trims the line by 0.66 cycles (0.066%), which is within
the narrow range. The same rule gives 7 for 1920x1200 and 1920x1080 and 6 for
2560x1440.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reset value
     - Meaning for 2560x1600
   * - ``kp_shift``
     - 6
     - 64 LSBs of line length a slot of error
   * - ``ki_shift``
     - 5
     - 32 LSBs a slot, added to the estimate each sample
   * - ``wide_range``
     - 5,187 (0x1443)
     - ±1,327,872 LSBs, ±20.26 cycles, ±2.0% of the line
   * - ``narrow_range``
     - 259 (0x0103)
     - ±66,304 LSBs, ±1.01 cycles, ±0.1% of the line
   * - ``lock_frames``
     - 4
     - four samples within a line
   * - ``lock_timeout`` (sequencer)
     - 64
     - covers the slew from any phase of a source up to 1% off (below)

Lock range and lock time
------------------------

A source locks when its frame period lies within the wide window of the
panel frame period, ±2%. The 2560x1600 panel runs at 59.97 Hz, so sources from
58.80 to 61.19 Hz lock, and any other rate is never locked (the sequencer's
lock time-out ends the attempt). The wide window's lower edge
(``LINE_LENGTH_NOMINAL`` less the wide range) must stay above half of the
source's line length. At half, the panel runs two frames per source frame,
every sample reads -F/2, and the loop holds the line length at the edge
without locking.

At the window edge the panel gains 2% of a frame (22,386 slots) on a source of
its own rate each frame, and 2% − ``|d|`` on a source whose period is off by d.
The error falls into the linear region (``|e|`` below the window divided by
2^kp_shift, 20,748 slots or 1.9% of a frame) after that slew, and the loop
settles there within about three frames. Lock then takes ``lock_frames`` more
samples. From the worst phase, half a frame away, lock takes about 0.5 / (0.02
− ``|d|``) + 7 frames: 32 frames at the panel's own rate and 57 frames at 1%
off. Lock within about 10 frames from any phase would need a wide range of
about ±6%. The sequencer's lock time-out must cover the slew, so its reset
value is 64 frames, which covers sources up to 1% off.

As a bound, take a source at the panel's own rate whose first sample after a
restart lies e slots from the set point, with F the frame in slots and w the
wide range as a fraction of the nominal line (0.02 at reset). ``locked`` is
then 1 at the latest after sample ⌈``|e|`` / (w × F)⌉ + 3 + ``lock_frames``,
the first sample counted as 1. From half a frame on the 2560x1600 panel this
is sample 32, and the rows of the table below at a period ratio of 1.000
lie within it.

Lock comes after the slew only on a panel whose slew at the window edge is
more than a line a frame, which at ±2% means a panel of at least 50 lines
(``v_total`` of 1 / 0.02). The first sample within a line is then already in
the linear region, and the ``lock_frames`` samples that lock needs there
let the loop settle (with poles near 0.53 and -0.15, four samples shrink
the error about tenfold). The narrow window that is held when the link
starts streaming then contains the length that matches the source. A source at the
panel's own rate stays within a line of the set point at every later sample,
``locked`` stays 1, and the frames on the lanes stay whole with no FIFO
overflow or underflow. On a shorter frame the error can stay within a line for
``lock_frames`` samples while the line length is still clamped at the window
edge, so ``locked`` rises during the slew. When the link then starts
streaming and ``wide`` falls, the narrow window is held around the wide
window's edge, and a source at the panel's own rate lies outside it. The
panel then runs slow or fast by the gap between the two (1.5% with windows
of ±2% and ±0.5%), the error moves by that share of a frame each frame, and
the loop behaves as after a commit far from the source (Restarts). Every
supported panel has hundreds of lines. The testbench's workload frame of six
lines is below the bound, with a slew of about 80 slots a frame against a line of
680 slots, so the workload locks during its slew.

The unit test ran the loop on a panel shortened to 68 slots by 52 lines at
101.3035 cycles a line, with kp_shift 11 and ki_shift 10, which give the same
a and b as the full panel at 6 and 5, so the frame counts carry over.

.. list-table::
   :header-rows: 1

   * - Source period / panel period
     - First frame start, fraction of a panel frame
     - Frames to ``locked``
   * - 1.000
     - 0.50
     - 27
   * - 1.000
     - 0.10
     - 10
   * - 1.000
     - 0.90
     - 7
   * - 0.985
     - 0.30
     - 13
   * - 0.990
     - 0.45
     - 20
   * - 1.010
     - 0.75
     - 11
   * - 1.010
     - 0.40
     - 46
   * - 1.019
     - 0.90
     - 6
   * - 1.030
     - 0.30
     - none in 120 frames (outside the range)

Unit test
---------

``tests/unit/core_lock_tb.sv`` (file list ``core_lock.f``) connects the panel
timing, one phase compare and the phase lock, and drives a frame start pulse
generator with a programmable period and first pulse. For every sample it
checks the error against the counters at the pulse and the wrap, the 15-cycle
latency of the compare, ``frame_period``, ``last_error``, and that
``line_length`` changes no later than three cycles after ``error_valid`` (four
for the panel's copy). It checks ``locked`` against its own count of samples
within a line and the line length against the wide window all the time. It
runs the cases of the table above, then locks a source 1% slow, drops
``wide`` and checks 30 more frames of lock inside the narrow window around the
held length. A further step of the source by 0.5% must then leave the line
length clamped at the edge of that window. It checks that ``restart``
gives the nominal length and clears the lock, and that the loop locks again.

For the clock gates, it locks a source 1% slow, counts 30 edges of the filter
clock and 150 of the compare's storage clock over ten samples, then switches
to a source 1% fast at another phase and back, with a restart in the cycle of
each change, as source change gives. After each switch the estimate and the
line length must be nominal and the lock count 0, and the loop must lock on
the new source (42 and 23 frames in the last run). Last, it resets both units
between samples with both gates closed and checks the reset values of
``line_length``, ``locked``, ``last_error``, ``error`` and ``frame_period``.
With the restart left out of the filter gate's enable, the first switch
fails. The frame counts of the table above are unchanged by the gates. With the
gates it passes in Verilator and in the four-state simulator.
