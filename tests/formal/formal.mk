# Crossing-reset proof of the AHB-Lite bridge

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_RTL = hnr_sync.sv hnr_async_fifo.sv hnr_ahb_bridge.sv
FORMAL_FAULT = tests/faults/frozen_cross_decision.patch

.PHONY: formal-bridge formal-bridge-bad

# Next-state logic of $(1)/rtl and the generated wrapper in $(2). Each step
# leaves its exit code in $(2)/*.status for formal_verdict to judge.
define formal_prepare
	rm -rf $(2)
	mkdir -p $(2)
	cp tests/formal/bridge.sby tests/formal/bridge_check.sv $(2)/
	status=0; (cd $(2) && TMPDIR=/tmp yosys -q -l expose.log \
		-p "read_slang $(addprefix $(abspath $(1))/rtl/,$(FORMAL_RTL)) --top hnr_ahb_bridge; script $(CURDIR)/tests/formal/expose.ys" \
		> /dev/null) || status=$$?; echo $$status > $(2)/expose.status
	status=0; python3 tests/formal/make_harness.py $(2)/bridge_next.json --output $(2)/bridge_step.sv \
		|| status=$$?; echo $$status > $(2)/harness.status
endef

# One task of bridge.sby in $(1)
define formal_task
	status=0; start=$$(date +%s); (cd $(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f -j 1 bridge.sby $(2) > $(2).log 2>&1) \
		|| status=$$?; echo $$status > $(1)/$(2).status; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Prints PASS only for a proof of every property, and a FAIL line with the
# failing properties or the missing verdict otherwise.
define formal_verdict
	status=0; \
	for step in expose harness; do \
	  test "$$(cat $(1)/$$step.status)" = 0 || { echo "FORMAL BRIDGE FAIL: $$step step failed, see $(1)"; status=1; }; \
	done; \
	if test "$$(cat $(1)/prove.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/prove.log; then \
	  echo "prove: all properties hold (abc pdr, unbounded)"; \
	elif grep -q 'failed assertion' $(1)/prove.log; then \
	  grep -o 'failed assertion bridge_check\.[A-Za-z_]* .* step [0-9]*' $(1)/prove.log | sed 's/^/prove: /'; \
	  echo "FORMAL BRIDGE FAIL: counterexample for $$(grep -o 'failed assertion bridge_check\.[A-Za-z_]*' $(1)/prove.log | sed 's/.*\.//' | sort -u | tr '\n' ' ' | sed 's/ $$//')"; \
	  status=1; \
	else \
	  echo "FORMAL BRIDGE FAIL: the proof gave no verdict (exit $$(cat $(1)/prove.status)), see $(1)/prove.log"; status=1; \
	fi; \
	if test -f $(1)/cover.status; then \
	  reached=$$(grep -c 'reached cover statement' $(1)/bridge_cover/PASS 2>/dev/null || echo 0); \
	  if test "$$(cat $(1)/cover.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/cover.log; then \
	    echo "cover: $$reached cases reached"; \
	  else \
	    grep 'unreached cover statement' $(1)/cover.log | sed 's/.*summary: */cover: /'; \
	    echo "FORMAL BRIDGE FAIL: a case of the check is unreachable or the cover run failed, see $(1)/cover.log"; status=1; \
	  fi; \
	fi; \
	test $$status = 0 && echo "FORMAL BRIDGE PASS"; exit $$status
endef

formal-bridge:
	$(call formal_prepare,.,$(FORMAL_DIR)/bridge)
	$(call formal_task,$(FORMAL_DIR)/bridge,prove)
	$(call formal_task,$(FORMAL_DIR)/bridge,cover)
	@$(call formal_verdict,$(FORMAL_DIR)/bridge)

# The frozen decision, restored by the fault patch in a copy of rtl/, must give
# a counterexample.
formal-bridge-bad:
	rm -rf $(FORMAL_DIR)/bad
	mkdir -p $(FORMAL_DIR)/bad/copy
	cp -r rtl $(FORMAL_DIR)/bad/copy/
	patch -d $(FORMAL_DIR)/bad/copy -p1 --quiet < $(FORMAL_FAULT)
	$(call formal_prepare,$(FORMAL_DIR)/bad/copy,$(FORMAL_DIR)/bad/run)
	$(call formal_task,$(FORMAL_DIR)/bad/run,prove)
	@if ( $(call formal_verdict,$(FORMAL_DIR)/bad/run) ); then \
	  echo "formal-bridge-bad: the frozen decision was not caught"; exit 1; \
	fi; \
	grep -q 'failed assertion' $(FORMAL_DIR)/bad/run/prove.log \
	  || { echo "formal-bridge-bad: no counterexample"; exit 1; }; \
	echo "formal-bridge-bad: the frozen decision fails the proof with a counterexample"
