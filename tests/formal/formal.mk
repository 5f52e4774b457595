# Proofs of the AHB-Lite bridge with its lost-write flag and of the sequencer's band counter

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1800
BRIDGE_PROVE_TIMEOUT ?= 600
BRIDGE_FLAG_TIMEOUT ?= 900
BRIDGE_COVER_TIMEOUT ?= 600
LEMMA_TIMEOUT ?= 600
LEMMA_JOBS ?= 4
FORMAL_RTL = hnr_sync.sv hnr_async_fifo.sv hnr_ahb_bridge.sv
FORMAL_FAULT = tests/faults/frozen_cross_decision.patch
FLAG_FAULT = tests/faults/lost_write_no_set.patch
BAND_FAULT = tests/faults/band_overrun.patch
LEMMA_FAULTS = $(sort $(wildcard tests/faults/lemmas/lemma_*.patch))
LEMMA_NAMES = $(basename $(notdir $(LEMMA_FAULTS)))
comma := ,

.PHONY: formal-bridge formal-bridge-bad formal-flag-bad formal-lemmas formal-band formal-band-bad

# Next-state logic of $(1)/rtl and the generated wrapper in $(2), with the
# check from $(3). Each step leaves its exit code in $(2)/*.status for
# formal_verdict to judge.
define formal_prepare
	rm -rf $(2)
	mkdir -p $(2)
	cp tests/formal/bridge.sby $(3)/bridge_check.sv $(2)/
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

# Task $(2) of $(3).sby in $(1), cut off after $(4) seconds. Every task keeps
# its own work folder and status database: tasks that run at once on a shared
# database clear it under each other, and one crashed that way.
define formal_task
	status=0; start=$$(date +%s); (cd $(1) && TMPDIR=/tmp timeout $(4) sby -f -j 1 -d $(3)_$(2) $(3).sby $(2) > $(2).log 2>&1) \
		|| status=$$?; echo $$status > $(1)/$(2).status; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Verdict on the proof task $(4) of $(2)_check in $(1): every property
# proved by abc pdr, or the failing properties, or no verdict
define formal_proof
	if test "$$(cat $(1)/$(4).status 2>/dev/null)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/$(4).log \
	    && grep -q 'engine_0 (abc pdr) returned PASS' $(1)/$(4).log; then \
	  echo "$(4): every property holds (abc pdr, unbounded)"; \
	elif grep -q 'failed assertion' $(1)/$(4).log 2>/dev/null; then \
	  grep -o 'failed assertion $(2)_check\.[A-Za-z0-9_]* .* step [0-9]*' $(1)/$(4).log | sed 's/^/$(4): /'; \
	  echo "FORMAL $(3) FAIL: counterexample for $$(grep -o 'failed assertion $(2)_check\.[A-Za-z0-9_]*' $(1)/$(4).log | sed 's/.*\.//' | sort -u | tr '\n' ' ' | sed 's/ $$//')"; \
	  status=1; \
	else \
	  echo "FORMAL $(3) FAIL: the $(4) proof gave no verdict (exit $$(cat $(1)/$(4).status 2>/dev/null)), see $(1)/$(4).log"; status=1; \
	fi
endef

# Verdict on the run in $(1) of $(2).sby, printed as FORMAL $(3). Prints PASS
# only when the steps $(4) succeeded, abc pdr proved every property of the
# proof tasks $(5) and the cover task $(6), where given, reached every cover.
# A time-out, a crash, an undecided proof or a missing log is a FAIL.
define formal_verdict
	status=0; \
	for step in $(4); do \
	  test "$$(cat $(1)/$$step.status 2>/dev/null)" = 0 || { echo "FORMAL $(3) FAIL: $$step step failed, see $(1)"; status=1; }; \
	done; \
	$(foreach task,$(5),$(call formal_proof,$(1),$(2),$(3),$(task));) \
	$(if $(6),if test "$$(cat $(1)/$(6).status 2>/dev/null)" = 0 && grep -q 'DONE (PASS$(comma) rc=0)' $(1)/$(6).log; then \
	  echo "$(6): $$(grep -c 'reached cover statement' $(1)/$(2)_$(6)/PASS) cases reached"; \
	else \
	  grep -o 'Unreached cover statement at [A-Za-z0-9_]*: [A-Za-z0-9_]*' $(1)/$(6).log 2>/dev/null | sed 's/.*: /$(6): unreached /'; \
	  echo "FORMAL $(3) FAIL: a case of the check is unreached or the cover run failed (exit $$(cat $(1)/$(6).status 2>/dev/null))$(comma) see $(1)/$(6).log"; status=1; \
	fi;) \
	test $$status = 0 && echo "FORMAL $(3) PASS"; exit $$status
endef

