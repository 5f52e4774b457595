# Hand-off views of the routed block, written and read back by laypnr

FLOW_HOME ?= /opt/orfs/flow
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(or $(FLOW_RESULTS),$(CURDIR)/build/flow/results/asap7/hokkaido_nr/base)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_NETLIST ?= $(dir $(VIEWS_DB))6_final.v
VIEWS_SPEF ?= $(dir $(VIEWS_DB))6_final.spef
VIEWS_SPEF_SLOW ?= $(VIEWS_SPEF)
VIEWS_SPEF_FAST ?= $(VIEWS_SPEF)
VIEWS_FUNC_SDC ?= $(CURDIR)/constraints/hokkaido_nr.func.sdc
VIEWS_SHIFT_SDC ?= $(CURDIR)/constraints/hokkaido_nr.shift.sdc
VIEWS_THREADS ?= 4
VIEWS_LAYPNR ?= $(or $(LAYPNR),$(shell command -v laypnr))
VIEWS_SCRIPT = $(CURDIR)/flow/views.tcl
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_OUTLINE ?= $(shell sed -n 's/^export DIE_AREA *= *//p' $(CURDIR)/flow/config.mk)

# VIEWS_FLOW= skips the flow, for a run on the routed database as it stands.
VIEWS_FLOW ?= flow-final

# $(1): SS or FF. The cells of both Vt flavors and the SRAMs, whose one view serves both corners.
VIEWS_LIB_DIR = $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach vt,LVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeram7_128x64.lib

VIEWS_FILES = hokkaido_nr.gds hokkaido_nr.lef hokkaido_nr_slow.lib hokkaido_nr_fast.lib hokkaido_nr.v \
	hokkaido_nr.spef hokkaido_nr.func.sdc hokkaido_nr.shift.sdc

# One session a corner, each with only that corner's libraries loaded, since a session with both gives the fast
# model the slow clock-to-output. $(1): corner, $(2): SS or FF, $(3): SPEF, $(4): further settings.
define views_write
	VIEWS_STEP=write VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_SDC=$(VIEWS_DIR)/model.func.sdc VIEWS_SPEF=$(3) VIEWS_LIBERTY=$(VIEWS_DIR)/hokkaido_nr_$(1).lib \
	  VIEWS_THREADS=$(VIEWS_THREADS) $(4) $(VIEWS_LAYPNR) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/write_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/write_$(1).log; exit 1; }
	grep -E '^(FIGURE|FAIL|VIEWS)' $(VIEWS_DIR)/logs/write_$(1).log
endef

# $(1): Liberty file, $(2): log name
define views_check_lib
	VIEWS_STEP=check_lib VIEWS_LIBERTY=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v \
	  VIEWS_WRAPPER=$(VIEWS_DIR)/logs/$(2)_wrapper.v $(VIEWS_LAYPNR) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/$(2).log 2>&1
endef

.PHONY: views views-check views-check-bad

views: $(VIEWS_FLOW)
	@status=0; for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) \
	  $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC); do \
	  test -s $$file || { echo "views: missing or empty $$file"; status=1; }; \
	done; exit $$status
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) model.func.sdc)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/hokkaido_nr.gds
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/hokkaido_nr.v
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/hokkaido_nr.spef
	cp $(VIEWS_FUNC_SDC) $(VIEWS_DIR)/hokkaido_nr.func.sdc
	cp $(VIEWS_SHIFT_SDC) $(VIEWS_DIR)/hokkaido_nr.shift.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_FUNC_SDC) > $(VIEWS_DIR)/model.func.sdc
	! grep -n 'set_driving_cell' $(VIEWS_DIR)/model.func.sdc
	$(call views_write,slow,SS,$(VIEWS_SPEF_SLOW),VIEWS_LEF=$(VIEWS_DIR)/hokkaido_nr.lef)
	$(call views_write,fast,FF,$(VIEWS_SPEF_FAST),)
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# Every view present and read back: the abstract with the technology LEF alone, each model in a wrapper of its own
views-check:
	@status=0; for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views-check: missing or empty $(VIEWS_DIR)/$$file"; status=1; }; \
	done; \
	test "$$(od -An -tx1 -N4 $(VIEWS_DIR)/hokkaido_nr.gds 2>/dev/null | tr -d ' ')" = 00060002 \
	  || { echo "views-check: hokkaido_nr.gds does not start with a GDS header"; status=1; }; \
	mkdir -p $(VIEWS_DIR)/logs; \
	VIEWS_STEP=check_lef VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_DIR)/hokkaido_nr.lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v VIEWS_OUTLINE="$(VIEWS_OUTLINE)" \
	  $(VIEWS_LAYPNR) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_lef.log 2>&1 || status=1; \
	grep -E '^(size|outside|pins|FAIL|VIEWS)' $(VIEWS_DIR)/logs/check_lef.log || tail -20 $(VIEWS_DIR)/logs/check_lef.log; \
	for corner in slow fast; do \
	  $(call views_check_lib,$(VIEWS_DIR)/hokkaido_nr_$$corner.lib,check_$${corner}) || status=1; \
	  grep -E '^(pins|FIGURE|FAIL|VIEWS)' $(VIEWS_DIR)/logs/check_$$corner.log || tail -20 $(VIEWS_DIR)/logs/check_$$corner.log; \
	done; exit $$status

# The check must reject a slow model without its gain_tvalid pin.
views-check-bad:
	mkdir -p $(VIEWS_DIR)/bad $(VIEWS_DIR)/logs
	awk '/^ *pin\("gain_tvalid"\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/hokkaido_nr_slow.lib > $(VIEWS_DIR)/bad/hokkaido_nr_slow.lib
	grep -q 'pin("gain_tvalid")' $(VIEWS_DIR)/hokkaido_nr_slow.lib
	! grep -q 'gain_tvalid' $(VIEWS_DIR)/bad/hokkaido_nr_slow.lib
	! $(call views_check_lib,$(VIEWS_DIR)/bad/hokkaido_nr_slow.lib,check_bad)
	grep -E '^(FAIL|VIEWS)' $(VIEWS_DIR)/logs/check_bad.log
	grep -q '^FAIL .*ports have no pin: gain_tvalid' $(VIEWS_DIR)/logs/check_bad.log
	@echo "views-check-bad: the check rejected the model without gain_tvalid"
