# Hand-off views of the routed block, written and read back by laypnr, the abstract read back by OpenROAD too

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
VIEWS_SDC_HELPER ?= /opt/signoff/sdc.tcl
VIEWS_THREADS ?= 4
VIEWS_LAYPNR ?= $(or $(LAYPNR),$(shell command -v laypnr))
VIEWS_OPENROAD ?= $(or $(OPENROAD),$(shell command -v openroad))
VIEWS_SCRIPT = $(CURDIR)/flow/views.tcl
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_OUTLINE ?= $(shell sed -n 's/^export DIE_AREA *= *//p' $(CURDIR)/flow/config.mk)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast

# Speed grades, each with the engine period (ps) that its sign-off configuration sets. One layout serves both, so
# only the constraints and the timing models come once a grade. Every session that reads the constraints gets
# CLK_PERIOD_PS from its grade here, and the others get none, so that a period exported by the caller never leaks
# into a view.
VIEWS_GRADES = 1g35 1g5
VIEWS_CONFIG_1g35 = $(CURDIR)/signoff/hokkaido_nr.toml
VIEWS_CONFIG_1g5 = $(CURDIR)/signoff/hokkaido_nr_1g5.toml
views_period = $(shell sed -n 's/^vars *= *{ *CLK_PERIOD_PS *= *"\([0-9.]*\)" *}.*/\1/p' $(VIEWS_CONFIG_$(1)) | sort -u)

# Pins on the notch's edges stand 0.096 um back from it, where the router kept its spacing to the notch's
# obstruction, so the check lets a signal pin stand this far (um) from the edge if nothing is obstructed between.
VIEWS_PIN_REACH ?= 0.1

# Hand-off and project constraints must time the same to this (ps).
VIEWS_TOLERANCE_PS ?= 1

# VIEWS_FLOW= skips the flow, for a run on the routed database as it stands.
VIEWS_FLOW ?= flow-final

# $(1): SS or FF. The cells of both Vt flavors and the SRAMs, whose one view serves both corners.
VIEWS_LIB_DIR = $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach vt,LVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeram7_128x64.lib
views_flavor = $(if $(filter slow,$(1)),SS,FF)
views_project_sdc = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),$(VIEWS_SHIFT_SDC))
views_spef = $(if $(filter slow,$(1)),$(VIEWS_SPEF_SLOW),$(VIEWS_SPEF_FAST))

VIEWS_SETS = $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(addprefix $(grade)_$(mode)_,$(VIEWS_CORNERS))))
VIEWS_FILES = hokkaido_nr.gds hokkaido_nr.lef hokkaido_nr.tech_overlap.lef hokkaido_nr.v hokkaido_nr.spef \
	$(addsuffix .sdc,$(addprefix hokkaido_nr_,$(VIEWS_SETS))) $(addsuffix .lib,$(addprefix hokkaido_nr_,$(VIEWS_SETS)))

# Each grade's configuration must give exactly one period.
views_grades_check = $(foreach grade,$(VIEWS_GRADES),test "$(words $(call views_period,$(grade)))" = 1 \
	|| { echo "$(1): $(VIEWS_CONFIG_$(grade)) gives no single CLK_PERIOD_PS for grade $(grade)"; status=1; };)

# $(1): step, $(2): log name, $(3): settings. Prints the log's result lines, or its tail where it has none.
define views_run
	env -u CLK_PERIOD_PS $(3) VIEWS_STEP=$(1) VIEWS_THREADS=$(VIEWS_THREADS) $(VIEWS_LAYPNR) -exit $(VIEWS_SCRIPT) \
	  > $(VIEWS_LOGS)/$(2).log 2>&1; status=$$?; \
	grep -E '^(FAIL|VIEWS|FIGURE|TABLE|reference|written|abstract|size|outline|obstructions|pins|ports)' \
	  $(VIEWS_LOGS)/$(2).log || tail -20 $(VIEWS_LOGS)/$(2).log; exit $$status
endef