# The three tasks run side by side, one thread each.
formal-bridge:
	$(call formal_prepare,.,$(FORMAL_DIR)/bridge,tests/formal)
	($(call formal_task,$(FORMAL_DIR)/bridge,prove,bridge,$(BRIDGE_PROVE_TIMEOUT))) & \
	($(call formal_task,$(FORMAL_DIR)/bridge,flag,bridge,$(BRIDGE_FLAG_TIMEOUT))) & \
	($(call formal_task,$(FORMAL_DIR)/bridge,cover,bridge,$(BRIDGE_COVER_TIMEOUT))) & \
	wait
	@$(call formal_verdict,$(FORMAL_DIR)/bridge,bridge,BRIDGE,expose harness,prove flag,cover)

# The frozen decision, restored by the fault patch in a copy of rtl/, must give
# a counterexample.
formal-bridge-bad:
	rm -rf $(FORMAL_DIR)/bad
	mkdir -p $(FORMAL_DIR)/bad/copy
	cp -r rtl $(FORMAL_DIR)/bad/copy/
	patch -d $(FORMAL_DIR)/bad/copy -p1 --quiet < $(FORMAL_FAULT)
	$(call formal_prepare,$(FORMAL_DIR)/bad/copy,$(FORMAL_DIR)/bad/run,tests/formal)
	$(call formal_task,$(FORMAL_DIR)/bad/run,prove,bridge,$(BRIDGE_PROVE_TIMEOUT))
	@if ( $(call formal_verdict,$(FORMAL_DIR)/bad/run,bridge,BRIDGE,expose harness,prove,) ); then \
	  echo "formal-bridge-bad: the frozen decision was not caught"; exit 1; \
	fi; \
	grep -q 'failed assertion' $(FORMAL_DIR)/bad/run/prove.log \
	  || { echo "formal-bridge-bad: no counterexample"; exit 1; }; \
	echo "formal-bridge-bad: the frozen decision fails the proof with a counterexample"

# The flag without its set term, made by the fault patch in a copy of rtl/,
# must fail the flag's property with a counterexample and trace.
formal-flag-bad:
	rm -rf $(FORMAL_DIR)/flag-bad
	mkdir -p $(FORMAL_DIR)/flag-bad/copy
	cp -r rtl $(FORMAL_DIR)/flag-bad/copy/
	patch -d $(FORMAL_DIR)/flag-bad/copy -p1 --quiet < $(FLAG_FAULT)
	$(call formal_prepare,$(FORMAL_DIR)/flag-bad/copy,$(FORMAL_DIR)/flag-bad/run,tests/formal)
	$(call formal_task,$(FORMAL_DIR)/flag-bad/run,flag,bridge,$(BRIDGE_FLAG_TIMEOUT))
	@test "$$(cat $(FORMAL_DIR)/flag-bad/run/expose.status)$$(cat $(FORMAL_DIR)/flag-bad/run/harness.status)" = 00 \
	  || { echo "formal-flag-bad: FAIL, the faulty copy did not build, see $(FORMAL_DIR)/flag-bad/run"; exit 1; }; \
	grep -q 'failed assertion bridge_check\.lost_write_flagged' $(FORMAL_DIR)/flag-bad/run/flag.log \
	  || { echo "formal-flag-bad: FAIL, no counterexample on lost_write_flagged"; exit 1; }; \
	test -s $(FORMAL_DIR)/flag-bad/run/bridge_flag/engine_0/trace.vcd \
	  || { echo "formal-flag-bad: FAIL, the counterexample left no trace"; exit 1; }; \
	grep -o 'failed assertion bridge_check\.[A-Za-z0-9_]* .* step [0-9]*' $(FORMAL_DIR)/flag-bad/run/flag.log | sed 's/^/flag: /'; \
	echo "formal-flag-bad: the flag without its set term fails the proof with a counterexample"

# Each lemma against the fault named after it in tests/faults/lemmas/, a
# patch to a copy of rtl/ or of the check. The run keeps that lemma alone, so
# it passes only with a counterexample to the named lemma. Every lemma of the
# check must have its fault.
formal-lemmas:
	@test -n "$(LEMMA_NAMES)" || { echo "FORMAL LEMMAS FAIL: no lemma fault in tests/faults/lemmas"; exit 1; }
	rm -rf $(FORMAL_DIR)/lemmas
	status=0; $(MAKE) --no-print-directory -k -O -j $(LEMMA_JOBS) $(addprefix formal-lemma-,$(LEMMA_NAMES)) || status=$$?; \
	missing=$$(grep -o '^ *lemma_[a-z_]*:' tests/formal/bridge_check.sv | tr -d ' :' | sort -u \
	  | while read lemma; do test -f tests/faults/lemmas/$$lemma.patch || echo $$lemma; done); \
	broken=0; \
	for lemma in $(LEMMA_NAMES); do \
	  cat $(FORMAL_DIR)/lemmas/$$lemma/verdict 2>/dev/null || echo "$$lemma: FAIL, the run left no verdict"; \
	  grep -q ': fails at step' $(FORMAL_DIR)/lemmas/$$lemma/verdict 2>/dev/null && broken=$$((broken + 1)); \
	done; \
	for lemma in $$missing; do echo "$$lemma: FAIL, no fault in tests/faults/lemmas"; done; \
	total=$$(grep -o '^ *lemma_[a-z_]*:' tests/formal/bridge_check.sv | sort -u | wc -l); \
	if test $$status = 0 && test -z "$$missing" && test $$broken = $$total; then \
	  echo "FORMAL LEMMAS PASS: $$broken of $$total lemmas fail on their faults"; \
	else \
	  echo "FORMAL LEMMAS FAIL: $$broken of $$total lemmas fail on their faults"; exit 1; \
	fi

