# Release 1.3: the lost-write flag as a metal-only change on release 1.2.
# The RTL and bench changes are patches, applied here to copies under
# $(ECO_DIR)/src; rtl/, tb/ and model/ stay as release 1.2 has them.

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
	if [ -f $(ECO_BENCH_PATCH) ]; then \
	  patch -d $(ECO_DIR)/patch-scratch -p1 --quiet --no-backup-if-mismatch < $(ECO_BENCH_PATCH); \
	fi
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
