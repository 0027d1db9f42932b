Self-refresh sequencer
======================

``psr_sequencer`` keeps the panel showing a whole picture while the source is
switched. It sends the panel into self-refresh, switches the pipe to the new
input, waits until the lock loop has brought that source within a line of the
panel timing, then trains the link again and resumes video at a panel frame
start. A return from self-refresh without a switch waits for the loop in the
same way. It also drives the root clock gates of ``core_clk`` and the pixel gates
of both receive clocks, and reports its state, status bits and events to the
registers. It runs on the ungated ``core_clk``.

Every output is a flop, loaded from the next state, so an input reaches the
outputs one cycle later. ``status`` is the exception, wired from flops and
from ``locked``.

States
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 8 12 8 8 22

   * - State
     - Code
     - Link mode
     - Pipe gate
     - Read gate
     - Pixel gate
     - Wide
     - Stream
   * - normal
     - 0
     - video (4)
     - on
     - on
     - selected
     - 0
     - runs
   * - self-refresh entry
     - 1
     - video, then the SDP (5)
     - on
     - on
     - selected
     - 0
     - runs
   * - self-refresh
     - 2
     - off (0)
     - off
     - on until the stream stops
     - off
     - 1
     - stops at the next panel frame start
   * - source change
     - 3
     - off (0)
     - on
     - on
     - target
     - 1
     - runs
   * - phase lock
     - 4
     - off (0)
     - on
     - on
     - target
     - 1
     - runs
   * - link resume
     - 5
     - off, TPS1, TPS2, idle (0 to 3)
     - on
     - on
     - selected
     - 0
     - runs

The pipe gate stays on in self-refresh while a switch request waits, because
the sequencer moves to source change at once. The pixel gate of an input is
on when the pipe gate is on and the input is selected, so in self-refresh
with one input live only its decoding, timing and packet logic run. When the
pipe gate opens, the pixel gate follows 32 cycles later (the enable is
registered a cycle after that). Words that stayed in the receive FIFO and
the pipe when they stopped, possibly a frame's sof among them, are written
into the alignment FIFO in those cycles, and nothing new can join them
while the receive side is still stopped. Eight receive words take 16 cycles
at two pixels per cycle, and the pipe adds its 12. ``wide`` is
``wide_range`` to the lock loop.

The stream runs in every state but self-refresh. Through source change and
phase lock the panel therefore keeps reading the alignment FIFO and writing
the link FIFO, so the FIFO fill settles at the set point before the link
resumes. The transmitter reads and drops those words while it sends no video.
``stream_enable`` rises at a panel frame start only once ``read_enable`` has
been 1 for three cycles, which covers the root gate's enable flop and latch,
and the read gate stays open whenever the stream runs. In self-refresh the
stream stops at the next panel frame start and the read gate closes with it.
The pipe gate closes at once, so the last reads of that frame may underflow.
The transmitter drops those words, and the configuration registers count FIFO
errors only while the link sends video.

Switch sequence
---------------

