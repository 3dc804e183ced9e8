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
