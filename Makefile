# Kalij-Bridge

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/bench.mk
include scripts/window.mk
include scripts/unit.mk
include model/model.mk

.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off: the layout and hand-off views from a clean build, the
# sign-off command, then the project's own checks of the targets that the
# command does not measure. Every own check runs even after one fails, and
# the offsets table of the final layout replaces the committed one.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: flow handoff
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN); \
	echo $$? > $(BUILD)/signoff/status
	python3 scripts/check_flow_report.py --logs $(RESULTS)/logs
	$(MAKE) -k check-floorplan check-layout check-clock-margins equiv xcheck scan-shift port-paths idle-power idle-power-input1; \
	echo $$? > $(BUILD)/signoff/own_status
	cp $(RESULTS)/reports/clock_offsets.rst runs/clock_offsets.rst
	@echo "sign-off command exit $$(cat $(BUILD)/signoff/status), own checks exit $$(cat $(BUILD)/signoff/own_status)"
	@test "$$(cat $(BUILD)/signoff/status)" = 0 && test "$$(cat $(BUILD)/signoff/own_status)" = 0
