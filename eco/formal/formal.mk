# Proof of the lost-write flag on the patched bridge, with every property of
# release 1.2's bridge check kept

ECO_FORMAL_DIR ?= $(ECO_DIR)/formal
ECO_PROVE_TIMEOUT ?= 600
ECO_FLAG_TIMEOUT ?= 900
ECO_COVER_TIMEOUT ?= 600
ECO_FORMAL_RTL = hnr_sync.sv hnr_async_fifo.sv hnr_ahb_bridge.sv
ECO_FORMAL_FAULT = eco/faults/lost_write_no_set.patch

.PHONY: eco-formal eco-formal-bad

# Next-state logic of $(1)/rtl and the generated wrapper in $(2). Each step
# leaves its exit code in $(2)/*.status for eco_formal_verdict.
define eco_formal_prepare
	rm -rf $(2)
	mkdir -p $(2)
	cp eco/formal/lost_write.sby eco/formal/lost_write_check.sv $(2)/
	status=0; (cd $(2) && TMPDIR=/tmp yosys -q -l expose.log \
		-p "read_slang $(addprefix $(abspath $(1))/rtl/,$(ECO_FORMAL_RTL)) --top hnr_ahb_bridge; script $(CURDIR)/eco/formal/expose.ys" \
		> /dev/null) || status=$$?; echo $$status > $(2)/expose.status
	status=0; python3 tests/formal/make_harness.py $(2)/bridge_next.json --output $(2)/bridge_step.sv \
		|| status=$$?; echo $$status > $(2)/harness.status
endef

# Task $(2) of lost_write.sby in $(1), cut off after $(3) seconds. Each task
# names its own work folder, so that it keeps its own status database: the
# tasks run at once, and with the shared one a task that started cleared the
# database under another, which then crashed.
define eco_formal_task
	status=0; start=$$(date +%s); (cd $(1) && TMPDIR=/tmp timeout $(3) sby -f -j 1 -d lost_write_$(2) lost_write.sby $(2) > $(2).log 2>&1) \
		|| status=$$?; echo $$status > $(1)/$(2).status; echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Verdict on one proof task $(2) in $(1): every property proved, or the
# failing properties, or no verdict
define eco_formal_proof
	if test "$$(cat $(1)/$(2).status 2>/dev/null)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/$(2).log \
	    && grep -q 'engine_0 (abc pdr) returned PASS' $(1)/$(2).log; then \
	  echo "$(2): every property holds (abc pdr, unbounded)"; \
	elif grep -q 'failed assertion' $(1)/$(2).log 2>/dev/null; then \
	  grep -o 'failed assertion lost_write_check\.[A-Za-z0-9_]* .* step [0-9]*' $(1)/$(2).log | sed 's/^/$(2): /'; \
	  echo "FORMAL LOST WRITE FAIL: counterexample for $$(grep -o 'failed assertion lost_write_check\.[A-Za-z0-9_]*' $(1)/$(2).log | sed 's/.*\.//' | sort -u | tr '\n' ' ' | sed 's/ $$//')"; \
	  status=1; \
	else \
	  echo "$(2): $$(grep -c 'Proved output' $(1)/$(2).log 2>/dev/null) properties proved before the cut, deepest frame $$(grep -o ' [0-9]* : ' $(1)/$(2).log 2>/dev/null | tail -1 | tr -d ' :')"; \
	  echo "FORMAL LOST WRITE FAIL: the $(2) proof gave no verdict (exit $$(cat $(1)/$(2).status 2>/dev/null)), see $(1)/$(2).log"; status=1; \
	fi
endef

