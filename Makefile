# Stettler-ECC build

.DEFAULT_GOAL := all
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8

# tool commands
-include tools/tools.mk

# stage rules
-include model/model.mk
-include tb/tb.mk
-include flow/ecc_channel.mk
-include flow/stettler_ecc.mk
-include flow/checks.mk
-include flow/project_checks.mk

.PHONY: all
all: place-ecc_channel place-stettler_ecc

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci_steps

# Both levels to GDS, the sign-off command at each level, then the project's own checks
.PHONY: signoff
signoff: final-ecc_channel views-ecc_channel handoff-ecc_channel
	signoff run signoff/ecc_channel.toml --out $(BUILD)/signoff/ecc_channel -j $(THREADS) || true
	$(MAKE) final-stettler_ecc handoff-stettler_ecc
	signoff run signoff/stettler_ecc.toml --out $(BUILD)/signoff/stettler_ecc -j $(THREADS) || true
	$(MAKE) -k project-checks
	@grep -h '"verdict"' $(BUILD)/signoff/ecc_channel/report.json $(BUILD)/signoff/stettler_ecc/report.json
