# Kalij-Bridge unit contract (working draft; becomes part of doc/spec.rst)

The top `rtl/kalij_bridge.sv` fixes every unit's module name and port list. Do not change a port list of a unit you don't own; if yours must change, tell the lead in your report (the lead edits the top).

## Widths and formats

- Raw pixel (24 bits) from HDMI: `{ch2[7:0], ch1[7:0], ch0[7:0]}` of the decoded characters at the same character position. RGB: ch2=R, ch1=G, ch0=B, so `[23:16]=R, [15:8]=G, [7:0]=B`. YCbCr 4:4:4: ch2=Cr, ch1=Y, ch0=Cb. YCbCr 4:2:2 (12-bit, HDMI 1.4 mapping): Y[11:4]=ch1, Y[3:0]=ch0[3:0], C[11:4]=ch2, C[3:0]=ch0[7:4]; C is Cb on even pixels and Cr on odd pixels (pixel index counted from 0 at the first active pixel of each line).
- Receive word (101 bits, `pix_word`, `in0_word`): `[95:0]` four raw pixels, pixel n (n=0 first on the line) at `[24n+23:24n]`; `[96]` sof (first word of a frame = first word of its first active line); `[97]` sol (first word of every active line, also set with sof); `[98]` eol (last word of every active line); `[100:99]` colour format of this frame: 0 RGB, 1 YCbCr 4:2:2, 2 YCbCr 4:4:4 (the AVI InfoFrame's Y1:Y0), latched at the frame's first active pixel; RGB until the first valid AVI InfoFrame after reset. An active line whose width is not a multiple of 4 ends with a word padded with zero pixels (eol set). 
- Configuration write word (45 bits, `cfg_word`): `[31:0]` data, `[43:32]` register address (word address), `[44]` last (the last write of its packet; a packet counts as one commit).
- Source timing (52 bits, `timing`): `[13:0]` h_total in characters (= pixels), `[27:14]` h_active in pixels, `[39:28]` v_total in lines, `[51:40]` v_active in lines; loaded with a `timing_load` pulse once per frame at the frame's first active pixel, measured over the previous complete frame. `source_present` is 1 while a complete frame was measured and the last DE was seen less than 2^20 receive cycles ago, 0 after reset until then.
- Pipe component pixel (36 bits): `[35:24]` c2, `[23:12]` c1, `[11:0]` c0, 12 bits each, positions as the raw pixel (RGB: R,G,B; YCbCr: Cr,Y,Cb). 8-bit components become 12-bit by `x << 4`.
- Output pixel (24 bits): `[23:16]=R, [15:8]=G, [7:0]=B`.
- FIFO word (96 bits): four output pixels, pixel n at `[24n+23:24n]`; bank macros hold bits [31:0], [63:32], [95:64].
- Link FIFO word (100 bits, `lf_word`): pixel word: `[95:0]` four output pixels, `[96]` sof (first word of the panel frame), `[97]` sol, `[98]` eol, `[99]` 0. Blank-line marker: `[99]` 1, `[95:0]` 0, `[96]` 1 on the first line of vertical blank, `[98:97]` 0. One marker is written at the start of every vertical-blank line. Active lines have no marker: their sol word starts them.

## Pixel pipe arithmetic (bit exact)

- Chroma 4:2:2 to 4:4:4 (per line, W = active width): even i: Cb(i)=C(i), Cr(i)=(C(i-1)+C(i+1)+1)>>1; odd i: Cr(i)=C(i), Cb(i)=(C(i-1)+C(i+1)+1)>>1. A neighbour outside the line is replaced by the other neighbour (so i=0 gives Cr(0)=C(1); odd i=W-1 gives Cb=C(W-2)). Output is Y 12-bit and interpolated Cb/Cr 12-bit in 36-bit positions (Cr, Y, Cb). RGB and 4:4:4 pass with components `<<4`.
- Matrix: inputs x0=c2, x1=c1, x2=c0 (RGB: R,G,B; YCbCr: Cr,Y,Cb), outputs R,G,B: `out_k = clamp(((C_k0*x0 + C_k1*x1 + C_k2*x2 + 512) >>> 10) + OFF_k, 0, 4095)`, coefficients signed 14-bit (Q3.10), offsets signed 14-bit, arithmetic shift. `coefficients[14*(3k+j)+13 : 14*(3k+j)]` = C_kj, `offsets[14k+13:14k]` = OFF_k. For RGB frames (`in_ycbcr`=0) the matrix is the identity (C_kk = 1024, others 0, offsets 0) regardless of the programmed set. Reset values of the programmed set (BT.709 limited range to full-range RGB): C = [[1836, 1192, 0], [-546, 1192, -218], [0, 1192, 2163]], OFF = [-3970, 1230, -4624].
- Dither: `out8 = min(255, (v12 + t) >> 4)` with t = BAYER[y%4][x%4] when enabled, t = 8 when disabled; BAYER = [[0,8,2,10],[12,4,14,6],[3,11,1,9],[15,7,13,5]]; x = pixel index in the active line, y = active line index in the frame (0 at the sof line).

## Alignment FIFO

2048 words of 96 bits, four banks of 512 (bank = address[10:9], word = address[8:0]), each bank three `sram_512x32` macros. One write and one read per core cycle. Write address counts words (12-bit pointer including a wrap bit); the write side records the pointer of each word written with sof. Read pipeline: cycle 1 the read request register drives the macro address; cycle 2 the capture register beside the macro; cycle 3 bank select and registered pixels: `rd_valid`/`rd_data` three cycles after `rd_req`. When `rd_req` comes with `rd_frame_start`, that read (and the following ones) start at the recorded pointer of the most recent source frame start. A read when the FIFO holds no completed word is an underflow (pulse `underflow`, the word read is all zeros and the pointer still advances); a write into a full FIFO is dropped with an `overflow` pulse. A word is never read in the cycle in which it is written: a word becomes readable the cycle after its macro write edge. `fill` = write pointer minus read pointer.

## Panel timing

Counts the panel line in four-pixel slots. Each core cycle a 32-bit accumulator adds `h_total_slots << 16`; it forms the sum and the sum minus `line_length` side by side, and when that difference is not negative the slot counter advances and the accumulator takes the difference, else the sum (one-cycle add, compare and wrap). `line_length` is the panel line period in core cycles, unsigned Q16.16 (2560x1600 reduced blanking at 268.5 Mpixel/s: 2720 pixels = 1013.035 cycles = 0x03F5_090F). Slot 0..h_total_slots-1, line 0..v_total-1, active when line < v_active and slot < h_active_slots. `frame_start` pulses at line 0 slot 0, `vblank` is line >= v_active, `vblank_start` pulses when line v_active begins. With `stream_enable`, each active slot issues one `rd_req` (the first of the frame with `rd_frame_start`), and the read data, three cycles later, is written to the link FIFO with sof/sol/eol marks; each vertical-blank line start writes a blank-line marker. The line and slot that phase compare samples are these counters. `stream_enable` only changes at a frame start.

## Phase compare and lock

phase_compare samples the panel position p = line*h_total_slots + slot at each source frame start pulse (core domain). Error e = wrap(p - (v_total*h_total_slots - setpoint)) into [-F/2, F/2) where F = v_total*h_total_slots, signed 24 bits, in slots; positive means the panel is late... (exact sign is the phase_lock owner's to document). It also counts core cycles between source frame starts (`frame_period`, saturating 24 bits).

phase_lock: proportional plus integral, shifts only, trims `line_length` from `line_length_nominal`. Error sample to corrected `line_length` in at most four cycles. Trim range: while `wide` is 1, +-wide_range*256 around the nominal; when `wide` falls (link streams), the range becomes +-narrow_range*256 around the line length held at that moment, and that centre is kept until `wide` rises again. `locked` is 1 when |e| < h_total_slots for `lock_frames` consecutive samples; any larger error clears it. `restart` clears the integrator and lock count and returns the centre to nominal.

## Sequencer

States: 0 normal, 1 self-refresh entry, 2 self-refresh, 3 source change, 4 phase lock, 5 link resume. Link modes (3 bits to the transmitter): 0 off, 1 TPS1, 2 TPS2, 3 idle pattern, 4 video, 5 video then send the self-refresh SDP in the next vertical blank. The sequencer loads `link_mode` (pulse `link_mode_load`) at every change and again at every panel frame start, so a link-side reset gets the mode back within a frame.

- After core reset: state link resume from self-refresh (TPS1 for tps1_cycles, TPS2 for tps2_cycles, idle until panel frame start, then normal with video).
- normal: pipe, read and rx pixel gates on, stream on, link video. A write to SWITCH, or psr_request rising, goes to self-refresh entry.
- self-refresh entry: link mode 5; on `sdp_sent` (the transmitter sent the SDP) link off, stream off, read gate off; then self-refresh.
- self-refresh: pipe and rx pixel gates off unless a switch is pending. A pending switch goes to source change. psr_request falling goes to link resume.
- source change: select the target input, pipe on, restart the lock loop with wide range, load the panel's v_total from the target's measured v_total (after checking the target's measured h_active/v_active equal the panel's h_active_slots*4 and v_active; if not: status unsupported, irq, back to self-refresh). Waits for a source frame start of the target within two panel frames (else source time-out: status, irq, self-refresh).
- phase lock: wide range, waits for `locked` and equal v_total within lock_timeout panel frames (else lock time-out: status, irq, self-refresh).
- link resume: TPS1 for tps1_cycles core cycles, TPS2 for tps2_cycles, idle pattern until the next panel frame start, then stream on and normal (video).
- A new switch request in source change or phase lock restarts source change with the new target. A link reset (link_in_reset) seen in any state that drives the link goes to link resume once the reset ends.
- events (one-cycle pulses, to config_regs' IRQ_STATUS): [0] switch done (normal reached after a switch), [1] source time-out, [2] lock time-out, [3] unsupported source, [4] link reset seen, [5] resume done.

## Configuration

Three writers: sideband, packets of input 0, packets of input 1. Each has its own pending set of shadowed registers with changed flags. A commit (sideband write of COMMIT bit 0, or the last write of a packet) marks that writer's pending changes for the next panel vertical-blank start, which copies every committed change into the active set; if two writers committed changes to one register, the one that committed later wins, and in one cycle packet input 1 wins over input 0, which wins over the sideband. After its commit and until the copy, a writer's further writes to shadowed registers wait (the sideband holds sb_ready low; packets wait in their FIFO). Immediate registers take effect at once; a sideband and a packet write to one immediate register in the same cycle: the sideband wins. Register map: see doc/interface.rst.

## eDP transmitter

See doc/interface.rst, eDP lanes, for the symbol stream; the transmitter owns its internals (TU packer, scrambler, 8b/10b).
