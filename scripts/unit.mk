# Unit testbenches, each built on its own file list with the simulator of
# bench-extra and judged by its verdict line

UNIT_BENCHES = ctrl_config:ctrl_config_tb ctrl_sequencer:ctrl_sequencer_tb core_fifo:core_fifo_tb \
	core_lock:core_lock_tb core_panel:core_panel_tb edp_tx_tb:edp_tx_tb hdmi_rx_tb:hdmi_rx_tb \
	pixel_pipe:pixel_pipe_tb pixel_pipe_matrix:pixel_pipe_matrix_tb rx_fifo:rx_fifo_tb
UNIT_DIR ?= $(BUILD)/bench_unit
UNIT_JOBS ?= 3
UNIT_TIMEOUT_S ?= 300

# Folder that holds a patched copy of rtl/ and tests/unit/, empty for the
# checkout
UNIT_SOURCES ?=

# The file lists carry their own defines and cell models. The time scale is
# for the benches that give none.
UNIT_OPTIONS = --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique -Wno-fatal

.PHONY: bench-unit bench-unit-case bench-unit-cases

bench-unit:
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@$(BENCH_VERILATE_VERSION) > $(UNIT_DIR)/version.log 2>&1
	UNIT_VERILATE="$(BENCH_VERILATE) $(UNIT_OPTIONS)" scripts/unit_runs.sh $(UNIT_DIR) $(UNIT_JOBS) \
		$(UNIT_TIMEOUT_S) "$(UNIT_SOURCES)" $(UNIT_BENCHES)

# One case: a sed script on one RTL file in a copy, on which the named
# testbench must fail, and with an error line that names the run
UNIT_CASE = tests/cases/unit_meet_sideband_order.sed
UNIT_CASE_FILE = rtl/config_regs.sv
UNIT_CASE_BENCH = ctrl_config:ctrl_config_tb
UNIT_CASE_RUN = meet_immediate_writes
# Text of the failed check: the error lines name the run, a colon and a space
unit_nothing :=
UNIT_CASE_CHECK = $(UNIT_CASE_RUN):$(unit_nothing) $(unit_nothing)
UNIT_CASE_DIR = $(BUILD)/bench_unit_case

