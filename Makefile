# Hokkaido-NR: build and checks from a clean checkout

SHELL := /bin/bash
TOP := hokkaido_nr
CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 12
SIGNOFF = signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/bus.mk

.PHONY: all ci bench mutants function early docs signoff clean

all: synth flow-place

# RTL and bench checks of the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-function

# Constraints and taps on the placed layout
early: flow-place
	$(SIGNOFF) --early $(FLOW_PLACED).def --out build/signoff-early

docs:
	for f in doc/*.rst tools/README.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning "$$f" /dev/null || exit 1; \
	done

ci: docs function synth flow-place flow-check flow-check-bad early flow-final flow-route-check flow-route-check-bad \
	equivalence-flow four-state four-state-bad scan-shift scan-shift-bad bus-hops bus-hops-bad

clean:
	rm -rf build/*
