# Proofs of the AHB-Lite bridge's crossing reset and of the sequencer's band counter

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1800
FORMAL_RTL = hnr_sync.sv hnr_async_fifo.sv hnr_ahb_bridge.sv
FORMAL_FAULT = tests/faults/frozen_cross_decision.patch
BAND_FAULT = tests/faults/band_overrun.patch

.PHONY: formal-bridge formal-bridge-bad formal-band formal-band-bad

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

# Sequencer source of $(1)/rtl with the band check in $(2)
define band_prepare
	rm -rf $(2)
	mkdir -p $(2)
	status=0; cp tests/formal/band.sby tests/formal/band_check.sv $(1)/rtl/hnr_sequencer.sv $(2)/ \
		|| status=$$?; echo $$status > $(2)/copy.status
endef

# One task of $(3).sby in $(1)
define formal_task
	status=0; start=$$(date +%s); (cd $(1) && TMPDIR=/tmp timeout $(FORMAL_TIMEOUT) sby -f -j 1 $(3).sby $(2) > $(2).log 2>&1) \
		|| status=$$?; echo $$status > $(1)/$(2).status; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Verdict on the run in $(1) of $(2).sby, printed as FORMAL $(3). Prints PASS
# only when the steps $(4) succeeded and abc pdr proved every property, and a
# FAIL line with the failing properties or the missing verdict otherwise.
define formal_verdict
	status=0; \
	for step in $(4); do \
	  test "$$(cat $(1)/$$step.status)" = 0 || { echo "FORMAL $(3) FAIL: $$step step failed, see $(1)"; status=1; }; \
	done; \
	if test "$$(cat $(1)/prove.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/prove.log \
	    && grep -q 'engine_0 (abc pdr) returned PASS' $(1)/prove.log; then \
	  echo "prove: all properties hold (abc pdr, unbounded)"; \
	elif grep -q 'failed assertion' $(1)/prove.log; then \
	  grep -o 'failed assertion $(2)_check\.[A-Za-z0-9_]* .* step [0-9]*' $(1)/prove.log | sed 's/^/prove: /'; \
	  echo "FORMAL $(3) FAIL: counterexample for $$(grep -o 'failed assertion $(2)_check\.[A-Za-z0-9_]*' $(1)/prove.log | sed 's/.*\.//' | sort -u | tr '\n' ' ' | sed 's/ $$//')"; \
	  status=1; \
	else \
	  echo "FORMAL $(3) FAIL: the proof gave no verdict (exit $$(cat $(1)/prove.status)), see $(1)/prove.log"; status=1; \
	fi; \
	if test -f $(1)/cover.status; then \
	  reached=$$(grep -c 'reached cover statement' $(1)/$(2)_cover/PASS 2>/dev/null || echo 0); \
	  if test "$$(cat $(1)/cover.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/cover.log; then \
	    echo "cover: $$reached cases reached"; \
	  else \
	    grep 'unreached cover statement' $(1)/cover.log | sed 's/.*summary: */cover: /'; \
	    echo "FORMAL $(3) FAIL: a case of the check is unreachable or the cover run failed, see $(1)/cover.log"; status=1; \
	  fi; \
	fi; \
	test $$status = 0 && echo "FORMAL $(3) PASS"; exit $$status
endef

formal-bridge:
	$(call formal_prepare,.,$(FORMAL_DIR)/bridge)
	$(call formal_task,$(FORMAL_DIR)/bridge,prove,bridge)
	$(call formal_task,$(FORMAL_DIR)/bridge,cover,bridge)
	@$(call formal_verdict,$(FORMAL_DIR)/bridge,bridge,BRIDGE,expose harness)

# The frozen decision, restored by the fault patch in a copy of rtl/, must give
# a counterexample.
formal-bridge-bad:
	rm -rf $(FORMAL_DIR)/bad
	mkdir -p $(FORMAL_DIR)/bad/copy
	cp -r rtl $(FORMAL_DIR)/bad/copy/
	patch -d $(FORMAL_DIR)/bad/copy -p1 --quiet < $(FORMAL_FAULT)
	$(call formal_prepare,$(FORMAL_DIR)/bad/copy,$(FORMAL_DIR)/bad/run)
	$(call formal_task,$(FORMAL_DIR)/bad/run,prove,bridge)
	@if ( $(call formal_verdict,$(FORMAL_DIR)/bad/run,bridge,BRIDGE,expose harness) ); then \
	  echo "formal-bridge-bad: the frozen decision was not caught"; exit 1; \
	fi; \
	grep -q 'failed assertion' $(FORMAL_DIR)/bad/run/prove.log \
	  || { echo "formal-bridge-bad: no counterexample"; exit 1; }; \
	echo "formal-bridge-bad: the frozen decision fails the proof with a counterexample"

# The band check runs on the whole sequencer with every input free. The cover
# run must reach band 66 and the end of a build, so the proof is not vacuous.
formal-band:
	$(call band_prepare,.,$(FORMAL_DIR)/band)
	$(call formal_task,$(FORMAL_DIR)/band,prove,band)
	$(call formal_task,$(FORMAL_DIR)/band,cover,band)
	@test -f $(FORMAL_DIR)/band/cover.status || { echo "FORMAL BAND FAIL: the cover run left no status"; exit 1; }
	@$(call formal_verdict,$(FORMAL_DIR)/band,band,BAND,copy)

# A counter that passes 66, made by the fault patch in a copy of rtl/, must give
# a counterexample with its trace.
formal-band-bad:
	rm -rf $(FORMAL_DIR)/band-bad
	mkdir -p $(FORMAL_DIR)/band-bad/copy
	cp -r rtl $(FORMAL_DIR)/band-bad/copy/
	patch -d $(FORMAL_DIR)/band-bad/copy -p1 --quiet < $(BAND_FAULT)
	$(call band_prepare,$(FORMAL_DIR)/band-bad/copy,$(FORMAL_DIR)/band-bad/run)
	$(call formal_task,$(FORMAL_DIR)/band-bad/run,prove,band)
	@if ( $(call formal_verdict,$(FORMAL_DIR)/band-bad/run,band,BAND,copy) ); then \
	  echo "formal-band-bad: the counter overrun was not caught"; exit 1; \
	fi; \
	grep -q 'failed assertion band_check\.band_' $(FORMAL_DIR)/band-bad/run/prove.log \
	  || { echo "formal-band-bad: no counterexample on the band range"; exit 1; }; \
	test -s $(FORMAL_DIR)/band-bad/run/band_prove/engine_0/trace.vcd \
	  || { echo "formal-band-bad: the counterexample left no trace"; exit 1; }; \
	echo "formal-band-bad: the counter overrun fails the proof with a counterexample"
