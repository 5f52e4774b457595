# Hokkaido-NR: build and checks from a clean checkout

SHELL := /bin/bash
TOP := hokkaido_nr
CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 12
SIGNOFF = signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# The speed grade that the layout is built at: the engine clock's period in ps, which the constraints read. One
# layout serves both grades, so it is built at the faster one. The stamp changes only when the period does, and the
# stages that read the constraints are made anew then.
export CLK_PERIOD_PS = 666.7

# Each grade's sign-off configuration, with its engine period in ps
GRADES = hokkaido_nr:740.7 hokkaido_nr_1g5:666.7
GRADE_CONFIGS = $(foreach grade,$(GRADES),signoff/$(firstword $(subst :, ,$(grade))).toml)
export GRADE_PERIODS_PS = $(foreach grade,$(GRADES),$(lastword $(subst :, ,$(grade))))
PERIOD_STAMP := build/clk_period_ps
$(shell mkdir -p build; echo $(CLK_PERIOD_PS) | cmp -s - $(PERIOD_STAMP) || echo $(CLK_PERIOD_PS) > $(PERIOD_STAMP))

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/bus.mk
include tools/report.mk
include tools/views.mk
include tools/flag_mutants.mk
include tools/flag_reset.mk
include tests/formal/formal.mk

.PHONY: all ci bench mutants function early docs signoff own-checks drc-seeds clean

# GDS and the hand-off views from the RTL
all: flow-final views

# RTL and bench checks of the sign-off command
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-function

# The whole sign-off of the routed layout beside the project's own checks of
# the same layout, its figures recorded in runs/signoff.csv. Every check runs
# even when one before it fails.
OWN_CHECKS = formal-bridge formal-band flag-mutants flag-reset scan-shift four-state bus-hops layout-report hold-classes \
	spare-power views-check port-macros

own-checks: flow-final views
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_FLOW= BUS_FLOW= REPORT_FLOW= || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status

# Two more draws of the DRC sample run beside the whole sign-off, each in its
# own folder, since a run empties its folder first.
DRC_SEEDS = 2 3
DRC_SEED_JOBS ?= 2
DRC_FLOW ?= flow-final

drc-seeds: $(DRC_FLOW)
	pids=""; for seed in $(DRC_SEEDS); do \
	  signoff run $(CONFIG) --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out build/signoff-drc-s$$seed \
	    > build/signoff-drc-s$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(DRC_SEEDS); do \
	  grep -E '^(PASS|FAIL) +drc' build/signoff-drc-s$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -Eq '^PASS +drc' build/signoff-drc-s$$seed.log || { echo "seed $$seed: no drc pass"; status=1; }; \
	done; exit $$status

# The whole sign-off of each grade runs side by side, each in its own folder, and both record their figures in
# runs/signoff.csv, so the file must hold both grades' rows afterwards.
GRADE_JOBS ?= 6

signoff: flow-final
	status=0; $(MAKE) --no-print-directory drc-seeds DRC_FLOW= > build/drc-seeds.log 2>&1 & seeds=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	pids=""; for config in $(GRADE_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(GRADE_JOBS) --record > build/signoff-$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(GRADE_CONFIGS); do \
	  name=$$(basename $$config .toml); tail -1 build/signoff-$$name.log | sed "s/^/$$name: /"; \
	  grep -q "^$$name,period_ns," runs/signoff.csv || { echo "$$name: no figures recorded"; status=1; }; \
	done; \
	wait $$seeds || { echo "drc-seeds: FAIL"; status=1; }; cat build/drc-seeds.log; exit $$status

# Constraints and taps on the placed layout, at each grade
early: flow-place
	status=0; for config in $(GRADE_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_JOBS) --early $(FLOW_PLACED).def --out build/signoff-early-$$(basename $$config .toml) \
	    || status=1; \
	done; exit $$status

docs:
	for f in doc/*.rst tools/README.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning "$$f" /dev/null || exit 1; \
	done

ci: docs function synth flow-place flow-check flow-check-bad early flow-final flow-route-check flow-route-check-bad \
	equivalence-flow four-state four-state-bad scan-shift scan-shift-bad bus-hops bus-hops-bad \
	layout-report layout-report-bad hold-classes hold-classes-bad spare-power spare-power-bad views views-check views-check-bad \
	port-macros port-macros-bad formal-bridge formal-bridge-bad formal-flag-bad formal-lemmas formal-band formal-band-bad \
	flag-mutants flag-mutants-bad flag-reset flag-reset-bad

clean:
	rm -rf build/*