A switch goes as follows. A write to ``SWITCH`` (or a packet's) gives
``switch_request`` with ``switch_target``, which the sequencer keeps as a
waiting switch. In normal it moves to self-refresh entry and the link mode
becomes 5, so the transmitter sends the self-refresh SDP in the next vertical
blank. ``sdp_sent`` moves it to self-refresh, the link goes off, and the stream
stops at the next panel frame start.

In self-refresh the waiting switch starts source change. On entry
``select_input`` takes the target, ``lock_restart`` pulses for one cycle, and
the pipe, the read branch and the target's pixel gate open, so the stream
starts again at a panel frame start. At each panel frame start the sequencer
looks at the target's measured timing. When it is measured and supported
(measured ``h_active`` equal to ``h_active_slots`` x 4 and measured
``v_active`` equal to ``v_active``), ``panel_v_total`` is loaded with the
target's measured ``v_total``. Once that is done and a frame start of the
target has been seen since entry, the sequencer moves to phase lock.

Phase lock waits until all of these hold: ``locked`` is 1, a frame start of
the target has come since entry to phase lock, the target is measured and
its ``v_total`` equals ``panel_v_total``, and the pipe passes the target (see
Neighbours). The sequencer then goes to link resume, or to self-refresh if
``psr_request`` is 1.

Link resume sends TPS1 for ``tps1_cycles`` core cycles and TPS2 for
``tps2_cycles`` (a value of 0 counts as 1), then the idle pattern. It then
waits for the pipe to write a frame start into the alignment FIFO, that is
an sof word from the packer (``fifo_sof``) at an edge of ``pipe_clk`` after
link resume began and after the 32 cycles in which the pipe drains. At the
first panel frame start after that which no configuration copy holds (Returns
from self-refresh) it goes to normal, and the link mode becomes video at
that frame start. The receiver's
frame-start pulse is not enough, because it can reach the sequencer before
the pipe gate, the receive pixel gate and the packer have restarted, and
the first video frame would then read an older frame-start record. If the
input shown is not present, link resume does not wait for a frame start,
and it goes to normal at the fourth panel frame start of link resume at the
latest (the count starts with TPS1 and is tested at a frame start before it
advances), because a receive clock that stops leaves the present flag at
its last value.

Returns from self-refresh
-------------------------

For self-refresh without a switch, ``psr_request`` (``CONTROL`` bit 0) at 1
moves normal to self-refresh entry. At 0 it asks for the return, unless a
failed switch holds the panel (Time-outs and failure). One rule then
decides when video comes back: the loop must be locked on the input shown
with no restart since. We call this the current lock. ``locked`` falls in
the cycle after a restart of the loop, so the sequencer masks ``locked``
in the restart's own cycle, whether the restart is its own
``lock_restart`` or a committed ``LINE_LENGTH_NOMINAL`` (``nominal_loaded``).

* Self-refresh goes to link resume once the current lock has held for 64
  cycles in a row with the return asked for.
* Link resume goes to normal only with the current lock. If the loop
  restarts or loses its lock in link resume, the sequencer goes back to
  self-refresh at once with the link off. The stream stops at the next
  panel frame start as on any entry to self-refresh, the wide range
  applies again, and the return starts over once the loop has locked.

The 64 cycles are there for a commit made just before the ``CONTROL``
write. With the link off, the copy of a commit restarts the loop up to 56
cycles after the commit when it waits behind another writer's copy, and a
packet's immediate write of ``CONTROL`` acts in the cycle of the packet's
commit. The wait lets such a restart land while the link is still off, so
the link does not start training first. A restart that comes later still,
in link resume, is handled by the second rule.

A commit transferred in link resume is copied at once too, since the link
sends no video, and the restart of a nominal length in it can come after the
panel frame start that would end link resume. Link resume therefore ends
only at a panel frame start with ``nominal_busy`` low, that is, with no
committed writer that holds a ``LINE_LENGTH_NOMINAL`` write waiting for its
copy or being copied. For example, a sideband commit of
``LINE_LENGTH_NOMINAL`` transferred 5 cycles before that frame start holds
link resume over it, the restart comes 6 cycles after it, and the second
rule takes the link off. A copy that loads no nominal length only delays
video to the next panel frame start. When ``copy_busy`` is high at a frame
start that would end link resume, the sequencer sets ``copy_deferred`` and
ends link resume at the next such frame start whatever copy runs then. A
source that sends a configuration packet in every frame, locked to the
panel, commits at the same phase of every panel frame, and the one frame of
delay keeps it from holding video off. A commit transferred in the cycle of
the frame start sees the link streaming and waits for vertical blank.

The rule covers every restart alike: a nominal length committed in
self-refresh or just before the return, the restore after a failed switch,
and a far nominal length committed while streaming, after which the loop
may not lock until it has the wide range in self-refresh. A switch's phase
lock uses the current lock too.

A source that never locks keeps the panel in self-refresh with the link
off. There is no time-out, because the lock time-out counts only in a
switch's phase lock, so the state stays self-refresh with ``locked`` at 0
and no event, while ``CONTROL`` reads the 0 written. Two requests end the
wait:

* A nominal length that the source can lock to. It restarts the loop, and
  the panel resumes once the loop locks, with resume done alone.
* A switch to a source that locks. The switch goes on to link resume, and
  switch done and resume done follow as after any switch.

A return that waits for lock in self-refresh when a switch starts is kept.
A return asked for again after the switch has left self-refresh is not,
and a failure of that switch holds the panel. If that switch
fails, it raises its own event and status bit and returns to self-refresh
on the input shown with no switch done and no hold, so the panel resumes
without a new request once the loop locks there, with resume done alone. A
switch whose target cannot lock fails in the same way, with the lock
time-out.

An input shown whose receive clock has stopped gives no phase samples, so
``locked`` keeps its last value. If the loop was locked, the return goes
ahead and link resume ends at its fourth panel frame start, as above. If
the loop was restarted since, the panel stays in self-refresh as for a
source that never locks.

Timing of the outputs
---------------------

``stream_enable`` changes only at the edge that ends a ``panel_frame_start``
cycle, so panel timing, which reads one cycle after its frame start, counts
it for that frame. While the link sends video, ``panel_v_total`` also changes only at that
edge, so the line counter is at line 0 when the frame length changes.

``panel_v_total`` follows the total lines of ``PANEL_V``, except from a
switch's load of the target's measured ``v_total`` until the next committed
``LINE_LENGTH_NOMINAL`` (``nominal_loaded``). After such a commit it takes
``PANEL_V`` again, so a new panel with a new total line count locks without
a switch. It follows at every panel frame start, and at once while the link
sends no video. Panel timing wraps any line at or past the new last line,
so a shorter frame takes effect within a line. A failed switch restores the
value from before the switch, and a commit made during that switch still
counts.

``shown_input`` is the input whose pixels the link sent last. It follows
``select_input`` while the link mode is video and holds otherwise, so after
a failed switch it still names the input whose frame the panel refreshes.
``STATUS`` bit 3 reads it.

``link_mode_load`` pulses at every change of ``link_mode`` and at every panel
frame start, so a link that comes out of reset gets the mode back within a
frame. Two loads are always at least eight core cycles apart, and a load that
comes sooner is put off until then and carries the mode of that cycle. The
mode crosses to ``link_clk`` as a toggle, which takes one event per four link
cycles (59 ns), and two loads closer than that could cancel out.

Time-outs and failure
---------------------

.. list-table::
   :header-rows: 1

   * - Failure
     - Detected
     - Status bit, event
   * - source time-out
     - at the third panel frame start after entry to source change, if the
       target is not yet loaded with a frame start seen. That is two to three
       panel frames after entry, so the source always gets two whole frames.
     - ``STATUS`` [8], event 1
   * - unsupported source
     - at a panel frame start in source change, when the target is measured
       and its active size differs from the panel's
     - ``STATUS`` [10], event 3
   * - lock time-out
     - at the ``lock_timeout``-th panel frame start in phase lock (0 counts as
       256)
     - ``STATUS`` [9], event 2

A failure returns to self-refresh. ``select_input`` and ``panel_v_total`` go
back to their values from before the switch, and ``lock_restart`` pulses so
the lock loop follows the input shown again. The sequencer then holds
self-refresh, even with ``psr_request`` at 0, until the next switch request,
or until ``psr_request`` has been 1 and falls again. The panel keeps showing
its stored frame meanwhile, and software decides whether to switch back. A
switch started while a return waited for lock sets no hold (Returns from
self-refresh). In either case the return waits for the loop to lock on the
input shown after the failure's restart. The three status bits are cleared
when the next source change starts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Switch request in source change or phase lock
     - Source change restarts with the new target (one cycle later), with a
       new ``lock_restart``. The values to return to on failure stay those
       from before the first switch.
   * - Switch request in self-refresh entry or link resume
     - Kept, with the latest target, and taken in self-refresh or normal
   * - ``psr_request`` at 1 during a switch, before its link resume
     - The switch completes to self-refresh (event 0), which holds
   * - ``psr_request`` at 1 in a switch's link resume, up to its last
       cycle
     - Not looked at in link resume, which ends in normal (events 0 and
       5). A ``psr_request`` still at 1 then starts self-refresh entry in
       the next cycle, so the link sends video from that panel frame start
       until the self-refresh SDP in the next vertical blank. Self-refresh
       then holds. ``psr_request`` is a level with no copy in the
       sequencer, so a pulse that ends within link resume is lost.
   * - Link reset (``link_in_reset``) in normal, self-refresh entry or link
       resume
     - Link resume, which waits with the link off until the reset ends and
       then starts again with TPS1 (event 4)
   * - Link reset in self-refresh, source change or phase lock
     - The state is kept, because the link is off already. Event 4 and
       ``STATUS`` [11] still follow the reset.
   * - Link reset in self-refresh entry with a switch or self-refresh
       request waiting
     - Link resume, then normal, which starts the entry again
   * - Loop restart or lost lock in link resume (a commit of
       ``LINE_LENGTH_NOMINAL``, or a link reset in normal while the loop is
       unlocked)
     - Self-refresh with the link off, then a new return once the loop has
       locked. No event.

Events and status
-----------------

Events are one-cycle pulses on ``events``, registered.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - switch done: normal reached at the end of a switch's link resume, or a
       switch completed into self-refresh
   * - 1
     - source time-out
   * - 2
     - lock time-out
   * - 3
     - unsupported source
   * - 4
     - link reset seen (rising edge of ``link_in_reset``)
   * - 5
     - resume done: normal reached from link resume

.. list-table::
   :header-rows: 1

   * - ``status`` bit
     - Meaning
   * - 4
     - ``locked``
   * - 7
     - link streaming, link mode 4 or 5
   * - 8, 9, 10
     - source time-out, lock time-out, unsupported source of the last switch
   * - 11
     - link trained: set when TPS2 ends, cleared while ``link_in_reset`` is 1

Bits 3:0, 6:5 and 15:12 are 0, and ``config_regs`` fills in the state, the
input shown and the present bits.

Reset
-----

In reset the state is self-refresh with a switch to input 0 pending, every
gate enable is 0, the link mode is off and ``panel_v_total`` is 0. In the
first cycle after the reset the sequencer takes that switch as from
self-refresh: source change, phase lock in the wide range, then link resume
and normal at a locked phase, so the first frame shown is whole and in place.
If input 0 has no source, the source time-out leaves the panel in
self-refresh with the link off until a write to ``SWITCH``. ``link_in_reset``
reads 1 for two cycles after a core reset, because the far-reset
synchronizer starts in reset, and the edge detector for event 4 starts high
so that this does not count as a link reset. The switch after reset raises
the switch done and resume done events like any other switch.

Neighbours
----------

The sequencer relies on these behaviours of the units around it.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected behaviour
   * - ``select_switched``
     - A one-cycle pulse from ``source_select`` when it starts passing
       ``select_input`` at that input's frame start. The sequencer keeps the
       input the pipe passes from these pulses and waits for it to equal the
       target before it leaves phase lock. A switch to the input already
       passed needs no pulse.
   * - ``locked``
     - Falls in the cycle after a restart of the loop (``lock_restart`` or
       ``nominal_loaded``), and keeps its value while no phase samples come.
       The sequencer also requires a target frame start in phase lock, so a
       stale ``locked`` cannot end it.
   * - ``nominal_loaded``
     - The configuration registers' one-cycle strobe after a copy step loads
       ``LINE_LENGTH_NOMINAL``, the strobe that restarts the loop.
   * - ``copy_busy``
     - High from the cycle after a commit until its copy has ended.
   * - ``nominal_busy``
     - High from the cycle after a commit of a writer that holds a
       ``LINE_LENGTH_NOMINAL`` write until its copy has ended. The strobe
       of a nominal length copied in link resume comes while it is high or
       in the cycle it falls.
   * - ``fifo_sof``
     - The packer's sof word at the alignment FIFO's write side
       (``wr_valid`` and ``wr_sof``). These are ``pipe_clk`` flops, which
       hold while the pipe gate is closed, so the sequencer counts the word
       only in a cycle after ``pipe_enable`` was 1, when the gate passes the
       closing edge, and only once the pipe has drained.
   * - ``source_timing_update``
     - Comes with the new ``source{0,1}_timing``. An input counts as measured
       from its first update while ``source_present`` is 1, until
       ``source_present`` falls.
   * - ``sdp_sent``
     - Comes once after link mode 5. Without it (and without a link reset)
       self-refresh entry waits.

``h_total`` of the source timing and ``panel_vblank_start`` are not used.

Verification
------------

``tests/unit/ctrl_sequencer_tb.sv`` runs the sequencer with behavioural panel
frames (300 cycles), two sources, a lock loop that locks after three target
frames and restarts on ``lock_restart`` and ``nominal_loaded``, a transmitter
that sends the SDP in the next vertical blank, a source select model and a
pipe that writes a frame's sof 12 pipe cycles after its frame start and
holds while its gate is off. On every cycle it checks that ``stream_enable``
changes only after a panel frame start, and ``panel_v_total`` too while the
link sends video, that ``link_mode_load`` pulses are at least eight cycles
apart and follow every change and frame start within nine, and that the
gates, ``wide_range`` and the link mode agree with the state. At every
return it checks that link resume starts and video resumes only with the
loop locked, and that video follows a frame start written since link resume
began. The cases are: the switch to input 0 after reset, normal
to self-refresh and back, a switch with lock, a source time-out (with its
length of two to three panel frames), a switch request during a switch, a
request held in self-refresh entry, a lock time-out (after exactly
``lock_timeout`` frames), an unsupported source, leaving the hold after a
failure (``failure_return``, which waits for the relock), a self-refresh
request during a switch, a link reset in normal, a
link reset during link resume, and a resume whose source frame starts just
after the panel's. Each resume is checked for TPS1, TPS2, idle and video with
the programmed training times. It
passes in the simulator and in Verilator, and each of twelve deliberate faults
in the RTL, tried alone, made it fail.

The neighbours are models, so their timing against the real units is left
to the top-level testbench.

Six runs at the end put a request into the cycle whose edge changes the
state, read from the sequencer's own strobes at the falling edge, and one
of them also into the middle of link resume. A switch request as source
change enters phase lock restarts source change with the new target
(``meet_switch_lock_start``). One in the last cycle of phase lock
(``meet_switch_lock_end``), of link resume (``meet_switch_resume_end``) or
of self-refresh entry (``meet_switch_entry_end``) is held and taken in
self-refresh with its target. From phase lock and link resume the switch
under way first reaches normal. ``psr_request`` rising in the last cycle of
phase lock ends the switch in self-refresh with switch done, and the state
holds for two panel frames (``meet_psr_lock_end``). ``psr_request`` rising
in TPS2 of a switch's link resume, and again in its last cycle, lets the
resume end in normal with switch done, and self-refresh entry follows with
the stream on until the SDP (``meet_psr_resume``). ``make bench-unit`` runs
the bench, and ``make bench-unit-cases`` sees eight faults fail these runs
and eight more fail the runs of the returns.

Seven runs cover the returns:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``return_restart_late``
     - A nominal restart 2, 10, 30 and 56 cycles after ``psr_request``
       falls. The state stays self-refresh with the link off until the loop
       has locked again, and the return ends with resume done alone.
   * - ``return_restart_in_resume``
     - A nominal restart in TPS2. Self-refresh with the link off in the
       next cycle, and a new return once the loop has locked.
   * - ``return_kept_after_failure``
     - A nominal restart in self-refresh, ``psr_request`` at 0, then a
       switch to a stopped input. After the source time-out the panel
       resumes on the input shown once the loop locks, with the time-out and
       resume done alone.
   * - ``resume_stale_sof``
     - The pipe stops six cycles after a source frame start, with its sof
       held in the pipe, and link resume starts just after the next source
       frame start. Video waits for a frame start taken since the pipe
       started again.
   * - ``resume_frame_written``
     - Training times of 8 cycles and a source frame start 1 to 14 cycles
       into link resume, with the panel frame start 8 cycles after it. Link
       resume starts 64 cycles after ``psr_request`` falls, and video waits
       for the sof written 12 cycles after the frame start.
   * - ``panel_total_after_commit``
     - After a switch has loaded a measured total of 1,650 lines, a new
       ``PANEL_V`` total of 1,700 does nothing until ``nominal_loaded``, and
       then applies at once in self-refresh and stays in video.
   * - ``return_commit_resume``
     - ``copy_busy`` and ``nominal_busy`` high for 28 cycles from 1 to 10
       cycles before the panel frame start that would end link resume, with
       ``nominal_loaded`` 10 cycles into it. No video while the copy is
       busy, self-refresh with the link off in the cycle after the strobe,
       and a new return once the loop has locked. Once more with
       ``copy_busy`` alone and no strobe, when link resume holds over the
       frame start and video resumes at the next.
   * - ``resume_copy_every_frame``
     - ``copy_busy`` alone high for 28 cycles from 1, 4, 7 and 10 cycles
       before every panel frame start, as a packet in every source frame
       leaves it. Link resume passes over the first frame start with a
       frame written and ends at the second, with resume done alone.
   * - ``resume_nominal_held``
     - ``copy_busy`` and ``nominal_busy`` high for three panel frames in
       link resume, with no strobe. Link resume holds over every frame
       start and ends at the first one after both fall.
