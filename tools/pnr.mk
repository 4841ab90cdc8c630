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

# From the clock tree on, each stage's stamp holds the sum of its own part of
# flow/config.mk and of this file, from its heading to the next stage's, so
# that a change reruns only that stage and those after it. The floorplan
# stamp holds what comes before the clock tree.
stage_part = sed -s -n '/^\# $(1)$$/,/^\# $(2)$$/p' flow/config.mk tools/pnr.mk | sha256sum
early_part = sed -s '/^\# CLOCK TREE$$/,$$d' flow/config.mk tools/pnr.mk | sha256sum

ifndef hash_stamp
define hash_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/egilsay_fm.sdc \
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
	$(call hash_stamp,$(LAYPNR) --version; echo $(FLOW_HOME) $(FLOW_CORES); $(early_part),$(FLOORPLAN_INPUTS))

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
# laypnr draws no pictures, so OpenROAD draws the routed DEF off screen, with
# the clock nets and without the signal wires.
layout-picture: doc/layout.png

doc/layout.png: $(FLOW_OUT)/final.def flow/scripts/save_image.tcl
	DEF_FILE=$(FLOW_ABS)/final.def IMAGE_FILE=$(FLOW_ABS)/reports/final_large.png IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath flow/scripts/save_image.tcl) \
	  RUN_LOG_NAME_STEM=final_image > /dev/null || { tail -n 20 $(FLOW_OUT)/logs/final_image.log; exit 1; }
	convert $(FLOW_OUT)/reports/final_large.png -resize 1400x -colors 32 $@

# CLOCK TREE
# laypnr's tree builder spends skew on setup unless -max_skew bounds it, so
# the tree gets the skew target of flow/config.mk as its limit. CTS_ARGS
# replaces the flow's own options, which are therefore repeated here. Where
# flow/config.mk sets CTS_MAX_SLEW, the leaves aim at that slew (ps) in place
# of the one that the tree builder takes from the libraries.
CTS_TOOL_ARGS := CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} \
  -root_buf $$(CTS_ROOT_BUFFER) -max_skew $$(CLOCK_SKEW_TARGET)$$(if $$(CTS_MAX_SLEW), -max_slew $$(CTS_MAX_SLEW))'

# The platform's config.mk sets DONT_USE_CELLS after the design's, so the
# lists of later stages reach the flow on the command line.
TREE_DONT_USE  := DONT_USE_CELLS='$$(TREE_DONT_USE_CELLS)'
ROUTE_DONT_USE := DONT_USE_CELLS='$$(ROUTE_DONT_USE_CELLS)'

CTS_INPUTS := $(FLOW_OUT)/detail_place.sha256 \
  $(addprefix flow/scripts/,clock_tree.tcl sram_clocks.tcl post_cts.tcl)

.PHONY: cts global-route route final cts-reports global-route-reports final-reports

cts: $(FLOW_OUT)/4_cts.odb

$(FLOW_OUT)/cts.sha256: FORCE | $(FLOW_OUT)/3_place.odb
	$(call hash_stamp,echo $(CTS_TOOL_ARGS); $(call stage_part,CLOCK TREE,GLOBAL ROUTE),$(CTS_INPUTS))

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.sha256
	rm -f $(FLOW_OUT)/4_* $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* $(FLOW_OUT)/final.*
	$(ORFS) $(CTS_TOOL_ARGS) $(TREE_DONT_USE) do-4_1_cts do-4_cts
	$(call write_def,4_cts)
	$(call design_checks,4_cts)
	$(call stage_reports,4_cts,placement)

# Hold repair pads paths with HB delay cells from the clock tree on, which
# the floorplan check's chain trace does not pass. Later stages therefore get
# the design checks alone.
define design_checks
	$(call flow_script,check_design.tcl,CHECK_STAGE=$(1) CHECK_LEGAL=1 \
	  REPORT_FILE=$(FLOW_ABS)/reports/$(1)_design_checks.txt,$(1)_check_design)
	@cat $(FLOW_OUT)/reports/$(1)_design_checks.txt
endef

# Timing at both corners and the clock figures of a saved stage. Both
# reports are shown, and the clock report fails on an unclocked register
# or SRAM pin.
define stage_reports
	$(call flow_script,report_stage.tcl,CHECK_STAGE=$(1) PARASITICS=$(2) \
	  REPORT_FILE=$(FLOW_ABS)/reports/$(1)_timing.txt,$(1)_timing)
	@sed -n '1,/^cells/p' $(FLOW_OUT)/reports/$(1)_timing.txt
	$(call flow_script,report_clocks.tcl,CHECK_STAGE=$(1) PARASITICS=$(2) \
	  REPORT_FILE=$(FLOW_ABS)/reports/$(1)_clocks.txt,$(1)_clocks)
	@cat $(FLOW_OUT)/reports/$(1)_clocks.txt
endef

cts-reports: | $(FLOW_OUT)/4_cts.odb
	$(call stage_reports,4_cts,placement)

