=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements, at ordinary operation, at limits, errors and mode changes, and
against the budgets. A second reading of the plan added cases S1 to S6, and
a reading of the change to pin-referenced ports and local clock gates added
R12 to R18, and a reading of the second idle-power step (a receive line
window and a core branch confined to the control region) added R19 to R22.
A reading of the confined branch's detailed design in the specification,
against the requirements and the RTL, added R23 to R27, and a reading of
release 1.5's mends against the requirements, the documents and the RTL
added R28 to R30. A top-level simulation of release 1.5, written from the
interface and the specification, added R31 and R32. Each row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. The bench runs are those of the
top-level testbench (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 3 flush with the north core edge puts its outer face on the
       boundary, with no room for capture or write registers and a long
       read-data wire.
     - serious
     - Five channels, one outside bank 0 and one outside bank 3 below the
       north edge.
     - floorplan check in CI; routed layout
   * - R2
     - A first synthesis of about 108,000 cells would pick two pixels per
       cycle, which carries 200 Mpixel/s, and the receive FIFO overflows
       about 31 clocks into a 2560-pixel line.
     - serious
     - Build at four pixels per cycle; count cells at both settings; go to
       two only if four does not fit the machine's sign-off.
     - recorded cell counts (runs/); bench run ``workload``
   * - R3
     - 67.125 MHz at four characters per clock is 268.5 M characters/s with
       blanking, so active pixels over a legal 2560-wide line can never
       reach 268.5 Mpixel/s.
     - serious
     - The workload drives 2,720-pixel lines and reports the carried source
       pixel clock over whole frames, only when every active pixel reached
       the lanes intact.
     - bench run ``workload`` (FIGURE mpixels_per_s)
   * - R4
     - A receive reset mid-line sends the write Gray pointer from 0101 to
       0000 at once, and a toggle falling from 1 to 0 gives a false frame
       start.
     - serious
     - Every crossing wrapper takes both domains' resets, each synchronized
       into the other side, and holds valid and ready low until the other
       side is out of reset.
     - bench runs ``reset_rx``, ``reset_core``, ``reset_link``
   * - R5
     - A switch to a stopped input or to a 50 Hz source beside a 60 Hz panel
       leaves the sequencer waiting forever with the panel frozen.
     - serious
     - Source and lock time-outs return to self-refresh with status and
       ``sb_irq``; switch requests are taken in both states.
     - bench run ``switch_fail``
   * - R6
     - A reset of the selected input mid-line shifts every later line by the
       missing words, and the phase loop sees no error.
     - serious
     - The write side records each source frame start, and the read address
       is loaded with it at the matching panel frame start.
     - bench run ``reset_rx``
   * - R7
     - An SRAM read clock scheduled 1.0 ns early moves capture past the end
       of valid read data, which static timing does not see.
     - serious
     - No early offset on the SRAM read clock; an own check measures that
       each macro's read clock arrives no earlier than its capture
       registers' clock.
     - clock check on the built tree (first full pass); gate-level
       simulation of the routed netlist
   * - R8
     - A matrix change spans six writes, and a vertical blank between them
       applies a mixed matrix for one frame.
     - minor
     - Shadow registers with a commit written last; the copy happens at the
       next vertical blank after the commit.
     - bench run ``matrix_commit``
   * - R9
     - A scan flop and seven gates take 9.67 ns against 9.22 ns available.
     - minor
     - Five complex gates per core stage, six only between neighbouring
       registers.
     - placed timing at ss (runs/)
   * - R10
     - Utilization sized at synthesis reads about 59% once tree, repair and
       hold buffers and taps are placed.
     - minor
     - Core sized as (macros + 1.15 x cells after scan + taps) / 0.55, and
       utilization measured on the final placement.
     - utilization in the floorplan check
   * - R11
     - 128 short-edge macro pins have no room between adjacent macros.
     - minor
     - Macros stand at least 60 um apart and from the row ends, with the
       address and control registers there.
     - floorplan check in CI; routed layout
   * - S1
     - A source 1% slow locks in the wide range, and the narrow range
       centred on the nominal line length then clamps the trim, so the FIFO
       underflows within about 180 lines of streaming.
     - serious
     - The narrow range is centred on the line length held when the link
       starts streaming, and that centre stays until the next
       self-refresh.
     - bench run ``phase_range``
   * - S2
     - A source with 1,630 total lines beside a 1,646-line panel shows zero
       phase error at every frame start and is reported locked, while the
       reader drifts 16 lines a frame.
     - serious
     - In source change the panel's total line count is loaded from the
       source's measured count; lock also needs the two counts equal.
     - bench run ``phase_range``
   * - S3
     - A foreign reset asserted asynchronously clears crossing registers that
       running logic in the other domain samples inside its setup window.
     - serious
     - The far reset is synchronized at both edges and used as a
       synchronous clear. Its synchronizer is one stage shorter than the
       data synchronizers, so the clear arrives first.
     - bench runs ``reset_rx``, ``reset_core``, ``reset_link``; crossing
       check
   * - S4
     - A packet from one input commits the sideband's half-written matrix,
       and a writer's commit copies changes it started after committing.
     - serious
     - Each writer has its own pending set with changed flags, a commit
       applies only that writer's changes, and its later writes wait until
       the copy.
     - bench runs ``packets``, ``matrix_commit``
   * - S5
     - Port budgets counted from the mean clock arrival hide a hold risk at
       the HDMI inputs when the PHY changes data 0 ns after its clock at the
       pin.
     - serious
     - Fixed. HDMI and eDP budgets count from the clock pin, and the HDMI
       port registers capture on the falling edge of their receive clock.
     - setup and hold through the HDMI inputs at ss and ff in both modes
       (runs/port_timing.rst); whole sign-off run
   * - S6
     - After a link reset alone the sequencer stays in normal and sends
       pixels to a receiver that has lost symbol lock.
     - serious
     - Every link reset is reported to the sequencer, which goes through
       link resume (TPS1, TPS2) before pixels restart.
     - bench run ``reset_link`` (the sink requires training)
   * - R12
     - The idle plan did not add up: root gates and the named groups leave
       18 to 20 mW in self-refresh against the 14.5 mW that 15% allows.
     - serious
     - A budget for each class that sums to 14.5 mW, local gates on rarely
       loaded storage, channels 1 and 2 decoded only around data islands
       while the pixel path is off, each class measured before the next.
     - idle check (runs/idle_power.rst)
   * - R13
     - Gating all of ``link_clk`` would freeze a link left on in
       self-refresh with one 40-bit word and no BS.
     - serious as written
     - The main link is always off in self-refresh and every resume trains
       (TPS1, TPS2).
     - bench run ``link_gate``; ``reset_link``
   * - R14
     - A compact always-on region cannot shorten the ``core_clk`` trunk,
       which the north sideband pins and the skew limit set.
     - moderate
     - The tree saves only through the leaves that go behind gates.
     - tree share in the idle check
   * - R15
     - A registered gate enable loads the wrong data on back-to-back
       sideband writes to two gated registers.
     - minor
     - The enable of a local gate is the same-cycle load condition.
     - bench run ``gate_writes``; configuration unit test
   * - R16
     - A loop filter gated through source change restarts on the previous
       input's integrator and lock count.
     - minor
     - The gate opens on the transition into locking, and that cycle
       reloads the filter and clears the lock count.
     - bench run ``relock``; phase-lock unit test
   * - R17
     - Falling-edge capture depends on an unstated duty cycle, and a 50%
       waveform hides the 0.75 ns that 45% takes.
     - minor
     - The specification states 45 to 55%, and the constraints add 5% of
       the period to every path between the two edges of a receive clock.
     - setup and hold through the HDMI inputs (runs/port_timing.rst)
   * - R18
     - The plan's outline did not match the frozen one.
     - minor
     - The plan gives the frozen outline, 3,450.9 x 2,472.5 um.
     - die-area goal in the whole sign-off run
   * - R19
     - The idle budget of the second step summed to 9.0 mW, not the 11.0 mW
       stated, so a combined result of 10.9 mW would have looked on plan
       with one line 1.9 mW over.
     - moderate
     - The plan states 9.0 mW planned and what each change alone should
       give, and each budget line is reported against its measured share.
     - idle check after each change, with the budget table in
       runs/idle_power.rst
   * - R20
     - The live input's saving depends on the measured frame's shape,
       because blanking lines stay open: about 62% of the workload's
       six-line frames, about 90% of a full frame.
     - moderate
     - The specification derives both shares from its margins, and the
       idle check keeps the workload's frames, which understate the saving.
     - specification, Receive line window; idle check
   * - R21
     - A closed share of 94% of an active line ignored the window's own
       margins to close and to refill the pipeline.
     - minor
     - The specification sets the margins (close at group 4, open 16 groups
       before the predicted end) and quotes 91.2% with them.
     - specification, Receive line window; window bench run
       ``island_at_end``
   * - R22
     - The control region could have pulled the root-gate enable flops
       4.2 mm away from their gates at the root.
     - minor
     - The root gates and their enable flops stay beside each other at the
       root, outside the control region. The confined branch itself is not
       built in release 1.1, so no enable flop has yet been near the
       control region.
     - offsets table (every enable flop within 1.0 ns of its nominal
       offset); clock check
   * - R23
     - The floorplan moved only the clocked flops of the link crossings'
       core stages into the control region. Their load muxes and clear
       gates stayed in the transmit region, so each bit of the 192-bit
       stream attributes crossed the array three times (about 390 more
       nets through a read channel sized for its own 214 wires).
     - moderate
     - The link crossings' combinational cells are held by no region, so
       they follow their flops. The transmit region takes the transmitter,
       the link FIFO and every register on ``link_clk``, so the far stages
       of the crossings stay with the transmitter and the crossings, not
       the link tree, span the die.
     - first trial layout (global-route overflow, runs/release_1_3.rst);
       routed layout of the release, link insertion in the clock check
   * - R24
     - The rx1 tree was not budgeted. Its crossings' core stages move into
       the control region, 1.7 mm north of the rx1 pins, and the receiver's
       window, packet and crossing registers follow them, so the rx1 tree
       reaches from the south edge to the region (3.474 ns of 3.5 ns in
       the trial layout).
     - moderate
     - The registers on the ungated branch of ``rx1_clk`` are held in the
       south strip beside the rx1 pins, and the crossings span the
       distance within their 10 ns maximum delay. Each tree must end at
       least 0.2 ns under its insertion limit.
     - clock check on the routed layout (runs/release_1_3.rst)
   * - R25
     - The idle estimate counted leaf trees that keep running: 3,177 of
       the branch's 3,312 sinks stay on it, and 74% of its leaf-tree wire
       already lay in the region, so the tree comes to about 2.8 mW, not
       2.0 mW.
     - minor
     - The record states what stays on the branch and compares each
       budget line with its measured share.
     - idle check with its budget lines (runs/release_1_3.rst)
   * - R26
     - The Clock gates table, the Floorplan text and drawing, and the
       strip-width rule of the floorplan script still describe panel
       timing and the link crossings as east-strip units.
     - minor
     - The tables name the read side behind ``u_gate_read``. The strip
       rule keeps its release 1.2 units, so the frozen array does not
       move, and the specification says so.
     - specification, Clock gates and Floorplan
   * - R27
     - The link FIFO's write-side far-reset synchronizer is behind the read
       gate. A link reset in self-refresh that ends before the gate opens
       leaves the write pointer, and the transmitter drains up to 31 words
       while the link is off. Nothing shows at the ports, but the reset table's
       statement that both sides clear is not exact in self-refresh.
     - minor
     - The write side's far-reset synchronizer now runs on the ungated
       ``core_clk`` and clears the side through its reset pins, as every
       ``async_fifo`` side does since release 1.5, so both sides clear in
       self-refresh too.
     - specification, Reset of one domain alone; ``reset_link_psr``
       checks the ports only, ``rx_fifo_tb`` the same cause in the receive
       FIFOs
   * - R28
     - A ``LINE_LENGTH_NOMINAL`` commit transferred in link resume 1 to 10
       cycles (a packet's up to 56) before the panel frame start that ends
       it. The copy runs because the link sends no video, and its restart
       lands after the sequencer has gone to normal, so video resumes
       unlocked on the new length.
     - moderate
     - Link resume ends only at a panel frame start with no committed
       writer that holds a nominal length write, waiting or being copied
       (``nominal_busy`` from the configuration registers). The restart
       then lands in link resume, which goes back to self-refresh until the
       loop has locked again. Other copies follow R31.
     - ``ctrl_sequencer_tb`` ``return_commit_resume`` and
       ``resume_nominal_held``; ``return_commit_resume``
   * - R29
     - A return asked for again (``CONTROL`` 1 then 0) while a switch is in
       source change, and the switch then fails. The return is not kept,
       so the panel is held, while the sequencer document promised a
       resume once locked.
     - minor
     - The interface and sequencer documents state that only a return
       waiting in self-refresh when the switch starts is kept.
     - ``relock_switch_fail`` for the kept return
   * - R30
     - The documents gave about 30 cycles from a commit to its restart with
       the link off, left out the entry to self-refresh from the start of
       the return's 64 cycles, and said that every packet failing BCH is
       counted, while a first character with no TERC4 code on channels 1
       and 2 is taken for the trailing guard band.
     - minor
     - The interface states 56 cycles and the entry to self-refresh. The
       packet is counted since R32.
     - ``return_commit_same``, ``return_packet``, ``packet_first_char``
   * - R31
     - A configuration packet that commits in every source frame, on a
       source locked to the panel, whose copy runs at the panel frame
       start that would end link resume. R28's wait then holds video off
       for ever. In ``return_packet_every_frame`` on release 1.5's RTL
       this held the returns at ``SETPOINT`` 174 to 189 slots, for a
       source of 256/384 x 20/24 whose packet island ends 19 to 41 cycles
       before the panel frame start.
     - major
     - Only a copy that loads a nominal length holds link resume's end
       (R28). Any other copy defers it by one panel frame start at most
       (``copy_deferred`` in the sequencer).
     - ``ctrl_sequencer_tb`` ``resume_copy_every_frame``,
       ``ctrl_config_tb`` ``copy_nominal_flags``; ``return_packet_every_frame``
   * - R32
     - A packet whose first character carries a TMDS data character with
       no TERC4 code (0x3FF) on channels 1 and 2. Video timing took every
       such island character for the trailing guard band, so the packet
       was lost without a count, and the good packet after it too.
     - moderate
     - Video timing marks the trailing guard band by its code on both
       channels 1 and 2, and every other character goes to the packet
       receiver, which counts the bad packet and takes the next one.
     - ``packet_first_both``