# Constraints and model of one grade, mode and corner, each in a session of its own with only that corner's
# Liberty loaded, since a session with both corners gives the fast model the slow clock-to-output. The model's SDC
# has no driving cell, which the model would otherwise count into every arc. $(1): grade, $(2): mode, $(3): corner.
define views_write
	@$(call views_run,sdc,sdc_$(1)_$(2)_$(3),CLK_PERIOD_PS=$(call views_period,$(1)) VIEWS_GRADE=$(1) \
	  VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS="$(call views_libs,$(call views_flavor,$(3)))" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v VIEWS_SPEF=$(VIEWS_DIR)/hokkaido_nr.spef \
	  VIEWS_PROJECT_SDC=$(call views_project_sdc,$(2)) VIEWS_SDC_HELPER=$(VIEWS_SDC_HELPER) \
	  VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/hokkaido_nr_$(1)_$(2)_$(3).sdc)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_DIR)/hokkaido_nr_$(1)_$(2)_$(3).sdc \
	  > $(VIEWS_WORK)/model_$(1)_$(2)_$(3).sdc
	! grep -n 'set_driving_cell' $(VIEWS_WORK)/model_$(1)_$(2)_$(3).sdc
	@$(call views_run,model,model_$(1)_$(2)_$(3),CLK_PERIOD_PS=$(call views_period,$(1)) VIEWS_GRADE=$(1) \
	  VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_LIBS="$(call views_libs,$(call views_flavor,$(3)))" \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/model_$(1)_$(2)_$(3).sdc VIEWS_SPEF=$(call views_spef,$(3)) \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/hokkaido_nr_$(1)_$(2)_$(3).lib)
endef

# $(1): Liberty file, $(2): log name
define views_check_lib
	$(call views_run,check_lib,$(2),VIEWS_LIBERTY=$(1) VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v \
	  VIEWS_WRAPPER=$(VIEWS_LOGS)/$(2)_wrapper.v)
endef

# $(1): abstract, $(2): log name, $(3): OpenROAD executable, $(4): 1 where it needs the overlap layer inside the
# technology LEF
define views_check_lef
	env -u CLK_PERIOD_PS VIEWS_STEP=check_lef VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_TECH_ADDITION=$(VIEWS_DIR)/hokkaido_nr.tech_overlap.lef \
	  VIEWS_TECH_MERGE=$(4) VIEWS_TECH_MERGED=$(VIEWS_WORK)/tech_with_overlap.lef VIEWS_LEF=$(1) \
	  VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v VIEWS_OUTLINE="$(VIEWS_OUTLINE)" VIEWS_PIN_REACH=$(VIEWS_PIN_REACH) \
	  $(3) -exit $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/$(2).log 2>&1; status=$$?; \
	grep -E '^(FAIL|VIEWS|size|outline|obstructions|pins)' $(VIEWS_LOGS)/$(2).log || tail -20 $(VIEWS_LOGS)/$(2).log; \
	exit $$status
endef

# The hand-off netlist and SPEF timed at one grade and corner. $(1): grade, $(2): mode, $(3): corner, $(4): SDC,
# $(5): figures file, $(6): log name, $(7): the project's figures, for a comparison
define views_timing
	$(call views_run,timing,$(6),CLK_PERIOD_PS=$(call views_period,$(1)) VIEWS_GRADE=$(1) VIEWS_MODE=$(2) \
	  VIEWS_CORNER=$(3) VIEWS_LIBS="$(call views_libs,$(call views_flavor,$(3)))" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/hokkaido_nr.v VIEWS_SPEF=$(VIEWS_DIR)/hokkaido_nr.spef VIEWS_SDC=$(4) \
	  VIEWS_FIGURES=$(5) VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(if $(7),VIEWS_REFERENCE=$(7)))
endef

# Project SDC at the grade's period, then hand-off SDC against its figures. $(1): grade, $(2): mode, $(3): corner
views_compare = echo "== constraints $(1) $(2) $(3)"; \
	( $(call views_timing,$(1),$(2),$(3),$(call views_project_sdc,$(2)),$(VIEWS_WORK)/timing_project_$(1)_$(2)_$(3).txt,timing_project_$(1)_$(2)_$(3)) ) \
	  || status=1; \
	( $(call views_timing,$(1),$(2),$(3),$(VIEWS_DIR)/hokkaido_nr_$(1)_$(2)_$(3).sdc,$(VIEWS_WORK)/timing_handoff_$(1)_$(2)_$(3).txt,timing_handoff_$(1)_$(2)_$(3),$(VIEWS_WORK)/timing_project_$(1)_$(2)_$(3).txt) ) \
	  || status=1;

.PHONY: views views-check views-check-bad views-check-lib-bad views-check-sdc-bad views-check-block-bad views-check-lef-bad

