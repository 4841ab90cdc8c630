# HAND-OFF VIEWS
# The views that integration reads, from the routed and signed-off layout.
# The stage only reads build/flow and reruns when the stamp of its inputs
# changes.
HANDOFF_OUT     := build/handoff
HANDOFF_ABS      = $(abspath $(HANDOFF_OUT))
HANDOFF_CORES   ?= 4

HANDOFF_INPUTS := $(addprefix $(FLOW_OUT)/,6_final.odb 6_final.sdc 6_final.spef final.gds final.v) \
  constraints/egilsay_fm.sdc flow/scripts/write_views.tcl scripts/check_handoff.py

# Cell libraries of each corner. The SRAMs have their typical view alone,
# which serves every corner.
VIEW_LIBS_ss := '$$(SLOW_LIB_FILES)'
VIEW_LIBS_tt := '$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
VIEW_LIBS_ff := '$$(FAST_LIB_FILES)'

.PHONY: handoff
handoff_part = sed -n '/^\# HAND-OFF VIEWS$$/,$$p' tools/handoff.mk | sha256sum

handoff: $(HANDOFF_OUT)/handoff.pass

$(HANDOFF_OUT)/handoff.sha256: FORCE
	$(call hash_stamp,$(LAYPNR) --version; $(handoff_part),$(HANDOFF_INPUTS))

# write_timing_model counts the driving cell of a clock port into every arc
# (25 ps on ASAP7), and the flow's constraints name the slow library in each
# set_driving_cell. The models are therefore written without any of them,
# with the port slews left to the tables of the model.
$(HANDOFF_OUT)/handoff.pass: $(HANDOFF_OUT)/handoff.sha256
	rm -rf $(HANDOFF_OUT)/egilsay_fm* $(HANDOFF_OUT)/work $(HANDOFF_OUT)/handoff.pass
	mkdir -p $(HANDOFF_OUT)/work
	cp $(FLOW_OUT)/final.gds $(HANDOFF_OUT)/egilsay_fm.gds
	cp $(FLOW_OUT)/final.v $(HANDOFF_OUT)/egilsay_fm.v
	cp $(FLOW_OUT)/6_final.spef $(HANDOFF_OUT)/egilsay_fm.spef
	cp constraints/egilsay_fm.sdc $(HANDOFF_OUT)/egilsay_fm.sdc
	grep -v '^set_driving_cell' $(FLOW_OUT)/6_final.sdc > $(HANDOFF_OUT)/work/model.sdc
	$(call view_session,ss)
	$(call view_session,tt)
	$(call view_session,ff)
	python3 scripts/check_handoff.py $(HANDOFF_OUT) egilsay_fm --size 442.80 88.56
	touch $@

define view_session
	$(ORFS) NUM_CORES=$(HANDOFF_CORES) LOG_DIR=$(HANDOFF_ABS)/work run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	  RUN_LOG_NAME_STEM=views_$(1) VIEW_LIB_FILES=$(VIEW_LIBS_$(1)) VIEW_LIBRARY=egilsay_fm_$(1) \
	  ODB_FILE=$(FLOW_ABS)/6_final.odb SPEF_FILE=$(FLOW_ABS)/6_final.spef VIEW_SDC=$(HANDOFF_ABS)/work/model.sdc \
	  VIEW_FILE=$(HANDOFF_ABS)/egilsay_fm_$(1).lib $(if $(filter ss,$(1)),LEF_FILE=$(HANDOFF_ABS)/egilsay_fm.lef) \
	  > /dev/null || { tail -n 30 $(HANDOFF_OUT)/work/views_$(1).log; exit 1; }
endef
