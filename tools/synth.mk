# SOURCES
DESIGN_JSON ?= design.json
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif

SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/egilsay_fm.v
SYNTH_LIBS    := $(SYNTH_DIR)/egilsay_fm.libs.txt
SYNTH_INPUTS  := $(RTL_FILES) $(wildcard constraints/egilsay_fm*) tools/synth.tcl tools/synth.mk

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES  ?= $(SYNTH_DIR)/stages
EQ_NAME    ?= synth
EQ_DIR     ?= build/eq
EQ_RUN     := $(EQ_DIR)/$(EQ_NAME)

.PHONY: synth eq
FORCE:

# A stamp file is rewritten only when the hashes of its inputs change, so a
# target that depends on it is remade on a change of content, never of date.
define hash_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_stamp,gatesyn --version; echo $(FLOW_HOME) $(RTL_FILES),$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -e 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/egilsay_fm.cells.txt

# EQUIVALENCE
# EQ_NETLIST may name a later netlist of the layout. The scan outputs are
# taken off the reference and off a copy of the netlist, since the RTL ties
# them low and the layout stitches the chains to them.
eq: $(EQ_RUN)/pass

$(EQ_RUN)/inputs.sha256: FORCE | $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call hash_stamp,eqcheck --version; echo $(EQ_NETLIST) $(RTL_FILES),$(EQ_NETLIST) $(SYNTH_LIBS) $(RTL_FILES) tools/eqcheck_job.yaml tools/synth.mk)

$(EQ_RUN)/pass: $(EQ_RUN)/inputs.sha256
	rm -rf $@ $(EQ_RUN)/in
	mkdir -p $(EQ_RUN)/in
	@gatesyn ref --top egilsay_fm $(addprefix --lib ,$(shell cat $(SYNTH_LIBS))) --remove-port scan_out \
	  --findings $(EQ_RUN)/in/ref.findings -o $(EQ_RUN)/in/ref.v $(RTL_FILES) > $(EQ_RUN)/ref.log 2>&1 \
	  || { cat $(EQ_RUN)/ref.log; exit 1; }
	perl -0pe 's/(module\s+egilsay_fm\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_RUN)/in/netlist.v
	cp -r $(EQ_STAGES) $(EQ_RUN)/in/stages
	@sed "s|@LIBERTY@|$(shell sed "s/.*/'&'/" $(SYNTH_LIBS) | paste -sd, -)|" tools/eqcheck_job.yaml > $(EQ_RUN)/job.yaml
	cd $$(realpath $(EQ_RUN)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 1 eqcheck.out; exit $$status
	touch $@
