# Synthesis with gatesyn and equivalence with eqcheck

FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_SDC ?= constraints/hokkaido_nr.func.sdc
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

# libraries of the slow corner, as the synthesis script reads them
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach vt,LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
		$(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib

.PHONY: synth eqcheck-synth eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC) $(PERIOD_STAMP)
	mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/run.txt tools/synth.tcl $(DESIGN_TOP) $(SYNTH_DIR) $(SYNTH_SDC) \
		$(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001|SEQ-011' $(SYNTH_DIR)/synth.log

# Equivalence of a netlist with the RTL in functional mode (scan_en held at 0). eqcheck refuses paths through
# links and inputs in its own folder, so the job runs in the real folder with its inputs in in/.
# EQ_NETLIST names another netlist, such as the flow's last one; EQ_SCAN=1 takes the stitched scan outputs off
# both sides first.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_SCAN ?= 0
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_BUDGET ?= 3600
EQ_THREADS ?= $(SYNTH_THREADS)
EQ_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(KIT_LIBS)))
comma := ,

eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_NAME=synth EQ_SCAN=0

eqcheck:
	mkdir -p $(SYNTH_DIR)
	set -e; dir=$$(cd $(SYNTH_DIR) && pwd -P)/eqcheck-$(EQ_NAME); rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(KIT_LIBS)) $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
		-o $$dir/in/ref.v --findings $$dir/in/ref.findings $(RTL_FILES) > $$dir/ref.log 2>&1 || (cat $$dir/ref.log; exit 1); \
	$(if $(filter 1,$(EQ_SCAN)),tclsh tools/eqcheck/strip_scan.tcl $(EQ_NETLIST) $$dir/in/net.v $(DESIGN_TOP),cp $(EQ_NETLIST) $$dir/in/net.v); \
	cp -r $(EQ_HINTS) $$dir/in/hints; \
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e "s|@HINTS@|'in/hints'|" \
		-e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eqcheck/job.yaml.in > $$dir/job.yaml; \
	cd $$dir; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; grep Verdict run.log || tail -5 run.log; exit $$status

# Equivalence of a layout netlist with the synthesized one, scan outputs taken off both. With eqcheck-synth it
# proves the layout equal to the RTL; the layout's netlist against the RTL directly had no answer after 25 minutes.
eqcheck-netlists: eqcheck-synth
	set -e; dir=$$(cd $(SYNTH_DIR) && pwd -P)/eqcheck-$(EQ_NAME); rm -rf $$dir; mkdir -p $$dir/in; \
	tclsh tools/eqcheck/strip_scan.tcl $(SYNTH_NETLIST) $$dir/in/golden.v $(DESIGN_TOP); \
	tclsh tools/eqcheck/strip_scan.tcl $(EQ_NETLIST) $$dir/in/net.v $(DESIGN_TOP); \
	cp $(SYNTH_DIR)/eqcheck-synth/in/ref.v.boxes $$dir/in/; \
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBS@|$(EQ_LIBS)|" \
		-e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' tools/eqcheck/netlists.yaml.in > $$dir/job.yaml; \
	cd $$dir; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; grep Verdict run.log || tail -5 run.log; exit $$status