# GLOBAL ROUTE
# laypnr keeps a route whose edges exceed the adjusted capacity while real
# tracks are free, and says so only in GRT-9010. The stage fails on any
# overflow in the first route's congestion report or in the congestion report
# of the last incremental route, which the routing hook writes and laypnr
# leaves out where there is none. An edge over the capacity that the routing
# hook reserves, with tracks still free (GRT-9010), is reported and passes,
# since the detailed router has the tracks and its own check then decides.
GLOBAL_ROUTE_INPUTS := $(FLOW_OUT)/cts.sha256 \
  $(addprefix flow/scripts/,pre_global_route.tcl post_global_route.tcl sram_clocks.tcl)

global-route: $(FLOW_OUT)/5_1_grt.odb

$(FLOW_OUT)/global_route.sha256: FORCE | $(FLOW_OUT)/4_cts.odb
	$(call hash_stamp,$(call stage_part,GLOBAL ROUTE,DETAILED ROUTE),$(GLOBAL_ROUTE_INPUTS))

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/global_route.sha256
	rm -f $(FLOW_OUT)/5_* $(FLOW_OUT)/6_* $(FLOW_OUT)/final.* $(FLOW_OUT)/route.guide $(FLOW_OUT)/reports/congestion*
	$(ORFS) $(ROUTE_DONT_USE) do-5_1_grt
	$(call write_def,5_1_grt)
	@grep -h -A12 'Final congestion report' $(FLOW_OUT)/logs/5_1_grt.log | tail -n 13
	@awk '/Final congestion report/ { report = 1 } report && /^Total/ { overflow = $$NF; report = 0 } \
	  END { printf "global route overflow: %d edges\n", overflow; exit overflow > 0 }' $(FLOW_OUT)/logs/5_1_grt.log
	@edges=$$(cat $(FLOW_OUT)/reports/congestion_final.rpt 2> /dev/null | awk '/violation type/ { edges++ } END { print edges + 0 }'); \
	  if [ $$edges -gt 0 ] && ! grep 'GRT-9010' $(FLOW_OUT)/logs/5_1_grt.log | tail -n 1 | grep -q 'all have free tracks'; then \
	    echo "after repair: $$edges edges over capacity"; exit 1; fi; \
	  echo "after repair: $$edges edges over the reserved capacity, none over the tracks"
	$(call stage_reports,5_1_grt,global_routing)

global-route-reports: | $(FLOW_OUT)/5_1_grt.odb
	$(call stage_reports,5_1_grt,global_routing)

# DETAILED ROUTE
# Detailed routing and fillers. The route fails the make on any violation
# that the router leaves on a net. Those between two macros are counted
# apart, since routing cannot mend them. The platform appends its decap cells
# to any list of fillers, so the project's list goes on the command line.
ROUTE_FILLERS := FILL_CELLS='$$(ROUTE_FILL_CELLS)'

DETAIL_ROUTE_INPUTS := $(FLOW_OUT)/global_route.sha256 flow/scripts/pre_detail_route.tcl

route: $(FLOW_OUT)/5_route.odb

$(FLOW_OUT)/detail_route.sha256: FORCE | $(FLOW_OUT)/5_1_grt.odb
	$(call hash_stamp,$(call stage_part,DETAILED ROUTE,FINAL),$(DETAIL_ROUTE_INPUTS))

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/detail_route.sha256
	rm -f $(FLOW_OUT)/5_2_* $(FLOW_OUT)/5_3_* $(FLOW_OUT)/5_route.* $(FLOW_OUT)/6_* $(FLOW_OUT)/final.*
	$(ORFS) $(ROUTE_DONT_USE) $(ROUTE_FILLERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)
	@awk '/srcs:/ { if (/net:/) routed++; else fixed++ } \
	  END { printf "router violations: %d on nets, %d between macros\n", routed, fixed; exit routed > 0 }' \
	  $(FLOW_OUT)/reports/5_route_drc.rpt
	$(call design_checks,5_route)

# FINAL
# Extraction, the final netlist and GDS. Sign-off reads final.def and
# final.gds, copies of the flow's 6_final files.
FINAL_INPUTS := $(FLOW_OUT)/detail_route.sha256

final: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/final.sha256: FORCE | $(FLOW_OUT)/5_route.odb
	$(call hash_stamp,$(call stage_part,FINAL,),$(FINAL_INPUTS))

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.sha256
	rm -f $(FLOW_OUT)/6_* $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	cp $(FLOW_OUT)/6_final.def $(FLOW_OUT)/final.def
	cp $(FLOW_OUT)/6_final.v $(FLOW_OUT)/final.v
	$(call design_checks,6_final)
	$(call stage_reports,6_final,$(FLOW_ABS)/6_final.spef)
	cp $(FLOW_OUT)/6_final.gds $@

final-reports: | $(FLOW_OUT)/final.gds
	$(call stage_reports,6_final,$(FLOW_ABS)/6_final.spef)
