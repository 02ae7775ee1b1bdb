EQCHECK ?= eqcheck
TXLS_EQ ?= build/eq
TXLS_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(TXLS_DESIGN))
TXLS_SCAN_OUTPUTS = scan_out

# last netlist of the flow, and the synthesis stages that guide the proof
TXLS_LAST_ODB = $(TXLS_RESULTS)/6_final.odb
TXLS_LAST_DEF ?= $(TXLS_BUILD)/final.def
TXLS_EQ_STAGES ?= $(TXLS_BUILD)/synth/stages

# slow corner libraries, macros last
TXLS_EQ_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TXLS_EQ_LIBERTY = \
  $(foreach flavour,R L SL, \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(TXLS_EQ_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_SS_nldm_*.lib.gz)) \
    $(TXLS_EQ_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib) \
  $(TXLS_EQ_LIBRARY_DIR)/fakeram7_256x256.lib $(TXLS_EQ_LIBRARY_DIR)/fakeregfile_64x64.lib

comma := ,
empty :=
space := $(empty) $(empty)
TXLS_EQ_LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(TXLS_EQ_LIBERTY))))

.PHONY: equivalence

# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with every input one level below.
equivalence: $(TXLS_LAST_DEF) tools/equivalence.yaml tools/equivalence_netlist.tcl
	rm -rf $(TXLS_EQ)
	mkdir -p $(TXLS_EQ)/in

# reference
	$(GATESYN) ref --top $(TXLS_TOP) $(addprefix --lib ,$(TXLS_EQ_LIBERTY)) --remove-port $(TXLS_SCAN_OUTPUTS) \
	  --findings $(TXLS_EQ)/ref.findings -o $(TXLS_EQ)/in/ref.v $(TXLS_RTL) > $(TXLS_EQ)/ref.log 2>&1 \
	  || { tail -20 $(TXLS_EQ)/ref.log; exit 1; }

# netlist copy
	TXLS_ODB=$(TXLS_LAST_ODB) TXLS_EQ_NETLIST=$(abspath $(TXLS_EQ))/in/net.v TXLS_REMOVE_PORTS="$(TXLS_SCAN_OUTPUTS)" \
	  $(LAYPNR) -exit -no_splash tools/equivalence_netlist.tcl > $(TXLS_EQ)/netlist.log 2>&1 \
	  || { tail -20 $(TXLS_EQ)/netlist.log; exit 1; }
	cp -r $(TXLS_EQ_STAGES) $(TXLS_EQ)/in/stages

# An x or undriven net in the RTL may take any value in the netlist.
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(TXLS_EQ)/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(TXLS_TOP)|" -e "s|@LIBERTY@|$(TXLS_EQ_LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  tools/equivalence.yaml > $(TXLS_EQ)/job.yaml

# only a proof passes
	cd $$(realpath $(TXLS_EQ)) || exit 1; \
	status=0; \
	$(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || tail -20 run.log; \
	exit $$status
