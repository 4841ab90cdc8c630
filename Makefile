ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

.PHONY: all
all: place

# A stage that fails part way leaves no result behind, so it reruns.
.DELETE_ON_ERROR:

include tools/synth.mk
include tools/pnr.mk
