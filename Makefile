# Kalij-Bridge

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include model/model.mk

.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off: the layout from a clean build, the sign-off command, then
# the project's own checks of the targets that the command does not measure
.PHONY: signoff
signoff: flow handoff
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN)
	python3 scripts/check_flow_report.py --logs $(RESULTS)/logs
	$(MAKE) check-floorplan check-layout equiv xcheck scan-shift idle-power
