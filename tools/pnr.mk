# LAYOUT TOOL
# The stock flow runs stage by stage with laypnr in place of OpenROAD. Each
# stage keeps a stamp of the SHA-256 sums of its inputs and reruns only when
# the stamp changes.
LAYPNR      := $(shell command -v laypnr)
OPENROAD    := $(shell command -v openroad)
FLOW_CORES  ?= 8
FLOW_OUT    := build/flow
FLOW_ABS     = $(abspath $(FLOW_OUT))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(FLOW_ABS) RESULTS_DIR=$(FLOW_ABS) LOG_DIR=$(FLOW_ABS)/logs \
  REPORTS_DIR=$(FLOW_ABS)/reports OBJECTS_DIR=$(FLOW_ABS)/objects

# A script of the project on a saved stage, in a fresh session with the
# settings of the flow.
define flow_script
	$(2) $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/$(1)) RUN_LOG_NAME_STEM=$(3) > /dev/null \
	  || { tail -n 30 $(FLOW_OUT)/logs/$(3).log; exit 1; }
endef

# DEF beside each saved database, since sign-off and the picture read DEF.
write_def = $(call flow_script,write_def.tcl,ODB_FILE=$(FLOW_ABS)/$(1).odb DEF_FILE=$(FLOW_ABS)/$(1).def,$(1)_def)

ifndef hash_stamp
define hash_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/egilsay_fm.sdc flow/config.mk tools/pnr.mk \
  $(addprefix flow/scripts/,macro_place.tcl pdn.tcl scan_swap.tcl set_rc.tcl write_def.tcl)
GLOBAL_PLACE_INPUTS := $(FLOW_OUT)/floorplan.sha256 \
  $(addprefix flow/scripts/,scan_stitch.tcl scan_common.tcl pins.tcl)
DETAIL_PLACE_INPUTS := $(FLOW_OUT)/global_place.sha256 flow/scripts/report_timing.tcl
CHECK_INPUTS := signoff/egilsay_fm.limits.toml \
  $(addprefix flow/scripts/,check_design.tcl check_floorplan.tcl scan_common.tcl)

.PHONY: floorplan place ci-place layout-picture
FORCE:

# FLOORPLAN
floorplan: $(FLOW_OUT)/2_floorplan.odb

$(FLOW_OUT)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call hash_stamp,$(LAYPNR) --version; echo $(FLOW_HOME) $(FLOW_CORES),$(FLOORPLAN_INPUTS))

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.sha256
	rm -f $(FLOW_OUT)/[123]_*
	mkdir -p $(FLOW_OUT)/logs
	cp $(SYNTH_NETLIST) $(FLOW_OUT)/1_2_yosys.v
	cp constraints/egilsay_fm.sdc $(FLOW_OUT)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

# GLOBAL PLACEMENT AND CHECKS
ci-place: $(FLOW_OUT)/checks.pass

$(FLOW_OUT)/global_place.sha256: FORCE | $(FLOW_OUT)/2_floorplan.odb
	$(call hash_stamp,true,$(GLOBAL_PLACE_INPUTS))

$(FLOW_OUT)/3_3_place_gp.odb: $(FLOW_OUT)/global_place.sha256
	rm -f $(FLOW_OUT)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp)

$(FLOW_OUT)/checks.sha256: FORCE | $(FLOW_OUT)/3_3_place_gp.odb
	$(call hash_stamp,true,$(FLOW_OUT)/global_place.sha256 $(CHECK_INPUTS))

$(FLOW_OUT)/checks.pass: $(FLOW_OUT)/checks.sha256
	rm -f $@
	$(call run_checks,3_3_place_gp,0)
	touch $@

# Both checks read a saved stage and fail the make on a fault.
define run_checks
	$(call flow_script,check_design.tcl,CHECK_STAGE=$(1) CHECK_LEGAL=$(2) \
	  REPORT_FILE=$(FLOW_ABS)/reports/$(1)_design_checks.txt,$(1)_check_design)
	$(call flow_script,check_floorplan.tcl,CHECK_STAGE=$(1) LIMITS_FILE=$(abspath signoff/egilsay_fm.limits.toml) \
	  REPORT_FILE=$(FLOW_ABS)/reports/$(1)_floorplan_checks.txt,$(1)_check_floorplan)
	@cat $(FLOW_OUT)/reports/$(1)_design_checks.txt $(FLOW_OUT)/reports/$(1)_floorplan_checks.txt
endef

# NETLIST OF GLOBAL PLACEMENT
# The equivalence check in CI reads the netlist of the last stage that CI
# runs, with the scan flops swapped in and the chains stitched.
$(FLOW_OUT)/3_3_place_gp.v: $(FLOW_OUT)/checks.pass flow/scripts/write_netlist.tcl
	$(call flow_script,write_netlist.tcl,ODB_FILE=$(FLOW_ABS)/3_3_place_gp.odb NETLIST_FILE=$(FLOW_ABS)/3_3_place_gp.v,3_3_place_gp_netlist)

# DETAILED PLACEMENT
place: $(FLOW_OUT)/3_place.odb

$(FLOW_OUT)/detail_place.sha256: FORCE | $(FLOW_OUT)/checks.pass
	$(call hash_stamp,true,$(DETAIL_PLACE_INPUTS))

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/detail_place.sha256
	rm -f $(FLOW_OUT)/3_4_* $(FLOW_OUT)/3_5_* $(FLOW_OUT)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)
	$(call run_checks,3_place,1)
	$(call flow_script,report_timing.tcl,CHECK_STAGE=3_place REPORT_FILE=$(FLOW_ABS)/reports/3_place_timing.txt,3_place_timing)
	@head -n 6 $(FLOW_OUT)/reports/3_place_timing.txt

# PICTURE
# laypnr draws no pictures, so OpenROAD draws the placed DEF off screen.
layout-picture: doc/layout.png

doc/layout.png: $(FLOW_OUT)/3_place.odb flow/scripts/save_image.tcl
	DEF_FILE=$(FLOW_ABS)/3_place.def IMAGE_FILE=$(FLOW_ABS)/reports/3_place_large.png QT_QPA_PLATFORM=offscreen \
	  $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath flow/scripts/save_image.tcl) \
	  RUN_LOG_NAME_STEM=3_place_image > /dev/null || { tail -n 20 $(FLOW_OUT)/logs/3_place_image.log; exit 1; }
	convert $(FLOW_OUT)/reports/3_place_large.png -resize 1400x -colors 32 $@