formal-lemma-%:
	rm -rf $(FORMAL_DIR)/lemmas/$*
	mkdir -p $(FORMAL_DIR)/lemmas/$*/copy/tests/formal
	cp -r rtl $(FORMAL_DIR)/lemmas/$*/copy/
	cp tests/formal/bridge_check.sv $(FORMAL_DIR)/lemmas/$*/copy/tests/formal/
	patch -d $(FORMAL_DIR)/lemmas/$*/copy -p1 --quiet --no-backup-if-mismatch < tests/faults/lemmas/$*.patch
	$(call formal_prepare,$(FORMAL_DIR)/lemmas/$*/copy,$(FORMAL_DIR)/lemmas/$*/run,$(FORMAL_DIR)/lemmas/$*/copy/tests/formal)
	printf 'select -assert-count 1 bridge_check/%s\nchformal -remove -assert bridge_check/* bridge_check/%s %%d\n' $* $* \
		> $(FORMAL_DIR)/lemmas/$*/run/lemma.ys
	$(call formal_task,$(FORMAL_DIR)/lemmas/$*/run,lemma,bridge,$(LEMMA_TIMEOUT))
	@run=$(FORMAL_DIR)/lemmas/$*/run; \
	if test "$$(cat $$run/expose.status)$$(cat $$run/harness.status)" != 00; then \
	  echo "$*: FAIL, the faulty copy did not build, see $$run"; \
	elif grep -q 'failed assertion bridge_check\.$* ' $$run/lemma.log && test -s $$run/bridge_lemma/engine_0/trace.vcd; then \
	  echo "$*: fails at $$(grep -o 'failed assertion bridge_check\.$* .* step [0-9]*' $$run/lemma.log | grep -o 'step [0-9]*' | head -1) when $$(sed -n '1s/^# deliberate test bug: \(.*\)\.$$/\1/p' tests/faults/lemmas/$*.patch)"; \
	elif grep -q 'DONE (PASS, rc=0)' $$run/lemma.log; then \
	  echo "$*: FAIL, the lemma holds on its fault"; \
	else \
	  echo "$*: FAIL, no counterexample (exit $$(cat $$run/lemma.status)), see $$run/lemma.log"; \
	fi > $$run/../verdict; cat $$run/../verdict; grep -q ': fails at step' $$run/../verdict

# The band check runs on the whole sequencer with every input free. The cover
# run must reach band 66 and the end of a build, so the proof is not vacuous.
formal-band:
	$(call band_prepare,.,$(FORMAL_DIR)/band)
	$(call formal_task,$(FORMAL_DIR)/band,prove,band,$(FORMAL_TIMEOUT))
	$(call formal_task,$(FORMAL_DIR)/band,cover,band,$(FORMAL_TIMEOUT))
	@$(call formal_verdict,$(FORMAL_DIR)/band,band,BAND,copy,prove,cover)

# A counter that passes 66, made by the fault patch in a copy of rtl/, must give
# a counterexample with its trace.
formal-band-bad:
	rm -rf $(FORMAL_DIR)/band-bad
	mkdir -p $(FORMAL_DIR)/band-bad/copy
	cp -r rtl $(FORMAL_DIR)/band-bad/copy/
	patch -d $(FORMAL_DIR)/band-bad/copy -p1 --quiet < $(BAND_FAULT)
	$(call band_prepare,$(FORMAL_DIR)/band-bad/copy,$(FORMAL_DIR)/band-bad/run)
	$(call formal_task,$(FORMAL_DIR)/band-bad/run,prove,band,$(FORMAL_TIMEOUT))
	@if ( $(call formal_verdict,$(FORMAL_DIR)/band-bad/run,band,BAND,copy,prove,) ); then \
	  echo "formal-band-bad: the counter overrun was not caught"; exit 1; \
	fi; \
	grep -q 'failed assertion band_check\.band_' $(FORMAL_DIR)/band-bad/run/prove.log \
	  || { echo "formal-band-bad: no counterexample on the band range"; exit 1; }; \
	test -s $(FORMAL_DIR)/band-bad/run/band_prove/engine_0/trace.vcd \
	  || { echo "formal-band-bad: the counterexample left no trace"; exit 1; }; \
	echo "formal-band-bad: the counter overrun fails the proof with a counterexample"
