# Gurk-TLB build
SHELL := /bin/bash
LEVELS := tlb_bank tlb_xbar gurk_tlb
THREADS ?= 8

.PHONY: all ci signoff model bench

all: signoff

-include flow/flow.mk
-include flow/backend.mk
-include flow/top.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include tb/bench.mk
-include model/model.mk

# the checks that run on every landing
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, then the sign-off command and the own checks
signoff:
	bash scripts/signoff_all.sh
