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
# The partition's sign-off runs while the top is built, and the top's hand-off
# views while the top is signed off. Each verdict stays in its report, and
# the summary at the end lists them.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j3 final-ecc_channel handoff-ecc_channel
	{ signoff run signoff/ecc_channel.toml --out $(BUILD)/signoff/ecc_channel -j 4 \
	    > $(SIGNOFF_LOGS)/ecc_channel.log 2>&1 & } ; \
	  $(MAKE) final-stettler_ecc; status=$$?; wait; tail -3 $(SIGNOFF_LOGS)/ecc_channel.log; exit $$status
	{ $(MAKE) -j3 handoff-stettler_ecc > $(SIGNOFF_LOGS)/handoff-stettler_ecc.log 2>&1 & } ; \
	  signoff run signoff/stettler_ecc.toml --out $(BUILD)/signoff/stettler_ecc -j $(THREADS) \
	    > $(SIGNOFF_LOGS)/stettler_ecc.log 2>&1 ; wait; tail -3 $(SIGNOFF_LOGS)/stettler_ecc.log
	$(MAKE) -k project-checks || true
	@grep -h '"verdict"' $(BUILD)/signoff/ecc_channel/report.json $(BUILD)/signoff/stettler_ecc/report.json
	@grep -H "^CHECK" $(BUILD)/checks/*.txt
