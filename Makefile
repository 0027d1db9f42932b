# Kalij-Bridge

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include model/model.mk

.PHONY: ci
ci:
	scripts/ci.sh
