# Release 1.3: the lost-write flag as a metal-only change on release 1.2.
# The RTL and bench changes are patches, applied here to copies under
# $(ECO_DIR)/src; rtl/, tb/ and model/ stay as release 1.2 has them.

ECO_CONFIG = signoff/hokkaido_nr_lost_write.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS)

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH = eco/lost_write_rtl.patch
ECO_BENCH_PATCH = eco/lost_write_bench.patch
ECO_DESIGN = eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-patch

# The copies are made in a scratch folder and moved into $(ECO_SRC) only where
# their content changed, so that the steps after them redo only on a change.
eco-patch:
	rm -rf $(ECO_DIR)/patch-scratch
	mkdir -p $(ECO_DIR)/patch-scratch $(ECO_SRC)
	cp -r rtl tb $(ECO_DIR)/patch-scratch/
	patch -d $(ECO_DIR)/patch-scratch -p1 --quiet --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_DIR)/patch-scratch -p1 --quiet --no-backup-if-mismatch < $(ECO_BENCH_PATCH)
	! find $(ECO_DIR)/patch-scratch -name '*.rej' -o -name '*.orig' | grep .
	rsync -r --checksum --delete $(ECO_DIR)/patch-scratch/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/patch-scratch
	for f in $(ECO_RTL_FILES); do test -f $$f || { echo "eco-patch: $$f missing"; exit 1; }; done

# The patched RTL synthesized as release 1.2's RTL is; the sign-off of the
# change proves the changed layout equal to this netlist.
.PHONY: eco-synth

eco-synth: eco-patch
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

# Routing shapes that the change added and removed, by layer
.PHONY: eco-layers

eco-layers: eco-layout
	python3 scripts/layer_changes.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def | tee $(ECO_REPORTS)/6_0_eco_layers.rpt

# The project's own checks on the changed layout: the same targets as for
# release 1.2, pointed at the variant's results and at folders of their own
ECO_CHECK_VARS = FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) FLOW_LOGS=$(ECO_LOGS) \
	CHECKS_DIR=$(ECO_DIR)/checks REPORT_DIR=$(ECO_DIR)/report VIEWS_DIR=$(ECO_DIR)/views \
	HOLD_BEFORE=$(FLOW_REPORTS)/4_cts_hold_before_repair.tsv \
	SCAN_FLOW= BUS_FLOW= REPORT_FLOW= VIEWS_FLOW=
ECO_LAYOUT_CHECKS = scan-shift bus-hops layout-report hold-classes spare-power views views-check port-macros
ECO_OWN_CHECKS = eco-formal eco-formal-bad eco-mutants eco-layers eco-equivalence eco-flag-paths $(addprefix eco-,$(ECO_LAYOUT_CHECKS))

.PHONY: eco-own-checks $(addprefix eco-,$(ECO_LAYOUT_CHECKS))

$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: eco-layout
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

eco-own-checks: eco-layout
	status=0; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; exit $$status

# The change's sign-off: its own checks, then the sign-off command on its
# configuration, figures recorded in runs/signoff.csv
.PHONY: eco-bench eco-frozen eco-signoff

eco-bench: eco-patch
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_DIR)/signoff-bench

# The frozen comparison with release 1.2's layout and the change's goals,
# which need the bench's and the placement's figures too
eco-frozen: eco-layout
	$(ECO_SIGNOFF) --only lock,design,bench,frozen,placement,goals --out $(ECO_DIR)/signoff-frozen

eco-signoff: eco
	status=0; $(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(ECO_SIGNOFF) --record || status=1; exit $$status
include eco/formal/formal.mk

# Picture of the change: the nets routed anew over the cells they reach
.PHONY: eco-picture

eco-picture: eco-layout
	/usr/bin/python3 scripts/change_picture.py $(addprefix --lef ,$(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
		--report $(ECO_REPORTS)/6_0_eco.rpt $(ECO_RESULTS)/6_final.def $(ECO_DIR)/change.png
