# SCAN SHIFT
# The netlist of a saved stage, or one given as SCAN_NETLIST, shifts through
# every chain at once in the four-state simulator, against the chain lengths
# of the stitch report.
SCAN_STAGE   ?= 3_place
SCAN_CHAINS  ?= $(FLOW_OUT)/reports/scan_chains.tsv
SCAN_OUT     ?= $(CHECK_OUT)/scan_shift
SCAN_NETLIST ?=
SCAN_BENCH   := tests/scan_shift_tb.sv

.PHONY: scan-shift

scan-shift: $(CELL_MODELS)
	@mkdir -p $(SCAN_OUT)
	@rm -f $(SCAN_OUT)/sim.log
ifeq ($(SCAN_NETLIST),)
	@rm -f $(SCAN_OUT)/netlist.v
	@test -f $(FLOW_OUT)/$(SCAN_STAGE).odb || { echo "scan_shift FAIL: no database $(FLOW_OUT)/$(SCAN_STAGE).odb"; exit 1; }
	$(call check_script,write_netlist.tcl,ODB_FILE=$(FLOW_ABS)/$(SCAN_STAGE).odb \
	  NETLIST_FILE=$(abspath $(SCAN_OUT))/netlist.v,scan_shift_netlist,)
	@tools/scan_shift.sh $(SCAN_OUT) $(SCAN_OUT)/netlist.v $(SCAN_CHAINS) $(CELL_MODELS) $(SCAN_BENCH)
else
	@tools/scan_shift.sh $(SCAN_OUT) $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(SCAN_BENCH)
endif