views: $(VIEWS_FLOW)
	@status=0; for file in $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SPEF_SLOW) \
	  $(VIEWS_SPEF_FAST) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) $(VIEWS_SDC_HELPER); do \
	  test -s $$file || { echo "views: missing or empty $$file"; status=1; }; \
	done; $(call views_grades_check,views) exit $$status
	mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/hokkaido_nr_*.sdc $(VIEWS_DIR)/hokkaido_nr_*.lib \
	  $(VIEWS_WORK)/*
	cp $(VIEWS_GDS) $(VIEWS_DIR)/hokkaido_nr.gds
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/hokkaido_nr.v
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/hokkaido_nr.spef
	@$(call views_run,abstract,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/hokkaido_nr.lef \
	  VIEWS_TECH_ADDITION=$(VIEWS_DIR)/hokkaido_nr.tech_overlap.lef VIEWS_PIN_REACH=$(VIEWS_PIN_REACH))
	$(call views_write,1g35,func,slow)
	$(call views_write,1g35,func,fast)
	$(call views_write,1g35,shift,slow)
	$(call views_write,1g35,shift,fast)
	$(call views_write,1g5,func,slow)
	$(call views_write,1g5,func,fast)
	$(call views_write,1g5,shift,slow)
	$(call views_write,1g5,shift,fast)
	ls -l $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))

# Every view present and read back: the abstract with the technology LEF and its overlap addition alone, by
# laypnr and by OpenROAD, each model in a wrapper of its own, and each hand-off SDC against the project's SDC of
# its mode at its grade on the hand-off netlist and SPEF. Every check runs even when one before it fails.
views-check:
	@status=0; for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views-check: missing or empty $(VIEWS_DIR)/$$file"; status=1; }; \
	done; $(call views_grades_check,views-check) \
	test "$$(od -An -tx1 -N4 $(VIEWS_DIR)/hokkaido_nr.gds 2>/dev/null | tr -d ' ')" = 00060002 \
	  || { echo "views-check: hokkaido_nr.gds does not start with a GDS header"; status=1; }; \
	mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK); \
	echo "== abstract, read by laypnr"; \
	( $(call views_check_lef,$(VIEWS_DIR)/hokkaido_nr.lef,check_lef,$(VIEWS_LAYPNR),0) ) || status=1; \
	echo "== abstract, read by OpenROAD"; \
	( $(call views_check_lef,$(VIEWS_DIR)/hokkaido_nr.lef,check_lef_openroad,$(VIEWS_OPENROAD),1) ) || status=1; \
	for set in $(VIEWS_SETS); do \
	  echo "== model $$set"; \
	  ( $(call views_check_lib,$(VIEWS_DIR)/hokkaido_nr_$$set.lib,check_$$set) ) || status=1; \
	done; \
	$(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	  $(call views_compare,$(grade),$(mode),$(corner))))) \
	test $$status = 0 && echo "views-check: PASS" || echo "views-check: FAIL"; exit $$status

views-check-bad: views-check-lib-bad views-check-sdc-bad views-check-block-bad views-check-lef-bad

# The check must reject the 1.5 GHz grade's slow functional model without its gain_tvalid pin.
views-check-lib-bad:
	mkdir -p $(VIEWS_DIR)/bad $(VIEWS_LOGS)
	awk '/^ *pin\("gain_tvalid"\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/hokkaido_nr_1g5_func_slow.lib > $(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.lib
	grep -q 'pin("gain_tvalid")' $(VIEWS_DIR)/hokkaido_nr_1g5_func_slow.lib
	! grep -q 'gain_tvalid' $(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.lib
	! ( $(call views_check_lib,$(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.lib,check_bad) )
	grep -q '^FAIL .*ports have no pin: gain_tvalid' $(VIEWS_LOGS)/check_bad.log
	@echo "views-check-lib-bad: the check rejected the model without gain_tvalid"

# The check must reject the 1.5 GHz grade's functional SDC at the slow corner without the feature inputs' setup
# budget.
views-check-sdc-bad:
	mkdir -p $(VIEWS_DIR)/bad $(VIEWS_LOGS) $(VIEWS_WORK)
	awk '/^set_input_delay / && / -max / && /feat_tdata/ { dropped++; next } { print } \
	  END { exit dropped != 1 }' $(VIEWS_DIR)/hokkaido_nr_1g5_func_slow.sdc > $(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.sdc
	@( $(call views_timing,1g5,func,slow,$(VIEWS_FUNC_SDC),$(VIEWS_WORK)/timing_project_1g5_func_slow.txt,timing_project_1g5_func_slow) )
	! ( $(call views_timing,1g5,func,slow,$(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.sdc,$(VIEWS_WORK)/timing_bad_1g5_func_slow.txt,timing_bad_1g5_func_slow,$(VIEWS_WORK)/timing_project_1g5_func_slow.txt) )
	grep -q '^FAIL port,feat_tdata\[0\],setup: project [-0-9.]*, hand-off none' $(VIEWS_LOGS)/timing_bad_1g5_func_slow.log
	@echo "views-check-sdc-bad: the check rejected the SDC without the feature inputs' setup budget"

# The check must reject the 1.5 GHz grade's functional SDC at the slow corner with 10 ps less setup uncertainty,
# which moves the block's worst setup slack, not only a port's.
views-check-block-bad:
	mkdir -p $(VIEWS_DIR)/bad $(VIEWS_LOGS) $(VIEWS_WORK)
	awk '/^set_clock_uncertainty -setup 22 / { sub(/ 22 /, " 12 "); changed++ } { print } END { exit changed != 1 }' \
	  $(VIEWS_DIR)/hokkaido_nr_1g5_func_slow.sdc > $(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.uncertainty.sdc
	@( $(call views_timing,1g5,func,slow,$(VIEWS_FUNC_SDC),$(VIEWS_WORK)/timing_project_1g5_func_slow.txt,timing_project_1g5_func_slow) )
	! ( $(call views_timing,1g5,func,slow,$(VIEWS_DIR)/bad/hokkaido_nr_1g5_func_slow.uncertainty.sdc,$(VIEWS_WORK)/timing_bad_block_1g5_func_slow.txt,timing_bad_block_1g5_func_slow,$(VIEWS_WORK)/timing_project_1g5_func_slow.txt) )
	grep -q '^FAIL setup_no_credit_ps: project [-0-9.]*, hand-off [-0-9.]*' $(VIEWS_LOGS)/timing_bad_block_1g5_func_slow.log
	@echo "views-check-block-bad: the check rejected the SDC with less setup uncertainty"

# The check must reject an abstract with an M3 obstruction over the whole box, and one that lacks an overlap shape.
views-check-lef-bad:
	mkdir -p $(VIEWS_DIR)/bad $(VIEWS_LOGS) $(VIEWS_WORK)
	awk '/^  SIZE / { width = $$2; height = $$4 } { print } \
	  /^  OBS *$$/ && !done { print "    LAYER M3 ;"; print "      RECT 0 0 " width " " height " ;"; done = 1 } \
	  END { exit !done }' $(VIEWS_DIR)/hokkaido_nr.lef > $(VIEWS_DIR)/bad/hokkaido_nr.notch.lef
	! ( $(call views_check_lef,$(VIEWS_DIR)/bad/hokkaido_nr.notch.lef,check_lef_bad_notch,$(VIEWS_LAYPNR),0) )
	grep -q '^FAIL M3 obstruction .* lies in the notch' $(VIEWS_LOGS)/check_lef_bad_notch.log
	awk '/^ *LAYER OVERLAP *;/ { overlap = 1 } /^ *LAYER / && !/OVERLAP/ { overlap = 0 } \
	  overlap && /^ *RECT / && !dropped { dropped = 1; next } { print } END { exit !dropped }' \
	  $(VIEWS_DIR)/hokkaido_nr.lef > $(VIEWS_DIR)/bad/hokkaido_nr.outline.lef
	! ( $(call views_check_lef,$(VIEWS_DIR)/bad/hokkaido_nr.outline.lef,check_lef_bad_outline,$(VIEWS_LAYPNR),0) )
	grep -q '^FAIL the overlap shapes leave part of .* uncovered' $(VIEWS_LOGS)/check_lef_bad_outline.log
	@echo "views-check-lef-bad: the check rejected the abstract with an obstruction in the notch and the one short of the L"

# No port path of the routed layout may start or end at an SRAM macro, since the
# timing models leave out the macros' derate. It must fail with the flip-flops
# counted as macros. The functional SDC is read at the period the layout was built at.
PORT_MACROS = CLK_PERIOD_PS=$(CLK_PERIOD_PS) PLATFORM_DIR=$(VIEWS_PLATFORM) PORT_DB=$(VIEWS_DB) PORT_SDC=$(VIEWS_FUNC_SDC) \
	PORT_SPEF=$(VIEWS_SPEF_SLOW) $(VIEWS_LAYPNR) -exit $(CURDIR)/scripts/port_macros.tcl

.PHONY: port-macros port-macros-bad

port-macros:
	mkdir -p $(VIEWS_LOGS)
	PORT_MASTERS="fakeram*" $(PORT_MACROS) > $(VIEWS_LOGS)/port_macros.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^PORT MACROS|port paths' $(VIEWS_LOGS)/port_macros.log || tail -20 $(VIEWS_LOGS)/port_macros.log; exit $$status

port-macros-bad:
	mkdir -p $(VIEWS_LOGS)
	! PORT_MASTERS="fakeram* *DFF* SDF*" $(PORT_MACROS) > $(VIEWS_LOGS)/port_macros_bad.log 2>&1
	grep -q '^PORT MACROS FAIL' $(VIEWS_LOGS)/port_macros_bad.log
	@echo "port-macros-bad: the check failed with the flip-flops counted as macros"
