# Testbench runs of the clock-gated design that the sign-off list has no
# room for, built once and run side by side

BENCH_TOP = kalij_bridge_tb
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_EXTRA ?= $(BUILD)/bench_extra
BENCH_EXTRA_RUNS ?= gate_writes gate_commit relock link_gate island_gap nominal_reset nominal_stream nominal_switch \
	nominal_resume reset_link_psr read_frame read_settle read_reset relock_never relock_switch_fail \
	nominal_far_stream nominal_far_long train_long large_phase_input1 lock_low_edge \
	fifo_high_fill tall_panel lock_after_slew window_one_miss packet_first_char packet_cut_pair \
	return_commit_same return_commit_long return_packet return_after_failure return_far_nominal \
	return_new_panel return_frame_start return_commit_resume matrix_setpoint return_packet_every_frame \
	packet_first_both
BENCH_JOBS ?= 4
BENCH_BUILD_TIMEOUT_S ?= 1800
BENCH_RUN_TIMEOUT_S ?= 300

# Folder that holds a patched copy of the RTL and bench, empty for the checkout
BENCH_SOURCES ?=

# The restart probe reads two strobes inside the design, which the sign-off
# testbench may not, so only these builds bind it in
BENCH_PROBE = tests/restart/restart_probe.sv

# Options of the sign-off's bench build. The bench's delays from variables
# raise warnings in Verilator, which must not stop the build.
BENCH_OPTIONS = --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Wno-fatal

.PHONY: bench-extra bench-extra-case

bench-extra:
	@rm -rf $(BENCH_EXTRA) && mkdir -p $(BENCH_EXTRA)
	@printf '%s\n' $(addprefix $(BENCH_SOURCES),$(BENCH_FILES) $(BENCH_PROBE) $(RTL_FILES)) > $(BENCH_EXTRA)/sources.f
	@$(BENCH_VERILATE_VERSION) > $(BENCH_EXTRA)/build.log 2>&1
	timeout $(BENCH_BUILD_TIMEOUT_S) $(BENCH_VERILATE) $(BENCH_OPTIONS) -j $(BENCH_JOBS) --Mdir $(BENCH_EXTRA)/obj \
		-f $(BENCH_EXTRA)/sources.f $(addprefix -v ,$(CELL_MODELS)) >> $(BENCH_EXTRA)/build.log 2>&1 \
		|| { tail -20 $(BENCH_EXTRA)/build.log; echo "bench-extra: FAIL (build, log $(BENCH_EXTRA)/build.log)"; exit 1; }
	scripts/bench_runs.sh $(BENCH_EXTRA)/obj/V$(BENCH_TOP) $(BENCH_EXTRA) $(BENCH_JOBS) $(BENCH_RUN_TIMEOUT_S) $(BENCH_EXTRA_RUNS)

# The case opens the sideband pending gate a cycle late in a copy of the RTL.
# gate_writes must fail on it with a verdict of its own, not a failed build.
BENCH_CASE = tests/cases/bench_pending_gate_late.sed
BENCH_CASE_FILE = rtl/config_regs.sv
BENCH_CASE_RUN = gate_writes
BENCH_CASE_DIR = $(BUILD)/bench_extra_case