# PASS only when every step succeeded, abc pdr proved every property in both
# proof tasks and the cover run reached every cover. A time-out, an undecided
# proof or a missing log is a FAIL.
define eco_formal_verdict
	status=0; \
	for step in expose harness prove flag cover; do \
	  test -f $(1)/$$step.status || { echo "FORMAL LOST WRITE FAIL: the $$step step left no status, see $(1)"; status=1; }; \
	done; \
	for step in expose harness; do \
	  test "$$(cat $(1)/$$step.status 2>/dev/null)" = 0 || { echo "FORMAL LOST WRITE FAIL: $$step step failed, see $(1)"; status=1; }; \
	done; \
	$(call eco_formal_proof,$(1),prove); \
	$(call eco_formal_proof,$(1),flag); \
	if test "$$(cat $(1)/cover.status 2>/dev/null)" = 0 && grep -q 'DONE (PASS, rc=0)' $(1)/cover.log; then \
	  echo "cover: $$(grep -c 'reached cover statement' $(1)/lost_write_cover/PASS) cases reached"; \
	else \
	  grep -h 'unreached cover statement' $(1)/cover.log 2>/dev/null | sed 's/.*summary: */cover: /'; \
	  echo "FORMAL LOST WRITE FAIL: a case is unreached or the cover run failed (exit $$(cat $(1)/cover.status 2>/dev/null)), see $(1)/cover.log"; status=1; \
	fi; \
	test $$status = 0 && echo "FORMAL LOST WRITE PASS"; exit $$status
endef

eco-formal: eco-patch
	$(call eco_formal_prepare,$(ECO_SRC),$(ECO_FORMAL_DIR)/check)
	($(call eco_formal_task,$(ECO_FORMAL_DIR)/check,prove,$(ECO_PROVE_TIMEOUT))) & \
	($(call eco_formal_task,$(ECO_FORMAL_DIR)/check,flag,$(ECO_FLAG_TIMEOUT))) & \
	($(call eco_formal_task,$(ECO_FORMAL_DIR)/check,cover,$(ECO_COVER_TIMEOUT))) & \
	wait
	@$(call eco_formal_verdict,$(ECO_FORMAL_DIR)/check)

# The flag without its set term, made by the fault patch in a copy of the
# patched RTL, must fail the flag's property with a counterexample and trace.
eco-formal-bad: eco-patch
	rm -rf $(ECO_FORMAL_DIR)/bad
	mkdir -p $(ECO_FORMAL_DIR)/bad/copy
	cp -r $(ECO_SRC)/rtl $(ECO_FORMAL_DIR)/bad/copy/
	patch -d $(ECO_FORMAL_DIR)/bad/copy -p1 --quiet < $(ECO_FORMAL_FAULT)
	$(call eco_formal_prepare,$(ECO_FORMAL_DIR)/bad/copy,$(ECO_FORMAL_DIR)/bad/run)
	$(call eco_formal_task,$(ECO_FORMAL_DIR)/bad/run,flag,$(ECO_FLAG_TIMEOUT))
	@test "$$(cat $(ECO_FORMAL_DIR)/bad/run/expose.status)$$(cat $(ECO_FORMAL_DIR)/bad/run/harness.status)" = 00 \
	  || { echo "eco-formal-bad: FAIL, the faulty copy did not build, see $(ECO_FORMAL_DIR)/bad/run"; exit 1; }; \
	grep -q 'failed assertion lost_write_check\.lost_write_flagged' $(ECO_FORMAL_DIR)/bad/run/flag.log \
	  || { echo "eco-formal-bad: FAIL, no counterexample on lost_write_flagged"; exit 1; }; \
	test -s $(ECO_FORMAL_DIR)/bad/run/lost_write_flag/engine_0/trace.vcd \
	  || { echo "eco-formal-bad: FAIL, the counterexample left no trace"; exit 1; }; \
	grep -o 'failed assertion lost_write_check\.[A-Za-z0-9_]* .* step [0-9]*' $(ECO_FORMAL_DIR)/bad/run/flag.log | sed 's/^/flag: /'; \
	echo "eco-formal-bad: the flag without its set term fails the proof with a counterexample"