bench-unit-case:
	@rm -rf $(UNIT_CASE_DIR) && mkdir -p $(UNIT_CASE_DIR)/sources
	@cp --parents rtl/*.sv tests/unit/*.sv tests/unit/*.f $(UNIT_CASE_DIR)/sources
	sed -i -f $(UNIT_CASE) $(UNIT_CASE_DIR)/sources/$(UNIT_CASE_FILE)
	@! cmp -s $(UNIT_CASE_FILE) $(UNIT_CASE_DIR)/sources/$(UNIT_CASE_FILE) \
		|| { echo "bench-unit-case: $(UNIT_CASE) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory bench-unit UNIT_DIR=$(UNIT_CASE_DIR)/run \
		UNIT_SOURCES=$(UNIT_CASE_DIR)/sources/ UNIT_BENCHES=$(UNIT_CASE_BENCH); then \
		echo "bench-unit-case: $(UNIT_CASE_BENCH) passed with $(UNIT_CASE)"; exit 1; fi
	@test -s $(UNIT_CASE_DIR)/run/$(lastword $(subst :, ,$(UNIT_CASE_BENCH)))/run.log \
		|| { echo "bench-unit-case: $(UNIT_CASE_BENCH) did not run with $(UNIT_CASE)"; exit 1; }
	@grep -q '%Error.* $(UNIT_CASE_CHECK)' $(UNIT_CASE_DIR)/run/$(lastword $(subst :, ,$(UNIT_CASE_BENCH)))/run.log \
		|| { echo "bench-unit-case: no failed check of $(UNIT_CASE_RUN) with $(UNIT_CASE)"; exit 1; }
	@echo "bench-unit-case: $(UNIT_CASE_RUN) of $(UNIT_CASE_BENCH) failed with $(UNIT_CASE), as it must"

# Cases of the runs where requests meet, of the copy flags and of the pipe's frame settings
# (case:file:list:top:run). All are tried before the verdict.
UNIT_CASES = \
	unit_meet_write_dropped:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_shadowed_writes \
	unit_meet_commit_order:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_shadowed_writes \
	unit_meet_sideband_order:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_immediate_writes \
	unit_meet_commit_at_vblank:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_commit_vblank \
	unit_meet_commit_joins_copy:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_commit_vblank \
	unit_meet_read_copy_blocked:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_read_copy \
	unit_meet_reset_keeps_list:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_receive_reset \
	unit_meet_irq_clear_wins:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_irq_clear \
	unit_meet_read_pending:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_read_after_write \
	unit_meet_read_lags_write:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:meet_read_after_write \
	unit_meet_ready_late:rtl/sideband_port.sv:ctrl_config:ctrl_config_tb:meet_reset_access \
	unit_meet_lock_ignores_switch:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_switch_lock_start \
	unit_meet_request_lost_lock_end:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_switch_lock_end \
	unit_meet_request_lost_resume_end:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_switch_resume_end \
	unit_meet_request_lost_entry_end:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_switch_entry_end \
	unit_meet_lock_end_resumes:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_psr_lock_end \
	unit_meet_resume_to_psr:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_psr_resume \
	unit_meet_resume_psr_undone:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_psr_resume \
	unit_meet_entry_stream_stopped:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:meet_psr_resume \
	unit_meet_fifo_in_write_cycle:rtl/alignment_fifo.sv:core_fifo:core_fifo_tb:meet_fifo_word \
	unit_meet_fifo_at_write_edge:rtl/alignment_fifo.sv:core_fifo:core_fifo_tb:meet_fifo_word \
	unit_pipe_matrix_every_cycle:rtl/color_matrix.sv:pixel_pipe_matrix:pixel_pipe_matrix_tb:set_loads \
	unit_pipe_matrix_every_cycle:rtl/color_matrix.sv:pixel_pipe:pixel_pipe_tb:settings_any_time \
	unit_pipe_dither_every_cycle:rtl/dither.sv:pixel_pipe:pixel_pipe_tb:settings_any_time \
	unit_pipe_copy_ignored:rtl/source_select.sv:pixel_pipe:pixel_pipe_tb:settings_any_time \
	unit_pipe_idle_unloaded:rtl/source_select.sv:pixel_pipe:pixel_pipe_tb:settings_from_reset \
	unit_nominal_any_copy:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:copy_nominal_flags \
	unit_nominal_sideband_only:rtl/config_regs.sv:ctrl_config:ctrl_config_tb:copy_nominal_flags \
	$(UNIT_RETURN_CASES)

# Cases of the sequencer's returns, each a copy of the RTL on which its run
# must fail: a return that leaves self-refresh before a restart on its way,
# link resume that ignores a restart, returns that never look at the lock,
# a failure that drops a waiting return, video before the pipe has written
# a frame start, a stale sof from before the stop taken as written,
# panel_v_total kept after a committed nominal length, link resume that
# ends while a copy runs, link resume held by a copy in every frame, and
# link resume that passes a copy of a nominal length after one frame start
UNIT_RETURN_CASES = \
	unit_return_settle_removed:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:return_restart_late \
	unit_resume_ignores_lock:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:return_restart_in_resume \
	unit_return_without_lock:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:failure_return \
	unit_failure_always_holds:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:return_kept_after_failure \
	unit_fresh_from_receiver:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:resume_frame_written \
	unit_stale_sof_counted:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:resume_stale_sof \
	unit_panel_total_kept:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:panel_total_after_commit \
	unit_resume_ignores_copy:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:return_commit_resume \
	unit_resume_waits_every_copy:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:resume_copy_every_frame \
	unit_resume_ignores_nominal:rtl/psr_sequencer.sv:ctrl_sequencer:ctrl_sequencer_tb:resume_nominal_held

# Recipe of a list of unit cases, one after the other, with one verdict
define unit_cases
	+@failed=0; for entry in $(1); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		$(MAKE) --no-print-directory bench-unit-case UNIT_CASE=tests/cases/$$1.sed UNIT_CASE_FILE=$$2 \
			UNIT_CASE_BENCH=$$3:$$4 UNIT_CASE_RUN=$$5 UNIT_CASE_DIR=$(BUILD)/bench_unit_case_$$1 \
			|| failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $(words $(1)) cases not seen to fail"; \
	test $$failed -eq 0
endef

bench-unit-cases:
	$(call unit_cases,$(UNIT_CASES))

# Cases of the far resets of the receive FIFO, each side of async_fifo
# synchronizing the other's reset on its own gated clock again
# (case:file:list:top:run)
UNIT_FAR_RESET_CASES = \
	unit_far_write_side_gated:rtl/async_fifo.sv:rx_fifo:rx_fifo_tb:far_core_reset \
	unit_far_write_side_gated:rtl/async_fifo.sv:rx_fifo:rx_fifo_tb:far_core_reset_closing \
	unit_far_read_side_gated:rtl/async_fifo.sv:rx_fifo:rx_fifo_tb:far_write_reset

.PHONY: bench-unit-far-reset-cases

bench-unit-far-reset-cases:
	$(call unit_cases,$(UNIT_FAR_RESET_CASES))

# The receive unit's pacer spaces its pulses two clocks apart in a copy of
# the RTL, and hdmi_rx_tb must fail its spacing check
.PHONY: bench-unit-rx-case

bench-unit-rx-case:
	$(MAKE) --no-print-directory bench-unit-case UNIT_CASE=tests/cases/rx_pacer_two_clocks.sed \
		UNIT_CASE_FILE=rtl/hdmi_event_pacer.sv UNIT_CASE_BENCH=hdmi_rx_tb:hdmi_rx_tb UNIT_CASE_RUN=hdmi_rx_tb \
		UNIT_CASE_CHECK='pixel_overflow pulses 2 pixel clocks apart' UNIT_CASE_DIR=$(BUILD)/bench_unit_rx_case