bench-extra-case:
	@rm -rf $(BENCH_CASE_DIR) && mkdir -p $(BENCH_CASE_DIR)/sources
	@cp --parents $(BENCH_FILES) $(BENCH_PROBE) $(RTL_FILES) $(BENCH_CASE_DIR)/sources
	sed -i -f $(BENCH_CASE) $(BENCH_CASE_DIR)/sources/$(BENCH_CASE_FILE)
	@! cmp -s $(BENCH_CASE_FILE) $(BENCH_CASE_DIR)/sources/$(BENCH_CASE_FILE) \
		|| { echo "bench-extra-case: $(BENCH_CASE) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory bench-extra BENCH_EXTRA=$(BENCH_CASE_DIR)/run \
		BENCH_SOURCES=$(BENCH_CASE_DIR)/sources/ BENCH_EXTRA_RUNS=$(BENCH_CASE_RUN); then \
		echo "bench-extra-case: $(BENCH_CASE_RUN) passed with $(BENCH_CASE)"; exit 1; fi
	@grep -q '^BENCH FAIL $(BENCH_CASE_RUN): [0-9]* failed checks' $(BENCH_CASE_DIR)/run/$(BENCH_CASE_RUN).log \
		|| { echo "bench-extra-case: $(BENCH_CASE_RUN) gave no verdict of failed checks with $(BENCH_CASE)"; exit 1; }
	@echo "bench-extra-case: $(BENCH_CASE_RUN) failed with $(BENCH_CASE), as it must"

# Recipe of a list of cases (case:file:run), each through bench-extra-case in
# a folder named by the second argument, with one verdict after all of them
# The cases run BENCH_CASE_JOBS at a time, each with its output kept beside
# its folder, and the outputs are printed in list order once all have ended.
# A case without an exit status counts as not seen to fail.
BENCH_CASE_JOBS ?= 3

define bench_cases
	+@failed=0; started=0; for entry in $(1); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		dir=$(BUILD)/bench_case_$(2); rm -f $$dir.out $$dir.status; mkdir -p $(BUILD); \
		( $(MAKE) --no-print-directory bench-extra-case BENCH_CASE=tests/cases/$$1.sed BENCH_CASE_FILE=$$2 \
			BENCH_CASE_RUN=$$3 BENCH_CASE_DIR=$$dir > $$dir.out 2>&1; echo $$? > $$dir.status ) & \
		started=$$((started + 1)); \
		if [ $$started -ge $(BENCH_CASE_JOBS) ]; then wait; started=0; fi; \
	done; \
	wait; \
	for entry in $(1); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		dir=$(BUILD)/bench_case_$(2); \
		cat $$dir.out 2>/dev/null; \
		[ "$$(cat $$dir.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $(words $(1)) cases not seen to fail"; \
	test $$failed -eq 0
endef

# Cases of the checks added for mutant survivors, each a copy of the RTL on
# which its run must fail (case:file:run). All are tried before the verdict.
BENCH_SURVIVOR_CASES = \
	bench_lock_pending_swapped:rtl/config_shadow_register.sv:reset_core \
	bench_lock_bit_pending_swapped:rtl/config_shadow_register.sv:reset_core \
	bench_last_error_every_load:rtl/phase_lock.sv:switch_fail \
	bench_decode_stop_inverted:rtl/hdmi_rx.sv:switch \
	window_skip_count_bit:rtl/rx_line_window.sv:workload \
	window_miss_every_line:rtl/rx_line_window.sv:workload

.PHONY: bench-survivor-cases

bench-survivor-cases:
	$(call bench_cases,$(BENCH_SURVIVOR_CASES),$$1)

# Cases of the nominal restart, each a copy of the RTL on which its run must
# fail (case:file:run). The first two undo the restart as release 1.1 had it,
# the third restarts the loop on every register that a commit copies, the
# fourth clears the loop's last error at a restart, and the last lets a
# return from self-refresh go on without waiting for lock.
BENCH_NOMINAL_CASES = \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:nominal_reset \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:nominal_stream \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:nominal_switch \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:gate_commit \
	bench_nominal_loaded_tied:rtl/config_regs.sv:nominal_reset \
	bench_nominal_loaded_tied:rtl/config_regs.sv:nominal_stream \
	bench_nominal_loaded_tied:rtl/config_regs.sv:nominal_switch \
	bench_nominal_any_register:rtl/config_regs.sv:nominal_stream \
	bench_nominal_error_cleared:rtl/phase_lock.sv:nominal_stream \
	bench_nominal_relock_removed:rtl/psr_sequencer.sv:nominal_resume

.PHONY: bench-nominal-cases

bench-nominal-cases:
	$(call bench_cases,$(BENCH_NOMINAL_CASES),$$1_$$3)

# Cases of the link runs, each a copy of the RTL on which its run must fail
# (case:file:run). The first lets link resume wait a panel frame longer for a
# stopped source, the others break what a link reset in self-refresh must do
# at the ports: lanes at zero, the reset event, link trained cleared, the
# state kept, and no clock from before the reset after the resume.
BENCH_LINK_CASES = \
	bench_link_resume_frame_late:rtl/psr_sequencer.sv:fifo_link \
	bench_link_lanes_reset_high:rtl/edp_tx.sv:reset_link_psr \
	bench_link_reset_unseen_psr:rtl/psr_sequencer.sv:reset_link_psr \
	bench_link_trained_kept_psr:rtl/psr_sequencer.sv:reset_link_psr \
	bench_link_reset_resumes_psr:rtl/psr_sequencer.sv:reset_link_psr \
	bench_link_stale_code_kept:rtl/edp_encoder_8b10b.sv:reset_link_psr

.PHONY: bench-link-cases

bench-link-cases:
	$(call bench_cases,$(BENCH_LINK_CASES),$$1)

# Cases of the read branch runs, each a copy of the RTL on which its run must
# fail (case:file:run): a frame-start read that waits for an earlier stream,
# the read gate held closed through link resume, the panel's line-length
# accumulator on the read branch, and sb_ready a cycle late after a core
# reset
BENCH_READ_CASES = \
	bench_read_frame_start_stale:rtl/panel_timing.sv:read_frame \
	bench_read_frame_start_stale:rtl/panel_timing.sv:read_settle \
	bench_read_gate_resume_closed:rtl/psr_sequencer.sv:read_frame \
	bench_read_gate_resume_closed:rtl/psr_sequencer.sv:read_settle \
	bench_read_accumulator_gated:rtl/panel_timing.sv:read_frame \
	bench_read_accumulator_gated:rtl/panel_timing.sv:read_settle \
	bench_read_ready_late:rtl/sideband_port.sv:read_reset

.PHONY: bench-read-cases

bench-read-cases:
	$(call bench_cases,$(BENCH_READ_CASES),$$1_$$3)

# Cases of the return's wait for lock and of far nominal lengths while
# streaming, each a copy of the RTL on which its run must fail (case:file:run)
BENCH_SEQUENCE_CASES = \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:relock_never \
	bench_nominal_relock_removed:rtl/psr_sequencer.sv:relock_never \
	bench_relock_lock_timeout:rtl/psr_sequencer.sv:relock_never \
	bench_control_sticky:rtl/config_regs.sv:relock_never \
	bench_relock_until_switch:rtl/psr_sequencer.sv:relock_never \
	bench_relock_switch_held:rtl/psr_sequencer.sv:relock_never \
	bench_nominal_relock_removed:rtl/psr_sequencer.sv:relock_switch_fail \
	bench_failure_as_switch_done:rtl/psr_sequencer.sv:relock_switch_fail \
	bench_relock_cleared_by_failure:rtl/psr_sequencer.sv:relock_switch_fail \
	bench_hold_switch_only:rtl/psr_sequencer.sv:relock_switch_fail \
	bench_control_sticky:rtl/config_regs.sv:relock_switch_fail \
	bench_nominal_restart_removed:rtl/kalij_bridge.sv:nominal_far_stream \
	bench_narrow_centre_kept:rtl/phase_lock.sv:nominal_far_stream \
	bench_underflow_uncounted:rtl/config_regs.sv:nominal_far_stream \
	bench_underflow_keeps_pointer:rtl/alignment_fifo.sv:nominal_far_stream \
	bench_wide_range_narrow:rtl/phase_lock.sv:nominal_far_stream \
	bench_narrow_low_at_centre:rtl/phase_lock.sv:nominal_far_long \
	bench_fifo_full_early:rtl/alignment_fifo.sv:nominal_far_long

.PHONY: bench-sequence-cases

bench-sequence-cases:
	$(call bench_cases,$(BENCH_SEQUENCE_CASES),$$1_$$3)

# Cases of the checks added for the second seed's survivors in the core and
# the link, each a copy of the RTL on which its run must fail (case:file:run)
BENCH_SEED2_CORE_CASES = \
	bench_train_count_top_inverted:rtl/psr_sequencer.sv:train_long \
	bench_compare_carry16_lost:rtl/phase_compare.sv:large_phase_input1 \
	bench_trim_low_carry6_lost:rtl/phase_lock.sv:lock_low_edge \
	bench_fifo_full_step_bit7:rtl/alignment_fifo.sv:fifo_high_fill \
	bench_msa_vheight_bit8:rtl/kalij_bridge.sv:tall_panel

.PHONY: bench-seed2-core-cases

bench-seed2-core-cases:
	$(call bench_cases,$(BENCH_SEED2_CORE_CASES),$$1_$$3)

# Cases of the second seed's receive-path survivors, each a copy of the RTL
# on which its run must fail (case:file:run)
BENCH_SEED2_RX_CASES = \
	bench_overflow_when_ready:rtl/pixel_packer.sv:switch \
	bench_guard_vote_lane1:rtl/video_timing.sv:switch \
	bench_control_vote_lane3:rtl/video_timing.sv:switch \
	bench_window_position_bit5:rtl/rx_line_window.sv:workload \
	bench_control_match_lane3_ch1:rtl/video_timing.sv:switch \
	bench_control_match_lane3_ch2:rtl/video_timing.sv:switch

.PHONY: bench-seed2-rx-cases

bench-seed2-rx-cases:
	$(call bench_cases,$(BENCH_SEED2_RX_CASES),$$1)

# Cases of the lock after a slew, each a copy of the RTL on which its run must
# fail (case:file:run): lock during the slew, a slew too slow for the lock
# time, lock lost once the link streams, and no switch done at the resume
BENCH_SLEW_CASES = \
	bench_lock_in_slew:rtl/phase_lock.sv:lock_after_slew \
	bench_wide_range_narrow:rtl/phase_lock.sv:lock_after_slew \
	bench_lock_lost_streaming:rtl/phase_lock.sv:lock_after_slew \
	bench_switch_done_lost:rtl/psr_sequencer.sv:lock_after_slew

.PHONY: bench-slew-cases

bench-slew-cases:
	$(call bench_cases,$(BENCH_SLEW_CASES),$$1_$$3)

# Cases of the receive-path counts, each a copy of the RTL on which its run
# must fail (case:file:run): a closed line's checks kept on after its first
# miss, a packet start that needs TERC4 on every channel, a cut packet's
# abort merged with the verdict before it, and every island character
# without TERC4 on channels 1 and 2 taken as guard band
BENCH_RX_COUNT_CASES = \
	bench_window_checks_to_line_start:rtl/rx_line_window.sv:window_one_miss \
	bench_start_needs_terc4:rtl/packet_receiver.sv:packet_first_char \
	bench_cut_joins_verdict:rtl/packet_receiver.sv:packet_cut_pair \
	bench_guard_any_non_terc4:rtl/video_timing.sv:packet_first_both

.PHONY: bench-rx-count-cases

bench-rx-count-cases:
	$(call bench_cases,$(BENCH_RX_COUNT_CASES),$$1)

# Cases of the returns from self-refresh, each a copy of the RTL on which its
# run must fail (case:file:run): a return that leaves self-refresh on a lock
# read before a late restart, one that never waits for the lock, a total line
# count that a committed nominal length does not bring back to PANEL_V, a
# fresh frame taken from the receiver's frame-start pulse, link resume
# ended while a copy runs or waits, and link resume held at every frame
# start that finds a copy
BENCH_RETURN_CASES = \
	bench_return_no_settle:rtl/psr_sequencer.sv:return_commit_same \
	bench_return_no_settle:rtl/psr_sequencer.sv:return_commit_long \
	bench_return_no_settle:rtl/psr_sequencer.sv:return_packet \
	bench_return_lock_ignored:rtl/psr_sequencer.sv:return_after_failure \
	bench_return_lock_ignored:rtl/psr_sequencer.sv:return_far_nominal \
	bench_panel_total_kept:rtl/psr_sequencer.sv:return_new_panel \
	bench_resume_frame_pulse:rtl/psr_sequencer.sv:return_frame_start \
	unit_resume_ignores_copy:rtl/psr_sequencer.sv:return_commit_resume \
	unit_resume_waits_every_copy:rtl/psr_sequencer.sv:return_packet_every_frame

.PHONY: bench-return-cases

bench-return-cases:
	$(call bench_cases,$(BENCH_RETURN_CASES),$$1_$$3)

# Cases of the pipe's settings while streaming, each a copy of the RTL on
# which matrix_setpoint must fail (case:file:run): the matrix and the dither
# taking the active set in every cycle, and the dither alone
BENCH_PIPE_CASES = \
	bench_pipe_settings_every_cycle:rtl/source_select.sv:matrix_setpoint \
	unit_pipe_dither_every_cycle:rtl/dither.sv:matrix_setpoint

.PHONY: bench-pipe-cases

bench-pipe-cases:
	$(call bench_cases,$(BENCH_PIPE_CASES),$$1)

# The runs outside the sign-off list on a gate netlist, four-state, with the
# probe reading the netlist's strobe flops. Four runs at a time, one thread
# each.
GATE_RUNS ?= $(BENCH_EXTRA_RUNS)
GATE_NETLIST ?= $(FINAL)/$(DESIGN).v
GATE_DIR ?= $(BUILD)/bench_gate
GATE_TIMEOUT_S ?= 3600

.PHONY: bench-gate

bench-gate:
	@test -f $(GATE_NETLIST) || { echo "bench-gate: FAIL (no netlist $(GATE_NETLIST))"; exit 1; }
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@printf '%s\n' $(GATE_NETLIST) $(BENCH_FILES) $(BENCH_PROBE) > $(GATE_DIR)/sources.list
	@printf '%s\n' $(CELL_MODELS) > $(GATE_DIR)/models.list
	@printf '%s\n' $(GATE_RUNS) | xargs -P 4 -I RUN sh -c '$(SIMULATE) $(GATE_DIR)/RUN.log $(BENCH_TOP) \
		$(GATE_DIR)/sources.list $(GATE_DIR)/models.list $(GATE_TIMEOUT_S) 1 \
		+define+GATE_NETLIST +test=RUN +period_ns=10 > $(GATE_DIR)/RUN.sim 2>&1' || true
	@failed=0; for run in $(GATE_RUNS); do \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(GATE_DIR)/$$run.log 2> /dev/null | tail -1); \
		if grep -q 'simulate: FAIL' $(GATE_DIR)/$$run.sim; then result="FAIL ($$(grep 'simulate: FAIL' $(GATE_DIR)/$$run.sim))"; \
		elif [ "$$verdict" != "BENCH PASS" ]; then result="FAIL ($${verdict:-no verdict})"; \
		else result=PASS; fi; \
		echo "bench-gate: $$run $$result, $$(sed -n 's/.*run time \([0-9.]* s\).*/\1/p' $(GATE_DIR)/$$run.sim), log $(GATE_DIR)/$$run.log"; \
		[ "$$result" = PASS ] || failed=$$((failed + 1)); \
	done; \
	echo "bench-gate: $$(( $(words $(GATE_RUNS)) - failed )) of $(words $(GATE_RUNS)) runs passed on $(GATE_NETLIST)"; \
	test $$failed -eq 0
